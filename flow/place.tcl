# Global placement

source [file join [file dirname [info script]] setup.tcl]

# Dispatch banks by leg
# Banks 0 and 1 sit in the north leg and banks 2 and 3 in the east leg, each pair along its notch edge, where
# the wakeup tags enter. The placer keeps other cells out of a region, so each region is sized for its banks
# at the bank density: the north one grows up from the notch edge east of the predictor group, and the east
# one is the strip between the notch edge and the payload group, turning east under that group when the
# strip is short. The picker's array sits in the north-east quadrant between the two.
set block [ord::get_db_block]
set core [$block getCoreArea]
set notch [expr {[info exists notch_side] ? $notch_side : $die_side / 2.0}]
set corner [ord::microns_to_dbu [expr {$notch + $core_margin}]]
set halo [ord::microns_to_dbu $macro_halo]

proc macro_edge {cell side} {
  set edges {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $cell} {
      lappend edges [[$inst getBBox] $side]
    }
  }
  return $edges
}

proc members_of {patterns} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc fence {name boxes members} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

foreach {leg patterns} $bank_regions {
  set members [members_of $patterns]
  if {[llength $members] == 0} {
    error "no instance matches $patterns"
  }
  set density $bank_density
  if {[info exists bank_leg_density] && [dict exists $bank_leg_density $leg]} {
    set density [dict get $bank_leg_density $leg]
  }
  set needed [expr {[cell_area $members] / $density}]
  if {[info exists bank_region_boxes] && [dict exists $bank_region_boxes $leg]} {
    # A derivative's outline may give a leg's region as boxes in microns (bank_region_boxes)
    set boxes [lmap box [dict get $bank_region_boxes $leg] { lmap value $box { ord::microns_to_dbu $value } }]
  } elseif {$leg eq "north"} {
    set x0 [expr {[tcl::mathfunc::max {*}[macro_edge $predictor_cell xMax]] + $halo}]
    set height [expr {int(ceil($needed / ($corner - $x0)))}]
    set boxes [list [list $x0 $corner $corner [expr {min([$core yMax], $corner + $height)}]]]
  } else {
    set x1 [expr {[tcl::mathfunc::min {*}[macro_edge $payload_cell xMin]] - $halo}]
    set boxes [list [list $corner [$core yMin] $x1 $corner]]
    set short [expr {$needed - double($x1 - $corner) * ($corner - [$core yMin])}]
    if {$short > 0} {
      set y1 [expr {[tcl::mathfunc::min {*}[macro_edge $payload_cell yMin]] - $halo}]
      set width [expr {int(ceil($short / ($y1 - [$core yMin])))}]
      lappend boxes [list $x1 [$core yMin] [expr {min([$core xMax], $x1 + $width)}] $y1]
    }
  }
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  if {$area < 0.95 * $needed} {
    error [format "the %s bank region holds %.0f um2, under the %.0f um2 that its banks need" \
      $leg [expr {$area / 1e6}] [expr {$needed / 1e6}]]
  }
  fence banks_$leg $boxes $members
  puts [format "region banks_%s: %d instances, %.0f um2 of cells in %.0f um2" $leg [llength $members] \
    [expr {[cell_area $members] / 1e6}] [expr {$area / 1e6}]]
}

# Further regions of a derivative (unit_regions): per region a name, the instance patterns, the density and the
# boxes in microns, which must hold the members at that density
if {[info exists unit_regions]} {
  foreach {name patterns density box_list} $unit_regions {
    set members [members_of $patterns]
    if {[llength $members] == 0} {
      error "no instance matches $patterns"
    }
    set boxes [lmap box $box_list { lmap value $box { ord::microns_to_dbu $value } }]
    set area 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    set needed [expr {[cell_area $members] / $density}]
    if {$area < 0.95 * $needed} {
      error [format "region %s holds %.0f um2, under the %.0f um2 that its cells need" $name \
        [expr {$area / 1e6}] [expr {$needed / 1e6}]]
    }
    fence $name $boxes $members
    puts [format "region %s: %d instances, %.0f um2 of cells in %.0f um2" $name [llength $members] \
      [expr {[cell_area $members] / 1e6}] [expr {$area / 1e6}]]
  }
}

