# Bighorn-LIQ

Bighorn-LIQ is the load issue queue of a wide out-of-order server core. It holds up to 56 loads (four dispatch banks
of 14), wakes them on ALU tags and on its own speculative load tags, and picks up to four a cycle for the four load
pipes, at most one per data-cache bank, using a PC-indexed bank and way predictor. Dependents are woken when a load
reads the cache and cancelled at tag compare if it fails. The block is taken from SystemVerilog RTL to GDS in the
ASAP7 kit at 850 MHz (1.176 ns), flat, with 20 register-file macros and an L-shaped outline. After sign-off a late
change to way-mispredict replay was made as an ECO on the frozen routed database. A speed grade, `liq_1ghz`, builds
the late change's function again from its sources at 1 GHz (1.000 ns), in the same outline with the same pins, so
that it drops into the same core floorplan. A low-power grade, `liq_1ghz_lp`, is that grade with clock gates on
each entry, which cut its logic power on the workload from 16.56 to 14.45 mW. An area recovery, `liq_dense`,
builds the same gated function at 850 MHz in a smaller L (a 155.52 um box with the released notch); it is not
signed off on the present sources (see Open and not run).

<img src="doc/layout.png" width="600" alt="Placed and routed layout with the cells coloured by unit">

The picture is the placed and routed frozen block (development build of `6bc9dae`, `make
flow-picture`) with the wires and the power grid hidden and the standard cells coloured by unit; the legend stands
in the notch at the south-west, which is outside the block. The four predictor macros are in the north-west
corner and the picker rows fill the north-east quadrant. Entry banks 0 and 1 lie along the north leg's notch edge
and banks 2 and 3 along the east leg's. The sixteen payload macros stand in four columns, one per load pipe, in
the south-east quadrant, labelled by dispatch bank (B) and pipe (P). `runs/layout_routed.png` shows the same
layout with its wires, and `runs/grade_layout_*.png` and `runs/grade_lp_layout_*.png` the two grades' routed
layouts, all from the same build. `runs/eco_changes.png` shows the cells that the late change added, from the
development build of `d8cb2bd` (`make eco-picture`).

Every figure in the table is from the sign-off command's record runs of the development build at `d8cb2bd`
(`runs/repair_pass.rst`, `runs/repair_record_signoff.txt`) or from our own checks on that build; the
records of `liq` and `liq_1ghz` ran at `d0cf8db`, that of `liq_1ghz_lp` at `1bfb145` and that of `liq_eco` at
`d8cb2bd`; the commits between them change no stage of the first three. The drop-in figure is the least slack of
any arc of a block's timing models against its port budgets, as checked against the frozen block's views.
Figures through the
register-file macros rest on their typical-only timing views, and power and IR drop count each macro at its
Liberty power plus the specification's macro power, so those figures are estimates, and power and drop are bounds
from above. Logic power leaves the macros out.

| target (specification) | `liq` | `liq_eco` | `liq_1ghz` | `liq_1ghz_lp` |
|---|---|---|---|---|
| clock | 1.176 ns | 1.176 ns | 1.000 ns | 1.000 ns |
| setup at SS, func and shift | +17.7 ps, +4.46 ns | +11.8 ps, +4.46 ns | +25.2 ps, +4.59 ns | +18.4 ps, +4.56 ns |
| hold at FF | +16.4 ps | +16.6 ps | +19.2 ps | +17.0 ps |
| issue rate 3.4 G loads/s (grades 3.998) | 3.4014 | 3.4014 | 4.0 | 4.0 |
| same rate over 12 to 24 entries a bank | 3.3778 to 3.4014 | 3.3778 to 3.4014 | 3.9722 to 4.0 | 3.9722 to 4.0 |
| about 50,000 cells, at most 100,000 | 50,410 | 50,812 | 52,097 | 50,770 |
| at most 1,000 changed instances | | 922 | | |
| outline: 26,060 to 26,080 um2 | 26,069 um2 | 26,069 um2 | 26,069 um2 | 26,069 um2 |
| SLVT at most 32% | 4.33% placed | 5.48% at its placement | 15.35% routed | 14.72% routed |
| IR drop at most 2% per rail (worst rail) | 1.63% | 1.63% | 1.31% | 1.12% |
| logic power at most 14.8 mW (`liq_1ghz_lp`) | 13.35 mW | 13.59 mW | 16.56 mW | 14.45 mW |
| DRC judged markers, LVS shorts and opens | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| router violations none | 0 | 0 | 0 | 0 |
| line and branch coverage 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| mutants 85% of 30 and 70% of 20 | 93.3%, 95.0% | 93.3%, 95.0% | 93.3%, 95.0% | 96.7%, 95.0% |
| drops into the core top: least arc slack | | 9.5 ps (`dsp_data[63]`) | 8.5 ps (`oc_data[60]`) | 8.3 ps (`oc_data[43]`) |
| top's router reaches all 782 pins | 0 markers | 0 markers | 0 markers | 0 markers |

