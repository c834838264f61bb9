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
`make LEVEL=lrf_unit image`.

## Status

The design is **not signed off**. Both levels are placed at full size at
943 ps, and the RTL passes its benches and mutant checks at both levels. The
clock trees, routing, hand-off views and the whole sign-off run are in
progress, and every miss is listed in `signoff/pending`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock at SS | 943 ps | tile −2.9 ps, unit −11.6 ps worst setup slack after placement (estimated wires, ideal clocks) | placement, 9ff1e82 |
| hold at FF | ≥ 0 | tile +10.3 ps, unit +1.8 ps after placement | placement, 9ff1e82 |
| tiles | 12 to 16 | 16 | bench `workload` |
| peak throughput | ≥ 1.0 pair per tile per cycle | 1.000 | bench `workload`, 9ff1e82 |
| sustained throughput | ≥ 0.85 pair per tile per cycle | 0.942 (15.074 over 16 tiles) | bench `workload`, 9ff1e82 |
| tile latency | fixed, at most 20 cycles | 18 in every run | tile bench, latency check |
| pass-through latency | `TILES/2` = 8 cycles | 8 on both rows, in and out of reset | bench assertion, latency check |
| tile utilization | 58% | 57.6% at the floorplan, 61% placed | placement, 9ff1e82 |
| channels between tiles | ≤ 12 um | 2.32 um | floorplan check, 9ff1e82 |
| outline | about 3:1 | 583.7 x 189.0 um (3.09:1) | floorplan check, 9ff1e82 |
| SLVT share | ≤ 25% | tile 12.6%, top 11.5%, unit 12.5% | SLVT check, 9ff1e82 |
| scan chains | ≤ 1,000 flops | tile 6 chains of 680 to 684, top 6 of 572 to 574 | scan check, 9ff1e82 |
| cells | tile about 28,000, top about 17,000 | tile 14,454, top 17,400, unit 248,664 (placed) | first synthesis, 9ff1e82 |
| static IR drop | 1.0% tile, 2.0% top | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

The tile came out at about half the estimated 28,000 cells, so 16 tiles is the
count nearest 465,000 cells (see `runs/first_synthesis.rst`).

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
| `doc/` | specification, interface, design review |
| `rtl/` | the tile, the top and the wrappers of clock gates and SRAMs |
| `tb/` | benches of both levels, scan benches and simulation models |
| `model/`, `tests/` | reference model, vector generator, model tests and vectors |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | stage scripts and level settings, and the tool layer |
| `checks/` | the project's own checks of layout, scan, SLVT and latency |
| `signoff/`, `designs/` | sign-off configuration and design descriptions |
| `runs/` | run table and records |
