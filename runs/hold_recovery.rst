Hold buffer recovery
====================

Release 1.0 (layouts of commit 89ceb0b) held 1,723 hold buffers in the tile
and 3,348 at the top of the unit, 30,916 in the whole unit, all of them
switching with functional data. This record counts
them, says why they were needed, lists the trials that took them out and
gives the figures before and after. The layouts of 1.0 were rebuilt for it
from commit 065d527, whose flow is that of 89ceb0b, and gave the same cell
counts and the same sign-off power.

Count at 1.0
------------

The hold buffer check (``make check-hold-buffers``, run by ``make signoff``
at both levels) follows each hold buffer's output through further buffers to
the pins that the chain ends at, and sums the buffers' power from the
sign-off run's per-instance table at TT on the sustained workload. On the
1.0 layouts, with the power of ``signoff run --only power`` on them:

========= ======= ===== ===== ====== ===== ===== ====== ===========
level     buffers scan  data  logic  macro port  mixed  power
========= ======= ===== ===== ====== ===== ===== ====== ===========
tile      1,723   1,535 188   0      0     0     0      0.157 mW
top       3,348   922   1,448 21     753   164   40     1.100 mW
========= ======= ===== ===== ====== ===== ===== ====== ===========

*scan* ends at a scan flop's ``SI``, *data* at a flop's ``D``, *logic* at
any other cell input, *macro* at a tile's or an SRAM's pin, *port* at an
output port, and *mixed* reaches more than one class. At the top, 933
buffers reach an ``SI`` pin when the mixed ones are counted. The tile's 188
data buffers end on ``pt_out`` (from ``pt_in``), ``u_slot`` (from the j
bus) and the displacement banks. The top's data buffers end mostly on the
import data registers ``u_front_end.word_data`` (973 chains) and the spine's
column, half and pair sums. Its macro class is the tiles' ``pt_in`` and
``scan_in`` pins and the position SRAMs' write data.

Why the buffers were there
--------------------------

We read the hold paths of the 1.0 layouts and of the first trials at FF.

- **Scan links.** The chains were stitched by location after the first
  global placement, before any clock tree, so that neighbours often hung on
  different leaves or clock gates. A QN-to-SI link has 23 to 31 ps of
  clock-to-output at FF against a library hold time of 2.5 to 6 ps, the 8 ps
  of uncertainty and the repair's margin. Two flops on one leaf meet that
  with 10 to 20 ps to spare, while two flops behind sibling gates of the
  tile's table (``u_table.g_row[23]`` into ``g_row[29]``) parted after
  ``clkbuf_2_2__f_clk`` and arrived 83 and 99 ps after the edge, which left
  7 ps.
- **Padding beyond the margin.** The repair pads ends that already meet its
  margin, to keep slack in hand. At the top's global route at 1.0 it found 47
  failing ends and a worst slack of +0.4 ps, yet inserted 1,679 buffers. A
  spine path (``u_spine.pair_sum[280]`` into ``half_sum[184]``) ended at
  +53.1 ps after routing with five buffers, where one or two would have
  served.
- **Import data registers.** ``imp_data`` has no minimum delay after the
  mean clock arrival that the port budgets count from, and the gate of
  ``word_data`` sat 13 levels deep. In the layout of trial t1 the registers
  were clocked 49 ps after the reference register's early arrival, so each
  bit needed about 64 ps of delay for that lateness, the uncertainty and the
  hold time.
- **Spine sums.** A tile's ``pp_data`` is launched through the column's tap
  and the tile's own tree, while ``column_sum`` is clocked through six more
  levels of the top's tree, its gate and a leaf. Both share the tree only
  down to a leaf of the trunk, so the derates on about 160 ps of unshared
  clock count against the short carry bits of the adder. Sibling gates of
  the spine add to it: ``gen_half_sum[1]``'s gate was an ICGx3 with a tree of
  three levels behind it, 46 ps later than the pair sums' gate.
- **Long trunk stages.** At the top's global route, levels of the trunk
  took 37 to 58 ps at FF. The routed clock of 1.0 ran 2.3 mm of its 7.7 mm on
  M2 and M3, at 36 to 46 ohm/um against 12 to 20 on M4 to M7.

What was changed
----------------

- **Scan order from the clock tree** (``flow/scan_order.tcl``, in the clock
  tree stage before any repair). The flops are ordered by the tree: leaves
  follow each other depth first, each branch's children from the latest
  clocked to the earliest at FF, and the walk within a leaf takes the nearest
  flop next. The order is cut into as many chains as before, of equal length
  to one flop, and each piece goes to the port pair nearest its flops. Each
  ``SI`` is then connected straight to its predecessor's ``QN``, and buffers
  left without a load are removed. The chain count, each chain's ports, the
  limit of 1,000 flops and the tiles' own chains are kept, and the scan
  shift check passes through every chain.
