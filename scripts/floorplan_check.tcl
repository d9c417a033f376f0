# Floorplan and scan rules on a placed DEF

source $::env(FLOW_SETTINGS)
# A derivative's own settings, then its own bounds of this check
foreach variable {FLOW_EXTRA_SETTINGS FLOW_CHECK_BOUNDS} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    source $::env($variable)
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set faults 0
proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}
proc um {dbu} {
  ord::dbu_to_microns $dbu
}
proc dbu {microns} {
  ord::microns_to_dbu $microns
}

# Limits
# A bounds file may set its own (check_util_start and so on).
foreach {limit value} {util_start 47.0 util_low 45.0 util_high 56.0 quadrant_high 65.0} {
  set $limit [expr {[info exists check_$limit] ? [set check_$limit] : $value}]
}
set channel_min 14.0
set notch_reach 20.0
set side_tolerance 0.01

set side $die_side
set notch [expr {[info exists notch_side] ? $notch_side : $side / 2.0}]

# Outline
# The database's Tcl binding gives the points as a list of x y pairs or as a vector of points.
set points {}
set vertices [[$block getDieAreaPolygon] getPoints]
if {[llength [lindex $vertices 0]] == 2} {
  foreach vertex $vertices {
    lappend points [list [um [lindex $vertex 0]] [um [lindex $vertex 1]]]
  }
} else {
  for {set i 0} {$i < [$vertices size]} {incr i} {
    set point [$vertices get $i]
    lappend points [list [um [$point x]] [um [$point y]]]
  }
}
if {[lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set expected [list [list $notch 0] [list $side 0] [list $side $side] [list 0 $side] [list 0 $notch] [list $notch $notch]]
set exact 1
foreach corner $expected {
  set found 0
  foreach point $points {
    if {abs([lindex $point 0] - [lindex $corner 0]) < $side_tolerance && abs([lindex $point 1] - [lindex $corner 1]) < $side_tolerance} {
      set found 1
    }
  }
  if {!$found} {
    set exact 0
  }
}
if {!$exact || [llength $points] != 6} {
  fault "outline: die is $points, not the L of side $side less a notch of side $notch"
}
set die_area [expr {$side * $side - $notch * $notch}]
if {abs($notch - $side / 2.0) < $side_tolerance} {
  puts [format "outline: L of side %.2f um, die area %.0f um2" $side $die_area]
} else {
  puts [format "outline: L of side %.2f um less a notch of %.2f um, die area %.0f um2" $side $notch $die_area]
}

# Rows
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box xMin]] < $notch && [um [$box yMin]] < $notch} {
    fault "rows: [$row getName] lies in the notch"
  }
}

# Keep-outs: macros grown by their halo
set macros {}
set keep_outs {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
if {[llength $macros] != 20} {
  fault "macros: [llength $macros] placed, not 20"
}

# Area of a box inside a box
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# Core L as three boxes, split at the core's inner corner
set core [$block getCoreArea]
set corner [expr {[dbu $notch] + [dbu $core_margin]}]
set h $corner
set quadrants [dict create \
  NW [list [$core xMin] $corner $corner [$core yMax]] \
  NE [list $corner $corner [$core xMax] [$core yMax]] \
  SE [list $corner [$core yMin] [$core xMax] $corner]]

# Keep-outs are disjoint except where halos of abutting macros meet, which counts once
proc free_area {box} {
  set area [overlap $box $box]
  set cut {}
  foreach keep $::keep_outs {
    lassign $keep x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    set clipped [list [expr {max($x0, $bx0)}] [expr {max($y0, $by0)}] [expr {min($x1, $bx1)}] [expr {min($y1, $by1)}]]
    if {[overlap $clipped $clipped] > 0} {
      lappend cut $clipped
    }
  }
  # union of the clipped keep-outs on a grid of their edges
  set xs [lsort -integer -unique [concat {*}[lmap b $cut { list [lindex $b 0] [lindex $b 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap b $cut { list [lindex $b 1] [lindex $b 3] }]]]
  set covered 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      foreach b $cut {
        if {[overlap $cell $b] > 0} {
          set covered [expr {$covered + [overlap $cell $cell]}]
          break
        }
      }
    }
  }
  expr {$area - $covered}
}

# Standard cells: taps count, fill does not
set cell_area [dict create NW 0.0 NE 0.0 SE 0.0]
set unit_area [dict create]
set centres {}
set cells 0
set in_keep_out 0
set in_notch 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  incr cells
  if {$cx < $h && $cy < $h} {
    incr in_notch
    continue
  }
  foreach keep $keep_outs {
    if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keep] > 0} {
      incr in_keep_out
      break
    }
  }
  lappend centres [list $cx $cy $area]
  if {![regexp {^\\?([A-Za-z][^./]*)[./]} [$inst getName] -> unit]} {
    set unit other
  }
  dict for {name quadrant} $quadrants {
    lassign $quadrant x0 y0 x1 y1
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
      set key [list $unit $name]
      if {![dict exists $unit_area $key]} {
        dict set unit_area $key 0.0
      }
      dict set unit_area $key [expr {[dict get $unit_area $key] + $area}]
      break
    }
  }
}
if {$in_notch > 0} {
  fault "keep-outs: $in_notch cells in the notch"
}
if {$in_keep_out > 0} {
  fault "keep-outs: $in_keep_out cells inside a macro halo"
}

