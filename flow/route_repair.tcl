# Timing repair on the routed database, with extracted wires

set ::clock_tree_built 1

# Room for the parent's driver
# The drop-in check of the hand-off views (integration notes, section Speed grade) counts the budget's driver
# into every input arc in full, where the constraints' driving cell adds only what the pin's load costs. A block
# may have its routed repair hold every input to its budget plus route_input_allowance ps, so that the repaired
# inputs keep that room. The constraints themselves and the later stages are unchanged.
rename set_input_delay flow_set_input_delay
proc set_input_delay {args} {
  set at [lsearch -exact $args -max]
  if {[info exists ::route_input_allowance] && $at >= 0} {
    lset args [expr {$at + 1}] [expr {[lindex $args [expr {$at + 1}]] + $::route_input_allowance}]
  }
  uplevel 1 [list flow_set_input_delay {*}$args]
}

source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::route_input_allowance]} {
  puts "route repair: inputs held to their budgets plus $::route_input_allowance ps"
}

# Repair sizes and buffers on the extracted wires of the routed nets, routes what it changed and extracts again,
# round by round, and the router then clears its last markers.
define_process_corner -ext_model_index 0 X
set route_extract_rules $platform_dir/rcx_patterns.rules
stage_hook route_repair

save_stage 11_repair
