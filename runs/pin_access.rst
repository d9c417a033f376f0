Pin access from the core top
============================

The abstract is what the core top's router sees of the block. Until now no router had been asked to reach the
block's pins through it. ``scripts/pin_access.tcl`` builds a top of the abstract's own: the block's abstract
8.64 um in from each side of a die 8.64 um larger all round (a common multiple of the kit's track pitches, rows
and sites, so that the pins stay on the top's tracks), and one ``BUFx2`` for each of the 782 signal pins,
2.16 um outside the L in front of its pin, as the neighbour's cell. It routes the 782 nets on M2 to M7 with the
global and detailed router and fails on a net without wire or on any marker that the router leaves. The run
has no neighbour's logic and no supply grid. ``make pin-access-liq``, ``make pin-access-liq_eco`` and
``make pin-access-liq_1ghz`` run it on each block's abstract as it stands, and ``make signoff`` runs all three
among our own checks.

Release 1.1's abstract
----------------------

On the frozen block's abstract as release 1.1 wrote it, the router connected every pin, but left 188 markers,
all shorts, on the 76 nets of the notch pins and none on the 706 pins of the outer edges::

    pin access: 108 markers at the notch_south edge's nets
    pin access: 80 markers at the notch_west edge's nets
    pin access: 782 pins, 0 nets without wire, 188 markers
    PIN ACCESS FAIL

    violation type: Short
        srcs: net:notch_28 inst:u_block
        bbox = (63.2640, 80.8210) - (63.2880, 80.9220) on Layer M5

The outer pins touch the edge of the L, so the top's wire meets them at the edge. The notch pins stand 0.096 um
inside the notch edges, because the notch was an obstruction in the block's own layout and metal that touched it
was a short there (``routing.rst``). The abstract blocks the whole L on every layer, so the last 0.096 um to
each notch pin, and the pin itself, lie under the blockage, and no wire can reach them without a short. The
three released abstracts were equal in this, so release 1.1's views of all three blocks hide the notch pins from
the top's router. The block's databases are not affected.

Channels in the abstract
------------------------

The abstract (``scripts/handoff.tcl``) now opens, on each notch pin's layer, a channel from the notch edge to
the pin. Three forms were routed on the frozen database:

============================================= ======== ==============================================
channel on the pin's layer                    markers  what the router or the search reported
============================================= ======== ==============================================
none (release 1.1)                            188      188 shorts, all at the notch pins
pin widened by the least spacing, 0.024 um,   230      152 shorts, 75 metal spacing, 3 end of line, at
plain blockage around it                               the channel sides and ends
pin widened by the wide-metal spacing,        not run  the search found other nets' wires on the
0.072 um, plain blockage around it                     neighbouring tracks inside two channels
pin widened by 0.024 um, walls of 0.072 um    0        every pin connected
with a design-rule width of 0.024 um
============================================= ======== ==============================================

The second form failed because the router takes a plain blockage for wide metal, whose spacing in the kit's
table is 0.072 um against 0.024 um for wires of the least width. The third form would have hidden metal that
is really there: the block's router put wires of other nets on the tracks next to some notch pins, at the least
spacing (``net41657`` beside ``spec_tag[24]``, ``net43825`` beside ``alu_tag[28]``). The form kept is a channel
as wide as the pin's track plus 0.024 um on each side and 0.024 um past the pin, inside walls 0.072 um thick
that are written as blockage with ``DESIGNRULEWIDTH 0.024``, so that the router keeps the spacing that the
block's real metal there asks. Beyond the walls the L stays plain blockage. The walls' rule is a claim about the
database, so the abstract step searches every routed wire, every supply wire and every cell at the channels,
and stops if another net's metal stands in a channel, if the pin's own net leaves the pin's track in it, if any
metal in the walls is wider than 0.024 um, or if a cell reaches the walls.

The first abstract of the late change with these channels stopped on eight wire pieces of other nets that only
touch a channel's edge, at exactly the least spacing from the pin (``eco_way_d[66]`` beside ``spec_cancel[1]``,
for one). The sum of a pin edge and the spacing came out a rounding step beyond the wire's edge, so shapes that
only touch are now allowed within 1e-6 um.

Result
------

The runs were made on the development build, whose three routed databases are those of release 1.1 (SHA-256
of ``12_finish.odb`` ``ea1a1219...``, ``9ebc7473...`` and ``f21229e9...``). With the channels, the three
abstracts are equal (SHA-256 ``f73ca29fca632...`` for ``liq``, ``liq_eco`` and ``liq_1ghz``), and on each of
them::

    pin access: 782 pins, 0 nets without wire, 0 markers
    PIN ACCESS PASS

The detailed router took about a second on each. For the frozen block and the grade, whose earlier views were at
hand, the timing models, netlists, constraints and GDS that the same ``make handoff`` wrote are byte for byte
those of before, and the SPEF differ only in their date line. Both drop-in checks pass on the new abstracts
(``make handoff-check``, ``make handoff-check-grade``), whose reader now takes a layer statement with a rule.

Faults
------

Two faults in ``signoff/liq.toml`` show both parts failing, and pass in the faults group (9 of 9):

- ``plain_walls`` takes the design-rule width off the walls of the frozen abstract (``tests/faults/damage.py``).
  The router then keeps the wide-metal spacing from the walls: 230 markers, ``PIN ACCESS FAIL``.
- ``channel_metal`` puts, in the routed frozen database, a wire of another net into the channel of
  ``alu_tag[0]``, a 0.06 um wide wire into its walls, a piece of ``alu_tag[3]`` beside its pin's track and a tap
  cell over the walls (``tests/faults/channel_metal.tcl``). The abstract step stops on all four:
  ``abstract: 4 shapes at the notch pin channels``.

Not covered
-----------

The top here has none of the integer scheduler's cells, wires or supply grid, so crowding at the inner corner and
the top's own DRC near the channels are still to be seen in the core top. The router's markers are its own
view of the kit's rules, not a DRC run on a merged GDS. The channels' search reads metal layers and cells; it does
not look at via cut layers, since the channels open metal only.
