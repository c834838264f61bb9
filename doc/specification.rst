Omeyocan-LRF specification
==========================

Omeyocan-LRF computes long-range Coulomb forces for up to 512 atoms per frame.
Atoms arrive sorted by cell on a 128-bit import stream, every pair closer than
the cutoff is evaluated exactly once by an array of pair tiles, and the force on
every atom leaves on a 128-bit export stream. The kernel is either the
isotropic periodic sum or the damped shifted force, each given as a 16-segment
quadratic in r\ :sup:`2`. The unit is built on ASAP7 and closed at 893 ps
(1.12 GHz) at SS, 0.63 V, 100 C, from release 2.0. Release 1.3 is the 943 ps
grade of the same design. The die carries eight units.

The design has two levels. The pair tile ``lrf_tile`` is hardened once and
placed ``TILES`` times. The top ``lrf_unit`` holds the import front end, the
cell table, the sequencer, the spine, the force banks, export and all six
SRAMs. ``TILES`` is a parameter of the top, planned at 16 and allowed to be 12,
14 or 16. The pass-through latency, the spine tree, the outline's length and
the number of scan ports follow it.

Planned size
------------

The requirements estimate a 28,000-cell tile under a 17,000-cell top, about
465,000 cells in all. The first synthesis at full size (*First synthesis and
the tile count*, in the run records) gave 13,615 cells for the tile and 12,781
for the top's own logic, because ASAP7's compound cells make the multipliers
and adders far smaller than estimated. ``TILES`` is therefore planned at its
largest value, 16, and the planned size is corrected to about 13,600 cells a
tile and 12,800 at the top after synthesis, about 230,600 in all. Layout adds
port buffers, the clock trees, scan and hold repair, so the finished unit has
more, and *Release notes* give those counts with the runs that made them. No
logic is added to reach the estimate, and none is removed.

Number formats
--------------

We write ``rhe(v, k)`` for v / 2\ :sup:`k` rounded to the nearest integer, with
ties to the even integer. It is odd-symmetric, so ``rhe(-v, k) = -rhe(v, k)``.
``sat(v, n)`` clamps v to the n-bit two's complement range, and ``wrap32(v)``
is v modulo 2\ :sup:`32` read as two's complement.

============================= ======================== ====================================================
quantity                      format                   note
============================= ======================== ====================================================
coordinate x, y, z            32-bit two's complement  the box is the full 2\ :sup:`32` range
charge q                      16-bit signed
atom ID                       16 bits                  carried, never interpreted
displacement d                16-bit signed            ±32,767, unit 2\ :sup:`16` coordinate units
r\ :sup:`2`                   32-bit unsigned          exact, unit 2\ :sup:`32` coordinate units squared
cutoff r\ :sub:`c`\ :sup:`2`  32-bit unsigned          same unit, at most 32,767\ :sup:`2` = 1,073,676,289
coefficient c0, c1, c2        18-bit signed
segment offset t              18-bit unsigned          value t / 2\ :sup:`18`, in [0, 1)
products                      18-bit signed            rounded by ``rhe``, saturated where stated
force partial                 32-bit two's complement  sums wrap
============================= ======================== ====================================================

Cells
-----

The box is split into a fixed grid of 3 x 3 x 3 cells. For a coordinate u read
as an unsigned 32-bit number, the cell index along that axis is
``floor(3u / 2^32)``, which is 0, 1 or 2. The cell number is
``c = cx + 3 cy + 9 cz``, from 0 to 26.

The half-shell of a cell is the cell itself and 13 forward neighbours. For two
cells, take the offset along each axis as ``o = (cj - ci) mod 3``, where 1 is a
step forward and 2 a step back. The cell j is a forward neighbour of cell i when

- ``oz = 1``, or
- ``oz = 0`` and ``oy = 1``, or
- ``oz = 0``, ``oy = 0`` and ``ox = 1``.

With three cells a side, any two distinct cells are neighbours, and exactly one
of them is a forward neighbour of the other. A pair of atoms in different cells
is therefore evaluated by the tile that holds the atom whose half-shell contains
the other's cell, and a pair in one cell by the tile that holds the lower
address.

