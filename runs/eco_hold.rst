Hold padding and kept wiring on the error causes ECO
====================================================

Release 1.3 drives the error causes onto bits 127 to 124 of the export
record. In the synthesized netlist of the changed RTL that is eight new
registers in the front end (four cause strobes and the four cause bits) and
four output ports that were tied low. We carried the change out as a
metal-only ECO on release 1.2's finished unit, and changed two parts of the
stage on the way: the hold step now pads output ports and clock gate enables
too, and a touched net keeps its old wiring where it can.

All runs below are ``make LEVEL=lrf_unit THREADS=4 metal-eco`` with
``ECO_BASE_DIR=build/base/lrf_unit`` and the copied netlist as ``ECO_NEW``,
on the files of a85352c, once with ``ECO_KEEP_WIRING=0`` (whole nets, as in
release 1.2) and once with the new default. Two runs of the default gave the
same DEF byte for byte; times are of the same 15-core machine with other work
on it.

The patch
---------

The patch found 4 changed ends (``exp_data[127:124]``) and 8 new registers,
and failed at the unit's bound of 40 um::

    FAIL eco patch: no free flop spare within 40 um of (12.79, 74.34) um for new
    register u_front_end.error_causes[0]$_DFF_P_; the nearest, spare_g19_flop,
    is 42.96 um away

The front end sits at the west edge, and its nearest groups each have one
flop. At 45, 55 and 70 um the next register failed in the same way, so we
ran the stage with ``ECO_REACH_lrf_unit=75`` on the command line. The
project's bound is unchanged.

================================= ==============================================
figure                            value
================================= ==============================================
spares used                       8 flops, 7 and2, 5 inv, 3 nor2, 3 ao21, 2 nand2,
                                  4 buffers for the ports, 2 HB4 for hold
farthest spare                    72.92 um (``spare_g22_flop`` for
                                  ``error_causes[3]``)
touched nets                      53 in the first round, 55 with the delay cells,
                                  and the four old port nets removed
self-check of the patch           8,659 ends equal on 2,048 fresh patterns
================================= ==============================================

Hold
----

The hold step now takes three kinds of end on a touched net: a register's D,
an input of a clock gate other than its clock, and an output port, which
gets its delay cell between its net and the port. The last round takes no
more cells and stops on any end that still misses, by name. Before, the loop
failed ahead of the third round, so only one round of cells was ever timed.

The step read the final parasitics before and after the budgets. On this
ECO's layout the second read changed no slack (ports, spare flops and the
worst setup and hold all equal to a millionth of a picosecond), while a read
after the budgets alone moved the port slacks by 2.7 ps and the worst setup
by 10 ps. It now reads them once, before the budgets, which count from the
routed clock arrival.

The first round padded the D pins of two new strobe registers
(``cause_first`` and ``cause_other``), and the second round needed
nothing::

    ECO hold: spare_g28_flop/D (register) at -19.8 ps, spare_g28_hb4 1.6 um away
    ECO hold: spare_g27_flop/D (register) at -22.9 ps, spare_g27_hb4 1.6 um away
    ECO hold: 0 delay cells added, margin 9 ps

Each changed port is driven through a spare inverter and a spare buffer
placed up to 43 um away, and none missed the routed margin of 9 ps:

=============== ============== ============== ============== ==============
port            hold at FF,    hold at FF,    setup at SS,   setup at SS,
                whole nets     kept wiring    whole nets     kept wiring
=============== ============== ============== ============== ==============
exp_data[124]   +92.8 ps       +92.7 ps       +260.3 ps      +259.8 ps
exp_data[125]   +59.9 ps       +59.9 ps       +330.2 ps      +330.5 ps
exp_data[126]   +109.4 ps      +113.1 ps      +228.4 ps      +219.6 ps
exp_data[127]   +87.7 ps       +92.4 ps       +276.5 ps      +266.7 ps
=============== ============== ============== ============== ==============

These are the flow's own timing of the ECO (``6_final_eco_paths.txt``). The
sign-off command's slack check on the kept-wiring result passed 36 of 36
items with +27.5 ps of setup and +6.9 ps of hold, the worst hold at
``spare_g29_flop`` (``cause_atom``) from ``imp_valid``; no changed port was
among the five worst hold ends. ``make check-eco-hold-faults`` shows the
padding of a port, two clock gate enables and a D on the finished tile, with
a hold uncertainty of 120 ps, and the refusal of the same ends in the last
round.

Kept wiring
-----------

