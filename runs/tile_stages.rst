Tile pipeline timing by stage
=============================

The tile's pipeline has 18 register ranks between the ``jb_`` input register
and the ``pp_`` output register, frozen at a latency of 18 cycles. The table
gives the worst setup slack of the registers of each rank at SS with the 5%
derates and 30 ps of uncertainty at 893 ps, on the routed tile with extracted
parasitics and its built clock tree. It is the rank table of the flow's
finish report (``build/lrf_tile/reports/6_final.txt``) for the layout that
``make signoff`` built and signed off from a clean checkout of ea88a23, and
again of 9d4cccd, byte for byte (*Sign-off from a clean checkout*). Sign-off
reads the tile's worst setup slack as +41.0 ps, 6.6 ps better than the
flow's +34.4 ps. Every rank is positive. The same table for release 1.3's
layout timed at 893 ps is in *Closure at 893 ps*.

====== ============================================== ========== ===========
rank   work                                           endpoints  worst (ps)
====== ============================================== ========== ===========
1      j bus input register                           259        +132.0
2      wrapping subtract, round bit, half-shell, qiqj 73         +41.8
3      clamp of d, qq                                 66         +179.4
4      square partial products                        198        +44.3
5      squares                                        153        +62.0
6      r² sum                                         98         +40.2
7      cutoff, segment, t, c2 read                    106        +283.8
8      t·c2 partial products                          134        +43.7
9      p1 round, c1 read                              121        +57.4
10     s1 = sat(c1 + p1)                              106        +55.8
11     t·s1 partial products                          116        +34.4
12     p2 round, c0 read                              107        +51.2
13     g = sat(c0 + p2)                               84         +53.2
14     qq·g partial products                          93         +36.6
15     k                                              66         +42.3
16     k·d partial products, three axes               132        +38.2
17     f, three axes                                  54         +43.7
18     f\ :sub:`i` accumulate, −f, ``pp_data``        193        +38.1
====== ============================================== ========== ===========

The coefficient table (1,761 endpoints, +565.2 ps), the control registers
(+152.0 ps) and the pass-through register (+189.8 ps) are outside the ranks.

Cloned registers
----------------

No register has been cloned at either level in the layouts of 2.0. The
layout tool copies registers only when told to, and the flow never tells it.
The register check (``make check-registers``, part of the quick checks)
lists every flip-flop, latch and clock gate of the synthesized netlist and
of the finished one by instance name. In the clean run both levels had the
same set: 4,183 in the tile and 3,531 at the top, none added and none
removed, with the spare flops counted apart. The check fails on a copy of
the netlist with one register cloned and on one with a register dropped,
which CI runs on every landing. The record of cloned registers is therefore
empty, with no fanout or slack to give.
