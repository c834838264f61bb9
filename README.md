# Omeyocan-LRF

Omeyocan-LRF is the long-range Coulomb force unit of a molecular-dynamics
accelerator, built on ASAP7 for 893 ps (1.12 GHz) at SS, 0.63 V, 100 C. Up to
512 cell-sorted atoms arrive on a 128-bit import stream, sixteen pair tiles
evaluate every pair within the cutoff exactly once with a 16-segment quadratic
kernel, and the force on every atom leaves on a 128-bit export stream, with
the causes of the frame's errors in bits [127:124]. The pair tile `lrf_tile`
is hardened once and placed sixteen times under the top `lrf_unit`, which
holds the front end, sequencer, spine, force banks, export and six SRAMs. A
264-bit segment of the chip network passes through the tile rows.

![Routed unit: SRAMs and the west block at the left, two rows of eight tiles facing the spine, supply straps left out](doc/images/lrf_unit_routed.png)

The picture is the routed unit of release 2.1, drawn by
`make LEVEL=lrf_unit doc/images/lrf_unit_routed.png` from the clean run of
e10203d. The routed tile is in `doc/images/lrf_tile_routed.png`, and the
spare groups of both levels in `doc/images/lrf_tile_spares.png` and
`lrf_unit_spares.png`.

## Releases

A release is named by its commit. The layouts that it signs off are those that
`make signoff` builds from a clean checkout of the layout commit, and no file
that `make signoff` reads changes between the two commits. To rebuild a
release, check out its commit, link `build/` to an empty folder and run
`make signoff`, then `make release`. Release 2.1 is the 1.12 GHz grade at
13% less energy than 2.0. Release 2.0 is rebuilt from c300af0, and release
1.3, the 1.06 GHz grade, from 59ff4d6. The notes of the earlier releases
are in *Release notes*.

| version | period | release commit | layout commit | `make signoff` | `make release` |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 943 ps | c3ca535 | 89ceb0b | `lrf_tile` PASS; `lrf_unit` PASS | PASS, PASS |
| 1.1 | 943 ps | 05782c9 | 0b6ac93 | PASS, PASS | PASS, PASS |
| 1.2 | 943 ps | d1afe0f | 72dc551 | PASS, PASS | PASS, PASS |
| 1.3 | 943 ps | 59ff4d6 | 1d3efde | PASS, PASS, and the ECO PASS | PASS, PASS, PASS |
| 2.0 | 893 ps | c300af0 | 9d4cccd | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed; own checks 22 of 22 | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 21 of 21 figures |
| 2.1 | 893 ps | edee629 | e10203d | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed; own checks 26 of 26 | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 21 of 21 figures |

## Release 3.0, in progress

Release 3.0 is release 2.1 in a smaller outline at the same period: the
specification now asks for a tile of 4,500 to 4,630 um², a unit of 105,000
to 108,500 um² and at most 12.20 pJ a pair interaction. Until the smaller
tile and unit are built, the two outline goals stand in `signoff/pending`
with 2.1's figures, and main's layouts are 2.1's.

## Release 2.1

Release 2.1 takes 13% off the energy of a pair interaction at 893 ps, in the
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

