Sign-off from a clean checkout
==============================

``make signoff`` rebuilds both levels from RTL to GDS and views, runs the
sign-off command on each with ``--record``, and then runs the project's own
checks and the hand-off. We ran it on a fresh clone with ``build/`` linked
to an empty folder under /var/cache and the specification's limits beside
the clone. The script's own record is ``signoff_run.txt``, and the printouts
of the two sign-off runs are ``lrf_tile_signoff.txt`` and
``lrf_unit_signoff.txt``. This record is that of release 3.1. Release 3.0's
run (commit dfdab6b) is described in the same record at commit 8d7d35e,
2.1's (commit e10203d) at edee629,
2.0's at c300af0, 1.3's at 59ff4d6, 1.2's at d1afe0f, 1.1's at 05782c9 and
1.0's at c3ca535.

The run
-------

================================== ==========================================
commit                             7db08ba
started                            2026-12-25 12:19 UTC
duration                           37 minutes
verdict, ``lrf_tile``              SIGNOFF PASS, 27 checks passed
verdict, ``lrf_unit``              SIGNOFF PASS, 29 checks passed
own checks                         26 steps of 26 passed
largest process                    7.9 GB (the unit's sign-off, ``-j 8``)
================================== ==========================================

============================= ================ ===================
step                          time             largest process
============================= ================ ===================
tile, RTL to GDS and views    44 s             0.7 GB
tile sign-off                 387 s            3.2 GB
unit, RTL to GDS and views    113 s            1.2 GB
unit sign-off                 1,473 s          7.9 GB
power breakdowns, both        6 s              not read
floorplan checks, both        4 s              0.1 GB
quick checks, both            14 s             0.6 GB
scan faults, both             25 s             not read
flat timing, 4 sessions       22 s             1.3 GB
IR shares, hold buffers,      9 s              not read
spares
scan reset and its faults     46 s             not read
ECO stage checks on the tile  44 s             not read
ECO stage without forcing     12 s             not read
hand-off                      5 s              not read
============================= ================ ===================

The only uncommitted change that the record names is ``runs/signoff.csv``,
which the sign-off runs wrote. Both levels' DEFs are byte for byte those of
the working build that the layouts were closed in (md5 c79a2ca4... and
4c9f03ce...), and the tile's is that of release 3.0's clean run.

Figures
-------

============================ =============== ===============
figure                       ``lrf_tile``    ``lrf_unit``
============================ =============== ===============
worst setup, SS              +42.3 ps        +26.9 ps
worst hold, FF               +6.7 ps         +8.2 ps
mean clock arrival, SS /     as its Liberty  412.5 / 319.0 /
TT / FF                                      266.0 ps
port registers from the      7.3 ps          35.6 ps
mean, SS
static drop, worst rail      0.47%           1.21%
power at TT, workload        9.29 mW         192.4 mW
energy per pair interaction                  11.40 pJ
delay cells, every type      201             1,499 at the top
spare groups, spares         12, 216         51, 554 at the
                                             top
cells placed                 14,943          20,352
die                          4,600.3 um²     107,794.7 um²
============================ =============== ===============

The unit's power counts each tile at the power of the tile's own run and
the SRAMs at their Liberty power plus the specification's figures. The power
breakdowns of the run are ``power_breakdown_3.1_tile.txt`` and
``power_breakdown_3.1_unit.txt``. The own checks gave:

- the power breakdown of both levels, its totals equal to the sign-off
  figures,
- scan shift through all 6 chains of the tile and all 102 of the unit, with
  the tiles' netlists inside, the scan checks' damaged copies of both
  finished netlists caught, and the scan reset check: every chain shifted
  with five patterns, each followed by a reset of 16 cycles and five frames
  with every record as expected, and its three damaged netlists caught,
- four-state outputs, SLVT share (tile 18.08%, top 9.97%, unit 17.44%),
  tile latency 18 and pass-through latency 8,
- no register added or removed between synthesis and the finished netlist
  beyond the spare flops, which are listed apart (4,030 in the tile with its
  clock gates, 3,537 at the top with the six SRAM clock gates),
- utilization at the floorplan (tile 58.35%) and once placed (61.57%),
  outline, pin sides and channels (2.16 um),
- flat timing of the whole unit, both modes: +21.2 ps setup at SS, +7.3 ps
  hold at FF,
- IR shares: 0.47% in the tile and 1.21% at the top, 1.68% of 3%,
- delay cells counted by type: 201 in the tile (bound 221) and 1,499 at the
  top (bound 1,728), 507 of them ending at the SRAMs' inputs,
- spares: every tile cell within 17.66 um of a complete group (1.45% of the
  cells), every cell of the top's west block and spine within 35.86 um,
  every strip cell within 30.29 um of a strip group, ten spare flops near
  the front end, 2.72% of the top's cells,
- the ECO stage's routing trial on edited copies of the finished tile, its
  refusals of damaged results and bad edit lists, and its hold step's
  padding and refusal on a written case,
- the ECO stage on a written change of the unit with its matches taken on
  the patterns alone, refused by the patch finder's own proof (the walk
  flag's D reuses a constant 0 that holds only on the patterns).

What was not checked
--------------------

- DRC runs on a sample of windows, and the rules that stock blocks break are
  not judged.
- LVS traces metal and vias to the cells' pins; ASAP7 has no device-level
  deck, and the tile inside the unit is traced to its pins only.
- The SRAMs have typical views only, so every path and power figure that
  touches them is an estimate, the SRAM clock gates' saving included.
- Power comes from a run without cell delays, so glitch power is left out.
  The tile's run with delays is in *Glitch power of release 3.0's merged
  stages*.
- Equivalence and the RTL check compare with ``scan_en`` at 0; the scan
  chains are checked by the project's own scan checks alone.

Release run
-----------

``make release`` ran the sign-off command with ``--release`` at both levels
on the layouts of the clean run above, in the same clone, with that run's
recorded figures. Under the release bars nothing may be open, and each
recorded figure is compared with the new run. ``signoff/pending`` is empty.

========================== ========================================== ==========
run                        verdict                                    time
========================== ========================================== ==========
``lrf_tile``               SIGNOFF PASS, 28 passed, 14 of 14 figures  336 s
``lrf_unit``               SIGNOFF PASS, 30 passed, 21 of 21 figures  1,433 s
========================== ========================================== ==========

The printouts are ``lrf_tile_release.txt`` and ``lrf_unit_release.txt``.

Earlier attempts
----------------

The first clean run of release 3.1, on 1aee52b, signed off both levels
(the unit at +25.4 ps setup and +8.4 ps hold, 192.78 mW, 11.42 pJ) and
failed one of the 26 own steps: a hold buffer that global route's repair
had placed on ``pt_in[85]`` stood 45.52 um from its nearest spare group,
against the spare check's 40 um. The mend is in *SRAM clock gates and import
hold of release 3.1*, section Spare reach. Before it, CI had failed the scan
reset check on its own placed unit, where the SRAM models' unknown read data
held by the clock gates reached a register at the end of a top chain, and a
change to the locked SRAM models had failed the lock check. The scan reset
check now runs its own models of the macros (``checks/scan_reset_srams.v``).

The attempts below are those of release 2.1.

- **7f742bd.** Release 2.1's first clean run gave SIGNOFF PASS at both
  levels and passed 23 steps of 26. The ECO stage's routing trial with kept
  wiring left a router marker on the new tile, as the tile trial had on
  2.0's, and the hold case named nets that synthesis had numbered anew. Both
  were mended (0137c3f, 8e771d2).
- **1d04471.** The second run passed both sign-offs and 19 steps, and the
  rest failed when the machine's disk filled during the scan reset faults.
  Its layouts were kept for the release run, and the run was made again
  whole at e10203d.
- **ea88a23.** Release 2.0's first run gave SIGNOFF PASS at both levels and
  passed 20 steps of 22. The scan reset check passed a tile whose
  ``atom_valid`` survived reset, because its one random pattern left the
  stale atom out of every real atom's cutoff, and the ECO hold case named a
  net that in the rebuilt tile no longer reached a register. The check now
  draws three random patterns and fills the SRAM models, and the case names
  the D net of ``u_force.accumulator[0]`` (8e9bd58). A run of 8e9bd58 was
  stopped after the unit's layout, when the ECO patch was mended to keep
  ports' buffers (9d4cccd).

The attempts below are those of earlier releases.

- **ae645e1.** Release 1.3's first run passed 24 steps of 25, with SIGNOFF
  PASS for all three, but flat timing of the ECO unit missed hold at FF by
  1.1 ps at a new register (*Release 1.3: error causes in metal*). The ECO
  stage now pads the unit's ECO ends to 16 ps (1d3efde).

The attempts below are those of release 1.2.


- **4897dba.** We stopped this run during the unit's sign-off, because an
  ECO trial started beside it with ``BUILD_ROOT`` set to the run's build
  folder overwrote both levels' ``1_synth.v`` there: make passed the setting
  on to the trial copy's own builds. The trial now forces the copy's build
  folder (72dc551), and the run was started again from a new clone.
