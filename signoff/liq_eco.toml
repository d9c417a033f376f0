include = "signoff/liq_eco.limits.toml"
design = "eco/design.json"
# axi_clk is divided by two from clk outside the block, with rising edges on every other clk rising edge.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco/synth/liq.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# The late change is made on the frozen routed database, whose outline, pins, ports and placement stay.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
          "hold37707", "hold37708", "hold37709", "hold37710", "hold37723", "hold37724", "hold37725",
          "hold37726", "hold37737", "hold37738", "hold37741", "hold37742", "hold37743", "hold37744",
          "hold37751", "hold37752"
]
reason = "hold buffers on the inputs of the training registers, whose next state the change takes over; the layout tool takes them out with the logic that they served, as build/eco/flow/reports/eco_changes.txt lists"

# The change's own target: at most 1,000 instances added, removed, resized or moved
[[goal]]
figure = "eco_changed_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1000

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/liq.sdc"]
vars = { LIQ_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/liq.sdc"]
vars = { LIQ_MODE = "shift" }

# Scan enable is free in func and timed there. The specification gives it half of its clock's period, as it
# does the resets and the scan ports, and the limits name no budget for it.
[[timing.port]]
name = ["scan_en"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

[[allow]]
what = "unread_input"
names = ["dsp_data[0]", "dsp_data[64]", "dsp_data[128]", "dsp_data[192]"]
reason = "bit 0 of each dispatch word is reserved and ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]",
         "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]",
         "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
         "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]",
         "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
         "s_axi_wdata[31]"]
reason = "no writable field lies above bit 5, and a write to a counter clears its strobed bytes whatever the data"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[fault]]
name = "moved_pin"
build = "python3 tests/faults/move_pin.py build/handoff/liq_eco/liq.lef 'alu_tag[0]' 0.384 0"
command = "make handoff-check"
says = "pin alu_tag[0]: moved by"
needs = ["build/handoff/liq/liq_slow.lib", "build/handoff/liq/liq_typical.lib", "build/handoff/liq/liq_fast.lib",
         "build/handoff/liq_eco/liq_slow.lib", "build/handoff/liq_eco/liq_typical.lib", "build/handoff/liq_eco/liq_fast.lib"]

[[fault]]
name = "slow_fast_view"
build = "python3 tests/faults/damage.py slow_delays build/handoff/liq_eco/liq_fast.lib"
command = "make handoff-check"
says = "at fast, typical and slow in the late change views"
needs = ["build/handoff/liq/liq_slow.lib", "build/handoff/liq/liq_typical.lib", "build/handoff/liq/liq_fast.lib",
         "build/handoff/liq_eco/liq_slow.lib", "build/handoff/liq_eco/liq_typical.lib", "build/handoff/liq_eco/liq_fast.lib"]