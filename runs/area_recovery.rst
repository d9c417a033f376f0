=============================
Area recovery: liq_dense runs
=============================

``liq_dense`` is the late change's function with the entry gates (``eco/way_replay.patch`` and then
``grade_lp/entry_gates.patch``) at 850 MHz, in a box of 155.52 um with the released 80.73 um notch. These are
the runs that chose its floorplan, and the figures of the one that was kept, against ``liq_eco``, the same
function less the gates in the released outline.

Size
----

Synthesis of the gated sources at 1.176 ns (``make dense-synth``) gave 49,235 cells, 48,855 without buffers and
ties, and 6,561 um2 of logic, against 51,510 cells and 6,695 um2 for the frozen block. By unit, from
``scripts/unit_area.py build/dense/synth/liq.v`` with the kit's cell LEFs:

============ ======= ========= =======
unit         cells   area um2  share
============ ======= ========= =======
u_picker     20,798  2,698.3   41.1%
u_issue      5,392   799.2     12.2%
bank[0..3]   16,833  2,259.8   34.4%
u_dispatch   3,679   483.2     7.4%
u_regs       1,598   214.3     3.3%
u_payload    423     54.3      0.8%
u_predictor  259     35.9      0.5%
top          253     16.5      0.3%
============ ======= ========= =======

The released placement held 7,690 um2 of cells in 15,430 um2 of free core (49.8%). The box at the cap leaves
13,576 um2 of free core in its L (17,002 um2 of core less 3,426 um2 of macros and halos). The placed cells of
this netlist, 7,524 um2 in the end, fill 55.4% of it. At the released check's ceiling of 56% over the L, a box
of 155.25 um would just hold them, one row less, with the north-east quadrant already at 60%, so the runs
started at the cap.

Floorplans tried
----------------

Every trial has the released notch, pins, macro groups, tree, grid and repair, the payload group spread
across the narrower leg (pipe 0 4.32 um off the notch edge, channels of 22 um), and the ten-row stripes at 0.65.
The settings of each are kept in ``runs/area_recovery/trial_N.tcl`` and were read in place of
``dense/settings.tcl``; the kept floorplan, trial 6, is ``dense/settings.tcl`` itself. Each ran at 8 threads
in a folder of its own. "Over" is the congestion report after the repair at global routing, drawn by
``scripts/congestion_map.py`` in ``runs/area_recovery/congestion_trial_N.png``: gcell edges over the adjusted
capacity and the tracks by which they are over. "Short" counts the edges that have no free track left, the
router's overflow. Setup is the layout tool's at SS with the repair margins in, at global routing and after the
routed repair.

===== ============================================ ============== ======= ========= ================ =========
trial array (stripes) and regions                  over (edges /  short   setup at  markers routed / setup
                                                   tracks)                global ps after repair     final ps
===== ============================================ ============== ======= ========= ================ =========
1     24 + 24 from the corner, 8 at the north edge 2,875 / 4,264  0       +14.0     394 / 15         -2.1
      over banks 0 and 1 at 0.58
2     19, 19, 18 side by side at the corner, banks 11,924 /       30      -131.9    not routed
      0 and 1 in the freed height at the north     25,982
      edge, register region
3     as 1, the short column 10 stripes            2,724 / 4,287  0       +12.7     703 / 0          +7.4
      (y 122.6 to 149.6), banks 0 and 1 at 0.65
4     as 3, the two columns against the short one  3,299 / 4,980  0       -53.4     not routed
      at the corner, register region
5     as 4, every column at the north edge         3,327 / 5,453  0       -8.0      888 / 131        +9.9
6     as 1, the short column level with the top of 2,290 / 2,358  0       +2.0      343 / 0          +6.9
      the others, register region
7     as 6, the east columns 10.8 um off the       6,580 /        44      -83.9     3,584 / 2,852    +6.0
      corner
===== ============================================ ============== ======= ========= ================ =========

For comparison, the frozen block's layout (``liq``, whose database ``liq_eco`` was made from) had 1,253 edges
over by 1,533 tracks in the same report, none short.

Utilization by the floorplan check, in percent of the free core:

===== ===== ===== ===== =====
trial NW    NE    SE    L
===== ===== ===== ===== =====
1     53.1  60.2  51.8  55.5
2     54.3  59.2  52.5  55.7
3     53.0  60.3  51.8  55.5
4     50.4  59.3  56.2  55.5
5     55.2  57.6  53.1  55.5
6     48.6  60.4  56.5  55.4
7     55.1  57.7  53.7  55.7
===== ===== ===== ===== =====

