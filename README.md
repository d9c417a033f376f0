# Bighorn-LIQ

Bighorn-LIQ is the load issue queue of a wide out-of-order server core. It holds up to 56 loads (four dispatch banks
of 14), wakes them on ALU tags and on its own speculative load tags, and picks up to four a cycle for the four load
pipes, at most one per data-cache bank, using a PC-indexed bank and way predictor. Dependents are woken when a load
reads the cache and cancelled at tag compare if it fails. The block is taken from SystemVerilog RTL to GDS in the
ASAP7 kit at 850 MHz (1.176 ns), flat, with 20 register-file macros and an L-shaped outline. After sign-off a late
change to way-mispredict replay was made as an ECO on the frozen routed database. A speed grade, `liq_1ghz`, builds
the late change's function again from its sources at 1 GHz (1.000 ns), in the same outline with the same pins, so
that it drops into the same core floorplan. A low-power grade, `liq_1ghz_lp`, is that grade with clock gates on
each entry, which cut its logic power on the workload from 16.42 to 14.24 mW.

<img src="doc/layout.png" width="600" alt="Placed and routed layout with the cells coloured by unit">

The picture is the placed and routed frozen block (full pass, commit `9ba4d9b`) with the wires and the power grid
hidden and the standard cells coloured by unit; the legend stands in the notch at the south-west, which is outside
the block. The four predictor macros are in the north-west corner and the picker rows fill the north-east
quadrant. Entry banks 0 and 1 lie along the north leg's notch edge and banks 2 and 3 along the east leg's. The
sixteen payload macros stand in four columns, one per load pipe, in the south-east quadrant, labelled by dispatch
bank (B) and pipe (P). `runs/layout_routed.png` shows the same layout with its wires, `runs/eco_changes.png`
the cells that the late change added, `runs/grade_layout_units.png` and `runs/grade_layout_routed.png` the
speed grade's routed layout (`make grade-picture`, development build of `4a712c3`, the database that the release
rebuilt bit for bit), and `runs/grade_lp_layout_units.png` and `runs/grade_lp_layout_routed.png` the low-power
grade's (`make lp-picture`, development build of `b5ad374`).

Every figure in the table is from the release 1.4 run at `f9c1051` (`runs/release_1_4.rst`) unless another
source is named. The first three columns equal those of release 1.3, whose databases release 1.4 rebuilt bit for
bit, and the fourth those of the low-power grade's record run at `0d48a53` (`runs/power_recovery.rst`); the
figures that the sign-off command does not print (Vt mix by unit, utilization, clock and drop-in figures) come
from our own checks in those runs. The figures through the register-file macros rest on their typical-only timing
views, and power and IR drop count each macro at its Liberty power plus the specification's macro power (1.5 and
2.5 mW at 850 MHz, 1.764 and 2.94 mW at 1 GHz), so those figures are estimates, and power and drop are bounds
from above. Logic power leaves the macros out.