Pair arithmetic
---------------

A tile holds one i atom (xi, yi, zi, qi, its address ai and its cell ci) and
evaluates each broadcast j atom against it. The steps below are exact; the
reference model and the RTL must agree bit for bit.

1. Displacement, for each axis: ``w = wrap32(uj - ui)`` and
   ``d = sat(rhe(w, 16), 16)`` clamped further to ±32,767. The wrapping
   subtraction gives the periodic minimum image.
2. Distance: ``r2 = dx^2 + dy^2 + dz^2``, exact. The squares are not rounded.
3. Mask: the pair is evaluated when the tile holds an atom, ``r2 < rc2``
   (strict), and either cj is a forward neighbour of ci, or ``cj = ci`` and
   ``aj > ai``. A saturated component gives ``r2 >= 32,767^2 >= rc2``, so a
   saturated displacement is always outside the cutoff.
4. Segment: ``seg = r2[29:26]`` and ``t = r2[25:8]``. The 16 segments cover
   r\ :sup:`2` from 0 to 2\ :sup:`30` in equal steps of 2\ :sup:`26`, which
   spans the whole permitted cutoff. A pair with ``r2 >= 2^30`` is always
   masked.
5. Kernel, by Horner's rule with (c0, c1, c2) from segment ``seg`` of the
   selected set:

   - ``p1 = rhe(t * c2, 18)``
   - ``s1 = sat(c1 + p1, 18)``
   - ``p2 = rhe(t * s1, 18)``
   - ``g = sat(c0 + p2, 18)``

   p1 and p2 always fit in 18 bits, because t is below one.
6. Charge: ``qq = sat(rhe(qi * qj, 13), 18)``.
7. Force scale: ``k = rhe(qq * g, 17)``. It always fits in 18 bits, because
   qq lies between −131,068 and 131,071, so no saturation is needed.
8. Force, for each axis: ``f = rhe(k * d, 15)``, at most 131,067 in
   magnitude. A masked pair has ``f = 0``.
9. The tile adds f to its own f\ :sub:`i` and returns −f for the j atom, both
   sign-extended to 32 bits.

Because ``rhe`` and the ±32,767 clamp are odd-symmetric, and the displacement
of j from i is the negation of that of i from j within the cutoff, the force of
a pair does not depend on which atom the tile holds. The real-valued force is
``qi qj g(r^2) d`` in the units above, with g the loaded kernel.

The force on an atom is the wrapping 32-bit sum of f over every pair that
contains it, taken as +f when it is the i atom and −f when it is the j atom.
The sum is exact and independent of order.

Frame
-----

A frame runs in three phases: load, compute and export. The import stream is
ready only in the load phase.

Load
~~~~

The import words, their formats and the errors they raise are defined in
*Omeyocan-LRF interface*, sections Import and Errors. Atoms are stored in
arrival order, and an atom's address is its index among the frame's stored
atoms, from 0 to at most 511. A dropped atom takes no address, and the 512
limit counts stored atoms. The front end computes each atom's cell and keeps a
27-entry cell start table. When an atom at address a has a higher cell c than
the previous stored atom of the frame (cell −1 before the first), every entry
from the previous cell plus one up to c is set to a. When the last record of
the frame is accepted, every entry after the cell of the last stored atom is
set to the atom count N. Cell c then holds addresses ``start[c]`` to
``start[c+1] - 1``, with ``start[27] = N``, and an empty cell has zero length
in every frame.

An atom is dropped, and ``frame_error`` set, when it would be the 513th stored
atom of the frame or when its cell is lower than that of the previous stored
atom. A dropped last record still ends the frame.

From release 1.3 (in metal) and 2.0 (in the RTL) the front end also keeps
the frame's error causes, one
register each, which every export record of the frame carries in bits
[127:124] (*Omeyocan-LRF interface*, section Error causes). They are set one
cycle after ``frame_error`` from registers of the accepted word and a few
strobes registered with it, so the compare paths from ``imp_data`` keep their
loads. The first word of a frame replaces the causes, later words add theirs,
and a reset clears them.

