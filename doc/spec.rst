==========================
Bighorn-LIQ specification
==========================

Design
======

Bighorn-LIQ is the load issue queue of a wide out-of-order server core. Every
core carries one. The queue accepts up to four loads a cycle from dispatch,
holds up to 56 of them (four dispatch banks of 14) until their base register
is ready, and sends up to four a cycle to the four load pipes of the address
unit. The data cache has 8 banks of 4 ways, and the queue never sends two loads
to one cache bank in one cycle. It knows the bank, and usually the way, of each
load ahead of time from a bank and way predictor indexed by a hash of the load's
PC.

Two ideas come from "Practice is the best classroom: lessons of Loongson
processor design" (story 8, load-to-use latency). In the core described there,
cache read and tag compare are separate stages. Dependents of a load are told
that they may issue when the load reads the cache, and are cancelled if tag
compare then finds a miss. Loads also run ahead of older stores whose addresses
are still unknown, and the rare load that turns out to depend on such a store
is killed with everything after it. We do the same. A load broadcasts its
destination tag on ``spec_tag`` in its cache-read cycle, and entries of this
queue and of the integer scheduler wake on it at once. The outcome port reports
the tag compare one cycle later, and only the dependents of a load that failed
are cancelled. A load issues past unresolved stores unless dispatch marks it to
wait for one store, and the core reports an ordering violation as a flush.

In normal operation a load arrives on its dispatch slot, is written into the
dispatch bank of that slot at the end of the next cycle, and can be picked in the
cycle after that if its base is ready. The picker takes, for each of the 8 cache
banks, the oldest ready load predicted for that bank, and then issues the
oldest four of those winners, the oldest on load pipe 0. The load's payload
(immediate, ROB and load-queue IDs, destination tag, size) is read from a
small macro, and the issue word leaves on the east edge three cycles after
the pick. The load keeps its entry until the outcome reports a hit, which frees
the entry and returns a credit to dispatch. A miss, a bank conflict or a way
mispredict sends the load back to the picker with its state corrected.

The exact behaviour at the ports and registers is given in the interface
document (Bighorn-LIQ interface). This document gives the structure, the
pipeline, the floorplan, the clocking and the budgets behind it.

Pipeline
========

Cycles are named after the pick, P. A load dispatched in cycle D0 can be
picked at the earliest in D2. Each row says what happens in that cycle, at the
ports and in the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - action
   * - D0
     - The dispatch word arrives (590 ps into the cycle) and is registered. Its
       PC hash goes straight from the port to the read address of the slot's
       predictor copy.
   * - D1
     - The predictor row is out of the macro and the slot's 8-bit lane is
       selected. The load is allocated in its dispatch bank and written with its
       prediction, and its age bits are set against every other entry. Its
       payload is written into the four payload macros of that bank.
   * - D2
     - Earliest pick.
   * - P
     - Pick, in one cycle: request bits, older requests per cache bank, winner
       and rank, pipe assignment. The winners' issued bits are set at the end of
       P.
   * - P+1
     - The in-flight record opens on the load's pipe, and the payload read
       address goes to macro (dispatch bank, pipe). A load picked in the cycle
       of its cancel or of a flush that kills it opens no record.
   * - P+2
     - Payload data out, 4:1 select by dispatch bank, issue register loaded.
   * - P+3
     - ``iss_data`` is valid at the east edge. Pick to port is 3 cycles, within
       the specification's limit of 4.
   * - P+4
     - Address generation in the load pipe, outside the block.
   * - P+5
     - Cache read. ``spec_tag`` carries the load's destination tag, and entries
       and dispatch-stage loads of this block wake on it in the same cycle.
   * - P+6
     - Tag compare. ``oc_data`` arrives (640 ps). The entry of a hit is freed,
       and a way mispredict clears the entry's issued bit. The dependents woken in
       P+5 by a load that failed lose their ready and issued bits at the end of
       the cycle.
   * - P+7
     - ``spec_cancel`` is raised for a load that failed in P+6, which cancels the
       tag sent on that lane two cycles earlier. A dependent picked in P+6 has
       opened no record. The credit of an entry freed in P+6 appears on
       ``dsp_credit``. The registered outcome rewrites the bank of a
       bank-conflict entry, starts the miss delay, clears the way valid bit of a
       way mispredict, and writes the predictor.

Only one pick cycle, P+6, can choose a dependent of a failing load, because the
block's own wakeup comes at cache read and the outcome one cycle later. Each
entry therefore records, for one cycle only, which pipe's tag woke it, and the
cancel is one AND per entry. A load in D1 checks the tags of its D0 cycle
against the outcomes of its own cycle in the same way. The outcome arrives too
late in P+6 to leave the block again in the same cycle (640 ps plus the 530 ps
output budget is more than the period less uncertainty), so the integer
scheduler sees a cancel window of two cycles, P+6 and P+7.

The speculative tag leaves from a register at the notch edge. A second copy of
that register drives the block's own wakeup, so that the fan-out to every entry
and dispatch stage stays off the output path.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 20 44 12 12 12

   * - module
     - function
     - cells, plan (64 entries)
     - cells, sizing synthesis (56 entries)
     - cells, present synthesis (56 entries)
   * - ``liq_dispatch``
     - dispatch registers, window history, allocation per dispatch bank, credit
       backlog per bank
     - 2,000
     - 989
     - 3,760
   * - ``liq_predictor``
     - four predictor copies, lane select, zero sweep after reset, training
       writes
     - 1,500
     - 103
     - 320
   * - ``liq_entry_bank`` (4)
     - entry state, wakeup compares, store wait, replay state, flush compare,
       one clock gate
     - 15,000
     - 4,049 to 4,112 each
     - 4,616, 4,624, 4,677 and 4,623
   * - ``liq_picker``
     - limit decode and the array of 56 rows
     - 17,000
     - 20,593
     - 20,960
   * - ``liq_pick_row`` (56)
     - one entry's request by cache bank, winner and rank, issued bit,
       registered pick
     -
     -
     - 3,924 in all
   * - ``liq_pick_span`` (224)
     - one row's age bits for one dispatch bank's entries, and the eight
       AND-ORs over them
     -
     -
     - 17,028 in all
   * - ``liq_payload``
     - sixteen payload macros, write fan-out, read select per pipe
     - 1,500
     - 231
     - 425
   * - ``liq_issue``
     - issue registers, in-flight records per pipe, speculative tags,
       outcome, cancel, training request
     - 6,000
     - 4,673
     - 5,493
   * - ``liq_regs``
     - AXI4-Lite slave, control registers, eight event counters
     - 2,500
     - 1,570
     - 1,690
   * - top level
     - cells at the top level of the netlist
     -
     - 4,100
     - 322
   * - ``liq_ram_1r1w``, ``liq_clock_gate``
     - wrappers for the macros and the clock-gate cell
     -
     -
     -
   * - total
     -
     -
     - 48,611
     - 51,510

Both syntheses are at 14 entries per bank and give 20 macros. The sizing
synthesis (run record "Sizing of the entry array") let synthesis share logic
across module boundaries, and it moved much of that logic to the top level. The
present synthesis keeps the ports of every module in place, so that every cell
of a picker row carries the row's instance name and the layout can place the
rows as an array. Logic that was shared at the top now stays in each unit, which
adds 2.3% to the count. The row and span counts are part of the picker's.

The picker is 42% of the cells in the sizing count and 41% in the present one,
more than the third that was planned. Its structure sets that share. Every
entry checks every other entry for an older request in every cache bank, which
is 8 x 56 x 55 = 24,640 AND terms with their OR trees, against only 1,540 age
flops. The number of terms grows with the square of the entry count while the
rest of the block grows linearly, so the share rises with size (see Sizing).

Picker
======

The picker has no stored same-bank matrix. It keeps an age matrix and decodes
every entry's cache bank from the entry's own bank register in every cycle, and
from these two it finds both the winner of each cache bank and the order of the
winners in one pass.

The age matrix holds one flop per pair of entries (1,540 flops at 56 entries),
set when the lower-numbered entry is older. An allocation writes its entry's row
and column, since the new load is younger than every other entry. Loads allocated in one cycle are ordered by dispatch bank, which is
the entry index order, so a write of the higher entry wins.

An entry requests when it is valid, ready, not waiting for a store, not in its
miss delay and not issued. For every entry and every cache bank, one AND-OR over
the requests of that bank masked by the entry's row of the age matrix says
whether the bank holds a request older than the entry. An entry whose own bank
holds no older request wins that bank. The number of other banks that hold an
older request is then its rank among the winners. The rank is exact, because a
bank holds a winner older than the entry exactly when it holds any older
request, that bank's winner being at least as old as every request in it.
Winners ranked below the pick limit issue, each on the pipe equal to its rank.
The count is formed as a thermometer code up to four from two groups of four
banks, since an adder there would lengthen the loop.

