# Power grid: rails, M7 straps, M8 and M9 core grid, macro grids

source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails join the M7 straps through stacked vias, since M5 and M6 carry straps only over the macros.
# The technology LEF lets V6 cuts stand 34 nm apart, but the DRC deck asks 45 nm, so the stack's cuts get a
# pitch of 78 nm. The cut pitch on M8 to M9 keeps those via arrays on the deck's grid as well.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset [expr {$m9_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros' supply pins run across them on M4. M5 to M7 straps over each macro take them up to the
# core's M8 straps. The payload group draws about 15 W/mm2, so its straps are denser than the predictors'.
# The M5 straps, which meet the M4 pins, are denser again, since they carry each macro's whole current
# along its pins.
proc macro_grid {name cell pitch m5_pitch} {
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cell -halo $::macro_halo -grid_over_boundary
  add_pdn_stripe -grid $name -layer M5 -width $::macro_m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
  add_pdn_stripe -grid $name -layer M6 -width $::macro_m6_width -pitch $pitch -offset [expr {$pitch / 4}]
  add_pdn_stripe -grid $name -layer M7 -width $::macro_m7_width -pitch $pitch -offset [expr {$pitch / 4}]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
}
macro_grid predictor $predictor_cell $predictor_strap_pitch $predictor_m5_pitch
macro_grid payload $payload_cell $payload_strap_pitch $payload_m5_pitch

pdngen

save_stage 4_power
