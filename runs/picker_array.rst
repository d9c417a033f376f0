Picker array
============

The first layouts did not route. On the 16-entry netlist global routing left 4,911 overflow and detailed routing
40,560 violations, about half of them at the inner corner of the L. The cause is the picker's structure: for every
entry and every cache bank one AND-OR over all entries says whether that bank holds an older request, so 448
bank-split request nets each fan out to all 56 rows. Placed freely, the rows' cells are anonymous and scattered,
and each of those nets spans the whole pick area. On the 14-entry netlist at the specification's 47% the free
placement left 42% of the die over capacity at global route.

We kept the formulation, since the cheaper-wired alternative (stored same-bank bits and a compare of the winners'
ROB IDs) is about 13 logic levels deeper and cannot close the single-cycle pick. Instead each entry's row became a
module, split into one span per dispatch bank that holds the row's age bits for that bank's columns and its eight
AND-ORs. Synthesis keeps the modules in place, so every cell carries its row's name, and the layout stacks the rows
as stripes from the inner corner, each stripe split into the four spans and the row's own logic. The new netlist
was proved equal both to the new RTL and to the previous picker's RTL. The outline was re-derived for 14 entries
per bank (161.46 um, 47% at start), and the bank regions were raised to 58% density to fit the smaller L.

Global-route figures on the 14-entry netlist at 47% (8 threads):

==================================== ========== ======================== ================== ================
run                                  overflow   over capacity (die)      WNS at placement   WNS at global
                                                                         after repair       route
==================================== ========== ======================== ================== ================
free placement                       26,642     42%                      -62 ps             -264 ps
stripes, placer buffers fenced out   18,034     47%                      -297 ps            -253 ps
stripes, request drivers in rows     5,922      27%                      -306 ps            -83 ps
spans and row box (final)            15,613     21%                      -198 ps            -196 ps
==================================== ========== ======================== ================== ================

The congested share halved and the pick loop itself met with +84 ps at global route. The failing paths moved to
the port paths through other units (flush to the credit backlog, about -176 ps; alu_tag to bank 2's ready bits,
-196 ps, through rebuffered long wires), because the array pushed dispatch (69%) and issue (23%) into the north-west
quadrant.

The full flow on the merged design (commit ``2248881``) closed the tree at +7.9 ps, but its global route ended at
-477 ps with 16,314 overflow, and detailed routing stopped after 9 rounds with 66,637 violations left.

The floorplan check passes on that layout (49.7% over the L, NW 40.2%, NE 56.9%, SE 50.4%), and SLVT is 3.0% of
the cells. No sign-off ran on it. The remaining congestion is a band through the second span column, which the
first span's partial results and the north-west inputs cross on their way to the row logic, and the full
north-east quadrant. Routing remains the main open item.
