Spare cells and the metal-only ECO
==================================

Release 1.1 held no spare cells, so any change of function after the base
layers were made would have needed a full mask set. Release 1.2 puts groups
of spare cells into both levels' base layers, adds a stage that carries a
change of function out in metal with them, and proves that stage on one
trial change at each level. The RTL is still abbf81f's, and the tile
latency (18) and pass-through latency (8) are unchanged.

Spare mix
---------

Each group holds one spare of every role below. The gates are those that
synthesis uses most for small control logic at both levels, at their
smallest drive and in LVT, so that they add nothing to the SLVT share. AO21
is the AND-OR cell that synthesis uses most at both levels. The flop is the
scan flop that both levels use; the RTL's synchronous resets are logic in
front of D, which the group's AND2 can build. A change that adds a register
therefore needs spares alone. Three buffers and the kit's four delay cells
are there because a metal-only change can't add or resize a cell to mend its
own hold, and a port that changes gets its buffer from them.

====== ===================== ============ ============
role   cell                  tile synth   unit synth
====== ===================== ============ ============
inv    INVx1_ASAP7_75t_L     2,944        3,014
nand2  NAND2x1_ASAP7_75t_L   247          100
nor2   NOR2x1_ASAP7_75t_L    143          75
and2   AND2x2_ASAP7_75t_L    312          561
or2    OR2x2_ASAP7_75t_L     334          291
xor2   XOR2x2_ASAP7_75t_L    235          385
xnor2  XNOR2x2_ASAP7_75t_L   139          172
ao21   AO21x1_ASAP7_75t_L    293          160
flop   SDFHx1_ASAP7_75t_L    4,071        3,439
tielo  TIELOx1_ASAP7_75t_L
tiehi  TIEHIx1_ASAP7_75t_L
buf    BUFx2_ASAP7_75t_L, 3
hb     HB1xp67 to HB4xp67
====== ===================== ============ ============

The synthesis columns count the cell and its SLVT twin in each level's
``1_synth.v`` (the flop column counts DFFHQNx1, which becomes SDFHx1 when
scan goes in). OA21 (201 and 128) was left out, since AO21 with an inverter
covers it and the groups are already 18 cells.

Every input of a spare gate, buffer and delay cell, and the flop's D, hangs
on the group's TIELO. The TIEHI is free, as a constant one. Outputs are
unloaded. The gates, buffers, delay cells, ties and the tie net are
dont_touch, so no repair removes or resizes them. The flop is not, because a
dont_touch flop stops the clock tree builder.

The spare flops hang on the free-running clock and are stitched into the scan
chains like any other flop. A flop on a chain must be clocked to shift, and a
later ECO that puts one to use then needs no new clock-tree sink or buffer,
which the frozen check's ``clock_tree`` would refuse, and no new stitch.

Where the groups sit
--------------------

``flow/spares.tcl`` runs after the first global placement, before the scan
stitch. It bins the placed cells (2 um in the tile, 4 um at the top), with
the ports and the macros' clock pins counted as cells, since buffers are
put there later. Group centres are then chosen among the bins from west to
east: the westmost bin not yet within ``spare_radius`` of a centre (17.5 um
in the tile, 30 um at the top) gets the centre within its reach that reaches
the most such bins, and centres that no bin needs are dropped. Where a grid of
staggered rows reaches every bin with fewer centres, as in the tile, the grid
is taken. Each group's cells go on free sites of the three rows nearest its
centre, clear of taps, macros and blockages, and are FIRM from then on, so
legalization neither moves nor spreads a group.

At the unit the groups serve the west block and the spine. The strips north,
south and east of the tile rows hold only the buffers of the ports and of
the tiles' scan pins, and get no groups; the spare check reports their cells
apart.

Attempts on the way, each built to the finished layout:

- Centres on a lattice 15 um apart gave 20 tile groups (2.7% of the cells),
  with every cell within 16.0 um; a cover that took the centre reaching the
  most bins each time gave 19 (2.5%), within 17.2 um.
- Groups inserted at placement, after the port buffers, with their cells set
  near the centre and left to legalization, spread over up to 30 um of the
  crowded spine.
- Covering the top's strips too took 43 groups, and the spare flops at the
  die's north and south edges moved the unit's tree so that the tiles'
  registers were clocked 13.1 ps from the top's at SS, against the flow's
  10 ps bound.

Own checks
----------

