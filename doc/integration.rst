===============================
Bighorn-LIQ integration notes
===============================

Bighorn-LIQ is placed once in every core, as an L-shaped hard block whose notch
at the south-west takes the integer scheduler. It is one flat level. This note
covers what the core top needs in order to drop it in. The ports and the rules
at them are specified in the interface document, and the floorplan and budgets
in the specification.

Outline and ports
=================

The outline is a square bounding box less its south-west quadrant. The abstract
blocks the L on every layer that the block uses and leaves the notch free for
the integer scheduler and its routing. Its size is still the bounding square,
because the kit's technology LEF has no overlap layer for an L, so the top must
let the scheduler overlap that square in the notch. The block routes signals on
M1 to M7 and carries the core grid on M8 and M9. The notch pins stand 0.096 um
inside the notch edges. On each notch pin's layer the abstract leaves a channel
open from the edge to the pin, 0.024 um wider than the pin on each side and
0.024 um deeper, so the scheduler's wire runs straight in on the pin's track.
The channel's walls, 0.072 um thick, are blockage with a design-rule width of
0.024 um, because the block's metal there is at most that wide, and the router
would otherwise keep the 0.072 um spacing of wide metal from them. The rest of
the L is plain blockage.

A top of the abstract's own, with a buffer in front of every signal pin, routes
all 782 pins with no marker from the router (``make pin-access-liq`` and the
same for ``liq_eco`` and ``liq_1ghz``). Before the channels were cut, every
notch pin net shorted to the blockage. The run is recorded with the block's
runs. It has no neighbour's logic or supply grid, so the top's own routing and
DRC near the inner corner are still to be run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - edge
     - ports and neighbour
   * - north
     - ``dsp_data``, ``dsp_credit``, ``st_resolved``, ``flush``, to dispatch
       and the store unit
   * - east
     - ``iss_data`` and ``oc_data``, to the address pipes, along the
       north-east quadrant, north of the payload macros
   * - notch edges
     - ``alu_tag`` on the horizontal edge and ``spec_tag``, ``spec_cancel`` on
       the vertical edge, all near the inner corner, to the integer scheduler
   * - south
     - AXI4-Lite slave, scan ports, clocks and resets
   * - west
     - none

Clocks
======

``clk`` is the core clock (1.176 ns). ``axi_clk`` is ``clk`` divided by two in
the core's clock unit, with its rising edges on every other rising edge of
``clk``. The two are related and the paths between them are timed, with no
synchronizers. The top must deliver the two clock pins at most 50 ps apart. The
block's constraints add 50 ps of setup and hold uncertainty between the clocks to
cover that offset, so a larger offset is not signed off. The register paths
between the clocks lie inside the block, where the timing model does not show
them, so the top's timing cannot check this condition and the clock unit must
hold it. The
port budgets count from the mean clock arrival at the block's registers, and the
timing model carries the block's insertion delay. In scan shift both pins run at
100 MHz.

Resets
======

``rst_n`` (core) and ``axi_rst_n`` (register block) are active low and
synchronous to their own clocks, and come from registers elsewhere in the core.
Either can be asserted alone. The block takes no transfer on a port while the
logic behind it is in reset.

The register block samples both resets at ``axi_clk`` edges. In every
``axi_clk`` cycle after an edge at which either was low it is held in reset, and
its AXI ready signals are low. A reset acts on the control registers and the
counters one edge after it is sampled, so a transfer that completes at that
edge takes effect first. For the register block to see it, ``rst_n`` must stay
low for at least one whole ``axi_clk`` cycle.
``rst_n`` alone clears the event counters and keeps a pending AXI response,
since the AXI master is not reset with the core. ``axi_rst_n`` returns the
control registers to their reset values and drops a pending response at the
edge that samples it, so the master must not wait for a response that is
outstanding when it asserts ``axi_rst_n``.

Credits at start-up
===================

The core holds no dispatch credits after ``rst_n``. The block first sweeps its
predictor for 128 cycles and then returns ``ENTRIES_PER_BANK`` credits per
dispatch bank (14 in this build), one per cycle, so the core needs no copy of the
sizing parameter. Software can read the size in the ``CONFIG`` register. The
core must treat its credits as lost whenever it asserts ``rst_n``.

What the neighbours guarantee
=============================

The interface document states each of these exactly, and the block is verified
only under them:

* The integer scheduler treats ALU tags as final and keeps a two-cycle cancel
  window after each speculative tag.
* The core keeps at most 128 instructions in flight, gives each tag to one
  producer at a time, and dispatches loads in program order, each with a credit of
  its bank and with base ready and store wait by the window rule.
