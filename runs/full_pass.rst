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
