# Bighorn-LIQ

Bighorn-LIQ is the load issue queue of a wide out-of-order server core. It holds up to 56 loads (four dispatch banks
of 14), wakes them on ALU tags and on its own speculative load tags, and picks up to four a cycle for the four load
pipes, at most one per data-cache bank, using a PC-indexed bank and way predictor. Dependents are woken when a load
reads the cache and cancelled at tag compare if it fails. The block is taken from SystemVerilog RTL to GDS in the
ASAP7 kit at 850 MHz (1.176 ns), flat, with 20 register-file macros and an L-shaped outline. After sign-off a late
change to way-mispredict replay was made as an ECO on the frozen routed database. A speed grade, `liq_1ghz`, builds
the late change's function again from its sources at 1 GHz (1.000 ns), in the same outline with the same pins, so
that it drops into the same core floorplan.

<img src="doc/layout.png" width="600" alt="Placed and routed layout with the cells coloured by unit">

The picture is the placed and routed frozen block (full pass, commit `9ba4d9b`) with the wires and the power grid
hidden and the standard cells coloured by unit; the legend stands in the notch at the south-west, which is outside
the block. The four predictor macros are in the north-west corner and the picker rows fill the north-east
quadrant. Entry banks 0 and 1 lie along the north leg's notch edge and banks 2 and 3 along the east leg's. The
sixteen payload macros stand in four columns, one per load pipe, in the south-east quadrant, labelled by dispatch
bank (B) and pipe (P). `runs/layout_routed.png` shows the same layout with its wires, `runs/eco_changes.png`
the cells that the late change added, and `runs/grade_layout_units.png` and `runs/grade_layout_routed.png` the
speed grade's routed layout (`make grade-picture`, development build of `4a712c3`, the database that the release
rebuilt bit for bit).

## Status

**Release 1.3 is commit `fed396c` (tag `v1.3`).** From a clean checkout of that commit, with an empty build
folder, `make signoff SIGNOFF_ARGS=--release` rebuilt the frozen block from the RTL to GDS, applied the late change
to its routed database, built the speed grade from its synthesis to GDS, wrote the hand-off views of all three,
passed all our own checks on all three, and ended in **SIGNOFF PASS for all three configurations**, `liq` (the
frozen block), `liq_eco` (the late change) and `liq_1ghz` (the speed grade), with the limits compared and an
empty pending list (44 minutes; `runs/release_1_3.rst`, `runs/release_1_3_signoff.txt`). A release compares its
main figures with `runs/signoff.csv`, whose `liq` rows come from the full pass of `9ba4d9b`, its `liq_eco` rows
from the late change's development build, and its `liq_1ghz` rows from the grade's record run at `4a712c3`
(`runs/grade_closure.rst`). The speed grade `liq_1ghz` is signed off at 1 GHz; its closure took seven layouts,
recorded with the worst path of each class in `runs/grade_closure.rst`.

Release 1.3 changes no database and no view. Its drop-in checks also hold each block's three timing models in
corner order: every clock to output, output transition, clock insertion delay and mean clock arrival rises from
FF to TT to SS, as a model written with another corner's delays would not, and no point of the three blocks'
models is out of order (`runs/handoff_check.rst`, section Corner order). Release 1.2 was commit `5bc4a6a` (tag
`v1.2`, `runs/release_1_2.rst`), whose abstracts open a channel from the notch edge to each of the 76 notch
pins, since release 1.1's abstracts hid those pins from the top's router (`runs/pin_access.rst`).
Release 1.1 was commit `07949f8` (tag `v1.1`, `runs/release_1_1.rst`), the first with the speed grade.
Release 1.0 was commit `2c3fabf` (tag `v1.0`), which signed off `liq` and `liq_eco` (`runs/release_1_0.rst`).

RTL freeze is at `9ba4d9b` (RTL last changed in `2248881`), with the outline of an L in a 161.46 um square. The
late change's RTL, reference model and testbench changes are one patch, `eco/way_replay.patch`, which make applies
to a copy of the sources; the frozen RTL, model, testbench and layout scripts are unchanged, so `make` rebuilds
the frozen database exactly. The testbench, reference model, test cases and the patch are locked. The speed grade
has no RTL patch of its own: it is synthesized from the late change's patched copy at 1.000 ns and laid out with
the common flow and its own settings (`grade/settings.tcl`).

