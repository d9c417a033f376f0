Releases
========

A release is a commit from which ``make signoff SIGNOFF_ARGS=--release`` passed in a fresh clone with an empty
build folder. That run rebuilds every block from its sources to GDS, writes the hand-off views, runs our own
checks and then the sign-off command with its release bars, which compare the main figures with
``signoff.csv``. Since release 1.5 the rows of the four released blocks come from the repair pass's record runs
of the development build (``repair_pass.rst``): ``liq`` and ``liq_1ghz`` at ``d0cf8db``, ``liq_1ghz_lp`` at
``1bfb145`` and ``liq_eco`` at ``d8cb2bd``. Up to release 1.4 the ``liq`` rows came from the full pass of
``9ba4d9b``, the ``liq_eco`` rows from the late change's development build, the ``liq_1ghz`` rows from the
grade's record run at ``4a712c3`` (``grade_closure.rst``) and the ``liq_1ghz_lp`` rows from its record run at
``0d48a53``. A tag names each release's commit, and each release has a record of its own with the sign-off
command's lines beside it.

======= ========= ========================= ========= ==========================================================
release commit    blocks signed off         run       what it changed
======= ========= ========================= ========= ==========================================================
1.0     2c3fabf   ``liq``, ``liq_eco``      147 min   the frozen block and the late change
1.1     07949f8   ``liq``, ``liq_eco``,     60 min    the speed grade ``liq_1ghz`` at 1 GHz
                  ``liq_1ghz``
1.2     5bc4a6a   all three                 56 min    abstracts with a channel to each of the 76 notch pins
1.3     fed396c   all three                 44 min    the drop-in checks hold the timing models to corner order
1.4     f9c1051   all four                  62 min    the low-power grade ``liq_1ghz_lp``; the input allowance in the
                                                      constraints
1.5     739af3a   all four                  102 min   the repair pass: AXI reset drops pending responses, macro
                                                      check derate, ``scan_en`` timed; every block laid out again
======= ========= ========================= ========= ==========================================================

Release 1.0
-----------

Release 1.0 is commit ``2c3fabf`` (tag ``v1.0``), which signed off ``liq`` and ``liq_eco``
(``release_1_0.rst``). Its run took 147 minutes on a machine that also ran DRC windows of other seeds. The
frozen database was bit for bit that of the full pass, and the late change's that of its development build.

Release 1.1
-----------

Release 1.1 is commit ``07949f8`` (tag ``v1.1``, ``release_1_1.rst``), the first with the speed grade. All three
configurations passed in 60 minutes, and the frozen block's and the late change's databases were bit for bit
those of release 1.0.

The first clean-checkout release run of 1.1 (commit ``243ea89``) passed ``liq`` and ``liq_1ghz`` but lost the
sign-off process of ``liq_eco`` to the machine's out-of-memory killer, with DRC runs of other seeds beside it, so
``make signoff`` failed. The release was run again with no DRC runs beside its sign-off.

Release 1.2
-----------

Release 1.2 is commit ``5bc4a6a`` (tag ``v1.2``, ``release_1_2.rst``). The notch pins stand 0.096 um inside the
notch edges, and release 1.1's abstracts blocked the whole L, so they hid the 76 notch pins from the top's router.
Routed from a top of the abstract's own, every notch pin net shorted to the blockage (188 markers). Release 1.2's
abstracts open a channel from the edge to each notch pin, walled by blockage of the least design-rule width, and
the top's router reaches all 782 pins of each block with no marker (``make pin-access-liq``,
``pin_access.rst``). A top that took release 1.1's abstracts needs release 1.2's. The release also runs the late
change's issue rate at 12 to 24 entries among its own checks, which came in with ``fc45706``. The databases were
those of release 1.1, and the abstract was the only view that changed. The run took 56 minutes.

A first clean-checkout run of release 1.2's commit passed everything, but it stood in a folder with no limits
beside it, so its lock group was not applicable. The release was run again from a clone beside the limits.

Release 1.3
-----------

Release 1.3 is commit ``fed396c`` (tag ``v1.3``, ``release_1_3.rst``, ``release_1_3_signoff.txt``). All three
configurations passed in 44 minutes with the limits compared and an empty pending list. It changes no database
and no view. Its drop-in checks also hold each block's three timing models in corner order: every clock to
output, output transition, clock insertion delay and mean clock arrival must rise from FF to TT to SS, as a model
written with another corner's delays would not. No point of the three blocks' models is out of order
(``handoff_check.rst``, section Corner order). Its sign-off figures equal those of releases 1.1 and 1.2 in every
line, and the frozen and late change blocks' those of release 1.0, since the databases are the same bit for bit.

