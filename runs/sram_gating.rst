SRAM clock gates and import hold of release 3.1
================================================

Release 3.1 clocks each of the unit's six SRAMs only in the cycles that
access it, and moves the hold delay of the import paths off their long
paths, in 3.0's outline with 3.0's tile. The gates and the import repair were
built together on 3.0's unit, as the plan asks, because the only earlier
unit with gates (2.0's) had lost its import paths at global route. Every run
below starts from the unit's synthesis of c27c9b4, the RTL with the gates, on
the tile of the clean run of dfdab6b. The runs that rebuilt the tile got its
DEF byte for byte. The flow settings of each run were changes to the working copy, and
only the last set was committed (ef8509f). Figures are the flow's own, in
its finish report, with the Liberty tables alone, unless a row says
otherwise.

SRAM clock gates
----------------

Each SRAM wrapper holds a clock gate whose enable is the macro's chip enable
or the inverted reset, with ``scan_en`` as test enable
(``runs/power_recovery/sram_gating.patch``, measured on 2.0, applied as it
stood). The unit's locked benches, coverage and mutants passed on it
(``signoff run --only lock,design,bench,mutants,coverage``), and the project's
read data check holds every use of read data to a read of its macro at the
edge before (``make LEVEL=lrf_unit check-read-data``, 308,578 uses in 12
runs, with three copies that use it a cycle late caught).

The macros must stay ahead of the flops, since their inputs need 50 ps of
hold. With the patch's clock tree, an x1 gate beside the pin with a BUFx8
after it to drive the pin's 25 fF, the position banks stood only 11.6 and
10.7 ps ahead of the flops' mean at FF, under the 15 ps that the plan allows.
The gate is now an ICGx4 that drives the pin itself, fed from the tree
through a BUFx16f beside a driver above the nearest flop, and the clock tree
stage fails when any macro pin is not 15 to 35 ps ahead at FF. With the range
narrowed to 20 to 35 ps the stage failed as it should::

   FLOW-ERROR: SRAM clock pins outside 20 35 ps ahead of the flops at ff:
   u_position_memory.u_position_odd.u_macro/clk u_position_memory.u_position_even.u_macro/clk

Power
-----

From the clean runs of dfdab6b (3.0) and 7db08ba (3.1), TT, the locked
workload, each tile at its own run and each SRAM at its Liberty power plus
the specification's figure (``power_breakdown_3.0_unit.txt``,
``power_breakdown_3.1_unit.txt``):

================================= ============ ============
figure                            3.0 (mW)     3.1 (mW)
================================= ============ ============
position SRAMs, Liberty, each     3.25, 3.29   1.65, 1.67
force xy SRAMs, Liberty, each     3.25, 3.26   3.08, 3.10
force z SRAMs, Liberty, each      3.16, 3.17   3.00, 3.01
SRAMs, Liberty                    19.38        15.50
SRAMs' adders (specification)     12.40        12.40
top registers                     5.22         5.26
top clock gates                   0.43         0.51
top clock buffers                 2.88         2.81
top logic                         7.22         7.21
16 tiles                          148.70       148.70
unit                              196.27       192.43
energy per pair interaction       11.627 pJ    11.400 pJ
================================= ============ ============

The position banks idle in about half the cycles of the workload and the
force banks in about 5%, as 2.0's measurement found. The gates save
3.88 mW of the SRAMs' Liberty power. At the top the clock gates draw
0.08 mW more and the clock buffers 0.07 mW less, since the buffers after the
SRAMs' pins went. The saving rests on the macros' typical-only views,
which charge each clock edge, so it is an estimate.

Import paths: the cause
-----------------------

The front end's frame registers are clocked after their leaf, about 33 ps
after the mean at SS and 20 ps at FF, which gives the long paths from
``imp_data`` through the cell compare to ``atom_count``, ``previous_order``
and ``frame_error`` their time. The same late clock makes every short path
from a padded port (data 15 ps early) miss hold at FF by up to 40 ps. The
hold repair pads the first driver on the path where setup allows it, and that
is mostly a gate where the short path has already met the long paths from
the other import bits, or the register's D pin. Each picosecond at FF costs
about three at SS in a delay cell.

