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

The picture is the routed unit of the release, built at commit 89ceb0b and
drawn by `make LEVEL=lrf_unit doc/images/lrf_unit_routed.png`. The routed
tile is in `doc/images/lrf_tile_routed.png`.

## Release 1.0

Release 1.0 is the commit that adds this section to the README, tagged
`v1.0`. Its layouts are those that `make signoff` built and signed off from a
clean checkout of commit 89ceb0b; no file that the flow or the checks read
changed after that commit, so the release rebuilds the same layouts. The
flow repeats: the unit's hand-off files from the clean checkout have the same
hashes as those of the trial e5 (*Unit clock tree and hold repair*), built
apart from it with the same settings.

- **Both levels are signed off.** `make signoff` on a clean checkout of
  89ceb0b: `SIGNOFF PASS lrf_tile: 27 passed` and `SIGNOFF PASS lrf_unit: 29
  passed`, and all eleven steps passed, in 46 minutes (record *Sign-off from
  a clean checkout*, printouts in `runs/`).
- **The release bars pass at both levels.** `make release` on the same
  layouts, with the files of commit 463f38f (the run's record committed):
  `SIGNOFF PASS lrf_tile: 28 passed` and `SIGNOFF PASS lrf_unit: 30 passed`,
  each with every recorded figure matched (printouts
  `runs/lrf_tile_release.txt` and `runs/lrf_unit_release.txt`).
- Nothing is pending: `signoff/pending` is empty.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock at SS | 943 ps | tile +43.2 ps, unit +37.6 ps worst setup slack | sign-off, 89ceb0b |
| hold at FF | ≥ 0 | tile +7.0 ps, unit +6.3 ps | sign-off, 89ceb0b |
| flat timing of the whole unit | ≥ 0 | +19.4 ps setup at SS, +3.4 ps hold at FF, both modes | flat timing check, 89ceb0b |
| tiles | 12 to 16 | 16 | bench `workload`, sign-off, 89ceb0b |
| peak throughput | ≥ 1.0 pair per tile per cycle | 1.000 | bench `workload`, sign-off, 89ceb0b |
| sustained throughput | ≥ 0.85 pair per tile per cycle | 0.942 (15.074 over 16 tiles) | bench `workload`, sign-off, 89ceb0b |
| tile latency | fixed, at most 20 cycles | 18 | latency check, 89ceb0b |
| pass-through latency | `TILES/2` = 8 cycles | 8 on both rows, in and out of reset | latency check, 89ceb0b |
| static IR drop | 1.0% tile, 2.0% top, 3% together | tile 0.37%, top 1.34%, together 1.71% | sign-off and IR shares check, 89ceb0b |
| power | no limit | unit 225.6 mW at TT in the sustained workload (estimate), tile 11.19 mW | sign-off, 89ceb0b |
| tile utilization | 58% | 60.0% placed, 65.1% routed | floorplan check and sign-off, 89ceb0b |
| outline | about 3:1, die goal 107,000 to 111,500 um² | 583.7 x 189.0 um (3.09:1), 110,317 um²; tile 4,751.6 um² | floorplan check and sign-off, 89ceb0b |
| channels between tiles | ≤ 12 um | 2.32 um | floorplan check, 89ceb0b |
| SLVT share | ≤ 25% | tile 14.9%, top 6.0%, whole unit 14.2% | SLVT check, 89ceb0b |
| scan chains | ≤ 1,000 flops | 102 chains, tile chains 680 to 684, top 572 to 574 | scan check, 89ceb0b |
| DRC, LVS | clean | no marker in the judged rules, no open or short, at both levels | sign-off, 89ceb0b |
| cells | tile about 13,600 and top about 12,800 at synthesis (corrected plan) | tile 13,615 and top 12,677 synthesized; placed: tile 16,424, top 22,048, unit 284,832 | sign-off and SLVT check, 89ceb0b |
| cloned registers | each recorded | none at either level | register check, 89ceb0b |
| unit insertion delay | chip delivers `clk` early by it | 397 ps at SS, 249 ps at FF | sign-off, 89ceb0b |

The plan's 28,000-cell tile and 465,000 cells in all came from an estimate;
the first synthesis gave less than half, so `TILES` is 16, its largest value,
and the specification's planned size now follows that synthesis (*First
synthesis and the tile count*). Nothing was added or removed to reach a size.

The RTL has been frozen since commit abbf81f. The unit's clock tree was
rebuilt with only the strongest buffers at 3cbbc16, which took its insertion
delay from 441 to 397 ps at SS, its hold buffers from 5,316 to 3,348 and its
worst setup from +14.6 to +37.6 ps (*Unit clock tree and hold repair*).

### What is open, and what is not checked

- Nothing is open against a limit. `signoff/pending` is empty.
- Flat hold at FF is +3.4 ps, at `pt_in` into column 0's pass-through
  registers, 2.9 ps under what sign-off reads through the tile's Liberty
  view. It is positive and judged by the flat check in every `make signoff`.
- DRC runs on a sample of windows (36 of 48 in the tile, 225 of 1,121 in the
  unit), and 14 rules that the kit's stock blocks break are not judged.
- LVS traces metal and vias to the cells' pins; ASAP7 has no device-level
  deck.
- The SRAMs have typical views only, so timing through them and the power
  and IR figures are estimates.
- The tile's RTL check is not a full proof: 346 of 12,528 compare points
  rest on 20,000 random cycles, as the sign-off printout says.
- The column's sum registers were not put behind the column's clock tap
  (estimated at about 4 ps of hold), and the clock tree's buffers were not
  resized after routing.
- The two benches repeat their vector-reading code between the tile and the
  unit, and the three SRAM models of the scan and four-state checks differ
  only in their sizes.

## Hand-off views

`make handoff` builds both levels if needed and gathers, for `lrf_tile` and
`lrf_unit`, the GDS, LEF, routed netlist with scan, SS and FF Liberty, SS and
FF SPEF and each mode's SDC into `build/handoff/NAME/`, with a manifest of
file, stage and commit. `make signoff` ends with it. The views are not
committed. What integration needs to place and time the unit is in
*Integration notes* (`doc/integration.rst`).

## Running

The test command is `make test`, which CI runs through `.ci/run` in about ten
minutes. It runs the reference model's tests, the benches and mutant checks of
both levels, the tile's and the unit's flow through placement with their
constraint, floorplan, scan, SLVT, four-state, latency and register checks and
the bad inputs of each, the IR shares check on its written inputs, the
equivalence check of the placed tile, and the sign-off command's early checks
on both placed levels.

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
| `checks/` | the project's own checks of layout, scan, SLVT, latency, registers and IR shares |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `runs/` | run table and records, sign-off printouts and the recorded figures |