Compute
~~~~~~~

The sequencer issues one slot per cycle on the j bus, which reaches every tile.
It takes the atoms in groups of ``TILES`` consecutive addresses. Group g holds
addresses ``g*TILES`` to ``min((g+1)*TILES, N) - 1``, and tile k holds address
``g*TILES + k`` during the group's walk. With G groups, the slots are issued in
this order for g = 0 to G:

1. Exchange slots, for k = 0 to ``TILES - 1``, one for each tile that holds an
   atom of group g − 1 or receives one of group g. The tile returns its f\
   :sub:`i`, clears it and loads the new atom, or becomes empty when group g
   has none for it. The returned f\ :sub:`i` is added into the force bank at
   the old atom's address.
2. For g < G, the walk. The home cells of the group are the cells of its
   atoms, and the walk mask is the union of their half-shells. For every cell
   with its mask bit set, in ascending cell order, one pair slot is issued for
   each atom of the cell, in ascending address order. The sum of −f over the
   tiles is added into the force bank at the j atom's address.

A slot that adds into a force bank is a banked slot, and its bank is the parity
of its address. A banked slot is not issued in a cycle when the banked slot
issued exactly three cycles earlier used the same bank, and that cycle issues
nothing. There are no other idle cycles between the first and the last slot of
the compute phase. This rule follows from the bank schedule below.

A pair evaluation is one pair slot at one tile that holds an atom, whether the
pair is masked or not. The throughput figures count them.

Export
~~~~~~

Export starts once the last write of the compute phase has reached the banks,
at the cycle given in *Omeyocan-LRF interface*, section Export. For each
address from 0 to N − 1 in order, one record is sent, in that section's
format.

``exp_last`` is high with the record of address N − 1. Once ``exp_valid`` is
high, it and the record hold until ``exp_ready`` is high, as on the import
side. ``exp_last`` is low whenever ``exp_valid`` is low. Each force entry is
written back to zero as it is read, so the banks start the next frame clear.
The next frame's load phase starts after the last record has been accepted.

Tile
----

The tile is a fixed pipeline. A slot on the ``jb_`` pins in cycle n gives its
partial on the ``pp_`` pins in cycle n + 18, input and output registers
included. The latency is the same in every tile and is frozen with the RTL,
because the bank schedule depends on it.

j bus
~~~~~

=========== ====== ===========================================================
signal      width  meaning
=========== ====== ===========================================================
jb_kind     2      0 idle, 1 pair, 2 exchange, 3 configuration
jb_data     128    slot contents, below
jb_sel      1      this tile is the target of an exchange slot
=========== ====== ===========================================================

For pair and exchange slots, ``jb_data`` holds x [31:0], y [63:32], z [95:64],
q [111:96], the address [120:112], the cell as cx [122:121], cy [124:123] and
cz [126:125], and a load flag [127]. In an exchange slot the load flag is 1 when
a new atom is loaded and 0 when the tile becomes empty. Pair slots ignore it. The top drives a
separate ``jb_sel`` to each tile, decoded from the tile number. For a
configuration slot, ``jb_data`` is the configuration word, with the cutoff
already clamped.

Partial
~~~~~~~

``pp_data`` holds fx [31:0], fy [63:32] and fz [95:64]. A pair slot gives −f of
the pair, or zero when masked. An exchange slot gives f\ :sub:`i` at the
selected tile (zero when the tile was empty) and zero elsewhere. Idle and configuration slots give zero.

Accumulator
~~~~~~~~~~~

f\ :sub:`i` is added in one cycle. An exchange slot reaches the accumulator
after the last pair of the group, so f\ :sub:`i` is complete when it is read
out, and the new i atom is in place before the next group's first pair. The i
record, the segment index and the mask travel down the pipeline with each slot,
so an exchange never disturbs a pair that is still in flight.

Coefficient table
~~~~~~~~~~~~~~~~~

