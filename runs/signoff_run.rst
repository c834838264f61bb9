Sign-off from a clean checkout
==============================

``make signoff`` rebuilds both levels from RTL to GDS and views, runs the
sign-off command on each with ``--record``, and then runs the project's own
checks and the hand-off. We ran it on a fresh clone with ``build/`` linked
to an empty folder under /var/cache and the specification's limits beside
the clone. The script's own record is ``signoff_run.txt``, and the printouts
of the two sign-off runs are ``lrf_tile_signoff.txt`` and
``lrf_unit_signoff.txt``. This record is that of release 3.0. Release 2.1's
run (commit e10203d) is described in the same record at commit edee629,
2.0's at c300af0, 1.3's at 59ff4d6, 1.2's at d1afe0f, 1.1's at 05782c9 and
1.0's at c3ca535.

The run
-------

================================== ==========================================
commit                             dfdab6b
started                            2026-12-25 05:51 UTC
duration                           35 minutes, beside CI on the machine
verdict, ``lrf_tile``              SIGNOFF PASS, 27 checks passed
verdict, ``lrf_unit``              SIGNOFF PASS, 29 checks passed
own checks                         26 steps of 26 passed
largest process                    7.8 GB (the unit's sign-off, ``-j 8``)
================================== ==========================================

============================= ================ ===================
step                          time             largest process
============================= ================ ===================
tile, RTL to GDS and views    48 s             0.7 GB
tile sign-off                 361 s            2.9 GB
unit, RTL to GDS and views    88 s             1.3 GB
unit sign-off                 1,377 s          7.8 GB
power breakdowns, both        7 s              not read
floorplan checks, both        5 s              0.1 GB
quick checks, both            18 s             0.6 GB
scan faults, both             35 s             not read
flat timing, 4 sessions       28 s             1.3 GB
IR shares, hold buffers,      10 s             not read
spares
scan reset and its faults     59 s             not read
ECO stage checks on the tile  54 s             not read
ECO stage without forcing     32 s             not read
hand-off                      7 s              not read
============================= ================ ===================

The only uncommitted change that the record names is ``runs/signoff.csv``,
which the sign-off runs wrote. Both levels' DEFs are byte for byte those of
the working build that the layouts were closed in (md5 c79a2ca4... and
b502bd8d...).

Figures
-------

============================ =============== ===============
figure                       ``lrf_tile``    ``lrf_unit``
============================ =============== ===============
worst setup, SS              +42.3 ps        +17.5 ps
worst hold, FF               +6.7 ps         +5.6 ps
mean clock arrival, SS /     as its Liberty  411 / 318 /
TT / FF                                      265 ps
static drop, worst rail      0.47%           1.18%
power at TT, workload        9.29 mW         196.3 mW
energy per pair interaction                  11.63 pJ
hold buffers                 104             1,161 at the top
spare groups, spares         12, 216         52, 572 at the
                                             top
cells placed                 14,943          20,437
die                          4,600.3 um²     107,794.7 um²
============================ =============== ===============

The unit's power counts each tile at the power of the tile's own run and
the SRAMs at the specification's figures. The power breakdowns of the run
are ``power_breakdown_3.0_tile.txt`` and ``power_breakdown_3.0_unit.txt``.
The own checks gave:

- the power breakdown of both levels, its totals equal to the sign-off
  figures,
- scan shift through all 6 chains of the tile and all 102 of the unit, with
  the tiles' netlists inside, the scan checks' damaged copies of both
  finished netlists caught, and the scan reset check: every chain shifted
  with five patterns, each followed by a reset of 16 cycles and five frames
  with every record as expected, and its three damaged netlists caught,
- four-state outputs, SLVT share, tile latency 18 and pass-through
  latency 8,
- no register added or removed between synthesis and the finished netlist
  beyond the spare flops, which are listed apart (4,030 in the tile with its
  clock gates, 3,531 at the top),
- utilization at the floorplan (tile 58.35%) and once placed (61.57%),
  outline, pin sides and channels (2.16 um),
- flat timing of the whole unit, both modes: +10.0 ps setup at SS, +7.3 ps
  hold at FF,
- IR shares: 0.47% in the tile and 1.18% at the top, 1.65% of 3%,
- hold buffers: 104 in the tile (0.013 mW) and 1,161 at the top
  (0.197 mW),
- spares: every tile cell within 17.66 um of a complete group (1.45% of the
  cells), every cell of the top's west block and spine within 36.42 um,
  every strip cell within 30.29 um of a strip group, ten spare flops near
  the front end, 2.80% of the top's cells,
- the ECO stage's routing trial on edited copies of the finished tile, its
  refusals of damaged results and bad edit lists, and its hold step's
  padding and refusal on a written case,
- the ECO stage on a written change of the unit with forcing off, stopped by
  the proof with a difference at ``exp_data[123]``.

What was not checked
--------------------

- DRC runs on a sample of windows, and the rules that stock blocks break are
  not judged.
- LVS traces metal and vias to the cells' pins; ASAP7 has no device-level
  deck, and the tile inside the unit is traced to its pins only.
- The SRAMs have typical views only, so every path and power figure that
  touches them is an estimate.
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
``lrf_tile``               SIGNOFF PASS, 28 passed, 14 of 14 figures  387 s
``lrf_unit``               SIGNOFF PASS, 30 passed, 21 of 21 figures  1,312 s
========================== ========================================== ==========

The printouts are ``lrf_tile_release.txt`` and ``lrf_unit_release.txt``.

Earlier attempts
----------------

Release 3.0 had no earlier clean run. Sign-off runs in the working build
found, before it, the pending rows that the met outline goals left, the
power breakdown's missing group for ``filled``, the ECO hold case's
renumbered nets and the import group's hold padding at the routed repair
(*Area recovery of release 3.0*).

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
