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
========================= ======== ===================================== ======== ======== ====== ======== ====================== ========

The first pass is described in ``first_pass.rst``, the picker array in ``picker_array.rst``, and the sizing of the
entry array in ``sizing.rst``.
