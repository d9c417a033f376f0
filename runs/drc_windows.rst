DRC windows of the frozen block
===============================

The kit has no sign-off DRC deck, so the sign-off command runs the flow's KLayout deck on windows of the die. Our
die of 161.46 um is cut into 17 x 17 windows of 9.498 um, counted from the south-west corner, and each run of the
``drc`` check draws 58 of the 289. The full pass of commit ``9ba4d9b`` ran one such draw. We ran the check again
on the same GDS and DEF with 15 other seeds, which brought the windows run to 205 of 289 (71%). They include the
inner corner of the L, both notch pin edges and both channels of the payload group in full, and 12 of the 16
windows of the predictor channel. No judged marker was found in any window. The databases of the repair pass,
which release 1.5 signed off, were judged again on the same seeds and on further ones; that is the last section,
The repair pass.

How it was run
--------------

Every run used the full pass's ``final.gds`` and ``final.def`` without a change, from a second checkout of the
repository whose build folder links to the full pass's layout files. Two runs went at a time, each with 4 jobs:

.. code-block:: sh

   signoff run signoff/liq.toml --only drc --seed N --out build/drc_seedN -j 4

The report does not name the full pass's seed. Seed 0 draws the same 58 windows in the same order, so the full
pass ran with seed 0. A seed always draws the same windows on this GDS: the 11 seeds that were run to the end
drew exactly the windows that their first draw had shown.

Each run leaves one GDS per window in its ``drc`` folder. The routing vias in such a file are clipped to the
window and about 0.6 um around it, so the middle of their bounding box names the window. ``scripts/drc_windows.py``
reads the window files of a set of runs this way, finds the regions in the DEF (die outline, macros by cell,
notch pins by name) and prints the map below. In most seeds one or two window files hold a single tap cell at
the start of a row on the west edge or on a notch edge, and no routing (for example window 57 of seed 2, a tap
at (81.81, 23.49) um). Where such a window lies on the grid cannot be read from its file, so it is not counted.

The draw favours windows with many cells. Over the 85 draws of seeds 0 to 84, a window with fewer than 50 logic
cells came up in 2.2% of the draws, one with 50 to 150 cells in 8.7%, and one with 350 or more in 41%. The 64
windows that lie wholly in the notch never came up. Because the sparse channel windows come up rarely, we first started
seeds 5 to 84 and stopped each run as soon as its window files were written (about 3.5 minutes, before the deck
ran), and then ran to the end the smallest set of those seeds that covers every region window that had come up
at all: seeds 16, 19, 20, 25, 33, 65, 66, 74, 75, 76 and 81. The stopped runs checked nothing and are not counted
below.

Runs
----

"Windows" are the windows placed on the grid, with the tap-only windows added after the plus sign. "New" counts
the windows that no run above it had run. Judged markers are those outside the 14 rules that the kit's stock
blocks also break. The time is the check's own, as the command printed it. For seed 0 it is the time since the
start of the full sign-off at 8 jobs, in which the deck itself ran from 23:42 to 00:04.

==== ========== ===== ============ ======= ============= ========
seed windows    new   cumulative   judged  stock markers time (s)
==== ========== ===== ============ ======= ============= ========
0    58         58    58           0       82,842        1,686
1    58         41    99           0       80,856        1,650
2    57 + 1     26    125          0       84,248        1,697
3    56 + 2     17    142          0       85,019        1,738
4    57 + 1     10    152          0       81,430        1,682
16   58         9     161          0       86,347        1,544
19   58         6     167          0       85,813        1,619
20   57 + 1     6     173          0       82,260        1,473
25   58         8     181          0       85,845        1,621
33   58         8     189          0       82,973        1,508
65   57 + 1     3     192          0       84,985        1,431
66   58         2     194          0       87,009        1,526
74   57 + 1     1     195          0       86,532        1,407
75   58         3     198          0       83,848        1,420
76   58         2     200          0       78,257        1,191
81   57 + 1     5     205          0       81,763        1,518
==== ========== ===== ============ ======= ============= ========

Every run ended as the full pass's did, for example seed 33::

   PASS  drc          3 of 3 items passed, 1508 s
           note: the deck ran on 58 of the die's 289 windows; --seed draws others
           note: 82973 markers lie in 14 rules that stock blocks break too, and are not judged

========================== ================== ==================
figure                     full pass (seed 0) all 16 seeds
========================== ================== ==================
distinct windows run       58 (20.1%)         205 (70.9%)
windows that meet the L    58 of 225          205 of 225
judged markers             0                  0
========================== ================== ==================

The stock markers fall in the same 14 rules as in the full pass, and GATE.S.1 has none in three of the runs. Over
the 16 runs they range as follows.

============== ================= ==============
rule           markers per run   runs with any
============== ================= ==============
V7.M8.AUX.2    28,356 to 30,170  16
V5.M6.AUX.2    20,397 to 26,481  16
V2.M3.AUX.2    11,692 to 13,728  16
V4.M5.AUX.2    6,624 to 7,116    16
M4.S.5         3,683 to 4,977    16
M1.S.2         2,165 to 2,749    16
LIG.S.4-5      1,672 to 2,213    16
M5.S.5         1,337 to 1,897    16
V6.M7.AUX.2    224 to 896        16
LIG.LISD.S.7   46 to 724         16
V0.S.1         14 to 183         16
GATE.S.1       0 to 121          13
M4.S.3         19 to 39          16
M4.S.4         13 to 31          16
============== ================= ==============

