Release 1.3 from a clean checkout
=================================

Release 1.3 holds the hand-off timing models to corner order. A model written with several corners loaded
takes another corner's delays, and a fast model with the slow clock to output hides hold misses at the top. Our
views come from one session per corner, and the drop-in checks now fail where a clock to output, an output
transition, a clock pin's insertion delay or a mean clock arrival does not rise from FF to TT to SS
(``handoff_check.rst``, section Corner order). The late change's sign-off configuration gained the fault
``slow_fast_view``, which gives its fast model the slow tables.

Commit ``fed396c`` was cloned into an empty folder next to the specification's limits, with an empty build
folder, and ``make signoff SIGNOFF_ARGS=--release`` rebuilt the frozen block from the RTL to GDS, applied the
late change to its routed database, built the speed grade from its synthesis to GDS, wrote the hand-off views of
all three, ran our own checks on all three, and ran the sign-off command with its release bars on
``signoff/liq.toml``, ``signoff/liq_eco.toml`` and ``signoff/liq_1ghz.toml`` side by side. All three ended in
SIGNOFF PASS with nothing on the pending list and the limits compared (``PASS lock 3 of 3``), and ``make``
exited 0. The run took 44 minutes, from 22:39 to 23:23 UTC on 21 December 2026, with no other run on the
machine. The tag ``v1.3`` names this commit. The sign-off command's lines are kept in ``release_1_3_signoff.txt``
(the release run's log, filtered to the command's verdict, group and note lines).

Databases and views
-------------------

Release 1.3 changes no database and no view. SHA-256 of the release build, first 16 digits:

================================= ================ ======================
file                              SHA-256          same as
================================= ================ ======================
``flow/12_finish.odb``            ea1a1219a927a4ad release 1.0
``flow/final.v``                  9d837a632532afe9 release 1.0
``eco/flow/12_finish.odb``        9ebc7473ef01f49a release 1.0
``eco/flow/final.v``              47ef27b4eb1e546c release 1.0
``grade/flow/12_finish.odb``      f21229e94f60ae75 release 1.1
``grade/flow/final.v``            2a87d4dfc20868bf release 1.1
``handoff/*/liq.lef``             f73ca29fca63238c release 1.2, all three
``handoff/liq/liq_fast.lib``      0a2deba9e949eaa4 development build
``handoff/liq_eco/liq_fast.lib``  dd6634c7713b3ae3 development build
``handoff/liq_1ghz/liq_fast.lib`` ca71a37929ed5eee development build
================================= ================ ======================

The SS and TT models of all three blocks are also byte for byte those of the development build, whose models
release 1.2 wrote unchanged. The GDS digests without header dates (``scripts/gds_digest.py``) are those of
releases 1.1 and 1.2: ``43923d1d6b090678...`` (frozen), ``b370741c1527a5f1...`` (late change) and
``22161227d269439b...`` (grade).

What ran
--------

==================================== ====================================================================== ========
step                                 result                                                                 status
==================================== ====================================================================== ========
synthesis, layout flow, late change  databases identical to those of release 1.2                             pass
and speed grade to GDS
hand-off views of all three          GDS, LEF with notch pin channels, Liberty at SS, TT and FF, SPEF,      pass
                                     netlist, SDC per mode
own checks of all three              placed design, floorplan, Vt mix, scan shift, clock report, reset      pass
                                     check, throughput and pin access as in release 1.2
drop-in check, late change           corner order: frozen 45885 points; late change 45554 points, 0 out     pass
                                     of order
drop-in check, speed grade           corner order: frozen 45885 points; speed grade 47864 points, 0 out     pass
                                     of order
sign-off liq (23:22)                 30 passed, 4 not applicable, faults 9 of 9, record 17 of 17            PASS
sign-off liq_eco (23:22)             31 passed, 3 not applicable, faults 2 of 2, record 18 of 18            PASS
sign-off liq_1ghz (23:22)            30 passed, 4 not applicable, faults 1 of 1, record 17 of 17            PASS
==================================== ====================================================================== ========

The sign-off figures lines equal those of release 1.2 for all three blocks, as do the DRC windows and the counts
of unjudged markers in the rules that stock blocks break. Against release 1.2's lines, the groups ended in
another order (they run side by side), and the late change's faults group holds two faults instead of one.
