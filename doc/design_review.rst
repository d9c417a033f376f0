===========================
Bighorn-LIQ design review
===========================

Before design work the plan was reviewed against the requirements by working
concrete cases through it. Each row gives a case that the plan got wrong, how
serious it was, the fix that the specification now carries (or why there is
none), and the test or run that covers it. Rows R1 to R12 come from the review of
the first plan, and rows S1 and S2 from a second review of the fixed plan. Rows
E1 to E3 come from the review of the late change, rows G1 to G3 from the
review of the speed grade, rows P1 to P5 from the review of the power
recovery, and rows D1 to D3 from the review of the area recovery.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The cancel was defined for the tag sent one cycle earlier. The outcome
       arrives at 640 ps in P+6 and needs 530 ps to leave again, which is more
       than the 1,141 ps left after uncertainty, so the cancel can only go out in
       P+7. A scheduler built to the old rule cancels the consumers of the next
       load, often a hit, and lets the failing load's consumers run.
     - serious
     - ``spec_cancel`` cancels the tag sent on its lane two cycles earlier. The
       two-cycle window and final ALU tags are conditions on the integer
       scheduler in the interface.
     - ``test=replay`` with the cancel-timing assertion, ``test=random``;
       ``murphi/liq_messages.m``
   * - R2
     - The credit loop was 11 cycles because the pick came in D3. With 12
       entries per bank and random banks a cycle model gave 3.875 loads per
       cycle (3.29 G loads/s), so the rate was not the same from 12 to 24
       entries.
     - serious
     - The predictor is read from the port's PC hash in D0, so the entry is
       complete after D1, the pick comes in D2 and the loop is 10 cycles. The
       specification derives the slack.
     - ``test=workload`` (``FIGURE gloads_per_s`` against the goal);
       ``make throughput`` at 12, 14, 16 and 24 entries
   * - R3
     - A load woken by ``spec_tag`` while in D0 or D1 reached its entry still
       ready after its producer missed, issued with an unwritten base and hit at
       a wrong address. A load dispatched beside its producer's broadcast could
       also count a cancelled tag or miss the only broadcast.
     - serious
     - The woken-by mark travels through D0 and D1 and the cancel applies there.
       The window rule fixes which broadcasts the word already counts, and the
       block applies the rest from a short history.
     - ``test=window``; ``murphi/liq_pipeline.m``
   * - R4
     - A flush arriving in the pick cycle came too late for the pick, and the
       picked load's record opened after the kill. The load issued with a freed
       load-queue ID and a reused destination tag, and its outcome could free a
       new load in the refilled entry.
     - serious
     - A load that the flush kills in its pick cycle is left out of the
       registered pick and opens no record. Outcomes act only through records,
       so a killed load's outcome is dropped.
     - ``test=flush`` (flush in the pick cycle, refilled entry before the stale
       outcome) with the credit-conservation assertion
   * - R5
     - A store that resolved in the cycle before its waiting load's D0 stranded
       the load, which then waited for the store ID to come round again after 64
       more stores, long enough for the ROB to fill.
     - serious
     - Store wait follows the window rule: the word counts resolutions up to two
       cycles before it and the block applies the later ones.
     - ``test=store_wait``; ``murphi/liq_messages.m``
   * - R6
     - Credits came back only on hits. After 16 flushed loads of bank 0 the core
       held no credit of bank 0 while the bank was empty, and slot 0 deadlocked.
     - moderate
     - Every freed entry and every load killed in D0 or D1 returns one credit
       through the bank's backlog. The core never restores credits itself.
     - ``test=flush`` (mid-traffic), ``test=random``, credit-conservation
       assertion
   * - R7
     - A bank-conflict replay kept its old same-bank bits. The load, now in
       bank 5, and another bank-5 load could both win in one cycle.
     - moderate
     - The bank register is rewritten from the registered outcome at the end of
       P+7, and the load is pickable from P+8. The picker stores no same-bank
       bits. It decodes every entry's cache bank from the entry's bank register
       in every cycle, so no stale relation can exist.
     - ``test=replay``, ``test=bank_rewrite``, never-two-in-one-bank assertions
       in the bench and the picker; ``murphi/liq_pipeline.m``
   * - R8
     - The east leg held 76% of the cells and all sixteen payload macros, while
       the picker alone needs about 80% of the corner quadrant at 47%, so the
       wire-bound logic sat in the densest region.
     - moderate
     - The corner quadrant is kept for the pick logic and the outcome and cancel
       logic that feeds it. The payload macros stand in four columns, one per
       pipe, against the east edge at the north end of the south-east quadrant.
       Utilization is held per quadrant.
     - floorplan check (per-quadrant utilization at placement); the placement
       run record in ``runs/``
   * - R9
     - Adding the 40 macro clock pins (25 fF each) after the clock tree put about
       60 ps more insertion on their leaf, which also drives issue registers, so
       skew at port registers and hold at FF broke.
     - moderate
     - The macro clock pins are sinks of the register tree with their real load
       from the start, and the method is settled at clock-tree synthesis from the
       measured skew.
     - sign-off ``clocks`` and ``slack`` after the first clock tree
   * - R10
     - The macro area was given as 0.02 mm2 instead of 0.0028 mm2, which hid that
       the payload macros run at about 15 W/mm2, several times the block average.
     - minor
     - The straps over the payload columns are sized for that density. The 2%
       IR budget stays whole, since the block is one level.
     - sign-off ``ir`` per rail on the first routed layout
   * - R11
     - Setting ``ENTRIES_PER_BANK`` to the size nearest 50,000 cells could grow
       the queue only to reach a cell count.
     - moderate
     - None. The requirements make entries per bank the sizing parameter, with
       12 to 24 accepted, and with the 10-cycle loop the rate of a
       conflict-free stream is the same over that range, so no function is
       added for size.
     - the run record "Sizing of the entry array" (14 entries per bank, 48,611
       cells); ``make throughput``
   * - R12
     - The flush compare by ROB ID with a wrap bit is correct only with at most
       128 instructions in flight.
     - minor
     - Stated in the interface as a condition on the core.
     - ``test=flush`` (flushes across the wrap)
   * - S1
     - A bank rewrite and an allocation into the same cache bank in one cycle,
       or two rewrites into one bank in one cycle, left same-bank bits computed
       from the old banks, so two loads could issue to one bank.
     - serious
     - Fixed by construction. The picker holds no same-bank bits and decodes
       every entry's bank from its bank register in every cycle, and those
       registers already hold every allocation and rewrite of the cycle before.
     - ``test=bank_rewrite`` with the never-two-in-one-bank assertion, kept as
       coverage
   * - S2
     - Paths between ``clk`` and ``axi_clk`` were signed off with no allowance
       for an offset between the two clock pins at integration.
     - moderate
     - The interface allows at most 50 ps of offset, and the constraints add
       50 ps of setup and hold uncertainty between the clocks, so the crossings
       are signed off with ``axi_clk`` early and late by that amount.
     - sign-off ``slack`` in mode ``func``