Regions
-------

A window is named by its column and row, so window (c, r) spans x from 9.498 c to 9.498 (c + 1) um and y
likewise. The regions come from the full pass's DEF:

* Inner corner. The reflex corner of the outline, at (80.73, 80.73) um, is the middle of window (8, 8).
* Notch pin edges. The ``alu_tag`` pins lie on the north leg's notch edge from x = 63.28 to 76.72 um, in windows
  (6, 8), (7, 8) and (8, 8). The ``spec_tag`` and ``spec_cancel`` pins lie on the east leg's notch edge from
  y = 61.74 to 76.72 um, in windows (8, 6), (8, 7) and (8, 8).
* Payload channels. They run between the macro columns of pipes 0 and 1 (x = 108.57 to 125.36 um) and of pipes 2
  and 3 (x = 137.52 to 154.28 um), from y = 12.43 to 79.63 um. That is columns 11 to 13 and 14 to 16, rows 1 to
  8, 24 windows each. A window counts when it overlaps a channel by more than the 1.08 um halo both ways, so the
  columns that hold the macro pin edges (11, 13, 14 and 16) are included.
* Predictor channel. It runs between the predictor columns from x = 9.44 to 26.14 um and y = 93.17 to 160.37 um,
  which is columns 1 and 2, rows 9 to 16. Column 0 meets the channel only in 0.06 um of halo.

================== ========= ===== ===============================
region             windows   run   not run
================== ========= ===== ===============================
inner corner       1         1
notch pin edges    5         5
payload, pipes 0-1 24        24
payload, pipes 2-3 24        24
predictor channel  16        12    (1, 9), (1, 10), (1, 14), (1, 15)
================== ========= ===== ===============================

The seeds that ran each region window, from ``scripts/drc_windows.py``::

   inner corner
      (8,8) 0,19,20,65,66,75,81
   notch pin edges
      (6,8) 1,4,16,20,76,81; (7,8) 1,19; (8,6) 33; (8,7) 25; (8,8) 0,19,20,65,66,75,81
   payload channel of pipes 0 and 1, x 108.57 to 125.36
      (11,1) 25; (11,2) 3; (11,3) 19,25; (11,4) 1,16,65; (11,5) 65; (11,6) 0,4,20; (11,7) 0;
      (11,8) 1,2,3,4,74,81; (12,1) 0,19,20,66,75; (12,2) 0,20; (12,3) 19,20,76; (12,4) 25,65,74,75,76;
      (12,5) 16,19,33,65; (12,6) 81; (12,7) 4,16,33; (12,8) 1,4,25,66; (13,1) 2,4; (13,2) 16; (13,3) 2,65;
      (13,4) 1,20,65,76; (13,5) 19; (13,6) 81; (13,7) 76; (13,8) 1,33,66
   payload channel of pipes 2 and 3, x 137.52 to 154.28
      (14,1) 75,76; (14,2) 0; (14,3) 16; (14,4) 2,20,25,76; (14,5) 0,75,76; (14,6) 66; (14,7) 1,74,76,81;
      (14,8) 2,74,75,81; (15,1) 1,16,74; (15,2) 75; (15,3) 81; (15,4) 20; (15,5) 33; (15,6) 76;
      (15,7) 0,25; (15,8) 1,20,25,33,76; (16,1) 4,74,76; (16,2) 2; (16,3) 0,4; (16,4) 4,16; (16,5) 0,16,74;
      (16,6) 65; (16,7) 66; (16,8) 1,66,74
   predictor channel, x 9.44 to 26.14
      (1,11) 33; (1,12) 25; (1,13) 4,65; (1,16) 19; (2,9) 1; (2,10) 0,76; (2,11) 0,20,25,33,75;
      (2,12) 0,16,19,65,66,81; (2,13) 3,16,19,66,76; (2,14) 25; (2,15) 74; (2,16) 20

Map
---

The map is generated by ``scripts/drc_windows.py`` from the 16 run folders and the full pass's DEF (north is up,
column 0 at the west edge). The left grid gives how many of the 16 runs ran each window, with ``+`` for ten or
more. The right grid marks the regions: ``C`` inner corner, ``N`` notch pins, ``P`` payload channels, ``R``
predictor channel. Blank windows lie wholly in the notch.

::

   16  . 1 1 . 1 3 6 7 5 2 9 6 4 6 7 4 .    . R R . . . . . . . . . . . . . .
   15  . . 1 1 1 6 + 7 6 6 8 4 6 7 6 5 1    . R R . . . . . . . . . . . . . .
   14  . . 1 . 4 5 2 5 6 9 + 9 + + 3 5 1    . R R . . . . . . . . . . . . . .
   13  . 2 5 1 3 4 5 2 6 4 6 9 6 7 7 9 .    . R R . . . . . . . . . . . . . .
   12  . 1 6 3 5 7 5 4 7 8 7 7 6 8 5 7 .    . R R . . . . . . . . . . . . . .
   11  . 1 5 1 5 + + 6 5 8 8 5 6 + 8 6 1    . R R . . . . . . . . . . . . . .
   10  . . 2 1 5 3 3 4 6 9 8 + 9 9 9 4 1    . R R . . . . . . . . . . . . . .
    9  . . 1 3 7 5 2 4 7 8 8 + 9 7 9 7 2    . R R . . . . . . . . . . . . . .
    8  . . 1 3 2 1 6 2 7 3 5 6 4 3 4 5 3    . . . . . . N N C . . P P P P P P
    7                  1 8 4 1 3 1 4 2 1                    N . . P P P P P P
    6                  1 2 5 3 1 1 1 1 1                    N . . P P P P P P
    5                  1 7 5 1 4 1 3 1 3                    . . . P P P P P P
    4                  3 6 3 3 5 4 4 1 2                    . . . P P P P P P
    3                  5 6 4 2 3 2 1 1 2                    . . . P P P P P P
    2                  4 6 3 1 2 1 1 1 1                    . . . P P P P P P
    1                  3 9 3 1 5 2 2 3 3                    . . . P P P P P P
    0                  . 9 3 4 4 4 4 6 2                    . . . . . . . . .
       0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6    0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6

