Tile pipeline timing by stage
=============================

The tile's pipeline has 18 register ranks between the ``jb_`` input register
and the ``pp_`` output register, frozen at a latency of 18 cycles. The table
gives the worst setup slack of the registers of each rank at SS with the 5%
derates and 30 ps of uncertainty, on the routed tile with extracted
parasitics and its built clock tree. It is the rank table of the flow's finish
report (``build/lrf_tile/reports/6_final.txt``) for the layout that
``make signoff`` built and signed off from a clean checkout of commit 89ceb0b
(*Sign-off from a clean checkout*). The table is the same, figure for figure,
as that of the layout signed off at commit 1e54cd1, since the tile's flow did
not change between them. Sign-off reads the tile's worst setup slack as
+43.2 ps, 7 ps better than the flow's +36.0 ps. Every rank is positive.

====== ============================================== ========== ===========
rank   work                                           endpoints  worst (ps)
====== ============================================== ========== ===========
1      j bus input register                           259        +188.4
2      wrapping subtract, round bit, half-shell, qiqj 73         +39.7
3      clamp of d, qq                                 66         +229.5
4      square partial products                        198        +36.0
5      squares                                        153        +78.5
6      r² sum                                         98         +47.6
7      cutoff, segment, t, c2 read                    106        +333.7
8      t·c2 partial products                          134        +43.9
9      p1 round, c1 read                              121        +66.3
10     s1 = sat(c1 + p1)                              106        +77.3
11     t·s1 partial products                          116        +38.0
12     p2 round, c0 read                              107        +79.3
13     g = sat(c0 + p2)                               84         +62.1
14     qq·g partial products                          93         +36.2
15     k                                              66         +46.1
16     k·d partial products, three axes               132        +43.4
17     f, three axes                                  54         +36.0
18     f_i accumulate, −f, ``pp_data`` register       193        +42.8
====== ============================================== ========== ===========

The coefficient table (1,761 endpoints, +609.7 ps), the control registers
(+181.0 ps) and the pass-through register (+225.3 ps) are outside the ranks.

Cloned registers
----------------

No register has been cloned at either level, in the layouts built at 89ceb0b.
Two things show it:

- The layout tool copies registers only when told to, and the flow never
  tells it, so the default (no copies) holds at every stage.
- The register check (``make check-registers``, part of the quick checks)
  lists every flip-flop, latch and clock gate of the synthesized netlist and
  of the finished one by instance name. In the run at 89ceb0b both levels
  had the same set: 4,183 in the tile (4,100 flops and 83 clock gates) and
  3,523 at the top, none added and none removed. The check fails on a copy
  of the netlist with one register cloned and on one with a register
  dropped, which CI runs on every landing.

The segment index, t and the i record already travel with each slot as
pipelined copies in the RTL, and the ranks that read them (7, 8 and 11) kept
at least 38 ps after routing, so the flow's repair buffered their nets and
no copy was needed. The record of cloned registers is therefore empty, with
no fanout or slack to give.
