# Layout picture from a DEF

source $::env(FLOW_SETTINGS)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

set width 1200
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
  set width $::env(FLOW_IMAGE_WIDTH)
}

# Cells, macros, pins and the M5 to M7 straps. Signal and clock wires, rails, the M8 and M9 grid and the notch's
# obstructions would hide the rest.
set hidden {Layers/M1 Layers/M2 Layers/M8 Layers/M9 Layers/V1 Layers/V8 Blockages/Routing Nets/Signal Nets/Clock}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
file delete -force $::env(FLOW_IMAGE)
save_image -width $width {*}$options $::env(FLOW_IMAGE)
if {![file exists $::env(FLOW_IMAGE)]} {
  error "no picture written"
}
