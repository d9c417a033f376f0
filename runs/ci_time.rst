CI time
=======

CI runs the README's test command, ``make ci``, from a fresh clone with an empty HOME (``.ci/run``). Release 1.0
recorded 22.4 minutes (1,344 s) for it on commit ``295ac42``, measured while DRC runs of other seeds shared the
machine, against the 20 minutes that CI aims at. Both measurements below were made on the same machine with
nothing else running, one after the other, from fresh clones with empty build folders.

Before: the release's CI, one step after the other
--------------------------------------------------

Commit ``295ac42`` ran its steps in one make recipe, one after the other, each sign-off group run at 8 jobs. The
lock has since gained the speed grade's limits and the locked bench, so the lock group of that commit now fails
against the lock, and a make recipe stops at its first failing line. The steps of its ``ci`` recipe were therefore
run by a shell loop in the same order, each timed and each run whatever the one before it returned. Apart from the
lock group (under a second), every group passed.

================ =========== ======== ==============================================================
step             start (s)   time (s) groups and their own times
================ =========== ======== ==============================================================
frozen sources   0           288      design 13, bench 167, mutants 245, coverage 286 (side by side)
patched sources  288         1
late change      289         142      design 13, bench 140
synthesis        431         38
flow to          469         67
detail_place
placed check     536         2
floorplan, Vt    538         1
mix
equivalence      539         14
early sign-off   553         207      placement 11, exceptions, constrained and sdc 204
reset check      760         0        (under a second)
all              0           760      12.7 minutes
================ =========== ======== ==============================================================

The 1,344 s of the release's record came from the same steps on a loaded machine. On a quiet machine they take
760 s, of which the two source runs take 430 s and the layout steps 330 s, one after the other.

After: four lanes side by side
------------------------------

``mk/ci.mk`` now runs the steps in four lanes side by side, within the machine's 15 cores: the layout lane (8
threads of the layout tool, then the placed checks, equivalence and the early sign-off at 6 jobs), the frozen
block's source groups at 5 jobs, and the late change's and the speed grade's lock, design and bench groups at one
job each. Every step's log is printed whole when it ends, with a table of the step times. The speed grade's
groups, which its issue adds to CI, are in. Nothing that the requirements put in CI was left out.

Commit ``ffaddb7``, ``env -i ... HOME= CI=true bash .ci/run`` in a fresh clone, apt installing
``python3-docutils`` first (6 s). It ended ``ci: PASS after 282 s``, 288 s with the install:

============== ======== ======== ===================================================================
step           start_s  seconds  groups and their own times
============== ======== ======== ===================================================================
reset-check    0        1
synth          1        30
flow           31       52
placed-check   83       1
flow-check     84       2
equiv          86       13
early          99       159      placement 8, exceptions, constrained and sdc 158
sources        0        282      lock 0, design 11, bench 163, coverage 256, mutants 278
eco-src        0        1
eco-groups     1        275      lock 0, design 10, bench 272
grade-groups   1        273      lock 0, design 11, bench 270
all            0        282      4.7 minutes
============== ======== ======== ===================================================================

The frozen block's source groups are now the longest lane. The patched blocks' lanes at one job each end within
7 s of it, and the layout lane ends 24 s before it, so each lane has about as much time as the longest, and a
fourth source lane would find no core free.

After the release
-----------------

CI ran once more from a fresh clone of commit ``36f8483`` (the release record) with an empty HOME and build
folder, with the DRC window map script of the speed grade running beside it for about its first minute. It ended
``ci: PASS after 393 s``:

============== ======== ========
step           start_s  seconds
============== ======== ========
reset-check    1        1
synth          2        43
flow           45       82
placed-check   127      2
flow-check     129      2
equiv          131      22
early          153      233
sources        1        392
eco-src        1        1
eco-groups     2        388
grade-groups   2        388
all            0        393
============== ======== ========

Every step took longer than in the quiet run of ``ffaddb7`` (the source lanes 388 to 392 s against 273 to 282 s),
which the one-minute script beside it does not explain in full; the cause was not looked into. Both runs are
within the 20 minutes.

A landing on a full disk
------------------------

CI of commit ``4f51b6a`` failed after 71 s. Synthesis and the sign-off groups stopped on a full disk:

.. code-block:: text

    OSError: [Errno 28] No space left on device: '.../build/signoff/ci_grade/design/bench'
    ERROR mutants      0 of 1 items passed, 43 s
    ERROR bench        0 of 1 items passed, 66 s
    ci: FAIL after 71 s

The disk that CI's checkout shares with the development build had 171 MB free. The development build held 250
folders of DRC runs on single seeds and of their window files (``runs/drc_eco.rst``, ``runs/drc_windows.rst``),
98 GB in all, and two clean-checkout builds of the release another 21 GB. Their findings are recorded in runs/,
so the folders were removed, which left 107 GB free. Nothing in the project changed for it.

CI then ran again from a fresh clone of ``4f51b6a`` with an empty HOME and build folder, on a quiet machine
(``env -i PATH=... FLOW_HOME=... PDK_ROOT=... HOME= CI=true bash .ci/run``). It ended ``ci: PASS after 279 s``,
and its build folder took 2.3 GB:

============== ======== ========
step           start_s  seconds
============== ======== ========
reset-check    0        1
synth          1        30
flow           31       50
placed-check   81       1
flow-check     82       1
equiv          83       11
early          94       167
sources        0        278
eco-src        0        1
eco-groups     1        278
grade-groups   1        272
all            0        279
============== ======== ========

A first try of that run stripped the layout kit's path (``FLOW_HOME``) from the environment with the rest, and
synthesis stopped at once on it; the machine and CI set it. The lock group reads the specification's limits from
the folder next to the checkout, which a clone elsewhere does not have, so that run reported the lock group as not
applicable. The lock group was run on its own in the development checkout for all three configurations, and
passed.

After release 1.2
-----------------

CI ran from a fresh clone of ``3b4693e`` (the release 1.2 record), standing beside the specification's limits so
that the lock group compared them, with an empty HOME and build folder and nothing else running. It ended
``ci: PASS after 288 s``, the lock group passing for all three blocks:

============== ======== ========
step           start_s  seconds
============== ======== ========
reset-check    1        1
synth          2        32
flow           34       58
placed-check   92       1
flow-check     93       2
equiv          95       14
early          109      158
sources        1        287
eco-src        1        1
eco-groups     2        276
grade-groups   2        279
all            0        288
============== ======== ========

With the corner order check
---------------------------

CI ran from a fresh clone of ``fed396c`` (the drop-in check's corner order and its record), beside the
specification's limits, with an empty HOME and build folder and nothing else running. It ended ``ci: PASS after
255 s``, the lock group passing for all three blocks:

============== ======== ========
step           start_s  seconds
============== ======== ========
reset-check    0        1
synth          1        31
flow           32       43
placed-check   75       1
flow-check     76       1
equiv          77       12
early          89       161
sources        0        253
eco-src        0        1
eco-groups     1        254
grade-groups   1        253
all            0        255
============== ======== ========

With the low-power grade
------------------------

CI gained a fifth lane for the low-power grade: its gated copy of the sources, its lock, design and bench groups
at one job, and then the lockstep simulation at two simulator threads. It ran from a fresh clone of ``616a07e``
beside the specification's limits, with an empty HOME and build folder, while five DRC runs of the low-power
grade at two jobs each held 10 of the 15 cores, so its time is no quiet figure. It ended ``ci: PASS after 427
s``, the lock group passing for all four blocks, and its build folder took 2.5 GB:

============== ======== ========
step           start_s  seconds
============== ======== ========
reset-check    2        5
synth          7        105
flow           112      92
placed-check   204      3
flow-check     207      3
equiv          210      20
early          230      189
sources        2        391
eco-src        2        5
eco-groups     7        371
grade-groups   7        381
lp-src         7        3
lp-groups      10       386
lockstep       396      31
all            0        427
============== ======== ========

After release 1.4
-----------------

CI ran again from a fresh clone of ``a1a4f11`` (release 1.4's record) with an empty HOME and build folder and
nothing else running, and ended ``ci: PASS after 260 s``, the lock group passing for all four blocks:

============== ======== ========
step           start_s  seconds
============== ======== ========
reset-check    1        1
synth          2        25
flow           27       50
placed-check   77       2
flow-check     79       1
equiv          80       12
early          92       129
sources        1        246
eco-src        1        0
eco-groups     1        225
grade-groups   1        227
lp-src         1        2
lp-groups      3        237
lockstep       240      20
all            0        260
============== ======== ========

With the area recovery
----------------------

CI gained a sixth lane for ``liq_dense``: its copy of the gated sources, its lock, design and bench groups at one
job, its synthesis, and its layout to detailed placement with its floorplan check, which waits for the frozen
block's pin stage in the layout lane. From a fresh clone of ``45cfe4d`` with an empty HOME and build folder, and
eight DRC runs of the area recovery's seeds (two jobs each) on the machine beside it, it ended
``ci: PASS after 368 s``:

===================== ======== ========
step                  start_s  seconds
===================== ======== ========
reset-check           1        1
synth                 2        34
flow                  36       73
placed-check          109      3
flow-check            112      3
equiv                 115      17
early                 132      157
sources               1        309
eco-src               1        1
eco-groups            2        291
grade-groups          2        295
lp-src                2        1
lp-groups             3        290
lockstep              293      22
dense-src             3        1
dense-groups          4        286
dense-synth           290      28
dense-flow            318      48
dense-floorplan-check 366      2
all                   0        368
===================== ======== ========

After the repair pass
--------------------

From a fresh clone of ``388be97`` with an empty HOME and nothing else running, ``.ci/run`` passed in 365 s
(``ci: PASS after 365 s``, 6 min 10 s with the clone's set-up). The slowest lane was the dense block's, whose
detailed placement ended at 362 s; the frozen block's early sign-off took 143 s and each derived block's source
groups about 250 s.

After release 1.5
-----------------

From a fresh clone of ``59e38f6`` with an empty HOME and nothing else running, ``.ci/run`` passed in 304 s
(``ci: PASS after 304 s``, 5 min 10 s with the clone's set-up). The dense block's lane again ended last (its
floorplan check at 304 s); the frozen block's early sign-off took 120 s and each derived block's source groups
216 to 224 s.

Not measured
------------

The quiet time was measured once for each commit. A run on a machine that other runs share takes longer, as the release's
record shows.
