Speed grade closure
===================

The speed grade is the late change's function, synthesized again from its patched sources at 1.000 ns and laid
out with the common flow in a build folder of its own. Its own settings (``grade/settings.tcl``) are read after
the common ones. No RTL patch was needed: the event counters, which the plan expected to be the worst endpoints,
met at the first trial's global routing, and every later miss was closed by placement, the power grid and
repair, and the last misses of the drop-in check by the routed repair. These are the runs that decided the
settings, all at 8 threads of the layout tool.

Synthesis at 1.000 ns gave 51,346 cells (50,935 without buffers and ties; the development build of ``4a712c3``) with 6,196 registers and 20 macros, and met its own timing aim on its
estimate. The picker is 20,934 of those cells (41%).

Trials
------

Slack in the table is the layout tool's, on placement estimates after the tree, on the global routes after
repair, and on its extraction after routing; "sign-off" is the sign-off command's setup slack at SS in mode
``func`` (``--only slack,electrical,ir`` and ``clocks``), with 5% OCV. For trials 1 to 3 the global-route
slack was read by ``scripts/path_classes.tcl`` on fresh global routes of the tree's database, before the
global-route stage's own repair; from trial 3r on it is the stage's report after that repair. Overflow is the
global router's before its last reroute.

===== ================================================ ========= ========= ======== ============ ==============
trial change                                           tree      global    overflow routed       sign-off
                                                       WNS ps    route ps           WNS ps       setup ps
===== ================================================ ========= ========= ======== ============ ==============
1     released settings at 1.000 ns                    +6.7      -31.4     10,183   21 markers,  not run
                                                                                    router
                                                                                    stopped
2     1 with the north bank region at 0.50 and a       .         -107.3    12,892   not run      not run
      setup margin of 15 ps
3     1 with the pick array 5.4 um further east,       -15.3     -35.2     3,473    not run      not run
      placement density 0.55, margin 10 ps
3r    3 with repair on the routed database             -15.3     -17.7     3,473    -0.7, 0      -0.1 (1 end)
      (``39e6eab``)                                                                 markers
4     3r, the repair buying more area for a near       -15.3     -17.7     3,473    +0.7, 0      -0.4 (1 end)
      miss, any gain routed (``343bbfa``)                                           markers
5     4 with the payload group's M6 and M7 straps at   +8.2      -9.0      7,551    +1.6, 0      +8.0
      2.16 um (``f16b436``)                                                         markers
5m    5 with a routed repair margin of 10 ps           +8.2      -9.0      7,551    +0.7         not run
6     5 with the released block's pins                 +11.6     +3.2      3,107    +6.1, 0      +7.8
      (``ffaddb7``)                                                                 markers
7     6 with the inputs held to their budgets plus     +11.6     +3.2      3,107    -29.3 with   +13.4    
      40 ps in the routed repair (``4a712c3``)                                      the 40 ps,
                                                                                    0 markers
===== ================================================ ========= ========= ======== ============ ==============

Trial 7 is the committed one. Its global route leaves 2,144 gcell edges over their adjusted capacity by 2,324
tracks in all, every one with free tracks, and detailed routing ends with no marker. Trials 6 and 7 share every
stage up to routing, which the layout tool repeats exactly at 8 threads.

Trial 1: the first 1.000 ns layout
----------------------------------

The released settings met the clock after the tree on estimates (+6.7 ps), but lost it at global routing. The
worst path ran from pick row 6's pick register to ``u_issue.pipe[3].live2_q``, with 54 ps of clock skew against
it, and 14 endpoints failed (issue 5, dispatch 4, banks 3, picker 2). The counters had +2.7 ps, so the increment
needed no RTL change. Detailed routing left 21 markers, all within 4 um of the inner corner (x from 80 to 81.4
um, y from 80.4 to 84.8 um), and the router's last pass had not converged after 11 minutes, so it was stopped.
A third of the overflow at the corner was on the issue unit's own nets, whose upsized and buffered pipes fill the
column between the north bank region and the picker array.

Trial 2 spread the north banks more thinly (0.50) to open that column, and raised the margin. Both legs at 0.52
did not fit: the east region holds only 2,188 um2. The north banks then pushed logic into the corner, whose
congestion rose from 222 to 736, and 156 of 195 failing endpoints were in the picker. It was taken back.

Trial 3 moved the pick array 5.4 um further east of the corner (250 sites in place of 150), which the quadrant
leaves spare, and placed at 0.55, so the issue unit's cells and the crossing wires share more room. Overflow fell
to 3,473, below the released block's 3,952, but the worst path at global routing became an entry bank's
``bank_q`` into pick row 26, with a 196 ps wire hop: 82 endpoints failed, 63 of them in the picker.

