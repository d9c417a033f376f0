Speed grade liq_1ghz: timing closure at 1 GHz
=============================================

The speed grade is the late change's function, synthesized again from its patched sources at 1.000 ns and laid
out with the common flow in a build folder of its own. Its own settings (``grade/settings.tcl``) are read after
the common ones. No RTL patch was needed: the event counters, which the plan expected to be the worst endpoints,
met at the first trial's global routing, and every later miss was closed by placement, the power grid and
repair. These are the runs that decided the settings, all at 8 threads of the layout tool.

Synthesis at 1.000 ns gave 51,366 cells with 6,196 registers and 20 macros, and met its own timing aim on its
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
===== ================================================ ========= ========= ======== ============ ==============

Trial 5 is the committed one. Its global route leaves 1,584 gcell edges over their adjusted capacity by 1,627
tracks in all, every one with free tracks, and detailed routing ends with no marker.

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

Worst path of each class
------------------------

Before is trial 1 at global routing (the layout tool's estimate). After is trial 5's routed database, timed by
``scripts/path_classes.tcl`` at SS on sign-off's own extraction without OCV, so it reads about 6 ps better than
sign-off's +8.0 ps at the worst path.

=================== ========== ========== ============================================================
class               before ps  after ps   worst endpoint after
=================== ========== ========== ============================================================
``alu_tag``         -17.6      +33.2      ``bank[0]`` entry 0 ready
``flush``, stores   -4.9       +32.7      ``bank[2]`` entry 6 valid
``oc_data``         -3.4       +14.7      pick row 30 issued
``dsp_data``        +4.5       +41.5      dispatch credit pulse
``rst_n``           +3.4       +88.8      register block read ready
spec tags out       +142       +197.0     ``spec_cancel[2]``
``iss_data`` out    +191       +113.6     ``iss_data[95]``
``axi_rst_n``       +757       +717.0     register block read ready
``s_axi`` in, out   +370, +782 +386, +807 read data register, ``s_axi_rdata[10]``
counters            +2.7       +19.8      ``count[63]`` (from ``axi_clk``)
pick loop, issue    -31.4      +26.2      ``u_issue.pipe[2].live2_q``
picker              .          +50.4      pick row 18 issued
entry banks         .          +70.8      ``bank[3]`` entry 10 woken
=================== ========== ========== ============================================================

Every class kept at least its share less its budget's shrink, and the crossings kept +19.8 ps (axi_clk into
``clk``) and +88.8 ps (``clk`` into axi_clk). The dots mark figures that the first trial's report did not break
out.

Threshold voltages
------------------

SLVT is used where repair puts it. On trial 1, after the tree, it was 13.3% of 59,002 cells, and by unit at
global routing 12.3% of the picker, 8.8% of the issue unit, 8 to 13% of the banks, 14.6% of dispatch and 27.7%
of the top-level and added cells (port buffers, tree and repair). The committed layout reads 16.34% of all cells
on its final database (``make grade-flow-check``), against the cap of 32%, so no cone had to be given a share of
the headroom by hand. Repair put most of the new SLVT into the picker, on the outcome and pick paths.

============== ====== ====== ======= ============
unit           cells  SLVT   share   of all SLVT
============== ====== ====== ======= ============
picker         19,849 3,100  15.6%   31.5%
top and added  10,285 3,203  31.1%   32.5%
issue          5,339  420    7.9%    4.3%
banks 0 to 3   18,286 2,342  12.8%   23.8%
dispatch       3,521  581    16.5%   5.9%
registers      1,570  187    11.9%   1.9%
payload, pred. 1,493  25     1.7%    0.3%
all            60,343 9,858  16.34%
============== ====== ====== ======= ============

Utilization and clocks
----------------------

At detailed placement the cells fill 50.3% of the L (7,761 of 15,433 um2, 59,160 cells), 40.6% of the north-west
quadrant, 59.0% of the north-east (the picker array) and 49.0% of the south-east. The tree reaches the ``clk``
registers at 238.7 ps on average at SS (223.0 to 253.4 ps), the port registers within 13.8 ps of their mean, and
the 40 macro clock pins at 201.5 to 244.8 ps; ``axi_clk`` arrives at 217.9 ps (``make grade-clock-report`` on the
routed database with its own extraction).
