Faults planted in our own checks
================================

Each of our own checks was made to fail once on a bad input, to see that it fails for the reason it exists and
says so. The faults stand in ``signoff/liq.toml`` as ``[[fault]]`` entries, so the sign-off's faults group
plants each one in a copy of the project and its build. It runs the check's make target on a clean copy, where
it must pass, and on the planted copy, where it must fail and print the given line. Five faults damage a built
file with ``tests/faults/damage.py`` or ``tests/faults/cut_clock.tcl``, and two patch a source. No fault reruns
any part of the flow.

The run was ``signoff run signoff/liq.toml --only faults -j 4`` on commit ``f4902a7``, with the placed DEF, the
final netlist and the routed database of the full pass (commit ``9ba4d9b``) as the build. It ended in::

    PASS  faults       7 of 7 items passed, 109 s

What was planted
----------------

================ ======================= =====================================================================
Check            Target                  Fault
================ ======================= =====================================================================
Floorplan        ``floorplan-check``     The first payload macro in the placed DEF turned from MY to R180
Placed design    ``placed-check``        The clock pin of ``bank[0].u_entries.entry[0].delay_q[0]`` taken off
                                         the clk net of the placed DEF
Vt mix           ``vt-mix``              All 20,508 LVT and RVT cells of the picker given their SLVT flavour
Scan shift       ``scan-shift``          ``scan_in[3]`` replaced by 0 at the buffer that reads it in the final
                                         netlist
Clock report     ``clock-report``        The clk port moved to a new, unconnected net in the routed database
Reset check      ``reset-check``         The credit backlog of each dispatch bank left out of reset
Throughput       ``throughput``          The clk period in ``design.json`` set to 1.25 ns (800 MHz)
================ ======================= =====================================================================

What each check printed
-----------------------

On the planted copies (the first line is the one that the fault requires)::

    floorplan    FAIL macros: u_payload.g_bank\[0\].g_pipe\[0\].u_ram.g_32x46.u_macro is R180; only R0 and MY
                 keep its M4 pins on their tracks
    placed       Warning: There is 1 unclocked register/latch pin.
                 Warning: There are 3 unconstrained endpoints.
    Vt mix       FAIL SLVT holds 40.97% of the cells, above 32%
    scan shift   scan_shift: FAIL: simulator exit 1, 7 of 8 chains returned their pattern
                 SCAN FAIL chain 3: length 876, 439 of 893 bits wrong
    clock        Error: clock_report.tcl, 134 clock clk reaches no register
    reset        cycle 135: unknown control output: iss valid 0000, spec_tag 000000000, spec_cancel 0000,
                 dsp_credit xxxx, AXI 00000
                 the check saw 203 cycles and 0 credits of bank 0
    throughput   entries 12, spread banks: FAIL, 3.2000 G loads/s at 1.25 ns is below the goal of 3.4
                 (the same at 14, 16 and 24 entries, each bench run itself passing)

On the clean copies::

    floorplan    floorplan check: pass
    placed       placed check: PASS
    Vt mix       vt mix: pass, SLVT 4.45% of at most 32%
    scan shift   scan_shift: PASS, 8 chains, 6184 scan flops
    clock        clk port registers 1081, skew 17.6 ps at the fast corner (report written for both corners)
    reset        four-state reset check: 203 cycles checked, 0 errors
    throughput   3.4014 G loads/s with spread banks at 12, 14, 16 and 24 entries

Run by hand in a scratch copy, the planted checks took 1.6 s (Vt mix) to 33 s (throughput), and the clock
report's damage took 1.2 s on the 167 MB database.

Not covered
-----------

The clock report has no limit of its own. It fails only where a clock reaches no register or no macro clock pin
is found, so a tree with a large skew passes it, and the sign-off's clocks check is what judges the skew. The
placed-design check also fails on an SDC object that matches nothing. That was seen by hand with a misspelt
port pattern (``port 'oc_date*' not found``), but it is not one of the planted faults, because it would need a
patch of the constraints.

The speed grade's pin template
------------------------------

