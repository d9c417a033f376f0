Release 1.1 from a clean checkout
=================================

Commit ``07949f8`` was cloned into an empty folder with an empty build folder, and ``make signoff
SIGNOFF_ARGS=--release`` rebuilt the frozen block from the RTL to GDS, applied the late change to its routed
database, synthesized and laid out the speed grade ``liq_1ghz`` from the late change's patched sources at 1.000 ns,
wrote the hand-off views of all three databases, ran our own checks on all three, and ran the sign-off command with
its release bars on ``signoff/liq.toml``, ``signoff/liq_eco.toml`` and ``signoff/liq_1ghz.toml`` side by side at 5
jobs each. All three ended in SIGNOFF PASS with nothing on the pending list. A release compares its main figures
with ``signoff.csv`` (the frozen block's rows from the full pass of ``9ba4d9b``, the late change's from its
development build, the grade's from its record run at ``4a712c3``), and every figure agreed (17, 18 and 17 of
them). The run took 60 minutes, from 16:42 to 17:42 UTC on 21 December 2026, with no other run on the machine
during its sign-off. The tag ``v1.1`` names this commit. The sign-off command's lines are kept in
``release_1_1_signoff.txt``.

A first clean-checkout run of commit ``243ea89`` (the record commit; the commits between it and ``07949f8`` change
records, the tools README and the DRC window map only) passed its own checks of all three blocks and ended in
SIGNOFF PASS with the release bars for ``liq`` and ``liq_1ghz``. Its sign-off of ``liq_eco`` stopped after its
``frozen`` group with no verdict: the machine's out-of-memory killer had ended that process (``Out of memory:
Killed process ... (python3) ... anon-rss:7049348kB``), while four DRC runs of other seeds and one DRC run stopped after its window files shared the machine. So
that ``make signoff`` failed, and it is not the release. The run above was made again from a new clone with the DRC
runs held back until its sign-off ended.

Databases
---------

The frozen block's and the late change's databases are bit for bit those of release 1.0, and the grade's that of
its record run (SHA-256 of the release build):

=============================== ================================================================ ================
file                            SHA-256                                                          same as
=============================== ================================================================ ================
``flow/12_finish.odb``          ea1a1219a927a4ad3fc616157cb75032989db88f5aa4a22bc5bbb11bae6d3ad2     release 1.0
``flow/final.v``                9d837a632532afe90757c0ee4a4195d0b4d5ded50b2a1b903c08a76fae8e0415     release 1.0
``eco/flow/12_finish.odb``      9ebc7473ef01f49aa297b65604a41ee38b8b04f09b33970bf12ae0dc39adc4bf     release 1.0
``eco/flow/final.v``            47ef27b4eb1e546c808c9f35a1f01924a5d1f8e034a1b564601e814bef081d1b     release 1.0
``grade/flow/12_finish.odb``    f21229e94f60ae752caf8aa6ea7bfc15bb48d477f98ec7cb4327134d1bf740c9     record run
``grade/flow/final.v``          2a87d4dfc20868bfebca0bf5bbb1dabe1e6c6f49f7a50347be32734d34a3be2e     record run
=============================== ================================================================ ================

The release 1.0 values are those of a rebuild of ``2c3fabf`` in a separate clone, made before this release, whose
databases, DEF and GDS digests equalled release 1.0's. The GDS digests without header dates (``scripts/gds_digest.py``) of the frozen block
(``43923d1d6b090678...``) and of the late change (``b370741c1527a5f1...``) are also those of release 1.0, and the
grade's (``22161227d269439b...``) that of its record run. The late change's placement database
(``eco_place.odb``, ``241a8e35dedb1f17...``) is that of the development build.

The clock stage's query of the macro clock pins now finds them by cell name: both the frozen block's and the
grade's clock stage logs print ``macro clock pins: 40 on 20 macros``, and the frozen block's skew report
(``9_clock_skew.rpt``) now holds the latency of the macro clock pins and hold paths through four of them. The query
feeds only that report, and the frozen database above is unchanged by it.

What ran
--------

