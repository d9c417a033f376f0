# Bighorn-LIQ

Bighorn-LIQ is the load issue queue of a wide out-of-order server core. It holds up to 56 loads (four dispatch banks
of 14), wakes them on ALU tags and on its own speculative load tags, and picks up to four a cycle for the four load
pipes, at most one per data-cache bank, using a PC-indexed bank and way predictor. Dependents are woken when a load
reads the cache and cancelled at tag compare if it fails. The block is taken from SystemVerilog RTL to GDS in the
ASAP7 kit at 850 MHz (1.176 ns), flat, with 20 register-file macros and an L-shaped outline.

<img src="doc/layout.png" width="320" alt="Routed layout of the full pass">

The picture is the routed layout of the full pass (commit `9ba4d9b`) without its signal wires: the L with the
notch at the south-west, the four predictor macros in the north-west corner, the sixteen payload macros in four
columns in the south-east quadrant, and the M7 straps of the grid.

## Status

**The frozen design is signed off.** A full `make signoff` from a clean checkout of commit `9ba4d9b` rebuilt the block from the RTL
to GDS, passed all our own checks and ended in **SIGNOFF PASS** with an empty pending list (28 checks passed, 5 not
applicable; `runs/full_pass.rst`, `runs/full_pass_signoff.txt`). Its figures are recorded in `runs/signoff.csv`.
The DRC deck ran on the 58 of 289 windows that the sign-off command drew. The late change (the ECO) has not been
made yet. Every figure below comes from that run unless another source is named. Later commits change documents,
the clock report's count of macro clock pins, the dependency of synthesis on `design.json`, and `make signoff`,
which now also writes the hand-off views; none of them changes the RTL, the constraints or the layout flow.

RTL freeze is declared at commit `9ba4d9b`, whose RTL, testbench and reference model last changed in `2248881`.
The outline (161.46 um L) is fixed with it. From here on an RTL change needs a reason from a report, a review or
a failing test, written in its commit and in `runs/`.

| target (specification) | measured | from |
|---|---|---|
| setup at SS, 1.176 ns, both modes | +31.7 ps (func), +4.48 ns (shift) | sign-off, `9ba4d9b` |
| hold at FF, both modes | +16.3 ps | sign-off, `9ba4d9b` |
| issue rate at least 3.4 G loads/s | 3.4014 (four loads in every cycle) | bench workload run, sign-off, `9ba4d9b` |
| same rate over 12 to 24 entries per bank | 3.4014 at 12, 14, 16, 24 with spread banks; 3.3778, 3.4005, 3.4009, 3.4005 with random banks | `make throughput`, `9ba4d9b` |
| about 50,000 cells | 51,510 synthesized (51,169 without buffers and ties), 59,677 placed with tree and repair | sign-off, `9ba4d9b` |
| SLVT at most 32% of cells | 4.45% placed, 10.04% routed | `scripts/vt_mix.py`, `9ba4d9b` |
| utilization 47% at start | 47% at start, 49.8% placed (NW 42.2%, NE 56.0%, SE 49.7%) | floorplan check, `9ba4d9b` |
| pick to issue port at most 4 cycles | 3 cycles (dispatch to issue 5) | bench, sign-off, `9ba4d9b` |
| clock latency and skew | clk 201 ps at SS, skew 20.5 ps, port registers within 10.6 ps of the mean; axi_clk 196 ps; clock-pin slew 31.4 ps at TT | sign-off, `9ba4d9b` |
| IR drop at most 2% per rail | VDD 1.21%, VSS 1.63% | sign-off, `9ba4d9b` |
| power | 141.7 mW on the workload at TT (128.1 mW of it macros) | sign-off, `9ba4d9b` |
| DRC and LVS clean | DRC 0 judged markers (58 of 289 windows); LVS 0 shorts, 0 opens, 784 ports on their nets | sign-off, `9ba4d9b` |
| router violations none | 0 (0 shorts, 0 opens) | sign-off, `9ba4d9b` |
| line and branch coverage 90% | 100% and 100% | sign-off coverage, `9ba4d9b` |
| mutants 85% of 30 and 70% of 20 | 93.3% (28 of 30) and 95.0% (19 of 20) | sign-off mutants, `9ba4d9b` |

The figures through the register-file macros rest on their typical-only timing views, and the power and IR drop
on their Liberty power and the specification's figures, so they are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; macros and the clock gate behind wrappers |
| `macros/` | our simulation models of the two register-file macros and the kit clock gate |
| `model/`, `tb/`, `tests/cases/` | reference model, self-checking testbench, directed cases |
| `murphi/` | protocol models of replay, cancel and flush (`make model`) |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/`, `mk/` | the layout flow in Tcl, one file per stage, and its make targets |
| `scripts/` | our own checks and views: floorplan, placed design, Vt mix, scan shift, clock report, GDS merge, hand-off views, layout picture |
| `signoff/` | the specification's limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, design review, integration notes, model check |
| `runs/` | the run table, the recorded sign-off figures and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off groups that need only the sources (lock, design, bench, coverage, mutants), synthesis, the
layout flow through placement and scan stitching, the placed-design and floorplan checks, equivalence of the placed
netlist with the RTL, the early sign-off on the placed DEF, and the four-state reset simulation. `make signoff`
rebuilds everything from the sources to GDS, writes the hand-off views, runs our own checks (placed design, floorplan and Vt mix, scan shift
through all eight chains, clock report, reset simulation, throughput at 12 to 24 entries) and then the sign-off
command. Other targets: `make synth`, `make flow` (to GDS), `make handoff` (abstract LEF, Liberty and SPEF per
corner, netlist, SDC and GDS in `build/handoff`), `make scan-shift`, `make clock-report`, `make throughput`,
`make model` (needs the Debian package rumur), `make lint`.

The project needs the `signoff` command, which is the sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). Build output goes to `build/`, which may be a link to a cache folder.