Cause and fix
-------------

The payload group as released leaves 13.66 um between the notch edge and pipe 0, too little for tapped rows,
and the released rule for the east bank region then fails in the flow: ``the east bank region holds 1709 um2,
under the 2108 um2 that its banks need``, and at a region density of 0.72 global placement stops with
GPL-0301. Spreading the group to a 4.32 um strip for the notch pins' wires and two channels of 22 um gives every
row beside a macro at least 14.5 um, and banks 2 and 3 take the lower part of both channels and the south strip.

The first trial kept the released array's two columns, 24 stripes each (64.8 um, which the 72.63 um core of
the north leg holds), and put the other 8 stripes in a short column at the north edge beside the inner corner,
above banks 0 and 1. The map showed a band of congestion from the north edge down to the inner corner at x = 58
to 103 um, and detailed routing left its markers where the short column met the first east column (x = 80 to
100 um, y = 120 to 150 um). Every request net must reach every column, so all 448 of them cross into the short
column, and in trial 1 the two shared only 16.5 um of height. The released array's count of sideways wires per
stripe is under ``Picker array`` below. The routed repair left 15 markers and -2.1 ps on ``rst_n`` into the
register block, whose cells the placer had split between the payload channels and the north-east corner. Its
other 56 markers of the first route stood on south pins moved west by 5.94 um, which is not a whole number of M5
tracks. The pin copy now moves them by whole tracks (5.952 um).

Trial 2 took the plan's three columns of 19, 19 and 18 stripes side by side. The 19-stripe column left too
little of the north-west quadrant for banks 0 and 1, which went to the freed height at the north edge, and the
issue unit filled the corner between the columns: 30 gcell edges short, -131.9 ps. Trials 3 to 5 kept trial 1's
plan and varied the short column and where the east columns stand. Abutting the columns (4, 5) cleared the
crossing but pushed the issue unit to the east edge and into the payload channels, and the inner corner then
carried the traffic between the legs with no room beside the array (888 markers in trial 5). A longer short
column over denser banks (3) routed, but with 703 markers after the first route.