Review of the changed picker and floorplan
==========================================

The picker built as an array of rows, the outline derived from the 14-entry
netlist and the placement of the picker as an array were reviewed in the same
way. Row C6 was found by the first layout rather than by the review.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The south-east quadrant as first drawn could not hold sixteen payload
       macros, banks 2 and 3 and the register block. A column of four payload
       macros with their 2 um halos is 83.2 um tall in a 78.5 um quadrant, and
       the four columns with their channels leave a strip of 6.2 um for the
       banks along the notch edge.
     - serious
     - The outline is derived again from the 14-entry netlist (161.46 um). The
       flow finds and places the macros by query with 1.08 um halos, sizes each
       bank region from its cells' area at 58%, and the utilization of every
       quadrant is checked at every placement.
     - floorplan check
   * - C2
     - With random cache banks the rate is not the same from 12 to 24 entries
       per bank. A cycle model gave 3.29 G loads/s at 12 entries.
     - moderate
     - None to the design. The claim of the same rate is restricted to streams
       without same-cycle bank conflicts, and the rate with random banks is
       measured and stated.
     - ``make throughput`` (3.4014 G loads/s at every size with spread banks,
       3.3778 to 3.4009 with random banks)
   * - C3
     - The pick loop might need more SLVT cells than the 32% that the
       specification allows.
     - moderate
     - None needed so far. In the first layout the loop met its budget at
       placement with 5% to 7% SLVT cells, and the routed design held 13.5%.
     - Vt-mix script at every placement and on the routed design
   * - C4
     - The specification gave the square law alone as the reason for the
       picker's share of the cells, and described the requests as a 56-bit
       vector. The share comes from the structure (8 x 56 x 55 AND terms), and
       the 224 request and bank wires become 448 request nets by cache bank.
     - minor
     - Corrected in the specification.
     - none needed
   * - C5
     - No test reached the pick limit with more bank winners ready than the
       limit.
     - minor
     - The register test sets pick limits 1 to 4 with eight winners ready and
       checks which loads issue in every cycle.
     - ``test=regs``
   * - C6
     - The picker's 448 request nets, placed freely, overflowed global routing,
       with 42% of the die over capacity at 14 entries.
     - serious
     - Each row is a module, and the rows are placed as an array near the
       inner corner. That halved the congested share to 21%, with the pick loop
       at +84 ps at global route. Two columns of taller stripes, the removal of
       the placement regions after global placement and an array that keeps
       off the inner corner then closed the route with no router violation.
     - the run records "Picker array" and "Routing closure"

