AXI reset response, macro check derate and scan enable timing
=============================================================

Three faults went into one repair and one layout pass of the four released blocks. The register block held
BVALID and RVALID high for a whole ``axi_clk`` cycle after the edge that sampled ``axi_rst_n`` low. The
constraints derated the register-file macros' delays but not their setup and hold times. And ``scan_en`` was held
by case analysis in both signed-off modes, so its budget was timed in none.

The mends
---------

``rtl/liq_regs.sv`` cleared ``s_axi_bvalid`` and ``s_axi_rvalid`` on ``axi_reset``, the registered sample of
``axi_rst_n``, one edge after the sampling edge. They now also clear on ``axi_rst_n`` itself. The testbench's new
rule (no BVALID or RVALID in a cycle after an edge that sampled ``axi_rst_n`` low) failed its ``reset_axi`` run
on the previous sources and passes on the mended ones, with the other eleven runs::

    ERROR cycle 591 (694.428 ns): BVALID or RVALID after an edge that sampled axi_rst_n low
    BENCH FAIL

``set_timing_derate -cell_delay`` scales delay arcs only, so every macro pin was checked against the view's 50 ps
of setup. The constraints now add ``-cell_check`` derates, late 1.10 and early 1.10: an early check derate scales
the hold time, so it is raised to keep the allowance on hold too (55 ps each, seen in a small timing session of a
flop driving a macro pin, where early 0.90 gave 45 ps of hold).

Mode ``func`` now leaves ``scan_en`` free under its budget of half the ``clk`` period, single cycle, and the layout
flow uses ``func``, so the former layout mode with its multicycle pair is gone. Sign-off's ``sdc`` group then
failed on the limits, which give ``scan_en`` no port budget::

    fail input_delay/func: scan_en: no [[timing.port]] gives input_ns (the SDC has [0, 0.588] ns against the mean clock arrival at SS)

so each configuration adds the specification's 50% for it, and the group passes (21 of 21 on ``liq``). The timing
models, written in ``func``, now hold ``scan_en`` arcs to ``clk`` and ``axi_clk``, and the drop-in checks hold
them to the written constraints' budget.

The placed-design check gained two sections, which failed on the previous constraints and pass on these:

================================================ ========================= =========================
``make placed-check`` on the frozen placement    previous constraints      these constraints
================================================ ========================= =========================
test enables timed from ``scan_en`` in ``func``   0 of 6,188 (FAIL)         6,188 of 6,188
macro setup and hold time (view 50.0 ps)          50.0 and 50.0 ps (FAIL)   55.0 and 55.0 ps
================================================ ========================= =========================

The new layouts
---------------

Synthesis spreads a small RTL change across the whole netlist. The frozen block came out at 50,430 cells against
51,530, with the estimate's worst slack at -123.0 ps against -11.5 ps, on the kill count into the event counters
(50,395 cells with the previous constraints, so the RTL made the difference). Every block was therefore laid out
again from its synthesis, and the late change applied again as an ECO on the new frozen database.

==================== ================================================= ==================================
block                first layout on the repaired sources              what followed
==================== ================================================= ==================================
``liq``              sign-off setup +17.7 ps, hold +16.4 ps            kept
``liq_eco``          853 changed instances (837 added, 16 hold         the route closed near its markers;
                     buffers removed); 27 router markers, sign-off     ``[frozen]`` lists the 16 removed
                     failed routing, LVS (13 shorts) and slew          buffers
``liq_1ghz``         sign-off slack passed; drop-in check failed by    synthesis for the routed repair's
                     up to 5.5 ps (``oc_data[59]`` setup at SS)        allowance
