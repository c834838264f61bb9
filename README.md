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

The picture is the routed unit of release 1.2, built at commit 72dc551, whose
layout 1.3 keeps below M5; it is drawn by `make LEVEL=lrf_unit doc/images/lrf_unit_routed.png`. The routed
tile is in `doc/images/lrf_tile_routed.png`, and the spare groups of both
levels in `doc/images/lrf_tile_spares.png` and `lrf_unit_spares.png`. The
spares that release 1.3's change used are in `doc/images/lrf_unit_eco.png`,
drawn from the ECO of the clean run of 1d3efde.

## Releases

A release is named by its commit. The layouts that it signs off are those that
`make signoff` builds from a clean checkout of the layout commit; no file that
`make signoff` reads changes between the two commits, so either one rebuilds
the same layouts. To rebuild a release, check out its commit, link
`build/` to an empty folder and run `make signoff`, then `make release`.
The notes of the earlier releases, their targets and their figures against
the one before are in *Release notes*.

| version | release commit | layout commit | `make signoff` | `make release` |
| --- | --- | --- | --- | --- |
| 1.0 | c3ca535 | 89ceb0b | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 20 of 20 figures (files of 463f38f) |
| 1.1 | 05782c9 | 0b6ac93 | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 20 of 20 figures (files of bed44a9) |
| 1.2 | d1afe0f | 72dc551 | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 20 of 20 figures (files of 92411f1) |
| 1.3 | 59ff4d6 | 1d3efde | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed; `lrf_unit-error_causes` PASS, 29 passed | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 20 of 20 figures; `lrf_unit-error_causes` PASS, 30 passed, 20 of 20 figures (files of 146195c) |

## Release 1.3

Release 1.3 is a metal-only ECO on the layouts of 1.2. Bits [127:124] of
every export record, zero until 1.2, carry the causes of the frame's errors
(*Omeyocan-LRF interface*, section Error causes). No port is added, and the
stream's timing and both latencies stay as they are. 1.2's RTL, bench, flow
and configurations stay in the tree, and the change lives in
`eco/error_causes/` as patches of the RTL, the model and the tests, with its
own sign-off configuration `lrf_unit-error_causes`. `make signoff` rebuilds
1.2's layouts, signs off both levels again, carries the change out on the
finished unit with its spares, and signs the ECO off with the project's own
checks (*Release 1.3: error causes in metal*, in the run records).

The ECO stage was mended on the way: it forces rare states while it looks
for the changed logic, proves the edited netlist equal to the changed RTL's
netlist before routing, pads changed ports and clock gate enables as well as
register inputs for hold, and keeps a touched net's wiring where it can,
joining only its new pins on M2 to M4.

The 1.2 figures come from `make signoff` on a clean checkout of 72dc551,
and those of 1.3 from `make signoff` on a clean checkout of 1d3efde, beside
the locked limits, which passed every step (25 of 25) in 48 minutes.