* A tag freed in cycle f, by a flush or otherwise, is not the base tag of a
  word sent before cycle f+2, and no word's base ready counts a broadcast of a
  flushed producer.
* A store ID names one store at a time, and after a resolution in cycle r no
  word sent before cycle r+2 waits for a younger store with that ID.
* The address pipes return exactly one outcome for each issued load, on its lane,
  three cycles after the issue word, and report a way mispredict only for a load
  issued with way valid 1.
* The clock unit keeps the ``clk`` to ``axi_clk`` offset within 50 ps.

Power
=====

The supply pins (VDD, VSS) are on M9, on the block's straps of the core grid.
The static IR drop within the block is at most 2% of the supply on each rail,
measured from those pins. The block is one level, so that budget is all its own,
and the drop in the core grid above the pins is the core top's to budget. The
specification assumes 34 mW in the macros (1.5 mW for each payload macro and
2.5 mW for each predictor macro), most of it in the payload columns along the
east edge. The sign-off's power and IR figures count each macro at the power of
its Liberty model plus that assumption, 128 mW of macro power on the workload in
all, so the block's power (141.7 mW) and drop (VDD 1.21%, VSS 1.63%, full pass of
``9ba4d9b``) are bounds from above.

Hand-off views
==============

``make handoff`` writes the views of the frozen block to ``build/handoff/liq``
and those of the late change to ``build/handoff/liq_eco``, each from its routed
database. Both folders hold the same files for the same cell ``liq``, so the top
takes the late change by reading the other folder. Each corner's timing model
and parasitics, and each mode's constraints, come from a layout session of their
own, so that no view takes another corner's delays.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content, and what it rests on
   * - GDS (``liq.gds``)
     - the routed block. The register-file macros are empty cells, since the
       kit has no layout for them.
   * - abstract LEF (``liq.lef``)
     - pins with their layers and shapes, and blockages over the L on every
       layer in use (M1 to M9, Pad and the base layers)
   * - Liberty timing model (``liq_slow.lib``, ``liq_typical.lib``,
       ``liq_fast.lib``)
     - the port timing of the routed block at SS, TT and FF, written without
       input drivers, because the parent times its own drivers into each arc.
       The macros have one typical view, which is used with a 10% derate at
       every corner, so arcs through them are estimates. The models are
       written in mode ``func``, in which ``scan_en`` is free, so they hold its
       setup and hold arcs to ``clk`` and ``axi_clk``.
   * - mean clock arrival (``liq_slow_clocks.txt`` and so on)
     - each clock's mean arrival at the block's registers at that corner, with
       the clock pin at rest. The port budgets count from it.
   * - SPEF (``liq_slow.spef`` and so on)
     - sign-off's own extraction of the routed block, from which the timing
       models are written. ASAP7 has one set of extraction rules, so the three
       files carry the same parasitics.
   * - netlist (``liq.v``)
     - the final Verilog netlist with the scan chains
   * - SDC (``liq_func.sdc``, ``liq_shift.sdc``)
     - the block's constraints in each mode as signed off, with drivers and
       loads, and the port budgets tied to the register nearest the mean clock
       arrival at SS

The layout tool's extraction with the same rules gives the nets of the frozen
block 8.1% more capacitance than sign-off's (155.1 pF against 143.5 pF). Timing
models written from it differed from those written from sign-off's parasitics
by up to 20 ps of budget slack on single arcs at SS and 10 ps at FF, and on the
hold side (hold checks and the early clock to output) by up to 15 ps at SS and
7.3 ps at FF (run record "Hand-off views and their drop-in check", section
Parasitics, views of commit ``9143fd4``). The top should keep that much hold
margin at the block's ports for the difference between extractors.

``make handoff-check`` holds the late change's views to the frozen block's. It
fails on any difference between the two abstracts, on an arc of a frozen timing
model that the late change's model lacks, and on an arc of either that breaks
its port budget at any corner. An arc is taken at the budget's driver and 4 fF
load with the clock pin at rest, and counted from that model's mean clock
arrival. An input's setup requirement, input delay and driver delay must fit the
period less the setup uncertainty, an output's clock to output and output delay
likewise, and the hold side must clear the hold uncertainty with the budgets'
minimum delays of 0. Where an arc's register is on the other clock than the
port's budget (``rst_n`` into the register block), the 50 ps clock offset is
added. The check also fails where a clock to output, an output transition or a
clock pin's insertion delay does not rise from FF to TT to SS, which a model
written with another corner's delays would show. It writes every arc's value
and slack in both models to ``build/handoff/liq_eco/handoff_check.txt``.