Two sets of 16 segments x 3 coefficients of 18 bits are held in flops, with the
cutoff and the kernel select beside them. A reset leaves them unchanged. A
configuration slot is written early in the pipeline and read by later stages,
so it must follow the last pair slot by at least 18 cycles. Configuration slots
are issued only in the load phase, which guarantees this.

Tile reset
~~~~~~~~~~

The tile's ``rst_n`` comes from the top's second reset register. Pair and
exchange slots that arrive while it is low are ignored. ``pp_data`` is zero
from the second reset edge until the partial of the first slot after the
reset. A configuration slot must not arrive in the last 3 cycles before a
reset, which the top guarantees, because configuration arrives only in the load
phase and a configuration word less than two cycles before the reset is lost in
the spine.

Pass-through
~~~~~~~~~~~~

Each tile has one 132-bit register from ``pt_in`` to ``pt_out``. It has no
reset, so a reset of the unit never disturbs the chip network's traffic. At the
top, ``pt_in[263:132]`` crosses the north row and ``pt_in[131:0]`` the south
row, west to east, so in mode ``func`` ``pt_out`` equals ``pt_in`` delayed by
exactly ``TILES/2`` cycles (8 at 16 tiles).

Spine and force banks
---------------------

The j bus is registered at the sequencer and again in the spine, so every tile
receives a slot in the same cycle. The sixteen 96-bit partials are summed by a
registered tree along the spine: north plus south at each column, then pairs
of columns, then halves, then the final sum at the west block. The spine adds 2
cycles on the way out and 4 on the way back.

Forces are kept in two banks by address parity. Each bank is a 256x64 macro
(fx, fy) beside a 256x32 macro (fz), at index ``address / 2``. A banked slot
reads its entry when the slot's sum arrives and writes the new value 3 cycles
later. The distance is odd, so a run of consecutive addresses alternates banks
and never meets a write. A read that would meet a write of the same bank is
prevented at issue by the rule under Compute, so the write always has priority.
A read of an address whose write is still in flight takes the in-flight sum by
forwarding. There is no back-pressure into the tiles or the spine.

Position memory is two 256x128 macros by address parity, at index
``address / 2``. It is written in the load phase, read by the sequencer in the
compute phase and read for the atom ID in the export phase.

After a reset, a walk of 256 cycles writes zero to every force entry.

Reset
-----

``rst_n`` is synchronous and active low, and is registered at the top and
passed to the tiles through one more register. What a reset does at the ports
is defined in *Omeyocan-LRF interface*, section Reset.

Clocks, modes and test
----------------------

There is one clock, ``clk``: 893 ps in mode ``func`` and 10 ns in mode
``shift``. Setup uncertainty is 30 ps and hold uncertainty 8 ps, with 5% OCV on
cells and nets, at SS and at FF. There is no other clock, no asynchronous input
and no crossing. ``clk`` may be stopped at either level between any two edges.

Port budgets count from the mean clock arrival at the unit's registers. The
top's clock tree is a trunk along the spine, balanced through each tile's
insertion delay taken from its Liberty, so that top and tile registers are
clocked together, the tiles' within 15 ps of the top's. The chip must deliver
``clk`` early by the unit's insertion delay.

The unit's budgets are fixed in time, so every share inside the unit is 50 ps
shorter at 893 ps than at 943 ps. A register captures at its early arrival,
and a port path shares no clock path with the register that its budget counts
from, so each share is also net of that early offset, about 55 ps at the west
block's leaves at SS:

============= ========== ============================ =====================
ports         budget     share, 893 − 30 − budget     net of the early offset
============= ========== ============================ =====================
``imp_*``     470 ps     393 ps                       about 338 ps
``exp_ready`` 380 ps     483 ps                       about 428 ps
``pt_*``      425 ps     438 ps                       about 383 ps
============= ========== ============================ =====================