- **Hold repair.** Both levels pad only the ends that miss the margin, and
  hold repair alone may use the kit's delay cells HB1xp67 to HB4xp67, which
  the weak-cell bar otherwise keeps out. The routed repair of the unit gets
  the same options.
- **Routed repair margins of the unit.** The routed repair now aims at
  35 ps of setup in place of 3 and 9 ps of hold in place of 2. With 3 ps the
  finished unit read +11.0 ps of setup in the flow's report, 21.8 ps under
  the flow's +32.8 ps at 1.0. Its hold read -2.1 ps with 2 ps of margin
  (trial uL) and +2.1 ps with 6, since the finished layout reads the tiles'
  ``pt_in`` ports 4 ps worse than the repair's own extraction. From the same global route, 35 and 9 ps gave
  +35.6 ps of setup and +5.3 ps of hold for three more cells. A setup margin
  of 30 ps at the tree and global route instead gave +23.7 ps.
- **Clock layers at the top.** The unit's clock is routed on M4 to M7.

Links' length
-------------

The links' length is the sum of Manhattan distances between neighbouring
flops' centres, from ``scan_in`` to ``scan_out`` (report
``6_1_scan.txt`` of each level).

========= ======= ============= =============
level     flops   as stitched   tree order
========= ======= ============= =============
tile      4,100   4,874 um      12,742 um
top       3,442   14,183 um     15,026 um
========= ======= ============= =============

The tile's links are 2.6 times as long, since a leaf's flops lie in a patch
that a walk by columns crossed in one pass. Routing still had no overflow,
and the tile's routed utilization fell with the buffers.

Trials
------

Each trial changed one thing and ran from the same placement to global
route, on 3 to 4 threads. Hold buffers are counted in the global-routed
database, and setup and hold are the flow's own worst slacks there. The
tile's trials come first, since the unit is synthesized on the tile's views:
every change of the tile gives the unit another netlist and placement.

========= ============================================ ======= ========= ======== ======
trial     change (tile)                                hold    setup SS  hold FF  cells
                                                       buffers
========= ============================================ ======= ========= ======== ======
1.0       as released                                  1,723   +28.7 ps  +8.1 ps  16,424
t1        scan order from the tree                     292     +29.8 ps  +8.7 ps  15,077
tA        t1, padding only the ends that miss          84      +29.9 ps  +8.2 ps  14,869
tB        t1, delay cells for hold                     134     +29.9 ps  +8.7 ps  14,919
tAB       t1, both                                     33      +29.9 ps  +8.1 ps  14,818
tC        t1, BUFx12f and BUFx16f only, BUFx16f root  344     +28.2 ps  +9.7 ps  15,219
tL        tAB, clock routed on M4 to M6                79      +28.1 ps  +8.0 ps  14,908
========= ============================================ ======= ========= ======== ======

Of t1's 292 buffers, 15 ended at ``SI`` and 277 at ``D`` (121 on ``pt_out``,
83 on ``u_slot``, 49 on the displacement banks). The tree of only the
strongest buffers (tC) left the tile's insertion where it was, 139 to 179 ps
at SS against 139 to 183, since its depth is set by the gated branches and
not by weak buffers, and it moved the skew onto other registers. The clock
on M4 to M6 (tL) made the short leaf nets climb, cost 2 ps of setup and
raised the SLVT share to 17.7%. We kept tAB.

========= ============================================ ======= ========= ======== ======
trial     change (top, tile of tAB)                    hold    setup SS  hold FF  cells
                                                       buffers
========= ============================================ ======= ========= ======== ======
1.0       as released, with the tile of 1.0            3,348   +20.6 ps  +8.3 ps  22,047
u0        scan order from the tree                     6,331   +13.2 ps  +7.7 ps  24,792
uA        u0, padding only the ends that miss          1,797   +7.6 ps   +5.4 ps  20,339
uB        u0, delay cells for hold                     4,356   +11.8 ps  +8.4 ps  22,820
uAB       u0, both                                     1,477   +3.6 ps   +5.3 ps  20,003
uR        uAB, the tree evened out after it is built   1,477   +3.6 ps   +5.3 ps  20,003
uNB       uAB, no tree waits for another's hold        1,477   +3.6 ps   +5.3 ps  20,003
uL        uAB, clock routed on M4 to M7                1,043   +16.1 ps  +5.3 ps  19,756
uW        uL, import gate and SRAMs fed earlier        1,411   +8.6 ps   +5.4 ps  19,973
========= ============================================ ======= ========= ======== ======

