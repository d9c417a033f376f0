# Bighorn-LIQ layout settings, by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs [lmap tag $vt_tags { file join $platform_dir lef asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_cells {fakeregfile_128x64 fakeregfile_32x46}
set macro_lefs [lmap cell $macro_cells { file join $platform_dir lef $cell.lef }]
set macro_libs [lmap cell $macro_cells { file join $platform_dir lib NLDM $cell.lib }]
set site asap7sc7p5t

# Corners
proc corner_libs {corner} {
  set dir $::platform_dir/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.lib.gz
    }
    lappend libs $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
set corners {slow SS fast FF}

# Cells kept out of repair and the clock tree
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC*}

# Outline
# The L is a square less its south-west quadrant. The side is chosen so that the core L, less the macros
# and their halos, holds the standard cells after scan at 47% (7,250 um2 in 15,430 um2).
set die_side 161.46
set core_margin 1.08

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_hor M4
set pin_layer_ver M5

# Macros
set predictor_cell fakeregfile_128x64
set payload_cell fakeregfile_32x46
set predictor_channel 16.74
set payload_channel 16.74
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14.0

# Pins
set pin_corner_avoid 2.0
set notch_pin_pitch 0.384
set notch_corner_gap 4.0
# Two M5 pitches, more than the end-of-line spacing of M4 and M5
set notch_pin_inset 0.096

# Power grid
# Pitches from the grid analysis of the routed array layout (runs/ir_grid.rst). At 10.8 um on M7 the rails
# in the channels between the payload columns are joined too seldom, and at 4.32 um over the payload group
# the M5 straps that meet the macros' M4 pins set the macros' drop. M7 straps at half the pitch and half the
# width take no more of M7 than before; M8 and M9 carry no signals, so their straps follow M7's pitch.
set rail_width 0.018
set m7_width 0.288
set m7_pitch 5.4
set m8_width 1.6
set m8_pitch 5.4
set m9_width 1.6
set m9_pitch 5.4
set macro_m5_width 0.12
set macro_m6_width 0.288
set macro_m7_width 0.544
set predictor_strap_pitch 6.48
set predictor_m5_pitch 1.62
set payload_strap_pitch 4.32
set payload_m5_pitch 1.08

# Scan
set scan_chains 8
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_port_buffer BUFx2_ASAP7_75t_R

# Global placement
set bank_regions {
  north {{bank\[0\].*} {bank\[1\].*}}
  east {{bank\[2\].*} {bank\[3\].*}}
}
# On the outline for 14 entries per bank the east strip and the room under the payload group hold banks 2
# and 3 at 58% at most.
set bank_density 0.58
set predictor_logic {u_predictor.*}
set predictor_logic_density 0.5
# Picker array
# A row's partial results cross its stripe sideways, about 57 wires at the busiest cut, which a stripe of
# five cell rows (1.35 um) cannot carry on M2, M4 and M6. Two columns of stripes of ten cell rows give each
# row twice the height for half the width, and the array keeps the size of the north-east quadrant. The
# requests then reach both columns, which costs one crossing per request net. The stripes are packed as
# tightly as repair allows: the sizing and buffers after placement add about a tenth to the rows' area.
set picker_rows {u_picker.row\[*\].u_row.*}
set picker_columns 2
set picker_stripe_rows 10
set picker_density 0.65
# All traffic between the two legs, and the south leg's requests into the array, cross the inner corner, where
# the densest stripes met it and detailed routing left most of its markers. The array starts 8.1 um east and
# 2.7 um north of the corner, which the quadrant's spare width and height allow, so that lighter logic and
# the crossing wires share the corner.
set picker_corner_sites 150
set picker_corner_rows 10
set place_density 0.60

# Placement repair
set slew_margin 10
set cap_margin 10

# Clock tree
set cts_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_wire_layer M5
# Leaf clusters of at most 24 registers within 25 um keep the clock-pin slew under sign-off's 60 ps
# at the typical corner; the gated bank branches had 54 registers a leaf and reached 77 ps.
set cts_cluster_size 24
set cts_cluster_diameter 25
set balance_buffer BUFx4_ASAP7_75t_SL
set balance_buffer_limit 12
# A 10 ps hold margin on placement estimates left a scan path 2.6 ps short at the fast corner on extracted
# wires, so hold is repaired to 20 ps.
set hold_margin 20
set setup_margin 0

# Routing
# Detailed routing stops after this many rounds, so that a crowded layout still ends with a record.
set route_iterations 12
set route_adjust {M2 0.35 M3 0.25 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
# Each row takes fill of its own threshold implant
set fill_masters {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# M8 and M9 carry no resistance in the kit's RC file, which stops grid analysis
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
