Late change: how the netlist patch was found
============================================

The late change (way-mispredict replay takes the reported way, the predictor trains with it) must touch at
most 1,000 instances of the frozen routed database. These are the development runs on the frozen database of
the full pass (flow of ``9ba4d9b``, unchanged since) that decided how the change is brought in. Counts are
instances added, removed, resized and moved against the frozen database, fill and decap aside, as the
sign-off's ``frozen`` check counts them; they come from ``reports/eco_changes.txt`` of each run. The RTL of
every trial is the same change; the trials differ in how its netlist reaches the database.

Layout tool's netlist update from the resynthesized RTL
-------------------------------------------------------

The first way was to synthesize the patched RTL with the frozen design's script and let the layout tool's
netlist update pair it with the frozen database (registers and ports by name, every other net by proof). The
synthesized netlist first had to get the frozen scan chains, or every flop would have gone back to a plain
flop. With them, the update itself was small, but the resynthesis had rebuilt the next-state logic of every
entry's way registers, so the old multiplexers went and new ones came, with an inverter wherever a frozen net
was found equal to the inverse of a new one::

    [INFO ECO-0020] Of 27401 inputs of registers, blocks and output ports 165 get another signal. 691 gates of
    the new netlist come, 0 signals are mended by a few gates, 288 inputs of gates move.
    [INFO ECO-0023] Of 128026 cells 131 go and 823 come; 274 pins of cells that stay change nets

The proof also joined equal nets of different banks into one, so that a NOR2 in bank 0 drove 47 loads in
bank 2, and the new logic missed setup by 516 ps before repair. After placement and repair:

================================================ ======= ======= ======= ===== ======
trial (same RTL change)                          added   removed resized moved total
================================================ ======= ======= ======= ===== ======
update from resynthesized RTL, before repair     811     119     12      12    954
same, placed and repaired                        1,000   119     12      12    1,143
same, new cells placed again timing-driven       891     119     12      12    1,034
registers written first in the RTL (variant D)   919     187     14      15    1,135
training register reused for the way (variant C) 802     124     7       8     941
================================================ ======= ======= ======= ===== ======

The second row is the run in which the placement stage's own budget check was seen to fail::

    Error: eco_place.tcl, 122 the change touches 1143 instances, more than 1000

A name that the resynthesis gave a new gate could also be the name of a removed frozen gate, so 12 cells
counted as both resized and moved. Variant C would have read the reported way from the training register
instead of registering it for every result, as the plan asks, and saved only 13 instances, so it was not
taken.

Patch module around the frozen registers
----------------------------------------

The change only adds a multiplexer in front of each entry's way and way-valid registers, and of the training
registers, whose other input is their frozen next state. So the netlist that the layout tool is given is now
the frozen netlist itself, with the change's logic spliced in as a module of its own
(``eco/liq_way_patch.sv``, synthesized for a 300 ps budget) and the twelve new outcome registers joined to the
frozen scan chains behind the last register of the issue unit (``scripts/eco_splice.py``). The frozen
next-state logic stays where it is, and the proof pairs every frozen net at once::

    [INFO ECO-0020] Of 27401 inputs of registers, blocks and output ports 229 get another signal. 583 gates of
    the new netlist come, 0 signals are mended by a few gates, 0 inputs of gates move. The solver proved 16
    nets equal and gave up on 0.
    [INFO ECO-0023] Of 63107 cells 19 go and 657 come

The RTL of the change writes the way rewrite ahead of the allocation, which is what the patch computes. The
two never meet on one entry, since an entry is live from its allocation until its outcome, and the equivalence
check proves the routed netlist equal to the synthesized patched RTL.

The 19 removed cells are the frozen hold buffers at the inputs of the training registers, whose inputs now come
from the patch. The new cells are placed again, timing-driven, among the locked frozen cells, and loads that
the change puts on an input port go behind the port's buffer, as every frozen load does (14 new loads on
``oc_data`` pins moved there).

=============================================== ======= ======= ======= ===== ======
step (patch module)                             added   removed resized moved total
=============================================== ======= ======= ======= ===== ======
patch placed and repaired, before routing       850     19      0       0     869
after incremental routing and repair on wires   874     19      0       0     893
=============================================== ======= ======= ======= ===== ======

Routing and repair on extracted wires
-------------------------------------

Incremental routing wired the nets without wires in 12 rounds, and the router's finish left no marker. The
sign-off's ``electrical`` check then found slew misses on the change's long nets and on one frozen net whose
driver now sees a slower input (69 pins at SS, worst 0.451 ns against 0.32 ns), although placement had repaired
them on global routes. A repair stage on extracted wires, with every frozen cell held in place, took them away
in five rounds and added 24 cells::

    [INFO RCX-0910] Routed: setup slack 17.476, total 0.000, hold slack 17.478, pins at or over limits 87.
    [INFO RCX-0911] Round 5 kept: setup slack 17.490, total 0.000, hold slack 17.479, pins at or over limits 0.

With three rounds, seven pins were still 6% over (a new buffer driving nine patch gates over a long route).

Sign-off of the development build
---------------------------------

The groups that need no patched testbench were run on this build (``signoff run signoff/liq_eco.toml --only
frozen,equiv,slack,electrical,clocks,routing,placement,goals,structure,size``). Placement, size, structure,
equivalence, frozen (with the 19 removed hold buffers listed), electrical, slack and routing passed. The worst
setup slack at SS in mode ``func`` is +24.0 ps (``alu_tag[2]`` to a ready bit, as in the frozen block, which had
+31.7 ps), and the worst hold slack at FF +16.4 ps (frozen +16.3 ps). The bench, coverage, mutants, gate-level
simulation, decks and power were not run on this build; they belong to the full sign-off of the late change.
