include = "signoff/liq_1ghz_lp.limits.toml"
design = "grade_lp/design.json"
# axi_clk is divided by two from clk outside the block, with rising edges on every other clk rising edge.
related_clocks = [["clk", "axi_clk"]]

# The low-power speed grade: the late change's function at 1 GHz from its patched sources with entry clock gates.
# The constraints are the released blocks' own, with the clock period given by LIQ_CLK_PERIOD in ps.
[files]
synth = "build/grade_lp/synth/liq.v"
def = "build/grade_lp/flow/final.def"
gds = "build/grade_lp/flow/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/liq.sdc"]
vars = { LIQ_MODE = "func", LIQ_CLK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/liq.sdc"]
vars = { LIQ_MODE = "shift", LIQ_CLK_PERIOD = "1000" }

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

# The lockstep simulation against the ungated sources must catch the fault of design review row P1: base tag,
# store ID, ROB ID and confidence behind the rewrite gate without their hold path.
[[fault]]
name = "p1_rewrite_gate"
patch = "tests/faults/p1_rewrite_gate.patch"
command = "make lp-lockstep LOCKSTEP_SEEDS=1"
says = "LOCKSTEP MISMATCH"
