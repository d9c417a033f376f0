# Late change: routing of the nets that the change made or touched
#
# Every other net keeps its detailed wires, so the router only wires the nets that have none. Global routing
# runs again first, since its guides are not kept in the database. Where the router cannot close the route
# around the frozen wires, the whole block is routed again on its kept placement.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

foreach {layer adjustment} $route_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

set bottom [lindex [split $signal_layers -] 0]
set top [lindex [split $signal_layers -] 1]
set drc_report $report_dir/eco_route_drc.rpt
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $route_iterations \
  -output_drc $drc_report

# Route of the whole block
# On the frozen database of the repaired sources the change's nets met frozen wires at the inner corner, and
# the router left 54 markers, 30 after two more calls and 33 after the nets at the markers lost their wires.
# The frozen table holds placement, pins and outline, not wires, so every signal net then loses its wires and
# the block is routed again from new global routes.
set file [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
if {$markers > 0} {
  set block [ord::get_db_block]
  set ripped 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr ripped
  }
  puts "eco route: $markers markers around the frozen wires; $ripped nets routed again"
  global_route -allow_congestion
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -droute_end_iter $route_iterations \
    -output_drc $drc_report
}
stage_hook eco_route

save_stage eco_route
