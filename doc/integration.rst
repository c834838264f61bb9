Integration notes
=================

These notes are for placing ``lrf_unit`` on the die, eight times. The ports and
their behaviour are defined in *Omeyocan-LRF interface*, and the floorplan and
clocking in *Omeyocan-LRF specification*, sections Floorplan and Clocks, modes
and test. Every figure below is release
3.1's, from ``make signoff`` on a clean checkout of commit 7db08ba
(*Sign-off from a clean checkout*, in the run records), unless it names
another run. The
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
check). Flat, the unit's worst setup at SS is +10.0 ps, from ``imp_type``
into the front end, and its worst hold at FF +7.3 ps, inside a tile. Flat timing read port paths up to 7 ps worse
than the view, and it counts the budgets from the mean of every register,
the tiles' included, so the unit repairs hold at ``pt_in`` and ``scan_in``
for data 10 ps earlier than their budget, and at ``imp_*``, ``rst_n`` and
``exp_ready`` 15 ps earlier. Paths inside the SRAMs are estimates.

Release 3.1 against 3.0
-----------------------

Release 3.1 is a drop-in replacement for 3.0. The unit's LEF is 3.0's byte
for byte, so the outline, every pin, the layers and the obstructions stay.
The tile is 3.0's, byte for byte. What changes for the integrator:

- The mean clock arrival at the unit's registers, which the chip delivers
  early, moves by 2.0, 1.3 and 0.7 ps at SS, TT and FF, within the 5 ps
  that a chip built for 3.0 allows for its port budgets.
- The six SRAMs are clocked only in the cycles that access them, through a
  clock gate in each wrapper. Read data is used only in the cycle after a
  read, as before, and the function, latencies and every cycle at the ports
  are unchanged.
- The unit draws 192.4 mW at TT on the sustained workload against 196.3 mW
  (estimate), 11.40 pJ a pair interaction against 11.63 pJ. The saving
  rests on the SRAMs' typical-only views, which charge every clock edge.
- Take the 3.1 GDS, Liberty, SPEF, netlist and SDC of the unit from
  ``build/handoff/``. The tile's views are 3.0's.

=================================== =============== ===============
figure                              3.0             3.1
=================================== =============== ===============
mean clock arrival, SS / TT / FF    410.5 / 317.7 / 412.5 / 319.0 /
                                    265.3 ps        266.0 ps
port registers from the mean, SS    34.3 ps         35.6 ps
worst setup at SS, sign-off         +17.5 ps        +26.9 ps
worst hold at FF, sign-off          +5.6 ps         +8.2 ps
flat timing, setup at SS            +10.0 ps        +21.2 ps
flat timing, hold at FF             +7.3 ps         +7.3 ps
unit power, sustained workload, TT  196.3 mW        192.4 mW
                                    (estimate)      (estimate)
SRAMs' Liberty power                19.38 mW        15.50 mW
static drop, tile and top together  1.65% of 3%     1.68% of 3%
=================================== =============== ===============

Release 3.0 against 2.1
-----------------------

Release 3.0 is built anew at the same period in a smaller outline. For the
integrator, the outline, the pin positions, the power and the timing views
change:

- The unit is 576.936 x 186.840 um (107,794.7 um²) against 583.686 x
  189.0 um (110,316.7 um²). The pin order, edges and layers, the supply
  layers, the port budgets and the latencies are those of 2.1, but each pin
  moves with the tiles and the outline (table below), so a die built for 2.1
  needs its floorplan and its wiring to the unit redone. Every mask
  changes.