The scan chains (8, with chain 7 on ``axi_clk`` only) end at ``scan_in`` and
``scan_out`` on the south edge, and ``scan_en`` also enables the block's clock
gates in test. ``scan_en`` takes half of the ``clk`` period, as the resets do,
and the core drives it from a register and times its own distribution to the
block's pin against the arc in the timing model.

Speed grade
===========

The speed grade ``liq_1ghz`` is the late change's function built again for a
core that runs the block at 1 GHz. It drops into the same core floorplan as the
released blocks. The cell is ``liq``, the outline is the same L in the
161.46 um square, and every pin is on the same edge and layer, in the same
order along its edge. Its ports behave as the late change's do, cycle for
cycle, so the sections above on resets, credits at start-up and what the
neighbours guarantee hold as they stand. The sizes and margins behind the grade
are derived in the specification (section Speed grade).

Clocks and budgets
------------------

``clk`` is 1.000 ns and ``axi_clk`` 2.000 ns, still made by dividing ``clk`` by
two in the core's clock unit with its rising edges on every other rising edge of
``clk``. The clock pins must still arrive within 50 ps of each other, and scan
shift runs at 100 MHz as before. The neighbours run on the same clock as the
block, so every budget keeps its share of the cycle:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - ports
     - budget at 850 MHz
     - budget at 1 GHz
   * - ``dsp_data``, ``dsp_credit``
     - 590 ps
     - 502 ps
   * - ``st_resolved``, ``flush``
     - 420 ps
     - 358 ps
   * - ``iss_data``
     - 470 ps
     - 400 ps
   * - ``oc_data``
     - 640 ps
     - 545 ps
   * - ``alu_tag``, ``spec_tag``, ``spec_cancel``
     - 530 ps
     - 451 ps
   * - ``s_axi_*``
     - 1,058 ps (45% of 2,352 ps)
     - 900 ps (45% of 2,000 ps)
   * - ``rst_n``
     - 588 ps
     - 500 ps
   * - ``axi_rst_n``
     - 1,176 ps
     - 1,000 ps

The scan ports take half of their chain's clock period in each mode, as in the
released blocks.

Power
-----

The specification assumes 1.764 mW for each payload macro and 2.94 mW for each
predictor macro, 40.0 mW in all, which are the released figures scaled with the
clock. The static IR drop within the block is still at most 2% per rail from the
M9 supply pins, all of it the block's own. No figure of the grade's own layout
is given here. Its timing, power and drop come from its routed database and are
kept in the run record "Speed grade closure".

Views
-----

``make handoff`` also writes the grade's views, from its routed database in
``build/grade/flow``, to ``build/handoff/liq_1ghz``, and
``make handoff-liq_1ghz`` writes them alone. The folder holds the same files as
the released blocks' folders (see Hand-off views) for the same cell ``liq``, so
the top takes the grade by reading that folder. The constraints
(``liq_func.sdc``, ``liq_shift.sdc``) are written at the grade's period, and the
views are written again when the grade's design description changes.

``make handoff-check-grade`` holds the grade's views to the frozen block's. The
abstract need not equal the frozen one, because the grade is routed again, but
it must have the same outline (the six edges of the L and the same blockage on
every layer), every signal pin on the same edge with the same layer and size,
the same order of pins along each edge, and the same supply shapes. The grade's
arcs are held to the grade's budgets and the frozen arcs to their own, at SS, TT
and FF, with the same arc checks as for the late change, and the clock periods
written in each folder's ``liq_func.sdc`` must match its limits. The check
writes every arc's value and slack to
``build/handoff/liq_1ghz/handoff_check.txt``.

Pin moves of the speed grade
----------------------------

No pin of the grade moves. Every pin keeps the position that it has in the
frozen block, so the top needs no change at the block's edges. A pin that has
to move along its edge would be listed here in a table with the columns pin,
move (um) and reason, where the move gives the shift in x and in y. The drop-in
check passes a moved pin only with its row and exactly that move, and it fails
on a row whose pin has not moved, so with no table here every moved pin fails.

Low-power grade
===============

The low-power grade ``liq_1ghz_lp`` is the speed grade with clock gates on each
entry of the queue, which bring its logic power down. It drops in as the speed
grade does. The cell is ``liq``, the outline is the same L in the 161.46 um
square, and every pin is on the same edge and layer, in the same order. The
clocks, the budgets at 1 GHz and the macro power assumption are those of the
speed grade's section, and its ports behave as the late change's do, cycle for
cycle. The gates and the sizes behind them are derived in the specification
(section Low-power grade).