It was printed by::

   python3 scripts/drc_windows.py build/flow/final.def 0=FULL_PASS/signoff/liq 1=build/drc_seed1 ... \
       81=build/drc_seed81 --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_*.lef

where ``FULL_PASS`` is the full pass's own build folder.

What was not run
----------------

Of the 225 windows that meet the L, 20 were not run. Four of them are in the predictor channel: (1, 9), (1, 10),
(1, 14) and (1, 15), which hold 0, 2, 9 and 13 logic cells. None of the four came up in any of the 85 draws of
seeds 0 to 84, so more seeds of this kind are unlikely to reach them soon. The other 16 lie outside the named
regions: column 0 over the west predictor macros (rows 8 to 16), (1, 8), (3, 14) and (3, 16) at the predictor
macros, (8, 0) at the south edge, and (16, 12), (16, 13) and (16, 16) at the east edge. Ten of these came up in
draws that were stopped, and seeds 5, 10, 35, 36, 43, 47, 67, 69 and 77 would run all ten. The 64 windows wholly
in the notch hold nothing and were not run. The tap-only windows are not counted anywhere above.

The draw depends on where the cells are, so the same seeds may draw other windows on another GDS of the same
die. The seeds above are the ones to repeat there, and the map script shows what they drew. The macros are black
boxes in the GDS, as in every DRC run of this block.

The late change
---------------

The late change's GDS has since run the same 16 seeds (run record "DRC over more windows, frozen block and late
change"). Its seeds drew the same 205 windows in all, so the two GDS were judged on the same windows, with no
judged marker on either. To compare the two sets, each of the frozen block's 16 seeds was started once more on
the frozen GDS of a development build identical to the full pass's and stopped when its window files were
written; ``scripts/drc_windows.py`` on those 16 folders printed the same 205 windows and the same region lines as
above, and its ``--against`` option compared them with the late change's runs.

The speed grade
---------------

The speed grade's GDS ran the same 16 seeds: the default seed in its record run (``signoff run
signoff/liq_1ghz.toml --record -j 8`` at ``4a712c3``) and the other 15 each alone, as ``signoff run
signoff/liq_1ghz.toml --only drc --seed N --out build/drc_grade_seedN``, from the development build whose
database the release rebuilt bit for bit. Seeds 1 to 4 ran at 2 jobs beside other runs, seeds 16 to 65 six at a
time at 2 jobs, and seeds 66 to 81 five at a time at 3 jobs after the release. No window held a judged marker.

==== ========== ===== ============ ======= ============= ========
seed windows    new   cumulative   judged  stock markers time (s)
==== ========== ===== ============ ======= ============= ========
0    58         58    58           0       88,528        1,831
1    58         39    97           0       83,992        2,240
2    57 + 1     27    124          0       88,351        2,288
3    56 + 2     17    141          0       87,930        2,266
4    57 + 1     9     150          0       85,130        1,518
16   58         10    160          0       92,416        1,341
19   58         7     167          0       89,233        1,405
20   57 + 1     5     172          0       85,211        1,318
25   58         7     179          0       87,214        1,359
33   58         8     187          0       83,678        1,350
65   57 + 1     2     189          0       89,275        1,320
66   58         2     191          0       91,207        1,358
74   57 + 1     2     193          0       93,382        1,327
75   58         3     196          0       84,874        1,337
76   58         3     199          0       87,790        1,245
81   57 + 1     2     201          0       86,888        1,349
7    58         2     203          0       91,156        1,428
13   58         1     204          0       90,324        1,425
38   58         1     205          0       87,468        1,500
43   58         1     206          0       84,926        1,523
44   57 + 1     1     207          0       87,021        1,481
63   58         1     208          0       86,287        1,536
==== ========== ===== ============ ======= ============= ========

The time of seed 0 is counted from the start of the record run. The grade's cells lie otherwise than the frozen
block's, so the same seeds drew other windows: 201 of 289 (69.6%), 197 of them among the frozen block's 205.
``scripts/drc_windows.py`` on the grade's DEF with ``--against`` the frozen block's 16 seeds printed::

    distinct windows: 201 of 289 (69.6%)

    compared runs: 205 distinct windows, 197 of them also run here
    only in the compared runs (8): 2,9 2,10 2,12 2,14 2,16 11,5 15,6 15,7
    only here (4): 8,0 16,12 16,13 16,16