# Utilization: standard cells over the core less macros and halos
set total_cells 0.0
set total_free 0.0
foreach name {NW NE SE} {
  set free [free_area [dict get $quadrants $name]]
  set used [dict get $cell_area $name]
  set total_cells [expr {$total_cells + $used}]
  set total_free [expr {$total_free + $free}]
  set share [expr {100.0 * $used / $free}]
  puts [format "utilization %s: %.1f%% (%.0f of %.0f um2)" $name $share [expr {$used / 1e6}] [expr {$free / 1e6}]]
  if {$share > $quadrant_high} {
    fault [format "utilization: quadrant %s at %.1f%%, above %.0f%%" $name $share $quadrant_high]
  }
}
set share [expr {100.0 * $total_cells / $total_free}]
puts [format "utilization L: %.1f%% (%.0f of %.0f um2, %d cells; start %.0f%%)" $share [expr {$total_cells / 1e6}] [expr {$total_free / 1e6}] $cells $util_start]
if {$share < $util_low || $share > $util_high} {
  fault [format "utilization: L at %.1f%%, outside %.0f to %.0f%%" $share $util_low $util_high]
}

# Where each unit sits, for the record
foreach unit [lsort -unique -dictionary [lmap key [dict keys $unit_area] { lindex $key 0 }]] {
  set shares [lmap name {NW NE SE} {
    expr {[dict exists $unit_area [list $unit $name]] ? [dict get $unit_area [list $unit $name]] : 0.0}
  }]
  set sum [tcl::mathop::+ {*}$shares]
  puts [format "unit %-12s %7.0f um2  NW %3.0f%%  NE %3.0f%%  SE %3.0f%%" $unit [expr {$sum / 1e6}] \
    {*}[lmap share $shares { expr {100.0 * $share / $sum} }]]
}

# Regions of a derivative's floorplan
# Cells count by their centres, as in the quadrants, and a region's free area is its boxes less the keep-outs.
proc box_dbu {box} {
  if {[llength $box] != 4} {
    return ""
  }
  foreach value $box {
    if {![string is double -strict $value]} {
      return ""
    }
  }
  lassign [lmap value $box { dbu $value }] x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    return ""
  }
  list $x0 $y0 $x1 $y1
}

