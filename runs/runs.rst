Runs
====

One row per layout run. WNS, TNS and hold are the sign-off figures (setup at SS, hold at FF, functional mode)
where sign-off ran, and the flow's own global-route estimate otherwise. Overflow is the global router's figure
after repair. The DRC count is the kit deck's markers outside the rules that stock blocks break, with the
router's markers beside it. Area is the flow's design area (cells and macros) at the last stage reached.

========================= ======== ===================================== ======== ======== ====== ======== ====================== ========
Run                       Commit   Stage reached                         WNS ps   TNS ps   Hold   Overflow DRC count              Area um2
========================= ======== ===================================== ======== ======== ====== ======== ====================== ========
16 entries, trial         e43bd88  detailed route; finish stopped at     -88      -6,182   +10.2  4,911    router 40,560          12,604
                                   extraction (no GDS)
14 entries, layout A      f12739f  GDS, full sign-off (FAIL)             -6.4     -25      +3.0   23,315   13,849; router 40,635  11,297
14 entries, layout B      7498cba  GDS, full sign-off (FAIL)             -3.9     -3.9     -2.6   5,460    13,164; router 27,638  11,182
14 entries, picker array  2248881  GDS, no sign-off (router stops)        -477     -8,513   +6.3   16,314   router 66,637          10,946
two-column array          10068a2* detailed route (router stops)         -38.6    -276     +10.4  10,886   router 1,038           10,838
clock balance             30575d2* detailed route (router stops)         -20.0    -135     +20.0  9,773    router 849             10,855
array off the corner      30575d2* GDS, full sign-off (FAIL on stale     +50.0    0        +11.1  2,986    none; router none      10,771
                                   pending rows; IR open)
dense grid, wide straps   d14dd0c* GDS (router stops)                    -110.9   -2,014   +19.6  17,865   router 531             10,852
                          variant
dense grid, narrow M7     d14dd0c  GDS                                   +6.0     0        +17.3  3,952    router none            10,793
full pass, clean checkout 9ba4d9b  GDS, full sign-off (SIGNOFF PASS)     +31.7    0        +16.3  3,952    0; router 0            10,793
late change, development  8407764* GDS, sign-off groups without the       +24.0    0        +16.4  828      router 0               10,890
build                              patched bench (all passed)
late change, development  2c3fabf* GDS, full sign-off with --record      +24.0    0        +16.4  828      0; router 0            10,890
build, record                      (SIGNOFF PASS)
release 1.0, frozen       2c3fabf  GDS, full sign-off with --release     +31.7    0        +16.3  3,952    0; router 0            10,793
                                   (SIGNOFF PASS)
release 1.0, late change  2c3fabf  GDS, full sign-off with --release     +24.0    0        +16.4  828      0; router 0            10,890
                                   (SIGNOFF PASS)
grade trial 1             39e6eab* detailed route (router stopped)        -31.4    .        .      10,183   router 21              .
grade trial 2             39e6eab* global route                          -107.3   .        .      12,892   .                      .
grade trial 3             39e6eab* global route                          -35.2    .        .      3,473    .                      .
grade trial 3r            39e6eab  GDS, sign-off groups slack,            -0.1     -0.1     +18.1  3,473    router 0               .
                                   electrical, ir, clocks (FAIL)
grade trial 4             343bbfa  GDS, sign-off groups as 3r (FAIL)     -0.4     -0.4     .      3,473    router 0               .
grade trial 5             f16b436  GDS, sign-off groups as 3r (pass);    +8.0     0        +17.0  7,551    router 0               .
                                   drop-in check FAIL (pin order)
grade trial 6             ffaddb7  GDS, sign-off slack and electrical    +7.8     0        +18.7  3,107    router 0               .
                                   (pass); drop-in check FAIL (11 arcs)
grade trial 7, record     4a712c3  GDS, full sign-off with --record      +13.4    0        +18.8  3,107    0; router 0            10,909
                                   (SIGNOFF PASS); drop-in check pass
release 1.1, frozen       07949f8  GDS, full sign-off with --release     +31.7    0        +16.3  3,952    0; router 0            10,793
                                   (SIGNOFF PASS)
release 1.1, late change  07949f8  GDS, full sign-off with --release     +24.0    0        +16.4  828      0; router 0            10,890
                                   (SIGNOFF PASS)
release 1.1, speed grade  07949f8  GDS, full sign-off with --release     +13.4    0        +18.8  3,107    0; router 0            10,909
                                   (SIGNOFF PASS)
release 1.2, frozen       5bc4a6a  GDS, full sign-off with --release     +31.7    0        +16.3  3,952    0; router 0            10,793
                                   (SIGNOFF PASS)