Late change
===========

The change to way-mispredict replay was reviewed in the same way, against the
requirements, the plan, the specification and the RTL of the frozen design. The
fixes are in the specification's section Late change and in the patch that
carries the change.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The plan took the hit way as registered for every result, but the frozen
       design registers it only into the training way, and only for a hit with
       the way known. Otherwise it holds the predicted way. Take an entry with
       way 1 and way valid set, whose line is in way 3. Rewriting the entry from
       that register writes way 1 back, so the replay mispredicts again every
       seven cycles and the load, its entry and its credit are held for ever.
     - serious
     - Each pipe registers the outcome's way and way-known bit for every result,
       and the entry takes the way from there; the training register takes the
       reported way from the same outcome. That
       logic sits on the ``oc_data`` input path at 640 ps, which is timed again.
     - ``test=way_replay`` (run ``+test=replay,way_replay``): every replay after a way mispredict with the way
       known carries the reported way with way valid 1 and hits, and a load of
       the same PC reads that way from the predictor
   * - E2
     - A way mispredict with the way unknown has no actual way. A change that
       takes bits 2:1 anyway keeps way valid on a way that nobody reported, and
       the load mispredicts again for as long as the pipe cannot find the way.
       The testbench hid this by driving the true way in bits 2:1 even with way
       known 0.
     - serious
     - The way is rewritten only when it is known. Otherwise way valid is
       cleared as in the frozen design, and training writes the predicted way
       at confidence 0. The testbench drives a wrong way in bits 2:1 whenever way
       known is 0, in every run.
     - ``test=way_unknown`` (run ``+test=training,way_unknown``): no load mispredicts its way twice, and every
       replay after an unknown way has way valid 0
   * - E3
     - A single new-way register per entry, loaded from one source, fails when
       several replays reach one dispatch bank in one cycle. With pipes 0 and 1
       mispredicting for two entries of one bank, the second entry takes the
       first one's way and mispredicts again. The correct structure, a way
       select per pipe in every entry, was estimated at 650 to 850 instances
       before repair rather than about 100.
     - serious
     - Every entry selects its new way per pipe by the pipe's replay entry ID,
       as it selects a new bank after a bank conflict. A trial netlist of the
       change is counted against the limit of 1,000 instances before routing.
     - ``test=way_one_bank`` (run ``+test=bank_rewrite,way_one_bank``): four way mispredicts to four entries of one
       dispatch bank in one cycle, each to its own way, in every bank; the
       late change's sign-off goal on changed instances (869 before routing,
       893 at release 1.0, of at most 1,000)

Speed grade
===========