The pin stage of the speed grade takes every signal pin from the released block's pin stage (``pin_template`` in
``grade/settings.tcl``) and stops where the template and the block's ports disagree. This is no planted fault of
the sign-off: it was run by hand on commit ``ffaddb7``, in a scratch folder, as the pin stage on the frozen
block's macro stage database with a settings file that named a damaged copy of the frozen ``3_pins.def``. Both
copies made the stage stop with exit status 1::

    pin entry of alu_tag[0] taken out:   pin template ...: port alu_tag[0] has no pin in the template
    alu_tag[0] renamed no_such_port:     pin template ...: pin no_such_port is not a port of this block

On the undamaged template the grade's pin stage printed ``pin template: 782 pins from build/flow/3_pins.def``.

Pin access and the abstract's channels
--------------------------------------

Two faults were added to ``signoff/liq.toml`` with the pin access run and the channels to the notch pins
(``pin_access.rst``), which makes nine. The run ``signoff run signoff/liq.toml --only faults -j 4`` on the
development build (databases of release 1.1, views with the channels) ended ``PASS faults 9 of 9 items
passed, 26 s``:

================ ========================= ===================================================================
Check            Target                    Fault
================ ========================= ===================================================================
Pin access       ``pin-access-liq``        The walls of the notch pin channels in the frozen abstract lose their
                                           design-rule width
Abstract         ``handoff-abstract-liq``  Another net's wire in the channel of ``alu_tag[0]``, a wide wire in
                                           its walls, a piece of ``alu_tag[3]`` off its pin's track and a tap
                                           cell over the walls, in the routed frozen database
================ ========================= ===================================================================

On the planted copies::

    pin access   pin access: 782 pins, 0 nets without wire, 230 markers
                 PIN ACCESS FAIL
    abstract     Error: handoff.tcl, 311 abstract: 4 shapes at the notch pin channels: {_0554_ on M5 at 76.704
                 80.740 76.728 80.800, in the channel of alu_tag[0]} ... {cell TAP_TAPCELL_ROW_0_2714 at the
                 channel of alu_tag[0]}

On the clean copies the pin access run printed ``PIN ACCESS PASS`` with 0 markers and the abstract step
``abstract: 76 notch pin channels``. The first try of the tap cell put it beside the walls, touching them, and
the abstract step rightly did not name it; the fault now places it across them. The pin access run also failed,
with 188 markers, on the abstract of release 1.1, which is the fault that it was written for.

Corner order of the timing models
---------------------------------

The drop-in check holds the delays of each block's three timing models in corner order since commit
``31e946b`` (``handoff_check.rst``, section Corner order). Its fault ``slow_fast_view`` stands in
``signoff/liq_eco.toml`` beside ``moved_pin`` and gives the late change's fast model the slow model's tables.
``signoff run signoff/liq_eco.toml --only faults -j 4`` on the development build (views of release 1.2) ended
``PASS faults 2 of 2 items passed, 9 s``::

    pass moved_pin: the command exited with 2 and printed 'pin alu_tag[0]: moved by'
    pass slow_fast_view: the command exited with 2 and printed 'at fast, typical and slow in the late change views'

Floorplan check of liq_dense
----------------------------

``make dense-floorplan-check`` runs the floorplan check on the placed DEF of ``liq_dense`` with the block's
settings and its bounds (``dense/floorplan_bounds.tcl``). Besides the released blocks' rules it bounds each
region's utilization, holds the core beside every macro to a strip of wires (3.24 um at most) or to tapped rows
(14.58 um at least, less two sites for the snap of both row ends to the site grid), and holds the pins to the
released block's pin stage. On the routed layout's placement it passed::

    region channel_1: 64.3% (884 of 1375 um2, bounds 40 to 65%)
    rows beside macros: 1020 pieces, the shortest 14.526 um (bound 14.58 um)
    core beside macros: 40 gaps, each at most 3.24 um or at least 14.58 um
    pins against build/flow/3_pins.def: notch 76 of 76 exact, in their places along the edge north 283 of 283,
    east 296 of 296, south 97 of 127

