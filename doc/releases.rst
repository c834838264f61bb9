Release notes
=============

A release is named by its release commit and signs off the layouts that
``make signoff`` builds from a clean checkout of its layout commit. The
figures of each release come from that run, and from the run or check named
in the last column of its table. Records cited in parentheses are run
records, and the sign-off printouts are in ``runs/``.

Release 3.0
-----------

Release 3.0 (release commit 8d7d35e, layouts of dfdab6b) is release 2.1 in a
smaller outline at 893 ps, with the same function, tile count, latencies,
cycles at the ports, pin order, edges, layers and port budgets. The pins
move with the outline, so it is not a drop-in replacement for 2.1. The tile
drops 173 registers that carried partial products, a readout chain and four
bits of r² and the cutoff, and its core is sized again at 58%. The unit's
outline follows from the tile. A run with cell delays kept the force
multiply's partial-product rank, whose merge would have raised the stage's
power through glitches (*Area recovery of release 3.0*, *Glitch power of
release 3.0's merged stages*). The specification gained its floorplan
section.

The figures come from ``make signoff`` on a clean checkout of dfdab6b
(*Sign-off from a clean checkout*), beside the specification's limits, and
``make release`` passed on the same layouts. Those of 2.1 come from the clean
run of e10203d. The commits after dfdab6b change only documents and records
up to the release commit 8d7d35e. After it come a pending row of the
project's own and two mends without a change of behaviour (the ECO hold
case's net namer and the route usage report). The power figures leave
glitch power out, as the specification's power run does.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.1 (e10203d)
     - 3.0 target
     - 3.0 (dfdab6b)
   * - sign-off
     - PASS 27, PASS 29
     - SIGNOFF PASS both levels
     - PASS, 27 passed; PASS, 29 passed
   * - outline, tile / unit
     - 4,751.6 / 110,316.7 um²
     - at most 4,630 / 108,500 um², about 3:1
     - 4,600.3 / 107,794.7 um², 3.09:1
   * - tile utilization at floorplan; channels
     - 58.3%; 2.32 um
     - 58 ± 0.5%; at most 12 um
     - 58.35%; 2.16 um
   * - registers, tile cell area
     - 4,120; 2,295.8 um² (synthesis)
     - the study's cuts
     - 3,947; 2,226.5 um² (synthesis), 2,700.8 um² at sign-off
   * - energy per pair interaction, TT
     - 12.127 pJ, 204.7 mW
     - at most 12.20 pJ
     - 11.627 pJ, 196.3 mW (estimate)
   * - tile power by class
     - 9.81 mW: registers 4.15, gates 0.21, clock buffers 0.95, logic 4.46
     - by class, glitch compared
     - 9.29 mW: registers 3.78, gates 0.22, clock buffers 0.87, logic 4.38; with delays 11.07 against 11.70 mW
   * - setup at SS / hold at FF, tile
     - +41.2 / +3.8 ps
     - positive
     - +42.3 / +6.7 ps
   * - setup at SS / hold at FF, unit
     - +27.0 / +8.1 ps
     - positive
     - +17.5 / +5.6 ps
   * - flat timing, setup / hold
     - +17.4 / +7.1 ps
     - positive
     - +10.0 / +7.3 ps
   * - tile ranks, unit groups (flow)
     - every rank +37.0 ps or more; import +26.7 ps
     - +15 ps or more
     - every rank +35.1 ps or more; import +18.3 ps, spine +54.0 ps
   * - tiles' registers against the top's
     - 12.2 ps SS, 11.2 ps FF
     - within 15 ps
     - 3.2 ps SS, 7.5 ps FF
   * - bench in cycles, latencies
     - 16, 1.000, 0.942; 18, 8
     - unchanged
     - unchanged; 18, 8
   * - SLVT share, tile, top, unit
     - 16.2, 15.6, 16.2%
     - at most 25%
     - 18.1, 10.8, 17.5%
   * - static IR drop, tile, top
     - 0.32%, 1.51%
     - within 1.0% and 2.0%
     - 0.47%, 1.18%
   * - scan
     - 102 chains, at most 689
     - at most 1,000, all shifting, scan reset
     - 102 chains, at most 660, all shifting; scan faults caught on the finished netlists; scan reset passes
   * - hold buffers, spares
     - 65 / 895; tile 1.55%, top 2.82%
     - within their checks' bounds
     - 104 / 1,161; tile 1.45% (17.66 um), top 2.80% (36.42 um)
   * - ECO trials
     - both sign off with kept wiring
     - both sign off on 3.0's layouts
     - tile trial PASS 27 with kept wiring (28 seen from the unit); unit trial open: its equivalence proof stays undecided (*Spare cells and the metal-only ECO*)

Open at 3.0:

- The unit's ECO trial on 3.0's layouts stopped at an undecided equivalence
  proof, listed as the row ``eco_trial_unit_proof``. Release 3.1 found the
  cause (*Spare cells and the metal-only ECO*, section Release 3.1).
- The unit's import paths carried hold padding, and their slack moved from
  +9.3 to +30.8 ps over 3.0's layouts. Sign-off setup (+17.5 ps) and flat
  setup (+10.0 ps) of the unit were below 2.1's.
- The top had 1,161 hold buffers against 895, and its spare reach of
  36.42 um (bound 40) was set by a hold buffer of the routed repair. The
  tile has 12 spare groups (1.45%) against 13 (1.55%).
- The force multiply's merge was refused on 3.0's first layout by 0.033 mW
  and was not built again with another layout.
- Glitch power is measured only for the tile alone, on one workload and
  seed at TT.
- The SRAM clock gates and two changes of the top were kept as patches; the
  clock tree's buffers are not resized after routing; the tile's timing
  views are written with the router's own delay for inputs that switch
  together; DRC runs on a sample of windows; LVS traces metal to the cells'
  pins; the SRAMs have typical views only; the tile's RTL check rests some
  compare points on random cycles.

To rebuild release 3.0, check out 8d7d35e (its layouts are those of dfdab6b),
link ``build/`` to an empty folder and run ``make signoff``.

Release 2.1
-----------

Release 2.1 (release commit edee629, layouts of e10203d) takes 13% off the energy of a pair interaction at 893 ps, in the
same outline and pins, with the same tile count, latencies, cycle-level
behaviour and port budgets. The specification's goal is now at most
13.25 pJ, measured over the whole workload in the functional mode at TT.

The tile's two delay lines, which carried the displacement and the charge
product down twelve and ten register banks that all clocked every cycle,
are rings in which one bank is written a cycle, and the tile's clock tree
takes smaller buffers in larger clusters. Together they take the tile from
11.70 to 9.81 mW. At the unit, hold repair keeps a floor of setup slack,
which closes the import paths with more margin than 2.0. The SRAM clock
gates and two changes of the top were built and measured but are not in the
release (*Power recovery at 893 ps*). The flat check and the stage reports
now time by the Liberty tables, as sign-off does (*Timing correlation of
the f_i accumulate*), and the metal-only ECO's join of new pins to a kept
net is mended.

The 2.0 figures come from ``make signoff`` on a clean checkout of 9d4cccd,
and those of 2.1 from ``make signoff`` on a clean checkout of e10203d
(*Sign-off from a clean checkout*), beside the specification's limits,
and ``make release`` passed on the same layouts. Later commits change only
documents and records, and two ECO scripts without a change of behaviour
(the ECO checks pass on the release's tile). Setup and hold of 2.1 are read by the Liberty
tables, 2.0's as recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (893 ps)
     - 2.1 target
     - 2.1 (e10203d)
   * - sign-off
     - PASS 27, PASS 29
     - SIGNOFF PASS both levels
     - PASS, 27 passed; PASS, 29 passed
   * - energy per pair interaction, TT, sustained
     - 13.95 pJ, 235.5 mW
     - at most 13.25 pJ
     - 12.127 pJ, 204.7 mW (estimate)
   * - tile power, TT, tile workload
     - 11.70 mW
     - by class
     - 9.81 mW: registers 4.16, clock 1.16, logic 4.48
   * - setup at SS / hold at FF, tile
     - +41.0 / +5.8 ps
     - positive
     - +41.2 / +3.8 ps
   * - setup at SS / hold at FF, unit
     - +17.4 / +7.8 ps
     - positive
     - +27.0 / +8.1 ps
   * - flat timing, both modes, setup / hold
     - +5.3 / +5.8 ps
     - positive, correlation explained
     - +17.4 / +7.1 ps
   * - tile ranks, unit groups (flow)
     - every rank +34.4 ps or more; import +14.8 ps
     - +15 ps or more; import at least 2.0's
     - every rank +37.0 ps or more; import +26.7 ps, spine +37.3 ps
   * - tiles' registers against the top's
     - within 13 ps
     - within 15 ps
     - 12.2 ps at SS, 11.2 ps at FF
   * - bench in cycles, latencies
     - 16, 1.000, 0.942; 18, 8
     - unchanged
     - unchanged; 18, 8
   * - SLVT share, tile, top, unit
     - 15.1, 14.1, 15.0%
     - at most 25%
     - 16.2, 15.6, 16.2%
   * - static IR drop, tile, top
     - 0.45%, 1.42%
     - within 1.0% and 2.0%
     - 0.32%, 1.51% (1.84% together)
   * - outline, tile utilization at floorplan, channels
     - 4,751.6 / 110,316.7 um², 57.6%, 2.32 um
     - unchanged, floorplan check passes
     - unchanged; 58.3% (frozen outline), check passes
   * - scan
     - 102 chains, at most 686
     - at most 1,000, all shifting, scan reset passes
     - 102 chains, at most 689, all shifting; scan reset passes
   * - hold buffers, spares
     - 88 / 1,009; tile 1.65%, top 2.81%
     - within their checks' bounds
     - 65 / 895; tile 1.55% (18.01 um), top 2.82% (33.70 um)
   * - ECO trials
     - tile trial with kept wiring stopped on one marker
     - every trial signs off
     - both sign off with kept wiring: tile trial PASS 27 (28 seen from the unit), unit trial PASS 29
   * - area study
     - none
     - register cuts and a 58% outline measured
     - 251 registers, 88 um², 0.56 mW a tile (*Tile register cuts and an outline at 58%*)

Open at 2.1:

- The SRAM clock gates (3.88 mW on 2.0's tile) are not in the release: with
  the ring tile the unit's import paths then missed at global route, since
  ``atom_count``, clocked a buffer after its leaf, took hold padding at its
  own D pin. The two changes of the top (about 0.2 mW each, at the layout
  noise) are not in the release either. All three are kept as patches in
  the run records.
- The tile's logic was not downsized: the router's power recovery saved
  nothing on 2.0's tile, and the clock tree's buffers are still not resized
  after routing.
- The tile's hold at sign-off is +3.8 ps (2.0: +5.8 ps), and the unit's
  import paths, though at +26.7 ps in this layout, moved from +7 to +27 ps
  between layouts during the work.
- The tile's timing views are written with the router's own delay for
  inputs that switch together, which makes them a little pessimistic
  against the flat check.
- DRC runs on a sample of windows and the rules that stock blocks break are
  not judged. LVS traces metal to the cells' pins. The SRAMs have typical
  views only, so timing through them, the power and IR figures and the
  energy per pair are estimates. Glitch power is left out of the power run.
- The tile's RTL check rests some compare points on random cycles.

To rebuild release 2.1, check out edee629 (its layouts are those of e10203d),
link ``build/`` to an empty folder and run ``make signoff``.

Release 2.0
-----------

Release 2.0 (release commit c300af0, layouts of 9d4cccd) is a new base at
893 ps in the same outline, with the same tile
count, latencies and cycle-level behaviour, so the pair rate rises by
943/893. Release 1.3's error causes, made there in metal, are now in the RTL,
the reference model, the bench and the vectors. The period is the
specification's, in both levels' limits, with a limit on the energy of a pair
interaction.

Both levels closed by their flow at the new period, with two changes at the
unit's clock tree (the front end's import registers clocked one buffer after
their leaf, and the tiles balanced within 15 ps), port hold repaired for the
budget that flat timing reads, and a site kept free beside each clock buffer
(*Closure at 893 ps*, in the run records). No RTL change was needed. The top
now holds spare flops near the front end and spare groups in the strips
around the tile rows, and a new check shifts every scan chain, resets and
runs frames.

The 1.3 figures come from ``make signoff`` on a clean checkout of 1d3efde, and
those of 2.0 from ``make signoff`` on a clean checkout of 9d4cccd (*Sign-off
from a clean checkout*), beside the specification's limits. Later commits
changed only documents, records and, at a686fb8, the spare script and two
checks without a change of behaviour: both levels rebuilt from it give the
DEFs of 9d4cccd byte for byte. The flat setup of +5.3 ps was traced later to
a delay that the router's timer adds at gates whose inputs it takes to
switch together, and by the Liberty tables alone 2.0's layouts read +11.6 ps
(*Timing correlation of the f_i accumulate*).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (943 ps)
     - 2.0 target
     - 2.0 (9d4cccd)
   * - sign-off
     - PASS, PASS
     - SIGNOFF PASS both levels at 893 ps
     - PASS, 27 passed; PASS, 29 passed
   * - setup at SS / hold at FF, tile
     - +39.2 / +7.0 ps
     - positive
     - +41.0 / +5.8 ps
   * - setup at SS / hold at FF, unit
     - +29.7 / +7.5 ps
     - positive
     - +17.4 / +7.8 ps (``imp_data`` into ``word_cell[2]``)
   * - flat timing, both modes, setup / hold
     - +33.0 / +5.0 ps
     - positive
     - +5.3 / +5.8 ps
   * - energy per pair interaction, TT, sustained
     - 13.88 pJ
     - at most 14.30 pJ
     - 13.95 pJ (estimate), unit power 235.5 mW
   * - bench in cycles
     - 16 tiles, 1.000 peak, 0.942 sustained
     - unchanged
     - unchanged; 16.88 G pairs/s sustained
   * - tile latency, pass-through latency
     - 18, 8
     - unchanged
     - 18, 8
   * - SLVT share, tile, top, unit
     - 15.7, 10.0, 15.3%
     - at most 25%
     - 15.1, 14.1, 15.0%
   * - static IR drop, tile, top
     - 0.37%, 1.18%
     - within 1.0% and 2.0%
     - 0.45%, 1.42% (1.87% together)
   * - outline, tile utilization, channels
     - 4,751.6 / 110,316.7 um², 58%, 2.32 um
     - unchanged
     - unchanged
   * - scan chains
     - at most 686
     - at most 1,000, every chain shifting
     - 102 chains, at most 686, all shifting; shift, reset and frames pass
   * - hold buffers, tile, top
     - 179, 1,341
     - within the check's bounds
     - 88, 1,009
   * - spares, tile
     - 1.77%, 18.55 um
     - 1 to 2%
     - 1.65%, 18.09 um
   * - spares, top
     - 2.71%, strips 127.6 um, 4 flops near the front end
     - at most 3%, strips covered, 8 flops within 40 um
     - 2.81%, 37.48 um; strips 32.18 um; 10 flops
   * - the two asks
     - per-stage table, clone record
     - again at 893 ps
     - every rank +34.4 ps or more; no register cloned

Release 1.3
-----------

Release 1.3 (release commit 59ff4d6, layouts of 1d3efde) is a metal-only ECO
on the layouts of 1.2, and the 943 ps grade of the unit. Bits [127:124] of
every export record, zero until 1.2, carry the causes of the frame's errors
(*Omeyocan-LRF interface*, section Error causes). No port is added, and the
stream's timing and both latencies stay as they are. At its commit, 1.2's
RTL, bench, flow and configurations stay in the tree, and the change lives
in ``eco/error_causes/`` as patches of the RTL, the model and the tests, with
its own sign-off configuration ``lrf_unit-error_causes``. ``make signoff``
there rebuilds 1.2's layouts, signs off both levels again, carries the change
out on the finished unit with its spares, and signs the ECO off with the
project's own checks (*Release 1.3: error causes in metal*). Release 2.0
takes the change into the RTL, so the folder is no longer in the tree.

The ECO stage was mended on the way: it forces rare states while it looks
for the changed logic, proves the edited netlist equal to the changed RTL's
netlist before routing, pads changed ports and clock gate enables as well as
register inputs for hold, and keeps a touched net's wiring where it can,
joining only its new pins on M2 to M4.

The 1.2 figures come from ``make signoff`` on a clean checkout of 72dc551,
and those of 1.3 from ``make signoff`` on a clean checkout of 1d3efde, which
passed every step (25 of 25) in 48 minutes.

=================================== ====================== ==================================== ===============================
figure                              1.2 (72dc551)          1.3 target                           1.3 (1d3efde)
=================================== ====================== ==================================== ===============================
ECO configuration                   none                   SIGNOFF PASS, no cell added,         PASS, 29 passed; frozen 16 of 16
                                                           removed, resized or moved
``lrf_tile``, ``lrf_unit``          PASS, PASS             PASS, PASS (1.2's layouts rebuilt)   PASS, 27 passed; PASS, 29
                                                                                                passed; both DEFs equal to 1.2's
worst setup at SS, ECO unit         +29.7 ps               at least +24.7 ps                    +27.9 ps (``imp_data`` into
                                                                                                ``frame_error``)
worst hold at FF, ECO unit          +7.5 ps                at least +2.5 ps                     +7.9 ps
flat timing of the ECO unit         +33.0 / +5.0 ps        positive                             +32.6 / +5.0 ps
unit power at TT, sustained         221.88 mW (estimate)   at most 0.5% over 1.2                221.887 mW (estimate)
bench figures                       16 tiles, 1.000 peak,  unchanged                            unchanged
                                    0.942 sustained
tile and pass-through latency       18, 8                  unchanged                            18, 8
spares used, nets rerouted          none                   recorded, M5 and up held             40 spares, 66 nets, 2,235 um of
                                                                                                new wire on M2 to M4
static IR drop, tile, top           0.37%, 1.18%           within the limits                    0.37%, 1.18%
SLVT share, tile, top, unit         15.7%, 10.0%, 15.3%    within the limits                    the same
scan chains                         685 to 686, 578 to 579 within the limits                    unchanged, every chain shifting
hold buffers, tile, top             179, 1,341             as at 1.2                            179, 1,341
=================================== ====================== ==================================== ===============================

Open at 1.3:

- The change's eight registers lay up to 72.6 um from the logic they stand
  for, where the unit's spare check bounds a cell's distance to a group at
  40 um, so the ECO ran with a reach of 80 um. Release 2.0's west block
  holds spare flops for such a change within 40 um.
- The ECO's patch was found with two rare states forced (``atom_count`` at
  512 and an empty walk), and only the proof before routing showed it
  complete. With the walk forced and the atom count not, the proof of the
  missing bit-124 logic gave no answer within its budget.
- The bench never shifted the scan chains and then reset. Release 2.0 adds a
  check of its own for that.
- The unit's worst setup at SS was +29.7 ps, 11.2 ps under 1.1's, on
  ``imp_data`` into ``u_front_end.frame_error``, captured at its leaf's
  early arrival with no common clock path to credit.
- The 831 cells of the strips north, south and east of the tile rows lay up
  to 127.6 um from a spare group, and the top's spares were 2.71% of its
  cells.
- DRC ran on a sample of windows, LVS traced metal to the cells' pins, and
  the SRAMs had typical views only.

To rebuild release 1.3, check out 59ff4d6, link ``build/`` to an empty
folder and run ``make signoff``, then ``make release``.

Release 1.2
-----------

Release 1.2 (release commit d1afe0f, layouts of 72dc551) puts spare cells
into both levels' base layers and adds the stage that carries a change of
function out in metal alone with them (*Spare cells and the metal-only
ECO*). The RTL, the floorplans, the tile latency (18) and the pass-through
latency (8) are those of 1.1, and the testbench is the released one.

- Each tile holds 15 groups of 18 spares and the top of the unit 31, in the
  west block and the spine. A group holds eight gates, a scan flop on the
  chains, two ties, three buffers and the four delay cells.
- The ECO stage maps a resynthesized netlist onto the spares, rewires them
  with no cell moved, adds delay cells where hold misses, routes the touched
  nets alone and writes the ECO's layout and views. One trial at each level
  was signed off through its own configuration.
- The tile's scan chains are stitched along the clock tree in groups walked
  by place, which halves their links (*Shorter scan links in the tile*).
- The unit repairs hold at ``pt_in`` and ``scan_in`` for data 10 ps earlier
  than the budget, because flat timing read those paths into the tiles'
  first registers up to 7 ps worse than the tiles' views.

The figures of 1.1 come from ``make signoff`` on a clean checkout of 0b6ac93
and those of 1.2 from ``make signoff`` on a clean checkout of 72dc551
(*Sign-off from a clean checkout*). The trials come from ``make eco-trial``
on that run's layouts.

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 24 18

   * - target
     - 1.2 target
     - 1.1 (0b6ac93)
     - 1.2 (72dc551)
     - run
   * - spare coverage, tile
     - every cell within 20 um of a complete group
     - none
     - 15 groups, every cell within 18.55 um
     - spare check
   * - spare coverage, top of the unit
     - every cell within 40 um of a complete group
     - none
     - 31 groups, every cell of the west block and the spine within
       33.21 um, 831 cells of the port strips not covered
     - spare check
   * - spares
     - about 1 to 2% of placed cells
     - none
     - tile 270 (1.77%), top 558 (2.71%)
     - spare check
   * - trial ECO, tile
     - SIGNOFF PASS of its own configuration
     - none
     - PASS, 27 passed, 6 spares, 13 nets rerouted, no cell added or moved
     - ``make eco-trial``, sign-off
   * - trial ECO, tile seen from the unit
     - SIGNOFF PASS
     - none
     - OPEN, 28 passed, frozen open (the unit is unchanged, so the check
       had nothing to judge), flat timing +33.0 / +5.0 ps; PASS, 28 passed,
       when run again without the frozen table during release 1.3
     - ``make eco-trial``, sign-off
   * - trial ECO, top
     - SIGNOFF PASS of its own configuration
     - none
     - PASS, 29 passed, 8 spares with a delay cell, 16 nets rerouted
     - ``make eco-trial``, sign-off
   * - worst setup at SS, sign-off
     - positive, at most 5 ps under 1.1
     - tile +41.1 ps, unit +40.9 ps
     - tile +39.2 ps, unit +29.7 ps (11.2 ps under, open)
     - sign-off
   * - worst hold at FF, sign-off
     - positive, at most 5 ps under 1.1
     - tile +7.7 ps, unit +3.9 ps
     - tile +7.0 ps, unit +7.5 ps
     - sign-off
   * - flat timing, both modes
     - positive
     - +34.9 ps setup, +6.1 ps hold
     - +33.0 ps setup, +5.0 ps hold
     - flat timing check
   * - hold buffers
     - tile ≤ 300, top ≤ 1,700, any rise explained
     - tile 33, top 776
     - tile 179, top 1,341
     - hold buffer check
   * - unit power at TT, sustained workload
     - at most 1% over 1.1
     - 222.4 mW (estimate)
     - 221.9 mW (estimate), of which spares 0.36 mW
     - sign-off
   * - tile scan links
     - shorter, aiming at 7,300 um
     - 12,742 um
     - 6,553 um
     - flow's scan order report
   * - tile latency, pass-through latency
     - unchanged
     - 18, 8
     - 18, 8
     - latency check
   * - static IR drop
     - 1.0% tile, 2.0% top, 3% together
     - 0.38%, 1.18%, 1.56%
     - 0.37%, 1.18%, 1.55%
     - sign-off, IR shares check
   * - SLVT share
     - ≤ 25%
     - tile 15.2%, top 9.9%, unit 14.8%
     - tile 15.7%, top 10.0%, unit 15.3%
     - SLVT check
   * - scan chains
     - ≤ 1,000 flops, balanced, same ports
     - tile 683 and 684, top 573 and 574
     - tile 685 and 686, top 578 and 579, with the spare flops
     - scan check
   * - die area
     - goals
     - tile 4,751.6 um², unit 110,316.7 um²
     - the same
     - sign-off
   * - unit insertion delay
     - chip delivers ``clk`` early by it
     - 416 / 323 / 270 ps
     - 404 / 315 / 266 ps (SS / TT / FF)
     - sign-off

The spares draw 0.020 mW in each tile and 0.042 mW at the top, 0.36 mW of
the unit's 221.9 mW. The unit's power fell by 0.56 mW in all. Each tile went
from 11.047 to 11.006 mW, and the top's own cells from 33.28 to 33.39 mW. We
did not split the tile's change between the spares, the scan links and the
hold buffers.

The tile's hold buffers rose from 33 to 179, because the new scan order
crosses between clock leaves to shorten the links. The 155 buffers on scan
links draw 0.004 mW. The top's rose from 776 to 1,341 (0.282 mW, 0.08 mW
more). Sorted by the ends they pad, 598 are on data, 320 on macro inputs,
181 on ports, 158 on scan links and 84 on the rest. The unit now repairs
``pt_in`` and ``scan_in`` for data 10 ps early, and its tree follows every
change of the tile's views and of the top. We did not split the rise by
cause.

Metal-only ECO
~~~~~~~~~~~~~~

Both levels hold groups of spare cells, and ``make metal-eco`` carries a
change of function out with them in metal alone, from a finished level and a
netlist synthesized from the changed RTL::

    make LEVEL=lrf_tile metal-eco ECO_BASE_DIR=build/lrf_tile ECO_NEW=FILE ECO_DIR=build/eco/lrf_tile

The stage finds the changed logic by simulating both netlists
(``flow/eco_patch.py``) and maps it onto the nearest free spares. It rewires
them with no cell moved (``flow/eco_apply.tcl``), routes the touched nets
alone on M2 to M4 with every other wire held (``make eco-route``), adds spare
delay cells where a changed end misses hold, and writes the ECO's database,
GDS, netlist, parasitics and views.

An ECO is signed off through a configuration of its own, with a
``[frozen]`` table on the base layout. Changes that ship go in ``eco/`` as
patches, and at release 1.2 there were none. ``make eco-trial TRIAL=NAME``
runs one of the trials in ``tests/cases/eco/`` on this build's layouts, in a
copy of the project (*Spare cells and the metal-only ECO*).

What is open at 1.2, and what is not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The unit's worst setup at SS is +29.7 ps, 11.2 ps under 1.1's, where 1.2
  allows 5. The path is ``imp_data`` into ``u_front_end.frame_error``, a
  register on the free-running clock. The notes at 1.2 said that its clock
  was gated and arrived 56 ps ahead of the mean; that was wrong (see the open
  items of 1.3 in the README). A routed repair aiming at 45 ps, repair
  margins of 20 ps at the tree and global route, and 1.1's scan walk at the
  unit gave no better. It stands in ``signoff/pending``.
- The top's spares cover the west block and the spine. The 831 cells of the
  strips north, south and east of the tile rows, all port and scan-pin
  buffers, lie up to 127.6 um from a group. The top's spares are 2.71% of
  its cells, over the 1 to 2% aimed at.
- An ECO routes each touched net again whole, so it changes every layer that
  those nets used. Both trials changed M1 to M6, and only V6 and above were
  held.
- The tile trial seen from the unit is open on one row. The frozen check
  refuses a start equal to the final layout, and the unit's layout is the
  base's, byte for byte. A DEF comparison stands in (*Spare cells and the
  metal-only ECO*).