On 3.0's layout (``make LEVEL=lrf_unit import-paths``) the worst import
endpoint carries 219.5 ps of delay cells at SS on its setup path, two HB4 and
two HB1, and 32 delay cells sit on the setup paths of the 25 import endpoints
with less than 60 ps. The chain behind ``imp_type[1]`` alone keeps 50.7 ps of
hold at FF where 20 ps are asked for, so it is also about 30 ps longer at FF
than it needs to be. Its two HB4 came in at the clock tree stage, on wires
estimated from placement.

======================================== ======== ======= ======== ========= =========================
endpoint (3.0, clean run of dfdab6b)     setup SS hold FF clock SS clock FF  delay cells on the path
======================================== ======== ======= ======== ========= =========================
``previous_order[3]``                    +18.3    +33.3   +33.1    +20.1     4, 219.5 ps
``frame_error``                          +18.5    +32.5   +32.4    +19.3     2, 85.1 ps
``previous_order[0]``                    +18.6    +32.9   +33.1    +20.1     4, 219.0 ps
``atom_count[0]``                        +23.0    +32.5   +26.1    +15.7     2, 52.6 ps
======================================== ======== ======= ======== ========= =========================

Clock arrival is given against the mean of the unit's registers, and hold
with the constraints' 0 ps at the ports. With the gates as the patch built
them and no change to the import repair, the first gated unit read:

======================================== ======== ======= ======== ========= =========================
endpoint (gates, patch as measured)      setup SS hold FF clock SS clock FF  delay cells on the path
======================================== ======== ======= ======== ========= =========================
``previous_order[2]``                    +28.0    +37.1   +24.4    +16.0     0
``atom_count[5]``                        +29.6    +34.3   +26.1    +16.1     1, 28.6 ps
``atom_count[9]``                        +29.7    +34.5   +26.1    +16.0     1, 28.6 ps
``frame_error``                          +32.2    +32.1   +31.2    +19.6     1, 28.6 ps
======================================== ======== ======= ======== ========= =========================

So the gates do not break the import paths on 3.0's unit as they did on
2.0's, but the same 31 delay cells sit on long import paths (28 endpoints
under 60 ps), and the margin moves by ±8 ps with any change to the tree or
the repair, as the runs below show.

Import paths: the runs
----------------------

============================================ ========= ========= ========== ==========================
run (flow changes on c27c9b4's synthesis)    import    spine     delay      note
                                             group     group     cells
============================================ ========= ========= ========== ==========================
3.0, clean run of dfdab6b (no gates)         +18.3     +54.0     1,551      32 cells on 25 long
                                                                            endpoints
gates, patch as measured                     +28.0     +42.0     1,751      macros 10.7 to 27 ps
                                                                            ahead at FF
ICGx4 without buffer, BUFx16f feed, import   +24.8     +41.1     1,226      macros 15.4 to 28.8 ps
buffers sized per leaf                                           named      ahead
import nets kept from hold repair at first   +19.3 to  +35.9 to  1,197 to   66 cells on 37 long
(set_dont_touch, 45 or 60 ps, 4 runs)        +23.1     +37.4     1,291      endpoints in one run
                                                                 named
import ports padded at 0 ps before routing,  +20.5,    +39.3,    1,188,     32 cells on 28 long
15 ps in the routed repair, without and      +13.8     +41.1     1,210      endpoints, and 35 on 30
with kept nets                                                   named
hold on the short paths' own branches, one   +26.1     +38.0     2,296      18 cells on 22 endpoints
HB1 a round, 8 rounds, floor 45 ps                                          under 45 ps, over the
                                                                            bound
branches, smallest cell that covers the      +22.9     +37.5     1,556      11 cells on 21 endpoints
miss, 4 rounds, floor 45 ps                                                 under 45 ps, a branch
                                                                            cell among them on the
                                                                            worst path
branches, floor 60 ps (ef8509f)              +21.2     +39.5     1,603      16 cells on 25 long
                                                                            endpoints, none on the
                                                                            worst paths; a hold
                                                                            buffer 45.5 um from its
                                                                            spare group
the same, spare reach kept, pt_in padded     +25.4     +35.5     1,458      33 cells on 26 long
20 ps early before routing (2eb908e)                                        endpoints; spare reach
                                                                            35.86 um
============================================ ========= ========= ========== ==========================

Delay cells are counted by type outside the spares (HB1xp67 to HB4xp67),
or by name where the row says so. A long endpoint is an import endpoint
with less than 60 ps of setup at SS.

- Keeping the long paths' nets from the hold repair (``set_dont_touch``
  before the repair, and a second repair without it) did not move the delay
  cells: most of them came back in the routed repair, whose own extraction
  gives other slacks.
