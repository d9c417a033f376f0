Release 1.0 from a clean checkout
=================================

Commit ``2c3fabf`` was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--release`` rebuilt the frozen block from the RTL to GDS, applied the late change to its routed
database, wrote the hand-off views of both databases, ran our own checks on both, and ran the sign-off command with
its release bars on ``signoff/liq.toml`` and then on ``signoff/liq_eco.toml``. Both ended in SIGNOFF PASS with
nothing on the pending list. A release compares its main figures with ``signoff.csv`` (the frozen block's rows from
the full pass of ``9ba4d9b``, the late change's from its development build), and every figure agreed. The run
took 147 minutes (04:50 to 07:17 UTC), on a machine that also ran DRC windows of other seeds beside it.

The frozen database of this run is bit for bit the full pass's (``12_finish.odb`` and ``final.v`` have the same
SHA-256), and the late change's placement and final databases bit for bit those of its development build, which
wrote its record. The lines of the sign-off command are kept in ``release_1_0_signoff.txt``.

What ran
--------

==================================== ====================================================================== ========
step (time)                          result                                                                 status
==================================== ====================================================================== ========
synthesis (1 min)                    51,510 cells, 6,184 registers, 20 macros                               pass
layout flow to GDS (7 min)           frozen database identical to the full pass's                           pass
late change synthesis (1 min)        patched RTL, 50,897 cells, the equivalence reference                   pass
late change on the database          patch module of 583 gates and 12 registers; 869 changed instances      pass
(14 min)                             before routing, 893 after routing and repair, of at most 1,000
hand-off views of both (21 min)      GDS, LEF, Liberty at SS, TT and FF, SPEF, netlist, SDC per mode        pass
own checks, frozen block             placed design; floorplan (49.8% over the L); Vt mix (SLVT 4.45%);      pass
                                     scan shift (8 chains, 6,184 flops); clock report; reset check;
                                     throughput 3.4014 at 12, 14, 16 and 24 entries (spread banks)
own checks, late change              placed design; floorplan; Vt mix (SLVT 9.94%); scan shift (8 chains,   pass
(both: 2 min)                        6,196 flops); clock report; reset check of the patched RTL; drop-in
                                     check of the views (abstracts equal, every arc within its budget)
sign-off liq (50 min)                30 passed, 4 not applicable, record compared (17 of 17)                PASS
sign-off liq_eco (51 min)            31 passed, 3 not applicable, record compared (18 of 18)                PASS
==================================== ====================================================================== ========

Sign-off figures
----------------

================================== ================================== ==================================
figure                             frozen ``liq``                     late change ``liq_eco``
================================== ================================== ==================================
setup slack, SS                    +31.7 ps (func), +4.48 ns (shift)  +24.0 ps (func), +4.48 ns (shift)
setup slack, TT and FF (func)      +166.7 ps, +232.7 ps               +163.1 ps, +230.7 ps
hold slack, SS, TT and FF          +45.3, +28.8, +16.3 ps             +45.4, +28.8, +16.4 ps
port registers' skew, SS           10.6 ps of the mean (201.5 ps)     11.1 ps of the mean (202.1 ps)
clock-pin slew, TT                 31.4 ps                            37.6 ps
IR drop, TT                        VDD 1.21%, VSS 1.63%               VDD 1.21%, VSS 1.63%
power, TT, workload                141.7 mW                           141.9 mW
router violations, opens, shorts   0, 0, 0                            0, 0, 0
DRC, default seed                  0 judged markers, 82,842 in rules  0 judged markers, 85,097 in rules
                                   that stock blocks break            that stock blocks break
LVS                                784 ports, 0 shorts, 0 opens       784 ports, 0 shorts, 0 opens
coverage                           100% of lines and branches         100% of 435 lines and 120 branches
mutants                            28 of 30, 19 of 20                 28 of 30, 19 of 20
issue rate                         3.4014 G loads/s                   3.4014 G loads/s
die area                           26,069 um2                         26,069 um2
changed instances                                                     893 (874 added, 19 removed)
faults planted                     7 of 7 caught                      1 of 1 caught (moved pin)
================================== ================================== ==================================

The three mutant survivors are the same in both (``mutants.rst``). The slack of every mode and corner, and the
paths behind the late change's loss of 7.7 ps of setup, are in ``late_change.rst``.
