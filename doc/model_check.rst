======================================================
Bighorn-LIQ model checking of replay, cancel and flush
======================================================

The load issue queue wakes dependents speculatively in cache read, cancels them one
cycle later at tag compare, replays failed loads, and kills loads on a flush by ROB
ID. These rules meet in a handful of cycles around each broadcast, and a mistake
there shows up only as a load that issues with an unwritten base, a stale outcome
that frees somebody else's entry, or a credit that never returns. We check them in
two Murphi models with rumur. The rules themselves are those of "Bighorn-LIQ
interface" (sections Wakeup and the window rule, Speculative tags and cancels,
Outcomes and replay, Flush, Credits).

Both models advance one clock cycle per step. All inputs of a cycle (dispatch
words, ALU tags, store resolutions, a flush, outcomes) are free choices, and every
register of the block changes at the edge that closes the cycle, computed from the
state at its start. Idle fields are undefined, so that equal states hash alike,
and reading one is an error.

Messages model
==============

``murphi/liq_messages.m`` holds the block and its neighbours as agents that
exchange the port messages: the core (dispatch with credits, ROB, flush, and its
scoreboard, which sees the ports two cycles late), the integer scheduler (ALU tags,
``spec_tag`` and ``spec_cancel``) and the address pipes (issue in P+3, outcome in
P+6). Each neighbour checks every message it receives against its own state, and a
message that its state does not expect is an error. For example, the integer
scheduler holds the tag it saw on each lane two cycles earlier and whether that
load failed, so a ``spec_cancel`` after a hit, one with no tag behind it, one for
a flushed load, a missing one, and one that names another tag are all errors.
The address pipes reject an issue of a flushed load, an issue whose base has not
been written, and an issue past an unresolved store.

The block here has its tables, but its pick order is free: any set of pickable
entries, at most one per cache bank, on any pipes, or none. This stands for the
arbitration losses that a full queue would cause, so a ready dependent can wait
any number of cycles.

The program has three loads with one dependence: L0 waits for an ALU result, L1
uses L0, and L2 waits for the only store. Each run may contain one flush, after
which the core dispatches the killed loads again with the same ROB IDs and tags.
ROB IDs have three bits with the wrap bit and start at 7, so the loads hold 7, 0
and 1 and every flush compare crosses the wrap. Dispatch bank 0 has two entries
and bank 1 one, which is the smallest size at which a stale outcome can meet its
refilled entry. The model stops and starts again once every load has hit and every
credit is back.

Pipeline model
==============

``murphi/liq_pipeline.m`` holds the block cycle by cycle with all its tables and
the real picker:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - table
     - contents
   * - entries
     - valid, ready, store wait, issued, woken-by pipe (valid one cycle), replay
       counter, predicted bank, per dispatch bank lowest free slot first
   * - same-bank matrix
     - one bit per pair of entries, recomputed from the banks held after the edge
       on every allocation and bank rewrite
   * - dispatch register (D1)
     - one per lane, with ready, store wait and woken-by from D0
   * - history
     - ``spec_tag`` and ``alu_tag`` of t-1, ``st_resolved`` of t-1, and the tags
       cancelled in t-1 and t
   * - in-flight records
     - P+1 to P+6 per pipe with a killed bit, the registered outcome of P+7, and the
       registered flush
   * - credits
     - backlog per dispatch bank, one pulse per bank per cycle

The picker takes the oldest request per cache bank and sends the winners to the
pipes in age order. The model keeps same-bank bits for this, where the RTL reads
each entry's bank register every cycle, and both pick the same loads. It has no
stalls or bypasses beyond those of the specification: a cancel wins over a pick of
the same entry, a flush kills the D0 word and the D1 load, and the registered
flush and cancel kill the record opened in the next cycle. The RTL opens no record
for such a pick at all, which the ports cannot tell apart.

The program has four loads: L0 waits for an ALU result, L1 and L2 use L0, L3 uses
L1, and L2 also waits for the store. The predicted bank of each word is a free
choice. Two dispatch banks have two entries each, and ROB IDs 7, 0, 1 and 2 again
straddle the wrap.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 34 46 10 10

   * - check
     - what fails it
     - messages
     - pipeline
   * - credit conservation (invariant)
     - credits held by the core, loads in D1 and entries, and the backlog of a bank
       do not add up to its entries, or a pulse comes beyond them
     - yes
     - yes
   * - ready bits are exact (invariant)
     - a ready entry or D1 load whose base is neither written nor woken last cycle
       by its producer's ``spec_tag``, or a load not ready although its base is
       written
     - yes
     - yes
   * - store wait and issued bits are exact (invariants)
     - a store wait that does not match the store, an issued bit without exactly
       one live record or P+7 replay behind it
     - yes
     - yes
   * - ownership (assertions)
     - an outcome or P+7 action on an entry that holds another load, or a
       dispatch into a full bank
     - yes
     - yes
   * - order (assertions)
     - the ``spec_tag`` and ``spec_cancel`` checks of the integer scheduler above
     - yes
     - yes
   * - data (assertions)
     - an issue of a flushed load, before its base is written, or past its store
     - yes
     - yes
   * - pick (assertions)
     - two picks in one cache bank, a pick whose base is neither written nor in
       tag compare in that cycle, same-bank bits that differ from the banks
     -
     - yes
   * - deadlock
     - a state whose only successor is itself
     - yes
     - yes

