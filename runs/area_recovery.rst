Area recovery of release 3.0
============================

Release 3.0 is release 2.1 in a smaller outline at 893 ps. The tile loses
the registers that the area study found it can do without, its core is
sized again from its own netlist at 58%, and the unit's outline follows from
the tile. The period, function, tile count, latencies (18 and 8), every
cycle at the ports, the pin order, edges and layers and the port budgets
are those of 2.1. The figures of 3.0 come from ``make signoff`` on a clean
checkout of dfdab6b (*Sign-off from a clean checkout*), those of 2.1 from the
clean run of e10203d, unless a row names another run.

Register cuts
-------------

Each cut is one of the area study's variants (*Tile register cuts and an
outline at 58%*). A freed stage keeps a plain register rank, so the latency
stays 18 and every live bit keeps its bank. No register loses its reset.

=================== ========== ========= =====================================
cut                 registers  taken     why
=================== ========== ========= =====================================
whole squares       100        yes       stage 3 forms each square whole,
(stage 3)                                stage 4 sums them, rank 6 carries r²
whole Horner        54         yes       each step registers its product's
products                                 quotient and round-up bit only
readout flag        15         yes       ``filled``, set by the first clear
                                         after reset, takes the place of the
                                         15-rank chain, and keeps its reset
r² in 31 bits,      4          yes       the top clamps the cutoff below
cutoff in 30                             2\ :sup:`30`
whole force         78         no        with delays its stage drew more
multiply (stage 15)                      than 2.1's (below)
charge product's    1          no        larger in the study (+10 um²)
sticky bit
whole k multiply    27         no        larger in the study (+3.7 um²)
reset classes       0          no        no area saved, and the stage clock
                                         gates' enables and the clear chain
                                         stay unknown after a power-up reset
=================== ========== ========= =====================================

The first layout took every cut of the plan, the force multiply included
(0fcf35d). The run with delays (*Glitch power of release 3.0's merged
stages*) then found the force multiply's stage at 2.117 mW against 2.1's
2.084 mW on the tile workload at TT, although its registers saved 0.208 mW:
the whole 18 by 16 bit arrays were larger and their glitches ran into the
final adder. The squares, both Horner products and the readout flag drew
less with delays. The force multiply's rank went back in at 805b693, and on
the release's layout each merge that stays draws less with delays than
2.1's stage (squares −0.256, Horner products −0.149 and −0.095, readout
−0.022 mW).

The benches, coverage and mutant checks of the sign-off command pass on
3.0's RTL. The mutation run leaves one survivor, the stage control taking
its next state during reset (``rtl/tile/lrf_tile.sv``, the reset condition
of ``live``, ``clear`` and ``filled``). The two-state benches can't see it,
because a 16-cycle reset with ``slot_load`` low flushes the chains with
zeros. The project's four-state check catches it, and a damaged copy with
that change is now one of its bad inputs (``pp_data`` unknown a cycle after
reset), as is a copy whose ``clear`` chain loses its reset (``pp_data``
unknown 17 cycles after reset).

Tile
----

