Tile pipeline timing by stage
=============================

The tile's pipeline has 18 register ranks between the ``jb_`` input register
and the ``pp_`` output register, frozen at a latency of 18 cycles. The table
gives the worst setup slack of the registers of each rank at SS with the 5%
derates and 30 ps of uncertainty at 893 ps, on the routed tile with extracted
parasitics and its built clock tree, timed by the Liberty tables as sign-off
times them (*Timing correlation of the f_i accumulate*). The 2.1 column is
the rank table of the flow's finish report (``build/lrf_tile/reports/6_final.txt``)
for the layout that ``make signoff`` built and signed off from a clean
checkout of 7f742bd (*Sign-off from a clean checkout*). The 2.0 column is
release 2.0's layout (the clean run of 9d4cccd) timed again the same way
with ``flow/retime.tcl``. Its report at the time, with the router's own
delay for inputs that switch together, read the ranks up to 46.5 ps lower
(rank 18) and the tile at +34.4 ps.

Release 3.0's ranks, with its merged squares and Horner products, are in
*Area recovery of release 3.0*, beside 2.1's.

In 2.1 the displacement and the charge product are carried by delay rings:
their entries are rank 4, and the last bank of each keeps the rank that the
last bank of the delay line had (15 and 13). Sign-off reads the tile's worst
setup slack as +41.2 ps. Every rank keeps at least the +15 ps that the plan
holds back.

====== ============================================== ========== ========== ==========
rank   work                                           endpoints  2.0 (ps)   2.1 (ps)
                                                      (2.1)
====== ============================================== ========== ========== ==========
1      j bus input register                           259        +132.0     +127.9
2      wrapping subtract, round bit, half-shell, qiqj 73         +42.2      +44.5
3      clamp of d, qq                                 66         +185.6     +164.2
4      square partial products; ring entries          822        +44.9      +52.8
5      squares                                        87         +62.0      +51.1
6      r² sum                                         32         +40.2      +38.5
7      cutoff, segment, t, c2 read                    40         +283.8     +230.8
8      t·c2 partial products                          68         +47.3      +41.3
9      p1 round, c1 read                              59         +57.4      +64.9
10     s1 = sat(c1 + p1)                              40         +61.5      +68.7
11     t·s1 partial products                          50         +34.7      +40.0
12     p2 round, c0 read                              37         +51.2      +52.4
13     g = sat(c0 + p2); last bank of qq              36         +53.2      +73.5
14     qq·g partial products                          45         +36.6      +42.9
15     k; last bank of d                              66         +47.4      +38.5
16     k·d partial products, three axes               132        +38.7      +37.0
17     f, three axes                                  54         +43.8      +41.1
18     f\ :sub:`i` accumulate, −f, ``pp_data``        193        +84.6      +87.0
====== ============================================== ========== ========== ==========

The endpoint counts are 2.1's. In 2.0's retimed table the banks of the
delay lines fall outside the ranks, since the rank rules now name the rings,
so its ranks 4 to 15 count fewer endpoints. The coefficient table (1,761
endpoints, +557.0 ps), the control registers (+88.3 ps) and the
pass-through register (+186.4 ps) are outside the ranks.

Cloned registers
----------------

No register has been cloned at either level in the layouts of 2.1. The
layout tool copies registers only when told to, and the flow never tells it.
The register check (``make check-registers``, part of the quick checks)
lists every flip-flop, latch and clock gate of the synthesized netlist and
of the finished one by instance name. In the clean run both levels had the
same set: 4,203 in the tile and 3,531 at the top, none added and none
removed, with the spare flops counted apart. The check fails on a copy of
the netlist with one register cloned and on one with a register dropped,
which CI runs on every landing. The record of cloned registers is therefore
empty, with no fanout or slack to give.
