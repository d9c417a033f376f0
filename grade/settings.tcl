# Bighorn-LIQ speed grade liq_1ghz: layout settings read after the common ones (flow/settings.tcl), by stage.
# Only what differs from the released blocks stands here; each setting gives the path in the closure record
# (runs/grade_closure.rst) that it answers.

# Pins
# The grade keeps the released block's pin edges, order and places, so its pins are copied from the released
# block's pin stage. Placed for the grade's own netlist they had 549 pins out of the released order.
set pin_template build/flow/3_pins.def

# Power grid
# The first routed layouts at 1 GHz dropped 1.91% on VSS at sign-off, at a payload macro, against the 1.8% that
# the grade aims at. The macros' part of the drop comes from the straps over them, so the payload group's M6 and
# M7 straps go to half the pitch.
set payload_strap_pitch 2.16

# Global placement
# At 1 GHz repair upsizes and buffers the issue pipes, and the first trial left all 21 routing markers within
# 4 um of the inner corner. A third of the overflow at the corner is on the issue unit's own nets, whose cells
# fill the column between the north bank region and the picker array. The array moves 5.4 um further east,
# which the quadrant leaves spare, and the placer spreads the unfenced logic more thinly.
set picker_corner_sites 250
set place_density 0.55

# Repair after the tree and at global routing
# The first trial's worst path (picker row to issue pipe) lost 28 ps between the repair's estimate and the
# rerouted estimate at global routing, so repair keeps a margin.
set setup_margin 10

# Repair on the routed database
# Rounds of repair on extracted wires, with routing between them, for the misses that the global routes hid
set route_repair_rounds 6
set route_setup_margin 5
# The first drop-in check of the grade's views with the released pins failed on 11 input arcs at SS, by up to
# 10.2 ps (alu_tag[10] into a bank's ready register), while the layout tool read +6.1 ps at the routed database.
# The check counts the budget's driver into the pin in full (36.4 ps at alu_tag[10]), the constraints' driving
# cell only what the pin's load costs (3.9 ps), and the two take their reference arrival from different
# registers, a few ps apart. The routed repair holds the inputs to their budgets plus that 32.5 ps and about 7 ps
# for the reference.
set route_input_allowance 40
