# Bighorn-LIQ

Bighorn-LIQ is the load issue queue of a wide out-of-order server core. It holds up to 56 loads (four dispatch banks
of 14), wakes them on ALU tags and on its own speculative load tags, and picks up to four a cycle for the four load
pipes, at most one per data-cache bank, using a PC-indexed bank and way predictor. Dependents are woken when a load
reads the cache and cancelled at tag compare if it fails. The block is taken from SystemVerilog RTL to GDS in the
ASAP7 kit at 850 MHz (1.176 ns), flat, with 20 register-file macros and an L-shaped outline. After sign-off a late
change to way-mispredict replay was made as an ECO on the frozen routed database.

<img src="doc/layout.png" width="600" alt="Placed and routed layout with the cells coloured by unit">

The picture is the placed and routed frozen block (full pass, commit `9ba4d9b`) with the wires and the power grid
hidden and the standard cells coloured by unit; the legend stands in the notch at the south-west, which is outside
the block. The four predictor macros are in the north-west corner and the picker rows fill the north-east
quadrant. Entry banks 0 and 1 lie along the north leg's notch edge and banks 2 and 3 along the east leg's. The
sixteen payload macros stand in four columns, one per load pipe, in the south-east quadrant, labelled by dispatch
bank (B) and pipe (P). `runs/layout_routed.png` shows the same layout with its wires, and `runs/eco_changes.png`
the cells that the late change added.

## Status

**Release 1.0 is commit `2c3fabf` (tag `v1.0`).** From a clean checkout of that commit, with an empty build
folder, `make signoff SIGNOFF_ARGS=--release` rebuilt the frozen block from the RTL to GDS, applied the late change
to its routed database, wrote the hand-off views of both databases, passed all our own checks on both, and ended in
**SIGNOFF PASS for both configurations**, `liq` (the frozen block) and `liq_eco` (the late change), with an empty
pending list (147 minutes; `runs/release_1_0.rst`, `runs/release_1_0_signoff.txt`). A release compares its figures with
`runs/signoff.csv`, whose `liq` rows come from the full pass of `9ba4d9b` and whose `liq_eco` rows from the late
change's development build on the same frozen database (`runs/late_change.rst`). The frozen database of the release
is bit for bit that of the full pass, and the late change's database bit for bit that of its development build.

RTL freeze is at `9ba4d9b` (RTL last changed in `2248881`), with the outline of an L in a 161.46 um square. The
late change's RTL, reference model and testbench changes are one patch, `eco/way_replay.patch`, which make applies
to a copy of the sources; the frozen RTL, model, testbench and layout scripts are unchanged, so `make` rebuilds
the frozen database exactly.

Every figure below is from the release run at `2c3fabf` unless another source is named. The figures through
the register-file macros rest on their typical-only timing views, and power and IR drop count each macro at its
Liberty power plus the specification's 1.5 or 2.5 mW, so those figures are estimates, and power and drop are bounds
from above.

| target (specification) | frozen block `liq` | late change `liq_eco` |
|---|---|---|
| setup at SS, 1.176 ns | +31.7 ps (func), +4.48 ns (shift) | +24.0 ps (func), +4.48 ns (shift) |
| hold at FF, both modes | +16.3 ps (SS +45.3, TT +28.8) | +16.4 ps (SS +45.4, TT +28.8) |
| issue rate at least 3.4 G loads/s | 3.4014 (four loads in every cycle) | 3.4014 |
| same rate over 12 to 24 entries per bank | 3.4014 at 12, 14, 16 and 24 with spread banks; 3.3778, 3.4001, 3.4007, 3.4009 with random banks (`make throughput`, simulator) | not run |
| about 50,000 cells | 51,510 synthesized (51,169 without buffers and ties), 59,677 placed with tree and repair | patched RTL 50,897 synthesized (the equivalence reference) |
| at most 1,000 changed instances | | 893: 874 added (583 patch gates, 12 registers, 279 buffers and mending gates), 19 removed, 0 resized, 0 moved |
| outline fixed at RTL freeze (26,060 to 26,080 um2) | 26,069 um2 | 26,069 um2; ports, pins, pin order, outline and placement held (`[frozen]`) |
| SLVT at most 32% of cells | 4.45% placed, 10.04% routed | 9.94% at the change's placement |
| utilization 47% at start | 49.8% placed (NW 42.2%, NE 56.0%, SE 49.7%) | 52.7% at the change's placement, tree and repair included (NW 46.1%, NE 57.7%, SE 53.1%) |
| pick to issue port at most 4 cycles | 3 cycles (bench) | 3 cycles (patched bench) |
| clock latency and skew | clk 201 ps at SS, port registers within 10.6 ps of the mean; axi_clk 196 ps; clock-pin slew 31.4 ps at TT | clk 202 ps, port registers within 11.1 ps; axi_clk 196 ps; clock-pin slew 37.6 ps |
| IR drop at most 2% per rail | VDD 1.21%, VSS 1.63% | VDD 1.21%, VSS 1.63% |
| power | 141.7 mW on the workload at TT (128.1 mW of it macros) | 141.9 mW |
| DRC and LVS clean | DRC 0 judged markers; LVS 0 shorts, 0 opens, 784 ports on their nets | DRC 0 judged markers; LVS 0 shorts, 0 opens, 784 ports |
| router violations none | 0 | 0 |
| line and branch coverage 90% | 100% and 100% | 100% (435 lines) and 100% (120 branches) of the patched RTL |
| mutants 85% of 30 and 70% of 20 | 93.3% (28 of 30) and 95.0% (19 of 20) | 93.3% and 95.0% |
| drop into the core top unchanged | | abstracts equal; every arc of the frozen models present and within its budget at SS, TT and FF (worst: `alu_tag[2]` setup at SS, 1.2 ps to spare; frozen 10.7 ps) |

