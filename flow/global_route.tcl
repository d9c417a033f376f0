# Global routing and timing repair on its wires

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/10_congestion.rpt -allow_congestion

# Routed wires are longer than the placement's estimate, and the first layouts broke the slew limit on 372
# pins of long nets at sign-off, so slew and load are repaired again on the global routes.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report_dir/10_congestion_repaired.rpt

save_stage 10_global_route
estimate_parasitics -global_routing
report_stage 10_global_route
check_antennas -report_file $report_dir/10_antennas.rpt