``make check-spares`` (``checks/spares.py``) runs in ``make signoff`` at both
levels on the finished DEF. It reports the spares by role and group, their
share of the placed cells, and the largest Manhattan distance from a placed
standard cell's centre to the centre of the nearest complete group. It fails
on an incomplete group, a spare input off its tie, a spare output with a load
(the flop's QN may drive the next flop's SI through buffers and inverter
pairs), a foreign load on a tie net, or a cell beyond the bound (20 um tile,
40 um top). Its ten written layouts run in CI, each caught for its own
reason. The register check lists spare flops apart from cloned registers,
the hold buffer check counts spare buffers apart from hold buffers, and the
scan check counts each chain's spare flops and fails on one that is on no
chain, each with a bad input in CI.

The ECO stage
-------------

``make metal-eco`` starts from a finished level (``ECO_BASE_DIR``) and a
netlist synthesized from the changed RTL (``ECO_NEW``):

1. ``flow/eco_patch.py`` simulates both netlists in functional mode with
   2,048 random patterns, registers matched by name, and finds the register
   inputs, clock gate enables, macro inputs and outputs whose function
   changed, and the new registers. Each changed endpoint is rebuilt from the
   spare roles over base nets of the same function, each gate on the nearest
   free spare within reach (20 um tile, 40 um top), and a new register on a
   spare flop. An output port is driven through a spare buffer. It fails when
   no spare within reach provides a role, and checks its edits by simulating
   the edited base against the new netlist.
2. ``flow/eco_apply.tcl`` applies the edits to the base database. It fails
   if a cell would move, change or go, on a name that the base lacks, and on
   an edit to a clock net. A net left with no load goes; every other net
   whose pins changed is touched.
3. ``make eco-route`` routes the touched nets alone on M2 to M4, every other
   net held as special wiring, and fails on any change outside them
   (*Metal-only ECO routing*).
4. ``flow/eco_finish.tcl`` writes the netlist, parasitics and reports, then
   the GDS and a view for each corner in a session of its own.

``make eco-trial TRIAL=NAME`` applies a trial's patch to a copy of the
project, takes this build's finished levels as the base, synthesizes, runs
the stage, the scan check and the spare check on the ECO layout, and signs
it off with the trial's configuration. A tile trial is then seen from the
unit. The copy has no locked folder beside it, so ``lock`` is N/A there.

Trials
------

Both trials are in ``tests/cases/eco/``. The tile's adds ``config_hold``,
which a configuration slot sets and the next exchange slot for the tile
clears, and masks pairs while it is set. The unit's adds ``first_pending``
and marks the first export record of a frame in ``exp_data[127]``. Before
the runs we expected SIGNOFF PASS for both trials' own configurations, and
SIGNOFF OPEN for the tile trial seen from the unit, with the frozen check as
its one open row: that check refuses a start equal to the final layout, and
the unit's layout is the base's, byte for byte, so a DEF comparison stood
in for it (see below for the run without that table).

The runs are ``make eco-trial`` with ``ECO_RECORD=--record`` on the layouts
of the clean ``make signoff`` run (*Sign-off from a clean checkout*), whose
figures are the base column below. The ECO stage took about 30 s on the tile
and 2 minutes on the unit, where a second round added a delay cell.

=============================== ======================= =======================
figure                          tile trial              unit trial
=============================== ======================= =======================
changed ends                    ``live[2]`` D, the two  ``exp_data[127]``, the
                                rank-2 clock gates'     new register
                                enables, the new
                                register
spares used                     6: flop, inv, ao21,     8: flop, nand2, nor2,
                                and2, and2, ao21 as     or2, inv, and2, buf1 for
                                and2                    the port, hb2 for hold
farthest spare from its place   19.4 um                 27.0 um
touched nets, routed again      13                      15, and one removed
new wire                        230 um, M2 to M4        364 um, M2 to M4
layers changed                  M1 to M6 and V1 to V5   M1 to M6 and V1 to V5
frozen check                    0 cells added, removed, the same, 16 nets
                                resized or moved, 13    rerouted
                                nets rerouted
worst setup at SS, base / ECO   +39.2 / +39.2 ps        +29.7 / +28.5 ps
worst hold at FF, base / ECO    +7.0 / +6.9 ps          +7.5 / +7.5 ps
ECO's own ends, flow timing     setup +123.5 ps, hold   setup +112.0 ps, hold
                                +21.2 ps                +17.8 ps (-5.2 ps before
                                                        the delay cell)
power at TT, base / ECO         11.006 / 11.007 mW      221.88 / 221.88 mW
verdict                         SIGNOFF PASS, 27 passed SIGNOFF PASS, 29 passed
=============================== ======================= =======================

