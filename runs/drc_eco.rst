DRC over more windows, frozen block and late change
===================================================

The sign-off's DRC deck runs on 58 of the die's 289 windows of about 10 um, drawn by ``--seed``. Besides the
default seed, which both release sign-offs ran (``release_1_0.rst``), the ``drc`` group was run again with other
seeds, each with its own ``--out``, as ``signoff run signoff/liq.toml --only drc --seed N --out DIR -j 4`` on the
frozen GDS of the full pass (identical to the release's) and ``signoff run signoff/liq_eco.toml --only drc --seed N
--out DIR -j 2`` on the late change's GDS of the release run.

==== ================================== ==================================
seed frozen block: judged, stock         late change: judged, stock
==== ================================== ==================================
def  0, 82,842 (release)                 0, 85,097 (release)
1    0, 80,856                           0, 84,173
2    0, 84,248                           0, 88,333
3    0, 85,019                           0, 87,560
4    0, 81,430                           0, 84,795
16   0, 86,347                           not run
19   0, 85,813                           not run
==== ================================== ==================================

"Stock" markers lie in the 14 rules that the kit's stock blocks break too, which the sign-off does not judge. No
judged marker was found on any window of either GDS that was run. The frozen block ran 16 seeds in all (the
default and 15 more, ``drc_windows.rst``), which covered 205 of the 289 windows (70.9%), among them the inner
corner, the five windows of the notch pin edges and all 48 windows of the payload channels, and 12 of the 16
windows of the predictor channel; the other four came up in none of 85 draws. The table above lists only the
first seeds of that record beside the late change's. On the late change's GDS the default seed and seeds 1 to 4
covered 151 distinct windows (52.2%), by the map of ``scripts/drc_windows.py`` on the release's DEF and run
folders: the inner corner, 3 of the 5 notch pin windows, 27 of the 48 payload channel windows and 6 of the 16
predictor channel windows. The other eleven seeds of the frozen block were not run on it. Since the draw follows where the cells are,
a seed may draw other windows on the late change's GDS than on the frozen one.
