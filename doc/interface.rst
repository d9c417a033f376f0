========================
Bighorn-LIQ interface
========================

This document states what is seen at the ports and registers of ``liq``, with
enough detail to check the block from its ports alone. Cycle names (D0, D1, P,
P+1 and so on) are those of the pipeline in the specification. A bus with
lanes holds lane k at bits ``[k*W +: W]``. A tag is 9 bits, and the value 0
means no tag, so tag buses carry no valid bit. "Younger" is program order, and
a ROB ID a is younger than or equal to r when ``((a - r) mod 256) < 128``.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 16 6 8 9 9 52

   * - port
     - dir
     - width
     - clock
     - edge
     - content
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.176 ns
   * - ``axi_clk``
     - in
     - 1
     -
     - south
     - register-block clock, ``clk`` divided by two, 2.352 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - ``axi_clk``
     - south
     - register-block reset, active low
   * - ``dsp_data``
     - in
     - 4 x 64
     - ``clk``
     - north
     - dispatch word per slot, slot s writing dispatch bank s
   * - ``dsp_credit``
     - out
     - 4
     - ``clk``
     - north
     - one credit pulse per dispatch bank
   * - ``st_resolved``
     - in
     - 2 x 7
     - ``clk``
     - north
     - resolved store, {valid, store ID[5:0]}
   * - ``flush``
     - in
     - 9
     - ``clk``
     - north
     - {valid, ROB ID[7:0]}, kills that ROB ID and everything younger
   * - ``iss_data``
     - out
     - 4 x 58
     - ``clk``
     - east
     - issue word per load pipe
   * - ``oc_data``
     - in
     - 4 x 16
     - ``clk``
     - east
     - outcome word per load pipe, from tag compare
   * - ``alu_tag``
     - in
     - 4 x 9
     - ``clk``
     - notch
     - ALU wakeup tags
   * - ``spec_tag``
     - out
     - 4 x 9
     - ``clk``
     - notch
     - speculative load tags, lane = load pipe
   * - ``spec_cancel``
     - out
     - 4
     - ``clk``
     - notch
     - bit p cancels the tag sent on ``spec_tag`` lane p two cycles earlier
   * - ``s_axi_*``
     - both
     - see below
     - ``axi_clk``
     - south
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - scan chain outputs; in mode ``func`` they carry the last flop of each chain
       and have no specified value (the RTL ties them low until the chains are
       stitched)
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan enable and test enable of the clock gates, 0 in mode ``func``