A dependent may be picked in its producer's P+6, before the outcome is known, and
is then dropped at its own P+1 if the producer fails. The pick check therefore
allows a base whose producer is in tag compare, and the data check at issue
requires the base to be written.

Outcomes (and, in the messages model, picks) are chosen in a step of their own, but
only in a cycle that has one to choose. A cycle in which no input changes anything
is then a single step back to its own state, so a stranded load or a lost credit
shows up as rumur's stuttering deadlock. Covers (21 in the messages model and 25
in the pipeline model) show that every case of interest is reached, for example a
dependent dispatched at each offset of the window, one failure cancelling two
entries, two bank rewrites in one cycle, and a stale outcome dropped while its
entry holds another load. A cover that is never hit fails the run.

Rules the models decided
========================

The models found no fault in the rules as the interface states them. Writing them
down cycle by cycle made us fix the following points. Where a point has a case in
``tests/cases/``, the case shows what goes wrong otherwise.

* A ``spec_tag`` from the history register (sent in t-1) marks a D0 load of cycle
  t as woken for cycle t itself, so the outcome of that same cycle cancels it.
  Carrying the mark into D1 instead, which is one reading of "the mark travels
  with the load", applies the cancel of t+1, which belongs to another load. Then
  a dependent dispatched one cycle after its producer's ``spec_tag`` enters ready
  although the producer missed (``murphi_history_cancel``). The D0 ready bit
  therefore sees ``oc_data`` in the cycle it arrives, a path like the entries'
  cancel path.
* A flush in P+5 cannot stop that cycle's ``spec_tag``, and the history register
  holds it in the next cycle. If the core named the freed tag in a word of that
  next cycle, the word would wake on the killed load's tag and no cancel would
  follow. The same holds for an ALU tag of a flushed operation, which the block
  cannot recognise. This is a condition on the core: a tag freed by a flush in
  cycle f is not the base tag of a word before f+2, and the word's base ready
  counts no broadcast of a flushed producer. The pipeline model reaches the fault
  in 9 cycles without the condition; ``murphi_flush_tag_reuse`` shows the
  earliest legal reuse.
* A missed load keeps its issued bit until the end of P+7, when the registered
  outcome loads its replay delay. Clearing it at P+6, as for a way mispredict,
  makes it pickable in P+7 with a delay still zero (``murphi_replay_timing``).
* A P+7 bank rewrite or miss delay of a load that the same cycle's flush kills is
  dropped. The ``spec_cancel`` of that cycle still goes out and is correct, since
  the load did fail.
* The cancel history covers exactly the tags sent in t-3 and t-2. With dependents
  dispatched from one cycle before to three cycles after their producer's
  ``spec_tag`` (all covered), no other offset needs a correction.

Planted defects
===============

Every check has been seen to fail. We planted each defect below in an uncommitted
copy of a model and ran it with the same settings, once as it is and, where an
internal invariant caught it first, once more with the exactness invariants
switched off (ports), to show that the port checks alone see the defect. The
figure is the length of the counterexample in cycles. With four threads the
search order varies, so a rerun can give a slightly different length.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - defect
     - pipeline model
     - messages model
   * - history ``spec_tag`` marks the D0 load for D1
     - ready bits, 12 (ports: pick whose base is neither written nor in tag
       compare, 11)
     - ready bits, 11 (ports: issue before the base is written, 16)
   * - cancel applied one cycle late, from the registered outcome
     - ready bits, 12 (ports: pick check, 12)
     - ready bits, 10 (ports: issue before the base is written, 13)
   * - cancel of tags sent in t-3 missing from the window
     - ready bits, 13 (ports: pick check, 13)
     - ready bits, 12 (ports: issue before the base is written, 17)
   * - D1 load loses its woken-by mark on allocation
     - ready bits, 9 (ports: pick check, 13)
     - ready bits, 10 (ports: issue before the base is written, 13)
   * - no history register for ``spec_tag``
     - ready bits, 9 (ports: deadlock, 11)
     - ready bits, 10 (ports: deadlock, 18)
   * - no history register for ``st_resolved``
     - store wait, 2 (ports: deadlock, 28)
     - store wait, 3 (ports: deadlock, 16)
   * - flush not applied again to records opened in the next cycle
     - issue of a flushed load, 6
     - issue of a flushed load, 6
   * - outcome acts on the entry it names, not through its record
     - outcome acts on an entry it does not own, 9
     - outcome acts on an entry it does not own, 9
   * - same-bank bits kept on a bank rewrite
     - two picks in one cache bank, 24
     - (no same-bank matrix)
   * - credits returned on hits only
     - credit conservation, 3 (without that invariant: deadlock, 5)
     - credit conservation, 3 (without that invariant: deadlock, 5)
   * - ``spec_cancel`` on the other lane
     - failed load not cancelled, 10
     - failed load not cancelled, 11
   * - missed load's issued bit cleared at P+6
     - issued bits, 9
     - issued bits, 12
   * - core names a freed tag in the cycle after the flush
     - ready bits, 9 (ports: pick check, 11)
     - ready bits, 10 (ports: issue before the base is written, 14)