A touched net is routed again whole. Two of the tile's touched nets and one
of the unit's had wiring up to M6, so every layer up to M6 changed and the
frozen check holds V6 and above, which at the tile hold nothing. The stage
writes the layers that no touched net used, and the trial's ``[frozen]``
table takes them.

In the unit trial the new register's D came from ``exp_ready`` through three
spare gates and missed hold at FF by 5.2 ps on the flow's timing. An earlier
run of the unit trial, before the stage added delay cells, failed sign-off
with 9.6 ps of hold missed at that D, and also failed ``structure``,
``equiv``, ``rtl`` and ``gatesim`` because ``exp_data[127]`` kept its old
tie as a second driver; the stage now drives a changed port through a spare
buffer and removes a net that is left with no load.

The tile trial seen from the unit gave SIGNOFF OPEN, 28 passed and frozen
open, as expected. Its frozen check
stopped with "frozen.start is the final layout itself", since the unit's
layout is the base's, byte for byte, and the DEF comparison found every
cell, pin, supply shape and net unchanged. The check was not at fault: a
frozen check compares a layout with its start, and in a tile-only ECO the
unit's own layout is unchanged by design, so there is nothing for it to
judge. The view's configuration now has no frozen table, with that reason
written in it, the tile's own configuration freezes what its ECO changes,
and the DEF comparison stays. Run again that way on the rebuilt 1.2 layouts
(``make eco-trial TRIAL=lrf_tile_trial ECO_RECORD=--record``), with SIGNOFF
PASS expected, the view gave SIGNOFF PASS, 28 passed, with figures equal to
the earlier run's, and the tile trial again SIGNOFF PASS, 27 passed. Flat timing with the
ECO tile in every position gave +33.0 ps setup at SS and +5.0 ps hold at FF
in both modes, the same as with the base tile, and the unit timed through
the ECO tile's views kept +29.7 ps and +7.5 ps.

What was not checked
--------------------

- The spare check bounds the top's cells in the west block and the spine
  only. The strips beyond the tile rows hold 831 cells, port and scan-pin
  buffers, which lie up to 127.6 um from a group, so a change there would
  need long wires or cells from the spine.
- The spares are 1.77% of the tile's placed cells and 2.71% of the top's,
  above the 1 to 2% aimed at: the top's cells lie along a spine 20.5 um high
  and 500 um long, which a 40 um bound covers only with a group every 50 to
  60 um.
- A touched net is routed again whole, so an ECO that taps a long net
  changes the upper layers that it used; no partial reroute that keeps a
  net's old wiring was tried.
- The held nets are obstacles to the ECO's router with the LEF's spacing,
  not the clock tree's wider rule; the rule check does not enforce that rule
  either (*Metal-only ECO routing*).
- The patch is found by random simulation and is proved only by the sign-off
  command's equivalence check of each ECO. Changes that move registers to
  another clock gate, add clock gates, ports or macros, or need a
  negative-edge register are refused, not patched.
- The delay cell for a hold miss is chosen by the size of the miss and
  proven by the next round's timing, not sized from its own delay.
- The ECO stage ran on the two trials only, and no change of ``eco/`` ships.
- The trials' sign-off ran in copies with no locked folder beside them, so
  ``lock`` was N/A there.

Release 2.0
-----------

Release 2.0 builds both levels again at 893 ps, so its spares were placed
anew, and two gaps that release 1.3's change showed were closed at the top:

- Each tile holds 14 complete groups, 252 spares, 1.65% of its cells, every
  cell within 18.09 um of a group, against a bound of 20 um and a share of
  1 to 2%.
- The top holds 26 complete groups in the west block and the spine, 18 strip
  groups (an inverter, a buffer and both ties) in the strips beyond the tile
  rows, and 7 groups of a flop and its tie near the front end: 554 spares,
  2.81% of its cells against at most 3%. Every cell of the west block and
  the spine lies within 37.48 um of a complete group, every strip cell
  within 32.18 um of a strip group, and ten spare flops lie within 40 um of
  the front end's centre, where 1.3's change of eight registers found four.
- The spare check holds these bounds, with a bad input for each new rule.

The figures are those of the clean ``make signoff`` run of 9d4cccd. The
strip groups have no flop, because spare flops at the die's edges had moved
the clock tree 13 ps off the tiles' at release 1.2, and a complete group in
each of the 18 strip places would not fit under 3%.