The AXI4-Lite ports are ``s_axi_awaddr[11:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``,
``s_axi_bready``, ``s_axi_araddr[11:0]``, ``s_axi_arvalid``,
``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. There are no protection signals.

Input and output delays, in mode ``func``, count from the mean clock arrival at
the registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - delay
     - note
   * - ``dsp_data``, ``dsp_credit``
     - 590 ps
     -
   * - ``st_resolved``, ``flush``
     - 420 ps
     -
   * - ``iss_data``
     - 470 ps
     -
   * - ``oc_data``
     - 640 ps
     -
   * - ``alu_tag``, ``spec_tag``, ``spec_cancel``
     - 530 ps
     -
   * - ``s_axi_*``
     - 1,058 ps
     - 45% of the ``axi_clk`` period
   * - ``rst_n``, ``axi_rst_n``, ``scan_in``, ``scan_out``
     - 50% of the period
     - of their own clock, or of 10 ns in mode ``shift``

Words
=====

Fields are listed from the most significant bit.

.. list-table:: Dispatch word (``dsp_data`` lane)
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 63
     - valid
     - a load is present
   * - 62:54
     - base tag
     - tag of the base register, 0 if none
   * - 53
     - base ready
     - the base is ready, by the window rule below
   * - 52
     - store wait
     - the load waits for store ID, by the window rule below
   * - 51:46
     - store ID
     - store to wait for
   * - 45:36
     - PC hash
     - predictor index, formed by fetch
   * - 35:34
     - size
     - access size
   * - 33:24
     - immediate
     - address offset
   * - 23:16
     - ROB ID
     - with wrap bit
   * - 15:10
     - LQ ID
     - load-queue ID
   * - 9:1
     - destination tag
     - tag the load writes
   * - 0
     - reserved
     - ignored

.. list-table:: Issue word (``iss_data`` lane)
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - source
   * - 57
     - valid
     - a load issues on this pipe
   * - 56:50
     - entry ID
     - {dispatch bank[1:0], slot[4:0]}
   * - 49:41
     - base tag
     - dispatch word
   * - 40:38
     - predicted bank
     - prediction, or the actual bank after a bank conflict
   * - 37:36
     - predicted way
     - prediction
   * - 35
     - way valid
     - the pipe may read only the predicted way (0 after a way mispredict,
       except in the late change with the way known)
   * - 34:33
     - size
     - dispatch word
   * - 32:23
     - immediate
     - dispatch word
   * - 22:15
     - ROB ID
     - dispatch word
   * - 14:9
     - LQ ID
     - dispatch word
   * - 8:0
     - destination tag
     - dispatch word

When valid is 0 the other issue fields carry no meaning and are not compared.

.. list-table:: Outcome word (``oc_data`` lane)
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - meaning
   * - 15
     - valid
     - an outcome is present
   * - 14:8
     - entry ID
     - as issued
   * - 7:6
     - result
     - 0 hit, 1 miss, 2 bank conflict, 3 way mispredict
   * - 5:3
     - actual bank
     - cache bank of the address
   * - 2:1
     - hit way
     - way that hit
   * - 0
     - way known
     - hit way is valid

For a way mispredict the hit way is the way that holds the line. The frozen
block uses bits 2:1 only to train on a hit with way known 1. The late change
(Bighorn-LIQ specification, section Late change) also uses them on a way
mispredict with way known 1: the entry takes that way and keeps way valid at
1, so the replay's issue word carries the reported way with way valid 1, and
the predictor lane is written with that way at confidence 2. With way known 0
the bits are ignored by both, and the changed block clears way valid and trains
the predicted way at confidence 0 as the frozen one does.

``st_resolved`` lane k is {valid [6], store ID [5:0]}. ``flush`` is {valid [8],
ROB ID [7:0]}.

Timing of one load
==================

For a load picked in cycle P and issued on pipe p, the ports see it as follows.
The outcome comes from the address pipes under the condition stated at the end
of this document.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - port
   * - D0
     - word on ``dsp_data`` lane s, sent with a credit of bank s
   * - P+3
     - ``iss_data`` lane p, valid 1 unless the load was killed by the end of P+2
   * - P+5
     - ``spec_tag`` lane p = destination tag, unless the load was killed by the
       end of P+4
   * - P+6
     - ``oc_data`` lane p
   * - P+7
     - ``spec_cancel[p]`` = 1 if the load failed in P+6, and at the earliest
       ``dsp_credit[b]`` for a hit

Behaviour
=========

Dispatch and allocation
-----------------------

A valid word on slot s in cycle t (D0) is registered and, in t+1 (D1), takes the
lowest-numbered slot of dispatch bank s that is free at the start of t+1. It is
written at the end of t+1 and can be picked from t+2. An entry freed at the end of
a cycle can be allocated from the next cycle on. The prediction is read in D0
from the word's PC hash and written with the entry.

Wakeup and the window rule
--------------------------

An entry becomes ready at the end of a cycle in which its base tag is not zero and
equals an ``alu_tag`` lane or a ``spec_tag`` lane of that cycle. A wake by
``spec_tag`` lane p marks the entry as woken by pipe p for the following cycle
only, even when the entry is already ready. A wake and a cancel of the same
entry in one cycle leave it ready. A load whose base tag is 0 and whose base
ready is 0 is never woken.

The word of cycle t already counts every broadcast seen at the ports up to and
including cycle t-2, and none after. The block applies the rest to the load while
it is in D0 and D1:

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - broadcast
     - counted in the word
     - applied by the block
   * - ``alu_tag``
     - cycles up to t-2
     - cycles t-1, t and t+1
   * - ``spec_tag``
     - cycles up to t-2
     - cycles t-1, t and t+1, each marking the load as woken by its pipe for the
       next cycle (t, t+1 or t+2)
   * - ``spec_cancel``
     - cancels seen up to t-2, which are those of tags sent up to t-4
     - tags sent in t-3 and t-2 whose load failed clear a base ready that
       matches them. Tags sent from t-1 on are cancelled through the woken-by
       mark, as for an entry.
   * - ``st_resolved``
     - cycles up to t-2
     - cycles t-1, t and t+1

A load dispatched next to its producer's broadcast is therefore woken once, and a
cancel reaches it in D0, D1 or the entry exactly as it reaches an entry.

Store wait
----------

An entry or dispatch-stage load with store wait set has it cleared at the end of a
cycle in which a valid ``st_resolved`` lane carries its store ID, with the
window rule above for the cycles around dispatch.

Pick and issue
--------------

An entry requests in a cycle when it is valid, ready, not waiting for a store, not
issued and its replay delay has run out. A cancel in the same cycle does not take
away the request, and wins at the edge as described under cancels.

For each cache bank (the entry's predicted bank as it stands at the start of the
cycle), the oldest request wins. Of these winners the oldest N issue, where N is
set by ``PICK.LIMIT``. The oldest issued load goes to pipe 0, the next to pipe 1,
and so on. Age is dispatch order:
a load from an earlier cycle is older, and within a cycle a lower slot is older.
Since loads are dispatched in program order, this is also ROB ID order. Two loads
never issue to one cache bank in one cycle. A picked entry is issued from the end
of P, and its issue word leaves in P+3 with the fields listed above.

Speculative tags and cancels
----------------------------

In P+5 ``spec_tag`` lane p carries the destination tag of the load issued on
pipe p, or 0 if there is none or it was killed by a flush or cancel before P+5.
Entries and dispatch-stage loads of the block wake on it in the same cycle.

A load on pipe p fails in P+6 when its record is live (not killed) and lane p does
not carry a valid outcome with the load's entry ID and the result hit. A missing
outcome, or one with another entry ID, counts as a miss. When the load fails:

* Every entry and dispatch-stage load marked as woken by pipe p in P+6 loses its
  ready bit, and an entry its issued bit, at the end of P+6. This wins over a
  pick of the same entry in P+6.
* A load picked in P+6 and cancelled this way is dropped in its own P+1, so its
  lane of ``iss_data`` shows valid 0 three cycles after the pick, and it sends no
  ``spec_tag`` and expects no outcome.
* ``spec_cancel[p]`` is 1 in P+7.

``spec_cancel[p]`` and the training write of P+7 depend only on the state at the
end of P+6. A flush in P+7 does not stop them.

Outcomes and replay
-------------------

An outcome acts only through the record of its lane, never directly on the entry
that it names. An outcome on a lane with no live record is dropped. With a live
record and a matching valid outcome:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - result
     - action on the entry
     - pickable again
   * - hit
     - freed at the end of P+6
     -
   * - way mispredict
     - issued cleared at the end of P+6, predicted way kept, and the next issue
       of the load carries way valid 0 (in the late change with the way known,
       the reported way with way valid 1)
     - from P+7
   * - bank conflict
     - predicted bank set to the actual bank and issued cleared, at the end of
       P+7 from the registered outcome, and picked in the new bank from P+8
     - from P+8
   * - miss, missing or mismatched outcome
     - replay delay loaded from ``MISS_DELAY`` and issued cleared at the end of P+7
     - from P+8 + ``MISS_DELAY``

Whatever the result, the dependents of a failed load are cancelled as above.

Predictor
---------

Each predictor copy holds 1,024 lanes of {bank 3, way 2, confidence 2, spare 1},
eight to a 64-bit row, lane byte at ``[lane*8 +: 8]`` with bank in bits 7:5, way
in 4:3, confidence in 2:1 and the spare bit (written 0) in bit 0. The load with PC
hash h reads row h[9:3], lane h[2:0] of its slot's copy, and gets predicted bank
= stored bank, predicted way = stored way, way valid = (confidence >= 2), and its
confidence. With ``CTRL.PRED_EN`` = 0 it gets bank = h[2:0], way 0, way valid 0
and confidence 0.

Training writes all four copies at the end of P+7, from the registered outcomes of
P+6. A pipe is a candidate when its record was live in P+6 and its outcome valid
with the record's entry ID. The lowest candidate pipe is written and the others
are dropped. The write goes to row h[9:3] of the load's PC hash with only lane
h[2:0] enabled. Predicted way below is the way on the load's issue word, and
confidence the one it was dispatched with.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - result
     - bank
     - way
     - confidence
   * - hit
     - actual bank
     - hit way if way known, else predicted way
     - confidence + 1, at most 3
   * - miss
     - actual bank
     - predicted way
     - unchanged
   * - bank conflict
     - actual bank
     - predicted way
     - 0
   * - way mispredict
     - actual bank
     - predicted way (the hit way in the late change if way known)
     - 0 (2 in the late change if way known)

No training happens while ``CTRL.PRED_EN`` is 0 or during the sweep after reset.

Flush
-----

A valid ``flush`` with ROB ID r in cycle t kills every entry, the word on
``dsp_data`` in t, every D1 load and every in-flight record whose ROB ID is r or
younger. Killed entries are freed at the end of t. A flush wins over every other
change to the same entry or load in that cycle. A load picked in t that the flush
kills never issues, and its lane of ``iss_data`` shows valid 0 in t+3, as for
a record killed in t+1. Words that arrive in t+1 or later are not touched by it.

A record killed by the end of P+2 shows valid 0 on ``iss_data``. A record killed
in P+3 or P+4 issued, but sends no ``spec_tag``. A record killed in P+5 or P+6
sends no ``spec_cancel`` and does not train. The outcome of any killed record is
dropped.

Credits
-------

``dsp_credit[b]`` is a one-cycle pulse, at most one per bank per cycle. Each entry
of bank b freed at the end of cycle u (by a hit or a flush), and each load of slot
b killed in D0 or D1 in u, adds one to the bank's backlog, and a pulse is sent in
every cycle from u+1 on while the backlog is not zero. After the sweep that
follows ``rst_n`` the backlog starts at ``ENTRIES_PER_BANK`` for each bank. From
then on, the credits the core holds, the loads of bank b that it has sent and the
block still holds (in D0, D1 or an entry), and the bank's backlog add up to
``ENTRIES_PER_BANK``.

Registers
=========

The registers are reached through the AXI4-Lite slave. Address bits 1:0 are
ignored, unmapped addresses read 0, and writes to them or to read-only registers
are ignored. Bits not listed read 0 and ignore writes. Byte strobes are honoured.
Every response is OKAY (0).

.. list-table::
   :header-rows: 1
   :widths: 14 14 8 14 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CTRL
     - RW
     - 0x1
     - [0] PRED_EN, predictor and training enable
   * - 0x004
     - PICK
     - RW
     - 0x0
     - [1:0] LIMIT, loads issued per cycle: 0 gives four, 1 to 3 that many
   * - 0x008
     - MISS_DELAY
     - RW
     - 0x10
     - [5:0] cycles before a missed load may be picked again
   * - 0x00C
     - CONFIG
     - RO
     - ``ENTRIES_PER_BANK`` (14)
     - [7:0] entries per dispatch bank
   * - 0x040 + 4k, k = 0 to 7
     - COUNT_k
     - RW
     - 0x0
     - [31:0] event counter, a write clears the bytes whose strobe is set

The counters live in the ``clk`` domain, add the number of events of every
cycle and wrap at 2^32. An event is added at the end of the cycle given in the
table.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - k
     - counts
     - added at the end of
   * - 0
     - valid dispatch words taken, including those killed in D0 or later
     - D1, the cycle after the word
   * - 1
     - ``iss_data`` lanes with valid 1
     - P+3, the cycle of the issue word
   * - 2
     - hits of records live in P+6
     - P+7
   * - 3
     - misses of records live in P+6, including missing and mismatched outcomes
     - P+7
   * - 4
     - bank conflicts of records live in P+6
     - P+7
   * - 5
     - way mispredicts of records live in P+6
     - P+7
   * - 6
     - ``spec_cancel`` bits set
     - P+7, the cycle of the cancel
   * - 7
     - loads killed by flush, each once (entries and D0 and D1 loads)
     - the cycle after the flush

A write is taken in the ``axi_clk`` cycle in which ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wvalid`` and ``s_axi_wready`` are all high. The two
ready signals come from one register. They rise together, for one cycle per
write, in the cycle after an ``axi_clk`` edge at which both valid signals were
high, ``s_axi_bvalid`` was low and both resets were high. ``s_axi_bvalid``
rises in the cycle after the write is taken and stays high until
``s_axi_bready``. A read is taken in the cycle in which ``s_axi_arvalid`` and
``s_axi_arready`` are high. ``s_axi_arready`` rises for one cycle in the cycle
after an edge at which ``s_axi_arvalid`` was high, ``s_axi_rvalid`` was low
and both resets were high. ``s_axi_rvalid`` rises in the cycle after the read is
taken, and ``s_axi_rdata`` holds its value until ``s_axi_rready``. An AXI reset
drops either response at the edge that samples it (see Resets). A read taken at
a later edge than a write returns the written value.

A new control value is used by the core from a ``clk`` cycle no later than two
``axi_clk`` cycles after the write is taken. A counter read returns a value that
the counter held between the read being taken and ``s_axi_rvalid``, so a read is
exact when the counted traffic stopped two ``clk`` cycles before it.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - dispatch word and flush in one cycle
     - the word is killed if its ROB ID is the flushed one or younger, and its
       credit returns through the backlog. Words of later cycles are kept.
   * - outcome and flush for one load in one cycle
     - the flush wins: entry freed, no replay, outcome dropped, no
       ``spec_cancel``, no training
   * - flush in the cycle a load it kills is picked
     - the load never issues (``iss_data`` valid 0 three cycles later), and a
       later outcome naming its refilled entry is dropped
   * - wake by ``spec_tag`` and a failing outcome of that load
     - An entry woken in P+5 is pickable in P+6 only. It, or a load woken in D0
       or D1, loses ready (and issued) at the end of P+6.
   * - wake and cancel of one entry by different tags in one cycle
     - This cannot occur while each tag names one producer, since a failed
       load's tag is broadcast again at P+12 at the earliest. If it did, the
       wake would win and the entry would stay ready.
   * - cancel and pick of one entry in one cycle
     - the cancel wins: the entry ends the cycle not ready and not issued, the
       pick's pipe shows valid 0 three cycles later, and no other load takes
       that pipe
   * - store resolution and the dispatch of a load waiting for it
     - by the window rule: resolutions up to t-2 are in the word, those of t-1,
       t and t+1 are applied by the block, so none is lost
   * - training write and predictor read of one row in one cycle
     - the read returns the row as it was before the write
   * - bank rewrite and an allocation into the same cache bank in one cycle
     - every pick takes each entry's bank as it stands at the start of the
       cycle, so from P+8 both loads are in the same cache bank and never issue
       together
   * - two bank rewrites into one cache bank in one cycle
     - as above, so from the next cycle both loads are in that bank and at
       most one of them issues per cycle
   * - several training candidates in one cycle
     - the lowest pipe is written, the others are dropped
   * - flush and a bank rewrite or miss delay of one entry in P+7
     - the flush wins and the entry is freed. The ``spec_cancel`` and the
       training write of that cycle still go out.
   * - AXI read and write in one cycle
     - Both are taken. For the same register the read returns the old or the
       new value (order free).
   * - counter clear and counted events in one ``axi_clk`` cycle
     - events added up to the edge at which the write is taken are cleared,
       and later ones are kept
   * - control register write with loads in flight
     - the new value applies from a cycle within the two-cycle window above
       (order free inside it)
   * - reset of one domain with traffic in the other
     - see Resets

Resets
======

Both resets are synchronous and active low. No port takes a transfer while the
logic behind it is in reset: while ``rst_n`` is low, and during the sweep after
it, ``dsp_data``, ``oc_data``, ``alu_tag``, ``st_resolved`` and ``flush`` are
ignored and no credit is sent. Both resets are sampled at ``axi_clk`` edges, and
in every ``axi_clk`` cycle that follows an edge at which either was low the
register block is held in reset and its ready signals are low. A reset acts on
the control registers and the counters one edge after it is sampled, so a
transfer that completes at the sampling edge takes effect first. ``axi_rst_n``
drops a pending response at the edge that samples it, so ``s_axi_bvalid`` and
``s_axi_rvalid`` are low in every ``axi_clk`` cycle that follows an edge at
which ``axi_rst_n`` was low. A transfer that completes at that edge still takes
effect on the control registers and counters, and only its response is
dropped. In the cycle in which a reset is first asserted, before it is sampled,
ready can still be high.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_n`` alone
     - Every load, record, history entry, backlog and counter is dropped. In
       every ``clk`` cycle after an edge at which it was low, ``iss_data``
       valid, ``spec_tag``, ``spec_cancel`` and ``dsp_credit`` are 0, and the
       AXI ready signals are low as stated above. A pending AXI response is
       kept, since the master is not reset, and the counters clear from the
       ``axi_clk`` sample of ``rst_n``. The control registers keep
       their values. After it ends the predictor is swept to zero, and then
       every bank sends
       ``ENTRIES_PER_BANK`` credits, one per cycle. Counting the first ``clk``
       cycle with ``rst_n`` high as cycle 1, the first credit of all four banks
       comes in the same cycle, between cycles 129 and 136. The AXI slave takes
       transfers again from the first ``axi_clk`` cycle in which both resets are
       high, during the sweep included, and counters then read 0.
   * - ``axi_rst_n`` alone
     - The control registers return to their reset values and the AXI slave
       drops a pending response at the edge that samples the reset. The core
       goes on issuing and counting, and uses the reset values from a ``clk``
       cycle no later than two ``axi_clk`` cycles after the reset is first
       sampled.
       A transfer presented in the first ``axi_clk`` cycle after the reset ends
       is taken normally.

The core must treat its credits as lost when it asserts ``rst_n``, and an AXI
master must not wait for a response to a transfer outstanding when
``axi_rst_n`` is asserted.

Conditions on the neighbours
============================

The block is correct only if its neighbours keep these conditions.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - neighbour
     - condition
   * - integer scheduler
     - ALU tags are final: no tag is sent on ``alu_tag`` for an operation that a
       ``spec_cancel`` can still cancel.
   * - integer scheduler
     - A tag received on ``spec_tag`` lane p in cycle c may be cancelled by
       ``spec_cancel[p]`` in c+2, so consumers it woke in c and issued in c+1 or
       c+2 must still be cancellable (a window of two cycles).
   * - core
     - At most 128 instructions are in flight, so that ROB ID compares with the
       wrap bit hold.
   * - core
     - A tag names one producer at a time. A tag freed in cycle f, by a flush
       or otherwise, is not the base tag of a word sent before cycle f+2, and
       the base ready of a word counts no broadcast of a flushed producer. A
       ``spec_tag`` sent in cycle f cannot be stopped by a flush in f, and the
       block applies the speculative tags of the cycle before a word to it, so
       an earlier reuse would wake the word on the killed load's tag with no
       cancel to follow.
   * - core
     - A store ID names one store at a time, and after a resolution in cycle r
       no word sent before cycle r+2 waits for a younger store with that ID.
   * - address pipes
     - For every issue word with valid 1 on lane p in cycle c, exactly one outcome
       arrives on ``oc_data`` lane p in c+3 with the same entry ID, and no outcome
       is valid in any other cycle. A way mispredict is reported only for a load
       issued with way valid 1.
   * - dispatch
     - A valid word on slot s is sent only with a credit of bank s. The core holds
       no credits after ``rst_n`` and gains one per ``dsp_credit`` pulse.
   * - dispatch
     - Loads are dispatched in program order, across slots from slot 0 up within
       a cycle.
   * - dispatch
     - Base ready and store wait follow the window rule above.
   * - clocks
     - ``axi_clk`` rises on every other rising edge of ``clk``, and the two clock
       pins arrive at most 50 ps apart.
   * - resets
     - ``rst_n`` stays low for at least one whole ``axi_clk`` cycle, so that the
       AXI side sees it.