Trial 6 lowers the short column so that its top is level with the east columns' (y = 127.71 to 149.31 um),
which makes every stripe of it cross into the first east column over its full height, and gives the register
block a region of 410 um2 in the south strip over its AXI pins, where banks 2 and 3 then take both ends of that
strip. It had the least congestion of all (2,290 edges, none short), routed with 343 markers and ended with none
and +6.9 ps after the routed repair. Trial 7 moved the east columns 2.7 um further from the corner on the same
plan. Its placement put the dispatch logic west of the predictor columns, and global routing was already short
on 44 edges over the predictor's east column. It was routed before that report had been read, and left 2,852
markers. Trial 6 was kept. Its database repeats bit for bit from ``dense/settings.tcl`` at 8 threads
(``9c527f1e...`` for ``12_finish.odb``, in the trial's folder and in ``build/dense/flow``).

Picker array
------------

``scripts/stripe_cut.py`` counts, for every stripe and every vertical cut through its column 0.27 um apart, the
nets that have pins inside the stripe on both sides of the cut. On the placed DEF the busiest cut of trial 6 is
55 nets in one 2.7 um stripe (at x = 98.28 um, 20.4 nets per um), and of the released array 62. At nine rows of
0.72 the same cells would put the 55 nets into 2.43 um (22.6 per um), with 67, 50 and 37 tracks of M2, M4 and
M6 against 75, 56 and 42 at ten rows. Ten rows kept the released array's headroom and routed, so nine rows
were not tried.

Floorplan check on the released payload group
---------------------------------------------

The floorplan check bounds every region (see the specification, section Area recovery). On a placement with the
released payload group (trial 1's array, the released channels of 16.74 um, and the east bank boxes of the kept
floorplan, since the released region rule does not place, as above), ``make floorplan-check`` with the block's
settings and bounds gave::

    FAIL utilization: region channel_1 at 66.9%, outside 40 to 65%
    FAIL utilization: region channel_2 at 69.4%, outside 40 to 65%
    FAIL utilization: region south_strip at 69.2%, outside 40 to 65%
    FAIL macros: 13.66 um of core west of the keep-out at (95.47 61.75), too wide for a strip of wires and too narrow for rows
    (three more lines for the other macros of pipe 0)
    floorplan check: 7 faults

On the kept floorplan the same check passed, with channel 1 at 64.3%, channel 2 at 61.5%, the south strip at
50.3% and the notch strip empty.

The kept layout against liq_eco
-------------------------------

The ``liq_dense`` column is the record run at commit ``3a70cf0`` (``signoff run
signoff/liq_dense.toml --record -j 5``, SIGNOFF PASS, ``runs/dense_record_signoff.txt``) and our own checks on
it. The ``liq_eco`` column is release 1.4 (the same database since release 1.0), with its logic power from
``signoff run signoff/liq_eco.toml --only power`` on that database and its overflow from the frozen layout it was
made from. Power by group is split by ``scripts/power_units.py``.

=============================== ======================================= =======================================
figure                          ``liq_dense``                           ``liq_eco``
=============================== ======================================= =======================================
box and L                       24,186 um2, L 17,669 um2                26,069 um2, L 19,552 um2
cells                           49,235 synthesized, 58,455 routed       50,897 synthesized (ungated), 60,532
                                without fill and taps                   routed without fill and taps
cell area (sign-off)            7,909.6 um2                             8,032.4 um2
utilization, placed             55.4% (NW 48.6, NE 60.4, SE 56.5)       52.7% (NW 46.1, NE 57.7, SE 53.1)
global-routing congestion       2,290 edges over by 2,358 tracks,       1,253 edges over by 1,533 tracks,
                                none short                              none short
setup at SS, func               +21.3 ps (``u_regs.clear_index`` to a   +24.0 ps
                                counter, ``axi_clk`` to ``clk``)
setup at TT and FF, func        +160.8 ps and +226.0 ps (``oc_data``    
                                to a pick row)
setup at SS, shift              +4.49 ns                                +4.48 ns
hold at FF                      +17.4 ps (``oc_data[20]``), SS +46.3,   +16.4 ps, SS +45.4, TT +28.8
                                TT +29.6
TNS                             0                                       0
SLVT                            5.33% routed                            9.94% at the change's placement
clock at the port registers     clk 248.5 ps mean at SS, within 6.4 ps  clk 202 ps, within 11.1 ps
                                of it (skew 12.2 ps); axi_clk 231.2 ps
IR drop                         VDD 1.21%, VSS 1.66% (payload pipe 2)   VDD 1.21%, VSS 1.63%
power at TT on the workload     140.3 mW, 128.1 of it macros            141.9 mW
logic power                     12.20 mW (5.07 sequential, 3.38 clock   13.84 mW (6.36, 3.65, 3.84)
                                network, 3.75 combinational)
wire length                     699,605 um                              731,372 um
router violations, DRC, LVS     0; 0 judged markers; 0 shorts, 0 opens  0; 0; 0, 0
=============================== ======================================= =======================================

The entry gates take 1.3 mW of sequential power off, as in the low-power grade, and the smaller L takes 4% of
the wire. Setup at SS is set by an ``axi_clk`` counter clear, as in the released blocks. The worst path of each
class at SS on sign-off's extraction, without OCV, by ``scripts/path_classes.tcl`` in the layout tool and
``scripts/path_classes.py``:

=================== ======== =====================================================
class               ps       endpoint
=================== ======== =====================================================
``alu_tag``         +20.2    ``bank[3]`` entry 0 ready
``oc_data``         +36.3    ``bank[2]`` entry 5 valid
``dsp_data``        +32.5    dispatch bank 2 credit backlog
``flush``, stores   +38.8    ``bank[0]`` entry 9 store wait
``spec_tag`` out    +253.3   ``spec_tag[25]``
``iss_data`` out    +288.2   ``iss_data[210]``
``dsp_credit`` out  +163.1   ``dsp_credit[3]``
pick loop           +43.2    ``u_picker`` row 4 pick
issue unit          +49.2    pipe 0 live
``axi_clk`` to clk  +21.1    counter 63
=================== ======== =====================================================

The ALU tag cone into banks 2 and 3, which now sit in the payload channels, and the outcome cone into the
entries are the tightest port classes.

Not run
-------

Trials 2 and 4 were not routed, since their global routing had already ruled them out. Nine-row stripes were
not tried. No floorplan smaller than the cap was tried, since the cap was met. The released payload group's
floorplan for the check's fault used the kept floorplan's east bank boxes, because the released rule for that
region does not place.
