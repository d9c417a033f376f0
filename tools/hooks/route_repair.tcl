# Repair on extracted wires: setup, hold, slew and load, each round routed and extracted again
repair_routed_timing -rounds $::route_repair_rounds -setup_margin $::route_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::route_extract_rules] \
  -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin]
set left [finish_route]
puts "finish_route: $left markers left"
