Power recovery
==============

The low-power grade ``liq_1ghz_lp`` is the speed grade with clock gates on each entry (``grade_lp/entry_gates.patch``,
specification section Low-power grade). Its limit is logic power on the workload at TT, the sum of sign-off's
sequential, clock network and combinational power, at most 14.8 mW. The speed grade had 16.42 mW at release 1.3.
These are the runs that decided the gates and the block's layout settings (``grade_lp/settings.tcl``), all at 8
threads of the layout tool and with the sign-off command's ``power`` group on the final DEF unless said otherwise.

Where the clock energy went
---------------------------

``make lp-gate-rates`` binds a probe into every clock gate wrapper and counts, over the locked workload run, the
cycles of ``clk`` in which the gate's enable is high. The run is 734 cycles at 1 GHz, 400 of them the window of
four loads a cycle; the power check counts the whole run. Registers are counted in the synthesized netlists.

========== ===== ========= ============ =============== =====================================
gate       gates registers enable, run  enable, window  register clocks a cycle, run / window
========== ===== ========= ============ =============== =====================================
bank       4     0 (1,736) 61.9%        100%            0 (1,074) / 0 (1,736)
allocation 56    1,400     4.4%         7.1%            61.9 / 100
rewrite    56    336       4.5%         7.1%            15.0 / 24
delay      56    336       4.4%         7.1%            14.9 / 24
========== ===== ========= ============ =============== =====================================

The figures in parentheses are the speed grade's, where the bank gates clock all 1,736 static registers of the
entries directly, and the 336 delay counter registers run on the free clock. The entry banks' register clocks
fall from 1,410 a cycle to 92 over the run. Only slots 0 to 7 of each bank are allocated in the workload, and its
window has no miss or replay, so the delay and rewrite gates open only on allocation here.

The same run measured the load condition of every other group of at least eight ``clk`` registers in the entry
banks, the issue unit, the picker and dispatch. Every one of them loads in every cycle of the window, or has no
load condition at all. The age rows come closest, at 56.8% of the run and 88.4% of the window, and keep their
clock as planned. So the entry gates are the whole patch.

The saving per register
-----------------------

The sign-off command's ``power`` group needs routed nets: on the gated synthesis's first placed and clocked
database (``9_clock.def``, run with ``--only power`` and an ``--out`` of its own) it stopped with ``extraction
found no routed net``, as it did on the speed grade's. The saving per register was therefore taken from the
first routed gated layout, which the flow reaches in about four minutes, before any setting was changed for it.
The speed grade's power run of release 1.3 was repeated on its database (``signoff run signoff/liq_1ghz.toml
--only power``), and ``scripts/power_units.py`` splits the per-instance table of each run by unit and group.
Against the first gated layout (trial 2 below) the entry banks' sequential power fell from 2.273 to 0.806 mW,
1.467 mW for 1,318 register clocks a cycle, or 1.1 uW a register at 1 GHz, against the plan's 0.9 uW.

Trials
------

Every trial is the late change's gated sources synthesized at 1.000 ns (49,659 cells with the 20 macros, 6,196
registers, met on synthesis's own estimate) and laid out with the common flow, the speed grade's settings and the
low-power grade's own. The tree columns are the tree builder's report, the global-route slack is the stage's
report after its repair, and the routed-repair slack is that stage's own estimate at its end. Where the inputs are
held to an allowance, these three read with it. "Sign-off" is the sign-off command's setup slack at SS and hold
slack at FF (``--only slack,electrical,clocks,power`` on the final DEF). "Drop-in" is the least slack of
``make handoff-check-lp`` against the frozen block's views. Logic power is sequential plus clock network plus
combinational, in mW.

===== ======================================= ================ ======== ======== ========= ============== ======== ======
trial change                                  tree latency,    global   overflow routed    sign-off       drop-in  logic
                                              skew, wire       route ps          repair ps setup / hold   ps       power
===== ======================================= ================ ======== ======== ========= ============== ======== ======
1     the speed grade's settings              209-248 ps,      -77.6    13,230   -39.2     +7.0 / +13.0   not run  14.30
                                              38.9 ps, 16.9 mm                             (port buffers
                                                                                           fail)
2     1 with the port nets held               as 1             -142.1   12,627   -34.6     +10.8 / +13.0  -2.4     14.44
3     2 with the routed repair's allowance    as 1             as 2     as 2     -45.3     -1.2 / .       -3.1     .
      at 50 ps
4     2 with each clock gate at the middle    190-239 ps,      -55.7    9,002    -34.4     +4.9 / +19.5   -4.4     14.18
      of its loads                            48.6 ps, 16.8 mm
5     4 with the inputs held to budget plus   177-224 ps,      -53.2    10,459   -26.9     +19.8 / +18.9  +6.5     14.91
      40 ps from placement on                 46.7 ps, 16.5 mm
