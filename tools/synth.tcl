# Synthesis of liq at the slow corner: gatesyn tools/synth.tcl OUT_DIR [PARAMETER=VALUE ..]

set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR \[NAME=VALUE ..\]"
}
file mkdir $out_dir
set parameters [lrange $argv 1 end]

set threads 4
if {[info exists env(SYNTH_THREADS)]} {
    set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# SLVT is left to the swaps on critical paths after placement, since it may hold at most 32% of the cells.
set vts {LVT RVT}
if {[info exists env(SYNTH_VT)] && $env(SYNTH_VT) ne ""} {
    set vts $env(SYNTH_VT)
}

# Libraries
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set libs {}
foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} {
            error "expected one $group $vt SS library, found: $found"
        }
        lappend libs [lindex $found 0]
    }
}

# The macros' Liberty is in ns, so it comes after the cells, whose first file sets the units.
set macros {fakeregfile_128x64 fakeregfile_32x46}
foreach macro $macros {
    lappend libs $nldm/$macro.lib
}
read_liberty $libs

set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vts {
    lappend lefs $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macros {
    lappend lefs $platform/lef/$macro.lef
}
read_lef $lefs
flow_source $platform/setRC.tcl

# Cells kept out
# The platform's list, every flip-flop without a rising-edge scan twin (SDFH*, QN only) and the latches. The
# instantiated bank clock gates stay; only new ones are barred.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
lappend dont_use DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
set_dont_use $dont_use

# Registers and hierarchy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Every module keeps the ports of its text, and each place of it is built where it stands with the times of
# the whole design. The picker rows need this, so that all cells of a row, its request by cache bank included,
# carry the row's instance name and the layout can place the rows as an array.
set_keep_hierarchy -all -in_place

# Sources, in the order of design.json
set handle [open design.json]
set manifest [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $manifest -> file_list]} {
    error "design.json has no file list"
}
set sources [regexp -all -inline {[^\s",]+} $file_list]

set read_options {}
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl -top liq {*}$read_options $sources

set_reset_inputs {rst_n axi_rst_n}

# Constraints of the functional mode
set LIQ_MODE func
# A block may build its port logic for inputs held beyond their budgets, as its layout holds them
# (SYNTH_INPUT_ALLOWANCE, ps).
if {[info exists env(SYNTH_INPUT_ALLOWANCE)] && $env(SYNTH_INPUT_ALLOWANCE) ne ""} {
    set ::LIQ_INPUT_ALLOWANCE $env(SYNTH_INPUT_ALLOWANCE)
}
read_sdc -read_dir /opt/signoff constraints/liq.sdc

# Port budgets count from the registers' mean clock arrival, so the clocks arrive at once here. An estimated tree
# would credit every input, and charge every output, with its depth.
set_clock_latency 0 [all_clocks]

# The bank clock gates stay as instantiated, also where an enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

synthesize -effort high -stages $out_dir/stages

# Netlist and reports
write_netlist -flat -paths $out_dir/liq.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 40 -format end > $out_dir/endpoints.txt
report_checks -group_path_count 10 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt

# Cell count by unit
# Instances are counted by the first level of their flat name, so that the four entry banks and every other unit
# show apart; cells that synthesis shared between units fall to the top. Macros are counted apart, and buffers and
# tie cells are left out of the logic count, as in the size check.
set handle [open $out_dir/liq.v]
set netlist [read $handle]
close $handle
array set unit_cells {}
array set vt_cells {}
set total 0
set logic 0
set macro_count 0
foreach {match cell name} [regexp -all -inline -line {^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $netlist] {
    if {$cell eq "module"} {
        continue
    }
    if {$cell in $macros} {
        incr macro_count
        continue
    }
    set name [string trimleft $name \\]
    set unit top
    if {[regexp {^([^./]+)[./]} $name -> prefix]} {
        set unit $prefix
    }
    incr unit_cells($unit)
    incr total
    if {![regexp {^(BUF|TIE)} $cell]} {
        incr logic
    }
    regexp {_ASAP7_75t_(SL|L|R)$} $cell -> flavor
    incr vt_cells($flavor)
}

set handle [open $out_dir/cells.txt w]
puts $handle [format "%-26s %8s" unit cells]
foreach unit [lsort -dictionary [array names unit_cells]] {
    puts $handle [format "%-26s %8d" $unit $unit_cells($unit)]
}
puts $handle [format "%-26s %8d" total $total]
puts $handle [format "%-26s %8d" "logic (buffers, ties out)" $logic]
puts $handle [format "%-26s %8d" macros $macro_count]
puts $handle ""
foreach {flavor label} {L LVT R RVT SL SLVT} {
    set count 0
    if {[info exists vt_cells($flavor)]} {
        set count $vt_cells($flavor)
    }
    puts $handle [format "%-26s %8d %5.1f%%" $label $count [expr {100.0 * $count / $total}]]
}
close $handle
