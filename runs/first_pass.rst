First pass to GDS and sign-off
==============================

This is the first complete pass of the block at 14 entries per bank, from synthesis through the whole layout flow
to a GDS and one full sign-off run. The layout is far from clean, and the point of the pass was to see every
check run on a real database and to list what fails.

What ran
--------

Synthesis at 14 entries gave 48,611 cells (48,253 without buffers and ties), 6,184 registers and 20 macros, with
an estimated 2 ps to spare at 1,176 ps. The layout flow then ran from the floorplan to fill on 8 threads in 16 to
19 minutes, of which detailed routing took 12 to 15. Detailed routing stops after 12 rounds, so a congested
layout still ends in a database. The finish stage used to stop when extraction refused the shorts left by the
router, so no GDS was built. It now writes the database, the DEF and the netlist first and goes on without a SPEF
when extraction fails, since sign-off extracts its own parasitics. The GDS merge keeps the register-file macros as
empty black boxes.

The layout was built twice from the same RTL. The synthesized netlist was rewritten by a second synthesis after
the testbench files in ``design.json`` changed, and the flow's content stamps reran every stage. The netlists are
equal (sign-off's ``equiv`` passed on both layouts), and placement came out the same, but the tree, the repairs
and the routing differed. The figures below describe layout B unless A is named. Both have since been replaced
in the build tree by the picker array layout.

================================ ============== ============== ==============
Figure                           16 entries     Layout A       Layout B
================================ ============== ============== ==============
WNS at global route (flow)       -88 ps         -64 ps         -8.2 ps
TNS at global route (flow)       -6,182 ps      -1,449 ps      -24.6 ps
Global route overflow            4,911          23,315         5,460
Router violations left           40,560         35,567         23,796
Setup WNS, func SS (sign-off)    not run        -6.4 ps        -3.9 ps
Hold WNS, FF (sign-off)          not run        +3.0 ps        -2.6 ps
DRC markers (sign-off)           not run        13,849         13,164
LVS shorts (sign-off)            not run        455            292
================================ ============== ============== ==============

Sign-off
--------

``signoff run signoff/liq.toml -j 8`` took 36 minutes and ended in SIGNOFF FAIL. The function, size, equivalence,
structure, crossings, placement, macros, grid, corners, parasitics, constraint and exception checks pass. The
structure check needed four ``[[allow]]`` entries for the reserved dispatch bit, the ignored address bits 1:0,
the write data above bit 5 and the constant OKAY responses. An early bench held ``scan_out`` low, which stopped
every final-netlist run of layout A at cycle 13; the bench of layout B's run no longer checks it, and every gatesim
run and the power run pass there. The failing items of layout B are::

    FAIL  slack   setup/func/SS: -0.003863 ns, u_regs.clear_request$_SDFF_PP0_/QN to u_regs.count[191]$_SDFF_PP0_/D
                  hold/func/FF: -0.002572 ns, bank[0].u_entries.entry[6].ready_q$_DFF_P_/QN to
                  bank[0].u_entries.entry[4].base_tag_q[6]$_DFFE_PP_/SI
    OPEN  ir      drop/VDD: 4.4943 % (at most 2); drop/VSS: 5.1459 % (at most 2), at the payload macros
    OPEN  routing shorts: 8087 shorts; router_violations 27638
    OPEN  drc     rule/V6.S.1-2-3: 12067 of 'Min. spacing between V6 : 45nm'; 13164 markers in 9 rules
    OPEN  lvs     shorts: 292 shorts
    OPEN  clocks  slew/func/TT: 77.524 ps (at most 60); 140 of 6184 pins over
    OPEN  electrical slew/func/SS: 372 pins over; port_buffers: 136 ports meet logic with no buffer
    OPEN  rtl     registers: 1950 of 6087 registers' next states differ from the RTL

Every open item stands in ``signoff/pending`` with its figure. The ``rtl`` failure is a numbering mismatch:
``u_dispatch.word_q`` is declared ``[62:1]``, the netlist names its bits 1 to 62 and the check's reading of the
RTL names them 0 to 61, so each bit is paired with its neighbour. The equivalence checker proved layout A's final
netlist equal to the RTL (``make equiv EQUIV_NETLIST=build/flow/final.v``, exit 0).

Our own checks
--------------

``make scan-shift`` flushes a pseudo-random pattern through all eight chains of the final netlist with scan enable
high and both clocks at 10 ns, and every chain returns it after its length (six of 876, one of 873 and the
``axi_clk`` chain of 55), inverted where the length is odd. With the scan input of one flop of chain 1 tied low
in a copy of the netlist, the same target failed on that chain (432 of 893 bits wrong).

``make clock-report`` gives the insertion delay and skew at the port registers from the routed database. On
layout A, whose route does not extract, it fell back on placement estimates: at SS ``clk`` reached its 1,080 port
registers between 242 and 272 ps (skew 30 ps, at most 18 ps from the mean of all its registers), and ``axi_clk``
its 55 registers between 57 and 59 ps. Sign-off, with extracted parasitics on layout B, gives a mean ``clk``
arrival of 241 ps at SS and 155 ps at FF, 53 and 33 ps for ``axi_clk``, a skew of 37 ps and at most 17 ps between
a port register and the mean.

The floorplan check fails on utilization, 44.5% over the L at placement (NW 43.3%, NE 44.7%, SE 45.5%) against a
floor of 45%, because the outline was sized for 16 entries per bank (the outline has since been re-derived for 14).
The final layout has 13.5% SLVT cells, within the 32% limit.

Next
----

Routing congestion at the inner corner of the L and along the predictor columns is the main fault, and it drives
the shorts, most DRC markers and the LVS shorts. The picker is being restructured for routability, and the die
can shrink with the smaller netlist. The core grid's stacked vias from M2 to M7 need a cut pitch on V6, which
removes 12,067 of the DRC markers. The flow needs port buffers. The ``axi_clk`` tree is 53 ps deep against 241 ps
for ``clk``, so hold repair pads the crossings and costs setup on them; the two trees should be balanced. The IR
drop includes 94 mW that the kit's register-file Liberty adds to the specification's 34 mW of macro power, so the
drop is an estimate until the macros get a view whose power is the specification's. Power and timing through
the macros rest on typical-only views and are estimates. The DRC deck ran on 65 of the 324 windows, and no
figure has been recorded in ``runs/signoff.csv`` yet.
