# Detailed routing on M2 to M7

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# The guides of global routing are not kept in the database, so global routing runs again on the saved
# placement, which repair left as it is.
foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $route_iterations \
  -output_drc $report_dir/11_route_drc.rpt
stage_hook route

save_stage 11_route