``liq_1ghz_lp``      sign-off setup -0.9 ps (``oc_data[25]`` to pick   synthesis for its 50 ps
                     row 29's issued bit); drop-in check failed by     allowance
                     up to 10.1 ps
``liq_dense``        router left 1,202 markers, 1,178 after the        left out of this pass
                     routed repair; sign-off setup -59.9 ps
==================== ================================================= ==================================

The speed grades
~~~~~~~~~~~~~~~~

Both grades' worst paths and arcs run from the outcome inputs to the pick rows' issued bits and the entries'
ready bits. The drop-in check counts the budget's driver into every input arc in full, so the routed repair holds
the inputs 40 ps beyond their budgets, and the low-power grade holds them 50 ps beyond from placement on. To see
whether the new scan enable timing or the new netlist had cost the margin, the low-power grade was laid out once
with the previous constraints: its routed repair ended 3.3 ps worse (-42.3 against -39.0 ps at its allowance),
and with ``scan_en`` unbuffered, so the netlist set it. Two trials for each grade, from the same first stage:

==================================================== ============================ ============================
trial                                                speed grade ``liq_1ghz``      low-power grade
==================================================== ============================ ============================
as released (repair's end against the allowance)      -28.7 ps                     -39.0 ps
allowance 60 ps from placement, 50 ps at the repair   not run                      -52.7 ps, hold 4.2 ps
routed repair at ``-area_per_period`` 30              not run                      -37.4 ps
synthesis with the inputs 40 (50) ps beyond budget    -17.0 ps, finish +20.1 ps     -23.6 ps
tree skew bound 60 ps                                 -25.1 ps                     -18.2 ps, sign-off +8.2 ps
both                                                  -13.3 ps                     not run
==================================================== ============================ ============================

The speed grade keeps the skew bound and takes synthesis with its routed repair's 40 ps, since the layout only
sizes and buffers the cones that synthesis builds. Its views then passed the drop-in check with 8.5 ps to spare
(``oc_data[60]``). The low-power grade first took the skew bound of 60 ps: its pick rows' registers had their
clock up to 35 ps before the mean arrival from which the input budgets count (1,204.1 ps at row 29's issued bit
against 1,239.0 ps at the reference register), and a looser bound lets the tree builder clock them later. That
layout passed sign-off in a record run (+8.2 ps setup, +19.1 ps hold), but its views failed the drop-in check
on two outcome arcs by up to 2.2 ps (``oc_data[59]``), and 0.9 ps with its routed repair at 50 ps. Synthesis
with its own 50 ps allowance passed the check with 8.3 ps (``oc_data[43]``), and both changes together with
10.6 ps but with 5.0 ps of hold in the layout tool's view, so the grade takes synthesis with its allowance
alone. Each kept layout was rebuilt by make and repeated its trial's database bit for bit.

The late change
~~~~~~~~~~~~~~~

The change's incremental route on the new frozen database left 54 markers, shorts on M3 to M7 among the change's
nets and frozen nets between about (80, 75) and (95, 82) um, beside the notch pins at the inner corner, and 27
after the routed repair. Sign-off then failed routing, LVS (13 shorts) and slew (9 pins). Two more router calls
left 30, and ripping up the 39 nets at the markers left 33. Routing the whole block again on the kept placement
closed the route (7 markers, 0 after the repair, 869 changed instances), but the drop-in check failed with
``oc_data[56]`` setup 14.6 ps over its budget at SS, and five more input arcs over theirs (frozen block +9.9 ps
at ``oc_data[9]``). Routing again only the 14,528 nets whose wires reach into the markers' box, widened by 8 um,
left 52 markers, so the stage keeps the whole-block route. The record run of that layout (``6bc9dae``) passed
every sign-off group but ``faults`` (setup +2.1 ps at SS, hold +16.6 ps at FF, LVS and routing clean), whose two
drop-in faults could not be seen to fail while the check fails without them.

The miss came from wires, not cells. The worst arc runs from ``oc_data[56]`` through the issue stage and bank 3's
entries to pick row 47's issued bit, and every cell on it is the frozen one; the net from bank 3's ``_7657_`` to
the row's ``_148_`` had 83 um of wire in the frozen route and 155 um in the whole-block route (16.0 against
30.4 fF, 70.7 against 85.2 ps at SS). Of the 60,673 nets in both databases, 154 grew by over 30% and 20 um, and
the total grew by 1.5%. The constraints, which put no driver before the port, kept 3.5 ps on that path where the
views missed by 14.6 ps, so the budget's driver is worth about 18 ps on it.

The change's routed repair (``d8cb2bd``) therefore holds every input to its budget plus 25 ps, through the
constraints' ``LIQ_INPUT_ALLOWANCE``, and routes every round that gains, which lets it shorten late nets that go
round; the frozen cells stay held, so it may only add buffers and route again. It went from -25.8 ps to +0.7 ps
against the allowance in seven rounds and left one router marker, which one more router pass over the routed
block cleared. Counts and figures of the development build:

================================================ ========================= =========================
``liq_eco``                                      whole-block route          with the repair's allowance
                                                 (``6bc9dae``)              (``d8cb2bd``)
================================================ ========================= =========================
changed instances (added, removed)               869 (853, 16)             922 (906, 16)
router markers after the repair                  0                         0 (1 before the extra pass)
drop-in check, least input arc slack at SS       -14.6 ps (FAIL)           +9.5 ps at ``dsp_data[63]``
``oc_data[56]`` setup arc slack at SS            -14.6 ps                  +16.4 ps
sign-off setup at SS, hold at FF                 +2.1 ps, +16.6 ps         +11.8 ps, +16.6 ps
sign-off verdict (record run)                    FAIL (faults)             SIGNOFF PASS
================================================ ========================= =========================

The frozen block's views keep 13.4 ps at ``dsp_data[63]``. The extra router pass and the allowance were first
tried on a copy of the stage, which gave the same counts and slacks as the development build.

Records
-------

The record runs' lines are in ``repair_record_signoff.txt``: ``liq`` and ``liq_1ghz`` at ``d0cf8db``,
``liq_1ghz_lp`` at ``1bfb145`` and ``liq_eco`` at ``d8cb2bd``, whose databases the last of these builds unchanged.
All four ended in SIGNOFF PASS, and all our own checks of the four passed.
No clean-checkout release of the pass was run. The DRC deck ran on the sign-off's own seed only, and the 16 seeds
of the earlier databases were not run again.

The dense block
~~~~~~~~~~~~~~~

The dense block's layout no longer routes on the repaired sources. Global routing found 16 to 23% of the die over
its tracks, up to 140% near (27.4, 90.1) um and 128% near (123.1, 71.8) um, the router left 1,202 markers
(408 shorts, 473 end-of-line keep-outs), and the finish stage had no parasitics to extract. Sign-off's slack group,
on its own extraction, read -59.9 ps from pick row 51 to the issue unit's base tag register, through a weak cell
that drives 24 fF. Its floorplan is not part of this pass, so ``make signoff`` leaves it out and ``make
dense-signoff`` builds and signs it off alone.