- As at 1.1, the import data registers keep about three hold cells a bit.
  DRC runs on a sample of windows (36 of 48 in the tile, 225 of 1,121 in the
  unit) and the rules that stock blocks break are not judged. LVS traces
  metal to the cells' pins. The SRAMs have typical views only, so timing
  through them and the power and IR figures are estimates. The tile's RTL
  check rests some compare points on random cycles, and the clock tree's
  buffers were not resized after routing.
- Release 1.1 stays buildable: check out 05782c9, link ``build/`` to an
  empty folder and run ``make signoff``. It needs no file that 1.2 added.

Release 1.1
-----------

Release 1.1 (release commit 05782c9, layouts of 0b6ac93) takes out the area
and power that hold repair spent without any function. The RTL, the
floorplans, the tile latency (18) and the pass-through latency (8) are those
of 1.0, and the testbench is the released one. These changes made the
difference (*Hold buffer recovery*):

- After the clock tree, each level's scan chains are stitched again in the
  tree's order, so neighbours share a leaf and links between leaves run from
  later to earlier clocks.
- Hold repair pads only the ends that miss its margin, and may use the kit's
  delay cells HB1xp67 to HB4xp67.
- The unit's clock is routed on M4 to M7, which gave a shallower tree.
- The unit's routed repair aims at 35 ps of setup and 9 ps of hold, which
  keeps both within 5 ps of 1.0.

