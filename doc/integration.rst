Integration notes
=================

These notes are for placing ``lrf_unit`` on the die, eight times. The ports and
their behaviour are defined in *Omeyocan-LRF interface*, and the floorplan and
clocking in *Omeyocan-LRF specification*. Release 1.3 is release 1.2's unit
with one change made in metal (*Release 1.3 views* below), so every figure
below comes from ``make signoff`` on a clean checkout of commit 72dc551,
release 1.2 (*Sign-off from a clean checkout*, in the run records), unless it
names another run. The
SRAMs have a typical view only, so each figure marked *estimate* rests on it.

Views
-----

``make handoff`` builds both levels and gathers their hand-off views from the
finished layouts into ``build/handoff/lrf_tile/`` and
``build/handoff/lrf_unit/``. The views are built, not committed.

================== ======================================================
file               content
================== ======================================================
NAME.gds           layout; the unit's holds the tiles' layout merged in,
                   and the SRAMs as empty cells named by their LEF
NAME.lef           abstract; the unit's signal pins are on M4 to M6, its
                   supply pins on M9, and its obstructions cover M1 to
                   M9; the tile's supply pins are on M6
NAME.v             finished netlist as routed, with the scan chains; its
                   hold cells include the kit's delay cells HB1xp67 to
                   HB4xp67
NAME_ss.lib        timing view at SS, 0.63 V, 100 C
NAME_ff.lib        timing view at FF
NAME_ss.spef       parasitics for SS
NAME_ff.spef       parasitics for FF (ASAP7 has one set of extraction
                   rules, so the two files are the same)
NAME_func.sdc      constraints of the functional mode, written out whole
NAME_shift.sdc     constraints of the scan shift mode, written out whole
manifest.txt       each file, the stage that wrote it, the commit and the
                   start of its SHA-256
================== ======================================================

Each timing view is written in a session with one corner loaded, from
constraints without the ports' driving cells, so no view takes another
corner's delays and no arc counts a driver twice. The tile's Liberty view was
held against flat timing: the unit is timed once with the tiles as that view
(sign-off) and once with their routed netlists and SPEF (the flat timing
check). Flat, the unit's worst setup at SS is +33.0 ps and its worst hold at
FF +5.0 ps, at ``pt_in`` into a tile's pass-through register. Flat timing
read those paths up to 7 ps worse than the view, so the unit repairs hold at
``pt_in`` and ``scan_in`` for data 10 ps earlier than their budget. Paths
inside the SRAMs are estimates.

Release 1.3 views
-----------------

Release 1.3 adds the error causes to the export record (*Omeyocan-LRF
interface*, section Error causes) by a metal-only ECO on release 1.2's unit.
Take the unit's GDS, LEF, netlist, Liberty, SPEF and SDC from
``build/handoff/lrf_unit/``, which ``make handoff`` fills from the ECO's
layout (stage ``eco`` in its manifest), and the tile's from
``build/handoff/lrf_tile/``. The tile is release 1.2's, byte for byte, in all
sixteen places. The unit's outline, pins, pin order, cells, placement, clock
tree and supply grid are 1.2's, and its base layers and M5 to M9 with V4 to
V9 are unchanged, so a die built for 1.2 takes 1.3 with new masks for M1 to
M4 and V1 to V3 only. The four bits that were tied low now come from
registers, and their timing is in the 1.3 views.

The figures of the unit after the ECO, from ``make signoff`` on a clean
checkout of 1d3efde (*Release 1.3: error causes in metal*, in the run
records):

=================================== ===============================
figure                              release 1.3
=================================== ===============================
worst setup at SS, sign-off         +27.9 ps (1.2: +29.7 ps)
worst hold at FF, sign-off          +7.9 ps (1.2: +7.5 ps)
flat timing, setup at SS            +32.6 ps
flat timing, hold at FF             +5.0 ps
unit power, sustained workload, TT  221.89 mW (estimate)
static drop, tile and top together  1.55% of 3%
insertion delay, die area, pins     as at 1.2
=================================== ===============================