The front end's frame registers that capture from ``imp_*`` are clocked
behind a buffer after their leaf. The buffer is sized for each leaf so that
its registers sit about 34 ps after the mean at SS (about 20 ps at FF), within
the 44.65 ps that a port register may stand from the mean. Their outputs keep
over 170 ps to spare. A short path from ``imp_*``, ``rst_n`` or
``exp_ready`` into these registers therefore needs hold delay at FF. It is
placed first on a pin of the short path's own, through which at least 60 ps
of setup still passes after the delay, so that the long paths from the other
import bits, which meet the short path near the register, keep their time.
Only what remains goes to the general hold repair.

The tile's budgets are set against the spine and the neighbouring tile and
keep their 943 ps values in time. At 893 ps the tile keeps the rest of the
period less 30 ps of uncertainty, and less the early offset of its own tree,
about 15 ps at SS:

============== ============ ============= ================================
tile ports     budget       tile's share  the other side
============== ============ ============= ================================
``jb_*`` in    600 ps       263 ps        a spine register across half the
                                          spine to 16 tiles
``rst_n`` in   500 ps       363 ps        the top's ``tile_reset_n``
``pp_*`` out   500 ps       363 ps        wire into the spine and its
                                          32-bit column sum
``pt_in`` in   550 ps       313 ps        the west tile's ``pt_out``
                                          register, or ``pt_in`` of the
                                          unit across the west block
``pt_out`` out 475 ps       388 ps        the east tile's ``pt_in``
                                          register, or ``pt_out`` of the
                                          unit
scan ports     446.5 ps     416.5 ps      half the period
============== ============ ============= ================================

Two tiles that meet their own ``pt_*`` budgets meet the path between them,
since 550 + 475 ps exceeds 863 ps and a 12 um channel. The spine's shares
are the budgets themselves: 600 ps from its j bus register to the tiles'
pins, and 500 ps from a tile's ``pp_data`` pin into the column sum.

Full scan has chains of at most 1,000 flops. ``scan_en`` holds the mode (0 in
``func``, 1 in ``shift``) and drives every clock gate's test enable. The tile
has 6 chains, each with its own pair of top ports, and the top has 6 chains of
its own, so the top has ``6*TILES + 6`` scan inputs and outputs. Scan ports
stand in the RTL, with outputs tied low until the chains are stitched.

Every stage register bank is loaded through a clock gate whose enable is the
stage's valid bit. Clock gates and SRAMs sit behind wrappers.

Each SRAM is clocked through a clock gate in its wrapper. The gate's enable is
the macro's own chip enable, and it is also true in every cycle of the
synchronous reset, and ``scan_en`` is its test enable. After an edge without
a read, the macro's output is not refreshed, so read data is used only in the
cycle after an edge that read it. The macros' inputs need about 50 ps of hold,
so the clock tree clocks each macro ahead of the flops. Each macro's clock
pin, measured through its gate, stands 15 to 35 ps ahead of the flops' mean
arrival at FF (25 ps aimed for), and the clock tree stage fails otherwise.

LVT is the base threshold. SLVT cells are at most 25% of the standard cells at
each level and over the whole unit, with tap, fill and decap cells and macros
left out of the count.

The ports of both levels are listed in *Omeyocan-LRF interface*, section
Ports.

Memories
--------

=================================== ================= ===== ======================
use                                 macro             count wrapper
=================================== ================= ===== ======================
positions, even and odd address     fakeram_256x128   2     ``lrf_sram_256x128``
force fx, fy, even and odd          fakeram_256x64    2     ``lrf_sram_256x64``
force fz, even and odd              fakeram7_256x32   2     ``lrf_sram_256x32``
=================================== ================= ===== ======================

The SRAM views are typical only. Sign-off applies a 10% derate to them, and
every figure that rests on them is an estimate. Their pins sit on one edge on
M4 and need about 50 ps of hold at every corner.

Throughput
----------

At full occupancy every tile evaluates one pair per cycle. A group's walk
streams one slot per cycle, except for the idle cycles of the bank rule under
Compute, and each group costs up to ``TILES`` exchange slots. On a uniform
512-atom frame we expect about 0.93 pairs per tile per cycle over the compute
phase. The goals are one pair per tile per cycle in the best 64-cycle window of
the compute phase and at least 0.85 over the whole compute phase.

