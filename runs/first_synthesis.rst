First synthesis and the tile count
==================================

The first synthesis of each level at full size set ``TILES``. We synthesized
the tile and the top (with the tile as a library cell) at SS, LVT and SLVT,
943 ps, and counted cells before placement. The figures below are from the
flow's synthesis reports at commit 9ff1e82, whose tile RTL is that of abbf81f.

========================== ============ ===========
level                      cells        flops
========================== ============ ===========
``lrf_tile``               13,615       4,100
``lrf_unit`` (own cells)   12,781       3,442
========================== ============ ===========

The plan estimated 28,000 cells a tile and 17,000 at the top, about 465,000
over the unit. The tile came out at less than half of that. Its flops are
close to the plan (1,728 of them hold the coefficient table), but ASAP7's
compound cells make the multipliers and adders far smaller than estimated.
Placement adds port buffers and repair (14,454 tile cells, 17,400 top cells).

================ ========================= =================================
``TILES``        cells after placement     note
================ ========================= =================================
12               190,848                   12 x 14,454 + 17,400
14               219,756
16               248,664                   nearest to 465,000, chosen
================ ========================= =================================

All three counts lie far below the estimate, so 16 tiles is the only choice the
rule allows, and the unit is not shrunk. We add no logic to reach the
estimate, because every cell must serve the function. The signoff ceilings of
56,000 cells for the tile and 34,000 for the top are far from binding.

Nothing failed in this run. Timing at synthesis is an estimate with ideal
clocks and is not recorded here, because placement judges it.
