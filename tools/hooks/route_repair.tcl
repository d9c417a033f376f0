# Repair on extracted wires: setup, hold, slew and load, each round routed and extracted again
# The grade's first routed repair stopped 0.7 ps short on one port path (oc_data to a pick row), where a round
# had to gain 0.2% to be routed. Area is cheap at 43% of the core, so a near miss may buy more of it, and a
# round is routed for any gain, which also lets the repair move the clocks of late registers.
set_opt_config -area_per_period 10
repair_routed_timing -rounds $::route_repair_rounds -setup_margin $::route_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::route_extract_rules] \
  -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin] -all_gains
set left [finish_route]
puts "finish_route: $left markers left"