*Metal-only ECO routing* describes how a net keeps its wire: the branches to
pins it lost are trimmed, and its new pins are joined to the old wire on M2
to M4. On this change 19 nets only gained pins and ten spare ties lost them.

=========================================== ==================== ====================
figure                                      whole nets           kept wiring
=========================================== ==================== ====================
nets routed whole, kept (trimmed)           55, 0                26, 29 (10)
new wire                                    2,055.6 um           1,514.1 um
layers changed                              M1 to M6, V1 to V5   M1 to M4, V1 to V3
layers held                                 V0, V6 and above     V0, V4 and above
router markers counted                      0                    0 (22,087 left to
                                                                 the layout check)
rule check and metal trace, whole layout    0 and 0              0 and 0
detailed route, route step (last round)     3.5 s, 14.9 s        8.2 to 9.4 s, 17.8
                                                                 to 20.8 s
whole stage, two rounds                     113 s                125 to 128 s
worst setup at SS, hold at FF (flow)        +24.4, +8.8 ps       +24.3, +8.8 ps
the ECO's own ends, hold and setup (flow)   +13.1, +46.7 ps      +11.6, +48.4 ps
sign-off, frozen layers                     not run              PASS, 18 of 18
=========================================== ==================== ====================

The base unit reads +24.7 ps and +8.9 ps on the same reports. Before the
trim, the ten ties were routed whole, and ``spare_g29_tie``, whose trunk
between its group's two rows runs on M5, alone kept V4 and M5 in the changed
list. Trimmed, it lost 12 paths on M1 to M4 only.

The trials of release 1.2, copied with ``make eco-copy`` and synthesized in
the copy, gave:

=============================== ========== ========== ========== ==========
figure                          tile,      tile,      unit,      unit,
                                whole      kept       whole      kept
=============================== ========== ========== ========== ==========
nets touched, kept (trimmed)    13, 0      13, 7 (3)  15, 0      15, 8 (3)
new wire                        229.7 um   143.8 um   363.8 um   237.6 um
layers held                     V0, V6 up  V0, V6 up  V0, V6 up  V0, V4 up
delay cells                     none       none       HB2        HB2
the ECO's own ends, hold and    +21.2,     +21.6,     +17.8,     +17.0,
setup (flow)                    +123.5 ps  +126.8 ps  +112.0 ps  +113.9 ps
whole stage                     29.7 s     31.7 s     109.0 s    109.8 s
sign-off, frozen layers         not run    not run    not run    PASS, 18
                                                                 of 18
=============================== ========== ========== ========== ==========

The tile trial gains no layer: the net that fed both rank-2 clock gates'
enables reached them on M5 and M6, and trimming those branches changes
those layers as a whole reroute does. One more of its nets lost its only
load, and would have left its driver without metal, so it was routed whole.

Kept wiring was clean on all three changes and holds more layers or the
same, so it is the stage's default (``ECO_KEEP_WIRING = 1``). On the unit it
costs about 6 s of detailed routing a round and 15 s on the whole stage.

What failed on the way
----------------------

- Keeping a net's wire as the router's own and adding the new pin kept the
  old wire, but added new wire on M5 to M7 for at least four nets of this
  change.
- The old segment as a block pin, with the whole old wire held as well, gave
  106 markers: shorts between the pin and its own net's copy, end-of-line
  faults at its ends, and climbs to M5 and M6. Leaving the segment out of the
  held copy, blocking the layers above M4 round each join and leaving the
  scratch design's own markers to the layout check brought that to 0.
- Patches of under 0.3 um as join targets left the router no access point.
- A trim that took only a pin's first shape missed clock gate enables
  reached on M2 in the tile trial, and the router found end-of-line faults
  there.

What was not checked
--------------------

- Only the frozen and slack checks of the sign-off command ran on the
  causes ECO, and only the frozen check on the unit trial. Equivalence,
  simulation, the rule decks, LVS and the rest were not run, and the trials'
  sign-off was not repeated.
- The patch is found by random simulation. Bit 124's logic (an atom beyond
  the 512th) was mapped without the rare states that set it, so this ECO is
  not proved to implement it.
- The reach of 75 um is a command-line override; with the project's 40 um
  the change does not fit the spares near the front end.
- The trim reads each path of a net as one segment, via or patch, as the
  router writes them; a net written otherwise is routed whole.
- The held-layer list follows the DEF's nets only; fill, cells and supply
  shapes are held by the comparison with the edited input, as before.
