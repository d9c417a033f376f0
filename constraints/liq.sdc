# Bighorn-LIQ block constraints, times in ps and loads in fF

# LIQ_MODE selects the mode: func (the default) or shift. The layout flow uses func, whose free scan enable also
# lets repair see the shift paths and pad their hold.
if {[info exists ::LIQ_MODE]} {
    set mode $::LIQ_MODE
} elseif {[info exists ::env(LIQ_MODE)]} {
    set mode $::env(LIQ_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "liq.sdc: unknown mode $mode"
}

# Clocks
# LIQ_CLK_PERIOD gives the block's clk period in ps for the functional modes: 1176 (850 MHz, the default) for liq
# and liq_eco, 1000 for the speed grade liq_1ghz. axi_clk is clk divided by two, and scan shift runs at 100 MHz.
if {[info exists ::LIQ_CLK_PERIOD]} {
    set func_period $::LIQ_CLK_PERIOD
} elseif {[info exists ::env(LIQ_CLK_PERIOD)] && $::env(LIQ_CLK_PERIOD) ne ""} {
    set func_period $::env(LIQ_CLK_PERIOD)
} else {
    set func_period 1176
}
if {![string is integer -strict $func_period] || $func_period <= 0} {
    error "liq.sdc: LIQ_CLK_PERIOD must be a period in ps, not '$func_period'"
}
if {$mode eq "shift"} {
    set clk_period 10000
    set axi_period 10000
} else {
    set clk_period $func_period
    set axi_period [expr {2 * $clk_period}]
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The integration allows the clk and axi_clk pins to arrive up to 50 ps apart, so paths between the two clocks
# carry 50 ps of uncertainty on top of the usual figures.
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -from $launch -to $capture -setup [expr {35 + 50}]
    set_clock_uncertainty -from $launch -to $capture -hold [expr {8 + 50}]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register-file macros have a typical view only, so their arcs carry twice the usual derate. A delay derate
# leaves library checks alone, so the setup and hold times at the macro pins get their own 10%. An early check
# derate scales the hold time, and it is raised, not lowered, so that hold too keeps the allowance.
foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
}

# Scan enable
if {$mode eq "shift"} {
    # Scan shift holds scan enable high, which opens the bank clock gates and routes every flop from its scan input.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# The timing model for the parent is written without drivers (LIQ_MODEL_VIEW set to 1), because the parent
# times its own driver into each arc.
if {![info exists ::LIQ_MODEL_VIEW] || !$::LIQ_MODEL_VIEW} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers. That arrival exists only once the tree is built,
# so a flow reads this file again after clock tree synthesis with ::clock_tree_built set to 1.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# Input allowance
# A flow stage may set LIQ_INPUT_ALLOWANCE (ps) to add room to the late budget of every input, resets and scan
# included. It is 0 unless set, as in synthesis, sign-off and the views. The speed grade's routed repair sets it to
# the grade's route_input_allowance, so that the repaired inputs keep room for the parent's driver.
proc port_budget {direction reference late ports} {
    if {$direction eq "input" && [info exists ::LIQ_INPUT_ALLOWANCE]} {
        set late [expr {$late + $::LIQ_INPUT_ALLOWANCE}]
    }
    set_${direction}_delay {*}$reference -max $late $ports
    set_${direction}_delay {*}$reference -min 0 $ports
}

# The neighbours run on the block's clock, so each budget of clk keeps the share of the cycle that it has at
# 850 MHz (given in ps of the 1176 ps cycle), rounded up to the next ps: at 1000 ps, 590 becomes 502.
proc clk_share {budget_at_850 period} {
    expr {int(ceil($budget_at_850 * $period / 1176.0))}
}

# North edge: dispatch, resolved stores, flush
port_budget input $core [clk_share 590 $func_period] [get_ports dsp_data*]
port_budget output $core [clk_share 590 $func_period] [get_ports dsp_credit*]
port_budget input $core [clk_share 420 $func_period] [get_ports {st_resolved* flush*}]

# East edge: issue and outcome
port_budget output $core [clk_share 470 $func_period] [get_ports iss_data*]
port_budget input $core [clk_share 640 $func_period] [get_ports oc_data*]

# Notch edges: integer scheduler
port_budget input $core [clk_share 530 $func_period] [get_ports alu_tag*]
port_budget output $core [clk_share 530 $func_period] [get_ports {spec_tag* spec_cancel*}]

# South edge: AXI4-Lite register block
set axi_budget [expr {0.45 * $axi_period}]
port_budget input $axi $axi_budget [get_ports -filter "direction == input" s_axi_*]
port_budget output $axi $axi_budget [get_ports -filter "direction == output" s_axi_*]

# South edge: resets
port_budget input $core [expr {0.5 * $clk_period}] [get_ports rst_n]
port_budget input $axi [expr {0.5 * $axi_period}] [get_ports axi_rst_n]

# South edge: scan. The stitching puts the register block's axi_clk flops on the last chain and clk flops on the
# others, so each port follows its chain's clock.
set axi_chain 7
set clk_chains [lsearch -all -inline -not -exact {0 1 2 3 4 5 6 7} $axi_chain]
# Scan enable is left free in func, so its tree to every scan flop and clock gate is timed there in one clk cycle
# from its budget, as the neighbour's register that drives it gives.
port_budget input $core [expr {0.5 * $clk_period}] [get_ports scan_en]
foreach chain $clk_chains {
    port_budget input $core [expr {0.5 * $clk_period}] [get_ports "scan_in\[$chain\]"]
    port_budget output $core [expr {0.5 * $clk_period}] [get_ports "scan_out\[$chain\]"]
}
port_budget input $axi [expr {0.5 * $axi_period}] [get_ports "scan_in\[$axi_chain\]"]
port_budget output $axi [expr {0.5 * $axi_period}] [get_ports "scan_out\[$axi_chain\]"]
