Routing closure
===============

The picker array of commit ``2248881`` placed well but did not route: global routing left 16,314 overflow and a
worst slack of -477 ps, and detailed routing stopped with 66,637 violations. Four runs from the same netlist
(51,530 cells, 14 entries per bank) found three causes and closed the route. Each run below changes the one
before it; all ran to global routing at 6 or 8 threads, and the last three through detailed routing.

Causes
------

The congestion report of the first run put almost all overflow on horizontal edges in one band, x = 98 to
108 um, over the full height of the die. In the north-east quadrant that band was the second span column of the
array. Counting the nets that cross x = 104 um between two rows of the placement gave 421 nets in 10 um of
height, about 57 per 1.35 um stripe: the partial results of the first two spans on their way to the row's own
logic, the spans' own nets and the request nets that fan out inside a span. M2, M4 and M6 hold fewer tracks than
that in 1.35 um once the cells' pins have taken their share of M2. Two columns of 28 stripes of ten cell rows
give each row twice the height for half the width, in the same quadrant, and each request net then reaches both
columns once.

In the south-east quadrant the same band was the payload column of pipe 0, which blocks M1 to M4. 1,388 nets
crossed it in 63 um of height, where only M6 passes over the macros. Most of them joined bank cells on the west
side to buffers on the east side, like ``rebuffer46771`` at (110, 16) driving five ``bank[2]`` gates at x = 83 um.
567 repair buffers stood in the 4 um east of that column, and 453 just east of the north bank region. The placers
keep every cell that is not a member out of a region, so the buffers that repair added to the banks' own nets
were pushed out of the banks. The regions now go after global placement.

The last markers of detailed routing were in two places. 304 of 849 were the notch pins, whose metal touched the
notch obstruction, which the router counts as a short that no wire can mend; the pins now stand 0.096 um inside
the edge. The rest lay at the inner corner, where all traffic between the two legs crosses and the densest
stripes of the array began; the array now starts 8.1 um east and 2.7 um north of the corner.

Timing at global routing also gained from two clock changes. The ``axi_clk`` tree was about 80 ps shallower than
that of ``clk``, which every crossing lost, and is now delayed at its port by five or six buffers. Leaf clusters
are held to 24 registers in 25 um for the clock-pin slew. Slew is repaired again on the global routes.

Figures
-------

============================================ ======== ============ ============= ========== ========= ================
run                                          overflow crowded      congested     WNS at     TNS at    detailed route
                                                      gcells       share (GRT)   global     global    violations
                                                                                 route ps   route ps
============================================ ======== ============ ============= ========== ========= ================
one column of 56 stripes (``2248881``)       16,314   8,820        21%           -477       -8,513    66,637 (9 rounds)
two columns of 28 stripes                    10,280   7,074        23%           -164       -18,479   not run
regions removed after placement, port        10,886   897          17%           -38.6      -276      1,038 (6 rounds)
buffers, V6 cut pitch
clock balance, leaf clusters, hold to 20 ps  9,773    996          17%           -20.0      -135      849 (7 rounds)
notch pins inside, array off the corner,     2,986    458          under the     +25.0      0         0
slew repair at global route (``30575d2``)                          warning
============================================ ======== ============ ============= ========== ========= ================

Overflow is the global router's figure after the repair at global routing, crowded gcells are the items of its
congestion report, and the congested share is the part of the die that it reports as asking more than detailed
routing can fill. The last run reported no such share.

On the last run the finish stage extracted the routed wires and gave a worst setup slack of +37.7 ps and a worst
hold slack of +10.3 ps (both corners loaded in one session). The floorplan check passes: 49.8% over the L, 42.4%
in the north-west, 55.9% in the north-east and 49.6% in the south-east quadrant. SLVT is 7.95% of the cells.
