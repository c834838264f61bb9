# Omeyocan-LRF

Omeyocan-LRF is the long-range Coulomb force unit of a molecular-dynamics
accelerator, built on ASAP7 for 943 ps (1.06 GHz) at SS, 0.63 V, 100 C. Up to
512 cell-sorted atoms arrive on a 128-bit import stream, sixteen pair tiles
evaluate every pair within the cutoff exactly once with a 16-segment quadratic
kernel, and the force on every atom leaves on a 128-bit export stream. The
pair tile `lrf_tile` is hardened once and placed sixteen times under the top
`lrf_unit`, which holds the front end, sequencer, spine, force banks, export
and six SRAMs. A 264-bit segment of the chip network passes through the tile
rows.

![Routed unit: SRAMs and the west block at the left, two rows of eight tiles facing the spine, supply straps left out](doc/images/lrf_unit_routed.png)

The picture is the routed unit of release 1.2, built at commit 72dc551 and
drawn by `make LEVEL=lrf_unit doc/images/lrf_unit_routed.png`. The routed
tile is in `doc/images/lrf_tile_routed.png`, and the spare groups of both
levels in `doc/images/lrf_tile_spares.png` and `lrf_unit_spares.png`.

## Releases

A release is named by its commit. The layouts that it signs off are those that
`make signoff` builds from a clean checkout of the layout commit; no file that
`make signoff` reads changes between the two commits, so either one rebuilds
the same layouts. To rebuild a release, check out its commit, link
`build/` to an empty folder and run `make signoff`, then `make release`.

| version | release commit | layout commit | `make signoff` | `make release` |
| --- | --- | --- | --- | --- |
| 1.0 | c3ca535 | 89ceb0b | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 20 of 20 figures (files of 463f38f) |
| 1.1 | 05782c9 | 0b6ac93 | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 20 of 20 figures (files of bed44a9) |
| 1.2 | d1afe0f | 72dc551 | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 20 of 20 figures (files of 92411f1) |

## Release 1.2

Release 1.2 puts spare cells into both levels' base layers and adds the
stage that carries a change of function out in metal alone with them
(*Spare cells and the metal-only ECO*). The RTL, the floorplans, the tile
latency (18) and the pass-through latency (8) are those of 1.1, and the
testbench is the released one.

- Each tile holds 15 groups of 18 spares and the top of the unit 31, in the
  west block and the spine. A group holds eight gates, a scan flop on the
  chains, two ties, three buffers and the four delay cells.
- The ECO stage maps a resynthesized netlist onto the spares, rewires them
  with no cell moved, adds delay cells where hold misses, routes the touched
  nets alone and writes the ECO's layout and views. One trial at each level
  was signed off through its own configuration.
- The tile's scan chains are stitched along the clock tree in groups walked
  by place, which halves their links (*Shorter scan links in the tile*).
- The unit repairs hold at `pt_in` and `scan_in` for data 10 ps earlier
  than the budget, as flat timing read those paths into the tiles' first
  registers up to 7 ps worse than the tiles' views.

The figures of 1.1 come from `make signoff` on a clean checkout of 0b6ac93,
those of 1.2 from `make signoff` on a clean checkout of 72dc551 (*Sign-off
from a clean checkout*) and the trials from `make eco-trial` on that run's
layouts, each from the run or check named in the last column.