The 1 GHz speed grade ``liq_1ghz`` was reviewed in the same way, against the
requirements and the plan, by recomputing its budgets. The fixes are in the
specification's section Speed grade, and the runs that cover them belong to the
closure of the grade's layout.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan took the port paths and the pick loop to set the grade, 45 to
       80 ps short. The worst event counter has +63 ps at 850 MHz and loses
       176 ps, so it is 113 ps short and the worst endpoint of all. Only a
       resynthesis of the increment stood behind the claim that no RTL edit
       was needed.
     - serious
     - The counters are closed first, in a trial synthesis and placement at
       1.000 ns. A path that synthesis and layout cannot close is fixed by a
       patch on the late change's sources, with the path as its reason and
       the behaviour at the ports unchanged, so the locked testbench passes
       as it is.
     - the counter paths of the first 1.000 ns trial, and the worst path of
       each class, in the run record "Speed grade closure"
       (``scripts/path_classes.tcl``, ``scripts/path_classes.py``)
   * - G2
     - SLVT was to close every gap (pick loop 44 ps, ``alu_tag`` 65 ps,
       ``flush`` 77 ps) with little room under the cap. The picker holds over
       a third of the cells, so an SLVT picker alone would use up the 32%.
     - serious
     - The SLVT share is measured per unit from the first placement, and the
       room under the cap is shared out by cone, most of it to the port cones
       across the entries. The pick loop gets its 44 ps from placement and
       sizing first.
     - the Vt mix at every placement and at sign-off, where
       ``make grade-flow-check`` reads the final routed database; the share
       per unit and the pick-loop path before and after, in the run record
       "Speed grade closure"
   * - G3
     - The losses were stated wrongly. A port class loses 81 to 114 ps, not
       63 to 113 ps, ``axi_rst_n`` loses 176 ps and ``s_axi_*`` 194 ps, and
       an ``axi_clk`` path loses 352 ps rather than 176 ps, so the endpoints
       that fall short have to be counted per clock.
     - minor
     - The specification gives the loss of every class, 176 ps for a
       ``clk`` path and a path between the clocks, 352 ps for an ``axi_clk``
       path, and counts per clock. The ``axi_clk`` paths keep about 220 ps.
     - the worst path of each class in the first 1.000 ns trial, counted per
       clock, in the run record "Speed grade closure"
       (``scripts/path_classes.tcl``, ``scripts/path_classes.py``)

Power recovery
==============