Every figure below is from the release 1.3 run at `fed396c` unless another source is named; they equal those of
releases 1.1 and 1.2 in every sign-off line, and the frozen and late change blocks' those of release 1.0, since the
databases are the same bit for bit. The figures through the register-file macros rest on their typical-only timing views, and power and IR
drop count each macro at its Liberty power plus the specification's macro power (1.5 and 2.5 mW at 850 MHz, 1.764
and 2.94 mW at 1 GHz), so those figures are estimates, and power and drop are bounds from above.

| target (specification) | frozen block `liq` | late change `liq_eco` | speed grade `liq_1ghz` |
|---|---|---|---|
| clock | 1.176 ns | 1.176 ns | 1.000 ns |
| setup at SS | +31.7 ps (func), +4.48 ns (shift) | +24.0 ps (func), +4.48 ns (shift) | +13.4 ps (func, `oc_data[60]` to a pick row), +4.58 ns (shift); TT +117.0, FF +171.6; TNS 0 |
| hold at FF, both modes | +16.3 ps (SS +45.3, TT +28.8) | +16.4 ps (SS +45.4, TT +28.8) | +18.8 ps (SS +41.7, TT +29.9) |
| issue rate (3.4 G loads/s; grade 3.998) | 3.4014 (four loads in every cycle) | 3.4014 | 4.0 (four loads in every cycle) |
| same rate over 12 to 24 entries per bank | 3.4014 at 12, 14, 16 and 24 with spread banks; 3.3778, 3.4001, 3.4007, 3.4009 with random banks (`make throughput`, simulator) | 3.4014 at 12, 14, 16 and 24 with spread banks; 3.3778, 3.4001, 3.4007, 3.4009 with random banks (`make eco-throughput`) | 4.0000 at 12, 14, 16 and 24 with spread banks; 3.9722, 3.9985, 3.9992, 3.9995 with random banks (`make grade-throughput`) |
| about 50,000 cells (grade at most 100,000) | 51,510 synthesized (51,169 without buffers and ties), 59,677 placed with tree and repair | patched RTL 50,897 synthesized (the equivalence reference) | 51,346 synthesized (50,935 without buffers and ties), 59,130 at detailed placement, 59,588 routed |
| at most 1,000 changed instances | | 893: 874 added (583 patch gates, 12 registers, 279 buffers and mending gates), 19 removed, 0 resized, 0 moved | |
| outline fixed at RTL freeze (26,060 to 26,080 um2) | 26,069 um2 | 26,069 um2; ports, pins, pin order, outline and placement held (`[frozen]`) | 26,069 um2; pins copied from the frozen block's pin stage |
| SLVT at most 32% of cells | 4.45% placed, 10.04% routed | 9.94% at the change's placement | 13.33% routed (picker 10.7%, port buffers and tree 29.2%) |
| utilization 47% at start | 49.8% placed (NW 42.2%, NE 56.0%, SE 49.7%) | 52.7% at the change's placement, tree and repair included (NW 46.1%, NE 57.7%, SE 53.1%) | 50.3% placed (NW 40.7%, NE 59.0%, SE 48.8%) |
| pick to issue port at most 4 cycles | 3 cycles (bench) | 3 cycles (patched bench) | 3 cycles (patched bench) |
| clock latency and skew | clk 201 ps at SS, port registers within 10.6 ps of the mean; axi_clk 196 ps; clock-pin slew 31.4 ps at TT | clk 202 ps, port registers within 11.1 ps; axi_clk 196 ps; clock-pin slew 37.6 ps | clk 229 ps at SS, port registers within 9.1 ps of the mean; axi_clk 224 ps; clock-pin slew 26.2 ps at TT |
| IR drop at most 2% per rail | VDD 1.21%, VSS 1.63% | VDD 1.21%, VSS 1.63% | VDD 1.07%, VSS 0.93% |
| power | 141.7 mW on the workload at TT (128.1 mW of it macros) | 141.9 mW | 166.6 mW (150.2 mW of it macros) |
| DRC and LVS clean | DRC 0 judged markers; LVS 0 shorts, 0 opens, 784 ports on their nets | DRC 0 judged markers; LVS 0 shorts, 0 opens, 784 ports | DRC 0 judged markers; LVS 0 shorts, 0 opens, 784 ports |
| router violations none | 0 | 0 | 0 |
| line and branch coverage 90% | 100% and 100% | 100% (435 lines) and 100% (120 branches) of the patched RTL | 100% and 100% of the patched RTL |
| mutants 85% of 30 and 70% of 20 | 93.3% (28 of 30) and 95.0% (19 of 20) | 93.3% and 95.0% | 93.3% and 95.0% |
| drop into the core top unchanged | | abstracts equal; every arc of the frozen models present and within its budget at SS, TT and FF (worst: `alu_tag[2]` setup at SS, 1.2 ps to spare; frozen 10.7 ps); models in corner order | outline, pin edges, pin order and pin places equal to the frozen abstract, no pin moved; every arc within the grade's budgets (worst: `oc_data[57]` setup at SS, 1.4 ps to spare); models in corner order |
| top's router reaches every pin | 782 of 782 pins routed from a top of the abstract's own, 0 markers (release 1.1's abstract: 188 shorts at the notch pins) | the same, on its own abstract | the same, on its own abstract |
| DRC windows (58 of 289 per seed) | 16 seeds, 205 windows (70.9%) | 16 seeds, the same 205 windows as the frozen block (`runs/drc_eco.rst`), 0 judged markers | the same 16 seeds and 6 more, 208 windows (72.0%), all of the frozen block's 205 but one; 0 judged markers |

The frozen and late change databases of release 1.3 are bit for bit those of release 1.0: SHA-256 of
`12_finish.odb` `ea1a1219a927a4ad...` (frozen) and `9ebc7473ef01f49a...` (late change), of `final.v`
`9d837a632532afe9...` and `47ef27b4eb1e546c...`, and the GDS digests without header dates (`scripts/gds_digest.py`)
`43923d1d6b090678...` and `b370741c1527a5f1...`. The grade's `12_finish.odb` (`f21229e94f60ae75...`) is that of
its record run and of release 1.1. The three abstracts are equal (`f73ca29fca632...`).

### Open and not run

- **DRC windows.** The DRC deck runs on the windows that the sign-off command draws, 58 of the die's 289 for
  each seed. On the frozen block 16 seeds covered 205 windows (70.9%) with no judged marker, among them the inner
  corner, the notch pin edges and the payload channels, and 12 of the 16 windows of the predictor channel, whose
  other four never came up in 85 draws (`runs/drc_windows.rst`). The late change's GDS ran the same 16 seeds and
  drew the same 205 windows, with no judged marker (`runs/drc_eco.rst`). The speed grade's GDS ran the same 16 seeds, which drew 197 of the frozen block's 205 windows,
  and six more seeds chosen to reach seven of the other eight: 208 windows in all, with no judged marker. Window
  (2, 10) in the predictor channel, which the frozen block ran, came up in none of the grade's 85 draws
  (`runs/drc_windows.rst`, section The speed grade).
- **The speed grade's input budgets.** The grade's views pass the drop-in check with 1.4 ps to spare on input
  setup at SS (`oc_data[57]`), the least of the three blocks, under the check's rule that the budget's driver
  counts in full. The layout tool and sign-off take a port budget's reference from different registers near the
  mean clock arrival, so their port slacks differ by a few picoseconds; the grade's routed repair holds the inputs
  to their budgets plus 40 ps for both reasons (`runs/grade_closure.rst`, section Room for the parent's driver).
- **Notch pins in release 1.1's abstracts.** The notch pins stand 0.096 um inside the notch edges, and release
  1.1's abstracts blocked the whole L, so they hid the 76 notch pins from the top's router: routed from a top of
  the abstract's own, every notch pin net shorted to the blockage (188 markers). Release 1.2's abstracts open a
  channel from the edge to each notch pin, walled by blockage of the least design-rule width, and the top's
  router reaches all 782 pins of each block with no marker (`make pin-access-liq`, `runs/pin_access.rst`). The
  pin access run has no neighbour's logic or supply grid, so the core top's own routing and DRC at the inner
  corner are still to be seen. A top that took release 1.1's abstracts needs release 1.2's.
- The macros are black boxes in the GDS, and figures through them rest on typical-only timing views. No ATPG was
  run. The drop-in checks compare functional-mode models only.
- Three mutants survive the sign-off's mutation run in all three blocks (`runs/mutants.rst`). The inverted bank
  clock-gate mutant shows only inside the design; our own `make bench` binds a checker into the gate cells that
  catches it, and the sign-off's bench may not reach inside.
- CI's time varies with the machine: 282 s on a quiet machine at `ffaddb7`, 393 s at `36f8483` with a short
  script beside it for a minute (the rest of the difference was not explained), 279 s at `4f51b6a` on a quiet
  machine, 288 s at `3b4693e`, 255 s at `fed396c`, and release 1.0's record of 1,344 s came from its older
  steps with DRC runs beside it. CI of `4f51b6a` first failed after 71 s on a disk that the development build's
  DRC folders had filled (`runs/ci_time.rst`).
- A first clean-checkout run of release 1.2's commit passed everything but stood in a folder with no limits
  beside it, so its lock group was not applicable; the release was run again from a clone beside the limits
  (`runs/release_1_2.rst`).
- The first clean-checkout release run of 1.1 (commit `243ea89`) passed `liq` and `liq_1ghz` but lost the
  sign-off process of `liq_eco` to the machine's out-of-memory killer, with DRC runs of other seeds beside it, so
  `make signoff` failed; the release was run again with no DRC runs beside its sign-off (`runs/release_1_1.rst`).


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; macros and the clock gate behind wrappers |
| `macros/` | our simulation models of the two register-file macros and the kit clock gate |
| `model/`, `tb/`, `tests/` | reference model, self-checking testbench, directed cases and planted faults (the bench, model and cases are locked) |
| `murphi/` | protocol models of replay, cancel and flush (`make model`) |
| `constraints/` | the SDC for modes `func` and `shift`, with the clock period as a parameter |
| `flow/`, `mk/` | the layout flow in Tcl, one file per stage (the late change's stages are `eco_*.tcl`), and the make targets |
| `eco/` | the late change: the patch of the sources, its design description, and the patch module of the layout |
| `grade/` | the speed grade: its design description and its layout settings, read after the common ones |
| `scripts/` | our own checks and views: floorplan, placed design, Vt mix, scan shift, clock report, GDS merge and digest, hand-off views and their check, path classes, DRC window map, the late change's netlist splice, pictures |
| `signoff/` | the specification's limits, the sign-off configurations of the three blocks and the pending list |
| `doc/` | specification, interface, design review, integration notes, model check |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`) |

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs, in four lanes side by side within 15 cores, the sign-off groups that need only the sources (lock, design,
bench, coverage, mutants) for the frozen block; lock, design and bench for the late change and for the speed grade
on the patched copy of the sources; and synthesis, the layout flow through placement and scan stitching, the
placed-design and floorplan checks, equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, and the four-state reset simulation. It prints a table of step times and fails on any failed or
skipped step. From a fresh clone with an empty HOME it passed in 282 s on a quiet machine (commit `ffaddb7`;
`runs/ci_time.rst`), where the steps of release 1.0 one after the other took 760 s, in 393 s on commit
`36f8483`, after the release, with a short script beside it, in 279 s on commit `4f51b6a`, in 288 s on
commit `3b4693e`, after release 1.2, and in 255 s on commit `fed396c`. Its build folder takes about 2.3 GB.

`make signoff` rebuilds everything from the sources: the frozen block to GDS, the late change on its routed
database (`make eco-flow`), the speed grade from its synthesis to GDS (`make grade-flow`), the hand-off views of
all three (`make handoff`, into `build/handoff/liq`, `build/handoff/liq_eco` and `build/handoff/liq_1ghz`), our
own checks of all three (placed design, floorplan and Vt mix, scan shift through all eight chains, clock report,
reset simulation, throughput at 12 to 24 entries (the late change's since `fc45706`), the drop-in checks of the late change's and the grade's
views against the frozen block's, `make handoff-check` and `make handoff-check-grade`, and the pin access run on
each abstract, `make pin-access-liq` and the same for the other two), and then the sign-off
command on `signoff/liq.toml`, `signoff/liq_eco.toml` and `signoff/liq_1ghz.toml` side by side.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` runs the release bars. Other
targets: `make synth`, `make flow` (to GDS), `make eco-src`, `make eco-synth`, `make eco-place`, `make grade-synth`,
`make grade-stage STAGE=...`, `make grade-picture`, `make bench`, `make scan-shift`, `make clock-report`,
`make throughput`, `make eco-throughput`, `make model` (needs the Debian package rumur), `make lint`.

The project needs the `signoff` command, which is the sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). Build output goes to `build/`, which may be a link to a cache folder.