6     4 with that allowance from the tree on  as 4             -160.7   5,137    -50.5     not run        not run  .
7     5 with BUFx4 at every register cluster  213-250 ps,      -109.2   7,136    -21.3     +5.7 / +19.3   -2.8     14.16
                                              36.4 ps, 16.0 mm
8     7 with an allowance of 50 ps            209-240 ps,      -48.1    12,205   -22.3     +15.1 / +19.3  +5.0     14.24
      (``b5ad374``)                           31.8 ps, 16.7 mm
===== ======================================= ================ ======== ======== ========= ============== ======== ======

Trial 8 is the committed one. A ninth layout, 7 with BUFx8 at every cluster, ran beside it in a folder of its own
and ended its routed repair at -36.9 ps. It was not taken further. Trials 3 and 6 were stopped after the
checks shown, and the power of trial 3 was not measured.

Trial 1: the speed grade's settings
-----------------------------------

The first gated layout met setup by 7.0 ps and hold by 13.0 ps at sign-off and took 14.30 mW, but the
``electrical`` group failed::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: dsp_data[208], dsp_data[215]

The setup repair at global routing had taken the port buffer of each out (a hold buffer had stood there since
the tree) and hung an inverter and a gate on the port itself. From trial 2 on, the detailed placement holds the
net of every data port to its buffer (``port_nets_held``), and the group passes.

Trials 2 and 3: the outcome inputs in the drop-in check
-------------------------------------------------------

Trial 2 passed every timing group, and the drop-in check of its views failed one arc::

    slow: arc setup_rising of oc_data[56] on clk breaks its budget by 2.4 ps in the low-power speed grade's
    model (value 175.8 ps, input 545 on clk)

The path runs from the outcome port through the issue unit's result decode and the entry's replay match to the
issued bit of pick row 43, the class that also set the speed grade's worst input arc (``oc_data[57]``, 1.4 ps to
spare). Sign-off timed it at +12.3 ps with the constraints' driving cell, and the check counts the budget's driver
in full. Trial 3 held the inputs 50 ps beyond their budgets in the routed repair alone. The repair then ended
further from its aim (-45.3 ps), six outcome arcs failed the check, by up to 3.1 ps, and a path from an entry's
base tag to the issue unit missed setup at sign-off by 1.2 ps, so the routed repair is no place to buy this.

Trial 4: the clock gates at their registers
-------------------------------------------

The tree of trial 1 had 16.9 mm of wire against the speed grade's 10.3 mm, and global routing left an overflow of
13,230 tracks before its last reroute. The placer had left each entry's allocation gate by the logic of its
enable, 11 to 69 um from the middle of its 25 registers, and each bank gate 21 to 60 um from its entry gates,
while a delay gate stood within 12 um of its six registers. The registers of one entry are themselves spread
along their bank, 27 to 58 um across, since each bit sits with the same bit of the other entries at the issue
unit's read multiplexer. Trial 4 moves every gate to the middle of its loads after global placement (the entry
gates first, then the bank gates), and the legalizer places them. The tree's wire stayed at 16.8 mm, since the
spread of the registers sets it, but the overflow fell to 9,002, the routed slack before repair from -94.4 to
-63.8 ps, the hold buffers from 1,863 to 1,673 and the logic power to 14.18 mW. The drop-in check, though, now
failed 11 outcome arcs, by up to 4.4 ps.

Trials 5 to 8: the allowance from placement on, and the register clusters
-------------------------------------------------------------------------

Trial 5 reads the constraints with the inputs held to their budgets plus 40 ps in every stage, so that the
timing-driven placement and the repairs before routing, which can still move cells and rebuild the outcome's
paths, work on them. The check then passed with 6.5 ps to spare, but the clock network took 4.07 mW against
3.56 mW in trial 4. The tree built on that placement drove 216 of its register clusters with BUFx8 and 44 with
BUFx12, where trial 4 had 498 BUFx4 among 573, and the always running clusters carry the clock's whole activity:

============================ =========== ===========
leaf buffers                 trial 4     trial 5
============================ =========== ===========
BUFx4                        498         307
BUFx8                        62          216
BUFx12                       13          44
their power                  2.99 mW     3.47 mW
============================ =========== ===========

Trial 6 held the inputs to the allowance only from the tree on, which keeps trial 4's tree. The repairs after
the tree then traded the rest of the block for the inputs, and the routed repair ended at -50.5 ps with 12.2 ps
of hold, so it was not taken to sign-off. Trial 7 gives every register cluster a BUFx4 (``cts_leaf_buffer``):
the clock network fell to 3.32 mW and the logic to 14.16 mW, with the worst register clock slew at 74 ps, which
sign-off's ``clocks`` group passed. The slower leaves, though, raised the mean clock arrival by 18.6 ps over
trial 5's, the outcome arcs' registers did not follow it, and 14 arcs failed the check by up to 2.8 ps. Trial 8
raises the allowance to 50 ps and passes the check with 5.0 ps to spare (``oc_data[59]`` and ``oc_data[62]``).

