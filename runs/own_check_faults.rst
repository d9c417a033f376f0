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