# Predictor lane select
# The select of each slot's lane keeps to the channel between the predictor columns, where the macros'
# read data ends; left free, it follows its few outputs to the banks and draws 256 wires across the L.
set members [members_of $predictor_logic]
if {[llength $members] > 0} {
  set west [expr {[tcl::mathfunc::min {*}[macro_edge $predictor_cell xMax]] + $halo}]
  set east [expr {[tcl::mathfunc::max {*}[macro_edge $predictor_cell xMin]] - $halo}]
  set low [tcl::mathfunc::min {*}[macro_edge $predictor_cell yMin]]
  set high [tcl::mathfunc::max {*}[macro_edge $predictor_cell yMax]]
  set height [expr {int(ceil([cell_area $members] / $predictor_logic_density / ($east - $west)))}]
  set middle [expr {($low + $high) / 2}]
  set box [list $west [expr {$middle - $height / 2}] $east [expr {$middle + $height - $height / 2}]]
  fence predictor_select [list $box] $members
  puts [format "region predictor_select: %d instances in %.1f x %.1f um" [llength $members] \
    [ord::dbu_to_microns [expr {$east - $west}]] [ord::dbu_to_microns $height]]
}

# Picker array
# Each entry's row of the pick gets a stripe of its own. The stripes stand in two columns side by side, the
# rows of dispatch banks 0 and 1 in the west one and those of banks 2 and 3 in the east one, each column
# stacked up from the inner corner with its first entry on top. Within a stripe the row's spans, one per
# dispatch bank of the columns, and the row's own logic stand side by side in the same order in every
# stripe, with the own logic in the middle. Every request by cache bank then runs straight down the column
# of its span in each half, and each age bit sits in the span of its column, since the spans hold them. All
# boxes of a kind have the width that the largest one needs at the picker density.
set boxes [dict create]
set spans {}
foreach inst [members_of [list $picker_rows]] {
  set name [string map {\\ {}} [$inst getName]]
  regexp {row\[([0-9]+)\]} $name -> entry
  if {[regexp {\.span\[([0-9]+)\]\.} $name -> span]} {
    lappend spans $span
    dict lappend boxes [list $entry span $span] $inst
  } else {
    dict lappend boxes [list $entry own] $inst
  }
}
set spans [lsort -integer -unique $spans]
set entries [llength [lsort -unique [lmap key [dict keys $boxes] { lindex $key 0 }]]]
if {$entries == 0 || [llength $spans] == 0} {
  error "no picker row or span matches $picker_rows"
}

set row_site [[lindex [$block getRows] 0] getSite]
set stripe_height [expr {$picker_stripe_rows * [$row_site getHeight]}]
set site_width [$row_site getWidth]
proc box_width {area} {
  expr {int(ceil($area / $::picker_density / $::stripe_height / $::site_width)) * $::site_width}
}
set largest [dict create span 0.0 own 0.0]
dict for {key members} $boxes {
  set kind [lindex $key 1]
  dict set largest $kind [expr {max([dict get $largest $kind], [cell_area $members])}]
}
set span_width [box_width [dict get $largest span]]
set own_width [box_width [dict get $largest own]]

