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

The picture is the routed unit of release 3.0, drawn by
`make LEVEL=lrf_unit doc/images/lrf_unit_routed.png` from layouts whose DEFs
are those of the clean run of dfdab6b byte for byte. The routed tile is in
`doc/images/lrf_tile_routed.png`, and the spare groups of both levels in
`doc/images/lrf_tile_spares.png` and `lrf_unit_spares.png`.

## Releases

A release is named by its commit. The layouts that it signs off are those that
`make signoff` builds from a clean checkout of the layout commit, and no file
that `make signoff` reads changes between the two commits. To rebuild a
release, check out its commit, link `build/` to an empty folder and run
`make signoff`, then `make release`. Release 3.0 is the 1.12 GHz grade in a
smaller outline. Release 2.1, the same grade in 2.1's outline, is rebuilt
from edee629, release 2.0 from c300af0, and release 1.3, the 1.06 GHz
grade, from 59ff4d6. The notes of the earlier releases are in *Release
notes*.

| version | period | release commit | layout commit | `make signoff` | `make release` |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 943 ps | c3ca535 | 89ceb0b | `lrf_tile` PASS; `lrf_unit` PASS | PASS, PASS |
| 1.1 | 943 ps | 05782c9 | 0b6ac93 | PASS, PASS | PASS, PASS |
| 1.2 | 943 ps | d1afe0f | 72dc551 | PASS, PASS | PASS, PASS |
| 1.3 | 943 ps | 59ff4d6 | 1d3efde | PASS, PASS, and the ECO PASS | PASS, PASS, PASS |
| 2.0 | 893 ps | c300af0 | 9d4cccd | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed; own checks 22 of 22 | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 21 of 21 figures |
| 2.1 | 893 ps | edee629 | e10203d | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed; own checks 26 of 26 | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 21 of 21 figures |
| 3.0 | 893 ps | 8d7d35e | dfdab6b | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed; own checks 26 of 26 | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 21 of 21 figures |

## Work towards release 3.1

The specification's energy goal is now at most 11.45 pJ a pair interaction,
to be met by clocking the six SRAMs only in the cycles that access them.
Until that is built the goal stands in `signoff/pending` with 3.0's figure
(11.627 pJ), so `make signoff` on this commit reports the unit's energy
against the new goal. Everything below describes release 3.0.

## Release 3.0

Release 3.0 is release 2.1 in a smaller outline at 893 ps, with the same
function, tile count, latencies, cycles at the ports, pin order, edges,
layers and port budgets. The pins move with the outline, so it is not a
drop-in replacement for 2.1. The tile drops 173 registers that carried
partial products, a readout chain and four bits of r² and the cutoff, and
its core is sized again at 58%. The unit's outline follows from the tile. A run with cell
delays kept the force multiply's partial-product rank, whose merge would
have raised the stage's power through glitches (*Area recovery of release
3.0*, *Glitch power of release 3.0's merged stages*). The specification now
has its floorplan section.