As an example, take four requests in age order: A (bank 3), B (bank 3), C
(bank 5) and D (bank 1). A sees no older request and goes to pipe 0. B sees A in
its own bank and loses. C sees only bank 3 ahead of it and goes to pipe 1. D
sees banks 3 and 5 ahead and goes to pipe 2. B requests again in the next cycle
and is then the oldest in bank 3.

Because bank membership is decoded from the bank registers each cycle, a
bank-conflict rewrite is seen by the pick of the next cycle whatever else was
allocated or rewritten in the same cycle, and no same-bank state can go stale.
The issued bits sit in the picker. A pick sets them at the end of P. An
allocation, a cancel, a way mispredict (at the end of P+6), and a bank rewrite
or a miss (at the end of P+7) clear them, and a clear wins over a pick in the
same cycle. The registered pick that opens the records in P+1 leaves out
picks whose entry was cancelled or killed by a flush in the pick cycle. The
cancel comes from the outcome at 640 ps, too late for the loop, so it gates only
the register input, and the ports see such a load as one killed in P+1.

Rows and spans
--------------

The picker is built as an array of rows, one per entry (``liq_pick_row``). The
entry banks send a request bit and the 3-bit cache bank of every entry, 224
wires at 56 entries. The request bit covers everything but the issued bit, which
the entry's row adds. The row decodes the bank, so the request leaves the row on
one of eight nets, one per cache bank, and these 448 nets are broadcast to every
row.

A row is split into four spans (``liq_pick_span``), one per dispatch bank of the
other entries. A span holds the row's age bits for the 14 entries of its
dispatch bank and the eight AND-ORs over those entries, one per cache bank. The
row's own logic combines the four spans' results for each cache bank, finds the
winner and the rank, and holds the issued bit and the registered pick.

Each age bit is kept by one row of its pair and read by the other. The lower
entry of the pair (i, j) keeps it when i + j is odd and the higher entry when
i + j is even. In this checkerboard every row keeps 27 or 28 of its 55 bits, and
they are spread evenly over its spans, so the rows are alike in size. For
example, row 0 keeps its bits with the 28 odd entries, and row 1 keeps those
with the 27 even entries from 2 to 54, reading its bit with entry 0 from row 0.

The rows only rearrange the description above. The synthesized netlist of the
row array is proved equal both to its RTL and to the RTL of the earlier picker,
a single module with the age matrix as one upper triangle.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 8 38 30

   * - macro
     - count
     - use
     - organisation
   * - ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 4
     - predictor, one copy per dispatch slot, read by that slot in D0
     - row = PC hash[9:3], 8 lanes of 8 bits, lane = PC hash[2:0], bit write mask
   * - ``fakeregfile_32x46`` (6.08 x 16.8 um)
     - 16
     - payload, macro (b, p) written by dispatch bank b and read by pipe p
     - address = entry slot, one payload word

Both macros have their signal pins on M4 along the west side and block M1 to M4.
The kit ships no usable model of either, so the wrappers come with our own
models and one typical Liberty view (218 ps clock to read data, 50 ps setup).
Every figure in this document that depends on those arcs is an estimate, and the
timing through them carries a 10% derate for the typical-only view, on their
setup and hold times as on their delays. A read and a
write of the same address at one edge return the old word.

The payload word holds bits 45:1 of the dispatch word in place, from the PC hash
in 45:36 down to the destination tag in 9:1, and bit 0 is written 0 and never
read. The PC hash rides in the payload so that training at tag compare knows
which predictor lane to write. The predictor lane layout is in the interface
document.

Replay, store wait and flush
============================

A hit frees the entry. The other results replay the load, each with the state
that its failure showed to be wrong:

* A way mispredict clears the load's way prediction (the pipe then reads all
  ways) and makes the load pickable again from P+7. The issued bit is cleared at
  the end of P+6, but the way valid bit only at the end of P+7, from the
  registered outcome, together with the bank rewrite below. A load picked in
  P+7 reads its fields in P+8, so it still issues with way valid 0.
* A bank conflict moves the load to the actual bank from the outcome. Its bank
  register is rewritten from the registered outcome at the end of P+7, so it is
  pickable from P+8 and the picker sees it in the new bank from then on.
* A miss waits for the delay in the register ``MISS_DELAY`` and is pickable from
  P+8 plus that delay.

Only the failing load's own dependents are cancelled. A cancel and a wake of
the same entry in one cycle leave it ready, because the wake wins. A wake by a
speculative tag records its pipe even when the entry is already ready, so that a
failure of that producer still reaches the entry. The predictor trains from the
registered outcomes, with one write a cycle to all four copies, and when several
pipes want a write in one cycle the lowest pipe wins.

A load that dispatch marks with store wait holds until its store ID appears on
``st_resolved``. Every other load issues past unresolved stores. If one of them
read stale data, the core sees the violation and flushes from that load on.

A flush carries a ROB ID and kills that instruction and every younger one. It
kills matching entries, loads in D0 and D1, and in-flight records in the cycle it
arrives. A load that it kills in the cycle the load is picked opens no record,
because the registered pick leaves it out, so it never issues. Outcomes act only
through the in-flight records, so the outcome of a killed load is dropped even
when its entry has been refilled. The ROB ID carries a wrap bit, which is why at
most 128 instructions may be in flight.

A flush in P+7 does not stop that cycle's ``spec_cancel`` or training write,
which follow from the state at the end of P+6 (the load did fail). The bank
rewrite or miss delay of a load that it kills in that cycle is dropped with the
entry. A word killed in D1 still writes the static fields and age bits of the
free slot it would have taken, which keeps the flush compare off the write
enables, and the slot stays free.

The window rule ties the dispatch word to the broadcasts around it. The core
computes base ready and store wait from everything it saw up to two cycles
before the word, and the block applies the rest from a short history: ALU tags,
speculative tags and store resolutions of the cycle before the word and of the
word's own two cycles, and the cancels of speculative tags sent three and two
cycles before it. A load dispatched next to its producer's broadcast is thus
neither stranded nor woken by a tag that is then cancelled. The exact cycles are
in the interface document.

Credits
=======

Dispatch slot s writes only dispatch bank s, and the core sends a word on slot s
only while it holds a credit of bank s. Every freed entry (a hit or a flush) and
every load killed in D0 or D1 adds one to the bank's backlog, and the block sends
one credit pulse per bank per cycle while the backlog is not empty. A credit
pulse follows its event by one cycle, for a killed word as for a freed entry.
The pulse is decided from the events themselves, and the backlog counts them
from registers one cycle later.

After reset the predictor sweep writes zero to one row a cycle. Counting the
first cycle with ``rst_n`` high as cycle 1, it writes rows 0 to 127 in cycles 1
to 128 and is done from cycle 129. The first credit comes one cycle after the
first cycle with the sweep done, in cycle 130, for all four banks together, and
each bank then sends ``ENTRIES_PER_BANK`` credits, one a cycle, so the core needs
no copy of the sizing parameter.

A credit spent on a word in cycle t comes back into use in t+10. The word is in
D0 in t, in D1 in t+1 and picked in t+2. Its hit arrives in t+8 (P+6), the
credit pulse goes out in t+9, and the core sends the next word with it in t+10.
At four loads a cycle every dispatch bank takes one load a cycle, so each bank
has ten credits in the loop at any time.

By Little's law a bank with E entries sustains one load a cycle while the mean
time a credit is out stays at or below E cycles. With the 14 entries built, a
load may thus spend on average four cycles more than the minimum between
dispatch and its hit, waiting for its base, for a store, or behind an older load
in the same cache bank, before dispatch of that bank stalls. At 12 entries, the
smallest accepted size, the slack is two cycles, and at 24 it is fourteen.

As an example, look at dispatch bank 0 in cycle 20 of a steady stream in which
every load hits at its first pick. The ten credits in use belong to the loads
dispatched in cycles 11 to 20:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - dispatched in cycle
     - where the load is in cycle 20
   * - 20
     - D0
   * - 19
     - D1
   * - 18
     - P, being picked
   * - 17, 16
     - P+1, P+2 (record open, payload read)
   * - 15
     - P+3, on ``iss_data``
   * - 14, 13
     - P+4, P+5 (``spec_tag`` out)
   * - 12
     - P+6, hit, entry freed at the end of the cycle
   * - 11
     - its credit pulse is on ``dsp_credit`` and pays for the word of cycle 21

With 14 entries the core still holds four credits. Suppose the load dispatched
in cycle 19 predicts the same cache bank as an older waiting load and loses the
pick in cycle 21. It then holds its credit one cycle longer, the bank has eleven
credits out, and the core still has three to send words in the next cycles.
Dispatch of bank 0 stalls only when such waits add up to more than four cycles
per load on average.