``exp_data[127:124]`` now come from registers through a spare inverter and
buffer each, so the port budget of ``exp_data`` (380 ps outside the unit)
holds for them as for the other bits.

Outline and layers
------------------

The unit is 583.686 x 189.0 um (110,316.7 um²), with the clock and the
streams on the west edge. Signals use M1 to M7 over the whole outline, and
the unit's supply straps cover it on M8 and M9, so every layer over the unit
is reserved and no chip wire may cross it. No keep-out around it is needed
beyond the pins' own spacing: the pins stand on the outline's edge.

=========================== ====== ========= ==========================
ports                       edge   layer     count
=========================== ====== ========= ==========================
``clk``, ``rst_n``          west   M4        1 each
``scan_en``                 west   M4        1
``frame_error``             west   M4        1
``imp_*``, ``exp_*``        west   M4        132 and 131
``pt_in``                   west   M6        264
``pt_out``                  east   M4        264, ``[263:132]`` at the
                                             north row, ``[131:0]`` at
                                             the south row
``scan_in``, ``scan_out``   north  M5        48 each, tiles of the north
                                             row
                            south  M5        48 each, tiles of the south
                                             row
                            west   M4        6 each, the top's chains
VDD, VSS                    over   M9        straps across the unit
=========================== ====== ========= ==========================

Clock
-----

Port budgets count from the mean clock arrival at the unit's registers, not
from the ``clk`` pin, so the chip must deliver ``clk`` early by the unit's
insertion delay. Sign-off reads that mean as:

====== ========================================
corner mean clock arrival at the unit's registers
====== ========================================
SS     404 ps
TT     315 ps
FF     266 ps
====== ========================================

The port registers lie within 10.0 ps of the mean at SS, against 47 ps. The
tiles hang on one tap per column and are balanced through their own 146 ps
(SS) of insertion delay; the flow's clock-tree stage put the tiles'
registers within 1.1 ps of the top's at SS and 2.4 ps at FF, on estimated
wires. The tree is described in *Unit clock tree and hold repair* and
*Hold buffer recovery*.

Port budgets
------------

================= ======== =============== =============== =========================================
ports             dir      budget, func    budget, shift   behind the port inside the unit
================= ======== =============== =============== =========================================
``imp_valid``,    in       470 ps          5,000 ps        logic into the front end's registers:
``imp_type``,                                              ``word_data``, ``word_cell``,
``imp_data``                                               ``frame_error``, ``atom_count``, and the
                                                           word clock gate's enable
``imp_ready``     out      470 ps          5,000 ps        ``u_front_end.ready`` and ``reset_n``,
                                                           through an AND gate
``exp_ready``     in       380 ps          5,000 ps        logic into ``u_export`` and the front
                                                           end's counters
``exp_valid``,    out      380 ps          5,000 ps        ``u_export`` entries through the read
``exp_last``,                                              pointer's multiplexer
``exp_data``
``pt_in``         in       425 ps          5,000 ps        the pass-through registers
                                                           of column 0's tiles
``pt_out``        out      425 ps          5,000 ps        an output buffer behind the pass-through
                                                           registers of column 7's tiles
``rst_n``         in       470 ps          5,000 ps        the register ``reset_n``
``frame_error``   out      470 ps          5,000 ps        ``u_front_end.frame_error``
``scan_in``,      in, out  470 ps          5,000 ps        the first and last flop of each chain
``scan_out``
================= ======== =============== =============== =========================================

A budget is the time outside the unit, from the clock's mean arrival, for
both the earliest (0 ps) and the latest arrival. Shift runs at 10 ns, and
every port gets half of it.

Reset
-----

``rst_n`` is synchronous and must be held low for at least 16 cycles.
``imp_ready`` rises at most 300 cycles after ``rst_n`` is sampled high, after
the clear walk of the force banks. Configuration is kept across a reset, but
is undefined after power-up and must be loaded before the first frame.