So after the 16 seeds eight windows that the frozen block ran were not run on the grade: (11, 5) in the channel of
payload pipes 0 and 1, (15, 6) and (15, 7) in the channel of pipes 2 and 3, and (2, 9), (2, 10), (2, 12), (2, 14)
and (2, 16) in the predictor channel; the inner corner and the five notch pin windows were run. To reach the
eight, the 69 seeds from 5 to 84 that had not run were started on the grade's GDS, 14 at a time at one job, and
stopped as soon as their window files were written; these stopped runs judged nothing. Seven of the eight came up:
(2, 9) in seed 43, (2, 12) in seeds 7, 13, 38, 46, 53, 69, 70 and 79, (2, 14) in 13 and 78, (2, 16) in 44,
(11, 5) in 15 seeds, (15, 6) in 63 and 82, and (15, 7) in 6, 7, 39, 48, 55 and 56. Window (2, 10) came up in
none. Seeds 7, 13, 38, 43, 44 and 63, which hold all seven, then ran to the end, six at a time at 2 jobs (the last
six rows above). Over the 22 seeds the map script printed::

    distinct windows: 208 of 289 (72.0%)

    compared runs: 205 distinct windows, 204 of them also run here
    only in the compared runs (1): 2,10
    only here (4): 8,0 16,12 16,13 16,16

So the grade's GDS was judged on every window of the frozen block's 205 but (2, 10), a predictor channel window,
and on four more, with no judged marker. The map below is of the first 16
seeds only (runs on the grade's GDS on the left, regions from the grade's DEF on the right)::

   16  . 1 . . 1 3 6 2 4 2 9 6 4 6 6 4 6    . R R . . . . . . . . . . . . . .
   15  . . 1 1 2 6 4 6 6 6 6 4 7 5 6 6 7    . R R . . . . . . . . . . . . . .
   14  . . . . 4 5 2 6 6 8 + 9 + + 2 5 +    . R R . . . . . . . . . . . . . .
   13  . 2 1 1 3 4 5 2 6 4 6 9 8 7 8 + 7    . R R . . . . . . . . . . . . . .
   12  . 1 . 3 5 5 5 5 7 6 9 7 7 8 5 8 2    . R R . . . . . . . . . . . . . .
   11  . 1 1 1 5 + 8 7 5 7 8 6 6 + 9 6 6    . R R . . . . . . . . . . . . . .
   10  . . . 1 6 3 3 5 6 9 8 + 9 8 9 4 3    . R R . . . . . . . . . . . . . .
    9  . . . 1 7 7 2 4 7 8 8 + 9 7 8 7 5    . R R . . . . . . . . . . . . . .
    8  . . 1 3 2 1 6 2 7 5 5 4 4 3 4 5 3    . . . . . . N N C . . P P P P P P
    7                  1 8 3 1 1 1 3 . 1                    N . . P P P P P P
    6                  1 2 5 2 2 1 1 . 1                    N . . P P P P P P
    5                  2 7 5 . 4 1 3 1 3                    . . . P P P P P P
    4                  3 5 4 2 5 4 4 1 1                    . . . P P P P P P
    3                  5 6 6 2 3 2 1 1 2                    . . . P P P P P P
    2                  2 6 3 1 3 1 1 1 1                    . . . P P P P P P
    1                  3 9 3 1 5 2 1 3 3                    . . . P P P P P P
    0                  1 9 4 4 5 4 4 5 2                    . . . . . . . . .
       0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6    0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6

The low-power grade
-------------------

The low-power grade's GDS ran the frozen block's 16 seeds: the default seed in its record run (``signoff run
signoff/liq_1ghz_lp.toml --record -j 5`` at ``0d48a53``) and the other 15 as ``signoff run
signoff/liq_1ghz_lp.toml --only drc --seed N --out build/drc_lp_seedN -j 2``, five at a time, from the
development build of ``b5ad374`` whose database the release rebuilds bit for bit. No window held a judged marker.

==== ========== ===== ======= ============= ========
seed windows    new   judged  stock markers time (s)
==== ========== ===== ======= ============= ========
0    58         58    0       87,832          1,501
1    58         40    0       88,444          1,307
2    57 + 1     24    0       89,499          1,362
3    56 + 2     18    0       87,687          1,420
4    57 + 1     10    0       86,504          1,242
16   58         10    0       90,978          1,380
19   58         8     0       89,253          1,397
20   57 + 1     6     0       85,397          1,292
25   58         6     0       88,955          1,282
33   58         6     0       85,028          1,272
65   57 + 1     3     0       91,328          1,250
66   58         2     0       89,829          936
74   57 + 1     2     0       92,821          908
75   58         2     0       85,407          923
76   58         4     0       86,185          900
81   57 + 1     2     0       87,602          922
==== ========== ===== ======= ============= ========