The figures of 1.0 come from ``make signoff`` on a clean checkout of
89ceb0b and those of 1.1 from ``make signoff`` on a clean checkout of
0b6ac93 (*Sign-off from a clean checkout*).

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 24 18

   * - target
     - specification or job
     - 1.0 (89ceb0b)
     - 1.1 (0b6ac93)
     - run
   * - hold buffers, tile
     - at most 300
     - 1,723
     - 33
     - hold buffer check
   * - hold buffers, top of the unit
     - at most 1,700
     - 3,348
     - 776
     - hold buffer check
   * - hold buffers, whole unit
     -
     - 30,916
     - 1,304
     - hold buffer check
   * - unit power at TT, sustained workload
     - lower than 1.0
     - 225.6 mW (estimate)
     - 222.4 mW (estimate)
     - sign-off
   * - tile power
     -
     - 11.19 mW
     - 11.05 mW
     - sign-off
   * - clock at SS
     - 943 ps, 1.1 no more than 5 ps under 1.0
     - tile +43.2 ps, unit +37.6 ps worst setup slack
     - tile +41.1 ps, unit +40.9 ps
     - sign-off
   * - hold at FF
     - ≥ 0, 1.1 no more than 5 ps under 1.0
     - tile +7.0 ps, unit +6.3 ps
     - tile +7.7 ps, unit +3.9 ps
     - sign-off
   * - flat timing of the whole unit, both modes
     - ≥ 0
     - +19.4 ps setup at SS, +3.4 ps hold at FF
     - +34.9 ps setup at SS, +6.1 ps hold at FF
     - flat timing check
   * - tiles
     - 12 to 16
     - 16
     - 16
     - bench ``workload``, sign-off
   * - peak throughput
     - ≥ 1.0 pair per tile per cycle
     - 1.000
     - 1.000
     - bench ``workload``, sign-off
   * - sustained throughput
     - ≥ 0.85 pair per tile per cycle
     - 0.942
     - 0.942
     - bench ``workload``, sign-off
   * - tile latency
     - fixed, at most 20 cycles
     - 18
     - 18
     - latency check
   * - pass-through latency
     - ``TILES/2`` = 8 cycles
     - 8
     - 8
     - latency check
   * - static IR drop
     - 1.0% tile, 2.0% top, 3% together
     - tile 0.37%, top 1.34%, together 1.71%
     - tile 0.38%, top 1.18%, together 1.56%
     - sign-off and IR shares check
   * - tile utilization
     - 58%
     - 60.0% placed, 65.1% routed
     - 60.0% placed, 62.3% routed
     - floorplan check and sign-off
   * - outline
     - about 3:1, die goal 107,000 to 111,500 um²
     - 583.7 x 189.0 um, 110,317 um², tile 4,751.6 um²
     - the same
     - floorplan check and sign-off
   * - channels between tiles
     - ≤ 12 um
     - 2.32 um
     - 2.32 um
     - floorplan check
   * - SLVT share
     - ≤ 25%
     - tile 14.9%, top 6.0%, whole unit 14.2%
     - tile 15.2%, top 9.9%, whole unit 14.8%
     - SLVT check
   * - scan chains
     - ≤ 1,000 flops
     - 102 chains, tile chains 680 to 684, top 572 to 574
     - 102 chains, tile chains 683 and 684, top 573 and 574
     - scan check
   * - DRC, LVS
     - clean
     - no marker in the judged rules, no open or short
     - the same
     - sign-off
   * - cells placed
     -
     - tile 16,424, top 22,048, unit 284,832
     - tile 14,818, top 19,443, unit 256,531
     - sign-off
   * - cloned registers
     - each recorded
     - none
     - none
     - register check
   * - unit insertion delay
     - chip delivers ``clk`` early by it
     - 397 ps at SS, 249 ps at FF
     - 416 ps at SS, 270 ps at FF
     - sign-off