The low-power grade ``liq_1ghz_lp``, which adds clock gates per entry to the
speed grade, was reviewed in the same way, against the requirements, the plan
and the RTL of the late change. The fixes are in the specification's section
Low-power grade and in the patch that adds the gates
(``grade_lp/entry_gates.patch``). The cap on logic power was set after the
budget had been recomputed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - One gate per entry, with the hold multiplexers removed, corrupts a
       replayed entry. A way mispredict opens the gate of entry 5 in the cycle
       in which bank 2 allocates load B into slot 9. The allocation fields go to
       every entry of the bank, so entry 5 takes B's base tag, store ID and ROB
       ID. It then issues to a wrong address, and a flush from ROB ID 80 kills
       it because it now carries B's ROB ID 90.
     - serious
     - Two gates per entry. Base tag, store ID, ROB ID and confidence sit
       behind a gate that the allocation write alone opens, so they need no
       hold path. Bank, way and way valid sit behind a gate that allocation or
       a replay into the entry opens, and keep their selects and hold paths. A
       register loses its hold path only where its gate's enable is its own
       load condition.
     - ``make lp-lockstep``: the gated against the ungated sources on random
       legal traffic, every output compared in every cycle, 8 seeds of 30,000
       cycles, in which 42% to 45% of the replays meet an allocation into
       another slot of their bank. The fault ``p1_rewrite_gate``, planted by
       sign-off's faults check, is caught in cycle 152 of seed 1.
       ``make lp-bench``: the locked bench's twelve runs pass on the gated
       sources, with 2,014 such replays in ten of them (run record "Lockstep
       simulation of the entry gates")
   * - P2
     - The plan named allocation and the way rewrite as the only writers of
       the gated fields. A bank conflict also rewrites ``bank_q``, and a way
       mispredict with the way unknown clears ``way_valid_q``. With the entry's
       gate closed, a load with a wrong predicted bank conflicts again on every
       pick, and its entry and credit are never freed.
     - serious
     - The rewrite gate opens on the allocation write or on ``replay_bank`` or
       ``drop_way`` of any pipe whose replay carries the entry's ID, which is
       the bank gate's enable taken per entry.
     - ``make lp-lockstep``, with 17,221 to 19,388 bank-conflict and 2,990 to
       3,725 way-unknown replays a seed. ``make lp-bench``, with 4,511
       bank-conflict replays in eleven of the twelve runs and 324 way-unknown
       replays in five
   * - P3
     - A gate on the upper half of an event counter, opened by the lower
       half's carry alone, misses a software clear and a core reset, so the
       counter reads 0x0001_000x after a clear. The locked bench ends every
       run before a carry leaves the lower half, so it would not see this. The
       carry is also the cone that set the 1 GHz grade, too late for the 60 ps
       of enable setup that the gate cell needs.
     - serious
     - The event counters keep their clock.
     - none needed, since the patch changes only the entry banks
   * - P4
     - A gate on an ``axi_clk`` register fails the locked bench. Its gate
       check, bound to every gate cell, samples a quarter period after ``clk``
       falls, while ``axi_clk`` is still high. The AXI reset also writes
       several of these registers, so a gate opened by writes alone would keep
       their old values through a reset.
     - serious
     - No gate in ``axi_clk``. Those registers would save about 0.02 mW, and
       they stay as they are.
     - ``make lp-bench``, with the gate check bound to every one of the 172
       gates in all twelve runs
   * - P5
     - The budget did not add up. Gates on the configuration registers were
       to save 0.3 mW, which is about 0.02 mW at 500 MHz. Dispatch and the
       picker's issued and pick registers load in every cycle, so a gate saves
       nothing there. The entry gates alone left sequential power at about
       6.0 mW.
     - serious
     - The replay delay counters (336 registers, loaded in about one cycle in
       14) get a gate of their own. The cap is one sum of the logic groups,
       14.8 mW (10% below 16.42 mW), with an aim of 14.2 mW, and the saving per
       register is taken from a gated trial before it is relied on.
     - the delay gates' enable rate (``make lp-gate-rates``); sign-off's
       ``logic_power_mw`` goal; power by group and by unit before and after in
       the run record "Power recovery"

Area recovery
=============

The smaller L of ``liq_dense`` was reviewed against the requirements, the plan
and the released layouts' placement by quadrant. The fixes are in the
specification's section Area recovery and in the block's layout settings
(``dense/settings.tcl``) and floorplan bounds (``dense/floorplan_bounds.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The picker array had no fallback that fits. A column of 28 ten-row
       stripes is 75.6 um tall, 78.3 um with its offset from the corner, and
       the smaller box's north leg has 72.63 um of core in both quadrants.
       Every option then ended at nine-row stripes at 0.72, which give each
       stripe 10% fewer M2, M4 and M6 tracks for the same wires, the case that
       made the first array fail.
     - serious
     - The stripes keep ten rows at 0.65, in two columns of 24 in the
       north-east quadrant and a short column of 8 beside the inner corner in
       the north-west quadrant, level with the top of the others so that the
       request nets cross into it over its full height. Nine rows were not
       used, and the counted cut is in the specification.
     - the busiest cut, 55 nets in a 2.7 um stripe (``scripts/stripe_cut.py``);
       seven floorplans with their congestion maps, overflow and slack, and
       the pick loop's +43.2 ps at SS, in the run record "Area recovery"
   * - D2
     - The south-east quadrant was planned by its average. The payload group
       keeps its width, which leaves a strip of 10 to 14 um beside it along
       the notch edge, narrower than the 14.58 um rows that get tap cells, and
       the released east bank region then does not hold banks 2 and 3.
     - serious
     - The payload group is spread: pipe 0 stands 4.32 um off the notch edge,
       a strip for the notch pins' wires, and both channels widen to 22 um.
       Banks 2 and 3 take the lower channels and the ends of the south strip,
       the register block the middle of that strip over its AXI pins, and the
       floorplan check bounds each region. The outcome and ALU tag cones were
       timed again.
     - the floorplan check's region and macro-gap bounds, which fail a
       floorplan with the released payload group (run record "Faults planted
       in our own checks", and sign-off's ``narrow_notch_strip`` fault); sign-off's tap
       and placement checks; ``oc_data`` +36.3 ps and ``alu_tag`` +20.2 ps at
       SS in the run record "Area recovery"
   * - D3
     - A quarter notch of the smaller box shrinks the neighbour. At 153.36 um
       the notch is 76.68 um square, 637 um2 less than the integer scheduler
       that fills it today, and every pin on the notch edges moves, so the
       block would fit no core whose integer scheduler keeps its outline.
     - serious
     - The notch keeps the integer scheduler's 80.73 um square with its pins
       at their released places, and only the north and east edges move in.
       The box is capped at 155.52 um, which takes 9.6% off the L. The block
       starts from the released placement's area and is judged at global
       routing.
     - the floorplan check (notch side and notch pins equal to the released
       pin stage, sign-off's ``moved_notch_pin`` fault); ``make
       handoff-check-dense`` (notch edges and pins equal to the frozen
       abstract); sign-off's ``die_area_um2`` goal