Release 1.4
-----------

Release 1.4 is commit ``f9c1051`` (tag ``v1.4``, ``release_1_4.rst``, ``release_1_4_signoff.txt``). It adds the
low-power grade ``liq_1ghz_lp``, whose entry clock gates bring its logic power on the workload to 14.24 mW
against the cap of 14.8 mW (``power_recovery.rst``), and it signed off all four blocks in one clean-checkout run
of 62 minutes, the sign-off runs three at a time. The routed repair's input allowance now stands in the
constraints as ``LIQ_INPUT_ALLOWANCE`` instead of a renamed ``set_input_delay``, and the first three databases
are still those of release 1.3 bit for bit, as are their sign-off figures lines.

Release 1.5
-----------

Release 1.5 is commit ``739af3a`` (tag ``v1.5``, ``release_1_5.rst``, ``release_1_5_signoff.txt``). It carries
the repair pass (``repair_pass.rst``): BVALID and RVALID fall at the ``axi_clk`` edge that samples ``axi_rst_n``
low, the register-file macros' setup and hold times carry the specification's 10% (55 ps), and ``scan_en`` is
free in mode ``func``, signed off at SS and FF, with arcs in the timing models. The RTL change reshaped
synthesis, so every block was laid out again, and the late change's routed repair holds its inputs 25 ps beyond
their budgets so that its views pass the drop-in check. All four blocks passed in one clean-checkout run of
102 minutes, with seven DRC runs of other seeds beside its layout steps. The four databases are those of the
development build whose record runs wrote ``signoff.csv``, bit for bit, and the sign-off figures lines equal
those records. A top that took release 1.4's views needs release 1.5's: every database, model and abstract is
new.

Databases
---------

The databases of release 1.5 are new: the repair pass laid out every block again, and each is bit for bit the
development build's database whose record run wrote its rows of ``signoff.csv``. SHA-256 of the release 1.5
build and the GDS digests without header dates (``scripts/gds_digest.py``), first 16 digits:

========================= ================= ================ ================ ===============
block                     ``12_finish.odb`` ``final.v``      GDS digest       same since
========================= ================= ================ ================ ===============
frozen ``liq``            d4ccd74c73b3006c  ea5b9116449b185d 7ebe49ebc6ed67ae record run,
                                                                              release 1.5
late change ``liq_eco``   787f98a8922df1d2  c047aaf83c3b2f4a 2a869e54dd859026 record run,
                                                                              release 1.5
speed grade ``liq_1ghz``  98f9cb723a395e0c  c7c06d9cb611652f 15f2b5ce51a14116 record run,
                                                                              release 1.5
low-power ``liq_1ghz_lp`` 78cfbd024dec074f  870f616d360a031c 44aac8f059c756aa record run,
                                                                              release 1.5
========================= ================= ================ ================ ===============

The four blocks' abstracts are equal to each other (``acd656aa24928e29...``) in release 1.5; from release 1.2 to
1.4 they were ``f73ca29fca632...``. Release 1.4's databases were those of release 1.0 for the frozen block and
the late change (``ea1a1219a927a4ad``, ``9ebc7473ef01f49a``), of release 1.1 for the speed grade
(``f21229e94f60ae75``) and of its record run for the low-power grade (``1e463abb02484472``).

CI's time
---------

CI's time varies with the machine (``ci_time.rst``). Release 1.0's record of 1,344 s (commit ``295ac42``) came
from its older steps, one after the other, with DRC runs beside it. The four lanes of ``make ci`` took:

=========== ======= ================================================================================
commit      time    machine
=========== ======= ================================================================================
``ffaddb7`` 282 s   quiet, where the steps of release 1.0 one after the other took 760 s
``36f8483`` 393 s   after release 1.1, with a short script beside it for a minute (the rest of the
                    difference was not explained)
``4f51b6a`` 279 s   quiet, after a first landing had failed after 71 s on a disk that the development
                    build's DRC folders had filled
``3b4693e`` 288 s   after release 1.2
``fed396c`` 255 s   release 1.3's commit
``616a07e`` 427 s   with the low-power grade's lane, beside five DRC runs at two jobs each
``a1a4f11`` 260 s   quiet, after release 1.4
``388be97`` 365 s   quiet, after the repair pass's record runs
``59e38f6`` 304 s   quiet, after release 1.5
=========== ======= ================================================================================

CI's build folder took 2.3 GB in the run of ``4f51b6a`` and 2.5 GB in that of ``616a07e``.
