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

The picture is the routed unit of release 1.1, built at commit 0b6ac93 and
drawn by `make LEVEL=lrf_unit doc/images/lrf_unit_routed.png`. The routed
tile is in `doc/images/lrf_tile_routed.png`.

## Releases

A release is named by its commit. The layouts that it signs off are those that
`make signoff` builds from a clean checkout of the layout commit; no file that
the flow or the checks read changes between the two commits, so either one
rebuilds the same layouts. To rebuild a release, check out its commit, link
`build/` to an empty folder and run `make signoff`, then `make release`.

| version | release commit | layout commit | `make signoff` | `make release` |
| --- | --- | --- | --- | --- |
| 1.0 | c3ca535 | 89ceb0b | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 20 of 20 figures (files of 463f38f) |
| 1.1 | 05782c9 | 0b6ac93 | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 20 of 20 figures (files of bed44a9) |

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

## Functional ECO

A change to the RTL of a finished level is patched onto its spare cells with
metal only. The changed RTL is synthesized again, and `flow/eco_patch.py`
compares that netlist with the level's finished one by random simulation in
functional mode. Registers match by name, and an endpoint (register D, clock
gate enable, macro input, output port) whose function changed is rebuilt from
the spare roles, over base nets of the same function where they exist. Each
gate takes a free spare within reach of the pins it connects: 20 um on the
tile and 40 um at the top, the bound on any cell's distance to a spare group.
A new register takes the spare flop, with a hold mux in front of D when its
clock is gated.

    make LEVEL=lrf_tile eco-patch NEW=path/to/1_synth.v   # writes build/lrf_tile/eco_patch/

`edits.txt` lists the connections that the physical ECO makes, in order, with
instance and net names as the layout holds them. `patch.txt` reports the
changed endpoints, the new netlist's patch gates, the spare that each mapped
gate uses and the touched nets. The script fails unless the edited base
netlist equals the new one at every endpoint on fresh random patterns. The
equivalence check of sign-off proves the result. `make check-eco-patch` runs
the script on its written case in `tests/cases/eco_patch/`.

## Metal-only ECO

A functional change to a finished layout can be made by rewiring cells that
are already placed. The edited layout goes in as DEF, with the wires of the
touched nets removed, and a list of those nets. `make eco-route` routes only
those nets, holds every other wire, cell, pin, via and supply shape exactly,
checks the whole result and writes its database beside the output
(`make LEVEL=lrf_tile eco-route ECO_DEF_IN=FILE ECO_NETS=FILE ECO_DEF_OUT=FILE`,
then `make eco-gds` for its GDS). On the 1.1 tile six touched nets routed in
about 4 s with all other nets unchanged (*Metal-only ECO routing*).
`make check-eco` and `make check-eco-faults` run that trial and the stage's
bad inputs on a built level.

## Running

The test command is `make test`, which CI runs through `.ci/run` in about ten
minutes. It runs the reference model's tests, the benches and mutant checks of
both levels, the tile's and the unit's flow through placement with their
constraint, floorplan, scan, SLVT, four-state, latency and register checks and
the bad inputs of each, the IR shares, hold buffer and spare cell checks on
their written inputs, the ECO patch script on its written case, the
equivalence check of the placed tile, and the sign-off command's early
checks on both placed levels.

    make signoff     # both levels from RTL to GDS, sign-off with --record, every own check, hand-off (about 46 min)
    make release     # the sign-off command's release bars on the built layouts (about 45 min)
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
