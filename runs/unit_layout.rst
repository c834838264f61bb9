Unit from placement to GDS
==========================

The top level was taken from placement through the clock tree, global and
detailed routing, a repair of the routed layout, fill, GDS and views
(``make LEVEL=lrf_unit gds views``) on the final views of the tile. The
figures are from the flow's stage reports of the layout that was signed off,
built at commit da7dbf0. The unit was placed again first, because its scan
chains are now stitched in horizontal bands.

The released layout differs from this one in its clock tree, which is now
built of BUFx12f and BUFx16f only; that change and its figures are in *Unit
clock tree and hold repair*, and the released layout's sign-off in *Sign-off
from a clean checkout*.

============== ============ =========== ======== =======
stage          setup at SS  hold at FF  cells    SLVT
============== ============ =========== ======== =======
placement      +77.0 ps     +0.1 ps     18,832   14.0%
clock tree     +19.3 ps     +5.6 ps     20,908   6.5%
global route   +17.0 ps     +7.3 ps     24,001   7.7%
routed repair  +6.9 ps      +5.4 ps     24,001   7.7%
finished       +6.9 ps      +5.4 ps     24,001   7.7%
============== ============ =========== ======== =======

The finished row is timed on the extracted SPEF, the routed repair on its own
quick extraction. Before that repair the first routed layout missed setup by
12.0 ps on extracted wires, from a tile's ``pp_data`` into
``u_spine.column_sum``, and one round took it to +3.8 ps. The last layout met
both margins as routed, so the repair changed nothing. Each stage takes 2 to
46 s on 4 threads and at most 1.3 GB, and the whole flow from the floorplan
to the views about 3.5 minutes on 5. The GDS merge takes 19 s and the views
14 s.

Clock tree
----------

The two tiles of each column hang on one BUFx8 tap in the middle of the
spine, placed before the tree. The tree builder then times through each tap
into the tiles with the tile's Liberty insertion delay, and builds the trunk
along the spine from the clock port at the west edge. The stage fails when a
column's tiles leave their tap or when the tiles' registers, counted at the
clock pin's arrival plus the midpoint of ``min_clock_tree_path`` and
``max_clock_tree_path``, stand more than 10 ps from the top's mean.

======= ============== =============== ========
corner  top registers  tile registers  apart
======= ============== =============== ========
SS      472.1 ps       474.7 ps        2.6 ps
FF      299.2 ps       301.4 ps        2.2 ps
======= ============== =============== ========

Without taps the builder split one column over two leaves in one placement of
two, and with taps it copied one of them until it was told to keep them. The
SRAMs leave the clock net during the tree, because the builder put them on a
macro tree of their own. Each then gets a buffer beside its clock pin and a
feed buffer at the driver of the tree that clocks it nearest 25 ps ahead of
the registers at FF. They are clocked 261 to 277 ps at FF and 410 to 441 ps
at SS. Hung straight on a
leaf, an SRAM had been clocked 260 ps late, and the hold repair then stopped
at its limit of 4,729 buffers, most of them on the SRAM inputs.

Hold decided most of the cells. The repairs added 2,208 hold buffers at the
tree and 3,108 at global route, and all 5,316 stand in the finished netlist,
22% of its cells. Most lie on the paths between the tiles and the spine
(``pp_data`` into the column sums, ``pt_in`` and ``pt_out``), on the import
port registers and on the scan links. Their launch and capture clocks share
only the first levels of the tree, so the 5% derates on some 290 ps of tree at
FF come on top of the hold of the cells.

Global routing
--------------

The M2 to M7 via stacks of the supply straps leave 2 to 4 tracks in their
gcells of the spine. The router ends its rounds while such edges stay over
their adjusted capacity (GRT-9010), and the stage fails on any overflow. At
first the repair also buffered 6,152 nets into and over the tiles against
crosstalk, which no limit asks for, and that was turned off. The table gives
the overflow left at the end of global routing.

================= ======================= ==================
layer adjustment  with crosstalk buffers  without them
================= ======================= ==================
0.25              106 tracks              not run
0.15              20 tracks               not run
0.10              5 tracks                5 tracks
0.05              4 tracks                not run
0                 2 tracks                0
================= ======================= ==================

These runs were made on the tile's views before its grid was changed.
We route with no share held back. Routing then used 9.6% of M2, 17.7% of M4
and 16.1% of M6, with one track over in the tightest gcell of the rounds and
none at the end, and the detailed router left no marker after 20 s.

Supply grid
-----------

The first grid had 1.6 um M8 and M9 straps at 21.6 and 25 um. With the tiles
not yet counted, sign-off read 3.03% of drop on VDD and 4.20% on VSS, worst
at the SRAMs and 7.5 mV on the median cell of the west block. We widened M8
and M9 to the deck's 2 um, set them 10.8 and 12.5 um apart, and doubled the
SRAMs' M6 straps to 0.544 um at 5.4 um. A run of ``--only power,ir`` on that
layout, with each tile at its own 11.19 mW, read 1.20% on VDD and 1.91% on
VSS. The bumps of both rails were then put in the same rows, so that no VSS
strap is 48 um from its nearest bump, and the signed-off layout read 1.20% on
VDD and 1.42% on VSS.

The M2 to M7 via stacks of the core grid first had V6 cuts 34 nm apart, where
the deck wants 45 nm. They now take a 78 nm cut pitch, which moved cells
enough to rebuild the tree at 472 ps instead of 446 ps.

Not checked
-----------

- The balance of tiles and top registers is judged by the flow on estimated
  wires. Sign-off times the tiles by their Liberty and does not count their
  registers in the clock checks.
- The clock tree's buffers were not resized after routing, and the tree was
  not tried with fewer levels, so the insertion delay of 472 ps at SS is not
  known to be the least.
