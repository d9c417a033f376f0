# Bighorn-LIQ low-power speed grade liq_1ghz_lp: layout settings read after the common ones (flow/settings.tcl)
# and the speed grade's, by stage. Only what differs from the speed grade stands here, each with the run record
# (runs/power_recovery.rst) that gives its reason.

source grade/settings.tcl

# Port buffers
# The first layout's setup repair at global routing took the port buffers of dsp_data[208] and dsp_data[215] out
# and hung an inverter and a gate on each port, which sign-off's port buffer check failed. Each data port's net
# is held to its buffer from detailed placement on.
set port_nets_held 1