The time of seed 0 is counted from the start of the record run. This grade's cells lie otherwise than the frozen
block's, so the same seeds drew 201 windows of 289 (69.6%). Compared with the frozen block's map above (its
left grid read window by window), 198 of them are among the frozen block's 205. The seven windows that the frozen
block ran and this GDS did not are (2, 9), (2, 10), (2, 12) and (2, 14) in the predictor channel, (3, 13) at the
predictor macros, (14, 2) in the channel of payload pipes 2 and 3 and (16, 0) at the east edge, and the three run
here alone are (16, 12), (16, 13) and (16, 16) at the east edge. The inner corner and the five notch pin windows
were run. No further seeds were drawn for the seven. The map of the 16 seeds (runs on this GDS on the left,
regions from its DEF on the right), printed by ``scripts/drc_windows.py build/grade_lp/flow/final.def
0=build/signoff/liq_1ghz_lp 1=build/drc_lp_seed1 ... 81=build/drc_lp_seed81 --lef
$FLOW_HOME/platforms/asap7/lef/fakeregfile_*.lef``::

   16  . 1 1 . 1 3 5 2 4 2 9 6 4 6 7 4 6    . R R . . . . . . . . . . . . . .
   15  . . 1 1 3 6 4 7 6 5 6 4 6 7 6 6 7    . R R . . . . . . . . . . . . . .
   14  . . . . 5 5 2 7 6 8 + 9 + + 2 5 9    . R R . . . . . . . . . . . . . .
   13  . 2 1 . 4 4 5 3 6 4 6 9 8 7 7 + 7    . R R . . . . . . . . . . . . . .
   12  . 1 . 2 5 + 5 5 7 6 7 7 7 7 5 7 2    . R R . . . . . . . . . . . . . .
   11  . 1 1 1 5 + 8 5 5 8 8 6 6 + 9 7 6    . R R . . . . . . . . . . . . . .
   10  . . . 1 5 3 3 5 6 9 8 + 9 8 8 5 3    . R R . . . . . . . . . . . . . .
    9  . . . 1 7 7 3 4 7 8 8 + 9 7 9 7 5    . R R . . . . . . . . . . . . . .
    8  . . 1 2 2 1 6 2 7 4 6 6 4 3 4 5 3    . . . . . . N N C . . P P P P P P
    7                  1 7 7 1 3 1 4 2 1                    N . . P P P P P P
    6                  1 2 5 2 2 1 1 1 1                    N . . P P P P P P
    5                  2 7 5 1 2 1 2 1 3                    . . . P P P P P P
    4                  3 5 4 2 5 3 4 1 1                    . . . P P P P P P
    3                  5 6 6 2 3 2 1 1 2                    . . . P P P P P P
    2                  2 6 3 1 3 1 . 1 1                    . . . P P P P P P
    1                  1 7 3 1 5 2 1 1 2                    . . . P P P P P P
    0                  . 9 4 4 5 2 3 5 .                    . . . . . . . . .
       0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6    0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6

The area recovery
-----------------

The area recovery's GDS ran the frozen block's 16 seeds: the default seed in its record run (``signoff run
signoff/liq_dense.toml --record -j 5`` at ``3a70cf0``) and the other 15 as ``signoff run
signoff/liq_dense.toml --only drc --seed N --out build/drc_dense_seedN -j 2``, up to eight at a time, on the
development build of ``563d417`` whose database the release rebuilds bit for bit. Its die is 155.52 um, which
the sign-off command splits into 16 x 16 windows of 9.72 um, and each seed drew 52 of the 256. No window held a
judged marker. The map printed by ``scripts/drc_windows.py build/dense/flow/final.def 0=build/signoff/liq_dense
1=build/drc_dense_seed1 ... 81=build/drc_dense_seed81 --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_*.lef``::

    window grid: 16 x 16 of 9.7200 um, origin at the south-west corner of the die

    run         windows     new  judged   stock check s
    0                52      52       0   89596 891
    1                52      31       0   84278 955
    2              51+1      18       0   86843 940
    3              50+2      13       0   84412 919
    4              51+1       6       0   84790 926
    16               52      12       0   84506 924
    19               52       4       0   85814 942
    20             51+1       6       0   82382 806
    25               52       4       0   86283 866
    33               52       6       0   82581 844
    65             51+1       1       0   85562 859
    66               52       1       0   87038 910
    74             51+1       2       0   87501 921
    75               52       2       0   84585 884
    76               52       1       0   86581 885
    81             51+1       1       0   84268 837

    distinct windows: 160 of 256 (62.5%)
    inner corner                                  1 of  1 run
    notch pin edges                               3 of  4 run; missing 8,6
    channel of u_payload, x 92.21 to 114.19      24 of 24 run
    channel of u_payload, x 126.35 to 148.34     22 of 24 run; missing 15,1 15,7
    channel of u_predictor, x 9.44 to 26.14       5 of 14 run; missing 1,9 1,10 1,11 1,13 1,14 1,15 2,9 2,10 2,14

    runs that drew each window (left, + for ten or more), and regions (right): C inner corner,
    N notch pins, P payload channel, R predictor channel; blank is outside the die

    15  . . 1 1 5 6 + 7 6 6 3 2 1 4 5 1    . R R . . . . . . . . . . . . .
    14  . . . . 8 5 2 9 7 9 + 9 + 7 2 4    . R R . . . . . . . . . . . . .
    13  . . 1 1 7 6 5 4 7 8 7 + 7 5 7 8    . R R . . . . . . . . . . . . .
    12  . 2 3 3 5 4 5 5 8 8 9 7 6 6 3 6    . R R . . . . . . . . . . . . .
    11  . . 1 1 4 7 8 7 5 9 8 5 6 8 7 3    . R R . . . . . . . . . . . . .
    10  . . . 1 5 3 3 4 6 9 8 + 9 8 8 4    . R R . . . . . . . . . . . . .
     9  . . . . 7 6 3 3 7 8 9 + 9 6 9 7    . R R . . . . . . . . . . . . .
     8  . . 1 3 2 1 7 4 9 6 7 6 6 3 4 5    . . . . . . N N C P P P . P P P
     7                  1 4 + 5 1 9 5 .                    N P P P . P P P
     6                  . 2 5 4 1 3 2 1                    N P P P . P P P
     5                  . 3 5 5 1 4 9 1                    . P P P . P P P
     4                  . 3 3 5 . 9 8 1                    . P P P . P P P
     3                  1 3 + 6 . + 6 2                    . P P P . P P P
     2                  . 3 7 3 . 8 3 3                    . P P P . P P P
     1                  . 1 3 1 2 6 3 .                    . P P P . P P P
     0                  1 6 . 4 4 2 2 .                    . . . . . . . .
        0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5    0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5