release 1.2, late change  5bc4a6a  GDS, full sign-off with --release     +24.0    0        +16.4  828      0; router 0            10,890
                                   (SIGNOFF PASS)
release 1.2, speed grade  5bc4a6a  GDS, full sign-off with --release     +13.4    0        +18.8  3,107    0; router 0            10,909
                                   (SIGNOFF PASS)
release 1.3, frozen       fed396c  GDS, full sign-off with --release     +31.7    0        +16.3  3,952    0; router 0            10,793
                                   (SIGNOFF PASS)
release 1.3, late change  fed396c  GDS, full sign-off with --release     +24.0    0        +16.4  828      0; router 0            10,890
                                   (SIGNOFF PASS)
release 1.3, speed grade  fed396c  GDS, full sign-off with --release     +13.4    0        +18.8  3,107    0; router 0            10,909
                                   (SIGNOFF PASS)
low-power trial 1         71f4cc2* GDS, sign-off slack, electrical,      +7.0     0        +13.0  13,230   router 0               10,838
                                   clocks, power (electrical FAIL)
low-power trial 2         71f4cc2  GDS, sign-off groups as 1 (pass);     +10.8    0        +13.0  12,627   router 0               10,872
                                   drop-in check FAIL (1 arc)
low-power trial 3         71f4cc2* GDS, sign-off slack, electrical       -1.2     -1.2     .      12,627   router 0               .
                                   (slack FAIL); drop-in FAIL (6 arcs)
low-power trial 4         b5ad374* GDS, sign-off groups as 1 (pass);     +4.9     0        +19.5  9,002    router 0               10,803
                                   drop-in check FAIL (11 arcs)
low-power trial 5         b5ad374* GDS, sign-off groups as 1 (pass);     +19.8    0        +18.9  10,459   router 0               10,885
                                   drop-in pass; logic power 14.91 mW
low-power trial 6         b5ad374* GDS, no sign-off (routed repair       -50.5    -7,375   +12.2  5,137    router 0               10,747
                                   estimate)
low-power trial 7         b5ad374* GDS, sign-off groups as 1 (pass);     +5.7     0        +19.3  7,136    router 0               10,919
                                   drop-in check FAIL (14 arcs)
low-power trial 8         b5ad374  GDS, sign-off groups as 1 (pass);     +15.1    0        +19.3  12,205   router 0               10,874
                                   drop-in pass; logic power 14.24 mW
low-power trial 8, record 0d48a53  GDS, full sign-off with --record      +15.1    0        +19.3  12,205   0; router 0            10,874
                                   (SIGNOFF PASS); drop-in check pass
release 1.4, frozen       f9c1051  GDS, full sign-off with --release     +31.7    0        +16.3  3,952    0; router 0            10,793
                                   (SIGNOFF PASS)
release 1.4, late change  f9c1051  GDS, full sign-off with --release     +24.0    0        +16.4  828      0; router 0            10,890
                                   (SIGNOFF PASS)
release 1.4, speed grade  f9c1051  GDS, full sign-off with --release     +13.4    0        +18.8  3,107    0; router 0            10,909
                                   (SIGNOFF PASS)
release 1.4, low-power    f9c1051  GDS, full sign-off with --release     +15.1    0        +19.3  12,205   0; router 0            10,874
                                   (SIGNOFF PASS)
dense trial 1             563d417* GDS, flow only (routed repair left    -2.1     -2.1     +19.3  7,914    router 15              10,736
                                   markers)
dense trial 2             563d417* global route                          -131.9   -6,658   +19.0  3,411    .                      10,893
dense trial 3             563d417* GDS, flow only                        +7.4     0        +20.1  7,589    router 0               10,699
dense trial 4             563d417* global route                          -53.4    -99      +20.0  11,999   .                      10,732
dense trial 5             563d417* GDS, flow only (routed repair left    +9.9     0        +19.5  7,117    router 131             10,724
                                   markers)
dense trial 6             563d417  GDS, sign-off groups slack,           +21.3    0        +17.4  3,646    router 0               10,748
                                   electrical, clocks, power (passed)
dense trial 7             563d417* GDS, flow only (routed repair left    +6.0     0        +14.4  10,587   router 2,852           10,849
                                   markers)
dense, record             3a70cf0  GDS, full sign-off with --record      +21.3    0        +17.4  3,646    0; router 0            10,748
                                   (SIGNOFF PASS)
========================= ======== ============repair, liq record         d0cf8db* GDS, full sign-off with --record      +17.7    0        +16.4  .        0; router 0            10,681
                                   (SIGNOFF PASS)
