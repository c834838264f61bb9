Metal-only ECO routing
======================

A functional change after release is to be made by rewiring cells that already
sit in the finished layout, with every other wire, the clock tree's wiring,
the supply grid, every cell and all fill left exactly as they are. The stage
that decides the edits writes the edited layout as DEF, with the wires of the
touched nets destroyed, and a list of those nets. ``make eco-route`` routes
them and ``make eco-db`` turns the result into a database.

How it works
------------

The router moves routed neighbours, clock trunks included, to make way for
new wires, and treats wires marked FIXED as a reason to stall. A stock ECO
round also removes the fillers and legalizes the cells again. Neither may
happen here, so the stage routes in a scratch design instead:

- The scratch design is read from ``ECO_DEF_IN``. Every net that is not
  listed is made special, with each of its wire and via shapes as a special
  wire, so the router sees it as an obstacle only.
- The touched nets are routed globally and in detail, with the level's
  ECO routing layers (M2 to M4 since the trials of release 1.2; M2 to M6
  in the trial below) and layer adjustment.
- Only the touched nets' statements are taken from the router's DEF, into a
  copy of ``ECO_DEF_IN``. The copy is then compared with the input: every
  line outside the sections, every component, pin, special net and via, and
  every other net's connections and wiring must be unchanged, and each
  touched net must keep its pins and have wiring.
- ``eco-db`` reads the result with the level's LEFs and Liberty, runs the
  router's rule check and the metal trace on the whole layout, where every
  net is a plain net again, and writes the database. That database is
  written out as DEF once more and must hold the same nets and wiring.

The stage fails on a router marker, a wiring fault, overflow, a route that
stops, an unrouted touched net or any difference in the held parts. The
files of one ECO lie beside ``ECO_DEF_OUT``.

    make LEVEL=lrf_tile eco-route ECO_DEF_IN=edited.def ECO_NETS=touched.txt ECO_DEF_OUT=eco.def
    make LEVEL=lrf_tile eco-gds ECO_DEF_OUT=eco.def

Trial on the tile
-----------------