| target | 1.2 target | 1.1 (0b6ac93) | 1.2 (72dc551) | run |
| --- | --- | --- | --- | --- |
| spare coverage, tile | every cell within 20 um of a complete group | none | 15 groups, every cell within 18.55 um | spare check |
| spare coverage, top of the unit | every cell within 40 um of a complete group | none | 31 groups, every cell of the west block and the spine within 33.21 um; 831 cells of the port strips not covered | spare check |
| spares | about 1 to 2% of placed cells | none | tile 270 (1.77%), top 558 (2.71%) | spare check |
| trial ECO, tile | SIGNOFF PASS of its own configuration | none | PASS, 27 passed; 6 spares, 13 nets rerouted, no cell added or moved | `make eco-trial`, sign-off |
| trial ECO, tile seen from the unit | SIGNOFF PASS | none | OPEN, 28 passed; frozen open as a fault of the check (the unit is unchanged), flat timing +33.0 / +5.0 ps | `make eco-trial`, sign-off |
| trial ECO, top | SIGNOFF PASS of its own configuration | none | PASS, 29 passed; 8 spares with a delay cell, 16 nets rerouted | `make eco-trial`, sign-off |
| worst setup at SS, sign-off | positive, at most 5 ps under 1.1 | tile +41.1 ps, unit +40.9 ps | tile +39.2 ps, unit +29.7 ps (11.2 ps under, open) | sign-off |
| worst hold at FF, sign-off | positive, at most 5 ps under 1.1 | tile +7.7 ps, unit +3.9 ps | tile +7.0 ps, unit +7.5 ps | sign-off |
| flat timing, both modes | positive | +34.9 ps setup, +6.1 ps hold | +33.0 ps setup, +5.0 ps hold | flat timing check |
| hold buffers | tile ≤ 300, top ≤ 1,700, any rise explained | tile 33, top 776 | tile 179, top 1,341 | hold buffer check |
| unit power at TT, sustained workload | at most 1% over 1.1 | 222.4 mW (estimate) | 221.9 mW (estimate), of which spares 0.36 mW | sign-off |
| tile scan links | shorter, aiming at 7,300 um | 12,742 um | 6,553 um | flow's scan order report |
| tile latency, pass-through latency | unchanged | 18, 8 | 18, 8 | latency check |
| static IR drop | 1.0% tile, 2.0% top, 3% together | 0.38%, 1.18%, 1.56% | 0.37%, 1.18%, 1.55% | sign-off, IR shares check |
| SLVT share | ≤ 25% | tile 15.2%, top 9.9%, unit 14.8% | tile 15.7%, top 10.0%, unit 15.3% | SLVT check |
| scan chains | ≤ 1,000 flops, balanced, same ports | tile 683 and 684, top 573 and 574 | tile 685 and 686, top 578 and 579, with the spare flops | scan check |
| die area | goals | tile 4,751.6 um², unit 110,316.7 um² | the same | sign-off |
| unit insertion delay | chip delivers `clk` early by it | 416 / 323 / 270 ps | 404 / 315 / 266 ps (SS / TT / FF) | sign-off |

The spares draw 0.020 mW in each tile and 0.042 mW at the top, 0.36 mW of
the unit's 221.9 mW. The unit's power fell by 0.56 mW in all: each tile went
from 11.047 to 11.006 mW, and the top's own cells from 33.28 to 33.39 mW;
the tile's change was not split between the spares, the scan links and the
hold buffers. The tile's hold buffers rose from 33 to 179: the new scan order
crosses between clock leaves to shorten the links, and the 155 buffers on
scan links draw 0.004 mW. The top's rose from 776 to 1,341 (0.282 mW, 0.08 mW more): by their
ends, 598 pad data, 320 macro inputs, 181 ports, 158 scan links and 84 the
rest. The unit now repairs `pt_in` and `scan_in` for data 10 ps early, and
its tree follows every change of the tile's views and of the top; the rise
was not split by cause.

### What is open, and what is not checked

- The unit's worst setup at SS is +29.7 ps, 11.2 ps under 1.1's, where 1.2
  allows 5. The path is `imp_data` into `u_front_end.frame_error`, whose
  gated clock arrives 56 ps ahead of the mean that the port budget counts
  from. A routed repair aiming at 45 ps, repair margins of 20 ps at the
  tree and global route, and 1.1's scan walk at the unit gave no better.
  It stands in `signoff/pending`.
- The top's spares cover the west block and the spine. The 831 cells of the
  strips north, south and east of the tile rows, all port and scan-pin
  buffers, lie up to 127.6 um from a group. The top's spares are 2.71% of
  its cells, over the 1 to 2% aimed at.
- An ECO routes each touched net again whole, so it changes every layer
  that those nets used: both trials changed M1 to M6, and only V6 and above
  were held.
- The tile trial seen from the unit is open on one row: the frozen check
  refuses a start equal to the final layout, and the unit's layout is the
  base's, byte for byte. A DEF comparison stands in (*Spare cells and the
  metal-only ECO*).
- As at 1.1: the import data registers keep about three hold cells a bit;
  DRC runs on a sample of windows (36 of 48 in the tile, 225 of 1,121 in the
  unit) and the rules that stock blocks break are not judged; LVS traces
  metal to the cells' pins; the SRAMs have typical views only, so timing
  through them and the power and IR figures are estimates; the tile's RTL
  check rests some compare points on random cycles; the clock tree's buffers
  were not resized after routing.
- Release 1.1 stays buildable: check out 05782c9, link `build/` to an empty
  folder and run `make signoff`; it needs no file that 1.2 added.

## Release 1.1

Release 1.1 takes out the area and power that hold repair spent without any
function. The RTL, the floorplans, the tile latency (18) and the pass-through
latency (8) are those of 1.0, and the testbench is the released one. These
changes made the difference (*Hold buffer recovery*):

- After the clock tree, each level's scan chains are stitched again in the
  tree's order, so neighbours share a leaf and links between leaves run from
  later to earlier clocks.
- Hold repair pads only the ends that miss its margin, and may use the kit's
  delay cells HB1xp67 to HB4xp67.