Power before and after
----------------------

The speed grade's figures are its release database's, measured again with ``signoff run
signoff/liq_1ghz.toml --only power`` (16.420 mW of logic power, as at release 1.3). The low-power grade's are
trial 8's, which its record run repeated. Both split by ``scripts/power_units.py``, which sums the sign-off
command's per-instance table by the first level of each name and by kind of cell (clock gates and tree buffers to
the clock network, registers to sequential) and fails unless the sums meet the command's own group figures
within 2%. Cells that the layout added at the top (tree, port, hold and repair buffers) count as ``top``.

=========== ======= ======= ======= ======= ======= ======= ======= =======
\           speed grade ``liq_1ghz``        low-power grade ``liq_1ghz_lp``
----------- ------------------------------- -------------------------------
unit        seq.    clock   comb.   logic   seq.    clock   comb.   logic
=========== ======= ======= ======= ======= ======= ======= ======= =======
bank 0      0.568   0.002   0.138   0.708   0.200   0.029   0.132   0.361
bank 1      0.564   0.003   0.127   0.694   0.198   0.030   0.125   0.352
bank 2      0.572   0.002   0.162   0.736   0.210   0.028   0.155   0.394
bank 3      0.569   0.004   0.147   0.720   0.210   0.028   0.158   0.396
top         0.000   4.320   2.424   6.743   0.000   3.294   2.508   5.802
dispatch    0.915   0.000   0.554   1.468   0.920   0.000   0.581   1.501
issue       1.548   0.000   0.430   1.978   1.552   0.000   0.415   1.968
payload     0.010   0.000   0.087   0.096   0.010   0.000   0.078   0.088
picker      2.386   0.000   0.431   2.818   2.396   0.000   0.450   2.846
predictor   0.036   0.000   0.058   0.094   0.037   0.000   0.129   0.166
registers   0.351   0.000   0.014   0.365   0.349   0.000   0.014   0.363
sum         7.518   4.331   4.571   16.420  6.083   3.408   4.746   14.237
=========== ======= ======= ======= ======= ======= ======= ======= =======

The entry banks' sequential power fell by 1.455 mW and the clock network's by 0.923 mW, while the
combinational power rose by 0.175 mW, most of it in the repair and hold buffers at the top and in the predictor's
lane select. The gates themselves count as the banks' clock power, 0.115 mW for all 172. The logic power is
14.24 mW, 2.18 mW (13.3%) below the speed grade's and 0.56 mW under the cap. The logic's leakage at TT, summed
from the same table, rose from 0.152 to 0.199 mW with the SLVT cells that the repairs added, and counts in the
groups above.

All gated registers are in the entry banks, 518 in each (350 behind the allocation gates, 84 behind the rewrite
gates, 84 behind the delay gates). No other unit has a gate beyond the four bank gates.

The released layout
-------------------

The watch figures of trial 8, from our own checks on its routed database (``make lp-clock-report``,
``make lp-flow-check``) and from its record run, next to the speed grade's where they differ:

============================================ ===================================== ==============================
figure                                       low-power grade                       speed grade
============================================ ===================================== ==============================
clk mean arrival at SS, skew                 254.5 ps, 40.0 ps                     229 ps
port registers from the mean at SS           within 15.8 ps (sign-off: 13.0 ps)    within 9.1 ps
clock pin slew (sign-off)                    41.1 ps                               26.2 ps at TT
gate enable setup at SS, worst               allocation 37.2, delay 48.8,          bank gates only
                                             rewrite 109.6, bank 130.6 ps
gate enable hold at FF, worst                delay 50.2 ps                         .
hold at FF of the gated registers            +20.1 ps (allocation), +20.4 ps       .
                                             (delay), +20.8 ps (rewrite)
SLVT share, routed                           17.91% (banks 10.7 to 25.1%, picker   13.33%
                                             14.5%, top 34.2%)
utilization at detailed placement            49.3% (NW 39.5, NE 59.1, SE 46.6%)    50.3%
IR drop (sign-off)                           0.87% (VDD), 0.93% (VSS)              1.07% (VDD), 0.93% (VSS)
drop-in check, worst input arc               +5.0 ps (``oc_data[59]``, SS)         +1.4 ps (``oc_data[57]``)
============================================ ===================================== ==============================

The allocation gates' enable setup fell from 134 ps in trial 2 to 37 ps once the gates stood among their
registers, away from the lowest-free-slot logic of their enables, and stays positive at SS. The routed layout
is shown by unit in ``grade_lp_layout_units.png`` and with its wires in ``grade_lp_layout_routed.png`` (``make
lp-picture``). The record run (``signoff run signoff/liq_1ghz_lp.toml --record -j 5`` at ``0d48a53``) ended in
SIGNOFF PASS with 29 checks, its fault ``p1_rewrite_gate`` caught; its lines are in
``grade_lp_record_signoff.txt``.