The layout is a copy of the tile's ``6_final.odb`` and ``6_final.def`` of
release 1.1 (14,818 cells, 75,313 components with fill and taps, 16,432
nets). ``make check-eco`` edits it twice with
``tests/cases/eco_route/edit.tcl`` and routes both copies. No unconnected
input pin was found in the tile, so the short edit connects an input to one
of the 21 unloaded outputs (a full adder's ``CON``) instead.

- short: ``_14952_/A`` to ``_00177_`` (5.4 um), ``_14961_/A`` to
  ``_00420_`` (5.8 um) and ``_15130_/A2`` onto the unloaded ``_04856_``
  (5.6 um), which touches six nets.
- long: ``_14952_/A`` onto the unloaded ``_07820_``, whose driver is
  45.2 um away, which touches two nets.

=========================== ================= ====================
figure                      short             long
=========================== ================= ====================
nets touched, routed        6, 6              2, 2
new wire                    27.14 um          47.69 um
on M2, M3                   1.31, 2.12 um     0, 0.23 um
on M4, M5, M6               9.59, 13.07,      2.38, 29.23,
                            1.06 um           15.84 um
vias (V1 to V5)             17, 20, 14, 12, 3 2, 4, 4, 2, 2
router markers              0                 0
wiring faults, touched nets 0                 0
rule check, whole layout    0                 0
wiring faults, whole layout 0                 0
detailed route              1.2 to 1.5 s      1.2 to 1.5 s
eco_route.tcl in all        3.7 to 5.0 s      3.8 to 4.9 s
=========================== ================= ====================

Times vary with the load on the machine, and ``make eco-route`` with the
database and its check takes about 7 s. The new wiring climbs to M4 and M5
because the lower tracks around the edited cells are taken by held wires.
The six nets had 11.8 um on M2 to M4 before the edit, for other pins.

In both results the comparison with the edited input passed with 333 clock
nets, 16,093 (short) and 16,097 (long) signal nets, 75,313 components, 508
pins and both supply nets unchanged, and the DEF read back from each
database was identical to the result byte for byte. Compared with the
original 1.1 DEF, only the touched nets differ, in their pins. The rule
check's stricter reading (*Tools*, Layout) found 1,236 staggered
line ends and 110 tight cuts, as on the original layout.

The short result streamed to GDS from its own folder by ``make eco-gds``
in 4.4 s. Against a GDS streamed from the original DEF, only M2 to M6 and
V2 to V5 changed, and each via layer changed by exactly the via count of
the DEF (V1 0, V2 +4, V3 +10, V4 +12, V5 +3), so no via was lost.

With a scratch copy of the edit that moved 16 pins, 32 nets were routed
with 206.1 um of new wire, no marker and everything else unchanged, in
4.6 s.

Checks of the checks
--------------------

``make check-eco-faults`` damages the short edit's input and result in 14
ways (*Inputs of the ECO routing checks*), and each failed with its own
message, for example::

    caught clock_wire: FAIL held layout: NETS: 1 held nets changed, such as _04101_
    caught supply: FAIL held layout: SPECIALNETS: 1 changed or removed, 0 added, such as VDD
    caught db_short: FLOW-ERROR: 6 design rule violations (see .../db_short_db_drc.rpt), 1 wiring faults in .../db_short.def
    caught pin_short: FLOW-ERROR: 1 router violations, see .../pin_short_routed_route_drc.rpt

Limits and what was not checked
-------------------------------

- The router sees held nets as plain obstacles, so the clock tree's rule
  (double spacing) is not kept against new wires, and the rule check does
  not judge it either. The 1.1 tile already has signal metal 18 nm from
  clock nets on M2 and M3. The new wires in both trials stayed at least
  168 nm from every clock net that has the rule.
- Timing, parasitics and antennas of the result were not checked. The kit
  has no antenna rules.
- Nets are only rerouted whole. A touched net loses all of its wire, so a
  long net that gains one pin is routed again over its whole length.
- Timing and power reports, views and sign-off were not run on the result.

Kept wiring
-----------

Since release 1.3 a touched net keeps its old wiring where it can, so an
ECO that taps a long net leaves the upper layers of that net alone. The
apply step sorts the touched nets with ``ECO_KEEP_WIRING = 1`` (the
default):

- A new net, or one whose pins can't be traced on its wire, is routed whole
  as before.
- A net that loses pins is trimmed (``eco_def.py trim``). Each path of its
  wire is a piece, and from each lost pin the pieces are taken away while
  the point reached is a dead end, so the walk stops at a junction or at a
  pin that stays. A net whose wire still crosses a lost pin, falls apart, or
  leaves a staying pin without metal is routed whole instead.
- The new pins of a kept net are joined to it. In the scratch design each
  one goes on a net of its own with a block pin in place of the nearest
  segment of the old wire on M2 to M4 (0.3 um or longer), the rest of the
  old wire is held, and the layers above M4 are blocked 1 um round each join
  because the router otherwise climbs to M5 and M6 to reach a block pin. The
  splice adds the join's paths to the net, less the metal that only repeats
  the block pin.

The router's markers between held wires and the blocked layers, or between a
join and its own net or the held wires round its block pin, are counted but
not held against the route, since only the scratch design cuts the segment
out of its net. The database's rule check and metal trace then judge the
whole layout as before. The comparison refuses a kept net whose old paths
are not all in the result, and the held layers are no longer foretold: each
round compares its DEF with the base and lists the layers on which no path
changed (``eco_def.py layers``).

``make check-eco`` routes a third copy of the short edit, with the wires of
the two nets that only gain a pin kept, and ``make check-eco-faults`` shows
the two new refusals. The run on release 1.3's causes change is in
*Hold padding and kept wiring on the error causes ECO*.