The unit's power fell by 3.2 mW. Sixteen tiles give 2.2 mW of it (11.185 to
11.047 mW each), of which the scan order gave 0.015 mW a tile and the hold
repair's settings 0.123 mW, measured on the tile after each change. The scan
order took out 0.056 mW of the tile's hold buffers but added 0.046 mW of
switching on its longer links. The top gives the other 1.0 mW (34.25 to
33.28 mW over its own cells), 0.90 mW of it in its hold buffers (1.100 to
0.202 mW). We did not split the top's share further by change.

The requirements' 28,000-cell tile and 465,000 cells in all came from an
estimate. The first synthesis gave less than half, so ``TILES`` is 16, its
largest value, and the specification's planned size follows that synthesis
(*First synthesis and the tile count*). Nothing was added or removed to reach
a size. The RTL has been frozen since commit abbf81f.

What is open at 1.1, and what is not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing is open against a limit, and ``signoff/pending`` is empty.
- Flat hold at FF is +6.1 ps, at ``pt_in`` into column 0's pass-through
  registers, under what sign-off reads through the tile's Liberty view. It
  is positive and judged by the flat check in every ``make signoff``.
- The import data registers keep about three hold cells a bit, and the
  column sums' short carry bits keep theirs. Feeding the import registers'
  clock gate earlier in the tree, with the SRAMs fed earlier still, added
  more hold cells than it saved (*Hold buffer recovery*, trial uW).