# Regions that follow the macros are given by a procedure of the bounds file, called on the placed block
if {[llength [info procs floorplan_regions]]} {
  if {![info exists check_regions]} {
    set check_regions {}
  }
  if {[catch {floorplan_regions $block} derived]} {
    fault "regions: the bounds file's regions cannot be found on this floorplan: $derived"
  } else {
    set check_regions [concat $check_regions $derived]
  }
}
if {[info exists check_regions]} {
  foreach region $check_regions {
    lassign $region name boxes low high
    set shapes [lmap box $boxes { box_dbu $box }]
    if {[llength $region] != 4 || [llength $shapes] == 0 || "" in $shapes
        || ![string is double -strict $low] || ![string is double -strict $high]} {
      fault "regions: cannot read the region \"$region\""
      continue
    }
    for {set i 0} {$i < [llength $shapes]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
        if {[overlap [lindex $shapes $i] [lindex $shapes $j]] > 0} {
          fault "regions: boxes $i and $j of $name overlap"
        }
      }
    }
    set free 0.0
    foreach shape $shapes {
      set free [expr {$free + [free_area $shape]}]
    }
    if {$free <= 0} {
      fault "regions: $name has no free area"
      continue
    }
    set used 0.0
    foreach centre $centres {
      lassign $centre cx cy area
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
          set used [expr {$used + $area}]
          break
        }
      }
    }
    set share [expr {100.0 * $used / $free}]
    puts [format "region %s: %.1f%% (%.0f of %.0f um2, bounds %g to %g%%)" $name $share [expr {$used / 1e6}] \
      [expr {$free / 1e6}] $low $high]
    if {$share < $low || $share > $high} {
      fault [format "utilization: region %s at %.1f%%, outside %g to %g%%" $name $share $low $high]
    }
  }
}

# Rows beside macros
# Both ends of a row piece snap inward to the site grid, so a piece that ends at a keep-out may fall short of
# the bound by less than two sites. The rows of the predictor channel are 14.526 um for that reason.
if {[info exists check_macro_row_min]} {
  set row_min [dbu $check_macro_row_min]
  set beside 0
  set shortest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set at_keep_out 0
    foreach keep $keep_outs {
      lassign $keep x0 y0 x1 y1
      if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      if {abs([$box xMax] - $x0) <= $site_width || abs([$box xMin] - $x1) <= $site_width} {
        set at_keep_out 1
        break
      }
    }
    if {!$at_keep_out} continue
    incr beside
    set length [$box getDX]
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
    }
    if {$length + 2 * $site_width <= $row_min} {
      fault [format "rows: %s at (%.3f %.3f) ends at a macro and is %.3f um long, under %.2f um" [$row getName] \
        [um [$box xMin]] [um [$box yMin]] [um $length] $check_macro_row_min]
    }
  }
  if {$beside == 0} {
    fault "rows: no row piece ends at a macro keep-out"
  } else {
    puts [format "rows beside macros: %d pieces, the shortest %.3f um (bound %.2f um)" $beside [um $shortest] \
      $check_macro_row_min]
  }
}

# Core beside macros
# Between a macro's keep-out and the next keep-out or core edge to its west or east, the core is either wide enough
# for tapped rows (check_macro_row_min) or at most a strip for wires (check_macro_strip_max), which holds no
# rows. A gap between the two is core that neither rows nor the plan use.
if {[info exists check_macro_strip_max]} {
  set strip_max [dbu $check_macro_strip_max]
  set row_min [dbu $check_macro_row_min]
  set tolerance [dbu 0.11]
  set leg_west [expr {[dbu $notch] + [dbu $core_margin]}]
  set gaps 0
  foreach keep $keep_outs {
    lassign $keep x0 y0 x1 y1
    set west_edge [expr {$y1 <= $leg_west + $tolerance ? $leg_west : [$core xMin]}]
    set west_gap [expr {$x0 - $west_edge}]
    set east_gap [expr {[$core xMax] - $x1}]
    foreach other $keep_outs {
      lassign $other ox0 oy0 ox1 oy1
      if {$other eq $keep || $oy1 <= $y0 || $oy0 >= $y1} continue
      if {$ox1 <= $x0 + $tolerance} {
        set west_gap [expr {min($west_gap, $x0 - $ox1)}]
      }
      if {$ox0 >= $x1 - $tolerance} {
        set east_gap [expr {min($east_gap, $ox0 - $x1)}]
      }
    }
    foreach {direction gap} [list west $west_gap east $east_gap] {
      incr gaps
      if {$gap > $strip_max + $tolerance && $gap < $row_min - $tolerance} {
        fault [format "macros: %.2f um of core %s of the keep-out at (%.2f %.2f), too wide for a strip of wires and too narrow for rows" \
          [um $gap] $direction [um $x0] [um $y0]]
      }
    }
  }
  puts [format "core beside macros: %d gaps, each at most %.2f um or at least %.2f um" $gaps $check_macro_strip_max \
    $check_macro_row_min]
}

