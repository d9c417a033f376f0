Release 1.2 from a clean checkout
=================================

Release 1.2 carries the abstracts with channels to the notch pins (``pin_access.rst``), since release 1.1's
abstracts hid those pins from the top's router. Commit ``5bc4a6a`` was cloned into an empty folder next to the
specification's limits, with an empty build folder, and ``make signoff SIGNOFF_ARGS=--release`` rebuilt the
frozen block from the RTL to GDS, applied the late change to its routed database, built the speed grade from its
synthesis to GDS, wrote the hand-off views of all three, ran our own checks on all three, and ran the sign-off
command with its release bars on ``signoff/liq.toml``, ``signoff/liq_eco.toml`` and ``signoff/liq_1ghz.toml``
side by side at 5 jobs each. All three ended in SIGNOFF PASS with nothing on the pending list, and ``make``
exited 0. The run took 56 minutes, from 21:17 to 22:13 UTC on 21 December 2026, with no other run on the
machine. The tag ``v1.2`` names this commit. The sign-off command's lines are kept in ``release_1_2_signoff.txt``.

A first clean-checkout run of the same commit, from 20:17 to 21:11, also passed every own check and ended in
SIGNOFF PASS for all three blocks with the same figures, but its clone stood in a folder with no limits beside
it, so its lock group was not applicable (``N/A lock``) and the limits were not compared. It is not the
release, and the run above was made again from a clone beside the limits, where ``PASS lock 3 of 3`` stands in
all three sign-offs.

Databases and views
-------------------

Release 1.2 changes no database. SHA-256 of the release build:

=============================== ================================================================ ================
file                            SHA-256                                                          same as
=============================== ================================================================ ================
``flow/12_finish.odb``          ea1a1219a927a4ad3fc616157cb75032989db88f5aa4a22bc5bbb11bae6d3ad2     release 1.0
``flow/final.v``                9d837a632532afe90757c0ee4a4195d0b4d5ded50b2a1b903c08a76fae8e0415     release 1.0
``eco/flow/12_finish.odb``      9ebc7473ef01f49aa297b65604a41ee38b8b04f09b33970bf12ae0dc39adc4bf     release 1.0
``eco/flow/final.v``            47ef27b4eb1e546c808c9f35a1f01924a5d1f8e034a1b564601e814bef081d1b     release 1.0
``grade/flow/12_finish.odb``    f21229e94f60ae752caf8aa6ea7bfc15bb48d477f98ec7cb4327134d1bf740c9     release 1.1
``grade/flow/final.v``          2a87d4dfc20868bfebca0bf5bbb1dabe1e6c6f49f7a50347be32734d34a3be2e     release 1.1
``handoff/*/liq.lef``           f73ca29fca63238c1927c2d8bec53ba5f0b76c27f485973a790b80b79dd1c133     new, all three
=============================== ================================================================ ================

The GDS digests without header dates (``scripts/gds_digest.py``) are those of release 1.1: ``43923d1d6b090678...``
(frozen), ``b370741c1527a5f1...`` (late change) and ``22161227d269439b...`` (grade). The Liberty models at SS, TT
and FF, the constraints of both modes and the netlists of the frozen block and the grade are byte for byte those
that the development build wrote before the channels were cut. The abstract is the only view that changed.

What ran
--------

==================================== ====================================================================== ========
step (end, UTC)                      result                                                                 status
==================================== ====================================================================== ========
synthesis (21:18)                    51,510 cells                                                           pass
layout flow to GDS (21:21)           frozen database identical to release 1.0's                             pass
late change synthesis (21:22)        patched RTL, 50,897 cells, the equivalence reference                   pass
late change on the database (21:31)  identical to release 1.0's                                             pass
speed grade synthesis (21:31)        patched RTL at 1.000 ns, 51,346 cells                                  pass
speed grade layout to GDS (21:36)    identical to release 1.1's                                             pass
hand-off views of all three (21:43)  GDS, LEF with notch pin channels, Liberty at SS, TT and FF, SPEF,      pass
                                     netlist, SDC per mode; 76 channels in each abstract
own checks, frozen block             placed design; floorplan; Vt mix (SLVT 4.45%); scan shift (8 chains,   pass
                                     6,184 flops); clock report; reset check; throughput 3.4014 at 12, 14,
                                     16 and 24 entries; pin access (782 pins, 0 markers)
own checks, late change              placed design; floorplan; Vt mix (SLVT 9.94%); scan shift (8 chains,   pass
                                     6,196 flops); clock report; reset check; throughput 3.4014 at 12, 14,
                                     16 and 24 entries; drop-in check; pin access (782 pins, 0 markers)
own checks, speed grade (all own     placed design; floorplan; Vt mix on the routed database (SLVT          pass
checks: 21:45)                       13.33%); scan shift (8 chains, 6,196 flops); clock report; reset check
                                     at 1 ns; throughput 4.0000; drop-in check; pin access (782 pins, 0
                                     markers)
sign-off liq (22:13)                 30 passed, 4 not applicable, faults 9 of 9, record 17 of 17            PASS
sign-off liq_eco (22:13)             31 passed, 3 not applicable, faults 1 of 1, record 18 of 18            PASS
sign-off liq_1ghz (22:12)            30 passed, 4 not applicable, faults 1 of 1, record 17 of 17            PASS
==================================== ====================================================================== ========

The sign-off figures are those of release 1.1 in every line (``release_1_1.rst``, section Sign-off figures),
since the databases are the same. The frozen block's faults group now holds the two faults of the pin access run
and the abstract's channel search, and both were caught.