- Repairing the import ports for their budget's 0 ps before routing, and for
  data 15 ps early only on the routed layout, left as many cells on long
  paths and once the worst figure of all (+13.8 ps).
- Sizing each leaf's import clock buffer towards 34 ps after the mean at SS
  narrowed the registers' spread from 22 to 34 ps to 28.5 to 36.6 ps. A
  second buffer on a leaf adds at least 15 ps and would have put two leaves
  at 44.6 and 46.4 ps, against the 44.65 ps that sign-off allows a port
  register, so a further buffer now stays only if it brings the registers
  nearer. A clock gate that the ports enable (the word clock gate) keeps its
  single BUFx4, since three buffers there had taken the word registers to
  80 ps after the mean.
- The repair of the short paths' own branches (``repair_hold_branches``)
  takes each import hold path that misses the margin and puts the smallest
  delay cell that covers the miss on the pin of the path through which the
  most setup slack passes, if that pin keeps 60 ps after the delay counted
  three times at SS. On one gated layout, pins with 70 to 95 ps of setup
  lay on the short paths of most of the worst import endpoints. A floor of 45 ps let a cell go where the tree
  stage's estimate gave 45 ps and the finished layout 23, so the floor is
  60 ps.

Spare reach
-----------

The clean run of 1aee52b signed off both levels, and one of the project's
own checks failed: a hold buffer that global route's repair placed on
``pt_in[85]`` beside the north tile of column 0, east of the west block,
stood 45.52 um from its nearest spare group against the check's 40 um. The
spare groups are placed for the cells that stand at global placement, and
that channel holds none. A repair's cell beyond 34 um of a group now moves
towards its driver before it is legalized (``after_repair``), which moved
four hold buffers by 9 to 16 um. The routed repair then put an HB2 on
``pt_in[131]`` at the same place, 41.53 um from its group, where no cell can
move once it is routed, so before routing ``pt_in`` is now repaired for data
20 ps early instead of 10 (the routed repair keeps 10). The reach is then
35.86 um, and the top holds 1,458 delay cells.

What limits the import group
----------------------------

On the release's layout (the clean run of 7db08ba, whose DEF is that of the
working build of 2eb908e byte for byte) the worst import endpoint is ``frame_error`` at +25.4 ps, with its
clock 34.4 ps after the mean at SS and one HB1 (23.1 ps at SS) on its setup
path, which the routed repair placed for the short path from
``imp_data[80]``. Thirty-three delay cells sit on the setup paths of the 26
import endpoints under 60 ps, against 32 on 25 in 3.0. Three of them are the
branch repair's, and the general hold repair placed fifteen at the clock tree
stage, five at global route and ten on the routed layout. So the plan's aim
that no delay cell lie on a long import path is not met: the branch repair
takes the padding of most short paths (392 cells at the clock tree stage and
global route) off the long paths, but the general repair, which runs after
it at every stage, still pads where the short and long paths meet. The
target of at least +20 ps in the flow is met on this layout.
