Release 1.5 from a clean checkout
=================================

Release 1.5 carries the repair pass (``repair_pass.rst``): the register block drops a pending AXI write or read
response at the ``axi_clk`` edge that samples ``axi_rst_n`` low, the register-file macros' setup and hold times
carry the specification's 10% for their typical-only view (55 ps), and ``scan_en`` is free in mode ``func`` and
signed off at SS and FF from its budget of half the ``clk`` period, with arcs in the timing models. Every
released block was laid out again on the repaired sources, and the late change's routed repair holds its inputs
25 ps beyond their budgets, so that its views pass the drop-in check.

Commit ``739af3a`` was cloned into an empty folder next to the specification's limits, with an empty build
folder, and ``make signoff SIGNOFF_ARGS=--release`` rebuilt the frozen block from the RTL to GDS, applied the
late change to its routed database, built the speed grade and the low-power grade from their synthesis to GDS,
wrote the hand-off views of all four, ran our own checks on all four, and ran the sign-off command with its
release bars on ``signoff/liq_1ghz_lp.toml``, ``signoff/liq.toml``, ``signoff/liq_eco.toml`` and
``signoff/liq_1ghz.toml``, three at a time. All four ended in SIGNOFF PASS with nothing on the pending list and
the limits compared (``PASS lock 3 of 3``), and ``make`` exited 0. The run took 102 minutes, from 05:19 to 07:02
UTC on 23 December 2026. The tag ``v1.5`` names this commit. The sign-off command's lines are kept in
``release_1_5_signoff.txt``.

Seven DRC runs of other seeds on the development build's frozen GDS (seeds 1 to 4, 16, 19 and 20, two at a time
at 4 jobs each) ran beside the release's layout and hand-off steps, from 05:20 to 06:20, and none ran beside its
sign-off runs. Their folders were not kept, so they count only as load here; the seeds were run again later
(``drc_windows.rst``, The repair pass). A sampler of ``free -m`` every 20 s saw at most 44.4 GB in use of the machine's 47 GB, at 06:16,
while the hand-off views were written with two of those DRC runs beside them. The three sign-off runs side by
side, from about 06:28, held at most 39.1 GB (06:31) and ended at 06:40 and 06:41; the fourth then ran alone until
07:02.

Databases and views
-------------------

The four databases are bit for bit those of the development build whose record runs wrote ``signoff.csv``
(``repair_pass.rst``). SHA-256 of the release build, first 16 digits, and the GDS digests without header dates
(``scripts/gds_digest.py``):

=============================== ================= ================ ================ ==========================
block                           ``12_finish.odb`` ``final.v``      GDS digest       same as
=============================== ================= ================ ================ ==========================
frozen ``liq``                  d4ccd74c73b3006c  ea5b9116449b185d 7ebe49ebc6ed67ae record run (``d0cf8db``)
late change ``liq_eco``         787f98a8922df1d2  c047aaf83c3b2f4a 2a869e54dd859026 record run (``d8cb2bd``)
speed grade ``liq_1ghz``        98f9cb723a395e0c  c7c06d9cb611652f 15f2b5ce51a14116 record run (``d0cf8db``)
low-power grade ``liq_1ghz_lp`` 78cfbd024dec074f  870f616d360a031c 44aac8f059c756aa record run (``1bfb145``)
=============================== ================= ================ ================ ==========================

The four abstracts are equal to each other (``acd656aa24928e29``) and differ from release 1.4's
(``f73ca29fca63238c``); the two files were not compared line by line here. The timing models of all four blocks
at SS, TT and FF are byte for byte those of the development build, on which the drop-in checks were run.

What ran
--------

==================================== ====================================================================== ========
step                                 result                                                                 status
==================================== ====================================================================== ========
synthesis and layout of all four     databases identical to the development build's                         pass
hand-off views of all four           GDS, LEF, Liberty at SS, TT and FF, SPEF, netlist, SDC per mode        pass
own checks of the first three        placed design (with the scan enable and macro check sections),         pass
                                     floorplan, Vt mix, scan shift, clock report, reset check, throughput
                                     and pin access
own checks of the low-power grade    the same, with the locked bench's twelve runs on the gated sources     pass
                                     and the replay counts, and the lockstep simulation (8 seeds)
drop-in checks                       late change, speed grade and low-power grade, scan enable arcs         pass
                                     included, models in corner order
sign-off liq_1ghz_lp                 30 passed, 4 not applicable, faults 1 of 1, record 18 of 18            PASS
sign-off liq                         30 passed, 4 not applicable, faults 9 of 9, record 17 of 17            PASS
sign-off liq_eco                     31 passed, 3 not applicable, faults 2 of 2, record 18 of 18            PASS
sign-off liq_1ghz                    30 passed, 4 not applicable, faults 1 of 1, record 17 of 17            PASS
==================================== ====================================================================== ========

The sign-off figures lines of the four blocks equal those of their record runs (``repair_record_signoff.txt``).

Not run
-------

The release ran the DRC deck on each block's default seed only. The 16 seeds of the earlier releases, and
further seeds for windows they leave out, ran afterwards on the four GDS of the development build of ``0e153b6``,
whose databases and GDS digests are the release's (``drc_windows.rst``, The repair pass). CI was not part of the
release run (``ci_time.rst``).
