Power recovery at 893 ps
========================

Release 2.0 draws 235.5 mW at TT on the sustained workload, 13.95 pJ a pair
interaction, and the specification now asks for at most 13.25 pJ in the
same outline and pins, with the same latencies and cycle-level behaviour.
Power is measured only as the specification's limits set it: the sign-off
command's power run over the whole ``tile_workload`` for the tile and the
whole ``workload`` for the unit, mode ``func``, corner TT, each tile at its
own run's power and the SRAMs at their Liberty power plus the fixed adders.
Every table below is written by ``checks/power_breakdown.py`` from a sign-off
run's ``power/instances.tsv`` and the level's finished netlist, and each
names its run.

Release 2.1 meets the goal with two changes in the tile, both called for
by the tile's breakdown, and a repair setting at the unit that keeps the
import paths closed. The SRAM clock gates and two changes of the top were
built and measured, and are not in the release.

Where the power went in 2.0
---------------------------

From the clean run of 9d4cccd (``power_breakdown_2.0_tile.txt`` and
``power_breakdown_2.0_unit.txt``):

================================ ========= ===================================
part                             mW        of which
================================ ========= ===================================
16 tiles, each at its own run    187.20    a tile 11.70: registers 5.21, clock
                                           gates 0.43, clock buffers 1.69,
                                           logic 4.33, leakage 0.04
six SRAMs                        31.80     Liberty 19.40, adders 12.40
top cells                        16.50     spine 8.54, clock tree 3.04, force
                                           banks 2.49, the rest 2.43
unit                             235.50    13.951 pJ a pair interaction
================================ ========= ===================================

The tiles are 79% of the unit, and in the tile's workload every slot is a
live pair, so every rank clocks in every cycle. A register that clocks with
changing data draws about 2.1 uW, one that clocks with steady data about
1.4 uW, and one behind a closed gate about 0.3 uW. The tile's largest
register groups were the two delay lines that carry the displacement (12
banks of 48 bits, 1.21 mW) and the charge product (10 banks of 18 bits,
0.38 mW) from rank 4 to ranks 15 and 13: 756 registers, 1.59 mW, all
clocking every cycle to move a value that only their last bank passes on.
The clock tree was the largest group by itself, 1.69 mW in 248 buffers,
nearly all BUFx12f on the leaves, and 39 of the 83 clock gates were of the
DC sizes, with 5.9 fF at the clock pin against 2.2 fF.

Tile: delay rings (registers)
-----------------------------

Each delay line became a ring (``lrf_tile_delay_ring``): DEPTH - 1 banks
under a one-hot pointer that advances every cycle, one bank written a cycle
when its rank loads, and the last rank loaded from the bank under the
pointer, which was written DEPTH - 1 cycles before. The pointer does not
wait for empty slots, so a pair's value is read exactly as many cycles
after it was written as the chain of banks took, and the last rank holds
the same value as before in every cycle. Only the written bank and the
last rank clock. The register count and the tile's outline stay, and the
outline is now frozen in the tile's floorplan script, since the ring's read
logic changes the cell area that used to size it. The gates of the entries
stay open in reset, and take ``scan_en`` as their test enable.

Tile sign-off power runs at TT (3efb070 is the ring alone, in a power run
of its own; 4a0b865 adds the clock tree below):

============== ========= ========= ========= =========
class          2.0       ring      ring and  change
               (mW)      3efb070   tree      from 2.0
                                   4a0b865
============== ========= ========= ========= =========
registers      5.214     4.155     4.149     −1.065
clock gates    0.432     0.311     0.209     −0.223
clock buffers  1.690     1.497     0.951     −0.739
logic          4.326     4.490     4.460     +0.134
leakage        0.039     0.038     0.039     0.000
tile           11.700    10.492    9.808     −1.892
============== ========= ========= ========= =========

The ring took 1.21 mW off the tile. Its read multiplexers cost 0.16 mW of
logic. The ranks it touches, from the finish report of the released tile
by the Liberty tables (2.0's layout retimed the same way in brackets): rank
4 +52.8 ps (+44.9), rank 13 +73.5 ps (+53.2), rank 15 +38.5 ps (+47.4).

Tile: clock tree (clock network)
--------------------------------

The tree builder now takes BUFx4 to BUFx8 for the leaves, in clusters of up
to 30 registers at a slew aim of 50 ps at SS, with BUFx12f at the root only,
and the tile keeps to the clock gates of the plain sizes. The tree has 317
buffers against 386 for the ring on the old settings, skew 25 ps against
19 ps, and the largest slew at a register 50 ps at SS, within the sign-off
limit of 60 ps at TT. The clock network of the tile fell from 1.81 to
1.16 mW (clock gates and buffers with their leakage, the sign-off command's
clock figure).

Every rank keeps at least +37.0 ps in the finish report of the released tile,
against the +15 ps that the plan keeps in hand (*Tile pipeline timing by
stage*). Sign-off reads the tile at +41.2 ps setup and +3.8 ps hold.

Unit: import paths (timing)
---------------------------

With the new tile the unit's import endpoints read +14.6 ps, under the
+15.7 ps that 2.0's layout reads by the tables, with a delay cell that hold
repair had put on logic that ``atom_count``'s long path from ``imp_data``
shares. Hold repair at the unit now keeps a floor of 20 ps of setup, and the
import group reads +26.7 ps, flat setup at SS +17.4 ps, flat hold +7.1 ps,
with 895 hold cells at the top against 927.

SRAM clock gates (measured, not released)
-----------------------------------------

Each SRAM wrapper was given a clock gate enabled by the macro's own chip
enable, or by reset, with ``scan_en`` as test enable, and the unit's clock
tree script fed the gate in place of the SRAM pin. Read data then holds on
an idle edge where the macro's model leaves it unknown, and no reader uses
it then. On 2.0's tile every sign-off check that was run passed (function,
netlist, layout, timing at +19.8 / +8.2 ps) and the six SRAMs fell from
19.40 to 15.52 mW of Liberty power, the position macros idle in about 51%
of the cycles and the force macros in about 5%:

===================== ============ ============
SRAM                  2.0 (mW)     gated (mW)
===================== ============ ============
position, each        3.25, 3.30   1.65, 1.67
force xy, each        3.25, 3.26   3.09, 3.10
force z, each         3.17, 3.18   3.00, 3.01
unit                  235.50       231.04
===================== ============ ============

With the ring tile, the unit's import paths then missed at global route:
``atom_count`` at −39 ps, −37 ps with a floor of 40 ps on hold repair, and
−27 ps with import hold repaired for data 10 ps early instead of 15. The
register is clocked one buffer after its leaf, and its hold from the nearest
import bit was padded at its own D pin, which its long path then carries.
We did not find a repair of that within the release, so the gating is kept
as ``power_recovery/sram_gating.patch`` for a later release.

Top (measured, not released)
----------------------------

The top's own cells draw 16.5 mW, and most of it is already gated: the
spine's sums load only in cycles with a banked slot (87.7% of the cycles)
and the j bus register only when a slot comes (88.1%). Only 285 of the top's
3,450 registers run free, with 0.38 mW. We built each lever of the plan on
2.0's tile and measured the rows it touches (its registers, clock gates,
the clock buffers shared out to them and the logic into them) against the
same unit without it, at TT on the workload:

============================================ ======== ===================
lever                                        mW       verdict
============================================ ======== ===================
j bus held in each half through an exchange  0.21     not released
for the other half, ``tile_select`` loaded
on exchange slots only
force banks' slot address in a ring of 21    0.21     not released
gated entries in place of 21 shifting stages
front end's cell table and error causes      0.15     dropped
gated outside the import phase
export gated outside its phase               ≤ 0.02   not built
spine's reduction held without a slot        0        already so
============================================ ======== ===================

Whole-top totals move by about 0.3 mW between layouts of the same RTL, so
both kept levers sit at the noise. The address ring also left one mutant
that changes no output (a write enable of an entry stuck at 1), which no
bench can catch. Neither is in the release. Both are kept as patches in
``power_recovery`` (``jbus_hold.patch``, ``address_ring.patch``).

Tried and dropped
-----------------

- Downsizing on slack after global routing with the router's power recovery
  (``repair_timing -recover_power``) on 2.0's tile: the repair was taken
  back every time, since it saved no area. Most of the tile's logic is
  already at the smallest size that the kit allows outside the barred x1p
  and xp cells. Letting setup repair spend its spare slack raised the tile's
  power estimate from 23.0 to 23.4 mW (vectorless, at global route).
- The clock buffers are still not resized after routing.
- No credit is taken for threshold swaps or for holding the j bus inside the
  tiles, as the plan says.

The release
-----------

From ``make signoff`` on a clean checkout of e10203d (the power tables of
that run, ``power_breakdown_2.1_tile.txt`` and ``power_breakdown_2.1_unit.txt``):

================================ ========= ========= =========
part                             2.0 (mW)  2.1 (mW)  change
================================ ========= ========= =========
16 tiles, each at its own run    187.20    156.93    −30.27
six SRAMs, Liberty and adders    31.80     31.80     0.00
top cells                        16.50     15.98     −0.52
unit                             235.50    204.71    −30.79
energy a pair interaction        13.951 pJ 12.127 pJ −13.1%
================================ ========= ========= =========

The top's own cells moved by 0.52 mW without a change of their RTL, which
is within the 0.3 to 0.5 mW that the top moves between layouts. Its clock
tree reads 2.88 mW against 3.04 mW, and its registers 5.25 mW against
5.29 mW. The unit's clock balance stays within the plan's 15 ps: the tiles'
registers sit 12.2 ps ahead of the top's at SS and 11.2 ps at FF, and flat
hold is +7.1 ps.

What was not checked
--------------------

- Glitch power, which the sign-off activity leaves out.
- The SRAM power is an estimate, since their views are typical only.
- The per-lever figures of the top and the SRAM gating were made on 2.0's
  tile, not on the release's.
