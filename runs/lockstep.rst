Lockstep simulation of the entry gates
======================================

The entry gates of ``liq_1ghz_lp`` must leave the late change's function exactly as it was, and the locked
testbench cannot be extended to show it. We therefore simulate the gated sources (``build/grade_lp/src``, the late
change's sources with ``grade_lp/entry_gates.patch``) beside the ungated ones (``build/eco/src``) in one
simulation, drive both with the same random legal traffic and compare every output, four-state, at every falling
edge of ``clk``. The first cycle in which any output differs ends the run with the cycle, the port and both
values. ``scripts/lockstep_copy.py`` writes a copy of the ungated sources with every module and the package
prefixed ``ungated_`` (13 names), so that both designs can share one simulation.

The testbench (``scripts/lockstep_tb.sv``) plays the core, the address pipes, the integer scheduler and an
AXI4-Lite master, and follows the ungated copy's outputs as they would. The core dispatches only with credits,
in ROB order, with base ready and store wait by the window rule, at most 128 ROB IDs in flight. Every issue word
gets exactly one outcome three cycles later on its lane with its entry ID, and the result follows from the load's
own bank and way: a bank conflict when the issue names another bank, a way mispredict when the way is valid and
wrong, else a miss while the load still has misses planned, else a hit. Way known is 0 for a share of the loads,
and the way bits are then wrong on purpose. Flushes name a load in flight, stores resolve after a random delay,
and ALU tags are sent a few cycles after the load that waits for them. The master writes ``CTRL``, ``PICK``,
``MISS_DELAY``, the counters, ``CONFIG`` and unmapped addresses, and reads any of them.

The traffic runs in phases of 400 cycles. Half of them are sustained, with a load on every slot that holds a
credit and almost no dependences, so that each bank allocates in nearly every cycle and the replays meet those
allocations. Each run holds two core resets alone (at 1/8 and 5/8 of the run) and two AXI resets alone (at 1/3
and 5/6), in mid-traffic. In reset and in the sweep after ``rst_n`` the inputs carry valid words, outcomes, tags,
store resolutions and flushes, which both copies must ignore. A write and a read are offered during each core
reset and taken as soon as it ends, all four slots dispatch in the cycle after the first credits, and after each
AXI reset a write and a read are presented in the first ``axi_clk`` cycle.

Replay counts
-------------

``scripts/replay_alloc_count.sv`` is bound into ``liq_entry_bank``, so only the gated copy carries it. It counts
at each rising edge of ``clk`` with ``rst_n`` high, per pipe whose replay names an entry of the bank:

======================== ==================================================================================
Count                    Event
======================== ==================================================================================
replay meets allocation  ``replay_bank`` or ``drop_way`` into an entry while another slot of the same bank
                         is allocated
bank conflict            ``replay_bank``
way unknown              ``drop_way`` with ``replay_way_known`` 0
way known                ``drop_way`` with ``replay_way_known`` 1
======================== ==================================================================================

A lockstep run fails when any of the four counts is zero, when a bank received no load, when it saw no hit,
miss, flush, store resolution, AXI write or AXI read, when a reset of either kind is missing, or when a reset
was not followed by its first accesses. The counts print at the end of every run.

Results
-------

``make lp-lockstep SIM_THREADS=2`` ran seeds 1 to 8 of 30,000 cycles each (the default) and passed in 30 to
73 s, depending on the other builds on the machine. Every run had 2 core resets and 2 AXI resets alone, with 5
writes and 5 reads taken first after the resets (power-up included) and 12 loads dispatched in the cycle after
the first credits.

==== ======= ======= ====== ======= ====== ====== ======== ======== ======= ======= =====
seed loads   hits    misses flushes AXI    AXI    replay   bank     way     way     share
                                    writes reads  meets    conflict unknown known
                                                  alloc.
==== ======= ======= ====== ======= ====== ====== ======== ======== ======= ======= =====
1    50,069  46,600  2,598  223     1,657  1,799  11,956   18,399   3,316   5,339   44%
2    47,983  44,277  2,778  228     1,773  1,704  10,915   18,019   3,194   4,629   42%
3    47,452  43,865  2,910  216     1,763  1,639  10,851   17,221   3,441   4,968   42%
4    49,038  45,579  2,714  214     1,630  1,802  12,145   18,528   3,725   5,159   44%
5    46,762  43,226  2,667  221     1,740  1,682  10,371   17,625   2,990   4,034   42%
6    49,102  45,951  2,288  201     1,887  1,825  11,700   17,515   3,506   5,510   44%
7    49,035  46,101  2,302  188     1,669  1,725  11,996   18,897   3,325   5,261   44%
8    50,306  46,907  2,556  224     1,787  1,839  12,260   19,388   3,012   4,907   45%
==== ======= ======= ====== ======= ====== ====== ======== ======== ======= ======= =====

The share is the replays that met an allocation into another slot of their bank, out of all bank-conflict and
way-mispredict replays. The bench's own count of bank conflicts is a little higher than the counter's, since it
also counts outcomes of loads that a flush had killed, which the block drops.

``make lp-bench SIM_THREADS=2`` ran the grade's own list of twelve runs (``grade_lp/design.json``, in which three
runs add ``way_replay``, ``way_one_bank`` and ``way_unknown``) with the counter bound beside the gate check, and
all twelve passed. The bench must end on its own verdict line, so the counter appends its counts to
``build/grade_lp/bench/runs/replay_counts.txt``, which the target prints. A first run had taken the released list
of runs from the top ``design.json``; the runs of that list that differ are given below too.