# Macro orientation and placement
# A macro's pins lie on its west side in R0 and its east side in MY. That side must open onto at least a
# channel's width of core, clear of other macros and of the core edge.
proc pin_side_clear {inst} {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set reach [dbu $::channel_min]
  if {$orient eq "R0"} {
    set probe [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] + 1}] [expr {[$box xMin] - 1}] [expr {[$box yMax] - 1}]]
  } else {
    set probe [list [expr {[$box xMax] + 1}] [expr {[$box yMin] + 1}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] - 1}]]
  }
  set core [$::block getCoreArea]
  if {[lindex $probe 0] < [$core xMin] || [lindex $probe 2] > [$core xMax]} {
    return 0
  }
  foreach other $::macros {
    if {$other eq $inst} continue
    set ob [$other getBBox]
    if {[overlap $probe [list [$ob xMin] [$ob yMin] [$ob xMax] [$ob yMax]]] > 0} {
      return 0
    }
  }
  return 1
}
set flush_north 0
set flush_west 0
set flush_east 0
foreach inst $macros {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    fault "macros: $name is $orient; only R0 and MY keep its M4 pins on their tracks"
  }
  if {![pin_side_clear $inst]} {
    fault "macros: the pins of $name ($orient) face a macro or the core edge"
  }
  set cx [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$cell eq $predictor_cell} {
    if {$cx > $notch || $cy < $notch} {
      fault "macros: predictor $name is outside the north-west quadrant"
    }
    if {abs([$box yMax] - [$core yMax]) <= [dbu 0.1]} {
      incr flush_north
    }
    if {abs([$box xMin] - [$core xMin]) <= [dbu 0.1]} {
      incr flush_west
    }
  } elseif {$cell eq $payload_cell} {
    if {$cx < $notch || $cy > $notch} {
      fault "macros: payload $name is outside the south-east quadrant"
    }
    if {abs([$box xMax] - [$core xMax]) <= [dbu 0.1]} {
      incr flush_east
    }
  } else {
    fault "macros: $name is an unknown macro $cell"
  }
}
if {!$flush_north || !$flush_west} {
  fault "macros: the predictor group is not against the north and west edges"
}
if {!$flush_east} {
  fault "macros: no payload macro is against the east edge"
}
puts "macros: [llength $macros], predictors against north $flush_north and west $flush_west, payload against east $flush_east"

# Pin sides
set edges {
  north {dsp_data* dsp_credit* st_resolved* flush*}
  east {iss_data* oc_data*}
  notch {alu_tag* spec_tag* spec_cancel*}
  south {s_axi_* scan_* clk axi_clk rst_n axi_rst_n}
}
set signal_top [lindex [split $signal_layers -] 1]
set signal_top_level [[[ord::get_db_tech] findLayer $signal_top] getRoutingLevel]
set counted [dict create]
set pin_edges [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fault "pins: supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set edge ""
  dict for {candidate patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $candidate
      }
    }
  }
  if {$edge eq ""} {
    fault "pins: $name has no edge"
    continue
  }
  dict set pin_edges $name $edge
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fault "pins: $name is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > $signal_top_level} {
    fault "pins: $name on [$layer getName], above $signal_top"
  }
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set ok 0
  switch $edge {
    north { set ok [expr {abs($y1 - $side) < $side_tolerance}] }
    east { set ok [expr {abs($x1 - $side) < $side_tolerance}] }
    south { set ok [expr {$y0 < $side_tolerance && $x0 >= $notch}] }
    notch {
      # A notch pin stands just inside the edge, clear of the notch obstruction.
      set near [expr {$notch_pin_inset + $side_tolerance}]
      set on_north_leg [expr {$y0 - $notch > -$side_tolerance && $y0 - $notch < $near && $x1 <= $notch \
        && $notch - $x0 <= $notch_reach}]
      set on_east_leg [expr {$x0 - $notch > -$side_tolerance && $x0 - $notch < $near && $y1 <= $notch \
        && $notch - $y0 <= $notch_reach}]
      set ok [expr {$on_north_leg || $on_east_leg}]
    }
  }
  if {!$ok} {
    fault [format "pins: %s at (%.2f %.2f) is not on the %s edge" $name $x0 $y0 $edge]
  }
  dict incr counted $edge
}
puts "pins: [join [lmap {edge count} $counted { format "%s %d" $edge $count }] {, }]"