With the tile of tAB, the unit's synthesis and placement came out
otherwise, and the tree builder made a tree of 14 levels whose latency ran
from 329 to 498 ps at SS against 282 to 447 at 1.0. That is why u0 has more
buffers than 1.0, although its scan links took only 21 of them against 928.
Padding only the misses (uA) took the most out. Evening out the tree (uR)
and forbidding a tree to wait for another's hold (uNB) changed nothing. With
the clock on M4 to M7 (uL), the builder priced the trunk on those layers and
built a tree from 272 to 445 ps, and column sums fell from 562 to 253
buffers, setup rose by 12.5 ps and the SLVT share fell from 13.4 to 8.7%.
The placer reads the clock layers too, so uL's placement differs from the
others. We kept uL.

For the import registers (uW) a feed buffer beside a driver higher in the
tree clocked ``u_front_end.u_gate_word``, aimed 25 ps ahead of the mean at
FF, and the SRAMs were aimed 60 ps ahead so that their write data kept its
hold. The trunk's levels lie 30 to 40 ps apart, so the gate came only 8 ps
ahead, and four SRAMs landed 92 to 102 ps ahead. Their read data then needed
hold buffers into ``u_export`` (824) and ``read_force_q`` (252), and
``slot_data`` (273), which takes ``word_data`` through a multiplexer, needed
them as well. We dropped uW. In uL the import registers keep 352 hold cells,
about three a bit, and the column sums 253.

The scan order's first form moved, at a chain's end, the whole buffer path
from the old last flop to the scan output. At the top three of those buffers
also drove logic (``exp_data[32]``, ``exp_data[79]`` and an SRAM's
``wd_in[2]``), which then took the new last flop's data. The first clean
sign-off of 1.1, at commit 6535a99, failed equivalence, the RTL check and the
gate-level benches on it (*Sign-off from a clean checkout*). The script now
moves only the pins that lead to the scan output alone, and fails when the
source of any other input, traced through buffers, has changed. Run once
with the old walk, it failed on six inputs, the three nets above among them.

Before and after
----------------

The figures after come from ``make signoff`` on a clean checkout of
0b6ac93 (*Sign-off from a clean checkout*), the hold buffer counts and their
power from the hold buffer check of that run. Those before come from the
1.0 layouts as counted above and from the clean checkout of 89ceb0b.

=============================== ==================== ====================
figure                          1.0                  1.1
=============================== ==================== ====================
hold buffers, tile              1,723 (0.157 mW)     33 (0.005 mW)
hold buffers, top               3,348 (1.100 mW)     776 (0.202 mW)
hold buffers, whole unit        30,916               1,304
top's hold buffers by class     scan 922, data       scan 1, data 545,
                                1,448, logic 21,     logic 8, macro 217,
                                macro 753, port 164, port 3, mixed 2
                                mixed 40
cells placed, tile / top        16,424 / 22,048      14,818 / 19,443
cells, whole unit               284,832              256,531
worst setup at SS, sign-off     tile +43.2 ps,       tile +41.1 ps,
                                unit +37.6 ps        unit +40.9 ps
worst hold at FF, sign-off      tile +7.0 ps,        tile +7.7 ps,
                                unit +6.3 ps         unit +3.9 ps
flat timing, setup SS / hold FF +19.4 / +3.4 ps      +34.9 / +6.1 ps
power at TT, tile               11.185 mW            11.047 mW
power at TT, unit (estimate)    225.61 mW            222.44 mW
power of the top's own cells    34.25 mW             33.28 mW
unit insertion delay, SS / FF   397 / 249 ps         416 / 270 ps
SLVT share, tile / top / unit   14.9 / 6.0 / 14.2%   15.2 / 9.9 / 14.8%
static drop, tile / top         0.37% / 1.34%        0.38% / 1.18%
wire, tile / top                67,734 / 367,200 um  75,780 / 360,950 um
=============================== ==================== ====================

Of the tile's 0.138 mW, the scan order gave 0.015 mW and the hold repair's
settings 0.123 mW, by ``signoff run --only power`` on trial t1 and on the
released tile. With the scan order alone the tile's hold buffers fell from
0.157 to 0.101 mW, while switching rose by 0.046 mW on the longer links. At
the top, 0.90 mW of the 0.96 mW is the hold buffers' own; the rest was not
split by change. The unit's insertion delay rose by 19 ps at SS, since its
tree is built anew on another netlist; the port budgets count from the mean
arrival, so integration delivers ``clk`` that much earlier.

What was not checked
--------------------

- The power of each change was measured for the tile only (trial t1 and
  the released tile). At the top the power table gives the hold buffers'
  own share, and the rest of the difference is not split.
- The unit's worst hold at FF is 2.4 ps under 1.0's (+3.9 against
  +6.3 ps), within the 5 ps that the release allows.
- The links' length is the distance between flop centres; the routed wire
  of a link shares its net with the flop's functional loads, so it is not
  read apart.
- The trials ran to global route only. The kept settings were then run to
  sign-off once, in the run above.
