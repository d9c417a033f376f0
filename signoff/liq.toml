include = "signoff/liq.limits.toml"
design = "design.json"
# axi_clk is divided by two from clk outside the block, with rising edges on every other clk rising edge.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/liq.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# Own checks, each on a bad input

[[fault]]
name = "rotated_macro"
build = "python3 tests/faults/damage.py rotate_macro build/flow/8_detail_place.def"
command = "make floorplan-check"
says = "only R0 and MY keep its M4 pins on their tracks"
needs = ["build/flow/8_detail_place.def"]

[[fault]]
name = "unclocked_flop"
build = "python3 tests/faults/damage.py unclock_flop build/flow/8_detail_place.def"
command = "make placed-check"
says = "unclocked register/latch pin"
needs = ["build/flow/8_detail_place.def"]

[[fault]]
name = "slvt_picker"
build = "python3 tests/faults/damage.py slvt_picker build/flow/8_detail_place.def"
command = "make vt-mix"
says = "FAIL SLVT holds"
needs = ["build/flow/8_detail_place.def"]

[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/damage.py cut_chain build/flow/final.v"
command = "make scan-shift"
says = "7 of 8 chains returned their pattern"
needs = ["build/flow/final.v"]

[[fault]]
name = "cut_clock"
build = "make pnr-script PNR_SCRIPT=tests/faults/cut_clock.tcl"
command = "make clock-report"
says = "clock clk reaches no register"
needs = ["build/flow/12_finish.odb"]

[[fault]]
name = "credit_reset"
patch = "tests/faults/credit_reset.patch"
command = "make reset-check"
says = "unknown control output"

[[fault]]
name = "slow_clock"
patch = "tests/faults/slow_clock.patch"
command = "make throughput"
says = "is below the goal of 3.4"

[[fault]]
name = "plain_walls"
build = "python3 tests/faults/damage.py plain_walls build/handoff/liq/liq.lef"
command = "make pin-access-liq"
says = "PIN ACCESS FAIL"
needs = ["build/handoff/liq/liq.lef"]

[[fault]]
name = "channel_metal"
build = "make pnr-script PNR_SCRIPT=tests/faults/channel_metal.tcl"
command = "make handoff-abstract-liq"
says = "shapes at the notch pin channels"
needs = ["build/flow/12_finish.odb"]