=============================== ========== ========= ========= =========
run                             replay     bank      way       way
                                meets      conflict  unknown   known
                                alloc.
=============================== ========== ========= ========= =========
``workload``                    14         14        0         0
``replay``                      207        429       39        160
``replay,way_replay``           529        452       39        797
``window``                      0          13        0         0
``flush``                       18         54        0         0
``bank_rewrite``                208        527       0         0
``bank_rewrite,way_one_bank``   258        569       0         44
``store_wait``                  0          0         0         0
``reset_core``                  185        585       0         21
``reset_axi``                   137        381       0         34
``regs``                        91         292       5         11
``training``                    107        308       5         33
``training,way_unknown``        192        415       208       33
``random`` seed 1               252        1,039     24        108
``random`` seed 2               338        697       48        279
=============================== ========== ========= ========= =========

Planted fault
-------------

``tests/faults/p1_rewrite_gate.patch`` changes ``grade_lp/entry_gates.patch`` so that base tag, store ID, ROB ID
and confidence sit behind the rewrite gate with no hold path, the failing case of design review row P1. The
sign-off command plants it in a copy of the project as the fault ``p1_rewrite_gate`` of
``signoff/liq_1ghz_lp.toml`` and runs ``make lp-lockstep LOCKSTEP_SEEDS=1``, which must pass on the clean copy
and print ``LOCKSTEP MISMATCH`` on the faulty one. Applied by hand, the fault failed all eight seeds within 157
cycles, seed 1 with::

    LOCKSTEP MISMATCH cycle 152: iss_data lane 0 gated 20439c45d840805 ungated 20401c45d840805
    LOCKSTEP FAIL

In cycle 148 the bank-conflict replay of entry 1 of bank 0 met the allocation of slot 8 of the same bank. The
gated copy's entry took that load's base tag, so its reissue in cycle 152 carries base tag 28 where the load has
none. A run of 100 cycles (``LOCKSTEP_SEEDS=1 LOCKSTEP_CYCLES=100``) fails with ``LOCKSTEP FAIL: a replay count
is zero``, since no way mispredict happens that early.

What is not covered
-------------------

The comparison is of RTL in the simulator, with the behavioural model of the clock-gating cell. The timing of
the gate enables, clock tree skew and the gates' setup and hold checks are left to static timing, and no
equivalence proof between the two copies was run. ``scan_en`` stays 0, so shift mode is covered only by the scan
shift simulation. Both copies start from unknown values, and a random start state was not tried. The address
pipes always send the outcome the interface asks for, so missing or mismatched outcomes, which the locked
testbench injects, are not part of this traffic. Only 14 entries per bank were simulated, and the testbench was
not run in Verilator.