The scan-size area counts every flop at its scan twin's size, as the
floorplan does. The tile's core is frozen at 56.592 x 76.140 um (1,048
sites by 141 row pairs), sized for the netlist with every cut, which stands
at 57.97% there. The release's netlist keeps the force multiply's rank and
stands at 58.35%, inside the floorplan check's 58 ± 0.5%. A core sized to
58.0% for it (56.916 um wide) would have made the unit 580.3 um wide
(108,420 um², 80 um² under the goal's ceiling), so the core was kept.

================================== ================= =================
figure                             2.1               3.0
================================== ================= =================
registers, synthesized             4,120             3,947
clock gates                        83                83
cells, synthesized                 13,467            13,136
cell area, synthesized             2,295.8 um²       2,226.5 um²
cell area, flops at scan size      2,596.1 um²       2,514.2 um²
core                               57.294 x 77.760   56.592 x 76.140
outline                            59.454 x 79.920   58.752 x 78.300
                                   (4,751.6 um²)     (4,600.3 um²)
utilization at the floorplan       58.3%             58.35%
cells, routed                      15,054            14,919
cell area at sign-off              2,764.5 um²       2,700.8 um²
scan chains                        6 of 689          6 of 659 or 660
setup at SS / hold at FF,          +41.2 / +3.8 ps   +42.3 / +6.7 ps
sign-off
worst rank in the flow             +37.0 ps          +35.1 ps
SLVT share of the cells, flow      16.2%             18.1%
power, tile workload, TT           9.808 mW          9.294 mW
of which registers                 4.149             3.783
clock gates                        0.209             0.221
clock buffers                      0.951             0.870
logic                              4.460             4.379
power with delays (glitch run)     11.696 mW         11.073 mW
================================== ================= =================

The registers save 0.37 mW and the clock tree 0.08 mW. The logic draws
0.08 mW less, since the merged products replaced partial products of wider
operands. With delays the tile saves 0.62 mW, more than without, because
the merged squares and Horner products also glitch less.

Tile stages
-----------

The rank table of the flow's finish report, timed by the Liberty tables at
SS. Every rank keeps at least the +15 ps that the plan holds back.

====== ================================================ ========== ========== ==========
rank   work in 3.0                                      endpoints  2.1 (ps)   3.0 (ps)
                                                        (3.0)
====== ================================================ ========== ========== ==========
1      j bus input register                             259        +127.9     +116.9
2      wrapping subtract, round bit, half-shell, qiqj   73         +44.5      +41.0
3      clamp of d, qq                                   66         +164.2     +227.2
4      whole squares; ring entries                      777        +52.8      +38.4
5      r² sum                                           31         +51.1      +39.5
6      r² carried                                       31         +38.5      +727.2
7      cutoff, segment, t, c2 read                      40         +230.8     +268.1
8      t·c2 whole, rounded                              41         +41.3      +35.1
9      p1 carried, c1 read                              59         +64.9      +292.0
10     s1 = sat(c1 + p1)                                40         +68.7      +95.0
11     t·s1 whole, rounded                              23         +40.0      +39.0
12     p2 carried, c0 read                              37         +52.4      +314.7
13     g = sat(c0 + p2); last bank of qq                36         +73.5      +77.4
14     qq·g partial products                            45         +42.9      +41.3
15     k; last bank of d                                66         +38.5      +45.7
16     k·d partial products, three axes                 132        +37.0      +43.7
17     f, three axes                                    54         +41.1      +40.1
18     f\ :sub:`i` accumulate, −f, ``pp_data``          193        +87.0      +92.5
====== ================================================ ========== ========== ==========

The work that a merge moved lands one rank earlier: the squares' final
adders in rank 4 and the r² sum in rank 5, each Horner product's final adder
and rounding in ranks 8 and 11. The ranks that now only carry a value (6, 9,
12) have hundreds of picoseconds in hand.

Unit outline
------------

The unit's floorplan derives the outline from the tile (*Omeyocan-LRF
specification*, section Floorplan). The west block, the strips and the spine
setting are those of 2.1.

================================== ================= =================
figure                             2.1               3.0
================================== ================= =================
column pitch                       61.776 um         60.912 um
channel between tiles              2.32 um           2.16 um
tile rows apart (spine)            20.52 um          21.60 um
core                               581.526 x 186.84  574.776 x 184.680
outline                            583.686 x 189.0   576.936 x 186.840
                                   (110,316.7 um²)   (107,794.7 um²)
width over height                  3.09              3.09
================================== ================= =================

Sixteen narrower tiles take 6.75 um off the array. The height falls by
2.16 um: each of the two rows is 1.62 um lower, and the tile's M4 pins put
the mirrored north row 1.08 um further from the south row than the spine's
20.52 um.

Two faults of the unit's floorplan showed up with the new tile:

- The column pitch is the tile's width plus the channel, rounded up to the
  0.432 um step of the site and M5 grids. 58.752 + 2.16 = 60.912 um is
  exactly 141 steps, but the sum in floating point came out a hair above
  it and was rounded to 142 steps, 61.344 um, which made the unit 3.0 um
  wider (108,360 um²). The sum is now rounded to database units first.