Floorplan
---------

Both outlines are derived, not chosen. The tile is sized from its own
netlist and frozen with its pins, and the unit is built around sixteen copies
of it. Every length below is in um on ASAP7's grid, where a site is 0.054 um
wide and a row 0.27 um high. Row pairs (0.54 um) keep a mirrored copy on its
rails. Both levels have a core margin of 1.08 um.

============ ============================== ================================
level        core                           outline
============ ============================== ================================
``lrf_tile`` 56.592 x 76.140                58.752 x 78.300 (4,600.3 um²)
``lrf_unit`` 574.776 x 184.680              576.936 x 186.840 (107,794.7 um²)
============ ============================== ================================

Tile outline
~~~~~~~~~~~~

The floorplan stage counts the cell area of the tile's synthesized netlist
with every flop at the size of its scan twin, since the flops are swapped for
scan flops after the floorplan. The core must hold that area at 58%
utilization and be 1.35 times as tall as it is wide, with its width a whole
number of sites and its height a whole number of row pairs. The outline is
then frozen together with the pins. The
netlist gives 2,514.2 um², which the core of 56.592 x 76.140 um (1,048 sites
by 141 row pairs) holds at 58.35%. The floorplan check holds the tile at
57.5 to 58.5% at the floorplan and at 56 to 64% once placed, because
placement adds port buffers and repair on top.

Unit outline
~~~~~~~~~~~~

The unit's outline follows from the tile, the SRAMs and the strips between
them, as the unit's floorplan computes it:

- The column pitch is the tile's width plus a 2.16 um channel, rounded up to
  a multiple of 0.432 um, the least step on both the site and the M5 pitch
  (0.048 um). Every tile then has its spine pins on track as the first one
  does. This gives 58.752 + 2.16 = 60.912 um, exactly 141 steps, and an array
  of 7 x 60.912 + 58.752 = 485.136 um.
- The west block is, from west to east, the port strip (14.04), a halo, the
  position column (16.72), a halo, the logic channel (21.6), a halo, the force
  column (16.72) and a halo, 73.40 um in all. A halo of 1.08 um stands on
  every side of a macro.
- The core is 73.40 + 1.08 + 485.136 + 1.08 + 14.04 = 574.736 um wide with
  the east strip, rounded up to 574.776 um (10,644 sites).
- Each outer strip is a halo and eight rows, 3.24 um. The south row stands on
  the first row above it that is also on the M4 pitch, at y = 4.32.
- The north row is mirrored. It stands on the first row at least one spine
  (20.52 um) above the south row where the mirror images of its M4 pins fall
  on the M4 pitch. This is 104.22, so the rows stand 21.6 um apart.
- The core is 104.22 + 78.30 + 3.24 − 1.08 = 184.68 um high, 342 row pairs.

Strips
~~~~~~

The unit's standard cells stand in the strips that the macros leave. The
port and east strips are 14.04 um wide, just over the 14 um under which the
rows beside a macro get no taps.

=================== ========= ============================================
strip               size      holds, and why it is this size
=================== ========= ============================================
port strip          14.04     the buffers of the west ports, the front
                    wide      end's word registers and the export's output
                              registers. The west ports enter across it on
                              M4, and ``pt_in`` on M6.
position column     16.72     the two position SRAMs, flush with the core's
                    wide      edges. Its rows lie in the 16.44 um gap
                              between them, on the spine's line.
logic channel       21.6      front end, sequencer, force banks and export,
                    wide      between the two columns' pins. The 2.16 um in
                              front of each SRAM's pins are kept free at
                              placement for the hold buffers of its inputs.
force column        16.72     the four force SRAMs. Its rows lie east of the
                    wide      narrower fz macros and in the 13.08 um gap
                              between them.
spine               20.52     the j bus registers, the column sums and the
                    high      partial tree. Its height was set from the
                              global route's congestion map of the placed
                              unit, where the west half carries both copies
                              of the j bus and the returning half sums. The
                              north row's pin grid widens it to 21.6.