The trials were run again on those layouts, with ``ECO_RECORD=--record``.
With the tile trial, the ECO patch first wired ``rst_n`` straight into a
spare AND2 (layouts of ea88a23), which sign-off's port buffer check failed in
an earlier run; the patch now takes a port's buffered net wherever one
carries the same value (9d4cccd). With kept wiring, the tile trial's route
left one marker (a V4 cut short of an obstruction, on a kept net at
x = 19.4 um), and the stage stopped as it must. With every touched net routed
again whole (``ECO_KEEP_WIRING=0``) it finished:

=============================== ======================= =======================
figure                          tile trial              unit trial
=============================== ======================= =======================
patch                           3 changed ends, 1 new   1 changed end, 1 new
                                register, 6 spares, 13  register, 9 spares, 16
                                touched nets            touched nets, 8 keeping
                                                        their wiring
layers held                     V0, V6 and up           V0, V4 and up
hold cells added                0                       0
worst setup / hold, ECO         +41.0 / +5.8 ps         +17.4 / +7.8 ps
verdict                         SIGNOFF PASS, 27 passed SIGNOFF PASS, 29 passed
tile seen from the unit         SIGNOFF PASS, 28
                                passed; flat timing
                                +5.3 / +5.8 ps
=============================== ======================= =======================

The unit trial ran with kept wiring, and its frozen check holds V4 and every
layer above. The failure of the tile trial with kept wiring is open: the
stage's join of new pins to a kept net was not mended, and a change made
with whole-net routing changes every layer up to M6.

Release 2.1
-----------

Release 2.0 left the tile trial with kept wiring open: the ECO route
stopped on one router marker. We ran the trial again on 2.0's layouts with
2.0's files (0e86b83) and found that the record had named the wrong marker.
The router's report opens with 1,261 markers that the stage leaves to the
rule check of the whole layout, the first of them a V4 cut of the held net
``net123`` at x = 19.4 um against the V4 blockage that the stage puts over
each join. The one marker that counted was the last, a joint of the scratch
net ``eco_join_1`` on M4:

.. code-block:: text

   violation type: Tie
   	srcs: net:eco_join_1
   	bbox = ( 21.5510, 63.6480 ) - ( 21.5510, 63.6480 ) on Layer M4

``eco_join_1`` joins ``spare_g04_and2/A`` to the kept scan net
``scan_link_15191``, whose M4 segment from x = 21.324 to 21.645 um at
y = 63.660 um is the block pin of the join in the scratch design. The
segment's own vias, VIA45 at its west end and VIA34 at its east end, stay
held, and there they belong to another net than the pin, so both ends of
the pin overlap held metal. The router redrew the pin's metal in three
pieces around its own via at x = 21.501 um, and the patch it put between
two of them only abuts the next piece. The wiring check reads that as a
joint, and it passes the router's result with either the patch or the piece
that it abuts taken out. The splice drops all three pieces, because they lie inside the pin,
so the fault was one of the scratch design's geometry, made by the join
step of ``flow/eco_route.tcl``.

With that marker gone, the whole layout's rule check found a second fault,
a fault in the layout itself. The trim of ``_04355_`` (``flow/eco_def.py``)
took away the branch to the two clock gate enables that left the net, and at
(23.049, 69.036) um it left 3 nm of M3 between a VIA34 and a VIA23. That
metal covers 612 nm² against M3's minimum area of 666 nm²
(``Min Area``, ``net:_04355_``, M3).

We mended both steps:

- Each block pin of a join is drawn short of the kept net's held vias on its
  layer, by the layer's spacing. With the pin only abutting the vias, the
  router set a VIA34 beside the held one at x = 23.049 um, and the whole
  layout's check failed it on V3 cut spacing, so the gap is needed.
- Where the trim takes a branch away at a junction and leaves metal under
  the minimum area on that layer, it adds a patch of the layer's width and
  that area along the old branch. The patch lies inside the base's own
  metal. The trim reads the widths and areas from the technology LEF, and
  ``tests/test_eco_def.py`` holds a written case of it.

The tile trial on 2.0's layouts, with kept wiring:

=================================== ===================== =====================
figure                              2.0 (0e86b83)         mended
=================================== ===================== =====================
router markers that count           1 (joint)             0
markers left to the layout's check  1,261                 1,143
wiring faults, scratch design       1                     0
rule check of the spliced layout    1 (M3 minimum area)   0
detailed route                      8.6 s                 1.8 s
new wire                            159.48 um             159.15 um
layers held                         (stage stopped)       V0, V6 and up
worst setup / hold, ECO             (stage stopped)       +41.0 / +5.8 ps
verdict                             stage stopped         SIGNOFF PASS, 28
                                                          passed