- The unit's clock is routed on M4 to M7, which gave a shallower tree.
- The unit's routed repair aims at 35 ps of setup and 9 ps of hold, which
  keeps both within 5 ps of 1.0.

The figures of 1.0 come from `make signoff` on a clean checkout of 89ceb0b,
those of 1.1 from `make signoff` on a clean checkout of 0b6ac93 (record
*Sign-off from a clean checkout*, printouts in `runs/`), each from the run or
check named in the last column.

| target | specification or job | 1.0 (89ceb0b) | 1.1 (0b6ac93) | run |
| --- | --- | --- | --- | --- |
| hold buffers, tile | at most 300 | 1,723 | 33 | hold buffer check |
| hold buffers, top of the unit | at most 1,700 | 3,348 | 776 | hold buffer check |
| hold buffers, whole unit | | 30,916 | 1,304 | hold buffer check |
| unit power at TT, sustained workload | lower than 1.0 | 225.6 mW (estimate) | 222.4 mW (estimate) | sign-off |
| tile power | | 11.19 mW | 11.05 mW | sign-off |
| clock at SS | 943 ps; 1.1 no more than 5 ps under 1.0 | tile +43.2 ps, unit +37.6 ps worst setup slack | tile +41.1 ps, unit +40.9 ps | sign-off |
| hold at FF | ≥ 0; 1.1 no more than 5 ps under 1.0 | tile +7.0 ps, unit +6.3 ps | tile +7.7 ps, unit +3.9 ps | sign-off |
| flat timing of the whole unit, both modes | ≥ 0 | +19.4 ps setup at SS, +3.4 ps hold at FF | +34.9 ps setup at SS, +6.1 ps hold at FF | flat timing check |
| tiles | 12 to 16 | 16 | 16 | bench `workload`, sign-off |
| peak throughput | ≥ 1.0 pair per tile per cycle | 1.000 | 1.000 | bench `workload`, sign-off |
| sustained throughput | ≥ 0.85 pair per tile per cycle | 0.942 | 0.942 | bench `workload`, sign-off |
| tile latency | fixed, at most 20 cycles | 18 | 18 | latency check |
| pass-through latency | `TILES/2` = 8 cycles | 8 | 8 | latency check |
| static IR drop | 1.0% tile, 2.0% top, 3% together | tile 0.37%, top 1.34%, together 1.71% | tile 0.38%, top 1.18%, together 1.56% | sign-off and IR shares check |
| tile utilization | 58% | 60.0% placed, 65.1% routed | 60.0% placed, 62.3% routed | floorplan check and sign-off |
| outline | about 3:1, die goal 107,000 to 111,500 um² | 583.7 x 189.0 um, 110,317 um²; tile 4,751.6 um² | the same | floorplan check and sign-off |
| channels between tiles | ≤ 12 um | 2.32 um | 2.32 um | floorplan check |
| SLVT share | ≤ 25% | tile 14.9%, top 6.0%, whole unit 14.2% | tile 15.2%, top 9.9%, whole unit 14.8% | SLVT check |
| scan chains | ≤ 1,000 flops | 102 chains, tile chains 680 to 684, top 572 to 574 | 102 chains, tile chains 683 and 684, top 573 and 574 | scan check |
| DRC, LVS | clean | no marker in the judged rules, no open or short | the same | sign-off |
| cells placed | | tile 16,424, top 22,048, unit 284,832 | tile 14,818, top 19,443, unit 256,531 | sign-off |
| cloned registers | each recorded | none | none | register check |
| unit insertion delay | chip delivers `clk` early by it | 397 ps at SS, 249 ps at FF | 416 ps at SS, 270 ps at FF | sign-off |

The unit's power fell by 3.2 mW. Sixteen tiles give 2.2 mW of it (11.185 to
11.047 mW each), of which the scan order gave 0.015 mW a tile and the hold
repair's settings 0.123 mW, measured on the tile after each change. The
scan order took out 0.056 mW of the tile's hold buffers but added 0.046 mW
of switching on its longer links. The top gives the other 1.0 mW (34.25 to
33.28 mW over its own cells), 0.90 mW of it in its hold buffers (1.100 to
0.202 mW). The top's share was not split further by change.

The plan's 28,000-cell tile and 465,000 cells in all came from an estimate;
the first synthesis gave less than half, so `TILES` is 16, its largest value,
and the specification's planned size follows that synthesis (*First
synthesis and the tile count*). Nothing was added or removed to reach a size.
The RTL has been frozen since commit abbf81f.

### What is open, and what is not checked

- Nothing is open against a limit. `signoff/pending` is empty.
- Flat hold at FF is +6.1 ps, at `pt_in` into column 0's pass-through
  registers, under what sign-off reads through the tile's Liberty view. It
  is positive and judged by the flat check in every `make signoff`.