# Pins against the released block
# A derivative in a smaller box keeps the released notch and its pins exactly, and its north and east pins
# keep their edge, layer and order. South pins keep their order.
proc read_pin_template {path} {
  if {![file readable $path]} {
    fault "pins: cannot read the pin template $path"
    return {}
  }
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set units ""
  set count ""
  set section 0
  set closed 0
  set entries 0
  set entry ""
  set pins [dict create]
  foreach line $lines {
    set line [string trim $line]
    if {!$section} {
      regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
      set section [regexp {^PINS (\d+) ;} $line -> count]
      continue
    }
    if {$line eq "END PINS"} {
      set closed 1
      break
    }
    append entry " " $line
    if {[string index $line end] ne ";"} continue
    incr entries
    if {[regexp {\+ SPECIAL|\+ USE (POWER|GROUND)} $entry]} {
      set entry ""
      continue
    }
    if {$units eq ""
        || ![regexp {^ - (\S+) } $entry -> name]
        || [regexp -all {\+ LAYER } $entry] != 1
        || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1]
        || ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $entry -> x y]} {
      fault "pins: cannot read the template's entry [string range [string trim $entry] 0 60]"
      set entry ""
      continue
    }
    set scale [expr {double([$::block getDbUnitsPerMicron]) / $units}]
    dict set pins $name [list $layer {*}[lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] \
      [expr {$y + $y1}]] { expr {round($value * $scale)} }]]
    set entry ""
  }
  if {!$section || !$closed} {
    fault "pins: the pin template $path has no complete PINS section"
  } elseif {$entries != $count} {
    fault "pins: the pin template $path holds $entries pins, not the $count of its PINS line"
  }
  return $pins
}

# The edge of a shape {layer x0 y0 x1 y1} in a box of the given side, and its place along that edge
proc pin_place {shape side} {
  lassign $shape layer x0 y0 x1 y1
  if {$y1 == $side} {
    return [list north [expr {$x0 + $x1}]]
  }
  if {$x1 == $side} {
    return [list east [expr {$y0 + $y1}]]
  }
  if {$y0 == 0} {
    return [list south [expr {$x0 + $x1}]]
  }
  list other 0
}

proc shape_text {shape} {
  lassign $shape layer x0 y0 x1 y1
  format "%s (%.3f %.3f) (%.3f %.3f)" $layer [um $x0] [um $y0] [um $x1] [um $y1]
}

set released {}
if {[info exists pin_template] && [info exists pin_template_side]} {
  set template_side [dbu $pin_template_side]
  if {2 * [dbu $notch] != $template_side} {
    fault [format "pins: notch of %.3f um, not half the released side of %.2f um" $notch $pin_template_side]
  }
  set released [read_pin_template $pin_template]
}