The figures come from `make signoff` on a clean checkout of dfdab6b
(*Sign-off from a clean checkout*), beside the specification's limits, and
`make release` passed on the same layouts. Those of 2.1 come from the clean
run of e10203d. The commits after dfdab6b change only documents and records
up to the release commit 8d7d35e. After it come `signoff/pending`'s row of
the project's own, and two mends without a change of behaviour: the ECO hold
case's net namer, which make signoff's ECO step reads, and the route usage
report (the ECO checks pass on the release's tile). The hand-off views were built by that run's `make
handoff`. The power figures leave glitch power out, as the specification's
power run does.

| figure | 2.1 (e10203d) | 3.0 target | 3.0 (dfdab6b) |
| --- | --- | --- | --- |
| sign-off | PASS 27, PASS 29 | SIGNOFF PASS both levels | PASS, 27 passed; PASS, 29 passed |
| outline, tile / unit | 4,751.6 / 110,316.7 um² | at most 4,630 / 108,500 um², about 3:1 | 4,600.3 / 107,794.7 um², 3.09:1 |
| tile utilization at floorplan; channels | 58.3%; 2.32 um | 58 ± 0.5%; at most 12 um | 58.35%; 2.16 um |
| registers, tile cell area | 4,120; 2,295.8 um² (synthesis) | the study's cuts | 3,947; 2,226.5 um² (synthesis), 2,700.8 um² at sign-off |
| energy per pair interaction, TT | 12.127 pJ, 204.7 mW | at most 12.20 pJ | 11.627 pJ, 196.3 mW (estimate) |
| tile power by class | 9.81 mW: registers 4.15, gates 0.21, clock buffers 0.95, logic 4.46 | by class, glitch compared | 9.29 mW: registers 3.78, gates 0.22, clock buffers 0.87, logic 4.38; with delays 11.07 against 11.70 mW |
| setup at SS / hold at FF, tile | +41.2 / +3.8 ps | positive | +42.3 / +6.7 ps |
| setup at SS / hold at FF, unit | +27.0 / +8.1 ps | positive | +17.5 / +5.6 ps |
| flat timing, setup / hold | +17.4 / +7.1 ps | positive | +10.0 / +7.3 ps |
| tile ranks, unit groups (flow) | every rank +37.0 ps or more; import +26.7 ps | +15 ps or more | every rank +35.1 ps or more; import +18.3 ps, spine +54.0 ps |
| tiles' registers against the top's | 12.2 ps SS, 11.2 ps FF | within 15 ps | 3.2 ps SS, 7.5 ps FF |
| bench in cycles, latencies | 16, 1.000, 0.942; 18, 8 | unchanged | unchanged; 18, 8 |
| SLVT share, tile, top, unit | 16.2, 15.6, 16.2% | at most 25% | 18.1, 10.8, 17.5% |
| static IR drop, tile, top | 0.32%, 1.51% | within 1.0% and 2.0% | 0.47%, 1.18% |
| scan | 102 chains, at most 689 | at most 1,000, all shifting, scan reset | 102 chains, at most 660, all shifting; scan faults caught on the finished netlists; scan reset passes |
| hold buffers, spares | 65 / 895; tile 1.55%, top 2.82% | within their checks' bounds | 104 / 1,161; tile 1.45% (17.66 um), top 2.80% (36.42 um) |
| ECO trials | both sign off with kept wiring | both sign off on 3.0's layouts | tile trial PASS 27 with kept wiring (28 seen from the unit); unit trial open: its equivalence proof stays undecided (*Spare cells and the metal-only ECO*) |

## Building, testing and sign-off

The test command is `make test`, which CI runs through `.ci/run` in about
fifteen minutes. It runs the reference model's tests, the benches, coverage
and mutant checks of both levels, the tile's and the unit's flow through
placement with their constraint, floorplan, scan, SLVT, four-state, latency
and register checks and the bad inputs of each, the scan reset check on the
placed unit, the read data check on the unit's RTL and its late copies, the
IR shares, hold buffer, spare cell, power breakdown and strip fill checks on
their written inputs, the ECO patch script and the
trial copies on their written cases, the equivalence check of the placed tile, and the
sign-off command's early checks on both placed levels.

    make signoff     # both levels from RTL to GDS, sign-off with --record, every own check, hand-off
    make release     # the sign-off command's release bars on the built layouts
    make handoff     # both levels' hand-off views
    make LEVEL=lrf_unit check-power   # a signed-off level's power by group and by cell class
    make LEVEL=lrf_unit check-read-data check-read-data-faults   # each use of an SRAM's read data against a read of its macro at the edge before, and RTL copies that load it a cycle late
    make check-glitch-power GLITCH_BUILD=... GLITCH_BASE=...   # a routed tile's power by stage with and without delays, its merges against a base tile
    make LEVEL=lrf_unit route-usage strip-fill   # the spine's track usage and the strips' fill of the unit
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

- The unit's ECO trial on 3.0's layouts stops at the equivalence proof of
  its edited netlist, which stays undecided (no difference and no relation
  between the registers found) in the stage's run and in four more runs
  with other settings, where 2.1's was proven in 90 s. The patch passed its
  own random-pattern check. It stands as the row `eco_trial_unit_proof` of
  the project's own in `signoff/pending`. The tile's trial signs off.
- The unit's import paths carry hold padding, because the ports are
  repaired for data 15 ps before their budget, and their slack moved from
  +9.3 to +30.8 ps over this release's layouts. The routed repair now keeps
  the same 20 ps floor of setup as the earlier stages. Sign-off setup
  (+17.5 ps) and flat setup (+10.0 ps) of the unit are below 2.1's.
- The top has 1,161 hold buffers against 895, and its spare reach of
  36.42 um (bound 40) is set by a hold buffer of the routed repair. The
  tile has 12 spare groups (1.45%) against 13 (1.55%).
- The force multiply's merge was refused on 3.0's first layout by
  0.033 mW, and it was not built again with another layout. The tile's core
  was sized for the netlist with that merge and holds the release's netlist
  at 58.35%.
- Glitch power is measured only for the tile alone, on one workload and
  seed at TT, as an upper bound of the simulator's delay model. It is not in
  the specification's power figure.
- Carried from 2.1: the SRAM clock gates (3.88 mW on 2.0's tile) and two
  changes of the top are kept as patches, not built; the clock tree's
  buffers are not resized after routing; the tile's timing views are written
  with the router's own delay for inputs that switch together, a little
  pessimistic against flat timing.
- DRC runs on a sample of windows and the rules that stock blocks break are
  not judged. LVS traces metal to the cells' pins. The SRAMs have typical
  views only, so timing through them, the power and IR figures and the
  energy per pair are estimates.
- The tile's RTL check rests some compare points on random cycles.
- Release 2.1 stays buildable: check out edee629, link `build/` to an
  empty folder and run `make signoff`. So do release 2.0, from c300af0, and
  release 1.3, from 59ff4d6.