- The tile's scan links are 2.6 times as long as when they were stitched by
  location (12.7 mm against 4.9 mm, by the distance between flops).
- The power of each change was measured for the tile only. At the top, the
  hold cells' own power is counted, and the rest of the change is not split.
- DRC runs on a sample of windows (36 of 48 in the tile, 225 of 1,121 in the
  unit), and the rules that the kit's stock blocks break are not judged.
- LVS traces metal and vias to the cells' pins, because ASAP7 has no
  device-level deck.
- The SRAMs have typical views only, so timing through them and the power
  and IR figures are estimates.
- The tile's RTL check is not a full proof. 344 of 12,528 compare points
  rest on 20,000 random cycles, as the sign-off printout says.
- The clock tree's buffers were not resized after routing.
- The two benches repeat their vector-reading code between the tile and the
  unit, and the three SRAM models of the scan and four-state checks differ
  only in their sizes.

Release 1.0
-----------

Release 1.0 (release commit c3ca535) signs off the layouts that
``make signoff`` built from a clean checkout of 89ceb0b. No file that the
flow or the checks read changed after that commit, so the release rebuilds
the same layouts. The flow repeats: the unit's hand-off files from the clean
checkout have the same hashes as those of trial e5 (*Unit clock tree and
hold repair*), built apart from it with the same settings.