Two of the faults below stand in ``signoff/liq_dense.toml`` and are planted by the sign-off's faults group
(``tests/faults/damage.py move_notch_pin`` and ``narrow_strip`` on the placed DEF). The others were run by hand,
each on a copy with ``make dense-floorplan-check DENSE_FLOW=<copy>``:

=================== ==================================================== ==========================================
Bad input           Damage                                               The check printed
=================== ==================================================== ==========================================
moved notch pin     ``alu_tag[0]`` one M5 track (48 nm) west             FAIL pins: notch pin alu_tag[0] is M5
                                                                         (76.656 80.826) (76.680 80.922), released
                                                                         M5 (76.704 80.826) (76.728 80.922)
pipe 0 off the      the four macros of payload pipe 0 moved 6 um east    FAIL macros: 9.24 um of core west of the
strip                                                                    keep-out at (91.05 61.75), too wide for a
                                                                         strip of wires and too narrow for rows,
                                                                         three more such lines, and 2,337 cells in
                                                                         a halo
north pins swapped  ``dsp_data[0]`` and ``dsp_data[1]`` exchanged        FAIL pins: the north pins leave the
                                                                         released order, 2 of 283 places differ
released payload    a placement with the released 16.74 um channels      channels 1 and 2 at 66.9% and 69.4%, the
group               (floorplan trial 1's array, run record "Area         south strip at 69.2%, each outside 40 to
                    recovery")                                           65%, and 13.66 um of core beside pipe 0,
                                                                         7 faults
narrow spread       ``payload_west_gap`` of 15.28 um, channels of 16.47  771 rows beside macros of 14.148 to
                    and 16.59 um                                         14.418 um, under 14.58 um, and the notch
                                                                         strip at 64.6%
=================== ==================================================== ==========================================

An unreadable region, a missing bounds file, a missing pin template and a template pin in orientation FS each
failed the check as well. The released blocks' floorplan and placed-design reports are the same as before the
change. The placed-design check changed only where it takes the notch from, and it was not given a bad input.

Drop-in check of liq_dense
--------------------------

``make handoff-check-dense`` holds the views of ``liq_dense`` to the frozen block's with ``--smaller-box``: the
notch edges and their pins equal, the north and east edges moved in by the difference of the two boxes with every
pin in place along them, the south pins on their line, in place or moved in by the cut in whole tracks of their
layer (read from the kit's technology LEF), and every arc in both models within the block's budgets. Each bad
input below is a scratch folder with the damaged file beside links to the other views, from the views of the
first routed database:

=============== ===================================================== =============================================
Fault           Damage                                                The check printed
=============== ===================================================== =============================================
``notch_pin``   ``alu_tag[0]`` moved west by one M5 track (0.048 um)  FAIL abstract: pin alu_tag[0]: moved by
                                                                      (-0.048, +0.000) um
``east_swap``   ``iss_data[0]`` and ``iss_data[1]`` swapped on the    off its place along the east edge, twice, and
                east edge                                             pin order on the east edge: 2 of 296 places
                                                                      differ
``frozen_arc``  the hold arc of ``oc_data[0]`` on clk taken out of a  FAIL slow: arc hold_rising of oc_data[0] on
                copy of the frozen slow model                         clk in the dense block's model, not in the
                                                                      frozen one
=============== ===================================================== =============================================

The first routed database moved the 30 south pins beyond the shorter edge by exactly 5.94 um, which is 123.75 M5
pitches, and ``make pin-access-liq_dense`` on its abstract found no access point for those 30 pins. The pins now
move by whole tracks (5.952 um), and the drop-in check reads the pitch, so on those first views it failed::

    FAIL abstract: pin s_axi_wdata[6]: moved by (-5.940, +0.000) um, from M5 RECT 158.304 0.0 158.328 0.084 to
         M5 RECT 152.364 0.0 152.388 0.084, where a pin of the south edge stays or moves in by 5.952 um, the cut
         in whole M5 tracks
    handoff check: FAIL, 30 failures