Repair on the routed database
-----------------------------

Global routes hide the exact wires, so the grade repairs again on extracted wires after routing, for up to six
rounds, each routed and extracted again, and the router then clears its last markers (stage ``11_repair``, only
where a block sets ``FLOW_ROUTE_REPAIR``). On trial 3 it took the routed slack from -3.4 ps (TNS -10.0) to -0.7 ps
with no marker, and sign-off read one endpoint 0.12 ps short::

    fail setup/func/SS: -0.000122 ns (at least 0), oc_data[61] to u_picker.row[48].u_row.issued_q$_DFF_P_/D;
    1 of 13816 endpoints miss, by 0.000122 ns in all

The path leaves the outcome port, compares the tag in the issue unit, fans out to the entries of banks 2 and 3
and ends at a pick row's issued register. Every cell on it was already SLVT, and its wires carry 12 to 15 fF.
Trial 4 let the repair spend more area on a near miss and route a round for any gain: the layout tool then read
+0.7 ps, but sign-off read -0.44 ps. The two disagree by about a picosecond on port paths, because the port
budgets count from the register nearest the mean clock arrival, and the two tools pick a different one
(a bank register at 227 ps in the layout tool, an issue register at 230 ps at sign-off).

Power grid
----------

Trial 3r also ran sign-off's drop check: 1.42% on VDD and 1.91% on VSS, both at payload macros (13.4 mV at
``u_payload.g_bank[2].g_pipe[2]``). That passes the 2% limit but not the 1.8% that the plan keeps in hand. The
macros' part of the drop comes from the straps over them (``ir_grid.rst``), so trial 5 put the payload group's
M6 and M7 straps at 2.16 um in place of 4.32 um. The drop fell to 0.87% on VDD and 0.93% on VSS. The new grid also
changed placement: the tree met with +8.2 ps, global routing read -9.0 ps, and routed repair reached +1.6 ps
on the layout tool's extraction, which sign-off read as +8.0 ps. A routed repair margin of 10 ps on the same
layout (5m) ended at +0.7 ps on the layout tool's reading, no better, so the margin stays at 5 ps.

Pins
----

The grade must keep the released block's pins, edge, order and place, so that it drops into the same floorplan.
Trials 1 to 5 placed the edge pins for the grade's own netlist, as the released flow does for its own, and the
first drop-in check of trial 5's views (``make handoff-check-grade``) failed on 575 differences::

    pin order on the east edge: 252 of 296 places differ, the first holds iss_data[115] in the frozen abstract
    and iss_data[111] in the speed grade's
    pin order on the north edge: 218 of 283 places differ, ...
    pin order on the south edge: 79 of 127 places differ, ...
    handoff check: FAIL, 583 failures (build/handoff/liq_1ghz/handoff_check.txt)

The pin stage now takes a template (``pin_template`` in the grade's settings): every signal pin gets the layer,
size and place that the released block's pin stage gave it, and the stage stops if a port has no pin in the
template or the template names a pin that the block lacks. The released block still places its own pins, and its
pin stage's DEF came out bit for bit as before (SHA-256 ``a35abdaf605a...``). Trial 6 is trial 5 with the
released pins.

With the released pins the tree met with +11.6 ps and global routing with +3.2 ps, and the routed repair ended at
+6.1 ps on the layout tool's extraction, which sign-off read as +7.8 ps at SS (``alu_tag[22]`` into a bank's ready
register) and hold +18.7 ps at FF. That sign-off run was stopped after its slack and electrical groups, which both
passed, when trial 7's layout began to overwrite the database, so trial 6 has no drop or clock figures of its own. The abstract now equalled the frozen block's, but the timing models of trial 6
broke 11 input budgets at SS in the drop-in check, by up to 10.2 ps.

Room for the parent's driver
----------------------------

The drop-in check (run record "Hand-off views and their drop-in check") counts the budget's driver into each
input pin in full: 36.4 ps at ``alu_tag[10]`` at SS. The constraints' driving cell adds only what the pin's load
costs, 3.9 ps on the same pin, so a path that sign-off passes by 7.8 ps can break the check's budget. Trial 6's
worst arcs were::

    FAIL slow: arc setup_rising of alu_tag[10] on clk breaks its budget by 10.2 ps in the speed grade's model
    (value 294.2 ps, input 451 on clk)
    FAIL slow: arc setup_rising of alu_tag[22] on clk breaks its budget by 7.4 ps ...
    FAIL slow: arc setup_rising of oc_data[9] on clk breaks its budget by 5.8 ps ...

