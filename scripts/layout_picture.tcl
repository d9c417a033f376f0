# Layout picture from a DEF, with the wires but without the grid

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

# Hiding the supply nets takes out the rails and all straps from M5 to M9. The notch is an obstruction on every
# routing layer and would cover the south-west quadrant. Instance names are left out, since only the macros'
# would be legible, and those cut short.
set hidden {Nets/Power Nets/Ground Blockages/Routing Misc/Instances/Names}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
file delete -force $::env(FLOW_IMAGE)
save_image -width $width {*}$options $::env(FLOW_IMAGE)
if {![file exists $::env(FLOW_IMAGE)]} {
  error "no picture written"
}
