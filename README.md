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

![Placed unit: SRAMs and the west block at the left, two rows of eight tiles facing the spine](doc/images/lrf_unit_placed.png)

The picture is the placed unit at commit 9ff1e82, made by
`make LEVEL=lrf_unit image`. The routed tile is in
`doc/images/lrf_tile_routed.png`.

## Status

The RTL is frozen at commit abbf81f, with `TILES` = 16, a tile latency of 18
cycles and a pass-through latency of 8 cycles. Later RTL changes need a
reason from a report, a review row or a failing test.

The tile `lrf_tile` is **signed off**: `SIGNOFF PASS lrf_tile: 26 passed` at
commit 1e54cd1 (`runs/lrf_tile_signoff.txt`). The unit `lrf_unit` is **not
signed off**: its whole run on the layout of commit 70d87d3 passed every check
but `drc`, which found 23,779 markers of the via spacing rule V6.S.1-2-3 in
the top's power grid. The flow's fix (a cut pitch on the M2 to M7 via stack)
is being rebuilt, and the item stands in `signoff/pending` until a run
passes. Every other miss is listed there too.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock at SS | 943 ps | tile +43.2 ps, unit +13.3 ps worst setup slack | sign-off, tile 1e54cd1, unit 70d87d3 |
| hold at FF | ≥ 0 | tile +7.0 ps, unit +7.5 ps | sign-off, as above |
| flat timing of the whole unit | ≥ 0 | +4.6 ps setup at SS, +7.3 ps hold at FF, both modes | flat timing check, tile 1e54cd1 with unit 70d87d3 |
| tiles | 12 to 16 | 16 | bench `workload` |
| peak throughput | ≥ 1.0 pair per tile per cycle | 1.000 | bench `workload`, 67d715c |
| sustained throughput | ≥ 0.85 pair per tile per cycle | 0.942 (15.074 over 16 tiles) | bench `workload`, 67d715c |
| tile latency | fixed, at most 20 cycles | 18 in every run | tile bench, latency check, 67d715c |
| pass-through latency | `TILES/2` = 8 cycles | 8 on both rows, in and out of reset | bench assertion, latency check, 67d715c |
| static IR drop | 1.0% tile, 2.0% top, 3% together | tile 0.37%, top 1.38%, together 1.75% | sign-off, as above |
| tile utilization | 58% | 57.6% at the floorplan, 65.1% routed | tile sign-off, 1e54cd1 |
| channels between tiles | ≤ 12 um | 2.32 um | floorplan check, 9ff1e82 |
| outline | about 3:1 | 583.7 x 189.0 um (3.09:1) | floorplan check, 9ff1e82 |
| SLVT share | ≤ 25% | tile 14.9% routed, top 7.5% routed | flow reports |
| scan chains | ≤ 1,000 flops | tile 6 chains of 680 to 684, top 6 of 572 to 574 | scan check, 9ff1e82 |
| DRC, LVS | clean | tile clean; unit LVS clean, DRC 23,779 V6.S.1-2-3 markers | sign-off, as above |
| cells | tile about 28,000, top about 17,000 | tile 16,424, top 24,965, unit 287,749 (routed) | sign-off, as above |

Open items:

- The unit's DRC: the power grid's V6 cut pitch is fixed in the flow
  (da7dbf0), and the unit has not had a whole sign-off run on that layout yet.
- `make signoff` (both levels from a clean checkout to GDS, the sign-off
  command and every own check) is written but has not been run in one piece.
  Each of its parts was run on its own, as the rows above say.
- The two benches repeat their vector-reading code between the tile and
  the unit, and the three SRAM models of the scan and four-state checks differ
  only in their sizes.

The tile came out at about half the estimated 28,000 cells, so 16 tiles is the
count nearest 465,000 cells (`runs/first_synthesis.rst`). The worst setup
slack of every stage of the tile's pipeline is positive
(`runs/tile_stages.rst`), and no register has been cloned.

## Running

The test command is `make test`, which CI runs through `.ci/run` in about ten
minutes. It runs the reference model's tests, the benches and mutant checks of
both levels, the tile's and the unit's flow through placement with their
constraint, floorplan, scan, SLVT, four-state and latency checks and the bad
inputs of each, the equivalence check of the placed tile, and the sign-off
command's early checks on both placed levels.

The flow is driven by make, one stage a script with a saved database:

    make LEVEL=lrf_tile synth floorplan pdn gplace place
    make LEVEL=lrf_unit place          # builds the tile's views first

`build/` is meant to be a link to a folder outside the checkout. The tools
that run each step, and their versions, are listed in `tools/README.rst`.
Besides those, the project needs the sign-off command `signoff`, OpenROAD and
KLayout for pictures and the GDS merge, Yosys for the cell models of the scan
check, Verilator, and Python 3 with NumPy and pytest.

## Contents

| folder | contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | the tile, the top and the wrappers of clock gates and SRAMs |
| `tb/` | benches of both levels, scan benches and simulation models |
| `model/`, `tests/` | reference model, vector generator, model tests and vectors |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | stage scripts and level settings, and the tool layer |
| `checks/` | the project's own checks of layout, scan, SLVT and latency |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `runs/` | run table and records |
