# Floorplan trial 1 of liq_dense, read in place of dense/settings.tcl (run record "Area recovery")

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
# Picker array: ten-row stripes at 0.65 as released, in two columns of 24 stripes from the inner corner in the
# north-east quadrant and one of 8 at the north edge beside the inner corner in the north-west quadrant, above
# dispatch banks 0 and 1.
set picker_column_layout {{west top 8} {150 10 24} {next 10 24}}
set place_density 0.62

# Clock gates at their registers, as in the low-power grade
set gates_at_loads 1

# Repair on the routed database
set route_repair_rounds 6
set route_setup_margin 5

# Dispatch banks 2 and 3: the strip south of the payload columns and the lower part of both channels
set bank_region_boxes {
  east {{81.81 1.08 154.44 11.34} {93.29 11.34 113.108 58.0} {127.428 11.34 147.258 58.0}}
}