channels            2.16      nothing. Two halos wide, without rows, for the
                    wide      straight ``pt_*`` wires between tiles.
south, north outer  8 rows    the buffers of the tiles' scan ports (96 a
                    and halo  strip) and strip spare groups.
east strip          14.04     the 264 ``pt_out`` buffers and two spare
                    wide      groups. Its width keeps its rows' taps.
=================== ========= ============================================

``make LEVEL=lrf_unit strip-fill`` counts the standard cells in each strip of
the placed and the routed unit, with taps, end caps, fill, decap and tie cells
left out, and writes ``reports/strip_fill.txt``. The share is the cells' area
over the area of the strip's rows. For the layouts of this release:

=================== ========= ======== ========= ======== ========
strip               rows um²  placed   cells um² placed   routed
                              cells              share    share
=================== ========= ======== ========= ======== ========
port strip          2,438.3   1,227    177.8     7.3%     8.3%
position column     203.1     536      75.2      37.0%    41.6%
logic channel       3,682.8   4,395    712.9     19.4%    19.1%
force column        745.8     926      161.0     21.6%    22.2%
spine               8,383.2   11,530   1,781.2   21.2%    21.0%
south outer strip   523.9     112      7.9       1.5%     2.7%
north outer strip   523.9     112      7.9       1.5%     2.7%
channels            none      0        0         none     none
east strip          2,453.3   268      19.5      0.8%     0.8%
all                 18,954.5  19,106   2,943.5   15.5%    15.6%
=================== ========= ======== ========= ======== ========

The spine's rows are counted between the tile rows over the array. The rows
in the gaps of the two SRAM columns are counted with their column. The routed
unit has 20,339 counted cells.

``make LEVEL=lrf_unit route-usage`` gives the share of the M2 to M7 tracks
that the global route takes in the spine. The west half of the spine uses
26.1% of them, and M4, its busiest layer, 45.0% on average. Its fullest gcell
is at 108% on M4. The east half uses 16.0%.

Tile and macro placement
~~~~~~~~~~~~~~~~~~~~~~~~

Tile k stands in column k/2, in the south row for even k. The south row is
upright (R0) below the spine and the north row mirrored (MX) above it, so the
spine pins of every tile face the spine. The first column stands at x = 75.6
and the others 60.912 um apart, which leaves channels of 2.16 um. The
floorplan check allows channels of at most 12 um.

The SRAMs' pins face the logic channel, and their read data leaves next to
the spine. Each column's lower and upper macros are flush with the core's
south and north edges, and the spine runs on through the gap between them.

=============================== ================= ============= ===========
instance                        macro             orientation   origin
=============================== ================= ============= ===========
``u_position_even``             fakeram_256x128   R180          16.2, 1.08
``u_position_odd``              fakeram_256x128   MY            16.2, 101.52
``u_force_xy_even``             fakeram_256x64    MX            56.7, 1.08
``u_force_z_even``              fakeram7_256x32   MX            56.7, 44.28
``u_force_z_odd``               fakeram7_256x32   R0            56.7, 99.36
``u_force_xy_odd``              fakeram_256x64    R0            56.7, 142.56
=============================== ================= ============= ===========

The instances are the macros of the wrappers under ``u_position_memory`` and
``u_force_banks``. The position macros are 16.72 x 84 um, the fx, fy macros 16.72 x 42 um and
the fz macros 8.36 x 42 um. Every macro, tiles included, has a halo of
1.08 um without cells. Each macro is moved by whole sites and rows from its
planned corner until every pin is on a track.

Pins
~~~~

Pins are 0.2 um long, which meets the least metal area on M4 to M6, and each
stands on a track of its layer.

===== ====== ===== ==========================================================
level edge   layer pins
===== ====== ===== ==========================================================
tile  north  M5    the j bus and the partial, bit by bit per axis
                   (``jb_data[i]`` beside ``pp_data[i]``): x, the low half
                   of y, then ``jb_kind``, ``jb_sel``, ``jb_data[111:96]``,
                   ``clk``, ``rst_n``, ``scan_en`` and ``jb_data[127:112]``
                   in the middle, then the high half of y and z