==================================== ====================================================================== ========
step (end, UTC)                      result                                                                 status
==================================== ====================================================================== ========
synthesis (16:42)                    51,510 cells, 6,184 registers, 20 macros                               pass
layout flow to GDS (16:46)           frozen database identical to release 1.0's                             pass
late change synthesis (16:47)        patched RTL, 50,897 cells, the equivalence reference                   pass
late change on the database (16:54)  identical to release 1.0's                                             pass
speed grade synthesis (16:55)        patched RTL at 1.000 ns, 51,346 cells, 6,196 registers, 20 macros      pass
speed grade layout to GDS (17:02)    identical to the record run's database                                 pass
hand-off views of all three (17:10)  GDS, LEF, Liberty at SS, TT and FF, SPEF, netlist, SDC per mode        pass
own checks, frozen block             placed design; floorplan; Vt mix (SLVT 4.45%); scan shift (8 chains,   pass
                                     6,184 flops); clock report; reset check; throughput 3.4014 at 12, 14,
                                     16 and 24 entries (spread banks)
own checks, late change              placed design; floorplan; Vt mix (SLVT 9.94%); scan shift (8 chains,   pass
                                     6,196 flops); clock report; reset check of the patched RTL; drop-in
                                     check of its views
own checks, speed grade (all own     placed design; floorplan; Vt mix on the routed database (SLVT          pass
checks: 17:12)                       13.33%); scan shift (8 chains, 6,196 flops); clock report; reset check
                                     at 1 ns; throughput 4.0000 at 12, 14, 16 and 24 entries (spread
                                     banks); drop-in check of its views
sign-off liq (17:42)                 30 passed, 4 not applicable, record compared (17 of 17)                PASS
sign-off liq_eco                     31 passed, 3 not applicable, record compared (18 of 18)                PASS
sign-off liq_1ghz                    30 passed, 4 not applicable, record compared (17 of 17)                PASS
==================================== ====================================================================== ========

Sign-off figures
----------------

======================== ============================ ============================ ============================
figure                   frozen ``liq``               late change ``liq_eco``      speed grade ``liq_1ghz``
======================== ============================ ============================ ============================
clock                    1.176 ns                     1.176 ns                     1.000 ns
setup slack, SS          +31.7 ps (func), +4.48 ns    +24.0 ps (func), +4.48 ns    +13.4 ps (func), +4.58 ns
                         (shift)                      (shift)                      (shift)
setup slack, TT and FF   +166.7 ps, +232.7 ps         +163.1 ps, +230.7 ps         +117.0 ps, +171.6 ps
hold slack, SS, TT, FF   +45.3, +28.8, +16.3 ps       +45.4, +28.8, +16.4 ps       +41.7, +29.9, +18.8 ps
worst setup path, SS     ``alu_tag[2]`` to a bank 2   ``alu_tag[2]`` to a bank 1   ``oc_data[60]`` to pick row
                         ready register               ready register               43 issued
port registers' skew, SS 10.6 ps of the mean (201.5)  11.1 ps of the mean (202.1)  9.1 ps of the mean (228.9)
clock-pin slew, TT       31.4 ps                      37.6 ps                      26.2 ps
IR drop                  VDD 1.21%, VSS 1.63%         VDD 1.21%, VSS 1.63%         VDD 1.07%, VSS 0.93%
power, TT, workload      141.7 mW                     141.9 mW                     166.6 mW
router violations        0, 0 opens, 0 shorts         0, 0 opens, 0 shorts         0, 0 opens, 0 shorts
DRC, default seed        0 judged, 82,842 stock       0 judged, 85,097 stock       0 judged, 88,528 stock
LVS                      784 ports, 0 shorts, 0 opens 784 ports, 0 shorts, 0 opens 784 ports, 0 shorts, 0 opens
coverage                 100% of 422 lines, 115       100% of 435 lines, 120       100% of 435 lines, 120
                         branches                     branches                     branches
mutants                  28 of 30, 19 of 20           28 of 30, 19 of 20           28 of 30, 19 of 20
issue rate               3.4014 G loads/s             3.4014 G loads/s             4.0 G loads/s
synthesized cells        51,510                       50,897                       51,346
die area                 26,069 um2                   26,069 um2                   26,069 um2
faults planted           7 of 7 caught                1 of 1 caught (moved pin)    1 of 1 caught (moved pin)
======================== ============================ ============================ ============================

The grade's fault ``moved_pin`` moves ``alu_tag[0]`` by one notch pin pitch in the grade's abstract, and
``make handoff-check-grade`` failed on it with ``pin alu_tag[0]: moved by``, as it must. The three mutant survivors
are the same in all three blocks (run record "Mutation analysis").
