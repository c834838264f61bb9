Closure at 893 ps
=================

Release 2.0 builds both levels again at 893 ps. We started from what the
reports of release 1.3 showed at the new period: its finished layouts from
the clean run of 1d3efde, timed again with 2.0's constraints by
``flow/retime.tcl`` (flow timing on the extracted parasitics, 30 ps of
uncertainty and the 5% derates). The tile missed by 15.6 ps and the unit by
25.3 ps:

========================================= ============= ====================
class                                     1.3 at 893 ps 2.0, flow
========================================= ============= ====================
tile ranks 2, 4, 8, 9, 11, 14, 16, 17     −5.1 to −15.6 +34.4 to +57.4
tile ranks 6 and 13                       +1.8, +1.0    +40.2, +53.2
tile rank 18, the f\ :sub:`i` accumulate  +12.7         +38.1
unit import endpoints (front end)         −25.3         +14.8
spine column sums                         −17.8         +35.1
force bank write sums                     +0.7          +39.8
========================================= ============= ====================

The 2.0 column is the flow's finish report of the layouts built with 5
threads at ea88a23 (``build/*/reports/6_final.txt``), which ``make signoff``
rebuilt from a clean checkout (*Sign-off from a clean checkout*). Each class
is described below with its cause and fix.

Tile ranks
----------

Every rank that missed held logic sized and given its threshold against
943 ps. The repair of each stage stops once a path meets its margin, so the
50 ps that 893 ps takes had never been asked of these paths. The report of
the 1.3 layout at 893 ps shows it as a rank table (``retimed.txt``):

====== ============================================== ========== ==========
rank   work                                           1.3 at 893 2.0
====== ============================================== ========== ==========
1      j bus input register                           +138.6     +132.0
2      wrapping subtract, round bit, half-shell, qiqj −5.1       +41.8
3      clamp of d, qq                                 +153.9     +179.4
4      square partial products                        −14.4      +44.3
5      squares                                        +29.8      +62.0
6      r² sum                                         +1.8       +40.2
7      cutoff, segment, t, c2 read                    +282.4     +283.8
8      t·c2 partial products                          −8.3       +43.7
9      p1 round, c1 read                              −6.2       +57.4
10     s1 = sat(c1 + p1)                              +33.2      +55.8
11     t·s1 partial products                          −15.3      +34.4
12     p2 round, c0 read                              +37.8      +51.2
13     g = sat(c0 + p2)                               +1.0       +53.2
14     qq·g partial products                          −7.9       +36.6
15     k                                              +6.0       +42.3
16     k·d partial products, three axes               −8.6       +38.2
17     f, three axes                                  −15.6      +43.7
18     f\ :sub:`i` accumulate, −f, ``pp_data``        +12.7      +38.1
====== ============================================== ========== ==========

We built the tile again from synthesis with the 893 ps constraints and no
other change. Synthesis gave 13,709 cells against 13,615, with 11.4% SLVT
against 11.3%, and the repairs of placement, the tree and global route then
worked to the new period. Every rank ends at +34.4 ps or more, and the
finished tile holds 15.1% SLVT against 15.8% at 1.3. No RTL change, no logic
moved between ranks and no Vt or sizing setting of our own was needed, so the
latency stays 18. The tile's sign-off reads +39.1 ps of setup and +6.8 ps of
hold in a run of the tile built at 741c9cd.

Unit import endpoints
---------------------

The import share counts from the mean clock arrival, 893 − 470 − 30 = 393
ps, but a front end register captures at its early arrival and shares no
clock path with the register that the port delay counts from. The finish
report now lists every endpoint behind ``imp_*``, ``exp_ready`` and
``rst_n`` with its share net of that early capture (``6_final_ports.txt``):

====== ==================== ======== ======== ========
layout endpoint             share    logic    slack
====== ==================== ======== ======== ========
1.3    ``frame_error``      314.9 ps 340.2 ps −25.3 ps
1.3    ``previous_order``   310.6 ps 332.7 ps −22.1 ps
1.3    ``atom_count``       306.9 ps 327.7 ps −20.8 ps
2.0    ``word_cell[0]``     329.2 ps 314.4 ps +14.8 ps
2.0    ``previous_order``   332.8 ps 317.1 ps +15.6 ps
2.0    ``frame_error``      330.4 ps 312.8 ps +17.6 ps
====== ==================== ======== ======== ========

Two fixes add up here. The unit's repairs at 893 ps take the logic from
about 330 ps to about 315 ps, as in the tile. That alone left the front end
at +8.7 ps in the flow (run at 33cc350 with the 893 ps clock). The second
fix is at the leaves: the 28 frame registers on free-running leaves that
capture from the import ports (``atom_count``, ``previous_order``,
``has_previous``, ``frame_error``, ``ready``, ``first_word``, the word flags
and the cause strobes) are clocked one BUFx4 after their leaf, about 20 ps
later at SS, which the clock-tree stage inserts by query
(``flow/lrf_unit/cts.tcl``, IMPORT REGISTERS). Their own paths onwards had
176 ps or more to spare. The front end then ended at +20.8 ps in the flow,
and the unit's sign-off read +19.4 ps (run of the layout built at
741c9cd).

We did not shorten the west block's branch. A shorter branch takes derate
off the capture, but it also clocks the capture earlier against the mean
that the port delay counts from, and the two nearly cancel. Delaying all the
front end's import registers, the 135 on the gated word clock too, gave
+25.7 ps but padded their hold paths from the ports, so only the
free-running ones were taken. The gated ``word_cell[0]`` is now the worst
import endpoint.

``exp_ready`` keeps 59.8 ps or more and ``rst_n`` 133.5 ps.

Spine and force banks
---------------------

The column sums from the tiles' ``pp_data`` and the banks' write sums had
the same cause as the tile's ranks, and the rebuild at 893 ps closed them
without a change: +35.1 ps and +39.8 ps in the flow. The path from a tile's
``pp_data`` pin into ``u_spine.column_sum`` keeps +45.2 ps with the tile's
view, and the spine's ``jb_`` registers reach the tiles' first rank with
+200.6 ps. Sign-off derates the SRAMs' typical-only arcs by 10%, and the
banks' paths through them are estimates.

At the clock tree, the builder now leaves the tiles' registers up to 13 ps
ahead of the top's at SS, where the stage allowed 10. Taps of BUFx4 in place
of BUFx8 balanced them to 5.5 ps, but took the spine's column sums from
+8.8 to +4.1 ps at global route, since a later tile launches ``pp_data``
later. The stage now allows 15 ps, and the j bus pays for it with 200 ps to
spare.

Hold at the unit's ports in flat timing
---------------------------------------

Flat timing read hold at FF 6.6 ps short, from ``imp_data`` into
``u_front_end.word_data``, and then 4.1 ps from ``rst_n`` and 2.1 ps from
``exp_ready``. Flat timing counts the port budgets from the mean of every
register, the tiles' included, and those sit up to 13 ps ahead of the top's,
so every port path captured at the top reads that much worse than in the
unit's own timing. The unit's hold repair now takes ``imp_*``, ``rst_n`` and
``exp_ready`` 15 ps early (``flow/lrf_unit/repair.tcl``), as it did
``pt_in`` and ``scan_in`` by 10 ps. Flat hold went to +3.1 ps, and +5.8 ps
on the layouts of ea88a23.

Global route overflow in the spine
----------------------------------

With the spare groups of 2.0, one global route kept 1 track of overflow
after 30 rounds, at x = 187 um in the spine, where a BUFx12f of a gated
clock branch stood beside the via stack of an M7 strap. The clock buffers
now keep a site free on each side in detailed placement, and the unit routed
clean. That run also moved the worst import endpoint from +20.4 to +14.8 ps
(``word_cell[0]``).

Flat setup inside the tiles
---------------------------

Flat timing reads the f\ :sub:`i` accumulate of column 0's south tile at
+5.3 ps, where the tile's own flow timing reads the same path at +38.1 ps
and its sign-off at +86 ps. The clock's spread costs both the same 1.7 ps.
The difference is in the data path: the full adders of the carry chain read
about 11 ps slower each through their A input in the flat session. We did
not find why, and the figure is positive, so it stays listed.

Registers cloned
----------------

No register was cloned at either level. The register check in the quick
checks lists every flop, latch and clock gate of the synthesized and the
finished netlists by name, and both sets were the same in the clean run. The
record of cloned registers is empty.

What was not run
----------------

- The classes were not timed at sign-off one by one: sign-off gives each
  level's worst path only.
- The 1.3 layouts were timed at 893 ps in the flow, not by the sign-off
  command.
