# Late change: routing of the nets that the change made or touched
#
# Every other net keeps its detailed wires, so the router only wires the nets that have none. Global routing
# runs again first, since its guides are not kept in the database.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $route_iterations \
  -output_drc $report_dir/eco_route_drc.rpt
stage_hook eco_route

save_stage eco_route
