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

# Scan enable
# Scan enable is free in func, so every test enable (scan flops and clock gates) must be timed from its port.
set enables 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    incr enables
  }
}
set timed 0
foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  if {[string match */SE [get_full_name [get_property $path_end endpoint]]]} {
    incr timed
  }
}
puts "scan enable: $timed of $enables test enables timed in func"
if {$enables == 0 || $timed != $enables} {
  fault "scan_en times $timed of $enables test enables in func"
}

# Macro check derate
# The macros' typical-only view gets 10% on its setup and hold times as on its delays. For each macro, the
# times at one timed input are read as the constraints set them and again with the check derate taken off.
proc check_time {pin min_max} {
  with_output_to_variable text { report_checks -to $pin -path_delay $min_max -format full -digits 3 }
  if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library (setup|hold) time} $text -> value]} {
    return ""
  }
  return [expr {abs($value)}]
}

foreach macro $macro_cells {
  set cells [get_cells -hierarchical -filter "ref_name == $macro"]
  if {[llength $cells] == 0} {
    fault "no instance of $macro"
    continue
  }
  set times {}
  foreach pin [get_pins -of_objects [lindex $cells 0] -filter "direction == input"] {
    set setup [check_time $pin max]
    set hold [check_time $pin min]
    if {$setup ne "" && $hold ne ""} {
      set times [list $pin $setup $hold]
      break
    }
  }
  if {$times eq ""} {
    fault "no timed input on [get_full_name [lindex $cells 0]]"
    continue
  }
  lassign $times pin setup hold
  set_timing_derate -late 1.0 -cell_check [get_lib_cells */$macro]
  set_timing_derate -early 1.0 -cell_check [get_lib_cells */$macro]
  set view_setup [check_time $pin max]
  set view_hold [check_time $pin min]
  puts [format "macro %s: %s setup %.1f ps, hold %.1f ps, view %.1f and %.1f ps" $macro [get_full_name $pin] \
    $setup $hold $view_setup $view_hold]
  if {$setup < 1.10 * $view_setup - 0.01 || $hold < 1.10 * $view_hold - 0.01} {
    fault "$macro checks at [get_full_name $pin] carry no 10% derate (setup $setup, hold $hold ps)"
  }
}

if {$faults} {
  puts "placed check: $faults faults"
  exit 1
}
puts "placed check: PASS"