## Status

**The last release is 1.5, commit `739af3a` (tag `v1.5`).** From a clean checkout of that commit beside the
specification's limits, with an empty build folder, `make signoff SIGNOFF_ARGS=--release` rebuilt all four
released blocks, the frozen block `liq`, the late change `liq_eco`, the speed grade `liq_1ghz` and the low-power
grade `liq_1ghz_lp`, passed every own check, and ended in **SIGNOFF PASS** for all four, with the limits
compared, the figures equal to the record runs and an empty pending list (`runs/release_1_5.rst`,
`runs/release_1_5_signoff.txt`). Its databases are bit for bit those of the development build on which the
table's figures were taken.

The pass repairs three faults and lays out every released block again (`runs/repair_pass.rst`). The register
block now drops a pending AXI write or read response at the `axi_clk` edge that samples `axi_rst_n` low, so
BVALID and RVALID are low in reset, as the AMBA AXI protocol specification asks. The register-file macros' setup
and hold times now carry the specification's 10% for their typical-only view (55 ps each), where the delay
derate alone had left them at 50 ps. And `scan_en` is free in mode `func`, so its tree to every scan flop and
clock gate is signed off at SS and FF in one `clk` cycle from its budget of half the period, and the timing
models hold its arc. The testbench's AXI reset rule and two new sections of the placed-design check failed on
the previous sources and constraints and pass now.

The frozen RTL was changed once after its freeze at `9ba4d9b`, by the register block's repair (`139dbe2`), and
the frozen database was laid out again from it; the late change is applied as before to that database
(`eco/way_replay.patch` and the patch module). Its route stage now routes the whole block again on the kept
placement where the change's route does not close, and its routed repair holds the inputs 25 ps beyond their
budgets, as the drop-in check's driver asks, and adds buffers and shortens late nets on them. The testbench, reference model, test cases and the patch are
locked. The speed grade is synthesized from the late change's patched copy at 1.000 ns with its inputs read
40 ps beyond their budgets, as its routed repair holds them, and laid out with the common flow and its own
settings (`grade/settings.tcl`). The low-power grade adds its gate patch (`grade_lp/entry_gates.patch`) to a
copy of that copy and is synthesized with its 50 ps allowance, and reads its own settings after the speed
grade's (`grade_lp/settings.tcl`). Its gates' outputs are compared with the ungated sources' in every cycle by a
lockstep simulation on random legal traffic (`runs/lockstep.rst`).

### Releases

Every release was rebuilt from a clean checkout and signed off with the release bars. Its runs, databases and
the CI times after it are in `runs/releases.rst`.

| release | commit | what it brought |
|---|---|---|
| 1.5 | `739af3a` (tag `v1.5`) | the repair pass: AXI reset drops pending responses, macro check derate, `scan_en` timed; every block laid out again |
| 1.4 | `f9c1051` (tag `v1.4`) | the low-power grade `liq_1ghz_lp`; the routed repair's input allowance as a constraint variable |
| 1.3 | `fed396c` (tag `v1.3`) | the drop-in checks hold each block's timing models in corner order |
| 1.2 | `5bc4a6a` (tag `v1.2`) | abstracts with a channel to each notch pin, which release 1.1's hid from the top's router |
| 1.1 | `07949f8` (tag `v1.1`) | the speed grade `liq_1ghz` |
| 1.0 | `2c3fabf` (tag `v1.0`) | the frozen block `liq` and the late change `liq_eco` |

### Open and not run

- **The area recovery `liq_dense` is not signed off.** On the repaired sources its layout does not route: the
  router leaves 1,202 markers (1,178 after the routed repair), with 16 to 23% of the die over its tracks, and
  sign-off's slack group reads -59.9 ps on one path (`runs/repair_pass.rst`). It is outside `make signoff` and
  the release; `make dense-signoff` builds and signs it off alone, and CI still runs its source groups and its
  floorplan to detailed placement. Its last signed-off build was the record run at `3a70cf0`, on the sources
  before the repair (`runs/area_recovery.rst`).
- **The limits give `scan_en` no port budget.** The specification gives scan signals half of their clock's
  period, and each sign-off configuration adds that 50% for `scan_en`, without which sign-off's `sdc` group
  fails in `func`.
