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

The picture is the routed unit of release 2.0, drawn by
`make LEVEL=lrf_unit doc/images/lrf_unit_routed.png` from the clean run of
ea88a23, whose layouts the clean run of 9d4cccd rebuilt byte for byte. The
routed tile is in `doc/images/lrf_tile_routed.png`, and the spare groups of
both levels in `doc/images/lrf_tile_spares.png` and `lrf_unit_spares.png`.

## Releases

A release is named by its commit. The layouts that it signs off are those that
`make signoff` builds from a clean checkout of the layout commit, and no file
that `make signoff` reads changes between the two commits. To rebuild a
release, check out its commit, link `build/` to an empty folder and run
`make signoff`, then `make release`. Release 2.0 is the 1.12 GHz grade and
release 1.3 the 1.06 GHz grade, rebuilt from 59ff4d6. The notes of the
earlier releases are in *Release notes*.

| version | period | release commit | layout commit | `make signoff` | `make release` |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 943 ps | c3ca535 | 89ceb0b | `lrf_tile` PASS; `lrf_unit` PASS | PASS, PASS |
| 1.1 | 943 ps | 05782c9 | 0b6ac93 | PASS, PASS | PASS, PASS |
| 1.2 | 943 ps | d1afe0f | 72dc551 | PASS, PASS | PASS, PASS |
| 1.3 | 943 ps | 59ff4d6 | 1d3efde | PASS, PASS, and the ECO PASS | PASS, PASS, PASS |
| 2.0 | 893 ps | c300af0 | 9d4cccd | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed; own checks 22 of 22 | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 21 of 21 figures |

## Release 2.0

Release 2.0 is a new base at 893 ps in the same outline, with the same tile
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

The 1.3 figures come from `make signoff` on a clean checkout of 1d3efde, and
those of 2.0 from `make signoff` on a clean checkout of 9d4cccd (*Sign-off
from a clean checkout*), beside the specification's limits. Later commits
changed only documents, records and, at a686fb8, the spare script and two
checks without a change of behaviour: both levels rebuilt from it give the
DEFs of 9d4cccd byte for byte.

| figure | 1.3 (943 ps) | 2.0 target | 2.0 (9d4cccd) |
| --- | --- | --- | --- |
| sign-off | PASS, PASS | SIGNOFF PASS both levels at 893 ps | PASS, 27 passed; PASS, 29 passed |
| setup at SS / hold at FF, tile | +39.2 / +7.0 ps | positive | +41.0 / +5.8 ps |
| setup at SS / hold at FF, unit | +29.7 / +7.5 ps | positive | +17.4 / +7.8 ps (`imp_data` into `word_cell[2]`) |
| flat timing, both modes, setup / hold | +33.0 / +5.0 ps | positive | +5.3 / +5.8 ps |
| energy per pair interaction, TT, sustained | 13.88 pJ | at most 14.30 pJ | 13.95 pJ (estimate), unit power 235.5 mW |
| bench in cycles | 16 tiles, 1.000 peak, 0.942 sustained | unchanged | unchanged; 16.88 G pairs/s sustained |
| tile latency, pass-through latency | 18, 8 | unchanged | 18, 8 |
| SLVT share, tile, top, unit | 15.7, 10.0, 15.3% | at most 25% | 15.1, 14.1, 15.0% |
| static IR drop, tile, top | 0.37%, 1.18% | within 1.0% and 2.0% | 0.45%, 1.42% (1.87% together) |
| outline, tile utilization, channels | 4,751.6 / 110,316.7 um², 58%, 2.32 um | unchanged | unchanged |
| scan chains | at most 686 | at most 1,000, every chain shifting | 102 chains, at most 686, all shifting; shift, reset and frames pass |
| hold buffers, tile, top | 179, 1,341 | within the check's bounds | 88, 1,009 |
| spares, tile | 1.77%, 18.55 um | 1 to 2% | 1.65%, 18.09 um |
| spares, top | 2.71%, strips 127.6 um, 4 flops near the front end | at most 3%, strips covered, 8 flops within 40 um | 2.81%, 37.48 um; strips 32.18 um; 10 flops |
| the two asks | per-stage table, clone record | again at 893 ps | every rank +34.4 ps or more; no register cloned |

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

- The unit's worst setup at SS is +17.4 ps, on the gated `word_cell`
  registers of the front end, which are not among the registers clocked
  late. The release's flat check read +5.3 ps of setup in column 0's south
  tile, on the f_i accumulate that sign-off's timer reads at +88.1 ps. The
  router's timer had added a delay for inputs that switch together, which it
  places by the tile instance's name. The flat check and the stage reports
  now time by the Liberty tables alone, and on 2.0's layouts the flat check
  reads +11.6 ps of setup and +5.8 ps of hold (*Timing correlation of the
  f_i accumulate*).
- The specification's energy goal is now at most 13.25 pJ a pair
  interaction, with the power run fixed to the whole workload in the
  functional mode at the typical corner. 2.0's layouts read 13.95 pJ
  (235.5 mW), so the goal stands in `signoff/pending` until the power
  recovery of release 2.1 meets it. Of the 235.5 mW, the sixteen tiles take
  187.2 mW (11.70 mW each), the SRAMs 31.8 mW and the top's own cells
  16.5 mW. In the tile, the registers take 5.23 mW, the clock gates and
  clock buffers 2.13 mW and the logic 4.35 mW, with their leakage. The
  breakdown by rank and block is kept with the run records.
- The top's spares are 2.81% of its cells against a 3% ceiling, and its
  reach is 37.48 um against 40 um. The strips hold groups of an inverter, a
  buffer and the ties only, without a flop.
- The ECO trials on 2.0's layouts (*Spare cells and the metal-only ECO*,
  in the run records): with kept wiring the tile trial's route left one
  marker and the stage stopped. Release 2.1 mends the two steps at fault,
  the join's block pin over the kept net's own vias and a trim that left
  M3 under its minimum area, and the tile trial then signs off with kept
  wiring (SIGNOFF PASS, 28 passed, and 29 seen from the unit). On 2.0's
  files, routed again whole, the tile trial had signed off (SIGNOFF PASS,
  27 passed, and 28 seen from the unit), and the unit trial signed off with
  kept wiring (SIGNOFF PASS, 29 passed, V4 and up held).
- DRC runs on a sample of windows and the rules that stock blocks break are
  not judged. LVS traces metal to the cells' pins. The SRAMs have typical
  views only, so timing through them, the power and IR figures and the
  energy per pair are estimates.
- The tile's RTL check rests some compare points on random cycles, and the
  clock tree's buffers were not resized after routing.
- Release 1.3 stays buildable: check out 59ff4d6, link `build/` to an empty
  folder and run `make signoff`.
