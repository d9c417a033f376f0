# Repair on extracted wires: slew, load and setup, with routing of what it changed. Hold met at sign-off on the
# routed change, so it is left as it is.
repair_routed_timing -rounds 6 -skip_hold -extract_args [list -ext_model_file $::eco_extract_rules] \
  -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin]
set left [finish_route]
puts "finish_route: $left markers left"
