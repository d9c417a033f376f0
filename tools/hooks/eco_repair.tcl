# Repair on extracted wires: slew, load and setup, with routing of what it changed. Hold met at sign-off on the
# routed change, so it is left as it is. Every round that gains is routed, and at a narrow miss the repair
# shortens late nets that go round: with the frozen cells held, buffers and shorter wires are all it may change.
repair_routed_timing -rounds 6 -skip_hold -all_gains -extract_args [list -ext_model_file $::eco_extract_rules] \
  -design_args [list -slew_margin $::slew_margin -cap_margin $::cap_margin]
set ::eco_markers_left [finish_route]
puts "finish_route: $::eco_markers_left markers left"
