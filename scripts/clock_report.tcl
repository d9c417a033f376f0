# Clock insertion delay and skew at the port registers, one corner a session

source $::env(FLOW_SETTINGS)
set corner $::env(CLOCK_CORNER)
set report_path $::env(CLOCK_REPORT)
if {![dict exists $corners $corner]} {
  error "unknown corner $corner, not one of [dict keys $corners]"
}

# Kit, layout and functional constraints
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs [dict get $corners $corner]] $macro_libs] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
set ::LIQ_MODE func
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Parasitics
# Extraction refuses a route that still has shorts; the placement estimate then stands in, and the report says so.
set spef [file rootname $report_path].spef
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "no parasitics extracted: $message"
  estimate_parasitics -placement
  set parasitics "placement estimate (the route does not extract)"
} else {
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"
}

# Port registers
# A register is a port register when a timing path joins it to a data port. Clock ports and scan enable, which
# is held by case analysis in every mode, are left out.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in {clk axi_clk scan_en}} continue
  lappend data_inputs $port
}
set port_cells [dict create]
foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
  set name [get_full_name $cell]
  if {$name ne ""} {
    dict set port_cells $name 1
  }
}

proc summary {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $count $low [expr {[tcl::mathop::+ {*}$values] / double($count)}] $high
}

# Arrivals by clock
# The late arrival of the rising edge at each clock pin is its insertion delay; the early one is given beside it
# for hold. Macro clock pins are reported apart, since they are no port registers, and clock gates are no sinks.
set file [open $report_path w]
puts $file "corner $corner, mode func, parasitics: $parasitics, times in ps"
puts $file ""
puts $file [format "%-8s %-15s %6s %8s %8s %8s %8s %8s %10s" clock sinks count "min" mean "max" skew \
  early_min "from mean"]
# Both clock pins of every macro, read and write; the timer lists only one of them among the registers.
set macro_clock_pins {}
foreach master $macro_cells {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"]] {
    if {[get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
    }
  }
}
if {[llength $macro_clock_pins] == 0} {
  error "no macro clock pin found"
}

foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
  set late {}
  set early {}
  set port_late {}
  set port_early {}
  set macro_late {}
  foreach pin $macro_clock_pins {
    if {$clock in [lmap item [get_property $pin clocks] { get_name $item }]} {
      lappend macro_late [get_property $pin arrival_max_rise]
    }
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set rise_late [get_property $pin arrival_max_rise]
    set rise_early [get_property $pin arrival_min_rise]
    if {$master in $macro_cells || [string match ICG* $master]} continue
    lappend late $rise_late
    lappend early $rise_early
    if {[dict exists $port_cells [get_full_name $cell]]} {
      lappend port_late $rise_late
      lappend port_early $rise_early
    }
  }
  lassign [summary $late] count low mean high
  if {$count == 0} {
    error "clock $clock reaches no register"
  }
  set reference $mean
  foreach {label values early_values} [list registers $late $early "port registers" $port_late $port_early] {
    lassign [summary $values] count low mean high
    lassign [summary $early_values] - early_low
    set offset 0.0
    foreach value $values {
      set offset [expr {max($offset, abs($value - $reference))}]
    }
    puts $file [format "%-8s %-15s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %10.1f" $clock $label $count $low $mean $high \
      [expr {$high - $low}] $early_low $offset]
  }
  if {[llength $macro_late] > 0} {
    lassign [summary $macro_late] count low mean high
    puts $file [format "%-8s %-15s %6d %8.1f %8.1f %8.1f %8.1f" $clock "macro clk pins" $count $low $mean $high \
      [expr {$high - $low}]]
  }
}
close $file

# Clock gates
# Each gate's enable check (the gate cell's own setup and hold against its clock pin) and the hold of the registers
# behind it, by kind of gate. A register belongs to the gate that its clock pin reaches first through buffers.
proc clock_source {pin} {
  while 1 {
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}

proc gate_kind {name} {
  regsub -all {\[[0-9]+\]} $name {[]} kind
  regsub {\.u_icg$} $kind {} kind
  return $kind
}

proc worst {values} {
  if {[llength $values] == 0} {
    return "-"
  }
  format %.1f [tcl::mathfunc::min {*}$values]
}

set gate_cells [get_cells -hierarchical -filter "ref_name =~ ICG*"]
array set gates {}
foreach cell $gate_cells {
  set name [get_full_name $cell]
  set kind [gate_kind $name]
  set enable [get_pins $name/ENA]
  lappend gates($kind,names) $name
  lappend gates($kind,enable_setup) [get_property $enable slack_max]
  lappend gates($kind,enable_hold) [get_property $enable slack_min]
  set gates($kind,arrivals) {}
  set gates($kind,register_hold) {}
}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set gate [clock_source $pin]
  if {$gate eq ""} continue
  set kind [gate_kind $gate]
  lappend gates($kind,arrivals) [get_property $pin arrival_max_rise]
  foreach data [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $data is_clock]} continue
    set slack [get_property $data slack_min]
    if {[string is double -strict $slack]} {
      lappend gates($kind,register_hold) $slack
    }
  }
}

set file [open $report_path a]
puts $file ""
puts $file [format "%-42s %5s %9s %12s %11s %13s %13s" "clock gates" gates registers "enable setup" \
  "enable hold" "register hold" "clock arrival"]
foreach key [lsort [array names gates *,names]] {
  set kind [string range $key 0 end-6]
  lassign [summary $gates($kind,arrivals)] count low - high
  set span [expr {$count > 0 ? [format "%.1f-%.1f" $low $high] : "-"}]
  puts $file [format "%-42s %5d %9d %12s %11s %13s %13s" $kind [llength $gates($kind,names)] $count \
    [worst $gates($kind,enable_setup)] [worst $gates($kind,enable_hold)] [worst $gates($kind,register_hold)] $span]
}
close $file