- The import data registers keep about three hold cells a bit, and the
  column sums' short carry bits keep theirs. Feeding the import registers'
  clock gate earlier in the tree, with the SRAMs fed earlier still, added
  more hold cells than it saved (*Hold buffer recovery*, trial uW).
- The tile's scan links are 2.6 times as long as when they were stitched by
  location (12.7 mm against 4.9 mm, by the distance between flops).
- The power of each change was measured for the tile only; at the top, the
  hold cells' own power is counted, and the rest of the change is not split.
- DRC runs on a sample of windows (36 of 48 in the tile, 225 of 1,121 in the
  unit), and the rules that the kit's stock blocks break are not judged.
- LVS traces metal and vias to the cells' pins; ASAP7 has no device-level
  deck.
- The SRAMs have typical views only, so timing through them and the power
  and IR figures are estimates.
- The tile's RTL check is not a full proof: 344 of 12,528 compare points
  rest on 20,000 random cycles, as the sign-off printout says.
- The clock tree's buffers were not resized after routing.
- The two benches repeat their vector-reading code between the tile and the
  unit, and the three SRAM models of the scan and four-state checks differ
  only in their sizes.

## Hand-off views

`make handoff` builds both levels if needed and gathers, for `lrf_tile` and
`lrf_unit`, the GDS, LEF, routed netlist with scan, SS and FF Liberty, SS and
FF SPEF and each mode's SDC into `build/handoff/NAME/`, with a manifest of
file, stage and commit. `make signoff` ends with it. The views are not
committed. What integration needs to place and time the unit is in
*Integration notes*.

## Metal-only ECO

Both levels hold groups of spare cells, and `make metal-eco` carries a change
of function out with them in metal alone, from a finished level and a
netlist synthesized from the changed RTL:

    make LEVEL=lrf_tile metal-eco ECO_BASE_DIR=build/lrf_tile ECO_NEW=FILE ECO_DIR=build/eco/lrf_tile

It finds the changed logic by simulating both netlists
(`flow/eco_patch.py`), with the level's rare states forced on a share of the
patterns (`ECO_FORCE_lrf_unit`), maps it onto the nearest free spares,
rewires them with no cell moved (`flow/eco_apply.tcl`), proves the edited
netlist equal to the new one before anything is routed, routes the touched
nets alone on M2 to M4 with every other wire held (`make eco-route`), adds
spare delay cells where a changed end misses hold, and writes the ECO's
database, GDS, netlist, parasitics and views. `make check-eco-force-off`,
which `make signoff` runs, shows the proof stopping release 1.3's error
causes when the forcing is off (*Forcing and proof in the metal-only ECO
stage*). An ECO is signed off through a configuration
of its own, with a `[frozen]` table on the base layout. Changes that ship
go in `eco/` as patches; there are none yet. `make eco-trial TRIAL=NAME`
runs one of the trials in `tests/cases/eco/` on this build's layouts, in a
copy of the project (*Spare cells and the metal-only ECO*).

## Running

The test command is `make test`, which CI runs through `.ci/run` in about ten
minutes. It runs the reference model's tests, the benches and mutant checks of
both levels, the tile's and the unit's flow through placement with their
constraint, floorplan, scan, SLVT, four-state, latency and register checks and
the bad inputs of each, the IR shares, hold buffer and spare cell checks on
their written inputs, the ECO patch script on its written case, the
equivalence check of the placed tile, and the sign-off command's early
checks on both placed levels.

    make signoff     # both levels from RTL to GDS, sign-off with --record, every own check, hand-off
    make release     # the sign-off command's release bars on the built layouts
    make eco-trial TRIAL=lrf_tile_trial   # an ECO trial on this build's layouts, in a copy
    make handoff     # the hand-off views
    make LEVEL=lrf_tile synth floorplan pdn gplace place cts groute route final gds views
    make LEVEL=lrf_unit place          # builds the tile's views first

Each stage is a script with a saved database, and is redone when the hash of
its inputs changes. `build/` is meant to be a link to a folder outside the
checkout. The tools that run each step, and their versions, are listed in
`tools/README.rst`. Besides those, the project needs the sign-off command
`signoff`, which is the project's sign-off, OpenROAD and KLayout for pictures
and the GDS merge, Yosys for the cell models of the scan check, Verilator,
ImageMagick for the committed pictures, and Python 3 with NumPy and pytest.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | the tile, the top and the wrappers of clock gates and SRAMs |
| `tb/` | benches of both levels, scan benches and simulation models |
| `model/`, `tests/` | reference model, vector generator, model tests and vectors |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | stage scripts and level settings, and the tool layer |
| `checks/` | the project's own checks of layout, scan, SLVT, latency, registers, hold buffers, spare cells and IR shares |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `runs/` | run table and records, sign-off printouts and the recorded figures |