The windows are not those of the frozen block's grid, so they are not compared window by window. The 16 seeds
drew 160 windows (62.5%), among them the inner corner, three of the four notch pin windows, every window of the
first payload channel and 22 of the second's 24. Window (8, 6) on the east leg's notch edge, two windows at the
ends of the second payload channel and nine of the predictor channel's 14 were not run on this GDS. No further
seeds were drawn for them.

The repair pass
---------------

The repair pass laid out every released block again, so the sections above speak of earlier databases. The four
GDS of the repair pass were judged on the same 16 seeds. They came from the development build of ``0e153b6``,
whose four ``12_finish.odb`` and GDS digests are those of release 1.5 (``release_1_5.rst``), and ran as::

    signoff run signoff/BLOCK.toml --only drc --seed N --out FOLDER -j 2

up to seven at a time, seed 0 included, since the release's own folders were not kept. All 64 runs ended in
``PASS  drc 3 of 3 items passed``, and no window held a judged marker. Each run took 874 to 1,064 s, and the stock
markers of the 14 rules that stock blocks break too ranged from 78,838 to 93,539 a run.

The frozen block
~~~~~~~~~~~~~~~~

``python3 scripts/drc_windows.py build/flow/final.def 0=FOLDER_0 ... 81=FOLDER_81 --lef
$FLOW_HOME/platforms/asap7/lef/fakeregfile_*.lef`` printed::

    window grid: 17 x 17 of 9.4976 um, origin at the south-west corner of the die

    run         windows     new  judged   stock check s
    0                58      58       0   82455 953
    1                58      40       0   80731 974
    2              57+1      27       0   84074 998
    3              56+2      16       0   87115 1036
    4              57+1       9       0   81919 999
    16               58      10       0   86480 1021
    19               58       7       0   84802 1020
    20             57+1       5       0   83423 983
    25               58       6       0   87205 1033
    33               58       6       0   85447 1006
    65             57+1       2       0   85181 950
    66               58       1       0   86992 1020
    74             57+1       1       0   85582 948
    75               58       4       0   83962 962
    76               58       3       0   78838 891
    81             57+1       4       0   83814 953

    distinct windows: 199 of 289 (68.9%)

    inner corner                                  1 of  1 run
    notch pin edges                               5 of  5 run
    channel of u_payload, x 108.57 to 125.36     24 of 24 run
    channel of u_payload, x 137.52 to 154.28     22 of 24 run; missing 16,4 16,7
    channel of u_predictor, x 9.44 to 26.14      10 of 16 run; missing 1,9 1,10 1,14 1,15 2,14 2,16

    runs that drew each window (left, + for ten or more), and regions (right): C inner corner,
    N notch pins, P payload channel, R predictor channel; blank is outside the die

    16  . 1 . . . . 1 2 4 2 9 6 4 6 7 4 .    . R R . . . . . . . . . . . . . .
    15  . . 1 1 1 3 8 7 6 6 7 5 7 7 6 5 .    . R R . . . . . . . . . . . . . .
    14  . . . . 1 5 2 7 7 9 + 9 + + 3 5 1    . R R . . . . . . . . . . . . . .
    13  . 2 5 1 3 4 5 2 7 7 6 + 8 7 7 9 .    . R R . . . . . . . . . . . . . .
    12  . 1 5 2 7 7 5 4 7 9 9 7 6 8 5 7 .    . R R . . . . . . . . . . . . . .
    11  . 1 5 1 5 + + 7 5 9 8 6 6 + 8 7 2    . R R . . . . . . . . . . . . . .
    10  . . 2 1 5 3 3 5 6 9 8 + 9 8 8 4 1    . R R . . . . . . . . . . . . . .
     9  . . 2 3 7 7 2 4 7 9 8 + 9 7 9 7 2    . R R . . . . . . . . . . . . . .
     8  . . 1 3 2 1 6 3 7 3 5 6 5 3 4 5 3    . . . . . . N N C . . P P P P P P
     7                  1 7 3 1 3 1 4 2 .                    N . . P P P P P P
     6                  1 2 5 3 1 1 1 1 1                    N . . P P P P P P
     5                  1 7 5 3 3 1 3 1 3                    . . . P P P P P P
     4                  3 6 3 3 5 4 4 1 .                    . . . P P P P P P
     3                  5 7 6 5 3 2 1 1 2                    . . . P P P P P P
     2                  3 6 3 1 3 1 1 1 1                    . . . P P P P P P
     1                  3 7 3 1 5 2 2 2 3                    . . . P P P P P P
     0                  1 9 3 4 5 4 4 7 2                    . . . . . . . . .
        0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6    0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6