| figure | 1.2 (72dc551) | 1.3 target | 1.3 (1d3efde) | run |
| --- | --- | --- | --- | --- |
| ECO configuration | none | SIGNOFF PASS, no cell added, removed, resized or moved | PASS, 29 passed; frozen 16 of 16 (ports, pins, pin order, outline, placement, base layers, clock tree) | ECO sign-off |
| `lrf_tile`, `lrf_unit` | PASS, PASS | PASS, PASS (1.2's layouts rebuilt) | PASS, 27 passed; PASS, 29 passed; both DEFs equal to 1.2's | `make signoff` |
| worst setup at SS, ECO unit | +29.7 ps | at least +24.7 ps | +27.9 ps, on the same path (`imp_data` into `frame_error`) | ECO sign-off |
| worst hold at FF, ECO unit | +7.5 ps | at least +2.5 ps | +7.9 ps | ECO sign-off |
| flat timing of the ECO unit, both modes | +33.0 / +5.0 ps | positive | +32.6 ps setup, +5.0 ps hold | flat timing check |
| unit power at TT, sustained workload | 221.88 mW (estimate) | at most 0.5% over 1.2 | 221.887 mW (estimate), +0.001% against 221.884 mW | ECO sign-off |
| bench figures | 16 tiles, 1.000 peak, 0.942 sustained | unchanged | unchanged | ECO sign-off |
| tile latency, pass-through latency | 18, 8 | unchanged | 18, 8 | latency check on the changed RTL |
| spares used, nets rerouted, layers changed | none | recorded, M5 and up and V4 and up held as the aim | 40 spares (8 flops, 28 gates and buffers, 4 delay cells), 66 nets (35 routed whole, 31 keeping their wiring), 2,235 um of new wire; M1 to M4 and V1 to V3 changed, V4 and M5 and up held | ECO stage, frozen check |
| static IR drop, tile, top, together | 0.37%, 1.18%, 1.55% | within the locked limits, as at 1.2 | 0.37%, 1.18%, 1.55% | ECO sign-off, IR shares check |
| SLVT share | tile 15.7%, top 10.0%, unit 15.3% | within the locked limits | tile 15.7%, top 10.0%, unit 15.3% | SLVT check |
| scan chains | tile 685 and 686, top 578 and 579 | within the locked limits | unchanged (102 chains, longest 686 flops), every chain shifting in simulation | scan check |
| hold buffers | tile 179, top 1,341 | as at 1.2 | 179, 1,341 | hold buffer check |
| die area | tile 4,751.6 um², unit 110,316.7 um² | as at 1.2 | the same | sign-off |

## Building, testing and sign-off

The test command is `make test`, which CI runs through `.ci/run` in about ten
minutes. It runs the reference model's tests, the benches and mutant checks of
both levels, release 1.3's model tests and bench in a copy with its patches,
the tile's and the unit's flow through placement with their constraint,
floorplan, scan, SLVT, four-state, latency and register checks and the bad
inputs of each, the IR shares, hold buffer and spare cell checks on their
written inputs, the ECO patch script and the ECO routing splice on their
written cases, the equivalence check of the placed tile, and the sign-off
command's early checks on both placed levels.

    make signoff     # both levels from RTL to GDS, sign-off with --record, release 1.3's ECO, every own check, hand-off
    make release     # the sign-off command's release bars on the built layouts and on the ECO
    make eco-change  # release 1.3's change in metal on this build's unit, in build/eco/error_causes
    make handoff     # release 1.3's hand-off views: the base tile and the unit after its ECO
    make eco-trial TRIAL=lrf_tile_trial   # an ECO trial on this build's layouts, in a copy
    make LEVEL=lrf_tile synth floorplan pdn gplace place cts groute route final gds views
    make LEVEL=lrf_unit place          # builds the tile's views first

Each stage is a script with a saved database, and is redone when the hash of
its inputs changes. `build/` is meant to be a link to a folder outside the
checkout.

The sign-off command `signoff` is a tool that the project needs, and it is
the project's sign-off. A level is signed off only when it prints SIGNOFF
PASS. An OPEN or a FAIL is not signed off, and neither is a run that stopped.

`make handoff` builds both levels and the ECO if needed and gathers the
GDS, LEF, routed netlist with scan, SS and FF Liberty, SS and FF SPEF and
each mode's SDC into `build/handoff/lrf_tile/` (the base tile) and
`build/handoff/lrf_unit/` (the unit after its ECO), with a manifest of file,
stage and commit. `make signoff` ends with it. The views are not committed.
What integration needs to place and time the unit is in *Integration
notes*.

The tools that run each step, and their versions, are listed in
`tools/README.rst`. Besides those and `signoff`, the project needs OpenROAD
and KLayout for pictures and the GDS merge, Yosys for the cell models of the
scan check, Verilator, ImageMagick for the committed pictures, and Python 3
with NumPy and pytest.

## What is open, and what is not checked

The first items are those of release 1.3, and the rest were open at 1.2.

- The change's eight registers lie up to 72.6 um from the logic they stand
  for, where the unit's spare check bounds a cell's distance to a group at
  40 um. The front end sits at the west edge, and each group holds one
  flop, so only four spare flops lie within 40 um of it. The ECO runs with a
  reach of 80 um (`ECO_CHANGE_REACH`); its timing met sign-off, but a later
  base release would give the west block's groups more flops.
- The ECO's patch is found by simulation with two rare states forced
  (`atom_count` at 512 and an empty walk), and only the proof before
  routing shows it complete. Without forcing the proof finds a wrong reset
  net and stops the stage, but with the walk forced and the atom count not,
  the proof of the missing bit-124 logic gave no answer within its budget.
  The stage stops on that too, as undecided, but the forcing check expects
  a difference.
- The bench never shifts the scan chains and then resets, and power-up is
  seen only by the sign-off's gate-level runs from random starts.
- The trials of 1.2 were not run again after the ECO stage changed (kept
  wiring, the unit's 16 ps hold margin for the ECO's own ends, forcing and
  the proof); the stage's own checks in `make signoff` and the change's
  ECO ran with them. The tile trial seen from the unit was run again before
  those changes and passed without its frozen table.
- The trim of kept wiring expects each wiring path of a net to be a single
  segment, via or patch, as the router writes them, and routes any other
  net again whole.

- The unit's worst setup at SS is +29.7 ps, 11.2 ps under 1.1's, where 1.2
  allows 5. The path is `imp_data` into `u_front_end.frame_error`, a
  register on the free-running clock at leaf `clkbuf_leaf_38_clk`, with
  `reset_n` and `previous_order`. The leaf is balanced: its late arrival at
  SS, 419.6 ps, is the mean of the top's registers (418.8 ps). A path from a
  port, however, is captured at the leaf's early arrival, 363.4 ps, since
  the early derate of 0.95 applies along the ten buffers of the tree and a
  port shares no clock path with the register to credit back. A routed
  repair aiming at 45 ps, repair margins of 20 ps at the tree and global
  route, and 1.1's scan walk at the unit gave no better. A later base
  release would delay that leaf by about 15 ps, which the paths out of its
  registers can give (over 590 ps to spare at SS), at the cost of hold
  padding on the import ports, or would shorten the tree's branch to the
  west block. Release 1.3 keeps 1.2's base layers, so the row stays in
  `signoff/pending`. (The notes at 1.2 said that the register's clock was
  gated; it is not, and synthesis infers no clock gates.)
- The top's spares cover the west block and the spine. The 831 cells of the
  strips north, south and east of the tile rows, all port and scan-pin
  buffers, lie up to 127.6 um from a group. The top's spares are 2.71% of
  its cells, over the 1 to 2% aimed at.
- As at 1.1, the import data registers keep about three hold cells a bit.
  DRC runs on a sample of windows (36 of 48 in the tile, 225 of 1,121 in the
  unit) and the rules that stock blocks break are not judged. LVS traces
  metal to the cells' pins. The SRAMs have typical views only, so timing
  through them and the power and IR figures are estimates. The tile's RTL
  check rests some compare points on random cycles, and the clock tree's
  buffers were not resized after routing.
- Releases 1.1 and 1.2 stay buildable: check out 05782c9 or d1afe0f, link
  `build/` to an empty folder and run `make signoff`. Release 1.2's layouts
  are also those that 1.3's `make signoff` rebuilds, byte for byte.