The path of ``alu_tag[10]`` runs through the input buffer, a 25 fF inverter tree into bank 2, and five gates of
the wake-up logic, two of them LVT and RVT, into ``bank[2].u_entries.entry[1].ready_q``; the routed repair had no
reason to touch it. Trial 7 has the routed repair hold every input to its budget plus 40 ps
(``route_input_allowance``): 32.5 ps for the driver and about 7 ps for the reference register, which the layout
tool picks before the wires are extracted. The constraints that sign-off and the views read are unchanged. The
repair started from -62.9 ps on that stricter reading and ended at -29.3 ps, with the note that the wires are
crowded, so each round changed few cells; SLVT went from 13.21% to 13.33% of the cells. The views of trial 7
passed the drop-in check with 1.4 ps to spare at ``oc_data[57]`` (SS).

The allowance in the constraints
--------------------------------

Trial 7's routed repair took the allowance by renaming the constraint command ``set_input_delay`` for its stage,
so a reader of the constraints could not see it. The constraints now carry it as ``LIQ_INPUT_ALLOWANCE``, in ps
and 0 unless a stage sets it, which ``port_budget`` adds to the late budget of every input. These are the same 16
late budgets that the renamed command widened: dispatch, stores and flush, outcome, ALU tags, the AXI inputs,
both resets, ``scan_en`` and the eight scan inputs. The routed repair reads the block's settings before
``setup.tcl`` reads the constraints and sets the variable from ``route_input_allowance``. Synthesis, the other
stages, the views and sign-off leave it unset.