The 16 seeds drew 199 windows (68.9%). Read against the map of the earlier database above, 198 of them are among
its 205; the new draw adds (8, 0) at the south edge and leaves out seven: (16, 4) and (16, 7) in the second
payload channel, (2, 14) and (2, 16) in the predictor channel, and (4, 16), (5, 16) and (16, 15) at the north and
east edges, outside the named regions.

The late change and the grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same command on each block's DEF, with ``--against`` the frozen block's 16 folders, printed:

``liq_eco``::

    run         windows     new  judged   stock check s
    0                58      58       0   86591 936
    1                58      40       0   85492 939
    2              57+1      28       0   90751 987
    3              56+2      15       0   91616 1001
    4              57+1       9       0   86652 983
    16               58       9       0   92023 1019
    19               58       7       0   90018 1029
    20             57+1       6       0   87800 979
    25               58       6       0   92257 1058
    33               58       6       0   90530 1023
    65             57+1       2       0   91962 989
    66               58       1       0   91451 1064
    74             57+1       2       0   91972 1028
    75               58       3       0   89884 1022
    76               58       4       0   83253 952
    81             57+1       4       0   88343 1013

    distinct windows: 200 of 289 (69.2%)
    compared runs: 199 distinct windows, 199 of them also run here
    only in the compared runs (0): none
    only here (1): 2,16
    inner corner                                  1 of  1 run
    notch pin edges                               5 of  5 run
    channel of u_payload, x 108.57 to 125.36     24 of 24 run
    channel of u_payload, x 137.52 to 154.28     22 of 24 run; missing 16,4 16,7
    channel of u_predictor, x 9.44 to 26.14      11 of 16 run; missing 1,9 1,10 1,14 1,15 2,14

``liq_1ghz``::

    run         windows     new  judged   stock check s
    0                58      58       0   89388 963
    1                58      38       0   83050 973
    2              57+1      28       0   89723 999
    3              56+2      19       0   87031 1016
    4              57+1       9       0   83746 977
    16               58      12       0   89158 999
    19               58       5       0   90693 1030
    20             57+1       7       0   84795 940
    25               58       9       0   86851 974
    33               58       7       0   84971 979
    65             57+1       3       0   88711 934
    66               58       1       0   87570 987
    74             57+1       1       0   90945 940
    75               58       2       0   86537 974
    76               58       4       0   86124 924
    81             57+1       2       0   84288 985

    distinct windows: 205 of 289 (70.9%)
    compared runs: 199 distinct windows, 194 of them also run here
    only in the compared runs (5): 2,9 2,10 5,8 8,0 11,5
    only here (11): 1,14 2,14 2,16 3,14 3,16 4,16 5,16 16,12 16,13 16,15 16,16
    inner corner                                  1 of  1 run
    notch pin edges                               5 of  5 run
    channel of u_payload, x 108.57 to 125.36     23 of 24 run; missing 11,5
    channel of u_payload, x 137.52 to 154.28     22 of 24 run; missing 16,4 16,7
    channel of u_predictor, x 9.44 to 26.14      11 of 16 run; missing 1,9 1,10 1,15 2,9 2,10

``liq_1ghz_lp``::

    run         windows     new  judged   stock check s
    0                58      58       0   92382 997
    1                58      38       0   88086 985
    2              57+1      26       0   93446 1017
    3              56+2      18       0   89116 1043
    4              57+1      11       0   85218 980
    16               58      12       0   91373 985
    19               58       7       0   90755 1038
    20             57+1       6       0   86775 1003
    25               58       9       0   87831 1002
    33               58       6       0   88409 1016
    65             57+1       4       0   90767 970
    66               58       1       0   89954 1027
    74             57+1       2       0   93539 981
    75               58       3       0   87599 956
    76               58       1       0   89126 874
    81             57+1       2       0   87161 906

    distinct windows: 204 of 289 (70.6%)
    compared runs: 199 distinct windows, 193 of them also run here
    only in the compared runs (6): 2,9 2,10 5,8 8,0 11,5 15,5
    only here (11): 1,14 2,14 2,16 3,16 4,16 5,16 16,4 16,12 16,13 16,15 16,16
    inner corner                                  1 of  1 run
    notch pin edges                               5 of  5 run
    channel of u_payload, x 108.57 to 125.36     23 of 24 run; missing 11,5
    channel of u_payload, x 137.52 to 154.28     22 of 24 run; missing 15,5 16,7
    channel of u_predictor, x 9.44 to 26.14      11 of 16 run; missing 1,9 1,10 1,15 2,9 2,10

The late change drew every window that the frozen block drew, and (2, 16). The grades' cells lie otherwise, so
their draws differ by five and six windows from the frozen block's and reach 205 and 204 windows.

Seeds for the windows left out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To find seeds that reach the windows left out, further seeds were started and stopped as soon as their window
files were written, before the deck ran, and the window of each file was read with the map script's own
function: seeds 5 to 159 (144 draws) on the frozen block's GDS, and seeds 5 to 84 (69 draws) on each grade's.
These stopped runs checked nothing and are not counted above. They showed:

On the frozen block's GDS, (16, 4) came up in 12 of the 144 draws (seeds 37, 43, 60, 83, 88, 108, 117, 123,
126, 130, 133 and 156), (16, 7) in six (52, 110, 113, 127, 129 and 150), (1, 9) only in seed 120, (1, 10) in 26
and 110, (1, 14) only in 140, (2, 14) in 13, 78, 130 and 155, (2, 16) in 44, 141 and 159, (4, 16) in 39 and 155,
(5, 16) only in 151 and (16, 15) only in 89. Window (1, 15) of the predictor channel came up in none, so it is
still in none of 160 draws. Seeds 110, 130, 39, 44, 89, 120, 140 and 151 hold the other ten.

