# Timing repair on the routed database, with extracted wires

set ::clock_tree_built 1

# Room for the parent's driver
# The drop-in check of the hand-off views (integration notes, section Speed grade) counts the budget's driver
# into every input arc in full, where the constraints' driving cell adds only what the pin's load costs. A block
# may set route_input_allowance, and this repair then holds every input to its budget plus that many ps through
# the constraints' LIQ_INPUT_ALLOWANCE. Later stages, sign-off and the views keep the plain budgets. setup.tcl
# reads the constraints straight after the settings, so the block's own settings are read once here first.
if {[info exists ::env(FLOW_EXTRA_SETTINGS)] && $::env(FLOW_EXTRA_SETTINGS) ne ""} {
  source $::env(FLOW_EXTRA_SETTINGS)
}
if {[info exists ::route_input_allowance]} {
  set ::LIQ_INPUT_ALLOWANCE $::route_input_allowance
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