The 2.0 figures come from `make signoff` on a clean checkout of 9d4cccd,
and those of 2.1 from `make signoff` on a clean checkout of e10203d
(*Sign-off from a clean checkout*), beside the specification's limits,
and `make release` passed on the same layouts. Later commits change only
documents and records, and two ECO scripts without a change of behaviour
(the ECO checks pass on the release's tile). Setup and hold of 2.1 are read by the Liberty
tables, 2.0's as recorded.

| figure | 2.0 (893 ps) | 2.1 target | 2.1 (e10203d) |
| --- | --- | --- | --- |
| sign-off | PASS 27, PASS 29 | SIGNOFF PASS both levels | PASS, 27 passed; PASS, 29 passed |
| energy per pair interaction, TT, sustained | 13.95 pJ, 235.5 mW | at most 13.25 pJ | 12.127 pJ, 204.7 mW (estimate) |
| tile power, TT, tile workload | 11.70 mW | by class | 9.81 mW: registers 4.16, clock 1.16, logic 4.48 |
| setup at SS / hold at FF, tile | +41.0 / +5.8 ps | positive | +41.2 / +3.8 ps |
| setup at SS / hold at FF, unit | +17.4 / +7.8 ps | positive | +27.0 / +8.1 ps |
| flat timing, both modes, setup / hold | +5.3 / +5.8 ps | positive, correlation explained | +17.4 / +7.1 ps |
| tile ranks, unit groups (flow) | every rank +34.4 ps or more; import +14.8 ps | +15 ps or more; import at least 2.0's | every rank +37.0 ps or more; import +26.7 ps, spine +37.3 ps |
| tiles' registers against the top's | within 13 ps | within 15 ps | 12.2 ps at SS, 11.2 ps at FF |
| bench in cycles, latencies | 16, 1.000, 0.942; 18, 8 | unchanged | unchanged; 18, 8 |
| SLVT share, tile, top, unit | 15.1, 14.1, 15.0% | at most 25% | 16.2, 15.6, 16.2% |
| static IR drop, tile, top | 0.45%, 1.42% | within 1.0% and 2.0% | 0.32%, 1.51% (1.84% together) |
| outline, tile utilization at floorplan, channels | 4,751.6 / 110,316.7 um², 57.6%, 2.32 um | unchanged, floorplan check passes | unchanged; 58.3% (frozen outline), check passes |
| scan | 102 chains, at most 686 | at most 1,000, all shifting, scan reset passes | 102 chains, at most 689, all shifting; scan reset passes |
| hold buffers, spares | 88 / 1,009; tile 1.65%, top 2.81% | within their checks' bounds | 65 / 895; tile 1.55% (18.01 um), top 2.82% (33.70 um) |
| ECO trials | tile trial with kept wiring stopped on one marker | every trial signs off | both sign off with kept wiring: tile trial PASS 27 (28 seen from the unit), unit trial PASS 29 |
| area study | none | register cuts and a 58% outline measured | 251 registers, 88 um², 0.56 mW a tile (*Tile register cuts and an outline at 58%*) |

## Building, testing and sign-off

The test command is `make test`, which CI runs through `.ci/run` in about
fifteen minutes. It runs the reference model's tests, the benches, coverage
and mutant checks of both levels, the tile's and the unit's flow through
placement with their constraint, floorplan, scan, SLVT, four-state, latency
and register checks and the bad inputs of each, the scan reset check on the
placed unit, the IR shares, hold buffer, spare cell and power breakdown
checks on their written inputs, the ECO patch script and the trial copies on
their written cases, the equivalence check of the placed tile, and the
sign-off command's early checks on both placed levels.

    make signoff     # both levels from RTL to GDS, sign-off with --record, every own check, hand-off
    make release     # the sign-off command's release bars on the built layouts
    make handoff     # both levels' hand-off views
    make LEVEL=lrf_unit check-power   # a signed-off level's power by group and by cell class
    make check-glitch-power GLITCH_BUILD=... GLITCH_BASE=...   # a routed tile's power by stage with and without delays, its merges against a base tile
    make eco-trial TRIAL=lrf_tile_trial   # an ECO trial on this build's layouts, in a copy
    make LEVEL=lrf_tile synth floorplan pdn gplace place cts groute route final gds views
    make LEVEL=lrf_unit place          # builds the tile's views first

Each stage is a script with a saved database, and is redone when the hash of
its inputs changes. `build/` is meant to be a link to a folder outside the
checkout.

The sign-off command `signoff` is a tool that the project needs, and it is
the project's sign-off. A level is signed off only when it prints SIGNOFF
PASS. An OPEN or a FAIL is not signed off, and neither is a run that stopped.

`make handoff` gathers the GDS, LEF, routed netlist with scan, SS and FF
Liberty, SS and FF SPEF and each mode's SDC of both levels into
`build/handoff/lrf_tile/` and `build/handoff/lrf_unit/`, with a manifest of
file, stage and commit. `make signoff` ends with it. The views are not
committed. What integration needs to place and time the unit is in
*Integration notes*.

The tools that run each step, and their versions, are listed in
`tools/README.rst`. Besides those and `signoff`, the project needs OpenROAD
and KLayout for pictures and the GDS merge, Yosys for the cell models of the
scan check, Verilator, ImageMagick for the committed pictures, and Python 3
with NumPy and pytest.

## What is open, and what is not checked

- The SRAM clock gates (3.88 mW on 2.0's tile) are not in the release: with
  the ring tile the unit's import paths then missed at global route, since
  `atom_count`, clocked a buffer after its leaf, took hold padding at its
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
- Release 2.0 stays buildable: check out c300af0, link `build/` to an
  empty folder and run `make signoff`. So does release 1.3, from 59ff4d6.