- **DRC windows.** The DRC deck runs on the windows that the sign-off command draws, 58 of the die's 289 for
  each seed. On the databases of the repair pass (release 1.5's, by digest) the 16 seeds of the earlier releases
  ran on all four blocks, and further seeds found for the windows those leave out ran on the frozen block and
  the two grades, all with no judged marker (`runs/drc_windows.rst`, The repair pass). The frozen block has run
  212 of the 225 windows that meet the L, every window of the named regions but (1, 15) of the predictor
  channel, which none of 160 draws reached; the late change 200 (its 16 seeds only); the speed grade 211, all
  but (1, 9), (1, 10) and (2, 10) of the predictor channel; the low-power grade 211, all but (1, 9) and (1, 10).
- **The input budgets of the late change and the grades.** The late change's views pass the drop-in check with
  9.5 ps to spare on input setup at SS, the speed grade's with 8.5 ps and the low-power grade's with 8.3 ps, under
  the check's rule that the budget's driver counts in full. The late change's routed repair holds its inputs
  25 ps beyond their budgets to get there, and both grades hold theirs beyond in synthesis and layout.
- **The low-power grade's workload.** Its logic power is measured on the locked workload, in which only slots 0
  to 7 of each bank are allocated and the window has no miss or replay, so the delay and rewrite gates open only
  on allocation there. The gates' function is shown by the lockstep simulation on RTL, not by an equivalence
  proof, and not in shift mode (`runs/lockstep.rst`). The entry gates' enables come from the allocation's
  lowest-free-slot logic, which the plan had meant to avoid; their enable setup keeps 84.9 ps at SS (the delay
  gates, `make lp-clock-report`).
- **The core top's inner corner.** The top's router reaches all 782 pins of each block's abstract with no marker
  (`runs/pin_access.rst`), but the pin access run has no neighbour's logic or supply grid.
- The macros are black boxes in the GDS, and figures through them rest on typical-only timing views. No ATPG was
  run.
- Three mutants survive the sign-off's mutation run in the first three blocks, and two of the same in the
  low-power grade (`runs/mutants.rst`). The inverted bank clock-gate mutant shows only inside the design; our own
  `make bench` binds a checker into the gate cells that catches it, and the sign-off's bench may not reach inside.

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs, in six lanes side by side within 15 cores, the sign-off groups that need only the sources (lock,
design, bench, coverage, mutants) for the frozen block; lock, design and bench for the four later blocks on their
patched copies of the sources; the low-power grade's lockstep simulation against the ungated sources;
synthesis, the layout flow through placement and scan stitching, the placed-design and floorplan checks,
equivalence of the placed netlist with the RTL, the early sign-off on the placed DEF, and the four-state reset
simulation; and the area recovery's synthesis, layout to detailed placement and floorplan check with its own
bounds. It prints a table of step times and fails on any failed or skipped step. From a fresh clone with an
empty HOME it passed in 304 s on commit `59e38f6`, with nothing else running (`runs/ci_time.rst`).

`make signoff` rebuilds the released blocks from the sources: the frozen block to GDS, the late change on its
routed database (`make eco-flow`), the speed grade and the low-power grade from their synthesis to GDS (`make
grade-flow`, `make lp-flow`), the hand-off views of all four (`make handoff`, into `build/handoff/<block>`), our
own checks of all four, and then the sign-off command on the four configurations in `signoff/`, three at a time,
since four at once would hold more memory than the machine has. Our own checks are the placed-design, floorplan
and Vt mix checks, scan shift through all eight chains, the clock report with each gate kind's enable checks,
the reset simulation, throughput at 12 to 24 entries, the drop-in check of each later block's views against the
frozen block's (`make handoff-check`, `-grade`, `-lp`), the pin access run on each abstract (`make
pin-access-liq` and the others), and for the low-power grade the locked bench on its sources with the replay
counts and the lockstep simulation (`make lp-bench`, `make lp-lockstep`). `make dense-signoff` does the same for
the area recovery alone. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_ARGS=--release` runs the release bars. Other targets: `make synth`, `make flow` (to GDS), `make
eco-src`, `make eco-synth`, `make eco-place`, `make grade-synth`, `make grade-stage STAGE=...`, `make
grade-picture`, `make lp-src`, `make lp-synth`, `make lp-stage STAGE=...`, `make lp-picture`, `make
lp-gate-rates`, `make dense-synth`, `make dense-stage STAGE=...`, `make dense-picture`, `make
dense-floorplan-check`, `make bench`, `make scan-shift`, `make clock-report`, `make throughput`, `make model`
(needs the Debian package rumur), `make lint`.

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
| `dense/` | the area recovery `liq_dense`: its design description, layout settings and floorplan bounds |
| `scripts/` | our own checks and views: floorplan, placed design, Vt mix, scan shift, clock report, GDS merge and digest, hand-off views and their check, path classes, DRC window map, the late change's netlist splice, the lockstep testbench, gate enable rates, power and area by unit, stripe cut count, congestion map, pictures |
| `signoff/` | the specification's limits, the sign-off configurations of the five blocks (four of them released) and the pending list |
| `doc/` | specification, interface, design review, integration notes, model check |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools (see `tools/README.rst`) |

## Tools

Everything that names the synthesis, place-and-route, simulation and equivalence tools, or holds their own
commands and options, stands in `tools/`, whose `README.rst` gives their versions and which tool runs each step.