Open and not run: the DRC deck runs on the windows that the sign-off command draws, 58 of the die's 289 for each
seed. On the frozen block 16 seeds covered 205 windows (70.9%) with no judged marker, among them the inner corner,
the notch pin edges and the payload channels, and 12 of the 16 windows of the predictor channel, whose other four
never came up in 85 draws (`runs/drc_windows.rst`). The late change's GDS ran the default seed and seeds 1 to
4, 151 windows (52.2%), with no judged marker (`runs/drc_eco.rst`), not the other eleven seeds.
The macros are black boxes in the GDS. No ATPG was run. The inverted bank clock-gate mutant survives the sign-off's mutation run, since the sign-off's bench
may not reach inside the design; our own `make bench` binds a checker into the gate cells that catches it
(`runs/mutants.rst`). CI (`make ci`, now with the late change's lock, design and bench groups) passed in 22.4 minutes (1,344 s) on
commit `295ac42` in a fresh clone with an empty HOME, while DRC runs shared the machine, against the 20 minutes
that it aims at.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; macros and the clock gate behind wrappers |
| `macros/` | our simulation models of the two register-file macros and the kit clock gate |
| `model/`, `tb/`, `tests/` | reference model, self-checking testbench, directed cases and planted faults |
| `murphi/` | protocol models of replay, cancel and flush (`make model`) |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/`, `mk/` | the layout flow in Tcl, one file per stage (the late change's stages are `eco_*.tcl`), and the make targets |
| `eco/` | the late change: the patch of the sources, its design description, and the patch module of the layout |
| `scripts/` | our own checks and views: floorplan, placed design, Vt mix, scan shift, clock report, GDS merge, hand-off views and their check, the late change's netlist splice, pictures |
| `signoff/` | the specification's limits, the sign-off configurations of both levels and the pending list |
| `doc/` | specification, interface, design review, integration notes, model check |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off groups that need only the sources (lock, design, bench, coverage, mutants) for the frozen
block, and lock, design and bench for the late change on its patched copy of the sources, then synthesis, the
layout flow through placement and scan stitching, the placed-design and floorplan checks, equivalence of the placed
netlist with the RTL, the early sign-off on the placed DEF, and the four-state reset simulation.

`make signoff` rebuilds everything from the sources: the frozen block to GDS, the late change on its routed
database (`make eco-flow`), the hand-off views of both (`make handoff`, into `build/handoff/liq` and
`build/handoff/liq_eco`), our own checks of both (placed design, floorplan and Vt mix, scan shift through all eight
chains, clock report, reset simulation, throughput at 12 to 24 entries, and the drop-in check of the late change's
views against the frozen block's, `make handoff-check`), and then the sign-off command on `signoff/liq.toml` and
`signoff/liq_eco.toml`. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` runs the
release bars. Other targets: `make synth`, `make flow` (to GDS), `make eco-src`, `make eco-synth`, `make eco-place`,
`make bench`, `make scan-shift`, `make clock-report`, `make throughput`, `make model` (needs the Debian package
rumur), `make lint`.

The project needs the `signoff` command, which is the sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). Build output goes to `build/`, which may be a link to a cache folder.
