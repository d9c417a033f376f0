# Bighorn-LIQ area recovery liq_dense: layout settings read after the common ones (flow/settings.tcl), by stage.
# Only what differs from the released blocks stands here. The floorplans tried and the reasons for each setting
# are in the run record "Area recovery".

# Outline
# The notch keeps the integer scheduler's 80.73 um square, so only the north and east edges move in.
set die_side 155.52
set notch_side 80.73

# Pins
# Copied from the released block's pin stage. The north and east pins move with their edges and keep their places
# along them, the notch pins stay where they are.
set pin_template build/flow/3_pins.def
set pin_template_side 161.46

# Macros
# Three channels of 16.74 um do not fit the narrower leg. Pipe 0 stands 4.32 um off the notch edge, in a strip
# too narrow for rows that carries the notch pins' wires, and both channels widen to 22 um.
set payload_west_gap 4.32

# Picker array
# Two columns of 24 ten-row stripes from the inner corner in the north-east quadrant, and the other 8 stripes
# in a column beside the corner in the north-west quadrant, above dispatch banks 0 and 1 and level with the top
# of the other two. Every request net crosses from the east columns into the short one over its full height.
set picker_column_layout {{west 170 8} {150 10 24} {next 10 24}}
set place_density 0.62

# Regions
# Banks 2 and 3 take the lower part of both payload channels and the strip south of the columns, less the
# middle of that strip, where the register block stands over its AXI pins.
set bank_region_boxes {
  east {{81.81 1.08 92.0 11.34} {132.0 1.08 154.44 11.34} {93.29 11.34 113.108 58.0} {127.428 11.34 147.258 58.0}}
}
set unit_regions {
  registers {u_regs.*} 0.6 {{92.0 1.08 132.0 11.34}}
}

# Clock gates at their registers, as in the low-power grade
set gates_at_loads 1

# Repair on the routed database
set route_repair_rounds 6
set route_setup_margin 5
