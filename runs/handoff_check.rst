Hand-off views and their drop-in check
======================================

The late change must drop into the core top in place of the frozen block with no change to its neighbours. We
hold that with ``make handoff-check``, which compares the late change's hand-off views with the frozen block's.
It fails on any difference between the two abstracts (size, origin and class, every pin's direction, use, layer
and shapes, and every blockage), on an arc of a frozen timing model that the late change's model lacks (same
pin, kind and related clock), and on an arc of either model that breaks its port budget from
``signoff/liq.limits.toml`` at SS, TT or FF. It also fails where an input pin would load the budget's driver
beyond its limit or an output could not drive the budget's load. Each arc is read at the budget's driver
(``BUFx4_ASAP7_75t_R`` from the kit's Liberty of the same corner) and 4 fF load, with the clock pin at rest, and
counted from the mean clock arrival that the same session wrote beside the model.

Views of the frozen block
-------------------------

``make handoff-liq`` (commit ``9143fd4``) ran on the routed database of the full pass (commit ``9ba4d9b``) into
a scratch build, with the layout tool at 4 threads and three sessions at a time. All views took 58 s.

======================================= =============== ==============================================
View                                    Size            Session
======================================= =============== ==============================================
``liq.gds``                             127.7 MB        copy of the flow's GDS
``liq.lef``                             127 kB          abstract, 2 s (with the netlist)
``liq.v``                               16.7 MB         abstract, 2 s
``liq_slow.lib`` and so on              1.95 to 2.03 MB one per corner, 40 s each with the extraction
``liq_slow.spef`` and so on             136.4 MB        one per corner, with the model
``liq_slow_clocks.txt`` and so on       26 B            one per corner, with the model
``liq_func.sdc``, ``liq_shift.sdc``     338 kB          one per mode, 13 s each
======================================= =============== ==============================================

The fast model's clock to output of ``iss_data[3]`` is 227 ps against 434 ps at SS and 301 ps at TT, so no
model took another corner's delays. The mean clock arrival at the registers, with the clock pin at rest, was:

========= ========= ========= =========
Clock     SS        TT        FF
========= ========= ========= =========
clk       175.62    135.28    113.12
axi_clk   191.63    147.09    122.49
========= ========= ========= =========

The three SPEF files differ only in the last digits of a few coupling capacitances, which the extraction at 4
threads does not repeat exactly.

Results
-------

The frozen views against themselves pass, with 1,492 arcs at each corner and 784 pins with 841 shapes and
blockages on 20 layers in the abstract. The tightest budget slacks of the frozen models are:

====================== ========= ========= ========= =======================================
Arc                    SS        TT        FF        Port at SS
====================== ========= ========= ========= =======================================
input setup            6.8       153.7     224.5     ``alu_tag[2]``
input hold             94.1      62.0      42.8      ``rst_n`` (``s_axi_bready`` at FF)
output, late           139.6     265.8     338.9     ``scan_out[2]``
output, early          128.2     84.2      58.7      ``dsp_credit[0]`` (``iss_data[207]``)
clk minimum period     29.0      367.4     542.5
====================== ========= ========= ========= =======================================

Slacks are in ps. For example, the input setup slack of ``alu_tag[2]`` at SS is the period less the setup
uncertainty (1,141 ps) less the mean arrival (175.6 ps), the budget (530 ps), the driver's delay into the pin
(34.1 ps) and the arc's setup requirement for a falling input at the driver's transition (394.5 ps).

A copy of the frozen views with ``alu_tag[0]`` moved by one notch pin pitch (``tests/faults/move_pin.py``)
failed with exit code 1::

    abstract: 784 pins with 841 shapes, blockages on 20 layers; 1 differences
    FAIL abstract: pin alu_tag[0]: moved by (+0.384, +0.000) um, from M5 RECT 76.704 80.826 76.728 80.922 to
         M5 RECT 77.088 80.826 77.112 80.922
    handoff check: FAIL, 1 failures

A second copy, with the hold arc of ``alu_tag[5]`` taken out of the SS model and 300 ps added to the setup table
of ``oc_data[24]``, failed on both::

    FAIL slow: arc hold_rising of alu_tag[5] on clk missing from the late change's model
    FAIL slow: arc setup_rising of oc_data[24] on clk breaks its budget by 261.1 ps in the late change's model
         (value 550.6 ps, input 640 on clk)

The moved pin also stands as the fault ``moved_pin`` of the late change's sign-off configuration, which damages
the late change's abstract in the sign-off's copy of the build and runs the check there (see below).

Late change
-----------

The late change's routed database of 02:35 on 21 December (869 changed instances, ``12_finish.odb`` with
SHA-256 ``f1627895``) was copied into the scratch build, and ``make handoff-liq_eco`` wrote its views from the
copy in 59 s (the GDS 133.0 MB, each SPEF 140.1 MB and the netlist 16.9 MB, against 127.7, 136.4 and 16.7 MB
for the frozen block). ``make handoff-check`` then failed with exit code 1::

    abstract: 784 pins with 841 shapes, blockages on 20 layers; 0 differences
    slow: 1492 arcs; mean clock arrival moved axi_clk +0.1, clk +0.8 ps
    FAIL slow: arc setup_rising of alu_tag[2] on clk breaks its budget by 5.5 ps in the late change's model
         (value 405.9 ps, input 530 on clk)
    FAIL slow: arc minimum_period of clk on clk breaks its budget by 4.7 ps in the late change's model
         (value 1180.7 ps, period 1176)
    handoff check: FAIL, 2 failures