- The unit draws 196.3 mW at TT on the sustained workload against 204.7 mW
  (estimate), 11.63 pJ a pair interaction against 12.13 pJ. The sign-off
  power run has no cell delays, so glitch power is not in these figures. In
  a run with delays the tile draws 11.07 mW against 2.1's 11.70 mW
  (*Glitch power of release 3.0's merged stages*).
- Take the 3.0 LEF, GDS, Liberty, SPEF, netlist and SDC of both levels from
  ``build/handoff/``. The unit's insertion delay is 7 ps shorter.

=================================== =============== ===============
figure                              2.1             3.0
=================================== =============== ===============
outline                             583.686 x       576.936 x
                                    189.0 um        186.840 um
worst setup at SS, sign-off         +27.0 ps        +17.5 ps
worst hold at FF, sign-off          +8.1 ps         +5.6 ps
flat timing, setup at SS            +17.4 ps        +10.0 ps
flat timing, hold at FF             +7.1 ps         +7.3 ps
unit power, sustained workload, TT  204.7 mW        196.3 mW
                                    (estimate)      (estimate)
static drop, tile and top together  1.84% of 3%     1.65% of 3%
=================================== =============== ===============

Pins keep the rules that placed them in 2.1. On the west edge ``clk``,
``rst_n`` and ``scan_en`` stand within 2 um of the edge's middle, with the
import port above them and the export port below. ``pt_in`` and ``pt_out``
stand at the heights of the pass-through pins of the first and last tile of
their row, and the scan ports right outside each tile's own scan pins, so
they follow the tiles' new column pitch of 60.912 um (2.1: 61.776 um) and
row heights. The LEF of ``make handoff`` gives every pin's place.

Outline and layers
------------------

The unit is 576.936 x 186.840 um (107,794.7 um²), with the clock and the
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
SS     412.5 ps
TT     319.0 ps
FF     266.0 ps
====== ========================================

The port registers lie within 35.6 ps of the mean, against 44.65 ps. The
front end's frame registers that capture from ``imp_*`` are clocked behind
a buffer after their leaf, sized to put them about 34 ps after the mean at
SS. The SRAMs are clocked through their clock gates 16 to 26 ps ahead of
the flops' mean at FF. The tiles hang on one tap per
column and are balanced through their own insertion delay, within 15 ps of
the top's registers at the flow's clock-tree stage, on estimated wires. The tree is described in *Unit clock tree and hold repair* and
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

``rst_n`` is synchronous and must be held low for at least 16 cycles of mode
``func``.
``imp_ready`` rises at most 300 cycles after ``rst_n`` is sampled high, after
the clear walk of the force banks. Configuration is kept across a reset, but
is undefined after power-up and must be loaded before the first frame.

Latencies
---------

``pt_out`` follows ``pt_in`` by exactly 8 cycles (``TILES/2``) in every cycle
of mode ``func``, reset included, and needs nothing from the unit beyond
``clk``. A pair entering a tile leaves its partial force 18 cycles later. Both
are frozen with the RTL and held by the latency check in every
``make signoff``.

Scan
----

``scan_en`` is 0 in functional mode and 1 in shift mode, and shift runs at
100 MHz. There are 102 chains: six in each tile, of 660 (80 chains) or 659
(16 chains) flops, and the top's six, of 579 to 581, with the spare flops
among them. Each level's chains
follow its clock tree, so a chain's flops are not in the order of their
places. Chain k of tile t runs
from ``scan_in[6t + k]`` to ``scan_out[6t + k]``, tile t as the interface
numbers them, and the top's are bits 96 to 101. The ASAP7 scan flops have an inverting output, so a chain of odd
length inverts the data. The scan shift check shifts random bits through
all 102 chains of the finished netlists, and the scan reset check shifts
every chain, resets the unit for 16 cycles and runs five frames.

Spare cells and metal-only ECO
------------------------------

Both levels hold groups of spare cells in their base layers, so that a late
change of function can be made in metal alone. A group holds an INVx1,
NAND2x1, NOR2x1, AND2x2, OR2x2, XOR2x2, XNOR2x2 and AO21x1, a scan flop
(SDFHx1), a TIELO and a TIEHI, three BUFx2 and the delay cells HB1xp67 to
HB4xp67, all LVT and named ``spare_gNN_ROLE``. Their inputs are tied low and
their outputs are unloaded; the spare flops are stitched into the scan chains
on the free-running clock. Each tile holds 12 groups (216 spares, 1.45% of
its cells, every cell within 17.7 um of a group). The top holds 26 such
groups in the west block and the spine, 18 strip groups of an inverter, a
buffer and the ties in the strips beyond the tile rows, and 7 groups of a
flop and its tie near the front end: 554 spares, 2.72% of its cells, every
cell of the west block and the spine within 35.9 um of a complete group and
every strip cell within 30.3 um of a strip group. Ten spare flops lie
within 40 um of the front end's centre, enough for a change of eight
registers there.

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
unit power, sustained workload, TT  192.4 mW (estimate)
of which the sixteen tiles          148.7 mW (9.29 mW each)
of which the six SRAMs              27.9 mW, their Liberty power and
                                    the specification's 12.4 mW
static drop at the top, worst rail  1.21% of its 2.0%
static drop in a tile               0.47% of its 1.0%
together, worst rail                1.68% of 3%
=================================== =============================