tile  west   M4    ``pt_in[131:0]``, from 8% to 48% of the height, on the
                   outer half away from the spine
tile  east   M4    ``pt_out[131:0]``, at the heights of ``pt_in``
tile  south  M5    ``scan_in`` and ``scan_out``, each chain in its own sixth
                   of the edge with its input to the west
tile  over   M6    VDD and VSS
unit  west   M6    ``pt_in``, each bit at the height of its pin on the first
                   tile of its row (``[131:0]`` south, ``[263:132]`` north)
unit  east   M4    ``pt_out``, each bit at the height of its pin on the last
                   tile of its row
unit  north, M5    ``scan_in`` and ``scan_out`` of the tiles, right outside
      south        each tile's own scan pins, chains 12c to 12c + 5 for
                   column c of the south row and 12c + 6 to 12c + 11 for the
                   north row
unit  west   M4    ``scan_en``, ``clk`` and ``rst_n`` within 2 um of the
                   middle, the import port with ``imp_ready`` and
                   ``frame_error`` above them and the export port below, up
                   to 2 um from the ``pt_in`` bands
unit  west   M4    the unit's own chains, ``scan_in[101:96]`` and
                   ``scan_out[101:96]``, below the south ``pt_in`` band
unit  over   M9    VDD and VSS
===== ====== ===== ==========================================================

Power grid
~~~~~~~~~~

The tile's grid stops at M6, whose straps are its supply pins. The unit takes
its rails straight up to M7, so M3 to M6 stay free for the spine and the west
block, and it joins the tiles' M6 straps from its M7 straps.

===== ====================================== ==================================
layer tile                                   unit
===== ====================================== ==================================
M1,M2 rails along the rows, 0.018 wide       rails along the rows, 0.018 wide
M4    none                                   the SRAMs' supply bars
M5    straps 0.12 wide, 5.4 pitch            over the SRAMs, 0.12 wide, 4.32
                                             pitch
M6    straps 0.288 wide, 5.4 pitch, the      over the SRAMs, 0.544 wide, 5.4
      supply pins                            pitch, and the tiles' pins
M7    none                                   straps 0.544 wide, 0.352 apart,
                                             at a sixth of the column pitch
                                             (10.152), half a strap pitch from
                                             each tile's ``clk`` pin
M8    none                                   straps 2.0 wide, 10.8 pitch
M9    none                                   straps 2.0 wide, 12.5 pitch, the
                                             supply pins
===== ====================================== ==================================

The M7 straps cross every tile at the same places. Their via stacks close the
vertical tracks under them in the spine's rows, so each tile's ``clk`` pin is
set midway between two strap pairs, and no pair stands over its ``clk`` and
``rst_n`` pins. The via arrays from M2 and from M6 to M7 have a cut pitch of
0.078 um and those from M8 to M9 0.114 um, because the default arrays break
the V6 cut spacing and the check of the layout's wires. Each rail's bumps
stand 50 um apart on every fourth M9 strap of its net.

Taps stand 50 um apart in a row and alternate between rows, so each well has
one every 25 um. The same cell ends every row. The IR drop shares of the two
levels are given under *Power and IR drop*.

Power and IR drop
-----------------

The energy of one pair interaction is at most 11.45 pJ, measured as the
unit's power at TT over the whole sustained workload in mode ``func``, times
the period, over the pairs evaluated per cycle. Each tile counts at the power
of its own run, and each SRAM at its Liberty power plus the figures below.
The SRAMs' Liberty views are typical only and charge every clock edge, so the
saving from their clock gates is an estimate.

Static IR drop is held within 3% per rail, shared as 1.0% inside a tile and
2.0% at the top. The top's analysis counts 3 mW per 256x128, 2 mW per 256x64
and 1.2 mW per 256x32 macro, and each tile at the power of its own sign-off run
under the tile's workload, drawn at the tile's M6 supply pins.
