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

The views rest on the layout tool's extraction. Sign-off extracts its own with the same rules in another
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

Our views are thus a little pessimistic on the setup side and up to 7.3 ps optimistic on the hold side at FF.

Not covered
-----------

The check compares the functional-mode models only, and neither the SDC, the netlist, the SPEF nor the GDS of
the two blocks. It takes the clock pins at rest, which leaves out the clock slew of the top's tree, and it
judges the arcs against the budgets, not against the top's actual neighbours. The notch pins stand 0.096 um
inside the notch edges under the abstract's blockage, and whether the top's router reaches them there has not
been tried.