repair, liq_eco            52e9d5f* GDS, slack and full sign-off (FAIL:   .        .        .      .        router 27              .
incremental route                  routing, LVS 13 shorts, slew)
repair, liq_eco whole      6bc9dae* GDS, full sign-off with --record      +2.1     0        +16.6  .        0; router 0            10,777
route, record                      (FAIL: faults)
repair, liq_eco repair     d8cb2bd  GDS, full sign-off with --record      +11.8    0        +16.6  .        0; router 0            10,883
allowance, record                  (SIGNOFF PASS)
repair, liq_1ghz first     52e9d5f* GDS, slack group (passed); drop-in    .        .        .      .        router 0               .
                                   check failed by 5.5 ps
repair, liq_1ghz record    d0cf8db* GDS, full sign-off with --record      +25.2    0        +19.2  .        0; router 0            10,978
                                   (SIGNOFF PASS)
repair, liq_1ghz_lp first  52e9d5f* GDS, slack group (FAIL)              -0.9     -1.2     +18.8  .        router 0               .
repair, liq_1ghz_lp skew   d0cf8db* GDS, full sign-off with --record      +8.2     0        +19.1  .        0; router 0            .
60 ps                              (SIGNOFF PASS); drop-in check failed
repair, liq_1ghz_lp        1bfb145* GDS, full sign-off with --record      +18.4    0        +17.0  .        0; router 0            10,901
record                             (SIGNOFF PASS)
repair, liq_dense          52e9d5f* GDS, slack group (FAIL)              -59.9    .        .      .        router 1,202           .
========================= ======== ======== ====== ======== ====================== ========

The full pass from a clean checkout, at which RTL freeze is declared, is described in ``full_pass.rst``. The
first pass is described in ``first_pass.rst``, the picker array in ``picker_array.rst``, the routing closure in
``routing.rst``, the power grid pitches in ``ir_grid.rst``, and the sizing of the entry array in ``sizing.rst``.
Rows without a sign-off give WNS and TNS at global routing and the hold slack after extraction, or at global
routing where nothing was extracted. A commit marked * is the one that took the run's changes in, with others;
the run itself started from the working tree before it. The two grid variants of ``d14dd0c`` differ only in the
M7, M6 and macro strap settings described in ``ir_grid.rst``, and the committed one is the narrow-M7 variant.
The faults planted in our own checks, which are no layout runs, are recorded in ``own_check_faults.rst``, and
the hand-off views and their drop-in check in ``handoff_check.rst``. The late change's development build, on
the frozen database of the full pass, is described in ``eco_trials.rst``; its overflow is the global router's
figure at its incremental routing. Its record run took the views of the same database and the development build's
repair stage, which commit ``2c3fabf`` holds. Release 1.0, from a clean checkout of ``2c3fabf``, is described in
``release_1_0.rst`` and the late change's database in ``late_change.rst``.
The speed grade ``liq_1ghz``'s trials are described in ``grade_closure.rst``, with the figures that its rows leave
out (a dot): the first three trials were judged at global routing on the layout tool's estimate, and their
settings went in with ``39e6eab``. Its overflow is the global router's before its last reroute.
The low-power grade ``liq_1ghz_lp``'s trials are described in ``power_recovery.rst``. Its overflow is the global
router's before its last reroute, and trial 6 gives the routed repair's own estimate with the inputs held 40 ps
beyond their budgets. Trials 1, 3, 4, 5, 6 and 7 ran from the working tree on the commit named, whose settings
took in those of trials 4, 5 and 7 (gates at their loads, the allowance from placement on, BUFx4 at the
register clusters) with trial 8's allowance.
The area recovery ``liq_dense``'s floorplans are described in ``area_recovery.rst``, with their congestion maps.
Its rows without a sign-off give the layout tool's own slack at SS after the routed repair, or at global routing
where the trial stopped there, and its overflow is the global router's before its last reroute. Trial 6 is the
kept floorplan, whose database ``563d417`` and its record run rebuilt bit for bit; the other trials ran from the
working tree before that commit, with their settings kept in ``area_recovery/``.
Release 1.1, from a clean checkout of ``07949f8``, is described in ``release_1_1.rst``; a first release run of
``243ea89`` lost the late change's sign-off to the machine's out-of-memory killer and is described there too. The
routing from a top of each abstract's own to every pin, which found the notch pins hidden in release 1.1's
abstracts, is described in ``pin_access.rst``. Release 1.2, from a clean checkout of ``5bc4a6a``, carries the
abstracts with channels to the notch pins and is described in ``release_1_2.rst``. Release 1.3, from a clean checkout of
``fed396c``, adds the corner order of the timing models to the drop-in checks and is described in
``release_1_3.rst``.
The repair pass (``repair_pass.rst``) laid out every block again on the repaired sources and constraints. Its
rows give sign-off's figures, and each commit is the one whose working tree ran (the databases that the final
commit builds are those of the record rows); the low-power grade's and the speed grade's other trials are in
that record with their routed repair's figures.
