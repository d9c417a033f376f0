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
3    0, 85,019                           not finished
4    0, 81,430                           not finished
16   0, 86,347                           not run
19   0, 85,813                           not run
==== ================================== ==================================

"Stock" markers lie in the 14 rules that the kit's stock blocks break too, which the sign-off does not judge. No
judged marker was found on any window of either GDS that was run. After the default seed and seeds 1 to 4, 152
distinct windows of the 289 (53%) had been run on the frozen block, counted from the windows that each run
reports; seeds 16 and 19 add more. Whether the windows over the inner corner, the notch pin edges, the channels of
the payload group and the predictor channel have each been run was not settled for this record. On the late
change's GDS, seeds 3 and 4 were started after the release run and had not finished when this record was written,
and seeds 16 and 19 were not run.