# The comparison stops at a template that cannot be read, which has failed already.
if {[dict size $released] > 0} {
  set placed [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} continue
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    dict set placed [$bterm getName] [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
      [$shape xMax] [$shape yMax]]
  }
  dict for {name shape} $placed {
    if {![dict exists $released $name]} {
      fault "pins: $name has no pin in the released block"
    }
  }
  set exact 0
  set notch_count 0
  set orders [dict create north {} east {} south {}]
  set kept [dict create north 0 east 0 south 0]
  dict for {name old} $released {
    if {![dict exists $placed $name]} {
      fault "pins: the released pin $name is not a placed pin of this block"
      continue
    }
    set new [dict get $placed $name]
    if {[dict exists $pin_edges $name] && [dict get $pin_edges $name] eq "notch"} {
      incr notch_count
      if {$new eq $old} {
        incr exact
      } else {
        fault "pins: notch pin $name is [shape_text $new], released [shape_text $old]"
      }
      continue
    }
    lassign [pin_place $old $template_side] old_edge old_at
    lassign [pin_place $new [dbu $side]] new_edge new_at
    if {$old_edge eq "other"} {
      fault "pins: the released pin $name stands on no edge of the released box"
      continue
    }
    if {$new_edge ne $old_edge || [lindex $new 0] ne [lindex $old 0]} {
      fault "pins: $name is on the $new_edge edge on [lindex $new 0], released on the $old_edge edge on [lindex $old 0]"
      continue
    }
    dict lappend orders $old_edge [list $name $old_at $new_at]
    if {$new_at == $old_at} {
      dict incr kept $old_edge
    }
  }
  if {$notch_count == 0} {
    fault "pins: no notch pin to compare with the released block"
  }
  foreach edge {north east south} {
    set pins [dict get $orders $edge]
    if {[llength $pins] == 0} {
      fault "pins: no $edge pin to compare with the released block"
    }
    set old_order [lmap pin [lsort -integer -index 1 [lsort -dictionary -index 0 $pins]] { lindex $pin 0 }]
    set new_order [lmap pin [lsort -integer -index 2 [lsort -dictionary -index 0 $pins]] { lindex $pin 0 }]
    set differ 0
    set first ""
    foreach old $old_order new $new_order {
      if {$old ne $new} {
        incr differ
        if {$first eq ""} {
          set first "$old in the released block and $new here"
        }
      }
    }
    if {$differ > 0} {
      fault "pins: the $edge pins leave the released order, $differ of [llength $pins] places differ,\
        the first holds $first"
    }
  }
  set places [lmap edge {north east south} {
    format "%s %d of %d" $edge [dict get $kept $edge] [llength [dict get $orders $edge]]
  }]
  puts "pins against $pin_template: notch $exact of $notch_count exact, in their places along the edge [join $places {, }]"
}

# Routing layers
if {$signal_top ne "M7"} {
  fault "layers: signals reach $signal_top, not M7"
}
# The shape iterator serves in both layout tools, where a list of a wire's shapes is not in each.
set high_wires 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $signal_top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires > 0} {
  fault "layers: $high_wires signal nets have wires above $signal_top"
}

# Scan chains
# Each chain runs from scan_in[k] through SI and QN pins, and buffers or inverters between them, to scan_out[k].
proc scan_loads {net} {
  set found {}
  set todo [list $net]
  set seen [dict create]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[string match SDFH* $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend todo [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set cell [[$driver getMaster] getName]
    if {[string match ICG* $cell]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $cell]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  fault "scan: $plain_flops registers are not scan flops"
}

set chained 0
set chains_found 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "scan: scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fault "scan: chain $chain forks or stops after $length registers ([llength $loads] next)"
      break
    }
    lassign [lindex $loads 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    incr length
    lappend clocks [clock_port $item]
    set net [[$item findITerm QN] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      fault "scan: chain $chain breaks at [$item getName]"
      break
    }
  }
  if {$end ne "" && $end ne "scan_out\[$chain\]"} {
    fault "scan: chain $chain ends at $end"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    fault "scan: chain $chain mixes clocks $clocks"
  }
  if {$end ne ""} {
    incr chains_found
  }
  incr chained $length
  puts "scan: chain $chain, $length registers on [join $clocks]"
}
if {$chained != $scan_flops} {
  fault "scan: $chained of $scan_flops scan flops are on a chain"
}

# Scan enable reaches every SE pin through buffers and inverter pairs
set enable_net [[$block findBTerm scan_en] getNet]
set reached 0
set inverted 0
set todo [list [list $enable_net 0]]
set seen [dict create]
while {[llength $todo]} {
  set todo [lassign $todo item]
  lassign $item current parity
  if {$current eq "NULL" || [dict exists $seen [$current getId]]} continue
  dict set seen [$current getId] 1
  foreach iterm [$current getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      if {$parity} {
        incr inverted
      } else {
        incr reached
      }
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      lappend todo [list [[$inst findITerm Y] getNet] $parity]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      lappend todo [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
    }
  }
}
if {$inverted > 0} {
  fault "scan: $inverted SE pins see scan_en inverted"
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
if {$reached != $scan_flops + $gates} {
  fault "scan: scan_en reaches $reached SE pins of [expr {$scan_flops + $gates}]"
}
puts "scan: $chains_found chains, $chained registers, scan_en on $reached SE pins"

if {$faults > 0} {
  puts "floorplan check: $faults faults"
  exit 1
}
puts "floorplan check: pass"
