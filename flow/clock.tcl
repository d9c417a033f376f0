# Clock tree and timing repair

source [file join [file dirname [info script]] setup.tcl]

# Clock wires are priced on M5, whose resistance is well below the platform's clock estimate.
set_wire_rc -clock -layer $cts_wire_layer

# Macro clock pins
# The 40 macro clock pins load 25 fF each and sit beside the issue registers, so they stay sinks of the
# register tree with their real load. Skew at those registers is read back below.
set macro_insts {}
foreach cell $macro_cells {
  lappend macro_insts {*}[get_cells -filter "ref_name == $cell"]
}
set macro_pins [get_pins -of_objects $macro_insts -filter "is_clock"]
puts "macro clock pins: [llength $macro_pins] on [llength $macro_insts] macros"
if {[llength $macro_pins] == 0} {
  error "no clock pin found on the macros $macro_cells"
}

# Options of the tool's own tree builder, such as a skew bound, come from the make include of the tools.
set tool_options {}
if {[info exists ::env(FLOW_CTS_OPTIONS)]} {
  set tool_options $::env(FLOW_CTS_OPTIONS)
}
# A block may name the cell that drives each cluster of registers (cts_leaf_buffer).
if {[info exists cts_leaf_buffer]} {
  lappend tool_options -sink_clustering_buffer $cts_leaf_buffer
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter {*}$tool_options
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Balance of the two clocks
# axi_clk clocks 55 registers against about 6,100 on clk, so its tree is about 80 ps shallower, and every
# path between the two clocks, which are timed as one synchronous pair, would lose that much. Buffers at
# the axi_clk port delay its whole tree until its mean arrival at the slow corner is within half a buffer
# of clk's.
estimate_parasitics -placement
set port [get_ports axi_clk]
set location [lmap value [lrange [[[ord::get_db_block] findBTerm axi_clk] getFirstPinLocation] 1 2] {
  ord::dbu_to_microns $value
}]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
set step 0
set count 0
while {$count < $balance_buffer_limit && $gap > $step / 2} {
  set before $gap
  insert_buffer -net [get_full_name [get_nets -of_objects $port]] -buffer_cell $balance_buffer -location $location \
    -buffer_name clock_balance
  incr count
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival axi_clk slow]}]
  set step [expr {$before - $gap}]
}
puts [format "clock balance: %d buffers at axi_clk, mean arrival %.1f ps behind clk" $count $gap]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

save_stage 9_clock

estimate_parasitics -placement
report_stage 9_clock
set file [open $report_dir/9_clock_skew.rpt w]
close $file
report_clock_skew -setup -digits 3 >> $report_dir/9_clock_skew.rpt
report_clock_skew -hold -digits 3 >> $report_dir/9_clock_skew.rpt
report_clock_latency -digits 3 >> $report_dir/9_clock_skew.rpt
foreach pin [lrange $macro_pins 0 3] {
  report_checks -path_delay min -through $pin -digits 3 >> $report_dir/9_clock_skew.rpt
}