- Both levels are signed off. ``make signoff`` on a clean checkout of
  89ceb0b gave ``SIGNOFF PASS lrf_tile: 27 passed`` and ``SIGNOFF PASS
  lrf_unit: 29 passed``, and all eleven steps passed, in 46 minutes
  (*Sign-off from a clean checkout*).
- The release bars pass at both levels. ``make release`` on the same
  layouts, with the files of commit 463f38f, gave ``SIGNOFF PASS lrf_tile:
  28 passed`` and ``SIGNOFF PASS lrf_unit: 30 passed``, each with every
  recorded figure matched.
- Nothing is pending, and ``signoff/pending`` is empty.

Every figure below comes from the runs at 89ceb0b.

.. list-table::
   :header-rows: 1
   :widths: 20 26 36 18

   * - target
     - specification
     - measured
     - run
   * - clock at SS
     - 943 ps
     - tile +43.2 ps, unit +37.6 ps worst setup slack
     - sign-off
   * - hold at FF
     - ≥ 0
     - tile +7.0 ps, unit +6.3 ps
     - sign-off
   * - flat timing of the whole unit
     - ≥ 0
     - +19.4 ps setup at SS, +3.4 ps hold at FF, both modes
     - flat timing check
   * - tiles
     - 12 to 16
     - 16
     - bench ``workload``, sign-off
   * - peak throughput
     - ≥ 1.0 pair per tile per cycle
     - 1.000
     - bench ``workload``, sign-off
   * - sustained throughput
     - ≥ 0.85 pair per tile per cycle
     - 0.942 (15.074 over 16 tiles)
     - bench ``workload``, sign-off
   * - tile latency
     - fixed, at most 20 cycles
     - 18
     - latency check
   * - pass-through latency
     - ``TILES/2`` = 8 cycles
     - 8 on both rows, in and out of reset
     - latency check
   * - static IR drop
     - 1.0% tile, 2.0% top, 3% together
     - tile 0.37%, top 1.34%, together 1.71%
     - sign-off and IR shares check
   * - power
     - no limit
     - unit 225.6 mW at TT in the sustained workload (estimate), tile
       11.19 mW
     - sign-off
   * - tile utilization
     - 58%
     - 60.0% placed, 65.1% routed
     - floorplan check and sign-off
   * - outline
     - about 3:1, die goal 107,000 to 111,500 um²
     - 583.7 x 189.0 um (3.09:1), 110,317 um², tile 4,751.6 um²
     - floorplan check and sign-off
   * - channels between tiles
     - ≤ 12 um
     - 2.32 um
     - floorplan check
   * - SLVT share
     - ≤ 25%
     - tile 14.9%, top 6.0%, whole unit 14.2%
     - SLVT check
   * - scan chains
     - ≤ 1,000 flops
     - 102 chains, tile chains 680 to 684, top 572 to 574
     - scan check
   * - DRC, LVS
     - clean
     - no marker in the judged rules, no open or short, at both levels
     - sign-off
   * - cells
     - tile about 13,600 and top about 12,800 at synthesis (corrected
       planned size)
     - tile 13,615 and top 12,677 synthesized, placed tile 16,424, top
       22,048, unit 284,832
     - sign-off and SLVT check
   * - cloned registers
     - each recorded
     - none at either level
     - register check
   * - unit insertion delay
     - chip delivers ``clk`` early by it
     - 397 ps at SS, 249 ps at FF
     - sign-off

