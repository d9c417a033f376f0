# Constraints, macros and supplies of a placed DEF

source $::env(FLOW_SETTINGS)
# A derivative's own settings
if {[info exists ::env(FLOW_EXTRA_SETTINGS)] && $::env(FLOW_EXTRA_SETTINGS) ne ""} {
  source $::env(FLOW_EXTRA_SETTINGS)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set faults 0
proc fault {text} {
  puts "FAIL $text"
  incr ::faults
}

# Constraints
# The caller fails the check on any "not found" warning while the SDC is read, and on any warning that
# check_setup prints.
set ::LIQ_MODE func
set ::clock_tree_built 0
read_sdc $::env(FLOW_SDC)
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks

# Macros
# Notch corner, at notch_side if set, else half the side
set die [[$block getDieAreaPolygon] getEnclosingRect]
if {[info exists notch_side]} {
  set notch_x [expr {[$die xMin] + [ord::microns_to_dbu $notch_side]}]
  set notch_y [expr {[$die yMin] + [ord::microns_to_dbu $notch_side]}]
} else {
  set notch_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set notch_y [expr {([$die yMin] + [$die yMax]) / 2}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault "macro [$inst getName] leaves the die"
  }
  if {[$box xMin] < $notch_x && [$box yMin] < $notch_y} {
    fault "macro [$inst getName] lies in the notch"
  }
}

# Supplies
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supply} {
  fault "$open_supply supply pins unconnected"
}

if {$faults} {
  puts "placed check: $faults faults"
  exit 1
}
puts "placed check: PASS"