Before the rebuild, both versions of the constraints were read in a bare Tcl shell, after the routed repair's own
lines, with each constraint command printed. The two printed the same commands in all 24 cases (three modes, both
periods, before and after the tree, with and without the grade's settings). A copy that also raised the early
budgets differed in the 12 cases with the grade's settings, as did a routed repair that left the variable unset.

The rebuild started from a clone of ``e57e941`` with the change to ``constraints/liq.sdc`` and
``flow/route_repair.tcl`` not yet committed, with an empty build folder, and ran ``make synth flow eco-synth
eco-flow grade-flow`` at the makefiles' thread counts. It took 18.5 minutes, from 00:46 to 01:05 UTC on
22 December 2026. The grade's repair log printed ``route repair: inputs held to their budgets plus 40 ps`` and
started from ``Routed: setup slack -62.942``, as in trial 7. Every digest equals release 1.3's (first 16 digits):

=========================== ================ ================ ================ ================
file                        frozen           late change      speed grade      release 1.3
=========================== ================ ================ ================ ================
``12_finish.odb``           ea1a1219a927a4ad 9ebc7473ef01f49a f21229e94f60ae75 same, all three
``final.v``                 9d837a632532afe9 47ef27b4eb1e546c 2a87d4dfc20868bf same, all three
GDS without header dates    43923d1d6b090678 b370741c1527a5f1 22161227d269439b same, all three
=========================== ================ ================ ================ ================

The hand-off views, our own checks and the sign-off command were not run on this build, and CI was not run.

Worst path of each class
------------------------

Before is trial 1 at global routing (the layout tool's estimate). The two later columns are the routed databases
of trials 5 and 7, timed by ``scripts/path_classes.tcl`` at SS on sign-off's own extraction without OCV. That
script takes each port budget's reference register before it reads the wires, so its port paths differ from
sign-off's by a few ps: on trial 5 it read the worst path 6 ps better than sign-off's +8.0 ps, on trial 7 4.0 ps
worse than sign-off's +13.4 ps.

=================== ========== ========== ========== =====================================================
class               trial 1    trial 5    trial 7    worst endpoint of trial 7
                    ps         ps         ps
=================== ========== ========== ========== =====================================================
``alu_tag``         -17.6      +33.2      +46.9      ``bank[1]`` entry 11 ready
``flush``, stores   -4.9       +32.7      +31.5      dispatch bank 0 credit backlog
``oc_data``         -3.4       +14.7      +9.4       pick row 43 issued
``dsp_data``        +4.5       +41.5      +33.0      dispatch bank 0 credit backlog
``rst_n``           +3.4       +88.8      +123.0     register block read ready
spec tags out       +142       +197.0     +154.4     ``spec_tag[27]``
``iss_data`` out    +191       +113.6     +127.8     ``iss_data[211]``
``axi_rst_n``       +757       +717.0     +763.7     register block read ready
``s_axi`` in, out   +370, +782 +386, +807 +396, +818 read data register, ``s_axi_rdata[29]``
counters            +2.7       +19.8      +21.8      ``count[63]`` (from ``axi_clk``)
pick loop, issue    -31.4      +26.2      +25.0      ``u_issue.pipe[2].live2_q``
picker              .          +50.4      +38.8      pick row 7 issued
entry banks         .          +70.8      +49.1      ``bank[2]`` entry 9 ready
=================== ========== ========== ========== =====================================================

Every class kept at least its share less its budget's shrink. On trial 7 the crossings kept +21.8 ps (axi_clk into
``clk``) and +123.0 ps (``clk`` into axi_clk). The dots mark figures that the first trial's report did not break
out. Trial 7's input allowance raised ``alu_tag`` by 13.7 ps against trial 5 and cost the picker and the banks
some of their room, since the repair bought the inputs' time partly in shared cones.

Threshold voltages
------------------

SLVT is used where repair puts it. On trial 1, after the tree, it was 13.3% of 59,002 cells, and by unit at
global routing 12.3% of the picker, 8.8% of the issue unit, 8 to 13% of the banks, 14.6% of dispatch and 27.7%
of the top-level and added cells (port buffers, tree and repair). Trial 5 read 16.34% of all cells on its final
database and trial 7 reads 13.33% (``make grade-flow-check``), against the cap of 32%, so no cone had to be given
a share of the headroom by hand. Repair put most of the SLVT into the picker and the port buffers, on the outcome
and pick paths.

============== ====== ====== ======= ============ ======================
unit           cells  SLVT   share   of all SLVT  trial 5: share, of all
============== ====== ====== ======= ============ ======================
picker         19,827 2,122  10.70%  26.71%       15.6%, 31.5%
top and added  9,454  2,756  29.15%  34.69%       31.1%, 32.5%
issue          5,336  383    7.18%   4.82%        7.9%, 4.3%
banks 0 to 3   18,349 1,972  10.75%  24.82%       12.8%, 23.8%
dispatch       3,577  514    14.37%  6.47%        16.5%, 5.9%
registers      1,571  178    11.33%  2.24%        11.9%, 1.9%
payload, pred. 1,474  19     1.29%   0.24%        1.7%, 0.3%
all            59,588 7,944  13.33%               16.34%
============== ====== ====== ======= ============ ======================

Utilization and clocks
----------------------

At detailed placement trial 7's cells fill 50.3% of the L (7,757 of 15,433 um2, 59,130 cells), 40.7% of the
north-west quadrant, 59.0% of the north-east (the picker array) and 48.8% of the south-east (trial 5: 50.3%, 40.6%,
59.0%, 49.0%). The tree reaches the ``clk`` registers at 240.8 ps on average at SS (230.5 to 251.0 ps), the port
registers within 10.1 ps of their mean, and the 40 macro clock pins at 209.6 to 242.9 ps; ``axi_clk`` arrives at
237.3 ps (``make grade-clock-report`` on the routed database with its own extraction). Sign-off's clocks check on
its own extraction read a mean ``clk`` arrival of 228.9 ps at SS, port registers within 9.1 ps of it, and a
clock-pin slew of 26.2 ps at TT.

Sign-off of trial 7
-------------------

``signoff run signoff/liq_1ghz.toml --record -j 8`` at commit ``4a712c3`` on trial 7's database ended in
``SIGNOFF PASS liq_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record`` and wrote the
grade's rows of ``runs/signoff.csv`` (commit ``243ea89``):

========================= ===================================================================================
figure                    trial 7
========================= ===================================================================================
setup, func               SS +13.4 ps (``oc_data[60]`` to pick row 43 issued), TT +117.0, FF +171.6
setup, shift              SS +4.58 ns, TT +4.68, FF +4.72
hold                      FF +18.8 ps (a scan input of bank 3), SS +41.7, TT +29.9
outputs                   setup +118.0 ps at SS (``dsp_credit[3]``), hold +50.4 ps at FF (``iss_data[42]``)
IR drop, static           VDD 1.07% (at a clock leaf buffer in the predictor corner), VSS 0.93% (payload macro)
power, TT, workload       166.6 mW, 150.2 mW of it macros
wire length, vias         716,790 um, 900,393
router violations         0; 0 opens, 0 shorts
DRC, default seed         0 judged markers, 88,528 in the 13 rules that stock blocks break
LVS                       784 ports, 0 shorts, 0 opens
coverage, mutants         100% of 435 lines and 120 branches; 28 of 30 and 19 of 20 caught
issue rate                4.0 G loads/s (workload window 242 to 642 ns)
cells                     51,346 synthesized (50,935 without buffers and ties), 6,196 registers
========================= ===================================================================================