Latencies
---------

``pt_out`` follows ``pt_in`` by exactly 8 cycles (``TILES/2``), in reset too,
and needs nothing from the unit beyond ``clk``. A pair entering a tile leaves
its partial force 18 cycles later. Both are frozen with the RTL and held by
the latency check in every ``make signoff``.

Scan
----

``scan_en`` is 0 in functional mode and 1 in shift mode, and shift runs at
100 MHz. There are 102 chains: six in each tile, of 685 (16 chains) or 686
(80 chains) flops, and the top's six, of 578 or 579, with the spare flops
among them. Each level's chains
follow its clock tree, so a chain's flops are not in the order of their
places. Chain k of tile t runs
from ``scan_in[6t + k]`` to ``scan_out[6t + k]``, tile t as the interface
numbers them, and the top's are bits 96 to 101. The ASAP7 scan flops have an inverting output, so a chain of odd
length inverts the data. The scan shift check shifts random bits through
all 102 chains of the finished netlists.

Spare cells and metal-only ECO
------------------------------

Both levels hold groups of spare cells in their base layers, so that a late
change of function can be made in metal alone. A group holds an INVx1,
NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2, XNOR2x2 and AO21x1, a scan flop
(SDFHx1), a TIELO and a TIEHI, three BUFx2 and the delay cells HB1xp67 to
HB4xp67, all LVT and named ``spare_gNN_ROLE``. Their inputs are tied low and
their outputs are unloaded; the spare flops are stitched into the scan chains
on the free-running clock. Each tile holds 15 groups (270 spares, every cell
within 18.6 um of a group), and the top of the unit 31 groups (558 spares,
within 33.2 um) in the west block and the spine. The strips beyond the tile rows
to the north, south and east hold only the buffers of the ports and of the
tiles' scan pins, and have no groups.

.. image:: images/lrf_tile_spares.png
   :width: 40%

.. image:: images/lrf_unit_spares.png
   :width: 100%

A change is made with ``make metal-eco``, from the finished level and a
netlist synthesized from the changed RTL. It maps the changed logic onto the
nearest free spares, rewires them, adds spare delay cells where a changed end
misses hold, routes the touched nets alone on M2 to M4 with every other wire
held, and writes the ECO's database, GDS, netlist, parasitics and views. No
cell moves, and the clock tree, the pins and the supply grid are kept. Each
ECO is signed off through a configuration of its own with a ``[frozen]``
table on the base layout. A tile ECO is also signed off from the unit, whose
layout is then unchanged. *Spare cells and the metal-only ECO* in the run
records gives the trials.

Release 1.3's change used 40 of the top's 558 spares: eight flops, 28 gates
and buffers, and four delay cells, all in the west block. 518 are left at
the top and all 270 in each tile. The spare flops left near the front end
are few, since each group has one.

.. image:: images/lrf_unit_eco.png
   :width: 60%

The picture shows the west 160 um of the unit after the change (``make
doc/images/lrf_unit_eco.png``), with the spares it used in green and those
left in red, over the cells in grey, the SRAMs and the first tile column.

Power
-----

The supplies VDD and VSS are pins on the unit's M9 straps, 2 um wide and
12.5 um apart, over M8 straps 2 um wide and 10.8 um apart. Sign-off feeds
them at points on the M9 straps under 16 um pads, 50 um apart along each
strap, 240 points for VDD and 220 for VSS, which is how the die's bump array
is modelled. A bump pattern with fewer feed points than this needs the
analysis again.

=================================== =============================
figure                              value
=================================== =============================
unit power, sustained workload, TT  221.9 mW (estimate)
of which the sixteen tiles          176.1 mW (11.01 mW each)
of which the six SRAMs              30.8 mW, their Liberty power and
                                    the specification's 12.4 mW
static drop at the top, VDD / VSS   1.18% / 1.15% of its 2.0%
static drop in a tile               0.37% of its 1.0%
together, worst rail                1.55% of 3%
=================================== =============================