The pick issues four loads in a cycle when the ready loads of that cycle cover at
least four cache banks. A stream that dispatches four loads a cycle, hits, and
puts the four loads of each cycle in four different cache banks therefore issues
at exactly four loads a cycle, 3.4 G loads/s at 850 MHz, and the spare entries
keep that rate while individual loads wait. The banks that count are the
predicted ones. The predictor is zero after reset and predicts bank 0 for every
load until hits have trained it, so the workload run first trains it through
outcomes on 8 PCs, one per cache bank. Slot s then sends loads of the PCs of
cache banks 2s and 2s+1 in alternate cycles, so that no two loads of a cycle
share a bank, and the rate is counted over 400 cycles once the predictions have
settled.

When loads of one cycle can share a cache bank, some of them lose the pick and
wait, and at the smallest size the four spare credits no longer cover every
such wait. The throughput run (``make throughput``) measures both patterns at
four sizes. With random banks every load takes one of the eight trained PCs at
random, and the rate is counted over 4,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - entries per bank
     - spread banks (G loads/s)
     - random banks (G loads/s)
   * - 12
     - 3.4014
     - 3.3778
   * - 14
     - 3.4014
     - 3.4005
   * - 16
     - 3.4014
     - 3.4009
   * - 24
     - 3.4014
     - 3.4005

The random-bank figures are for seed 1. Seeds 2 and 3 give 3.3756 and 3.3761 at
12 entries, and at 14 to 24 entries they lie within 0.0006 G loads/s of the
seed-1 figures. The issue rate is therefore the same from 12 to 24 entries per
bank for streams without same-cycle bank conflicts, which is the case the
3.4 G loads/s target is held to. The random-bank figures give the rate under
such conflicts, and they are reported, not held to the target.

Sizing
======

The sizing parameter is ``ENTRIES_PER_BANK``, the number of entries in each of
the four dispatch banks. It was planned at 16 and may lie anywhere from 12 to
24, because the credit loop above keeps the issue rate of a conflict-free stream
the same over that range.
After the first synthesis it was set, within that range, to the value whose cell
count lies nearest 50,000. The full RTL was synthesized at six sizes (run record
"Sizing of the entry array"):

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - entries per bank
     - cells
     - picker cells
     - difference from 50,000
   * - 12
     - 38,824
     - 13,969
     - -11,176
   * - 14
     - 48,611
     - 20,593
     - -1,389
   * - 15
     - 52,113
     - 22,977
     - +2,113
   * - 16
     - 55,320
     - 24,698
     - +5,320
   * - 20
     - 75,799
     - 39,410
     - +25,799
   * - 24
     - 99,562
     - 57,362
     - +49,562

``ENTRIES_PER_BANK`` is therefore 14, which gives 56 entries and four entries of
slack per bank over the 10 credits in flight. The picker grows with the square of
the entry count, since every entry compares its age with every other entry once
per cache bank, and the rest by about 1,500 cells per entry per bank. The entry
ID stays 7 bits, {dispatch bank 2, slot 5}, for every legal size, and at 14
entries slots 0 to 13 are used. The counts in the table come from the sizing
synthesis. The present synthesis, which keeps every module's ports, gives 51,510
cells at 14 entries (see Units), and the outline below is derived from it.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - name
     - definition
   * - ``clk``
     - core clock, 1.176 ns (850 MHz), signed off at SS 0.63 V 100 C for setup and
       hold and at FF for hold
   * - ``axi_clk``
     - 2.352 ns, made by dividing ``clk`` by two outside the block, with its rising
       edges on every other rising edge of ``clk``. Both are timed as related
       clocks, and no synchronizers are used between them.
   * - ``rst_n``
     - core reset, active low, synchronous to ``clk``
   * - ``axi_rst_n``
     - register-block reset, active low, synchronous to ``axi_clk``
   * - mode ``func``
     - functional, with ``scan_en`` free under its input budget, so that its
       tree to every scan flop and clock gate is timed in one ``clk`` cycle
   * - mode ``shift``
     - scan shift, ``scan_en`` = 1, both clock pins driven at 10 ns (100 MHz)

Setup uncertainty is 35 ps and hold uncertainty 8 ps, and on-chip variation is a
5% derate. The two clock pins may arrive up to 50 ps apart at the block, so
paths between ``clk`` and ``axi_clk`` carry another 50 ps of setup and of hold
uncertainty (85 ps and 58 ps in all). Both crossings are timed: control
registers in the ``axi_clk`` domain are read by the core, and event counters in
the ``clk`` domain are read by the AXI side. No flop has an asynchronous reset.
Registers that hold only data (payload fields, tags) have no reset, and neither
have the entry state bits that an allocation writes before they are used
(ready, issued and age bits, replay delay). What each reset does on its own is
stated in the interface document.

The ``axi_clk`` tree serves 55 registers against about 6,100 on ``clk``, so it
comes out about 80 ps shallower, and every crossing would lose that much.
The layout therefore delays the whole ``axi_clk`` tree by buffers at its port
until its mean arrival at the slow corner is within half a buffer of that of
``clk``.

Register block
==============

The AXI4-Lite slave and the control registers (``CTRL``, ``PICK``,
``MISS_DELAY``) run on ``axi_clk``, and the eight event counters on ``clk``. The
core uses the control registers directly, and a read takes a counter straight
across, since the two clocks are related. The ready signals and the responses
come from registers, so no port path runs through the block. ``s_axi_awready``
and ``s_axi_wready`` are one register. It is high for one ``axi_clk`` cycle, the
cycle after an edge at which both valid signals were high and ``s_axi_bvalid``
was low. ``s_axi_arready`` likewise follows an edge at which
``s_axi_arvalid`` was high and ``s_axi_rvalid`` was low.

Both resets are sampled at ``axi_clk`` edges. In every ``axi_clk`` cycle after an
edge at which either was low, the register block is held in reset with its ready
signals low. A reset acts on the control registers and the counters one edge
after it is sampled, so a transfer that completes at the sampling edge takes
effect first. ``axi_rst_n`` returns the control registers to their reset
values, and it drops a pending response at the sampling edge itself, so
``s_axi_bvalid`` and ``s_axi_rvalid`` are low in every ``axi_clk`` cycle after
an edge at which it was low. A transfer that completes at that edge still
takes effect, and only its response is dropped. ``rst_n`` alone keeps a
pending response, because the AXI master is not reset, and clears the counters
from its ``axi_clk`` sample, because ``rst_n`` can change between two
``axi_clk`` edges.

Each counter adds the events of every ``clk`` cycle, taken where the block
already registers them. Dispatched loads and flush kills count one cycle after
the event, issues in the cycle in which ``iss_data`` is valid, and hits, misses,
bank conflicts, way mispredicts and cancels in P+7. A write to a counter clears
the bytes whose strobe is set, in the first ``clk`` cycle after the write is
taken. The interface document gives the cycles as seen at the registers.

Floorplan
=========

Outline
-------

The outline is an L: a square bounding box less its south-west quadrant, which
the integer scheduler fills. Its side is chosen so that the core L, less the
macros and their halos, holds the standard cells of the present synthesis after
scan replacement at 47%. The core is inset 1.08 um from the die, and every macro
has a 1.08 um halo.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - area
   * - standard cells after scan replacement, taps included
     - 7,250 um2
   * - free core area at 47%
     - 15,430 um2
   * - 4 predictor and 16 payload macros with their halos, where they lie in
       the core
     - 3,430 um2
   * - core L (80.73 x 78.57 um in the north-west and south-east quadrants,
       78.57 x 78.57 um in the north-east)
     - 18,860 um2
   * - die side, with the 1.08 um core margin
     - 161.46 um

The outline is therefore a 161.46 x 161.46 um box less a 80.73 x 80.73 um notch
at the south-west. The side is a whole number of sites and of rows (2,990 sites
of 0.054 um, 598 rows of 0.27 um). The first
estimate, made for 64 entries before any synthesis, was 157 um, and the first
layout of the 16-entry netlist used 170.64 um. The outline is frozen at RTL
freeze.

Utilization is standard-cell area over the core less macros and halos, measured
by our own floorplan check over the L and over each quadrant. After placement
the check allows 45% to 56% over the L and at most 65% in any quadrant. The
placement of the full pass (commit ``9ba4d9b``) gave 49.8% over the L, 42.2% in
the north-west, 56.0% in the north-east and 49.7% in the south-east quadrant.

Quadrants
---------

The north leg is the north-west and north-east quadrants, the east leg the
north-east and south-east quadrants. The north-east quadrant is the corner where
the legs meet, and the picker array fills it from the inner corner. Each pair of
dispatch banks lies along its leg's notch edge, where the ALU tags enter.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - quadrant
     - contents
   * - north-west
     - predictor macros in the corner with the lane select between their
       columns, dispatch banks 0 and 1 along the notch edge
   * - north-east
     - picker array, stacked from the inner corner
   * - south-east
     - payload macros in four columns against the east edge at the north end of
       the quadrant, with the read select and issue registers between them,
       dispatch banks 2 and 3 along the notch edge, register block at the south
       end
   * - south-west
     - notch, outside the block

