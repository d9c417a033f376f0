Full pass from a clean checkout
===============================

Commit ``9ba4d9b`` was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--record`` rebuilt the block from the RTL to GDS, ran our own checks and then the sign-off command in
both modes at every corner. The sign-off ended in SIGNOFF PASS, with nothing on the pending list, and recorded its
figures in ``signoff.csv``. The run took 101 minutes: synthesis 1.5 minutes, the layout flow to GDS 8 minutes at
8 threads, our own checks 60 minutes (most of it compiling the workload at four sizes), and the sign-off command
31 minutes at 8 jobs. The lines of the sign-off command are kept in ``full_pass_signoff.txt``. Afterwards
``make handoff`` wrote the hand-off views from the same build folder without rerunning any stage.

RTL freeze is declared at this commit. The RTL, testbench and reference model last changed in ``2248881``; the
outline (an L of 161.46 um side) is fixed with them.

What ran
--------

=========================== ================================================================ ===========
step                        result                                                           status
=========================== ================================================================ ===========
synthesis                   51,510 cells (51,169 without buffers and ties), 6,184 registers, pass
                            20 macros
layout flow                 routed with no router violation; 5 balance buffers on axi_clk    pass
placed-design check         constraints match, supplies connected, macros legal              pass
floorplan check             49.8% over the L; NW 42.2%, NE 56.0%, SE 49.7%; pins, chains    pass
Vt mix                      SLVT 4.45% of the cells after placement, 10.04% routed           pass
scan shift                  8 chains (7 on clk of 873 to 876 flops, 1 on axi_clk of 55),      pass
                            6,184 scan flops, every pattern returned
clock report                see below                                                        recorded
reset check                 no control output unknown after either reset                     pass
throughput                  3.4014 G loads/s at 12, 14, 16 and 24 entries with spread banks; pass
                            3.3778, 3.4005, 3.4009 and 3.4005 with random banks
sign-off command            28 checks passed, 5 not applicable, record written               SIGNOFF PASS
=========================== ================================================================ ===========

Sign-off figures
----------------

=========================================== ====================================================
figure                                      value
=========================================== ====================================================
setup slack, SS                             +31.7 ps (func), +4.48 ns (shift)
hold slack, FF                              +16.3 ps (both modes)
clock latency, SS                           201 ps (clk), 196 ps (axi_clk), mean arrival
clock skew, SS                              20.5 ps; port registers within 10.6 ps of the mean
clock-pin slew, TT                          31.4 ps (limit 60)
IR drop, TT                                 VDD 1.21% (8.5 mV), VSS 1.63% (11.4 mV)
power, TT, workload                         141.7 mW, of which 128.1 mW macros
router violations, shorts, opens            0, 0, 0
DRC                                         0 markers in judged rules, on the 58 of 289 windows that the command
                                            drew; 82,842 markers in 14 rules that stock blocks also break
LVS                                         784 ports on their nets, 0 shorts, 0 opens
coverage                                    100% of lines and branches
mutants                                     93.3% of 30, 95.0% of 20 in control logic
issue rate                                  3.4014 G loads/s
=========================================== ====================================================

Our own clock report at the two corners, from the extracted routed wires, in ps:

=========== ================ ====== ====== ====== ====== ====== ==========
corner      sinks            count  min    mean   max    skew   from mean
=========== ================ ====== ====== ====== ====== ====== ==========
SS          clk registers    6,129  202.1  212.0  222.4  20.3   10.5
SS          clk port regs    1,081  202.1  211.8  221.6  19.5   9.9
SS          axi_clk regs     55     206.8  207.8  208.9  2.1    1.1
SS          macro clock pins 40     184.5  205.7  215.7  31.2
FF          clk registers    6,129  120.6  130.3  139.4  18.9   9.7
FF          axi_clk regs     55     130.7  132.0  133.0  2.3    1.3
=========== ================ ====== ====== ====== ====== ====== ==========

In the run itself the script counted only one clock pin a macro, the one that the timer lists among the
registers (20 pins, 185.1 to 215.7 ps at SS). The figures above for the macros come from the corrected script,
which takes both clock pins of every macro, run again on the same build.

What was not checked
--------------------

The DRC deck ran on 58 of the die's 289 windows, drawn by the sign-off command; the other windows were not run.
The register-file macros have no layout in the kit, so the GDS holds them as empty cells and LVS takes them as
their LEF pins. Their timing views are typical only, so every path through them is an estimate, and so are the
power and IR figures, which rest on the macros' Liberty power plus the specification's 34 mW. The scan chains
were flushed with the netlist simulation of our own script; no test pattern generation was run. The late change
has not been made yet.

Worst paths
-----------

The paths below come from the sign-off command's own timing reports of this run (``setup.rpt`` and ``hold.rpt``
for each mode and corner), which give the five worst endpoints of every path group in full, with the clock paths
expanded. Cell positions and routed net lengths were looked up in the final DEF. No timing was run again. The
command extracted the routed wires once, with the kit's single set of RC rules, and its SS, TT and FF parasitics
are the same file, so the corners differ only in their cell libraries. Register names are given without the
suffix that synthesis appends, and the cell count is the number of cells between the start and the end point.

All five worst setup paths at SS in mode ``func`` belong to ``clk`` and start at an input port. The worst path
of ``axi_clk`` has +144.2 ps (``rst_n`` to ``u_regs.read_ready``). No macro arc is among them.

