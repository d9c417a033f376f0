# Routes from outside the block to every signal pin of its abstract
# The abstract stands in a top 8.64 um larger on every side, a common multiple of the kit's track pitches, rows
# and sites, so that the pins stay on the top's tracks. One buffer for each pin stands outside the L in front of
# it as the neighbour's cell, and the top's router must connect every pin with no marker left.

source $::env(FLOW_SETTINGS)
if {[info exists ::env(FLOW_EXTRA_SETTINGS)] && $::env(FLOW_EXTRA_SETTINGS) ne ""} {
  source $::env(FLOW_EXTRA_SETTINGS)
}
set out $::env(PIN_ACCESS_OUT)
file mkdir $out

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PIN_ACCESS_LEF)

set db [ord::get_db]
set chip [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip pin_access_top]
set block_master [$db findMaster liq]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set unit [$block getDbUnitsPerMicron]
set side [expr {round($die_side * $unit)}]
# A derivative may keep the notch at its released size in a smaller box (notch_side)
set half [expr {[info exists notch_side] ? round($notch_side * $unit) : $side / 2}]
if {[$block_master getWidth] != $side || [$block_master getHeight] != $side} {
  error "pin access: the abstract's box is [expr {[$block_master getWidth] / double($unit)}] by\
    [expr {[$block_master getHeight] / double($unit)}] um, the settings' side $die_side um"
}
set margin [expr {round(8.64 * $unit)}]
$block setDieArea [odb::Rect "" 0 0 [expr {$side + 2 * $margin}] [expr {$side + 2 * $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set liq [odb::dbInst_create $block $block_master u_block]
$liq setLocation $margin $margin
$liq setPlacementStatus FIRM

# Signal pins with the edge of the L that each stands on
proc pin_edge {box} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set distance [dict create \
    north [expr {$::side - $y1}] east [expr {$::side - $x1}] south $y0 west $x0]
  if {$x1 <= $::half} {
    dict set distance notch_south [expr {abs($y0 - $::half)}]
  }
  if {$y1 <= $::half} {
    dict set distance notch_west [expr {abs($x0 - $::half)}]
  }
  lindex [lsort -stride 2 -index 1 -integer $distance] 0
}

set pins {}
foreach mterm [$block_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getBox]
  lappend pins [list [$mterm getName] [$mterm getIoType] [pin_edge $box] \
    [expr {([$box xMin] + [$box xMax]) / 2 + $margin}] [expr {([$box yMin] + [$box yMax]) / 2 + $margin}]]
}
puts "pin access: [llength $pins] signal pins"

# Buffers in front of the pins
# Each buffer stands on the site grid 2.16 um outside its edge, level with its pin, or further out where that
# place is taken. Taken places are kept per row as site ranges.
set site_width [expr {round(0.054 * $unit)}]
set row_height [expr {round(0.270 * $unit)}]
set cell_sites [expr {[$buffer_master getWidth] / $site_width}]
set gap [expr {round(2.16 * $unit)}]
set taken [dict create]

proc free_place {row first} {
  if {![dict exists $::taken $row]} {
    return 1
  }
  foreach used [dict get $::taken $row] {
    if {$first < $used + $::cell_sites && $used < $first + $::cell_sites} {
      return 0
    }
  }
  return 1
}

set index 0
set nets_by_edge [dict create]
foreach pin $pins {
  lassign $pin name direction edge x y
  set site [expr {$x / $site_width - $cell_sites / 2}]
  set row [expr {$y / $row_height}]
  switch $edge {
    north { set row [expr {($margin + $side + $gap) / $row_height}]; set step_row 1; set step_site 0 }
    south { set row [expr {($margin - $gap) / $row_height - 1}]; set step_row -1; set step_site 0 }
    notch_south { set row [expr {($margin + $half - $gap) / $row_height - 1}]; set step_row -1; set step_site 0 }
    east { set site [expr {($margin + $side + $gap) / $site_width}]; set step_row 0; set step_site [expr {$cell_sites + 1}] }
    notch_west { set site [expr {($margin + $half - $gap) / $site_width - $cell_sites}]; set step_row 0
      set step_site [expr {-$cell_sites - 1}] }
    west { set site [expr {($margin - $gap) / $site_width - $cell_sites}]; set step_row 0; set step_site [expr {-$cell_sites - 1}] }
  }
  while {![free_place $row $site]} {
    incr row $step_row
    incr site $step_site
  }
  dict lappend taken $row $site

  set net [odb::dbNet_create $block access_$index]
  [$liq findITerm $name] connect $net
  set buffer [odb::dbInst_create $block $buffer_master access_buffer_$index]
  if {$direction eq "INPUT"} {
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
  }
  $buffer setLocation [expr {$site * $site_width}] [expr {$row * $row_height}]
  $buffer setPlacementStatus FIRM
  dict lappend nets_by_edge $edge access_$index
  incr index
}
dict for {edge nets} $nets_by_edge {
  puts "pin access: $edge edge, [llength $nets] pins"
}

# Route on the block's signal layers
set_routing_layers -signal $signal_layers
global_route -allow_congestion -congestion_report_file $out/pin_access_congestion.rpt
detailed_route -output_drc $out/pin_access_drc.rpt -droute_end_iter 20 -verbose 1
write_def $out/pin_access.def

# Nets without wire, and markers by the edge of their net
set open 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    puts "pin access: [$net getName] has no wire"
    incr open
  }
}
if {![file exists $out/pin_access_drc.rpt]} {
  error "pin access: the router wrote no marker report"
}
set report [open $out/pin_access_drc.rpt]
set text [read $report]
close $report
set markers [regexp -all -line {^\s*violation type} $text]
set edge_of [dict create]
dict for {edge nets} $nets_by_edge {
  foreach net $nets {
    dict set edge_of $net $edge
  }
}
set by_edge [dict create]
foreach {-> net} [regexp -all -inline -line {^\s*srcs:.*net:(access_\d+)} $text] {
  dict incr by_edge [dict get $edge_of $net]
}
dict for {edge count} $by_edge {
  puts "pin access: $count markers at the $edge edge's nets"
}
puts "pin access: [llength $pins] pins, $open nets without wire, $markers markers"
if {$open || $markers} {
  puts "PIN ACCESS FAIL"
  exit 1
}
puts "PIN ACCESS PASS"
