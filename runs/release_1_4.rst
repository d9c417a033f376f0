Release 1.4 from a clean checkout
=================================

Release 1.4 adds the low-power grade ``liq_1ghz_lp``, the speed grade's function at 1 GHz with clock gates on
each entry, whose logic power on the workload is 14.24 mW against the cap of 14.8 mW (run record "Power
recovery"). It also takes the routed repair's input allowance into the constraints as a plain variable, which
changes no database.

Commit ``f9c1051`` was cloned into an empty folder next to the specification's limits, with an empty build
folder, and ``make signoff SIGNOFF_ARGS=--release`` rebuilt the frozen block from the RTL to GDS, applied the
late change to its routed database, built the speed grade and the low-power grade from their synthesis to GDS,
wrote the hand-off views of all four, ran our own checks on all four, and ran the sign-off command with its
release bars on ``signoff/liq_1ghz_lp.toml``, ``signoff/liq.toml``, ``signoff/liq_eco.toml`` and
``signoff/liq_1ghz.toml``, three at a time. All four ended in SIGNOFF PASS with nothing on the pending list and
the limits compared (``PASS lock 3 of 3``), and ``make`` exited 0. The run took 62 minutes, from 03:53 to 04:55
UTC on 22 December 2026, with no other run on the machine. The tag ``v1.4`` names this commit. The sign-off
command's lines are kept in ``release_1_4_signoff.txt``.

A sampler of ``free -m`` every 20 s saw at most 42.1 GB in use of the machine's 47 GB, at 04:16, while the
first three sign-off runs started. Those three side by side then held 21 to 37 GB until they ended at 04:35,
and the fourth, which started as they ended, held 6 to 16 GB alone until 04:55.

Databases and views
-------------------

SHA-256 of the release build, first 16 digits, and the GDS digests without header dates
(``scripts/gds_digest.py``):

=============================== ================= ================ ================ ==========================
block                           ``12_finish.odb`` ``final.v``      GDS digest       same as
=============================== ================= ================ ================ ==========================
frozen ``liq``                  ea1a1219a927a4ad  9d837a632532afe9 43923d1d6b090678 release 1.0
late change ``liq_eco``         9ebc7473ef01f49a  47ef27b4eb1e546c b370741c1527a5f1 release 1.0
speed grade ``liq_1ghz``        f21229e94f60ae75  2a87d4dfc20868bf 22161227d269439b release 1.1
low-power grade ``liq_1ghz_lp`` 1e463abb02484472  1ec4ac134b91680a a9cfc82cf49fc7b4 record run (``0d48a53``)
=============================== ================= ================ ================ ==========================

The four abstracts are equal (``f73ca29fca63238c``), and the low-power grade's timing models at SS, TT and FF are
byte for byte those of its development build, which the drop-in check was run on.

What ran
--------

==================================== ====================================================================== ========
step                                 result                                                                 status
==================================== ====================================================================== ========
synthesis and layout of all four     three databases identical to those of release 1.3, the fourth to its   pass
                                     record run's
hand-off views of all four           GDS, LEF, Liberty at SS, TT and FF, SPEF, netlist, SDC per mode        pass
own checks of the first three        placed design, floorplan, Vt mix, scan shift, clock report, reset      pass
                                     check, throughput and pin access as in release 1.3
own checks of the low-power grade    the same, with the locked bench's twelve runs on the gated sources     pass
                                     and the replay counts, and the lockstep simulation (8 seeds)
drop-in checks                       late change, speed grade and low-power grade, models in corner order   pass
                                     (44,234 points of the low-power grade, 0 out of order)
sign-off liq_1ghz_lp                 30 passed, 4 not applicable, faults 1 of 1, record 18 of 18            PASS
sign-off liq                         30 passed, 4 not applicable, faults 9 of 9, record 17 of 17            PASS
sign-off liq_eco                     31 passed, 3 not applicable, faults 2 of 2, record 18 of 18            PASS
sign-off liq_1ghz                    30 passed, 4 not applicable, faults 1 of 1, record 17 of 17            PASS
==================================== ====================================================================== ========

The sign-off figures lines of the first three blocks equal those of release 1.3, and the low-power grade's
those of its record run. Its fault ``p1_rewrite_gate`` was planted in a copy of the project and the lockstep
simulation reported ``LOCKSTEP MISMATCH`` on it.

Not run
-------

The release ran the DRC deck on each block's default seed only. The other 15 seeds of the low-power grade ran on
its development build (``drc_windows.rst``, section The low-power grade), whose GDS digest the release
reproduced. CI was not part of the release run (``ci_time.rst``).