.. list-table::
   :header-rows: 1
   :widths: 8 18 30 6 38

   * - slack (ps)
     - start
     - end
     - cells
     - limited by
   * - +31.7
     - ``alu_tag[2]``, 530 ps
     - ``bank[2].u_entries.entry[6].ready_q``
     - 13
     - wire and fan-out of the tag, 243 ps from the port to the bank's first gate through five buffers and
       inverters on nets of up to 100 um, then 268 ps of wakeup and ready logic
   * - +33.7
     - ``alu_tag[2]``, 530 ps
     - ``bank[1].u_entries.entry[5].ready_q``
     - 11
     - the same tag tree, and a hold buffer of 33 ps in the ready logic
   * - +36.2
     - ``alu_tag[2]``, 530 ps
     - ``bank[1].u_entries.entry[9].ready_q``
     - 12
     - the same tag tree, and a hold buffer of 33 ps in the ready logic
   * - +36.8
     - ``flush[0]``, 420 ps
     - ``u_dispatch.credit[1].backlog_q[1]``
     - 17
     - logic depth (bank 1's flush compare, then the credit backlog, 634 ps) and wire, from the north edge to the
       inner corner and back
   * - +36.8
     - ``oc_data[14]``, 640 ps
     - ``bank[0].u_entries.entry[9].valid_q``
     - 16
     - wire and fan-out, the outcome match in the issue unit 28 um in from the east edge, then three inverters
       (fan-out 15 and 13) across the north leg to bank 0

All five paths launch at the mean clock arrival of the port budgets (214.8 ps with the late derate)
and are captured 181.6 to 192.4 ps after the edge with the early derate, so they lose 22 to 33 ps to the clock.
About 20 ps of that is the 5% derate on the two sides of a 200 ps tree. The worst path loses the most, because
its register sits on an early leaf.

The speed margin is set by the wakeup of the ALU tags, ``alu_tag[2]`` to the ready bit of entry 6 in bank 2.
The tag pin stands on the notch's horizontal edge at (75.9, 80.9) um, but its buffer tree hangs on an inverter
of the dispatch unit at (87.4, 44.3) um, 37 um down the east leg. The tree's last buffer for these endpoints
stands at (88.1, 30.5) um. From there bank 2's compare for entry 6 is close, but its ready register is 25 um
further north at (99.5, 57.0) um, and the bank 1 entries of the next two paths lie back across the inner corner
at about (50 to 65, 83 to 89) um. The tag thus travels more than 100 um out of its way to reach bank 1. The
flush and outcome paths follow within 5.1 ps, so more margin needs work on all three port paths, not only on the
tag:

* Buffer each ALU tag from its pin with one branch per leg, rooted at the inner corner, so that no bank's tag
  passes through the other leg. The tag nets can be rebuffered after placement from the port.
* Give timing repair a setup margin (``setup_margin`` is 0 in the flow settings), so that it keeps sizing these
  paths past zero slack. Their cells are mostly RVT and LVT (the first gate of the bank 2 compare is an RVT
  ``AO32x1`` with 77 ps), and SLVT is at 10.04% of the cells against the 32% allowed.
* Keep hold buffers out of the wakeup logic. The two in the bank 1 paths come from hold repair at its 20 ps
  margin and cost 33 ps each on a setup path.
* The flush path to the credit backlog is deep (17 cells), because the backlog register takes the bank's flush
  kills in their own cycle (the ROB ID compare of each entry and the OR over the bank). Placement can only
  shorten its wire, from the north edge to the inner corner and back.

The five worst hold paths at FF are the same in both modes, and the two reports are identical line for line.
They belong to ``clk`` (the worst of ``axi_clk`` has +19.9 ps) and are all scan hops, from a register's output
to the scan input of the next register in its chain. Their data paths are 37 to 55 ps, clock to output and at
most one hold buffer, so the skew sets them.

.. list-table::
   :header-rows: 1
   :widths: 8 30 30 6 26

   * - slack (ps)
     - start
     - end (scan input)
     - cells
     - limited by
   * - +16.3
     - ``bank[0].u_entries.entry[9].way_q[1]``
     - ``bank[0].u_entries.entry[7].woken_q[0]``
     - 1
     - skew, bank 0's gated tree at 115.5 ps to the free tree at 138.1 ps
   * - +17.3
     - ``bank[3].u_entries.entry[10].woken_q[3]``
     - ``bank[3].u_entries.entry[5].base_tag_q[7]``
     - 0
     - skew, the free tree at 112.7 ps to bank 3's gated tree at 126.4 ps
   * - +17.6
     - ``bank[0].u_entries.entry[8].conf_q[1]``
     - ``bank[0].u_entries.entry[7].woken_q[3]``
     - 1
     - skew, bank 0's gated tree at 113.8 ps to the free tree at 138.2 ps
   * - +17.6
     - ``bank[2].u_entries.entry[10].store_wait_q``
     - ``bank[2].u_entries.entry[3].store_id_q[1]``
     - 0
     - skew, the free tree at 112.4 ps to bank 2's gated tree at 133.9 ps
   * - +18.0
     - ``u_dispatch.word_q[3][36]``
     - ``u_dispatch.word_q[1][7]``
     - 0
     - skew between two leaves of the free tree, 119.5 ps to 136.2 ps, with 12.6 ps of common path credited

Four of the five join a dispatch bank's gated clock to the free-running one, because the chains are stitched by
location and the gated and free registers of a bank lie side by side. Hold is not short anywhere, and if it
were, ordering each bank's chain segment by clock branch would remove this skew from the scan hops.
