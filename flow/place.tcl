# Global placement

source [file join [file dirname [info script]] setup.tcl]

# Dispatch banks by leg
# Banks 0 and 1 sit in the north leg and banks 2 and 3 in the east leg, each pair along its notch edge, where
# the wakeup tags enter. The placer keeps other cells out of a region, so each region is sized for its banks
# at the bank density: the north one grows up from the notch edge east of the predictor group, and the east
# one is the strip between the notch edge and the payload group, turning east under that group when the
# strip is short. The pick logic stays free and settles in the north-east quadrant between the two.
set block [ord::get_db_block]
set core [$block getCoreArea]
set corner [ord::microns_to_dbu [expr {$die_side / 2.0 + $core_margin}]]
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

foreach {leg patterns} $bank_regions {
  set members [members_of $patterns]
  if {[llength $members] == 0} {
    error "no instance matches $patterns"
  }
  set needed [expr {[cell_area $members] / $bank_density}]
  if {$leg eq "north"} {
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
  set region [odb::dbRegion_create $block banks_$leg]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region banks_$leg]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region banks_%s: %d instances, %.0f um2 of cells in %.0f um2" $leg [llength $members] \
    [expr {[cell_area $members] / 1e6}] [expr {$area / 1e6}]]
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
  set region [odb::dbRegion_create $block predictor_select]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region predictor_select]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region predictor_select: %d instances in %.1f x %.1f um" [llength $members] \
    [ord::dbu_to_microns [expr {$east - $west}]] [ord::dbu_to_microns $height]]
}

# The pick loop is bound by wire across the L, so timing weights its nets. The age and same-bank matrices
# are dense in wires, so routability swells cells where the global router sees overflow.
global_placement -timing_driven -routability_driven -density $place_density

save_stage 6_place

estimate_parasitics -placement
report_stage 6_place
