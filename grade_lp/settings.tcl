# Bighorn-LIQ low-power speed grade liq_1ghz_lp: layout settings read after the common ones (flow/settings.tcl)
# and the speed grade's, by stage. Only what differs from the speed grade stands here, each with the run record
# (runs/power_recovery.rst) that gives its reason.

source grade/settings.tcl

# Global placement
# The placer left each entry's allocation gate by its enable logic, 11 to 69 um from the middle of its 25
# registers, and the bank gates 21 to 60 um from their entry gates, so the gated branches crossed the banks and
# the tree's wire grew from 10.3 mm in the speed grade to 16.9 mm. Each gate moves to the middle of its loads.
set gates_at_loads 1

# Port buffers
# The first layout's setup repair at global routing took the port buffers of dsp_data[208] and dsp_data[215] out
# and hung an inverter and a gate on each port, which sign-off's port buffer check failed. Each data port's net
# is held to its buffer from detailed placement on.
set port_nets_held 1

# Port budgets
# With the speed grade's settings the drop-in check failed input arcs of the outcome port at SS by up to 4.4 ps
# (oc_data[14] into the issued bits of the pick rows), and a larger allowance in the routed repair alone made
# them worse, since the routed repair can only size and buffer along its routes. The inputs are therefore held
# to their budgets plus an allowance in every stage from placement on, where placement and the repairs before
# routing can still move and rebuild the outcome's paths. Held only from the tree on, the repairs traded the
# rest of the block away (-50 ps at the routed repair). With the tree's leaf buffers below, 40 ps still left
# the check 2.8 ps short (oc_data[9]), and 50 ps passed it with 5.0 ps to spare.
set input_allowance 50

# Clock tree
# On the placement that the allowance gives, the tree drove 216 of its register clusters with BUFx8 and 44 with
# BUFx12, where the tree of the fourth layout had 498 BUFx4 among 573, and the clock network took 0.5 mW more.
# A cluster is at most 24 registers within 25 um, which a BUFx4 drives within sign-off's clock slew limit, so
# every cluster gets one.
set cts_leaf_buffer BUFx4_ASAP7_75t_SL
