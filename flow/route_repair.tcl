# Timing repair on the routed database, with extracted wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Repair sizes and buffers on the extracted wires of the routed nets, routes what it changed and extracts again,
# round by round, and the router then clears its last markers.
define_process_corner -ext_model_index 0 X
set route_extract_rules $platform_dir/rcx_patterns.rules
stage_hook route_repair

save_stage 11_repair
