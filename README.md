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

The picture is the routed unit of release 3.1, drawn by
`make LEVEL=lrf_unit doc/images/lrf_unit_routed.png` from layouts whose DEFs
are those of the clean run of 7db08ba byte for byte. The routed tile is in
`doc/images/lrf_tile_routed.png`, and the spare groups of both levels in
`doc/images/lrf_tile_spares.png` and `lrf_unit_spares.png`.

## Releases

A release is named by its commit. The layouts that it signs off are those that
`make signoff` builds from a clean checkout of the layout commit, and no file
that `make signoff` reads changes between the two commits. To rebuild a
release, check out its commit, link `build/` to an empty folder and run
`make signoff`, then `make release`. Release 3.1 is the 1.12 GHz grade in
3.0's outline with the SRAMs' clocks gated. Release 3.0, the same grade with
ungated SRAMs, is rebuilt from 8d7d35e, release 2.1, in 2.1's larger
outline, from edee629, release 2.0 from c300af0, and release 1.3, the
1.06 GHz grade, from 59ff4d6. The notes of the earlier releases are in
*Release notes*.

| version | period | release commit | layout commit | `make signoff` | `make release` |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 943 ps | c3ca535 | 89ceb0b | `lrf_tile` PASS; `lrf_unit` PASS | PASS, PASS |
| 1.1 | 943 ps | 05782c9 | 0b6ac93 | PASS, PASS | PASS, PASS |
| 1.2 | 943 ps | d1afe0f | 72dc551 | PASS, PASS | PASS, PASS |
| 1.3 | 943 ps | 59ff4d6 | 1d3efde | PASS, PASS, and the ECO PASS | PASS, PASS, PASS |
| 2.0 | 893 ps | c300af0 | 9d4cccd | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed; own checks 22 of 22 | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 21 of 21 figures |
| 2.1 | 893 ps | edee629 | e10203d | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed; own checks 26 of 26 | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 21 of 21 figures |
| 3.0 | 893 ps | 8d7d35e | dfdab6b | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed; own checks 26 of 26 | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 21 of 21 figures |
| 3.1 | 893 ps | 254c833 | 7db08ba | `lrf_tile` PASS, 27 passed; `lrf_unit` PASS, 29 passed; own checks 26 of 26 | `lrf_tile` PASS, 28 passed, 14 of 14 figures; `lrf_unit` PASS, 30 passed, 21 of 21 figures |

## Release 3.1

Release 3.1 is release 3.0 with each of the six SRAMs clocked only in the
cycles that access it, through a clock gate in its wrapper. The tile is
3.0's, byte for byte. The unit keeps 3.0's outline, pins, function,
latencies, cycles at the ports and port budgets, and its LEF is 3.0's byte
for byte, so it is a drop-in replacement for 3.0 with new timing and power
views (*Integration notes*). The import registers' clock and the hold
repair of the short paths from the ports changed, and the metal-only ECO's
patch finder now proves every net that it reuses (*SRAM clock gates and
import hold of release 3.1*, *Spare cells and the metal-only ECO*).

