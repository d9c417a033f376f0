Power grid pitches
==================

The first layouts dropped 4.49% on VDD and 5.15% on VSS at sign-off, worst at the payload macros, against the
limit of 2%. The first layout that routed clean (commit ``30575d2``, grid unchanged) read 3.73% and 5.45% at
sign-off, 26.1 and 38.1 mV at a payload macro, while its worst cells read 12.6 and 8.3 mV.

Sign-off takes about half an hour for its power and IR checks, so the grid was sized with the layout tool's own
static analysis instead, on the placed database of that layout. For each variant the grid was ripped up and
built again with the flow's commands, and both nets were analyzed with every M9 shape as a source, which is how
sign-off feeds the block. The powers are the tool's own estimate at the slow corner with default activity
(190 mW in all), so the figures are higher than sign-off's (by about 2 for the macros and 3 for the cells) and
serve only to compare the variants.

=================================================================== ========= ========= ========= =========
variant (pitches in um)                                             VDD macro VDD cells VSS macro VSS cells
                                                                    mV        mV        mV        mV
=================================================================== ========= ========= ========= =========
A: first layouts: M7 (0.544 um), M8, M9 10.8; payload M5 to M7       53.6      38.0      63.2      30.0
4.32, predictor 6.48
B: A with payload M5 2.16, predictor M5 3.24                         37.9      38.0      39.4      30.0
C: A with M7 5.4                                                     53.7      14.7      63.2      14.2
D: A with M7 5.4, payload M5 1.08 and M6, M7 2.16, predictor M5      16.5      14.9      15.0      14.2
1.62 and M6, M7 3.24
E: D with M8 and M9 5.4                                              13.3      13.3      11.1      13.6
F: A with M8 and M9 5.4, payload M5 1.08, predictor M5 1.62          36.3      36.4      22.6      29.0
G: F with M7 straps of 0.288 um at 5.4                               18.0      14.7      19.2      14.5
=================================================================== ========= ========= ========= =========

The drop splits into two parts. The cells' part comes from the M1 and M2 rails between the M7 straps and follows
the M7 pitch. At 10.8 um the worst cells are in the channel between the payload columns of pipes 0 and 1, whose
short rails are joined to few straps. The macros' part comes from the M5 straps that meet the macros' M4 pins
and from the M6 and M7 straps above them.

Variant E cut the worst drop by three quarters, but it costs routing room: its M7 straps took 20% of M7 over
the core and half of it over the payload group, and its M6 straps 27% of M6 there. A full layout with it
(``build/flow7``, not committed) left 17,865 overflow at global routing, almost all of it vertical in the bank
strip of the south-east quadrant and at the inner corner, and 531 markers after detailed routing.

Variant G keeps the M7 share of the first layouts by halving the straps' width with their pitch, leaves M6
and M7 over the macros as they were, and takes M8 and M9, which carry no signals, to the same pitch. Scaled by
the factors above it would read about 1.3% on VDD and 1.7% on VSS at sign-off. The full pass (commit
``9ba4d9b``) measured 1.21% (8.5 mV) on VDD and 1.63% (11.4 mV) on VSS, both at a payload macro, and routed with
no router violation.