The unit's clock tree was rebuilt with only the strongest buffers at
3cbbc16, which took its insertion delay from 441 to 397 ps at SS, its hold
buffers from 5,316 to 3,348 and its worst setup from +14.6 to +37.6 ps
(*Unit clock tree and hold repair*).

What is open at 1.0, and what is not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Nothing is open against a limit, and ``signoff/pending`` is empty.
- Flat hold at FF is +3.4 ps, at ``pt_in`` into column 0's pass-through
  registers, 2.9 ps under what sign-off reads through the tile's Liberty
  view. It is positive and judged by the flat check in every
  ``make signoff``.
- DRC runs on a sample of windows (36 of 48 in the tile, 225 of 1,121 in the
  unit), and 14 rules that the kit's stock blocks break are not judged.
- LVS traces metal and vias to the cells' pins, because ASAP7 has no
  device-level deck.
- The SRAMs have typical views only, so timing through them and the power
  and IR figures are estimates.
- The tile's RTL check is not a full proof. 346 of 12,528 compare points
  rest on 20,000 random cycles, as the sign-off printout says.
- The column's sum registers were not put behind the column's clock tap
  (estimated at about 4 ps of hold), and the clock tree's buffers were not
  resized after routing.
- The two benches repeat their vector-reading code between the tile and the
  unit, and the three SRAM models of the scan and four-state checks differ
  only in their sizes.