The dispatch banks, the lane select and the picker rows are held in regions
during global placement. The dispatch registers, the issue unit (in-flight
records, outcome and cancel logic, speculative tags) and the register block are
placed by timing, and the floorplan check reports how each unit's area falls
across the quadrants. The placers keep every other cell out of a region, so the
regions are removed once global placement is done. Otherwise the buffers that
repair adds to a bank's own nets would be pushed out of the bank, across the
payload columns or into the picker.

Banks 0 and 1 lie in a region that grows north from the north leg's notch edge,
between the predictor macros and the inner corner. Banks 2 and 3 lie in a
region that runs along the east leg's notch edge, between it and the payload
macros, and turns east under the payload columns when that strip is too short.
Each region is sized from its banks' cell area at a density of 58%.

Picker array
------------

The picker is placed as an array. Every entry's row gets a stripe of ten cell
rows (2.7 um), and the stripes stand in two columns of 28, the rows of dispatch
banks 0 and 1 in the west column and those of banks 2 and 3 in the east one,
each with its first entry at the top. Each stripe is split into the four spans,
one per dispatch bank, and the row's own logic, in the same order in every
stripe (spans 0 and 1, the row's logic, spans 2 and 3, from west to east).
Every box of a kind has the width that the largest one needs at a density of
0.65 (6.59 um for a span and 4.64 um for the row's logic, 62.0 um for the two
columns). The array starts 8.1 um east and 2.7 um north of the inner corner.

The 448 request nets by cache bank then run straight down the array, each down
the column of the spans that read it in both halves, and every age bit is kept
in the span of its column. A first array of one column of 56 stripes, five cell
rows each, did not route: the busiest cut through a stripe carried about 57
wires sideways in 1.35 um, more than M2, M4 and M6 hold. Ten rows give each
row twice the height for half the width, at the cost of one crossing per
request net between the columns. The array keeps off the inner corner because
all traffic between the two legs crosses there. The stripes are removed after
global placement with the other regions, so that the repair which follows can
put its buffers for the request nets and age bits inside the array.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - edge
     - ports
     - layer
   * - north
     - ``dsp_data`` slots 0 and 1 over the north-west quadrant east of the
       predictor macros, slots 2 and 3 over the north-east quadrant,
       ``dsp_credit`` with their slots, ``st_resolved`` and ``flush`` at the
       middle of the edge
     - M5
   * - east
     - ``iss_data`` and ``oc_data``, along the north-east quadrant, north of the
       payload macros
     - M4
   * - notch, horizontal edge
     - ``alu_tag``, within 20 um of the inner corner
     - M5
   * - notch, vertical edge
     - ``spec_tag``, ``spec_cancel``, within 20 um of the inner corner
     - M4
   * - south
     - ``s_axi_*``, ``scan_in``, ``scan_out``, ``scan_en``, ``clk``,
       ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - M5
   * - west
     - none
     -

The east pins stay north of the payload macros, which block M1 to M4 along the
east edge of the south-east quadrant. The notch is an obstruction on every
routing layer, and metal that touches it is a short to the router, so the notch
pins stand 0.096 um (two M5 pitches) inside the edge. The abstract therefore
opens a channel from the edge to each notch pin, on the pin's layer, and the
integration notes give its size.

Macros
------

Every macro has its pins facing a channel of standard-cell rows that holds the
logic it talks to. A channel is 16.74 um wide between the macro edges, a 1.08 um
halo on each side and 14.58 um of rows. Rows narrower than 14 um beside a macro
receive no tap cells, so no narrower channel is used. The flow finds the macros
by query, the predictor copies by cell and the payload macros by the read and
write signals that they share, and places them from the core edges.

* Predictor: the four copies form a 2 x 2 cluster in the north-west corner,
  against the north and west edges. Copies 2 and 3 form the west column,
  oriented MY so that their pins face east, and copies 0 and 1 the east column,
  oriented R0 so that their pins face west. Copies 0 and 2 are the northern row.
  The channel between the columns holds the lane select and the training write
  data, so only the selected predictions leave the corner.
* Payload: four columns of four macros, one column per pipe, against the east
  edge at the north end of the south-east quadrant, pipes 0 to 3 from west to
  east. Within a column the macros are dispatch banks 0 to 3 from north to
  south. Pipes pair up around a channel. Pipes 0 and 2 are oriented MY so that
  their pins face east, and pipes 1 and 3 R0 so that their pins face west. Pipe
  3 lies against the east edge, and pipes 1 and 2 stand back to back. Each
  channel holds its two pipes' read select and issue registers, so pick to port
  stays at three cycles with a short data path.

The 40 macro clock pins (about 25 fF each) are sinks of the register clock tree
with their real load from the start, so that the issue registers beside them stay
within the skew window at port registers.

Power grid
----------

Signals route on M1 to M7, and the grid runs from the M1 and M2 rails to supply
pins on M9. The macros draw 34 mW in 0.0028 mm2 (1.5 mW per payload macro, 2.5 mW
per predictor macro), so the payload columns run at about 15 W/mm2, several times
the block average. Each macro therefore has its own straps on M5 to M7, and the
M5 straps, which meet the macros' M4 supply pins, are the densest.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - layer
     - where
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every cell row
     - 0.018
     - row
   * - M5
     - over the payload and predictor macros
     - 0.12
     - 1.08 and 1.62
   * - M6, M7
     - over the payload and predictor macros
     - 0.288, 0.544
     - 4.32 and 6.48
   * - M7
     - over the core, joined to the rails by stacked vias
     - 0.288
     - 5.4
   * - M8, M9
     - over the whole block, supply pins on M9
     - 1.6
     - 5.4

The M7 straps are narrow so that they take no more of M7 than the first
layouts' straps of 0.544 um at 10.8 um did, and the vias between M6 and M7 have a
cut pitch of 78 nm for the V6 spacing rule. The pitches come from the grid
analysis in the run record "Power grid pitches".

IR drop is at most 2% of the supply on each rail, measured from the M9 supply
pins at TT (0.70 V), which is 14 mV on VDD and 14 mV on VSS. The block is one
level with no hierarchy below it, so the whole 2% is its own.

Vt mix
------

SLVT cells are at most 32% of the standard-cell instances (taps, fillers and
decaps not counted), set by the core's leakage budget, and LVT is unrestricted.
Our own script reports the mix from the first placement on. In the full pass
(commit ``9ba4d9b``) 4.45% of the cells were SLVT after placement and 10.04% in
the routed design.

Timing budgets
==============

Each row below gives the time left for logic and wire on a path. It starts from
the period (1,176 ps, or 2,352 ps for ``axi_clk``), removes the port delay, the
35 ps setup uncertainty and the launching flop's clock to output or the capturing
flop's setup, and divides the rest by 1.05 for the 5% derate. Flop figures are
for the LVT scan flop at SS (70 ps clock to output, 30 ps setup). Macro arcs
carry a 10% derate for their typical-only view (240 ps read, 55 ps setup), and
rows that use them are estimates. Hold at the macro pins carries the same 10%
(55 ps against the view's 50 ps, with the 8 ps uncertainty on top). Port budgets count from the mean clock arrival
at the registers. After the clock tree is built, the derate on the part of the
clock path that is not shared comes out of the same room.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - path
     - derivation (ps)
     - room
   * - pick loop, register to register, across about 250 um of L
     - (1176 - 35 - 70 - 30) / 1.05
     - 991 ps
   * - ``oc_data`` to ready and issued bits of all 56 entries
     - (1176 - 640 - 35 - 30) / 1.05
     - 449 ps
   * - ``alu_tag`` to ready bits
     - (1176 - 530 - 35 - 30) / 1.05
     - 553 ps
   * - ``dsp_data`` to dispatch register
     - (1176 - 590 - 35 - 30) / 1.05
     - 496 ps
   * - issue register to ``iss_data``
     - (1176 - 470 - 35 - 70) / 1.05
     - 572 ps
   * - ``st_resolved``, ``flush`` to registers
     - (1176 - 420 - 35 - 30) / 1.05
     - 658 ps
   * - register to ``spec_tag``, ``spec_cancel``
     - (1176 - 530 - 35 - 70) / 1.05
     - 515 ps
   * - register to ``dsp_credit``
     - (1176 - 590 - 35 - 70) / 1.05
     - 458 ps
   * - ``dsp_data`` PC hash to predictor read address (estimate)
     - (1176 - 590 - 35 - 55) / 1.05
     - 472 ps
   * - predictor or payload read data to register (estimate)
     - (1176 - 240 - 35 - 30) / 1.05
     - 830 ps
   * - register to macro address or write data (estimate)
     - (1176 - 70 - 35 - 55) / 1.05
     - 968 ps
   * - ``clk`` to ``axi_clk`` and back, one ``clk`` period
     - (1176 - 85 - 70 - 30) / 1.05
     - 944 ps
   * - ``s_axi_*`` inputs, 45% of 2,352 ps
     - (2352 - 1058 - 35 - 30) / 1.05
     - 1,170 ps
   * - ``s_axi_*`` outputs
     - (2352 - 1058 - 35 - 70) / 1.05
     - 1,132 ps
   * - ``rst_n`` at 50% of its clock
     - (1176 - 588 - 35 - 30) / 1.05
     - 498 ps
   * - ``scan_en`` at 50% of ``clk``, to every scan flop and clock gate
     - (1176 - 588 - 35 - 30) / 1.05
     - 498 ps

The budgets for ``dsp_credit``, the resets and the scan ports are our own,
since the requirements give none. Credit return belongs to the north dispatch
interface and takes its 590 ps. Resets and scan signals come from registers
elsewhere in the core and take half of their clock's period. ``scan_en`` is
free in mode ``func`` and reaches every scan flop and clock gate within one
``clk`` cycle from its 588 ps budget, so the core can drive it from a register
of its own without a multicycle path. In mode ``shift`` the scan ports take half
of the 10 ns period, and ``scan_en`` is held at 1 by case analysis. The
``scan_en`` paths to the ``axi_clk`` registers of chain 7 are the tightest of
its tree, because they cross to the other clock with 85 ps of setup and 58 ps
of hold uncertainty. The outcome row is the tightest of all. The outcome must
reach every entry from the east edge, and the outcome and cancel logic is placed
by timing between the east pins, the picker array and the two bank regions.

Test and scan
=============

The design is full scan with 8 chains. Chain 7 holds the ``axi_clk`` registers
(control registers and the AXI slave) and nothing else. Chains 0 to 6 hold all
the ``clk`` registers, so no chain mixes the two clocks, and their lengths differ
by at most one flop. The chains are stitched by location after the first global
placement, and ``scan_out`` is tied low in the RTL until then. In mode ``shift``
both clock pins run at 100 MHz.

Each dispatch bank's static entry fields sit behind one clock gate
(``ICGx1_ASAP7_75t_R``) in the ``liq_clock_gate`` wrapper, four in all. The gate
opens whenever a word of the bank is in D1, killed or not, and for a P+7 rewrite
(bank or way valid) of one of its entries. Its test enable is ``scan_en``, so
every gated flop shifts. The bits that change every cycle (valid, ready, store
wait, issued, woken-by, replay counter) run on the free clock. The macros are not
in the chains.

Verification plan
=================

The specification and a SystemVerilog reference model come before the RTL. The
model works at the ports, cycle by cycle, from the interface document, and the
self-checking testbench drives the RTL and the model with the same stimulus and
compares every output in every cycle (issue word fields only when valid is set).
The testbench is written from the documents by someone other than the RTL's
author. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and the bench also
asserts throughout that no two loads issue to one cache bank in one cycle, that
credits are conserved, and that every ``spec_cancel`` follows its failing load's
``spec_tag`` by exactly two cycles and never follows a hit.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - covers
   * - ``+test=workload``
     - sustained four loads a cycle, printing ``FIGURE gloads_per_s`` over the
       steady-state window, and the activity for the power check
   * - ``+test=replay``
     - misses, bank conflicts and way mispredicts, cancel of dependents only,
       dependents picked in P+6
   * - ``+test=window``
     - a dependent dispatched at every offset around its producer's ``spec_tag``
       and cancel, and around ALU tags
   * - ``+test=flush``
     - flush in the pick cycle, stale outcome after the entry is refilled,
       flushes across the ROB wrap, flush mid-traffic with credit conservation
   * - ``+test=bank_rewrite``
     - bank rewrite with an allocation into the same cache bank, two rewrites to
       one bank in one cycle
   * - ``+test=store_wait``
     - store resolved one cycle before, in the same cycle as, and after its
       waiting load's dispatch
   * - ``+test=reset_core``
     - ``rst_n`` alone in mid-traffic, sweep, credits and the first access after
   * - ``+test=reset_axi``
     - ``axi_rst_n`` alone in mid-traffic and the first access after
   * - ``+test=regs``
     - every register, byte strobes, unmapped addresses, read and write in one
       cycle, pick limits 1 to 4 with eight bank winners ready
   * - ``+test=training``
     - predictor training, lowest pipe wins, read and write of one row in one
       cycle
   * - ``+test=random +seed=1``, ``+seed=2``
     - random mixes of all the above

The replay, cancel and flush rules are model-checked in Murphi before the RTL of
those units, with ``make model``. ``murphi/liq_messages.m`` models the messages
between the block and its neighbours (dispatch words and credits, speculative
tags, cancels, outcomes, store resolutions, flushes), and a message that a state
does not expect is an error. ``murphi/liq_pipeline.m`` models the pipeline cycle
by cycle from D0 to P+7 with the entries, records and broadcast history, and only
the stalls and bypasses described here. Both check that no killed or cancelled
load issues or frees an entry, that credits are conserved, and that the ready,
store wait and issued bits are exact, and the pipeline model also checks that no
two loads are picked in one cache bank. That every load eventually issues and
frees its entry is checked as freedom from deadlock together with those
invariants, not as a liveness property, because the liveness search would take
most of an hour on the messages model.

The models run at the smallest sizes at which requests collide. The messages
model has dispatch banks of two and one entries, the smallest at which a stale
outcome can meet its refilled entry, and the pipeline model two dispatch banks
of two entries. Both have two pipes, two cache banks and a miss delay of one,
and both also pass with a miss delay of zero. They leave out payload data,
predictor contents (a prediction is a free choice), counters and the register
block. The models found no fault in the rules as stated, and writing them out
fixed the points given in "Bighorn-LIQ model checking of replay, cancel and
flush" (section Rules the models decided), among them the condition on the core
for tags freed by a flush, which the interface states. Each counterexample
becomes a case in ``tests/cases/``.

Our own scripts cover what the sign-off command does not measure: the throughput
run (the workload run with spread and with random banks at 12, 14, 16 and 24
entries per bank, ``make throughput``), the floorplan check
(outline, utilization over the L and per quadrant, halos, pin sides, macro
orientation, routing layers), the Vt mix, the scan shift simulation through every
chain, the four-state simulation in which no control output is unknown after
reset, and the pick-to-port latency of three cycles. Sign-off itself is
``signoff run`` with the locked limits, whose checks cover the bench, coverage,
mutants, equivalence, crossings, timing (slack, clocks, sdc, exceptions),
electrical rules, the layout (placement, macros, grid, routing, ir) and the decks.

Late change
===========

After sign-off, way-mispredict replay changes. A load whose outcome is a way
mispredict with the way known is replayed on the way that the outcome reports,
instead of reading all ways, and the predictor learns that way. Everything else
stays as the sections above describe it, which remain the description of the
frozen design.

Each pipe registers the outcome's way (``oc_data`` bits 2:1) and way-known bit
(bit 0) for every result, from P+6 into P+7, next to the registered outcome that
the frozen design already keeps. At the end of P+7 the registered way
mispredict then acts on its entry:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - way known
     - entry
     - predictor lane (lowest candidate pipe)
   * - 1
     - way set to the reported way, way valid kept at 1
     - actual bank, reported way, confidence 2
   * - 0
     - way valid cleared, way kept (as in the frozen design)
     - actual bank, predicted way, confidence 0 (as in the frozen design)

The load is pickable again from P+7 as before. A pick in P+7 reads the entry's
fields in P+8, so even the earliest replay issues with the reported way and way
valid 1, and it hits unless the line has moved. Confidence 2 is the lowest at
which dispatch uses the way, since way valid at dispatch is confidence bit 1.
Training of hits, misses and bank conflicts does not change, and when several
pipes are candidates in one cycle the lowest one still writes.

Each entry selects its new way per pipe, by the replay entry ID of each pipe, in
the same way as it selects a new bank after a bank conflict. Up to four way
mispredicts can reach entries of one dispatch bank in one cycle, and each entry
takes the way of its own pipe. The bank's clock gate already opens for every
way mispredict in P+7, so the rewrite needs no new enable.

As an example, take an entry predicted for way 1 with way valid set, whose line
is in way 3. Its outcome in P+6 is a way mispredict with way 3 known. At the end
of P+7 the entry holds way 3 with way valid 1, and the predictor lane of its PC
holds way 3 at confidence 2, unless a lower pipe trains in the same cycle. The
replay, picked in P+7 at the earliest, leaves
on ``iss_data`` in P+10 with way 3 and way valid 1 and hits. A load of the same
PC dispatched from P+8 on reads way 3 with way valid 1. In the frozen design the
replay would have read all ways, and the predictor would have kept way 1 at
confidence 0.

The rewrite follows the rules of the frozen design's P+7 actions. A flush in
P+6 that kills the load kills its record, so there is no way mispredict, no
rewrite and no training. A flush in P+7 does not stop the rewrite of the entry
that it kills in the same cycle, just as it does not stop the bank rewrite or
the clear of way valid. That entry is invalid from then on, and the next
allocation of its slot writes every static field, the way included. The training
write of P+7 still goes out, as for every other result. ``rst_n`` clears the
registered outcome flags, so no rewrite follows a reset. The event counters do
not change, and ``COUNT_5`` counts every way mispredict of a live record,
whether the way is known or not.

The change is made without touching the frozen design's RTL, testbench,
reference model or scripts, so that make still rebuilds the frozen database from
them. The RTL, model and testbench changes are one patch
(``eco/way_replay.patch``), which make applies to a copy of the sources in
``build/eco/src``. The copy has its own design description
(``eco/design.json``) and its own sign-off configuration
(``signoff/liq_eco.toml``) with the same limits, a ``[frozen]`` table that holds
the frozen database's outline, pins, ports and placement, and the change's own
goal of at most 1,000 instances added, removed, resized or moved. The change is
applied to the frozen routed database with its outline, pins and macro placement
kept.

In the layout, the change is a multiplexer in front of each changed register,
whose other input is that register's frozen next state. This logic is written
as a module of its own (``eco/liq_way_patch.sv``), synthesized alone and spliced
into the frozen netlist with the twelve new registers, which join the frozen
scan chain 6 behind the last register of the issue unit. The layout tool takes
that netlist onto the frozen routed database, keeping every cell and wire that
still serves, and the new cells are placed and repaired with every frozen cell
locked. The equivalence check proves the result equal to the patched RTL, in
which the rewrite comes ahead of the allocation for the same reason. The two
never meet on one entry, since an entry is live from its allocation until its
outcome. How this scheme was found is in the run record "Late change: how the
netlist patch was found".

In the changed testbench a pipe that reports way known 0 drives a wrong way in
bits 2:1, in every run, so that a block which reads the way bits without the
way-known bit fails. The testbench also checks in every run that the issue word
after a way mispredict carries the reported way with way valid 1, or way valid 0
when no way was reported, and that no load mispredicts its way twice. Three
tests are added. The sign-off command takes at most 12 runs, so each new test
follows a related test of the frozen bench in the same run (a run's ``+test``
may name several tests, separated by commas), and each starts from quiet
traffic with the predictor enabled, four loads a cycle and counts of its own.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - the added test covers
   * - ``+test=replay,way_replay``
     - way mispredicts with the way known, one at a time and on all four pipes
       in one cycle, then in random dependent traffic. Every replay carries the
       reported way and hits, and a load of the same PC dispatched between the
       mispredict's training write and the replay's reads the reported way with
       way valid 1. Also flushes of the replayed load in P+6, P+7 and P+8, with
       its slot refilled right after.
   * - ``+test=training,way_unknown``
     - way mispredicts with no way known, alone, four in a cycle and in random
       traffic with misses, bank conflicts and lost outcomes. Every load
       mispredicts its way at most once, replays with way valid 0, and the
       predictor keeps the predicted way at confidence 0.
   * - ``+test=bank_rewrite,way_one_bank``
     - four loads of one dispatch bank woken together and picked in one cycle,
       each mispredicting to a way of its own, in every dispatch bank and with
       two orders of the ways. Each entry must replay with its own way.

Speed grade
===========

The speed grade ``liq_1ghz`` is the late change's function built again for a
core that runs the block at 1 GHz. It is synthesized from the late change's
patched sources with no RTL edit, so it has 14 entries per bank and the same
20 macros, and its behaviour at the ports is that of the late change, cycle
for cycle. It is placed and routed in the same L outline (161.46 um box,
26,069 um2) with the same pin edges and pin order, so it drops into the same
core floorplan. The grade has its own design description
(``grade/design.json``), its own layout settings (``grade/settings.tcl``, read
after the common ones), its own build folder (``build/grade``) and its own
sign-off configuration (``signoff/liq_1ghz.toml``) with the specification's
limits for the grade. The frozen block and the late change are not touched by
it.

Clocks and budgets
------------------

``clk`` runs at 1.000 ns at SS 0.63 V 100 C, with hold also signed off at FF,
and ``axi_clk`` at 2.000 ns, still ``clk`` divided by two. Scan shift stays at
100 MHz. The uncertainties, the 50 ps between the clock pins, the 5% derate,
the SLVT cap of 32%, the 2% drop per rail and the signal layers M1 to M7 are
unchanged.

The neighbours move to the new clock with the block, so every ``clk`` port
budget keeps its share of the cycle, rounded up to the next picosecond. For
example, 590 ps of 1,176 ps is 501.7 ps of 1,000 ps, so dispatch takes 502 ps.
The constraints compute the budgets from the period that they are given
(``LIQ_CLK_PERIOD``, in ps). AXI4-Lite stays at 45% of its period, and the
resets and scan ports at half of their clock's period.

The table gives the room of each path at 1 GHz, derived as in Timing budgets,
and the slack that the path loses against 850 MHz. A register-to-register path
loses the whole shrink of its cycle, 176 ps in ``clk`` and 352 ps in
``axi_clk``. A path between the clocks is timed over one ``clk`` period, so it
loses 176 ps as well. A port path loses the shrink of the cycle less the shrink
of its budget. For ``oc_data`` that is 176 - (640 - 545) = 81 ps.

.. list-table::
   :header-rows: 1
   :widths: 38 36 13 13

   * - path
     - derivation (ps)
     - room
     - slack lost
   * - pick loop, register to register
     - (1000 - 35 - 70 - 30) / 1.05
     - 824 ps
     - 176 ps
   * - ``oc_data`` to ready and issued bits of all 56 entries
     - (1000 - 545 - 35 - 30) / 1.05
     - 371 ps
     - 81 ps
   * - ``alu_tag`` to ready bits
     - (1000 - 451 - 35 - 30) / 1.05
     - 461 ps
     - 97 ps
   * - ``dsp_data`` to dispatch register
     - (1000 - 502 - 35 - 30) / 1.05
     - 412 ps
     - 88 ps
   * - issue register to ``iss_data``
     - (1000 - 400 - 35 - 70) / 1.05
     - 471 ps
     - 106 ps
   * - ``st_resolved``, ``flush`` to registers
     - (1000 - 358 - 35 - 30) / 1.05
     - 550 ps
     - 114 ps
   * - register to ``spec_tag``, ``spec_cancel``
     - (1000 - 451 - 35 - 70) / 1.05
     - 423 ps
     - 97 ps
   * - register to ``dsp_credit``
     - (1000 - 502 - 35 - 70) / 1.05
     - 374 ps
     - 88 ps
   * - ``dsp_data`` PC hash to predictor read address (estimate)
     - (1000 - 502 - 35 - 55) / 1.05
     - 389 ps
     - 88 ps
   * - predictor or payload read data to register (estimate)
     - (1000 - 240 - 35 - 30) / 1.05
     - 662 ps
     - 176 ps
   * - register to macro address or write data (estimate)
     - (1000 - 70 - 35 - 55) / 1.05
     - 800 ps
     - 176 ps
   * - ``clk`` to ``axi_clk`` and back, one ``clk`` period
     - (1000 - 85 - 70 - 30) / 1.05
     - 776 ps
     - 176 ps
   * - ``axi_clk`` register to register
     - (2000 - 35 - 70 - 30) / 1.05
     - 1,776 ps
     - 352 ps
   * - ``s_axi_*`` inputs, 45% of 2,000 ps
     - (2000 - 900 - 35 - 30) / 1.05
     - 986 ps
     - 194 ps
   * - ``s_axi_*`` outputs
     - (2000 - 900 - 35 - 70) / 1.05
     - 948 ps
     - 194 ps
   * - ``rst_n`` at 50% of its clock
     - (1000 - 500 - 35 - 30) / 1.05
     - 414 ps
     - 88 ps
   * - ``axi_rst_n`` at 50% of its clock
     - (2000 - 1000 - 35 - 30) / 1.05
     - 890 ps
     - 176 ps

Where the grade starts
----------------------

The released 850 MHz database, timed with parasitics estimated from its
placement, shows how far the grade starts from closure. In ``clk``, 163
endpoints have less slack than the 176 ps that they lose: 59 in the event
counters, 54 in the picker, 42 in the entry banks, 6 in the issue unit and 2 in
dispatch. The ``axi_clk`` paths have at least 572 ps, so they keep about 220 ps.
Taking each class's loss from the worst slack of its class gives the gaps that
the grade has to close:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - path
     - slack at 850 MHz
     - slack lost
     - slack at 1 GHz
   * - worst event counter
     - +63 ps
     - 176 ps
     - -113 ps
   * - ``flush`` to the credit backlog, a path of 17 cells
     - +36.8 ps
     - 114 ps
     - -77 ps
   * - ``alu_tag`` to the ready bits
     - +31.7 ps
     - 97 ps
     - -65 ps
   * - pick loop
     - +132 ps
     - 176 ps
     - -44 ps

These are estimates from another database. The grade's own slack for each
class, counted per clock, comes from its layout and is kept in the run record
"Speed grade closure".

Closing the grade
-----------------

The event counters set the grade, so we close them first, in a trial synthesis
and placement at 1.000 ns. Synthesis can restructure the increment, and placing
the register block near the dispatch and issue units shortens the wires of the
count events. No RTL edit is planned. If the trial leaves a path that synthesis
and layout cannot close, the fix is a patch on the late change's sources, made
as that change's patch was, with the path as its reason and the behaviour at the
ports unchanged, so that the locked testbench passes as it is. A counter whose
upper half takes a registered carry, and whose read adds a carry that is still
pending, is an example of such a patch.

SLVT is the means for the port cones and the entry banks, and there is little
room for it. The routed frozen block has 10.04% SLVT cells (full pass, commit
``9ba4d9b``) against the cap of 32%, and the picker holds about 40% of the
cells (see Units), so an SLVT picker alone would break the cap. The SLVT share
is therefore measured per unit from the first placement, and the room under
the cap is shared out by cone, most of it to the ``alu_tag``, ``oc_data`` and
``flush`` cones across the 56 entries. The pick loop gets its 44 ps from
placement and sizing first. The pick rows, their entries and the issue
registers are placed along the loop, and the wide fan-in of the loop is
upsized. Each ALU tag is buffered from its pin with one branch per leg, rooted
at the inner corner. Hold buffers are kept out of the
wakeup and ready logic, and repair keeps a setup margin, because the delays
that repair estimates grow once the design is routed. Since the clock tree and
the repairs after placement add SLVT cells, the grade's Vt mix is checked on
the final routed database.

Issue rate and power
--------------------

The credit loop and the pick take the same number of cycles as before, so the
grade issues four loads a cycle, 4.0 G loads/s at 1 GHz. Its goal of 3.998 G
loads/s is the specification's 3.4 G loads/s scaled with the clock, and the
workload run at the grade's clock measures it.

The macro power assumption also scales with the clock, to 1.764 mW for each
payload macro and 2.94 mW for each predictor macro, 40.0 mW in all, and the
payload columns then run at about 17 W/mm2. Switching power, and with it the
static drop, grows with the clock. VSS was the worse rail of the frozen block
at 1.63% (full pass, commit ``9ba4d9b``), which scales to about 1.92% at 1 GHz
before leakage and leaves almost none of the 2% limit. The straps over the
payload columns and in the channels between them are therefore strengthened
until the worst rail is below 1.8% (12.6 mV at TT). The grade's measured drop
is kept in the run record "Speed grade closure".

Low-power grade
===============

The low-power grade ``liq_1ghz_lp`` is the speed grade with its logic power won
back by clock gates on each entry. Its function is the late change's at 1 GHz,
as for ``liq_1ghz``, and its ports behave as the late change's do, cycle for
cycle. It has 14 entries per bank, the same 20 macros, the same L outline
(161.46 um box, 26,069 um2) and the same pin edges and pin order, so it drops
into the same core floorplan. The gates are one patch
(``grade_lp/entry_gates.patch``), which make applies after
``eco/way_replay.patch`` to a copy of the sources in ``build/grade_lp/src``.
The grade has its own design description (``grade_lp/design.json``), layout
settings read after the speed grade's (``grade_lp/settings.tcl``) and sign-off
configuration (``signoff/liq_1ghz_lp.toml``). Its limits are the speed grade's
with one more, a cap on logic power. The other three blocks are not touched.

Clock gates
-----------

On the workload the four bank gates open for every allocation into their bank,
which under sustained dispatch is every cycle, so they gate almost nothing. Yet
an entry's static fields change about once in 14 cycles, and its replay delay
counter loads only on an allocation or a miss and counts only while a delay
runs. Each entry therefore gets three gates of its own:

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 22 14

   * - gate
     - clock
     - enable
     - registers per entry
     - hold path
   * - bank (4)
     - ``clk``
     - a word of the bank in D1, or ``replay_bank`` or ``drop_way`` into the
       bank on any pipe
     - none directly, only the allocation and rewrite gates of its 14 entries
     -
   * - allocation (56)
     - bank gate
     - ``alloc_write[k]``
     - base tag, store ID, ROB ID, confidence (25)
     - none
   * - rewrite (56)
     - bank gate
     - ``alloc_write[k]``, or ``replay_bank`` or ``drop_way`` on any pipe with
       this entry's ID
     - bank, way, way valid (6)
     - kept, with the selects
   * - delay (56)
     - ``clk``
     - ``alloc_write[k]``, a miss into the entry, or ``waiting_q``
     - replay delay counter (6)
     - none

Every gate is the ``liq_clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``,
172 in all. The allocation write ``alloc_write[k]`` is the lowest free slot of
the bank's registered valid bits, ANDed with the dispatch word's valid register.

A register drops its hold path only where its gate opens on its own load
condition and on nothing else. The allocation gate opens on the write alone,
and the delay gate on the counter's load condition. The rewrite gate also opens
for a replay, and in that cycle another slot of the same bank may be allocated,
whose fields reach every entry of the bank, so bank, way and way valid keep
their hold paths. For example, a bank conflict of entry 3 in bank 1 opens the
bank gate and entry 3's rewrite gate in P+7, and of its three registers only
``bank_q`` changes. If slot 9 is allocated in the same cycle, its own gates
open too, and entry 3's base tag, store ID and ROB ID are untouched because its
allocation gate stays shut. Way and way valid keep the late change's selects
and its hold of way valid. The delay gate hangs on ``clk`` directly, because a
miss and a running delay are not in the bank gate's enable.

Enable timing
-------------

A gate's clock arrives one tree level ahead of its registers, and the gate cell
needs about 60 ps of enable setup at SS against about 15 ps at a flip-flop's D
pin, so every enable must settle early in the cycle. The allocation write is 7
to 8 cells from registers. The enables were meant to stay off the allocation's
priority logic, as the bank gate's does. We take the lowest free slot chain
instead, because it is short and its setup slack was measured with margin. The
rewrite enable adds an entry ID compare on the issue unit's outcome registers.
The delay enable is the deepest, 9 to 10 cells, through the entry ID compare of
its miss term. The gates stand among their registers (the layout moves each gate
to the middle of its loads), so an enable travels from its logic to the gate.
``make lp-clock-report`` reads the cell's own enable checks and the hold of the
registers behind each kind of gate on the routed database. On the released
layout (run record "Power recovery") the worst of each kind were:

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 22

   * - gate
     - enable setup, SS
     - enable hold, FF
     - register hold, FF
   * - bank
     - 130.6 ps
     - 144.1 ps
     - (entry gates only)
   * - allocation
     - 37.2 ps
     - 121.5 ps
     - 20.1 ps
   * - rewrite
     - 109.6 ps
     - 100.7 ps
     - 20.8 ps
   * - delay
     - 48.8 ps
     - 50.2 ps
     - 20.4 ps

The clock tree is built through the gates, so the static fields sit two gates
deep and the delay counters one. The gated registers on port paths must stay
within the sign-off's skew bar, hold must be met at FF on every gated group, and
the clock-gating checks of the cell's Liberty must be met at SS and FF.

Scan
----

The test enable of every gate is ``scan_en``, so in mode ``shift`` every gate
is open and every gated register shifts. The gate cells are not scan cells, and
the chains stay as they are, eight of them with chain 7 on ``axi_clk`` alone.

What keeps its clock
--------------------

The entry's state bits (valid, ready, store wait, woken-by and ``waiting_q``)
stay on the free clock as before, and so does every other register in ``clk``.
A survey of the ungated RTL found no other group of eight or more
``clk`` registers with a load condition true in under 25% of the workload's
cycles, in the entry banks, the issue unit, the picker or dispatch. The rest
load in every cycle or have no load condition. The age rows come closest. A
row changes when either of its two entries is allocated, so the rows load in
57% of the run, and the age matrix keeps its form.

The event counters keep their clock too. A gate on a counter's upper half
would have to open on every clear and reset as well as on the carry, and the
carry is the cone that set the 1 GHz grade, too late for the gate's enable
setup. Nothing in ``axi_clk`` is gated. Those registers would save about
0.02 mW, the AXI reset writes several of them, and the testbench's gate check
times every gate against ``clk``. The macros, their wrappers and their clocks
are those of the speed grade.

Enable rates and power
----------------------

``make lp-gate-rates`` measures how often each gate is open on the workload run
(734 cycles at 1 GHz, of which 400 are the window of four loads a cycle). The
entry gates' rates are means over all 56 entries. Only slots 0 to 7 of each
bank are allocated in the workload, and the window has no miss and no replay.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - gate
     - open, whole run
     - open, window
   * - bank
     - 61.9%
     - 100%
   * - allocation
     - 4.4%
     - 7.1%
   * - rewrite
     - 4.5%
     - 7.1%
   * - delay
     - 4.4%
     - 7.1%

In the window the bank gates never close, so all 1,736 static registers of the
entries (1,400 behind the allocation gates and 336 behind the rewrite gates)
and the 336 delay counter registers on the free clock take an edge in every
cycle, 2,072 a cycle. Behind the entry gates they take 148. Over the whole run
the entry banks' register clocks fall from 1,410 a cycle to 92. At about 0.9 uW
a register at 1 GHz, the estimate made when the grade was planned, that saves
about 1.7 mW of sequential power in the window and about 1.2 mW over the run.
The clock network also loses the switching of those clock pins, less the power
of the 168 new gates, so we aim at 14.2 mW. This derivation is an estimate.

The limit is on logic power, the sum of the sequential, clock network and
combinational power that sign-off reports on the workload at TT. It must be at
most 14.8 mW, against 16.42 mW for the speed grade at release 1.3 (7.52, 4.33
and 4.57 mW). The macros are left out because their figure rests on the
specification's assumption. The measured figures, by group and by unit before
and after, are kept in the run record "Power recovery".

Verification
------------

The gates must leave the function as it was. ``make lp-lockstep`` simulates
the gated sources beside the ungated ones on the same random legal traffic and
compares every output in every cycle, and ``make lp-bench`` runs the locked
testbench's twelve runs on the gated sources with the gate check bound to
every gate. Both count the replays that meet an allocation into another slot of
their bank, which is the case of design review row P1. The results are in the
run record "Lockstep simulation of the entry gates".

Area recovery
=============

``liq_dense`` is the same function in a smaller L, for a die that carries 96 of
these blocks. It implements the late change's sources with the entry gates
(``eco/way_replay.patch`` and then ``grade_lp/entry_gates.patch``), at 850 MHz
(1.176 ns), with every limit of ``liq`` and one more, a box of at most
155.52 um (24,190 um2). The function, the 20 macros and their groups, the
clocks, the scan plan, the port budgets and the pins' edges are those of the
released blocks. The notch is the integer scheduler's outline, which this
block does not own, so it keeps its 80.73 um square and its pins, and only the
north and east edges move in, by 5.94 um. The block has its own design
description (``dense/design.json``), layout settings read after the common
ones (``dense/settings.tcl``), floorplan bounds (``dense/floorplan_bounds.tcl``)
and sign-off configuration (``signoff/liq_dense.toml``). Its sources are a copy
of the low-power grade's gated sources, with no change of their own.

Outline
-------

The released outline was sized at 47% because the picker is wire-bound, and
the released placement filled 49.8% of the L. Synthesis of the gated sources at
1.176 ns gives 49,235 cells and 6,561 um2 of logic, 2% less than the frozen
block's 6,695 um2 (the run record "Area recovery" gives the area by unit).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - released
     - at the cap
   * - box side
     - 161.46 um
     - 155.52 um
   * - box area (sign-off's ``die_area_um2``)
     - 26,069 um2
     - 24,186 um2
   * - L, the box less the notch
     - 19,552 um2
     - 17,669 um2
   * - core L, inside the 1.08 um margin
     - 18,860 um2
     - 17,002 um2
   * - macros with their halos
     - 3,430 um2
     - 3,426 um2
   * - free core
     - 15,430 um2
     - 13,576 um2
   * - placed cells, taps, tree and repair included
     - 7,690 um2 (49.8%)
     - 7,524 um2 (55.4%)

At the released check's ceiling of 56% over the L, a box one row smaller
(155.25 um) would just hold these cells, with the north-east quadrant already
at 60%, so the block starts at the cap. The side is a whole number of sites and
rows (2,880 sites of 0.054 um, 576 rows of 0.27 um).

Floorplan
---------

The north and east legs both lose 5.94 um of width, and the north-east
quadrant, where they meet, loses it twice. Its core is 72.63 um square, so the
released array of two columns of 28 ten-row stripes (75.6 um) fits nowhere in
the north leg, and the south-east quadrant's payload group leaves too little
beside it for tapped rows. The floorplan is therefore planned by region.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - quadrant
     - contents
   * - north-west
     - predictor macros in the corner with the lane select between their
       columns, dispatch banks 0 and 1 along the notch edge, the picker's short
       column above them beside the inner corner, dispatch logic between the
       predictor and the array
   * - north-east
     - two picker columns from the inner corner, the issue unit in the strip
       along the inner corner and east of the array
   * - south-east
     - payload macros spread across the leg, banks 2 and 3 in the lower part of
       both channels and at both ends of the strip south of the columns, the
       register block in the middle of that strip over its AXI pins, read
       select and issue registers in the upper part of the channels

Payload group. Three channels of 16.74 um and four columns of 6.08 um are
74.5 um, more than the leg's 72.63 um of core. Pipe 0 therefore stands 4.32 um
off the notch edge, in a strip that is too narrow for rows and carries the
wires of the notch pins, pipe 3 stays flush with the east edge, and both
channels widen to 22 um. No row beside a macro is then shorter than the rows
of a 16.74 um channel (14.58 um), except by the site grid's snap. The released
positions, with a 13.66 um strip beside pipe 0, leave core that holds no rows,
and the released rule for the east bank region does not fit its banks.

Picker array. The stripes keep ten cell rows (2.7 um) at a density of 0.65,
as released, so a span is 6.59 um and a column 30.83 um wide. Two columns of
24 stripes (64.8 um) stand in the north-east quadrant, 8.1 um east and 2.7 um
north of the inner corner, and the other 8 stripes form a short column in the
north-west quadrant, flush west of the corner, level with the top of the
other two (y = 127.71 to 149.31 um). Entries 0 to 7 fill the short column,
8 to 31 and 32 to 55 the others, each with its first entry at the top. Every
request net must reach every column, so all 448 cross into the short column,
which takes them over its full height. The busiest sideways cut through a
stripe, counted by ``scripts/stripe_cut.py`` on the placed DEF as nets with
pins inside the stripe on both sides of the cut, is 55 nets in 2.7 um, against
62 in the released array. Nine rows at 0.72 would put the same 55 nets into
2.43 um, with 67, 50 and 37 tracks of M2, M4 and M6 against 75, 56 and 42, so
the stripes keep ten rows.

Regions. The regions hold their members during global placement and are
removed before repair, as released.

.. list-table::
   :header-rows: 1
   :widths: 22 46 16 16

   * - region
     - place
     - cells
     - area
   * - banks 0 and 1
     - from the predictor's halo to the inner corner, north from the notch
       edge (x 35.62 to 81.81 um, y 81.81 to 127.38 um), at 0.58
     - 1,221 um2
     - 2,105 um2
   * - banks 2 and 3
     - both payload channels from the group's foot to y = 58 um, and the strip
       south of the columns west of x = 92 um and east of x = 132 um
     - 1,223 um2
     - 2,185 um2
   * - register block
     - the strip south of the columns from x = 92 to 132 um, over the AXI pins,
       at 0.6
     - 237 um2
     - 410 um2
   * - picker stripes
     - one box per span and per row's own logic, as released
     - 2,845 um2
     -
   * - predictor lane select
     - between the predictor columns, as released
     - 39 um2
     -

Floorplan bounds. The floorplan check (``make dense-floorplan-check``) holds
this block to its own bounds. The L must lie between 52% and 62% and no
quadrant above 66%. The banks are placed at 0.58 and repair adds about a tenth,
so each region of banks and logic (the north bank region, both payload
channels and the south strip) must lie between 40% and 65%. A floorplan planned
by its average leaves the channels near 20% and crowds the banks elsewhere,
which the lower bound catches. The picker columns are filled at 0.65 and must
lie between 60% and 72%. The core beside a macro must be either a strip of
wires of at most 3.24 um or at least 14.58 um of rows, and the notch strip must
stay empty. The check also holds every notch pin to the released pin stage's
place, layer and size, and the north, east and south pins to its order.

Pins
----

The pins are copied from the released block's pin stage. Every notch pin
keeps its place. The north pins keep their places along the edge at y =
155.478 um and the east pins theirs at x = 155.478 um, since all of them lie
within the shorter edges. Thirty south pins (``s_axi_wdata[6]`` to ``[9]`` and
``[14]`` to ``[31]``, and ``scan_in[0]`` to ``[7]``) lie beyond the shorter
south edge and move west by the cut in whole M5 tracks, 5.952 um, which keeps
their order and their spacing. The integration notes list the new places.

Timing
------

The outcome and ALU tag cones reach entries that now sit between the payload
columns and in the short picker column, so they were timed again on the routed
layout. At SS on sign-off's extraction, ``scripts/path_classes.tcl`` gives the
worst path of each class (run record "Area recovery"). The power grid keeps the
released pitches, and its worst rail, VSS at a payload macro, was watched from
the first placement.