The two abstracts are equal byte for byte, and every arc of the frozen models is in the late change's with the
same kind and clock. The mean clock arrival moved by at most 0.8 ps. The tightest slacks are:

====================== ================= ================= =================
Arc                    SS                TT                FF
====================== ================= ================= =================
input setup            6.8 / -5.5        153.7 / 150.1     224.5 / 221.8
input hold             94.1 / 94.4       62.0 / 62.2       42.8 / 42.8
output, late           139.6 / 137.5     265.8 / 264.1     338.9 / 337.4
output, early          128.2 / 127.8     84.2 / 83.8       58.7 / 58.4
clk minimum period     29.0 / -4.7       367.4 / 334.1     542.5 / 527.6
====================== ================= ================= =================

Each cell gives the frozen and the late change's slack in ps. The change moved the setup slack of 135 input arcs
at SS by a picosecond or more, by -88.4 ps at worst, and the hold requirement of ``oc_data[16]``, which now
feeds the replayed way, rose from -30.2 to 79.1 ps (slack 132.5 ps). Both failures agree with the late change's
own final report from the same extraction, whose worst setup slack is -4.2 ps against +29.0 ps for the frozen
block. That database therefore does not yet drop in. We have not run sign-off on it, whose own parasitics gave
the frozen arcs up to 20 ps more setup slack at SS.

The fault ``moved_pin`` was run by the sign-off (``signoff run signoff/liq_eco.toml --only faults``) in a scratch
copy of the project whose build held the frozen views in both folders, so that the clean copy passes::

    PASS  faults       1 of 1 items passed, 11 s

With the late change's views above, the clean copy fails on the two arcs, so the fault item fails as well until
the late change meets its budgets. That scratch build was under 3 GB, so the fault's list of needed files was
not exercised.

Parasitics
----------

