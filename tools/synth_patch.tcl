# Synthesis of a netlist patch module at the slow corner:
# gatesyn tools/synth_patch.tcl SOURCE TOP OUT_FILE [CONSTRAINTS.sdc] [PARAMETER=VALUE ..]

lassign $argv source top out_file
if {$out_file eq ""} {
    error "usage: gatesyn tools/synth_patch.tcl SOURCE TOP OUT_FILE \[NAME=VALUE ..\]"
}
set read_options {}
set constraints {}
foreach word [lrange $argv 3 end] {
    if {[string match *.sdc $word]} {
        set constraints $word
    } else {
        lappend read_options -parameter $word
    }
}
set_thread_count 4

# The frozen design's libraries and cells kept out
set platform $env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set libs {}
foreach vt {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libs [lindex [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $libs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set_design_rules -same_polarity

read_rtl -top $top {*}$read_options $source
if {$constraints ne ""} {
    read_sdc $constraints
}
synthesize -effort high
write_netlist -flat $out_file
report_cell_usage -flat
