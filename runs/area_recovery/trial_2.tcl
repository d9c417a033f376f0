# Floorplan trial 2 of liq_dense, read in place of dense/settings.tcl (run record "Area recovery")

# Outline
# The box is capped at 155.52 um (2,880 sites, 576 rows). The notch keeps the integer scheduler's 80.73 um square,
# so only the north and east edges move in.
set die_side 155.52
set notch_side 80.73

# Pins
# The released pins, with the north and east edges moved in by the cut: every notch pin and every north and east
# pin keeps its place along its edge.
set pin_template build/flow/3_pins.def
set pin_template_side 161.46

# Macros
# The payload group is spread across the narrower leg: pipe 0 stands 4.32 um from the notch edge, a strip without
# rows that carries the notch pins' wires, pipe 3 stays flush with the east edge, and both channels widen to
# 21.98 um, so that no row beside a macro is shorter than the 16.74 um channel.
set payload_west_gap 4.32

# Global placement
# Picker array: ten-row stripes at 0.65 as released, in three columns of 19, 19 and 18 stripes that stand side by
# side 2.7 um north of the inner corner, the first in the north-west quadrant and two in the north-east one
set picker_column_layout {{west 10 19} {200 10 19} {next 10 18}}
set place_density 0.62

# Clock gates at their registers, as in the low-power grade
set gates_at_loads 1

# Repair on the routed database
set route_repair_rounds 6
set route_setup_margin 5

# Dispatch banks 0 and 1 in the height that the shorter array frees along the north edge, and banks 2 and 3 in
# the lower part of both payload channels and the strip south of the columns
set bank_region_boxes {
  north {{35.62 135.81 154.44 154.44}}
  east {{81.81 1.08 92.0 11.34} {132.0 1.08 154.44 11.34} {93.29 11.34 113.108 58.0} {127.428 11.34 147.258 58.0}}
}

# Register block in the strip south of the payload columns, over its AXI pins
set unit_regions {
  registers {u_regs.*} 0.6 {{92.0 1.08 132.0 11.34}}
}
