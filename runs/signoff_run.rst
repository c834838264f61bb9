Sign-off from a clean checkout
==============================

``make signoff`` rebuilds both levels from RTL to GDS and views, runs the
sign-off command on each with ``--record``, and then runs the project's own
checks and the hand-off. We ran it on a fresh clone with ``build/`` linked
to an empty folder under /var/cache and the specification's limits beside
the clone. The script's own record is ``signoff_run.txt``, and the printouts
of the two sign-off runs are ``lrf_tile_signoff.txt`` and
``lrf_unit_signoff.txt``. This record is that of release 2.0. Release 1.3's
run (commit 1d3efde) is described in the same record at commit 59ff4d6,
1.2's at d1afe0f, 1.1's at 05782c9 and 1.0's at c3ca535.

The run
-------

================================== ==========================================
commit                             9d4cccd
started                            2026-12-24 19:16 UTC
duration                           36 minutes
verdict, ``lrf_tile``              SIGNOFF PASS, 27 checks passed
verdict, ``lrf_unit``              SIGNOFF PASS, 29 checks passed
own checks                         22 steps of 22 passed
largest process                    8.3 GB (the unit's sign-off, ``-j 8``)
================================== ==========================================

============================= ================ ===================
step                          time             largest process
============================= ================ ===================
tile, RTL to GDS and views    76 s             0.8 GB
tile sign-off                 383 s            3.1 GB
unit, RTL to GDS and views    139 s            1.2 GB
unit sign-off                 1,400 s          8.3 GB
floorplan checks, both        3 s              0.1 GB
quick checks, both            19 s             0.6 GB
flat timing, 4 sessions       28 s             1.3 GB
IR shares, hold buffers,      10 s             not read
spares
scan reset and its faults     56 s             not read
ECO stage checks on the tile  46 s             not read
ECO stage without forcing     29 s             not read
hand-off                      6 s              not read
============================= ================ ===================

The only uncommitted change that the record names is ``runs/signoff.csv``,
which the sign-off runs wrote. Both levels' DEFs are those of the first run
at ea88a23, byte for byte (md5 11b820a0... and 7b833211...), since no layout
script changed between the two commits.

Figures
-------

============================ =============== ===============
figure                       ``lrf_tile``    ``lrf_unit``
============================ =============== ===============
worst setup, SS              +41.0 ps        +17.4 ps
worst hold, FF               +5.8 ps         +7.8 ps
mean clock arrival, SS /     as its Liberty  420 / 323 /
TT / FF                                      268 ps
static drop, worst rail      0.45%           1.42%
power at TT, workload        11.70 mW        235.5 mW
energy per pair interaction                  13.95 pJ
hold buffers                 88              1,009 at the
                                             top
spare groups, spares         14, 252         51, 554 at the
                                             top
cells placed                 15,254          19,716
die                          4,751.6 um²     110,316.7 um²
============================ =============== ===============

The unit's power counts each tile at the power of the tile's own run and
the SRAMs at the specification's figures. The own checks gave:

- scan shift through all 6 chains of the tile and all 102 of the unit, with
  the tiles' netlists inside, and the scan reset check: every chain shifted
  with five patterns, each followed by a reset of 16 cycles and five frames
  with every record as expected, and its three damaged netlists caught,
- four-state outputs, SLVT share (tile 15.1%, top 14.1%, whole unit
  15.0%), tile latency 18 and pass-through latency 8,
- no register added or removed between synthesis and the finished netlist
  beyond the spare flops, which are listed apart,
- utilization, outline, pin sides and channels at placement,
- flat timing of the whole unit, both modes: +5.3 ps setup at SS, +5.8 ps
  hold at FF,
- IR shares: 0.45% in the tile and 1.42% at the top, 1.87% of 3%,
- hold buffers: 88 in the tile (0.004 mW) and 1,009 at the top (0.203 mW),
- spares: every tile cell within 18.09 um of a complete group (1.65% of the
  cells), every cell of the top's west block and spine within 37.48 um,
  every strip cell within 32.18 um of a strip group, ten spare flops within
  40 um of the front end, 2.81% of the top's cells,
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
- Equivalence and the RTL check compare with ``scan_en`` at 0; the scan
  chains are checked by the project's own scan checks alone.

Release run
-----------

``make release`` then ran the sign-off command with ``--release`` on the same
built layouts at both levels, with the files of commit c300af0, which holds
the figures recorded above. Under the release bars nothing may be open, and
each recorded figure is compared with the new run. ``signoff/pending`` is
empty.

========================== ========================================== ==========
run                        verdict                                    time
========================== ========================================== ==========
``lrf_tile``               SIGNOFF PASS, 28 passed, 14 of 14 figures  357 s
``lrf_unit``               SIGNOFF PASS, 30 passed, 21 of 21 figures  1,595 s
========================== ========================================== ==========

The printouts are ``lrf_tile_release.txt`` and ``lrf_unit_release.txt``.

Earlier attempts
----------------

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
