DRC over more windows, frozen block and late change
===================================================

The sign-off's DRC deck runs on 58 of the die's 289 windows of about 10 um, drawn by ``--seed``. The frozen
block's GDS ran 16 seeds, the default and 15 more, which covered 205 of the 289 windows (70.9%; run record "DRC
windows of the frozen block"). The late change's GDS has now run the same 16 seeds, and the two GDS were judged on
the same 205 windows. No judged marker was found on either.

How it was run
--------------

Each seed ran the ``drc`` group alone with its own ``--out``, from the development build of commit ``dc09007``,
whose frozen and late change databases are bit for bit those of release 1.0 (SHA-256 of ``12_finish.odb`` and
``final.v`` of both, and the GDS digest of ``scripts/gds_digest.py``)::

    signoff run signoff/liq_eco.toml --only drc --seed N --out build/drc_eco_seedN -j 2

Seeds 16, 19, 20, 25, 33, 65, 66, 74, 75, 76 and 81 ran to the end, three at a time at 2 jobs each, from 14:12 to
16:32 UTC. The default seed and seeds 1 to 4 had run on the release's GDS before (release 1.0, and
commits ``295ac42`` and ``8a070e6``); their figures below are from those runs. To map their windows again, each of those five seeds and
each of the frozen block's 16 was started once more and stopped as soon as its window files were written, before
the deck ran (about 3 minutes each at one job); these stopped runs judged nothing. The window map
is ``scripts/drc_windows.py``, which now also compares the windows of two sets of runs on the same die
(``--against``)::

    python3 scripts/drc_windows.py build/eco/flow/final.def 0=build/drcwin_eco_seed0 ... 4=build/drcwin_eco_seed4 \
        16=build/drc_eco_seed16 ... 81=build/drc_eco_seed81 --against 0=build/drcwin_frozen_seed0 ... \
        81=build/drcwin_frozen_seed81 --lef $FLOW_HOME/platforms/asap7/lef/fakeregfile_*.lef

Windows and markers per seed
----------------------------

"Windows" are those placed on the grid, with the tap-only windows after the plus sign; "new" counts the windows
that no seed above had run. "Stock" markers lie in the 14 rules that the kit's stock blocks break too, which the
sign-off does not judge. The time is the check's own, as the command printed it, with three runs side by side.

==== ================================= ============================================================
seed frozen block                      late change
     windows, new, judged, stock       windows, new, cumulative, judged, stock, time (s)
==== ================================= ============================================================
def  58, 58, 0, 82,842                 58, 58, 58, 0, 85,097 (release 1.0)
1    58, 41, 0, 80,856                 57+1, 39, 97, 0, 84,173
2    57+1, 26, 0, 84,248               57+1, 28, 125, 0, 88,333
3    56+2, 17, 0, 85,019               56+2, 16, 141, 0, 87,560
4    57+1, 10, 0, 81,430               57+1, 10, 151, 0, 84,795
16   58, 9, 0, 86,347                  58, 9, 160, 0, 90,684, 1,970
19   58, 6, 0, 85,813                  58, 6, 166, 0, 89,632, 2,055
20   57+1, 6, 0, 82,260                57+1, 7, 173, 0, 86,583, 1,955
25   58, 8, 0, 85,845                  58, 8, 181, 0, 88,832, 2,439
33   58, 8, 0, 82,973                  58, 8, 189, 0, 87,309, 2,454
65   57+1, 3, 0, 84,985                57+1, 3, 192, 0, 91,315, 2,382
66   58, 2, 0, 87,009                  58, 2, 194, 0, 89,713, 1,919
74   57+1, 1, 0, 86,532                57+1, 1, 195, 0, 89,984, 1,856
75   58, 3, 0, 83,848                  58, 3, 198, 0, 86,204, 1,862
76   58, 2, 0, 78,257                  58, 2, 200, 0, 80,258, 1,995
81   57+1, 5, 0, 81,763                57+1, 5, 205, 0, 83,301, 2,045
==== ================================= ============================================================

The comparison printed::

    distinct windows: 205 of 289 (70.9%)

    compared runs: 205 distinct windows, 205 of them also run here
    only in the compared runs (0): none
    only here (0): none

A seed drew nearly the same windows on both GDS: seed 1 drew one window fewer on the grid and one more tap-only
window on the late change's, and seeds 2, 3 and 20 counted one or two new windows more or fewer, as windows fell
to another seed. Over all 16 seeds the two sets are equal. The late change's GDS carries 1,538 to 6,330 more
stock markers per seed than the frozen one (85,097 against 82,842 at the default seed); no judged marker was
found on either.

Regions
-------

The regions are those of the frozen block's record, and the late change's 16 seeds ran them as the frozen block's
did: the inner corner, all five notch pin windows, all 48 windows of the two payload channels, and 12 of the 16
windows of the predictor channel. The same four, (1, 9), (1, 10), (1, 14) and (1, 15), came up in no seed on
either GDS.

Map
---

The left grid gives how many of the 16 runs on the late change's GDS ran each window (``+`` for ten or more), the
right grid the regions (``C`` inner corner, ``N`` notch pins, ``P`` payload channels, ``R`` predictor channel);
blank windows lie wholly in the notch::

   16  . 1 1 . 1 3 6 7 5 2 9 6 3 6 7 3 .    . R R . . . . . . . . . . . . . .
   15  . . 1 1 1 6 + 7 6 6 8 4 5 7 6 5 1    . R R . . . . . . . . . . . . . .
   14  . . 1 . 4 5 2 5 5 9 + 9 + + 3 5 1    . R R . . . . . . . . . . . . . .
   13  . 2 5 1 3 4 5 2 5 4 6 9 6 7 7 9 .    . R R . . . . . . . . . . . . . .
   12  . 1 6 3 5 7 5 5 7 7 7 7 5 8 4 7 .    . R R . . . . . . . . . . . . . .
   11  . 1 4 1 5 + + 8 5 8 8 5 5 + 7 6 1    . R R . . . . . . . . . . . . . .
   10  . . 1 1 5 3 3 6 6 9 8 + 9 8 8 4 1    . R R . . . . . . . . . . . . . .
    9  . . 1 3 7 5 2 5 8 9 8 + 9 7 8 7 2    . R R . . . . . . . . . . . . . .
    8  . . 1 3 2 1 6 2 8 6 7 6 4 3 4 5 3    . . . . . . N N C . . P P P P P P
    7                  1 9 9 1 3 1 4 2 1                    N . . P P P P P P
    6                  1 4 5 3 1 1 1 1 1                    N . . P P P P P P
    5                  1 7 5 1 4 1 3 1 3                    . . . P P P P P P
    4                  3 6 3 3 5 4 4 1 2                    . . . P P P P P P
    3                  5 6 3 2 2 2 1 1 2                    . . . P P P P P P
    2                  4 6 3 1 2 1 1 1 1                    . . . P P P P P P
    1                  2 8 3 1 5 2 2 3 3                    . . . P P P P P P
    0                  . 9 3 4 4 2 3 6 2                    . . . . . . . . .
       0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6    0 1 2 3 4 5 6 7 8 9 0 1 2 3 4 5 6

Not run
-------

The 20 windows of the L that no seed drew, among them the four of the predictor channel, were run on neither GDS
(run record "DRC windows of the frozen block", section What was not run). The macros are black boxes in both GDS.