Clocks and scan
---------------

The registers behind the entry gates take their clock through two gates in
series, their bank's gate and then their entry's gate. The replay delay
counters take it through one. The clock tree is built through the gates, and
the views' clock insertion and mean clock arrival already include them, so the
top needs nothing more for them. ``scan_en`` is the test enable of all 172
gates, and the eight scan chains are as in the released blocks.

Power
-----

The grade's logic power is the sign-off's figure, the sum of sequential, clock
network and combinational power on the workload at TT, and its limit is
14.8 mW, against 16.42 mW for the speed grade at release 1.3. The macros are
counted as for the speed grade. The measured figures are kept in the run record
"Power recovery". The static IR drop within the block is held to the same 2%
per rail from the M9 supply pins, and the sign-off's figure is in the run table.

Views
-----

``make handoff-liq_1ghz_lp`` writes the grade's views, from its routed database
in ``build/grade_lp/flow``, to ``build/handoff/liq_1ghz_lp``, and
``make handoff`` writes them with the others. The folder holds the same files
for the same cell ``liq`` as the other folders (see Hand-off views), with the
constraints at the grade's period.

``make handoff-check-lp`` holds these views to the frozen block's abstract and
to the grade's own budgets, in the same way as ``make handoff-check-grade``
does for the speed grade, and writes every arc's value and slack to
``build/handoff/liq_1ghz_lp/handoff_check.txt``. It reads the same moved pins
as that check (section Pin moves of the speed grade), which lists none, so a
moved pin of this grade fails too. ``make pin-access-liq_1ghz_lp`` routes to
every signal pin of its abstract.

Area recovery
=============

``liq_dense`` is the late change's function with the entry gates at 850 MHz in
a smaller L, for a die that carries many of these blocks. The cell is ``liq``,
the ports, clocks, budgets, macro power assumption and scan chains are those of
``liq``, and its ports behave as the low-power grade's do, cycle for cycle, at
the released clock. The outline and its derivation are in the specification
(section Area recovery).

Outline
-------

The abstract is a 155.52 um square, against 161.46 um, less the same 80.73 um
notch at the south-west. The integer scheduler sees no change: the notch edges
and every pin on them, with their channels, are those of the released
abstract. The north edge moves down and the east edge moves west by 5.94 um, so
the dispatch neighbour to the north and the address-pipe neighbour to the east
move their abutting edges in by that much. The block still routes signals on
M1 to M7 and carries the core grid on M8 and M9.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - edge
     - released
     - ``liq_dense``
   * - north, y
     - 161.46 um
     - 155.52 um
   * - east, x
     - 161.46 um
     - 155.52 um
   * - south, the east leg's foot
     - x from 80.73 to 161.46 um
     - x from 80.73 to 155.52 um
   * - notch edges
     - y = 80.73 um for x up to 80.73 um, x = 80.73 um for y up to 80.73 um
     - the same

Pin places
----------

Every pin keeps its edge, layer, size and order. The north pins keep their x
places on the new north edge, and the east pins their y places on the new east
edge, since all of them lie within the shorter edges. The dispatch neighbour
meets ``dsp_data`` from x = 36.012 to 151.308 um, ``dsp_credit`` from 72.588 to
116.46 um, ``st_resolved`` from 86.604 to 87.852 um and ``flush`` from 87.948 to
88.716 um, on M5 at y = 155.478 um. The address pipes meet ``iss_data`` from y =
81.036 to 105.42 um and ``oc_data`` from 102.732 to 109.356 um, on M4 at x =
155.478 um, each pin at the place that it had on the released east edge. Thirty
south pins that lay beyond the shorter south edge, ``s_axi_wdata[6]`` to
``[9]`` and ``[14]`` to ``[31]`` and ``scan_in[0]`` to ``[7]``, move west by
5.952 um, the cut in whole M5 tracks, to x = 150.636 to 153.420 um. The other
97 south pins stay where they were.

Views
-----

``make handoff-liq_dense`` writes the block's views from its routed database
in ``build/dense/flow`` to ``build/handoff/liq_dense``, with the same files as
the other folders (see Hand-off views), and ``make handoff`` writes them with
the others. ``make handoff-check-dense`` holds them to the frozen block's
abstract with the north and east edges moved in by the cut, as above, and to
the released budgets, and writes every arc's value and slack to
``build/handoff/liq_dense/handoff_check.txt``. ``make pin-access-liq_dense``
routes to every signal pin of its abstract. Power and static IR drop are held
to the released limits, and the sign-off's figures are in the run table.
