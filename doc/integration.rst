Integration notes
=================

These notes are for placing ``lrf_unit`` on the die, eight times. The ports and
their behaviour are defined in *Omeyocan-LRF interface*, and the floorplan and
clocking in *Omeyocan-LRF specification*. Figures name the layout they come
from.

Views
-----

``make LEVEL=lrf_unit gds views`` builds the unit's hand-off views into
``build/lrf_unit/`` from a clean checkout: the GDS with the tiles merged in
(``6_final.gds``), the abstract LEF, Liberty at SS, TT and FF (each corner
written in a session of its own, from constraints without a driving cell),
the final netlist, SPEF for each corner and the SDC. The tile's views are
built the same way under ``build/lrf_tile/``. The SRAMs have a typical view
only, so every timing figure that crosses them is an estimate.

Clock
-----

Port budgets count from the mean clock arrival at the unit's registers, not
from the ``clk`` pin. The chip must therefore deliver ``clk`` early by the
unit's insertion delay:

====== ====================================== ==========================
corner mean arrival at the unit's registers   the tiles' registers
====== ====================================== ==========================
SS     446 ps                                 440 ps
FF     292 ps                                 284 ps
====== ====================================== ==========================

These are the flow's clock-tree figures for the unit layout of commit
70d87d3. The top's tree is a trunk along the spine with one tap for each tile
column, balanced through the tiles' own insertion delay, so top and tile
registers are clocked within 10 ps of each other. Sign-off found the
registers on port paths within 5.6 ps of the mean arrival.

Ports
-----

Import, export, ``frame_error``, ``clk``, ``rst_n``, ``scan_en``, ``pt_in``
and the top's own six scan chains are on the west edge. ``pt_out`` is on the
east edge, with ``pt_out[263:132]`` at the north row's height and
``pt_out[131:0]`` at the south row's. Each tile's six scan ports sit on the
north or south edge beside that tile. Signals use M1 to M7, and M8 and M9
carry the unit's power straps.

The pass-through needs nothing from the unit's reset or clocking beyond
``clk``: ``pt_out`` follows ``pt_in`` by exactly 8 cycles, in reset too.

Reset
-----

``rst_n`` is synchronous and must be held low for at least 16 cycles.
``imp_ready`` rises at most 300 cycles after ``rst_n`` is sampled high, after
the clear walk of the force banks. Configuration is kept across a reset, but
is undefined after power-up and must be loaded before the first frame.

Power
-----

The supplies VDD and VSS are pins on the M9 straps, 2 um wide and 12.5 um
apart. Sign-off fed them at points on the M9 straps under 16 um pads at 50 um
per rail, which is how the die's bump array is modelled, and read a static
drop of 1.38% in the unit's share of 2.0%, at 227 mW in the unit's workload
(layout of 70d87d3). Each tile adds 0.37% of its own, within its share of
1.0%. A bump pattern with fewer feed points than this needs the analysis
again.

Test
----

``scan_en`` is 0 in functional mode and 1 in shift mode, at 100 MHz. There
are 102 chains of at most 684 flops. The ASAP7 scan flops have an inverting
output, so a chain of odd length inverts the data.