The figures come from `make signoff` on a clean checkout of 7db08ba
(*Sign-off from a clean checkout*), beside the specification's limits, and
`make release` passed on the same layouts. Those of 3.0 come from the clean
run of dfdab6b. The commits after 7db08ba change only documents and records
up to the release commit 254c833. After it come the README naming that
commit, a mend of two reports without a change of behaviour (6a50db6, both
reports on the release's layout byte-equal), two rows of the project's
own in `signoff/pending` for the two aims below that are not met, and nine
port rules stated or corrected in the specification, the interface and the
integration notes (44c0a38, 83bd3f8), which change documents only.
The hand-off views were built by that run's `make handoff`. The power
figures leave glitch power out, as the specification's power run does, and
rest on the SRAMs' typical views.

| figure | 3.0 (dfdab6b) | 3.1 target | 3.1 (7db08ba) |
| --- | --- | --- | --- |
| sign-off | PASS 27, PASS 29 | SIGNOFF PASS both levels | PASS, 27 passed; PASS, 29 passed |
| energy per pair interaction, TT | 11.627 pJ, 196.27 mW | at most 11.45 pJ | 11.400 pJ, 192.43 mW (estimate) |
| SRAMs, Liberty power | 19.38 mW | by class, before and after | 15.50 mW; position banks 1.65 and 1.67 mW (3.0: 3.25 and 3.29) |
| tile | DEF of the clean run | byte-equal | byte-equal (md5 c79a2ca4...) |
| import group (flow) | +18.3 ps | at least +20 ps | +25.4 ps |
| other unit groups (flow) | spine +54.0, banks +58.7, export +115.8 ps | at least +15 ps | spine +35.5, banks +49.5, export +167.8, sequencer +77.0 ps |
| macro clock pins ahead of the flops at FF | 21.8 to 32.6 ps | 15 to 35 ps, through the gates | 16.1 to 26.0 ps; delay cells at the macros' inputs 507 (3.0: 632) |
| mean clock arrival, SS / TT / FF | 410.5 / 317.7 / 265.3 ps | within 5 ps | 412.5 / 319.0 / 266.0 ps |
| setup at SS / hold at FF, unit | +17.5 / +5.6 ps | positive | +26.9 / +8.2 ps |
| flat timing, setup / hold | +10.0 / +7.3 ps | positive | +21.2 / +7.3 ps |
| tiles' registers against the top's | 3.2 ps SS, 7.5 ps FF | within 15 ps | 1.5 ps SS, 5.3 ps FF |
| delay cells by type | tile 201, top 1,571 | within 221 and 1,728 | tile 201, top 1,499 |
| spares | tile 1.45%, top 2.80% (36.42 um) | within their check's bounds | tile 1.45%, top 2.72% (35.86 um) |
| SLVT, tile / top / unit | 18.1 / 10.8 / 17.5% | at most 25% | 18.1 / 10.0 / 17.4% |
| static IR drop, tile, top | 0.47%, 1.18% | within 1.0% and 2.0% | 0.47%, 1.21% |
| scan, bench, latencies | 102 chains at most 660; 16, 1.000, 0.942; 18, 8 | unchanged | unchanged |
| ECO trials | tile PASS; unit proof undecided | both proven and signed off | tile trial PASS, 27 passed (PASS, 28 passed, seen from the unit); unit trial proven in 18 s, PASS, 29 passed; both with kept wiring |

The SRAMs' figures of 3.0 are those of its clean run. Its macro clock pins
and its delay cells were measured on that run's layouts by this release's
reports (the clock pin part of `make LEVEL=lrf_unit sram-paths`, and the
hold buffer check). The bounds of 221 and 1,728 are those counts plus 10%.
The figures 114 and 1,277, which count cells by name, would fail 3.0's own
tile, which this release keeps.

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
    make LEVEL=lrf_unit import-paths sram-paths  # the worst import endpoints with their clock and delay cells, and the SRAMs' clock pins and paths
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

- No delay cell was to lie on a long import path (pending row
  `import_long_path_delay_cells`). On 3.1's layout 33 delay
  cells sit on the setup paths of the 26 import endpoints with less than
  60 ps (3.0: 32 on 25), among them one HB1 on the worst path. The repair
  of the short paths' own branches takes most of the padding off the long
  paths, but the general hold repair, which follows it at every stage, still
  pads where the short and long paths meet. The import group's +25.4 ps
  holds on this layout; over the gated layouts built during the work it
  read from +13.8 to +28.0 ps.
- The spine group fell from +54.0 to +35.5 ps and the force banks from
  +58.7 to +49.5 ps in the flow; both keep more than the +15 ps asked for.
- The energy of 11.400 pJ a pair interaction is 0.05 pJ (about 0.8 mW)
  under the goal. It rests on the SRAMs' typical-only views, which charge
  every clock edge, so the gates' saving of 3.9 mW is an estimate.
- The hold buffer check's bounds (pending row `hold_buffer_bounds`) are
  221 and 1,728, 3.0's counts of every
  delay cell plus 10%, not the 114 and 1,277 that 3.0's counts by name
  give, because 3.0's own tile has 201 delay cells by type.
- The scan reset check runs its own models of the SRAMs, which keep their
  read data over an edge without chip enable. The benches' models make it
  unknown there, and the clock gates held that value into the reset. So the
  scan reset check no longer sees an unknown read value after an idle edge.
- The read data check holds each use of read data to some read of the same
  macro at the edge before, not to the read that the use was meant for. Its
  three late copies also fail the functional benches.
- The unit's ECO trial on 3.0's layouts had reused a base net that equals
  the new net only where the force banks' clear and the export agree. The
  patch finder now proves every net it reuses, and both trials sign off on
  3.1's layouts. Whether 3.0's patch was wrong in a reachable state, or only
  unproven, was not settled, and neither trial was run again on 2.1's
  layouts.
- Carried from 3.0: the force multiply's merge was refused on 3.0's first
  layout by 0.033 mW and not built again; glitch power is measured only for
  the tile alone, on one workload and seed at TT; the tile has 12 spare
  groups (1.45%) against 2.1's 13 (1.55%); the clock tree's buffers are not
  resized after routing; the tile's timing views are written with the
  router's own delay for inputs that switch together, a little pessimistic
  against flat timing.
- DRC runs on a sample of windows and the rules that stock blocks break are
  not judged. LVS traces metal to the cells' pins. The SRAMs have typical
  views only, so timing through them, the power and IR figures and the
  energy per pair are estimates.
- The tile's RTL check rests some compare points on random cycles.
- Release 3.0 stays buildable: check out 8d7d35e, link `build/` to an empty
  folder and run `make signoff`. So do release 2.1, from edee629, release
  2.0, from c300af0, and release 1.3, from 59ff4d6.
