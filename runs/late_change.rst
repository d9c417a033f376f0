Late change on the frozen database
==================================

The late change (a way mispredict with the way known replays on that way, and the predictor trains with it) was
applied to the frozen routed database of the full pass by ``make eco-flow``: the change's logic, synthesized as a
patch module around the frozen registers, spliced into the frozen netlist with twelve new outcome registers,
brought into the database with every frozen cell locked, placed and repaired, routed incrementally, repaired again
on extracted wires, filled and streamed. The run record "Late change: how the netlist patch was found" tells how this
scheme was chosen. The figures here are those of the release run from a clean checkout (``2c3fabf``, see
``release_1_0.rst``), whose late-change database is bit for bit the one of the development build that wrote the
record (the placement database of both has the same SHA-256).

Release 1.5 applies the change again to the frozen database of the repair pass, whose route stage routes the
whole block again and whose routed repair holds the inputs 25 ps beyond their budgets; its counts (922 changed
instances: 906 added, 16 removed) and figures are in ``repair_pass.rst``, and ``eco_changes.png`` now shows that
database. The tables below are release 1.0's.

Changed instances
-----------------

Counted against the frozen database with fill and decap aside, before routing (``reports/eco_changes.txt``) and
at the end (``reports/eco_changes_routed.txt``, and the sign-off's ``frozen`` check):

================================================= ====== ======
kind                                              placed routed
================================================= ====== ======
patch module gates                                583    583
new outcome registers (scan flops, chain 6)        12     12
gates of the layout tool's netlist update          62     62
slew and load buffers                              86    110
timing buffers of placement and repair             82     82
hold buffers                                       25     25
**added**                                         850    874
removed (hold buffers at the training registers)   19     19
resized, moved                                     0      0
**changed instances, of at most 1,000**           869    893
================================================= ====== ======

The sign-off's figures agree: ``cells_added=874 cells_removed=19 cells_resized=0 cells_moved=0``, goal
``eco_changed_instances`` 893 of at most 1,000. The [frozen] table holds ports, pins, pin order, outline and
placement, and lists the 19 removed hold buffers as its only exception. ``eco_changes.png`` shows the added cells
in red and the removed ones as white boxes, on the layout with its grid and wires hidden.

Timing before and after
-----------------------

Worst slack of the sign-off, in ps, frozen block (full pass ``9ba4d9b``) against the late change:

============ ====== ====== ====== ====== ====== ======
mode, check  SS     SS     TT     TT     FF     FF
             frozen change frozen change frozen change
============ ====== ====== ====== ====== ====== ======
func setup   +31.7  +24.0  +166.7 +163.1 +232.7 +230.7
func hold    +45.3  +45.4  +28.8  +28.8  +16.3  +16.4
shift setup  +4,480 +4,477 +4,619 +4,617 +4,696 +4,695
shift hold   +45.3  +45.4  +28.8  +28.8  +16.3  +16.4
============ ====== ====== ====== ====== ====== ======

The worst setup path is the frozen one, ``alu_tag[2]`` into a ready bit of an entry, 7.7 ps slower: the
incremental routing put 1.8 fF more on the net of ``rebuffer38949``, which drives ten AND-OR gates of bank 1
(21.7 fF before, 23.5 fF after), and that net's slew slowed the next gate by 6.8 ps. The new paths (outcome
registers through the patch to the way registers, and ``oc_data`` into the training registers) have more than
that slack. The new ``oc_data`` loads sit behind the ports' buffers, and the port budgets are met with the same
reference registers.

In the hand-off views, which rest on the sign-off's parasitics, the SS model's ``alu_tag[2]`` setup arc keeps
1.2 ps of its budget (frozen 10.7 ps). With the layout tool's own extraction, 8% heavier, it was 5.5 ps over,
which is why the views now take the sign-off's extraction (``handoff_check.rst``).

Other figures of the change
---------------------------

Power 141.9 mW on the workload at TT (frozen 141.7 mW), IR drop VDD 1.21% and VSS 1.63% (as frozen), wire length
731,372 um (frozen 714,404 um), synthesized netlist of the patched RTL 50,897 cells (the equivalence reference),
coverage 100% of 435 lines and 120 branches of the patched RTL, mutants 28 of 30 and 19 of 20 with the same three
survivors as the frozen bench, issue rate 3.4014 G loads/s. Scan shift returns every pattern through all eight
chains (chain 6 now 885 flops), and the clock report, floorplan and placed-design checks, the Vt mix (SLVT 9.94%
at the ECO placement) and the reset check pass on the change as on the frozen block.

What was not run
----------------

The DRC deck ran on the windows that the sign-off command drew for the default seed and on the seeds recorded in
``drc_windows.rst``; the rest of the die's windows were not run. Hold was not repaired on extracted wires, since
it met at sign-off before and after that repair.
