# Bighorn-LIQ

Bighorn-LIQ is the load issue queue of a wide out-of-order server core. It holds up to 56 loads (four dispatch banks
of 14), wakes them on ALU tags and on its own speculative load tags, and picks up to four a cycle for the four load
pipes, at most one per data-cache bank, using a PC-indexed bank and way predictor. Dependents are woken when a load
reads the cache and cancelled at tag compare if it fails. The block is taken from SystemVerilog RTL to GDS in the
ASAP7 kit at 850 MHz (1.176 ns), flat, with 20 register-file macros and an L-shaped outline.

<img src="doc/layout.png" width="320" alt="Routed layout B of the first full pass">

The picture is the routed layout B of the first full pass (commit `7498cba`): the L with the notch at the
south-west, the four predictor macros in the north-west corner and the sixteen payload macros in four columns
against the east edge.

## Status

**Not signed off.** Two layouts of the 14-entry design reached GDS and a full sign-off run, which ends in
SIGNOFF FAIL. Function, size, equivalence, structure, crossings, placement, macros, grid, corners, parasitics,
constraints and exceptions pass. Routing does not close, so routing, DRC and LVS fail, and every failing item
stands in `signoff/pending` with its figure. Since then the picker has been rebuilt as a placed array of rows
(proved equal to the previous RTL) and the outline re-derived for 14 entries per bank at 47%; that layout
(commit `2248881`) places and passes its floorplan check but still does not route (`runs/picker_array.rst`). RTL
freeze has not been declared.

| target (specification) | measured | from |
|---|---|---|
| setup at SS, 1.176 ns, both modes | -3.9 ps (func, one clock-crossing counter path), +4.51 ns (shift) | sign-off of layout B, `7498cba` |
| hold at FF, both modes | -2.6 ps (one scan path into a gated flop) | sign-off of layout B |
| issue rate at least 3.4 G loads/s | 3.4014 (four loads in every cycle) | bench workload run, `7498cba` |
| same rate over 12 to 24 entries per bank | 3.4014 at 12, 14, 16, 24 with spread banks; 3.378, 3.4005, 3.4009, 3.4005 with random banks | `make throughput`, `7498cba` |
| about 50,000 cells | 48,611 at sizing; 51,510 with the picker array | `runs/sizing.rst`, `make synth` at `2248881` |
| SLVT at most 32% of cells | 13.5% (layout B), 3.0% (picker array, placed) | `scripts/vt_mix.py` |
| utilization 47% at start | 47% at start, 49.7% placed (NW 40.2%, NE 56.9%, SE 50.4%) | floorplan check, `2248881` |
| pick to issue port at most 4 cycles | 3 cycles (dispatch to issue 5) | bench |
| clock latency and skew | clk 241 ps at SS, skew 37 ps, port-register skew 17 ps; axi_clk 53 ps | sign-off of layout B |
| IR drop at most 2% per rail | 4.49% VDD, 5.15% VSS (open; includes 94 mW of the macro models' own power on top of the specification's 34 mW) | sign-off of layout B |
| power | 142.7 mW on the workload | sign-off of layout B |
| DRC and LVS clean | 13,164 DRC markers (12,067 of them V6 spacing in the grid), 292 LVS shorts | sign-off of layout B |
| router violations none | 27,638 (layout B); 66,637 (picker array) | sign-off, flow |
| line and branch coverage 90% | 100% and 100% | sign-off coverage, `7498cba` |
| mutants 26 of 30 and 14 of 20 | 28 of 30 (one proved equal) and 19 of 20 | sign-off mutants, `7498cba` |

The figures through the register-file macros rest on their typical-only timing views and are estimates.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; macros and the clock gate behind wrappers |
| `macros/` | our simulation models of the two register-file macros and the kit clock gate |
| `model/`, `tb/`, `tests/cases/` | reference model, self-checking testbench, directed cases |
| `murphi/` | protocol models of replay, cancel and flush (`make model`) |
| `constraints/` | the SDC for modes `func` and `shift` |
| `flow/`, `mk/` | the layout flow in Tcl, one file per stage, and its make targets |
| `scripts/` | our own checks: floorplan, placed design, Vt mix, scan shift, clock report, GDS merge |
| `signoff/` | the specification's limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, design review, integration notes, model check |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools |

## Building and testing

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off groups that need only the sources (lock, design, bench, coverage, mutants), synthesis, the
layout flow through placement and scan stitching, the placed-design and floorplan checks, equivalence of the placed
netlist with the RTL, the early sign-off on the placed DEF, and the four-state reset simulation. Other targets:
`make synth`, `make flow` (to GDS), `make signoff` (the full sign-off), `make scan-shift`, `make clock-report`,
`make throughput`, `make model` (needs the Debian package rumur), `make lint`.

The project needs the `signoff` command, which is the sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, with OpenROAD, KLayout, Verilator and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`). Build output goes to `build/`, which may be a link to a cache folder.