| target (specification) | frozen block `liq` | late change `liq_eco` | speed grade `liq_1ghz` | low-power grade `liq_1ghz_lp` |
|---|---|---|---|---|
| clock | 1.176 ns | 1.176 ns | 1.000 ns | 1.000 ns |
| setup at SS | +31.7 ps (func), +4.48 ns (shift) | +24.0 ps (func), +4.48 ns (shift) | +13.4 ps (func, `oc_data[60]` to a pick row), +4.58 ns (shift); TT +117.0, FF +171.6; TNS 0 | +15.1 ps (func), +4.55 ns (shift); TT +120.4, FF +174.3; TNS 0 |
| hold at FF, both modes | +16.3 ps (SS +45.3, TT +28.8) | +16.4 ps (SS +45.4, TT +28.8) | +18.8 ps (SS +41.7, TT +29.9) | +19.3 ps (SS +41.2, TT +28.4) |
| issue rate (3.4 G loads/s; grade 3.998) | 3.4014 (four loads in every cycle) | 3.4014 | 4.0 (four loads in every cycle) | 4.0 (four loads in every cycle) |
| same rate over 12 to 24 entries per bank | 3.4014 at 12, 14, 16 and 24 with spread banks; 3.3778, 3.4001, 3.4007, 3.4009 with random banks (`make throughput`, simulator) | 3.4014 at 12, 14, 16 and 24 with spread banks; 3.3778, 3.4001, 3.4007, 3.4009 with random banks (`make eco-throughput`) | 4.0000 at 12, 14, 16 and 24 with spread banks; 3.9722, 3.9985, 3.9992, 3.9995 with random banks (`make grade-throughput`) | 4.0000 at 12, 14, 16 and 24 with spread banks; 3.9722, 3.9985, 3.9992, 3.9995 with random banks (`make lp-throughput`) |
| about 50,000 cells (grade at most 100,000) | 51,510 synthesized (51,169 without buffers and ties), 59,677 placed with tree and repair | patched RTL 50,897 synthesized (the equivalence reference) | 51,346 synthesized (50,935 without buffers and ties), 59,130 at detailed placement, 59,588 routed | 49,639 synthesized (49,182 without buffers and ties), 59,342 routed |
| at most 1,000 changed instances | | 893: 874 added (583 patch gates, 12 registers, 279 buffers and mending gates), 19 removed, 0 resized, 0 moved | | |
| outline fixed at RTL freeze (26,060 to 26,080 um2) | 26,069 um2 | 26,069 um2; ports, pins, pin order, outline and placement held (`[frozen]`) | 26,069 um2; pins copied from the frozen block's pin stage | 26,069 um2; pins copied from the frozen block's pin stage |
| SLVT at most 32% of cells | 4.45% placed, 10.04% routed | 9.94% at the change's placement | 13.33% routed (picker 10.7%, port buffers and tree 29.2%) | 17.91% routed (picker 14.5%, banks 10.7 to 25.1%, port buffers and tree 34.2%) |
| utilization 47% at start | 49.8% placed (NW 42.2%, NE 56.0%, SE 49.7%) | 52.7% at the change's placement, tree and repair included (NW 46.1%, NE 57.7%, SE 53.1%) | 50.3% placed (NW 40.7%, NE 59.0%, SE 48.8%) | 49.3% placed (NW 39.5%, NE 59.1%, SE 46.6%) |
| pick to issue port at most 4 cycles | 3 cycles (bench) | 3 cycles (patched bench) | 3 cycles (patched bench) | 3 cycles (patched bench on the gated sources) |
| clock latency and skew | clk 201 ps at SS, port registers within 10.6 ps of the mean; axi_clk 196 ps; clock-pin slew 31.4 ps at TT | clk 202 ps, port registers within 11.1 ps; axi_clk 196 ps; clock-pin slew 37.6 ps | clk 229 ps at SS, port registers within 9.1 ps of the mean; axi_clk 224 ps; clock-pin slew 26.2 ps at TT | clk 240 ps at SS, port registers within 13.0 ps of the mean; axi_clk 228 ps; clock-pin slew 41.1 ps |
| IR drop at most 2% per rail | VDD 1.21%, VSS 1.63% | VDD 1.21%, VSS 1.63% | VDD 1.07%, VSS 0.93% | VDD 0.87%, VSS 0.93% |
| power | 141.7 mW on the workload at TT (128.1 mW of it macros) | 141.9 mW | 166.6 mW (150.2 mW of it macros) | 164.4 mW (150.2 mW of it macros) |
| logic power at most 14.8 mW (low-power grade) | | | 16.42 mW (7.52 sequential, 4.33 clock network, 4.57 combinational) | 14.24 mW (6.08, 3.41, 4.75) |
| DRC and LVS clean | DRC 0 judged markers; LVS 0 shorts, 0 opens, 784 ports on their nets | DRC 0 judged markers; LVS 0 shorts, 0 opens, 784 ports | DRC 0 judged markers; LVS 0 shorts, 0 opens, 784 ports | DRC 0 judged markers; LVS 0 shorts, 0 opens, 784 ports |
| router violations none | 0 | 0 | 0 | 0 |
| line and branch coverage 90% | 100% and 100% | 100% (435 lines) and 100% (120 branches) of the patched RTL | 100% and 100% of the patched RTL | 100% and 100% of the gated RTL |
| mutants 85% of 30 and 70% of 20 | 93.3% (28 of 30) and 95.0% (19 of 20) | 93.3% and 95.0% | 93.3% and 95.0% | 96.7% (29 of 30) and 95.0% (19 of 20) |
| drop into the core top unchanged | | abstracts equal; every arc of the frozen models present and within its budget at SS, TT and FF (worst: `alu_tag[2]` setup at SS, 1.2 ps to spare; frozen 10.7 ps); models in corner order | outline, pin edges, pin order and pin places equal to the frozen abstract, no pin moved; every arc within the grade's budgets (worst: `oc_data[57]` setup at SS, 1.4 ps to spare); models in corner order | outline, pin edges, pin order and pin places equal to the frozen abstract, no pin moved; every arc within its budgets (worst: `oc_data[59]` setup at SS, 5.0 ps to spare); models in corner order |
| top's router reaches every pin | 782 of 782 pins routed from a top of the abstract's own, 0 markers (release 1.1's abstract: 188 shorts at the notch pins) | the same, on its own abstract | the same, on its own abstract | the same, on its own abstract |
| DRC windows (58 of 289 per seed) | 16 seeds, 205 windows (70.9%) | 16 seeds, the same 205 windows as the frozen block (`runs/drc_eco.rst`), 0 judged markers | the same 16 seeds and 6 more, 208 windows (72.0%), all of the frozen block's 205 but one; 0 judged markers | the same 16 seeds, 201 windows (69.6%), 198 of the frozen block's 205; 0 judged markers |

## Status

**Release 1.4 is commit `f9c1051` (tag `v1.4`).** From a clean checkout of that commit, with an empty build
folder, `make signoff SIGNOFF_ARGS=--release` built all four configurations to GDS with their hand-off views,
passed all our own checks on all four, and ended in **SIGNOFF PASS for all four configurations**, `liq` (the
frozen block), `liq_eco` (the late change), `liq_1ghz` (the speed grade) and `liq_1ghz_lp` (the low-power
grade), with the limits compared and an empty pending list (62 minutes; `runs/release_1_4.rst`). The frozen and
late change databases are bit for bit those of release 1.0, and the speed grade's that of release 1.1.

The low-power grade meets its cap on logic power, 14.24 mW against 14.8 mW (16.42 mW for the speed grade), with
every limit of the speed grade. Its gates are one more patch on the late change's sources
(`grade_lp/entry_gates.patch`), whose outputs a lockstep simulation on random legal traffic compares with the
ungated sources' in every cycle (`runs/lockstep.rst`), and its closure took eight layouts
(`runs/power_recovery.rst`). Its record
run was at `0d48a53`; its other 15 DRC seeds ran on the development build that the release rebuilt bit for bit.

RTL freeze is at `9ba4d9b` (RTL last changed in `2248881`), with the outline of an L in a 161.46 um square. The
late change's RTL, reference model and testbench changes are one patch, `eco/way_replay.patch`, which make applies
to a copy of the sources; the frozen RTL, model, testbench and layout scripts are unchanged, so `make` rebuilds
the frozen database exactly. The testbench, reference model, test cases and the patch are locked. The speed grade
has no RTL patch of its own: it is synthesized from the late change's patched copy at 1.000 ns and laid out with
the common flow and its own settings (`grade/settings.tcl`). The low-power grade adds its gate patch to a copy of
that copy and reads its own settings after the speed grade's (`grade_lp/settings.tcl`).

### Releases

Every release was rebuilt from a clean checkout and signed off with the release bars. Its runs, databases and
the CI times after it are in `runs/releases.rst`.

| release | commit | what it brought |
|---|---|---|
| 1.4 | `f9c1051` (tag `v1.4`) | the low-power grade `liq_1ghz_lp`; the routed repair's input allowance as a constraint variable |
| 1.3 | `fed396c` (tag `v1.3`) | the drop-in checks hold each block's timing models in corner order |
| 1.2 | `5bc4a6a` (tag `v1.2`) | abstracts with a channel to each notch pin, which release 1.1's hid from the top's router |
| 1.1 | `07949f8` (tag `v1.1`) | the speed grade `liq_1ghz` |
| 1.0 | `2c3fabf` (tag `v1.0`) | the frozen block `liq` and the late change `liq_eco` |

### Open and not run

- **DRC windows.** The DRC deck runs on the windows that the sign-off command draws, 58 of the die's 289 for
  each seed. On the frozen block 16 seeds covered 205 windows (70.9%) with no judged marker, among them the inner
  corner, the notch pin edges and the payload channels, and 12 of the 16 windows of the predictor channel, whose
  other four never came up in 85 draws (`runs/drc_windows.rst`). The late change's GDS ran the same 16 seeds and
  drew the same 205 windows, with no judged marker (`runs/drc_eco.rst`). The speed grade's GDS ran the same 16 seeds, which drew 197 of the frozen block's 205 windows,
  and six more seeds chosen to reach seven of the other eight: 208 windows in all, with no judged marker. Window
  (2, 10) in the predictor channel, which the frozen block ran, came up in none of the grade's 85 draws
  (`runs/drc_windows.rst`, section The speed grade). The low-power grade's GDS ran the same 16 seeds, which
  drew 201 windows with no judged marker, 198 of them among the frozen block's 205; the other seven, four of them
  in the predictor channel, were not run on it (`runs/drc_windows.rst`, section The low-power grade).
- **The speed grade's input budgets.** The grade's views pass the drop-in check with 1.4 ps to spare on input
  setup at SS (`oc_data[57]`), under the check's rule that the budget's driver counts in full. The layout tool and sign-off take a port budget's reference from different registers near the
  mean clock arrival, so their port slacks differ by a few picoseconds; the grade's routed repair holds the inputs
  to their budgets plus 40 ps for both reasons (`runs/grade_closure.rst`, section Room for the parent's driver).
  The low-power grade holds them to 50 ps beyond their budgets from placement on and keeps 5.0 ps
  (`runs/power_recovery.rst`).
- **The low-power grade's workload.** Its logic power is measured on the locked workload, in which only slots 0
  to 7 of each bank are allocated and the window of four loads a cycle has no miss or replay, so the delay and
  rewrite gates open only on allocation there. A workload with misses opens them more often. The gates' function
  is shown by the lockstep simulation on RTL, not by an equivalence proof between the gated and ungated sources,
  and not in shift mode (`runs/lockstep.rst`).
- **The core top's inner corner.** The top's router reaches all 782 pins of each block's abstract with no marker
  (`make pin-access-liq`, `runs/pin_access.rst`), but the pin access run has no neighbour's logic or supply grid,
  so the core top's own routing and DRC at the inner corner are still to be seen.
- The macros are black boxes in the GDS, and figures through them rest on typical-only timing views. No ATPG was
  run. The drop-in checks compare functional-mode models only.
- Three mutants survive the sign-off's mutation run in the first three blocks, and two of the same in the
  low-power grade (`runs/mutants.rst`). The inverted bank clock-gate mutant shows only inside the design; our own
  `make bench` binds a checker into the gate cells that catches it, and the sign-off's bench may not reach inside.
- The entry gates' enables come from the lowest-free-slot logic of the allocation, which the plan had meant to
  avoid; their enable setup keeps 37.2 ps at SS on the routed layout (specification, section Low-power grade).

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs, in five lanes side by side within 15 cores, the sign-off groups that need only the sources (lock,
design, bench, coverage, mutants) for the frozen block; lock, design and bench for the late change, the speed
grade and the low-power grade on their patched copies of the sources; the low-power grade's lockstep simulation
against the ungated sources; and synthesis, the layout flow through placement and scan stitching, the
placed-design and floorplan checks, equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF, and the four-state reset simulation. It prints a table of step times and fails on any failed or
skipped step. From a fresh clone with an empty HOME and nothing else running it passed in 260 s on commit
`a1a4f11`, and its build folder took 2.5 GB in the run of `616a07e` (`runs/ci_time.rst`, earlier times in
`runs/releases.rst`).

`make signoff` rebuilds everything from the sources: the frozen block to GDS, the late change on its routed
database (`make eco-flow`), the speed grade and the low-power grade from their synthesis to GDS (`make
grade-flow`, `make lp-flow`), the hand-off views of all four (`make handoff`, into `build/handoff/liq`,
`build/handoff/liq_eco`, `build/handoff/liq_1ghz` and `build/handoff/liq_1ghz_lp`), our own checks of all four
(placed design, floorplan and Vt mix, scan shift through all eight chains, clock report with each gate kind's
enable checks, reset simulation, throughput at 12 to 24 entries, the drop-in checks of the three later blocks'
views against the frozen block's, `make handoff-check`, `make handoff-check-grade` and `make handoff-check-lp`,
the pin access run on each abstract, `make pin-access-liq` and the same for the others, and for the low-power
grade the locked bench on its gated sources with the replay counts, `make lp-bench`, and the lockstep
simulation, `make lp-lockstep`), and then the sign-off command on `signoff/liq_1ghz_lp.toml`, `signoff/liq.toml`,
`signoff/liq_eco.toml` and `signoff/liq_1ghz.toml`, three at a time, since four at once would hold more memory
than the machine has. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` runs the
release bars. Other targets: `make synth`, `make flow` (to GDS), `make eco-src`, `make eco-synth`, `make
eco-place`, `make grade-synth`, `make grade-stage STAGE=...`, `make grade-picture`, `make lp-src`, `make
lp-synth`, `make lp-stage STAGE=...`, `make lp-picture`, `make lp-gate-rates`, `make bench`, `make scan-shift`,
`make clock-report`, `make throughput`, `make eco-throughput`, `make model` (needs the Debian package rumur),
`make lint`.

The project needs the `signoff` command, which is the sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). Build output goes to `build/`, which may be a link to a cache folder.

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
| `grade_lp/` | the low-power speed grade `liq_1ghz_lp`: its gate patch, design description and layout settings |
| `scripts/` | our own checks and views: floorplan, placed design, Vt mix, scan shift, clock report, GDS merge and digest, hand-off views and their check, path classes, DRC window map, the late change's netlist splice, the lockstep testbench, gate enable rates, power by unit, pictures |
| `signoff/` | the specification's limits, the sign-off configurations of the four blocks and the pending list |
| `doc/` | specification, interface, design review, integration notes, model check |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`) |

## Tools

Everything that names the synthesis, place-and-route, simulation and equivalence tools, or holds their own
commands and options, stands in `tools/`, whose `README.rst` gives their versions and which tool runs each step.
