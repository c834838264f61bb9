Unit clock tree and hold repair
===============================

The unit's finished netlist at commit da7dbf0 held 5,316 hold buffers, 22% of
its cells, and its worst setup path ran from a tile's ``pp_data`` into
``u_spine.column_sum`` with +14.6 ps at sign-off. This record says where the
launch and capture clocks of those paths part, what was tried on the tree,
and what was kept.

Where the clocks part
---------------------

We read the hold paths of the unit's clock-tree stage at FF on the layout of
commit 730c4c6 (the same flow as da7dbf0), with the flow's estimated wires.

- Tile into column sum, ``gen_column[0].u_tile_south/pp_data[79]`` into
  ``u_spine.column_sum[79]``: both clocks share the trunk down to
  ``clkbuf_5_0__f_clk`` (155 ps early, 175 ps late). From there the launch
  goes through one leaf buffer and the column's tap into the tile, whose
  Liberty adds 129 ps up to ``pp_data``, and the capture through six more tree
  levels, the column's clock gate and a leaf buffer, 321 ps in all.
- Column sum into pair sum, inside the spine: both share the tree down to
  ``clkbuf_leaf_16_clk``, and part at two clock gates of the same level.
  Their late and early arrivals lie 42 ps apart, of which the common path
  gives back 34 ps.

We counted the 5,316 hold buffers by the register that each chain ends at:
943 on the import data registers (``u_front_end.word_data``), 1,371 on the
column, pair, half and partial sums' data inputs, and 1,358 on scan links
(``SI`` pins), 1,131 of them into the sums and ``u_export``. The rest end at
the banks, the sequencer and the front end, or at buffers of the tree's
repair. A chain that ends at several registers counts once for each. Hold at each of these is
the clock uncertainty of 8 ps, the library hold time, and the 5% derates on
the part of the tree that launch and capture do not share, less the
clock-to-output time. The tree's depth therefore sets most of it.

The column's tap
----------------

Hanging a column's sum registers on the column's tap would make the tap
(192 ps early at FF) the common point in place of ``clkbuf_5_0__f_clk``
(155 ps). The sums would then need about 129 ps of matched delay behind the
tap to meet the tiles' registers, which is not common. By the path above,
that saves the 5% derates on some 38 ps of each side, about 4 ps of hold on
the tile-to-spine paths and nothing on the spine's own and scan links, which
hold most of the buffers. We did not build it.

Trials on the tree
------------------

Each trial changed one thing in the unit's clock-tree settings and ran the
clock tree and global route from the same placement, on 5 threads. Hold
buffers are counted in the global-routed database, and the arrivals are the
flow's mean at the top's registers.

====== =========================================== ======= ========= ======== ============= ======
trial  change                                      hold    setup SS  hold FF  arrival SS/FF cells
                                                   buffers
====== =========================================== ======= ========= ======== ============= ======
base   as at da7dbf0                               5,316   +17.0 ps  +7.3 ps  472 / 299 ps  24,001
e1     skew limit 15 ps in place of 30             5,316   +17.0 ps  +7.3 ps  472 / 299 ps  24,001
e2     tree built without looking at data paths    4,977   +14.5 ps  +7.8 ps  528 / 331 ps  23,288
e3     no skew spent on data paths                 5,316   +17.0 ps  +7.3 ps  472 / 299 ps  24,001
e4     the tree evened out after it is built       4,758   +16.4 ps  +7.3 ps  472 / 299 ps  23,455
e5     BUFx12f and BUFx16f only, BUFx16f root      3,348   +20.6 ps  +8.3 ps  429 / 276 ps  22,047
e6     leaf clusters of up to 40 sinks and 60 um   4,511   +22.2 ps  +7.8 ps  476 / 300 ps  23,257
e7     150 um between tree buffers                 5,316   +17.0 ps  +7.3 ps  472 / 299 ps  24,001
e8     e5 with e6's clusters                       3,443   +20.5 ps  +7.6 ps  472 / 307 ps  21,727
e9     e5 with BUFx24 at the root, BUFx12f taps    6,017   +20.9 ps  +8.0 ps  450 / 300 ps  24,717
====== =========================================== ======= ========= ======== ============= ======

The skew limit, the skew on purpose and the buffer distance left the tree as
it was: the builder's own balance, not these bounds, set it. In the base
tree the builder used BUFx4 and BUFx8 on long spans of the trunk (22 to 31 ps
a level at FF, up to 15 levels). With only the two strongest buffers, e5,
the tree is 13 levels deep at most in place of 15, 43 ps earlier at SS, and
the spine's gated branches lie closer, so hold repair needs 37% fewer
buffers. Larger clusters (e6, e8) and a BUFx24 root (e9) did not add to that.
We kept e5 (commit 3cbbc16) and dropped the rest.

Before and after
----------------

"Before" is the unit that signed off at commit da7dbf0 (*Unit sign-off*),
whose sign-off figures the whole run at 730c4c6 repeated, and the flat check
on that layout with the tile of the same run. "After" is ``make signoff`` from
a clean checkout of commit 89ceb0b (*Sign-off from a clean checkout*), with
the tile's layout unchanged.

=========================================== ================ ================
figure                                      before           after
=========================================== ================ ================
hold buffers in the finished unit           5,316            3,348
cells placed at the top                     24,001           22,047
insertion delay, SS / TT / FF (sign-off)    441 / 334 / 272  397 / 302 / 249
worst setup at SS, sign-off                 +14.6 ps         +37.6 ps
worst hold at FF, sign-off                  +6.6 ps          +6.3 ps
worst setup at SS, flat                     +7.4 ps          +19.4 ps
worst hold at FF, flat                      +5.4 ps          +3.4 ps
unit power, sustained workload at TT        226.6 mW         225.6 mW
clock tree power at TT                      not read         3.05 mW
static drop, VDD / VSS                      1.20 / 1.42%     1.20 / 1.34%
=========================================== ================ ================

The worst setup path at sign-off is no longer the tile-to-spine boundary but
an import input into ``u_front_end.frame_error``, at +37.6 ps. The worst
hold at sign-off is inside the spine (``u_spine.half_kind`` into
``u_spine.pair_sum``). Flat, the worst hold is +3.4 ps from ``pt_in`` into
the pass-through register of ``gen_column[0].u_tile_north``: 2.9 ps less
than sign-off reads at the tile's port through its Liberty view, within the
4 to 6 ps that a block's internal hold has been seen to lose in a flat run.
It stays positive, and the flat check judges it.

Not tried
---------

- The column's sum registers on the column's tap, for the reason above.
- A tree of our own (placed trunk buffers and taps for every branch).
- Resizing the tree's buffers after routing.