# west to east: the lower spans, the row's own logic, the upper spans
set order {}
foreach span $spans {
  if {$span == [llength $spans] / 2} {
    lappend order own
  }
  lappend order [list span $span]
}
set column_width 0
foreach part $order {
  dict set part_offset $part $column_width
  incr column_width [expr {$part eq "own" ? $own_width : $span_width}]
}
set per_column [expr {($entries + $picker_columns - 1) / $picker_columns}]
set array_west [expr {$corner + $picker_corner_sites * $site_width}]
set array_south [expr {$corner + $picker_corner_rows * [$row_site getHeight]}]
set array_east [expr {$array_west + $picker_columns * $column_width}]
set array_north [expr {$array_south + $per_column * $stripe_height}]
# Columns: west edge, south edge and number of stripes of each, filled with the entries in order. The released
# array stacks equal columns side by side from its corner. A derivative may give its own columns
# (picker_column_layout: per column the west and south edge in sites and rows from the inner corner, which may be
# negative, and the stripes), so that columns of different heights stand in different quadrants. A column's
# west edge may be "next" to the column before it, and "west" of it (of the inner corner for the first), and its
# south edge "top", flush with the core's north edge.
set columns {}
if {[info exists picker_column_layout]} {
  foreach column $picker_column_layout {
    lassign $column sites rows stripes
    switch $sites {
      next { set x0 [expr {[lindex $columns end 0] + $column_width}] }
      west { set x0 [expr {([llength $columns] ? [lindex $columns end 0] : $corner) - $column_width}] }
      default { set x0 [expr {$corner + $sites * $site_width}] }
    }
    if {$rows eq "top"} {
      set y0 [expr {[$core yMax] - $stripes * $stripe_height}]
    } else {
      set y0 [expr {$corner + $rows * [$row_site getHeight]}]
    }
    lappend columns [list $x0 $y0 $stripes]
  }
} else {
  for {set index 0} {$index < $picker_columns} {incr index} {
    lappend columns [list [expr {$array_west + $index * $column_width}] $array_south $per_column]
  }
}
set first 0
set column_of [dict create]
foreach column $columns {
  lassign $column x0 y0 stripes
  set x1 [expr {$x0 + $column_width}]
  set y1 [expr {$y0 + $stripes * $stripe_height}]
  if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y1 > [$core yMax] || ($x0 < $corner && $y0 < $corner)} {
    error [format "the picker column at (%.2f %.2f) of %.1f x %.1f um leaves the core L" [ord::dbu_to_microns $x0] \
      [ord::dbu_to_microns $y0] [ord::dbu_to_microns $column_width] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
  }
  for {set entry $first} {$entry < $first + $stripes} {incr entry} {
    dict set column_of $entry [list $x0 [expr {$y1 - ($entry - $first) * $stripe_height}]]
  }
  incr first $stripes
}
if {$first < $entries} {
  error "the picker columns hold $first stripes, fewer than the $entries entries"
}
dict for {key members} $boxes {
  lassign $key entry kind span
  set part [expr {$kind eq "own" ? "own" : [list span $span]}]
  lassign [dict get $column_of $entry] west top
  set x0 [expr {$west + [dict get $part_offset $part]}]
  set x1 [expr {$x0 + ($kind eq "own" ? $own_width : $span_width)}]
  fence picker_row_${entry}_[join $part _] [list [list $x0 [expr {$top - $stripe_height}] $x1 $top]] $members
}
puts [format "picker array: %d columns of %s stripes of %.2f um, spans of %.2f um, own logic %.2f um, columns %.2f um wide" \
  [llength $columns] [join [lmap column $columns { lindex $column 2 }] /] [ord::dbu_to_microns $stripe_height] \
  [ord::dbu_to_microns $span_width] [ord::dbu_to_microns $own_width] [ord::dbu_to_microns $column_width]]
foreach column $columns {
  lassign $column x0 y0 stripes
  puts [format "picker column: (%.2f %.2f) to (%.2f %.2f)" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
    [ord::dbu_to_microns [expr {$x0 + $column_width}]] [ord::dbu_to_microns [expr {$y0 + $stripes * $stripe_height}]]]
}

# The pick loop is bound by wire across the L, so timing weights its nets. Routability swells cells where
# the global router sees overflow. Buffering waits for the repair after placement, since the placer would put
# the buffers of the request columns outside the array, which its stripes keep other cells out of.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# Clock gates at their registers
# The placer leaves a clock gate by the logic of its enable. A block with a gate per entry may move each gate to
# the middle of the cells that its gated clock reaches (gates_at_loads), the lower gates first and then the gates
# above them, so that each gated branch of the tree starts among its registers. Legalization follows in the
# detailed placement.
if {[info exists ::gates_at_loads] && $::gates_at_loads} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set moved 0
  foreach level {lower upper} {
    foreach gate $gates {
      set loads {}
      set above 0
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        lappend loads $load
        if {[string match ICG* [[$load getMaster] getName]]} {
          set above 1
        }
      }
      if {[llength $loads] == 0 || ($level eq "upper") != $above} continue
      set x 0.0
      set y 0.0
      foreach load $loads {
        set box [$load getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set master [$gate getMaster]
      $gate setLocation [expr {int($x / [llength $loads] - [$master getWidth] / 2)}] \
        [expr {int($y / [llength $loads] - [$master getHeight] / 2)}]
      incr moved
    }
  }
  puts "clock gates moved to their registers: $moved of [llength $gates]"
}

# Every region has done its work once its members are placed. The placers keep other cells out of a region,
# so a region left standing would push the buffers that repair adds for a bank's own nets out of the bank, to
# the far side of the payload group or into the picker. The regions go, so that those buffers, and those on
# the request columns and age bits, sit beside the cells that they serve.
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

save_stage 6_place

estimate_parasitics -placement
report_stage 6_place