On the speed grade's GDS, (11, 5) came up in 14 draws, (16, 4) in seeds 37, 43, 60 and 83, (16, 7) only in 52,
(1, 15) in 15 and 45 and (2, 9) only in 43; (1, 9), (1, 10) and (2, 10) came up in none. Seeds 15, 43 and 52
hold the five. On the low-power grade's, (11, 5) came up in 15 draws, (15, 5) in 9, 18 and 44, (16, 7) only in
52, (1, 15) in 15 and 45, (2, 9) only in 43 and (2, 10) only in 30; (1, 9) and (1, 10) came up in none. Seeds
15, 9, 30, 43 and 52 hold the six.

Those seeds then ran to the end as above, at one job each, all sixteen at once (1,727 to 1,954 s each). No
window held a judged marker. With the 16 seeds in front of them (labels are seeds), the map script printed for
the frozen block::

    110            57+1       2       0   87918 1884
    130            57+1       3       0   85559 1847
    39             57+1       1       0   81470 1834
    44             57+1       1       0   84286 1874
    89             56+2       1       0   80384 1772
    120              58       1       0   87476 1954
    140              58       2       0   79556 1788
    151              58       2       0   80567 1727

    distinct windows: 212 of 289 (73.4%)
    inner corner                                  1 of  1 run
    notch pin edges                               5 of  5 run
    channel of u_payload, x 108.57 to 125.36     24 of 24 run
    channel of u_payload, x 137.52 to 154.28     24 of 24 run
    channel of u_predictor, x 9.44 to 26.14      15 of 16 run; missing 1,15

    runs that drew each window (left, + for ten or more), and regions (right): C inner corner,
    N notch pins, P payload channel, R predictor channel; blank is outside the die

    16  1 1 1 1 1 1 1 4 4 3 + 8 9 9 + 8 .    . R R . . . . . . . . . . . . . .
    15  . . 1 1 1 5 + + 7 8 + + + 9 + 8 1    . R R . . . . . . . . . . . . . .
    14  . 1 1 . 1 7 4 + + + + + + + 5 8 1    . R R . . . . . . . . . . . . . .
    13  . 6 6 1 4 6 9 7 9 + + + + + + + .    . R R . . . . . . . . . . . . . .
    12  . 2 7 2 9 9 5 7 + + + + + + 9 + .    . R R . . . . . . . . . . . . . .
    11  . 1 7 2 7 + + + 8 + + + + + 9 8 3    . R R . . . . . . . . . . . . . .
    10  . 1 3 1 6 4 6 + 9 + + + + + + 7 2    . R R . . . . . . . . . . . . . .
     9  . 1 4 3 9 + 3 6 + + + + + + + 9 3    . R R . . . . . . . . . . . . . .
     8  . 1 1 4 2 3 7 5 + 5 7 6 8 5 6 5 3    . . . . . . N N C . . P P P P P P
     7                  3 + 8 3 4 2 5 3 1                    N . . P P P P P P
     6                  3 6 8 4 3 1 3 1 2                    N . . P P P P P P
     5                  5 8 6 6 4 2 4 2 4                    . . . P P P P P P
     4                  6 + 5 6 7 4 6 4 1                    . . . P P P P P P
     3                  6 + 8 8 4 2 1 1 3                    . . . P P P P P P
     2                  3 + 5 1 4 1 2 1 2                    . . . P P P P P P
     1                  5 8 5 2 5 3 2 2 3                    . . . P P P P P P
     0                  1 + 7 6 6 5 7 + 5                    . . . . . . . . .
        0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6    0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6

for the speed grade (the last rows only)::

    15               58       2       0   88559 1947
    43               58       3       0   84596 1899
    52               58       1       0   93525 1915

    distinct windows: 211 of 289 (73.0%)
    inner corner                                  1 of  1 run
    notch pin edges                               5 of  5 run
    channel of u_payload, x 108.57 to 125.36     24 of 24 run
    channel of u_payload, x 137.52 to 154.28     24 of 24 run
    channel of u_predictor, x 9.44 to 26.14      13 of 16 run; missing 1,9 1,10 2,10

and for the low-power grade::

    15               58       2       0   89775 1933
    9              57+1       1       0   91482 1848
    30               58       1       0   89933 1902
    43               58       2       0   87183 1886
    52               58       1       0   96025 1935

    distinct windows: 211 of 289 (73.0%)
    inner corner                                  1 of  1 run
    notch pin edges                               5 of  5 run
    channel of u_payload, x 108.57 to 125.36     24 of 24 run
    channel of u_payload, x 137.52 to 154.28     24 of 24 run
    channel of u_predictor, x 9.44 to 26.14      14 of 16 run; missing 1,9 1,10

So on the repair pass's GDS the frozen block has run 212 of the 225 windows that meet the L, every window of the
named regions but (1, 15) of the predictor channel, which no draw reached. The speed grade has run 211, all but
(1, 9), (1, 10) and (2, 10) of the predictor channel, and the low-power grade 211, all but (1, 9) and (1, 10).
The further seeds were not run on the late change's GDS, whose 16 seeds already drew every window that the
frozen block's 16 drew; it stays at 200 windows.