The views above rest on the layout tool's extraction. Sign-off extracts its own with the same rules in another
extractor, and on the frozen block ours gives 8.1% more net capacitance (155.1 pF against 143.5 pF). We wrote the
three models again from sign-off's SPEF of the full pass and ran the check against them. It passed, and the
budget slack of single arcs moved as follows (sign-off's parasitics less ours, in ps):

====================== ================ ================ ================
Arc                    SS               TT               FF
====================== ================ ================ ================
input setup            -8.4 to +20.0    -5.1 to +13.5    -4.0 to +9.9
input hold             -11.9 to +5.8    -7.5 to +4.8     -5.4 to +4.0
output, late           -1.6 to +15.5    -2.5 to +10.3    -2.8 to +7.3
output, early          -15.0 to +1.0    -10.0 to +1.9    -7.3 to +2.4
====================== ================ ================ ================

The layout tool's views were thus a little pessimistic on the setup side and up to 7.3 ps optimistic on the
hold side at FF. Since release 1.0 the views rest on sign-off's own extraction instead: ``make handoff`` runs the
sign-off's parasitics group of each block alone and copies its SPEF of each corner into the views, and the models
are written from it, so that they carry the timing that was signed off.

Corner order
------------

A view written with several corners loaded takes another corner's delays, and a fast model that carries the
slow clock to output hides hold misses at the top. Our views come from one session per corner, and since commit
``31e946b`` the check also holds that every output's clock to output and transition, and every clock pin's
insertion delay, rises from FF to TT to SS at each point of the slow table, and that the mean clock arrivals do
too. On the views of the development build, which are those of release 1.2 (same databases and sessions), the
three blocks passed with no point out of order::

    make handoff-check         corner order: frozen 45885 points; late change 45554 points, 0 out of order
    make handoff-check-grade   corner order: frozen 45885 points; speed grade 47864 points, 0 out of order

The fault ``slow_fast_view`` of ``signoff/liq_eco.toml`` gives the late change's fast model the slow model's
tables (``tests/faults/damage.py slow_delays``). ``signoff run signoff/liq_eco.toml --only faults -j 4`` then
passed 2 of 2 items, the new one with::

    pass slow_fast_view: the command exited with 2 and printed 'at fast, typical and slow in the late change views'

Run by hand on a copy of the same damage, the check failed on 45,552 of the late change's 45,554 points, for
example::

    FAIL order: cell_rise of max_clock_tree_path at axi_clk is 199.4, 154.3 and 199.4 ps at fast, typical and
         slow in the late change views (input_net_transition 20)

The two points left in order are the mean clock arrivals, which the damage leaves in their own file.

Not covered
-----------

The check compares the functional-mode models only, and neither the SDC, the netlist, the SPEF nor the GDS of
the two blocks. It takes the clock pins at rest, which leaves out the clock slew of the top's tree, and it
judges the arcs against the budgets, not against the top's actual neighbours. Whether the top's router reaches
the pins is a run of its own (``pin_access.rst``): it showed that the abstracts of release 1.1 hid the notch
pins under their blockage, and the abstracts now open a channel to each.

Speed grade
-----------

The 1 GHz grade ``liq_1ghz`` gets its views from ``make handoff-liq_1ghz``, the same sessions as the released
blocks on the database in ``build/grade/flow`` and the sign-off's parasitics from ``signoff/liq_1ghz.toml``, into
``build/handoff/liq_1ghz``. Every session reads the constraints with ``LIQ_CLK_PERIOD`` set to the grade's period
(1000 ps, from the grade's design description), and the views are made again when that description changes. The released blocks' view commands are unchanged: ``make -n -B`` prints the
same lines for both as before.

The grade does not have to equal the frozen abstract, since it is routed again. ``make handoff-check-grade``
holds it to the frozen outline (every layer's blockage covers the same area, and the six edges of the L are the
same), to the edge of each signal pin (the nearest outline edge within 1 um of the pin's centre), to the order of
the pins along each edge, and to the same pin layers, sizes and supply shapes. A pin whose shapes moved along its
edge is listed with its move. It passes only where the integration notes hold a list-table with the columns pin,
move (um) and reason, whose row gives that pin exactly that move. Any other move, and a row whose pin has not
moved, fails. The grade's arcs are held to the grade's budgets from ``signoff/liq_1ghz.limits.toml`` and the
frozen arcs to their own, with the same arc checks as for the late change.

Both checks now also compare the clock periods of each folder's written ``liq_func.sdc`` with its limits. This
is needed because the timing models do not show the period: the late change's views written at 1000 ps
(``build/handoff_grade_dev/eco_at_1000``) have the same three Liberty files, clock arrivals and abstract, byte for
byte, as those at 1176 ps. Only the constraints differ, with ``alu_tag`` at 451 ps against 530 ps.

Tests of the check
~~~~~~~~~~~~~~~~~~

The grade's routed database did not exist yet, so the check was run at commit ``ad6c725`` on copies of the late
change's views in ``build/handoff_grade_dev``. The abstract cases ran at the 850 MHz limits, so that only the
abstract could fail (``cases/summary.txt``, with a log and a report for each case):

================================================= ====== ==================================================
Candidate abstract                                Exit   Result
================================================= ====== ==================================================
unchanged                                         0      PASS, 782 signal pins on five edges
``alu_tag[0]`` +0.384 um along its notch edge     1      moved, with no reason in the integration notes
same, with a row of +0.384, 0 and a reason        0      PASS, the pin listed with its move and reason
same, with a row of +0.768, 0                     1      the notes give another move
unchanged, with the row of +0.384, 0              1      listed as moved, but not moved
``alu_tag[0]`` 0.2 um into the block              1      off the line of its edge
``alu_tag[0]`` and ``alu_tag[1]`` swapped         1      both moved, order (2 of 36 places)
same, with both moves listed                      1      order only
``alu_tag[0]`` onto the other notch edge          1      moved from one edge to the other
``alu_tag[0]`` on M4                              1      shapes changed
``clk`` removed                                   1      missing
one VDD strap removed                             1      supply shape gone
M4 blockage 1.46 um short at the north            1      117.866 um2 of blockage only in the frozen
notch filled on every layer                       1      97 failures: outline, blockages, 76 pins on no edge
two tables of moved pins in the notes             1      cannot run
================================================= ====== ==================================================

``make handoff-check-grade`` with the late change's released views as the grade failed on the two clock periods
(1176 and 2352 ps written, 1000 and 2000 ps in the limits) and on the budgets (``eco_1176_as_grade.log``). With
the views written at 1000 ps it failed on the budgets alone, 104 failures at SS (``eco_at_1000_check.log``).
That is a test of the code and not a result for the grade, since the late change was built for 850 MHz:

====================== ============================ =============== ===============
Arc                    SS                           TT              FF
====================== ============================ =============== ===============
input setup            -100.2 (``flush[0]``)        73.4            144.0
input hold             97.3                         62.4            42.4
output, late           65.0                         186.4           256.6
output, early          127.5                        83.5            58.4
clk minimum period     -123.5                       202.0           373.8
====================== ============================ =============== ===============

The SS failures are 103 input setup arcs (41 ``oc_data``, 35 ``alu_tag``, 14 ``dsp_data``, 9 ``flush``, 3
``st_resolved`` and 1 ``rst_n``) and the minimum period. A copy of those views with ``alu_tag[0]`` moved as the
fault ``moved_pin`` of ``signoff/liq_1ghz.toml`` moves it failed with 105, the one more being::

    FAIL abstract: pin alu_tag[0]: moved by (+0.384, +0.000) um along the notch edge facing south at y 80.73,
         from M5 RECT 76.704 80.826 76.728 80.922 to M5 RECT 77.088 80.826 77.112 80.922, with no reason in the
         integration notes

``make handoff-check`` of the late change against the frozen block still passes, with the same arcs and slacks
as before.

Results on the grade's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first views of the grade's own routed database (trial 5 of the run record "Speed grade
closure") failed on 575 pin order differences, since its pins had been placed for its own netlist. From trial 6 on the pin
stage copies the released block's pins, and the abstract then matched: 784 pins, 296 on the east edge, 283 on the
north, 127 on the south, 36 and 40 on the two notch edges, no pin moved and no difference. Trial 6's models still
failed on 11 input arcs at SS (``alu_tag[10]`` by 10.2 ps, ``alu_tag[22]`` by 7.4, eight ``oc_data`` pins by 2.7 to
5.8, ``dsp_data[145]`` by 3.5), while sign-off read setup +7.8 ps at SS on the same database: the check counts the
budget's driver into the pin in full (36.4 ps at ``alu_tag[10]``), where the constraints' driving cell adds only
what the pin's load costs (3.9 ps). Trial 7's routed repair holds the inputs to their budgets plus 40 ps, and its
views (commit ``4a712c3``, ``make handoff-liq_1ghz`` and ``make handoff-check-grade`` in the development build)
passed::

    abstract: outline of 6 edges in a 161.46 by 161.46 um box, 784 pins, ... 0 pins moved with a reason;
    0 differences
    constraints: frozen axi_clk 2352, clk 1176; speed grade axi_clk 2000, clk 1000 ps
    handoff check: PASS (build/handoff/liq_1ghz/handoff_check.txt)

====================== ============================ ============================ ============================
Arc, worst slack ps    SS                           TT                           FF
====================== ============================ ============================ ============================
input setup            1.4 (``oc_data[57]``)        110.7 (``oc_data[60]``)      167.1 (``oc_data[58]``)
input hold             93.0 (``oc_data[50]``)       60.2 (``rst_n``)             39.0 (``rst_n``)
output, late           132.0 (``dsp_credit[3]``)    240.7 (``dsp_credit[3]``)    297.3 (``scan_out[0]``)
output, early          119.3 (``iss_data[42]``)     76.3 (``iss_data[42]``)      51.2 (``iss_data[42]``)
clk minimum period     24.6                         293.0                        418.7
====================== ============================ ============================ ============================

The frozen models, held to their own budgets in the same run, keep 10.7 ps at ``alu_tag[2]`` for input setup at
SS. The grade's input setup at SS has 1.4 ps in hand, the least of any block so far.

Not run
~~~~~~~

The fault ``moved_pin`` of the grade runs in the sign-off's faults group of ``signoff/liq_1ghz.toml``, whose
result stands in the release record. The top's router reaches every pin of the grade's abstract since the
channels to the notch pins were cut (``pin_access.rst``).

Low-power grade
---------------

The low-power grade's views (``make handoff-liq_1ghz_lp``) were checked by ``make handoff-check-lp`` in the same
way as the speed grade's: against the frozen block's abstract with the pin edges, order and places held, and
every arc against the grade's own budgets, on the development build of ``b5ad374`` whose database the record run
signed off. The check passed::

    abstract: outline of 6 edges in a 161.46 by 161.46 um box, 784 pins, ... 0 pins moved with a reason;
    0 differences
    corner order: frozen 45885 points; low-power speed grade 44234 points, 0 out of order
    handoff check: PASS (build/handoff/liq_1ghz_lp/handoff_check.txt)

====================== ============================ ============================ ============================
Arc, worst slack ps    SS                           TT                           FF
====================== ============================ ============================ ============================
input setup            5.0 (``oc_data[59]``)        112.5 (``oc_data[59]``)      169.3 (``oc_data[59]``)
input hold             103.2 (``s_axi_wdata[4]``)   65.2 (``s_axi_wdata[3]``)    42.1 (``rst_n``)
output, late           142.6 (``dsp_credit[2]``)    243.9 (``scan_out[0]``)      288.3 (``scan_out[0]``)
output, early          123.6 (``iss_data[102]``)    80.1 (``iss_data[102]``)     55.4 (``iss_data[102]``)
clk minimum period     15.4                         284.7                        420.2
====================== ============================ ============================ ============================

The input setup at SS took eight layouts to reach, and the allowance that holds it is derived in the run record
"Power recovery". The models carry the gated registers' clock through both of their gates, as every register's.