tile seen from the unit                                   SIGNOFF PASS, 29
                                                          passed; flat timing
                                                          +5.3 / +5.8 ps
=================================== ===================== =====================

The 2.0 column's rule check is that of the result that the stage had
rejected. Kept wiring holds no more layers than whole-net routing in this
trial, because the trim of ``_04355_`` takes its old wire away on M5 and
M6.

We ran the mended stage on the newer tile too, a build of 5b8e770's files
with the changed delay ring and clock tree. The patch touched 14 nets, of
which 6 kept their wiring and 2 were trimmed. The route left no counted
marker (459 left to the layout's check), the spliced layout had no rule
violation and no wiring fault, no hold cell was needed, and V0 and V6 and
up were held. Sign-off passed every group but ``record`` (27 passed, setup
+41.2 ps, hold +4.1 ps), which compares the figures with those recorded for
2.0's trial, 11.70 mW and 72,921 um of wire, against 9.81 mW and 76,320 um
on the newer tile. Flat timing with the unit of the same build read +7.3 ps
setup and +7.1 ps hold. That unit was older than its tile, so we stopped the
unit's own sign-off of the ECO tile there.

The unit trial, run again on 2.0's layouts with the mended stage, kept the
wiring of 8 nets and routed 5 joins with no counted marker, held V0 and V4
and up as before, and passed every sign-off group that had finished when
this record was written (26, ``mutants`` the last). Its trim added one
patch, on M2 of ``spare_g03_tie``. The trim does not count the vias' own
metal, so it can add a patch where that metal alone meets the area. The 2.0
run of this trial passed without the patch, which suggests that this one
was such a case.

What was not checked:

- The unit trial ran on 2.0's layouts only, and its ``drc``, ``levels``,
  ``goals`` and ``record`` groups had not finished. The newer tile was not
  seen from a unit built on it.
- The newer tile's trial was not run with the stage as 2.0 had it, so we
  do not know whether its joins would have failed there.

Trials on 2.1's layouts
~~~~~~~~~~~~~~~~~~~~~~~

Both trials were run with the mended stage and kept wiring on the layouts of
release 2.1 (the clean run of 7f742bd, whose DEFs the runs of 1d04471 and
e10203d built again byte for byte), with ``make eco-trial TRIAL=NAME
THREADS=5 ECO_RECORD=--record``:

=============================== ======================= =======================
figure                          tile trial              unit trial
=============================== ======================= =======================
patch                           14 touched nets, 6      14 touched nets, 6
                                keeping their wiring    keeping their wiring
                                (2 trimmed)             (3 trimmed), 1 removed
router markers that count       0                       0
layers held                     V0, V6 and up           V0, V4 and up
hold cells added                0                       0
worst setup / hold, ECO         +41.2 / +4.1 ps         +25.8 / +8.1 ps
verdict                         SIGNOFF PASS, 27 passed SIGNOFF PASS, 29 passed
tile seen from the unit         SIGNOFF PASS, 28
                                passed; flat timing
                                +17.4 / +7.1 ps
=============================== ======================= =======================

The row ``eco_trial_kept_wiring`` has left ``signoff/pending``.

Release 3.0
-----------

Release 3.0 places the spares again in the smaller tile and unit with the
same rules: 12 groups in the tile (216 spares, 1.45% of its cells, every
cell within 17.66 um), and at the top 27 groups, 18 strip groups and 7 flop
groups (572 spares, 2.80%, reach 36.42 um, strips 30.29 um, ten spare flops
near the front end), from the clean run of dfdab6b. The tile needs one
group fewer than 2.1's to cover its smaller core. The top's reach is set by a
hold buffer that the routed repair placed after the groups.

The ECO hold case now names its nets by the ports and pins they reach, in
the finished netlist (``tests/cases/eco_hold/ends.txt``), since the nets'
numbers change with each synthesis. Both trials were run with kept wiring
on the layouts of the clean run of dfdab6b, with ``make eco-trial
TRIAL=NAME THREADS=5 ECO_RECORD=--record``, the trial's sign-off runs now
pinned at ``-j 6``:

=============================== ======================= =======================
figure                          tile trial              unit trial
=============================== ======================= =======================
patch                           3 changed endpoints, 1  1 changed endpoint, 1
                                new register, 8 spares, new register, 5 spares,
                                16 touched nets, 8      12 touched nets
                                keeping their wiring
                                (5 trimmed)
proof of the edited netlist     passed in 42 s          undecided after 546 s
                                                        (below)
router markers that count       0                       not reached
layers held                     V0, V6 and up           not reached
hold cells added                0                       not reached
worst setup / hold, ECO         +42.3 / +6.7 ps         not reached
verdict                         SIGNOFF PASS, 27 passed not reached
tile seen from the unit         SIGNOFF PASS, 28
                                passed; flat timing
                                +10.0 / +7.3 ps
=============================== ======================= =======================

The unit trial stops at the equivalence proof of the edited netlist against
the netlist synthesized from the changed RTL: the checker finds neither a
difference nor a relation between the two designs' registers, and gives no
answer within its budget. The patch itself passed its own check, with 8,660
endpoints of the edited base equal to the new netlist on fresh random
patterns. The same trial on 2.1's layouts was proven in 90 s. On 3.0's
layouts the patch rebuilt the new register's D from two spare gates and
reused base nets that the random patterns matched to the new netlist's
(``_09119_ = !_09417_``, ``_09131_ = _09610_``). If such a match holds only
in the states that the design reaches, the proof needs an invariant that the
checker did not find. Four more runs of the same proof were made by hand,
each in a copy of the proof folder:

========================================== ====================================
run                                        verdict
========================================== ====================================
registers that no reset sets chosen after  undecided, search budget used up at
reset (``unset_registers``), as the        560 s
checker suggests
three times the budget (3,600 s, 3,000 s   undecided, no relation found
of search)
the base's synthesis stages as hints       undecided, search budget used up at
beside the new netlist's                   505 s
the three together (registers chosen after undecided, no relation found
reset, 3,600 s with 3,000 s of search,
both sets of stages as hints)
========================================== ====================================

The unit trial is therefore open, and stands as a row of the project's own
in ``signoff/pending``. The ECO stage's own checks on the finished tile and
the unit's forcing-off case passed in the clean run.

Release 3.1
-----------

Release 3.0 left the unit trial undecided at the proof of the edited
netlist. We found the cause in the patch. It rebuilt the D of
``first_pending`` from the base net ``net7134``, which the random patterns
had matched to the new netlist's ``_09131_ = (exp_ready & exp_last) |
!reset_n``. That base net, like ``_09610_`` and the four other base nets of
the same signature, also carries the force banks' ``clear_done``. It is 1
where ``u_force_banks.state`` is ``STATE_CLEAR`` and ``clear_index`` is 255,
and the new net can be 0 there. That is one state in 1,024 of those ten
bits, and none of the patch's 2,048 patterns showed the difference.

Cause
~~~~~

We proved the matches that 3.0's record names, each cone cut at registers,
boxes and ports, with every register and input free and the registers
paired by name (``tools/logs/lrf_unit_eco_trial_cones.txt``). The patch
report writes a match as new net = base net, so ``_09119_`` and ``_09131_``
are the new netlist's nets. An enumeration of every value of each support,
with the patch finder's own cell models, agreed with the checker each time.

=========================== ================================ ============================
match (new = base)          support                          verdict
=========================== ================================ ============================
``_09119_ = !_09417_``      ``exp_ready``, ``reset_n``,      equal, 0.5 s
                            ``u_export.count[1:0]``
``_09131_ = _09610_``       new: the four above,             differs, 0.5 s, on 208 of
                            ``u_export.read_pointer[1:0]``,  524,288 values, each with
                            ``gen_entry[0..2].data[112]``.   ``clear_done``
                            Base: these and
                            ``u_force_banks.state[1:0]``,
                            ``clear_index[7:0]``
``_09131_ = net7134``       as above                         differs, 0.4 s, as above
D of ``first_pending``      ten bits, with the spare flop    differs, 0.4 s, on 256 of
against ``eco_net_2``       named ``first_pending``, and     1,048,576 values, each with
                            the ten of the force banks       ``clear_done``
=========================== ================================ ============================

The checker's counterexample for ``_09131_`` has ``reset_n`` high,
``exp_ready`` low, ``u_force_banks.state`` at ``STATE_CLEAR`` and
``clear_index`` at 255, and the new net is 0 where the base net is 1. The
edited design then sets ``first_pending`` in the cycle of ``clear_done``,
which the new netlist does only on a popped last record or a reset. The
force banks enter ``STATE_CLEAR`` from reset alone, and ``first_pending`` is
set by reset, so the two designs part only if it has dropped by then, which
takes a record popped during the 256 cycles of the clear that is not the
last of its frame. We did not settle whether that can happen. To prove it
can't, the checker would need a relation between the force banks' clear and
the export buffer that holds for hundreds of cycles, and in 546 s it found
neither that relation nor a trace.

We then edited a copy of 3.0's edited netlist by hand, so that the spares
build the two nets from the new netlist's own gates. ``spare_g14_and2``
takes ``exp_valid`` and ``exp_ready`` (base nets ``net2764`` and
``net4045``) into the NOR2 in place of ``_09604_``, and ``spare_g14_ao21``
builds ``(exp_ready & exp_last) | !reset_n`` into the OR2 in place of
``net7134``. The stage's proof job, with its own settings
and four threads, decided it. A second copy rebuilt ``_09131_`` alone and
kept ``_09604_``:

======================================================= ========================
edited netlist                                          stage's proof
======================================================= ========================
3.0's patch                                             undecided after 546 s
both nets built from spares                             equal, 48 s
``_09131_`` alone built from spares                     equal, 50 s
======================================================= ========================

The one match that holds only in reachable states is therefore the cause.
Since the proof decided once it was gone, we did not look further into how
the checker pairs the spare flop with ``first_pending``.

The mend
~~~~~~~~

The patch finder now proves what it takes from the patterns before it uses
it (``flow/eco_patch.py``):

- A base net stands for a new net, or for its complement, only where the
  equivalence checker proves the two cones equal with every register, box
  and input free. The nets of a signature that do not prove are dropped from
  it, and a new net with no proven base net is built from the new netlist's
  gates on spares. A new net that the patterns read as a constant is proven
  the same way.
- After mapping, every patched endpoint of the edited base is proven against
  the new netlist's, with the spare flops named by the new registers they
  stand for. An endpoint rebuilt from base nets by resubstitution that fails
  is mapped again from the new netlist's gates. A patch that still fails is
  refused with ``FAIL eco patch: patch not proven``, naming the base nets and
  constants it rests on, and leaves no edits.
- The report lists the base nets that did not prove, under "Base nets not
  proven, left unused".

The checker runs through ``ECO_PROVE`` on cone pairs without registers, in
half a second each. On 3.0's unit the finder made 25 runs in 16 s, refused
15 base nets for ``_09131_`` (six of its signature and nine of the
complement), and built it with ``spare_g14_ao21``.

``check-eco-patch`` gains a second written level, ``unproven/``, whose base
net ``n_rare`` matches the new ``a ^ c`` except when sixteen inputs are all
1. The finder must leave ``n_rare`` unused and pass, and with
``--trust-patterns`` (the matches taken on the patterns alone, as before) its
proof must refuse the patch:

.. code-block:: text

   PASS eco patch: 1 changed endpoints, 0 new registers, 3 spares, 7 touched nets
   caught the unproven match: FAIL eco patch: patch not proven: output z differs
   from the new netlist in some state; it reuses base net n_rare for new net
   _0_, a match seen on the patterns alone

With the proof of constants, the forcing check's walk flag no longer gives a
wrong patch, because the finder builds ``remaining == 0`` from spares.
``check-eco-force-off`` now runs the stage with ``--trust-patterns`` and
expects the finder's proof to stop it before any edit is applied.

Trials on 3.0's layouts
~~~~~~~~~~~~~~~~~~~~~~~

Both trials were run with kept wiring on copies of the clean run of dfdab6b
(its ``lrf_tile``, ``lrf_unit`` and ``signoff/lrf_tile`` folders), with
``make eco-trial TRIAL=NAME THREADS=4 ECO_SIGNOFF_JOBS=4
ECO_RECORD=--record``. The copied tile's stamps were written again for four
threads and the new ``tools/tools.mk``, since they differed in those lines
alone, so that the trials took 3.0's layouts rather than a new build. The
unit trial ran with the files of 6c02f02, before the finder kept a
signature in use (860f114), and the tile trial with those of 95504e2.

=============================== ======================= =======================
figure                          tile trial              unit trial
=============================== ======================= =======================
patch                           3 changed endpoints, 1  1 changed endpoint, 1
                                new register, 8 spares, new register, 7 spares,
                                16 touched nets, the    16 touched nets
                                same edits as 3.0's
base nets not proven            none                    15, all for ``_09131_``
proofs in the patch finder      11 runs, 6.9 s          25 runs, 15.8 s
proof of the edited netlist     passed in 46 s          passed in 49 s (3.0:
                                                        undecided after 546 s)
nets keeping their wiring       8 of 16 (5 trimmed)     8 of 15 (3 trimmed),
                                                        1 removed
router markers that count       0                       0
new wire                        213.9 um                276.7 um
layers held                     V0, V6 and up           V0, V4 and up
hold cells added                0                       0
worst setup / hold, ECO         +42.3 / +6.7 ps         +16.7 / +5.6 ps (base
                                                        +17.5 / +5.6 ps)
verdict                         SIGNOFF PASS, 27 passed SIGNOFF FAIL, 28
                                                        passed, ``goals``
                                                        failed (below)
tile seen from the unit         SIGNOFF OPEN, 27
                                passed, ``goals`` open
                                (below); flat timing
                                +10.0 / +7.3 ps
trial time                      65 min, 48 of them the  53 min, 50 of them
                                unit's sign-off         sign-off
=============================== ======================= =======================

The unit trial failed one item, the energy goal (11.627 pJ a pair
interaction against at most 11.45 pJ). The goal was tightened after release
3.0, and ``signoff/pending`` then held it open for ``lrf_unit``, whose base
layout the trial keeps, but its row does not name the trial's
configuration. For these runs each trial seen at the unit brought its own
row for that item in its folder's ``pending``, which ``make eco-copy`` adds
to the copy. The tile trial, run with the row, read SIGNOFF OPEN at the unit
on that item alone (11.628 pJ). A run of the goals alone read the unit
trial's row as open, but the unit trial's whole sign-off was not run again
with it. Release 3.1 meets the goal, so no trial folder holds such a row.

What was not checked:

- Whether a record can pop during the force banks' clear after reset, that
  is, whether 3.0's patch was wrong in a reachable state or only unproven.
- ``check-eco-faults``, ``check-eco-apply-faults`` and
  ``check-eco-hold-faults``, since the route, the apply step and the hold
  rounds did not change. ``check-eco-patch`` passed in 49 s and
  ``check-eco-force-off`` in 18 s.
- The finder's proofs cost most where the patterns read a new net as a
  constant. Without forcing, the walk flag's patch took 169 runs of the
  checker (111 s), because the patterns read 33 base nets as a constant 0
  and 132 as a constant 1, and each is proven alone once the run over all
  of them fails. The patch was proven and took 4 spares.
- Neither trial was run again on 2.1's layouts.

Trials on 3.1's layouts
~~~~~~~~~~~~~~~~~~~~~~~

Both trials ran with kept wiring on release 3.1's layouts, in the clone of
the clean run of 7db08ba, after its ``make signoff``, with ``make eco-trial
TRIAL=NAME THREADS=4 ECO_SIGNOFF_JOBS=4 ECO_RECORD=--record``, beside its
``make release``. The tile is 3.0's, so the tile trial found the same patch
as on 3.0's layouts. The unit's spares are those of 3.1's own plan.

=============================== ======================= =======================
figure                          tile trial              unit trial
=============================== ======================= =======================
patch                           3 changed endpoints, 1  1 changed endpoint, 1
                                new register, 8 spares, new register, 7 spares,
                                16 touched nets         16 touched nets
proofs in the patch finder      11 runs, 5.5 s          8 runs, 3.4 s
proof of the edited netlist     passed in 37 s          passed in 18 s, and in
                                                        26 s after the hold
                                                        round
nets keeping their wiring       8 of 16 (5 trimmed)     8 of 16 (3 trimmed),
                                                        1 removed
router markers that count       0                       0
new wire                        213.9 um                269.1 um
layers held                     V0, V6 and up           V0, V4 and up
hold cells added                0                       1 (margin 16 ps)
worst setup / hold, ECO, flow   +35.1 / +7.3 ps         +25.4 / +8.9 ps, import
                                                        group +25.4 ps
verdict                         SIGNOFF PASS, 27 passed SIGNOFF PASS, 29 passed
                                                        (+27.0 / +8.2 ps,
                                                        11.40 pJ)
tile seen from the unit         SIGNOFF PASS, 28
                                passed (11.401 pJ);
                                flat timing +21.2 /
                                +7.3 ps
trial time                      55 min                  46 min
=============================== ======================= =======================

The unit trial's proof decides in seconds on 3.1's layouts, as on 3.0's
with the mend, and the trial signs off, so the row ``eco_trial_unit_proof``
has left ``signoff/pending``.