- At the narrower pitch the global route ended one track short (congestion
  report: M5, capacity 5, over column 1's ``clk`` and ``rst_n`` pins at the
  tile's spine edge). The M7 straps stood at a 10.8 um pitch from the core's
  edge, and a VDD and VSS pair fell right over those pins. Their M2 to M7
  via stacks in the spine's rows close the vertical tracks under them, and
  the clock net carries its wider rule there. The straps now stand at a
  sixth of the column pitch (10.152 um), at the same places in every tile,
  with each tile's ``clk`` pin midway between two pairs. The route then
  ends without overflow.

The spine's height was checked again at the new pitch by the global route's
guides (``make LEVEL=lrf_unit route-usage``): the west half of the spine,
where both copies of the j bus and the returning half sums run, uses 26.1%
of the M2 to M7 tracks (M4 45.0%, its fullest gcell 108%) against 26.7%
(M4 46.8%, fullest 100%) in 2.1's unit at 20.52 um. The spine therefore
carries as much as before in a little more height, and its setting stays at
20.52 um. A lower spine was not tried. The strips' contents and fill are in
the specification's Floorplan section (``make LEVEL=lrf_unit strip-fill``).

Unit timing
-----------

The first unit with 3.0's tile came out with the import group at +9.3 ps in
the flow, against +26.7 ps in 2.1. Its worst path, from ``imp_data[66]`` to
``u_front_end.previous_order[5]``, carried three delay cells (130 ps) that
the routed repair had added for the ports' early hold. Hold repair keeps a
floor of 20 ps of setup at placement and global route, but the routed
repair had been called without it. With the floor there too, the import
group ends at +18.3 ps. Its paths still carry delay cells, because the
ports are repaired for data 15 ps before their budget, so the group's
slack moves between layouts, as it did in 2.1.

================================== ================= =================
figure                             2.1               3.0
================================== ================= =================
setup at SS / hold at FF, sign-off +27.0 / +8.1 ps   +17.5 / +5.6 ps
flat, setup at SS / hold at FF     +17.4 / +7.1 ps   +10.0 / +7.3 ps
import group (flow)                +26.7 ps          +18.3 ps
spine                              +37.3 ps          +54.0 ps
force banks                        +80.8 ps          +58.7 ps
export                             +144.6 ps         +115.8 ps
sequencer                          +110.3 ps         +110.5 ps
tiles' registers against the       12.2 / 11.2 ps    3.2 / 7.5 ps
top's, SS / FF
mean clock arrival, SS / TT / FF   418 / 324 / 271   411 / 318 / 265
hold buffers at the top            895               1,161
SLVT share, tile / top / unit      16.2 / 15.6 /     18.1 / 10.8 /
                                   16.2%             17.5%
static drop, tile + top            0.32% + 1.51%     0.47% + 1.18%
scan chains, longest               689               660
unit power, TT, workload           204.7 mW          196.3 mW
energy per pair interaction        12.127 pJ         11.627 pJ
================================== ================= =================

Every group of the unit and every rank of the tile keeps at least the
+15 ps that the plan asks for. The tile's static drop rose from 0.32% to
0.47% in the smaller tile with the same grid, within its 1.0%.

Not checked, and weaker than 2.1
--------------------------------

- The import group's slack depends on where the routed repair pads the
  ports' hold, and it was +9.3 to +30.8 ps over the four unit layouts of this
  work. The sign-off setup of +17.5 ps and flat setup of +10.0 ps are below
  2.1's.
- The top has 1,161 hold buffers against 895, and its spare reach rose from
  33.70 to 36.42 um (bound 40 um), set by a hold buffer that the routed
  repair placed away from the groups. The tile has 12 spare groups (1.45%)
  against 13 (1.55%), since its covering rule needs one group fewer in the
  smaller core; its reach is 17.66 um against 18.01 um.
- The force multiply's merge was judged on 3.0's first layout by a margin of
  0.033 mW, and it was not built again with another layout.
- The core was sized for the netlist with every cut and kept for the
  release's netlist at 58.35%.
- Glitch power stays out of the specification's power figure, which is the
  sign-off run's.