Counterexample cases
====================

Each case in ``tests/cases/`` is a schedule of port inputs by cycle, with the
outputs the block must produce. We replayed each schedule on the pipeline model to
get those outputs, and on the defective copy to confirm that the case catches the
defect at the ports. Every case sets ``CTRL.PRED_EN`` to 0, so that the predicted
bank is the word's PC hash[2:0], and ``MISS_DELAY`` to 1.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - case
     - scenario
     - defect it catches
   * - ``murphi_history_cancel``
     - dependent dispatched one cycle after its producer's ``spec_tag``,
       producer misses
     - history mark moved into D1
   * - ``murphi_window_cancel``
     - dependents two and three cycles after a failing producer's ``spec_tag``,
       with base ready 1 from the core
     - t-3 cancel missing
   * - ``murphi_dispatch_cancel``
     - dependents in D1 and D0 when the ``spec_tag`` is sent, producer misses
     - woken-by lost on allocation
   * - ``murphi_entry_cancel``
     - dependent picked in its producer's tag compare, producer misses
     - cancel one cycle late
   * - ``murphi_window_wake``
     - dependents in D0 and one cycle after the ``spec_tag``, producer hits
     - no ``spec_tag`` history
   * - ``murphi_store_window``
     - store resolved the cycle before its waiting load arrives
     - no ``st_resolved`` history
   * - ``murphi_flush_pick_cycle``
     - flush in the cycle in which it kills a picked load
     - flush not applied again
   * - ``murphi_flush_stale_outcome``
     - flushed load's outcome arrives after its entry is refilled
     - outcome acting on the entry
   * - ``murphi_bank_rewrite``
     - bank-conflict replay into the bank of a waiting load
     - same-bank bits kept
   * - ``murphi_flush_credit``
     - flush kills an entry, a D1 load and a D0 word
     - credits on hits only
   * - ``murphi_flush_tag_reuse``
     - tag freed by a flush while its ``spec_tag`` is out, reused two cycles
       later
     - (boundary of the core's condition)
   * - ``murphi_replay_timing``
     - way mispredict, miss and bank conflict of one load
     - issued bit cleared at P+6 on a miss

What the models leave out
=========================

* The predictor (a prediction is a free choice of bank, and way valid plays no
  part), training, the payload store, the register block, the counters, resets
  and scan.
* Widths: two pipes for four, two cache banks for eight, two dispatch banks for
  four, three or four loads in flight for 128, one ALU tag lane, one
  ``st_resolved`` lane. ``PICK.LIMIT`` stays at full width, which never binds with
  two cache banks.
* The program is fixed: one ALU producer whose tag comes once, one store that
  resolves once, one flush per run, and loads dispatched in program order. A
  reused tag, store ID or ROB ID meets its old use only through a flush.
* Age comes from ROB IDs, which the interface allows, so no age matrix is held.
* The address pipes always return the outcome with the issued entry ID. The rule
  that a missing or mismatched outcome counts as a miss is not exercised.
* ``MISS_DELAY`` is 1 in the committed models. Both models also pass with 0
  (856,060 and 1,566,353 states).
* rumur's liveness check runs on one thread after the search and proves about 300
  states a second here, which would take most of an hour for the messages model,
  so "every load eventually hits and every credit returns" is covered by the
  deadlock check and the exactness invariants instead.

Running
=======

``make model`` runs ``murphi/run.sh``, outside CI. It needs the Debian package
rumur. The script generates each verifier with four threads, compiles it with
``cc -O2 -mcx16``, and runs it under a limit of 300 s. It fails when rumur is
missing, when a model does not build, when the verifier reports any error,
deadlock or cover that is never hit, and when a run reaches the limit. Output goes
to ``build/murphi/``. These are the figures with rumur 2025.02.02 and GCC 12.4 on
four threads:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - model
     - states
     - rules fired
     - state size
     - time
   * - ``liq_messages``
     - 932,296
     - 1,825,309
     - 396 bits
     - 27 s
   * - ``liq_pipeline``
     - 1,887,979
     - 4,736,534
     - 491 bits
     - 107 s
