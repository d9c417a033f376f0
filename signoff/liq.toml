include = "signoff/liq.limits.toml"
design = "design.json"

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
