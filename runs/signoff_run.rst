Sign-off from a clean checkout
==============================

``make signoff`` rebuilds both levels from RTL to GDS and views, runs the
sign-off command on each with ``--record``, and then the project's own
checks. We ran it on a fresh clone with ``build/`` linked to an empty folder
under /var/cache. The script's own record is ``signoff_run.txt``, and the
printouts of the two sign-off runs are ``lrf_tile_signoff.txt`` and
``lrf_unit_signoff.txt``. This record is that of release 1.2; release 1.1's
run (commit 0b6ac93) is described in the same record at commit 05782c9, and
release 1.0's at c3ca535.

The run
-------

============================ ==============================================
commit                       72dc551
started                      2026-12-24 03:29 UTC
duration                     64 minutes, on 15 cores shared with the ECO
                             trials
verdict, ``lrf_tile``        SIGNOFF PASS, 27 checks passed
verdict, ``lrf_unit``        SIGNOFF PASS, 29 checks passed
own checks                   18 steps of 18 passed
largest process              8.0 GB (the unit's sign-off, ``-j 8``)
============================ ==============================================

============================= ================ ===================
step                          time             largest process
============================= ================ ===================
tile, RTL to GDS and views    54 s             0.8 GB
tile sign-off                 427 s            3.1 GB
unit, RTL to GDS and views    112 s            1.3 GB
unit sign-off                 3,151 s          8.0 GB
floorplan checks, both        4 s              0.1 GB
quick checks, both            20 s             0.6 GB
flat timing, 4 sessions       38 s             1.3 GB
IR shares, hold buffers,      10 s             not read
spares
ECO stage checks on the tile  39 s             not read
hand-off                      7 s              not read
============================= ================ ===================

The unit's sign-off ran beside the two ECO trials' runs, which is why it took
longer than at 1.1. The only uncommitted change that the record names is
``runs/signoff.csv``, which the two sign-off runs wrote.

Figures
-------

============================ ===================== =====================
figure                       ``lrf_tile``          ``lrf_unit``
============================ ===================== =====================
worst setup, SS              +39.2 ps              +29.7 ps
worst hold, FF               +7.0 ps               +7.5 ps
insertion delay, SS / TT /   146 / 109 / 87 ps     404 / 315 / 266 ps
FF
static drop, VDD / VSS       0.37%                 1.18 / 1.15%
power at TT, workload        11.006 mW             221.9 mW
hold buffers                 179                   1,341 at the top
spare groups, spares         15, 270               31, 558 at the top
cells placed                 15,221                20,567
cells over both levels                             264,103
die                          4,751.6 um²           110,316.7 um²
utilization, routed          63.0%                 77.4%
============================ ===================== =====================

The unit's power counts each tile at the power of the tile's own run and
the SRAMs at the specification's figures. The own checks gave:

- scan shift through all 6 chains of the tile and all 102 of the unit, with
  the tiles' netlists inside, 271 spare flops among them,
- four-state outputs, SLVT share (tile 15.7%, top 10.0%, whole unit 15.3%),
  tile latency 18 and pass-through latency 8,
- no register added or removed between synthesis and the finished netlist
  beyond the spare flops, which are listed apart,
- utilization, outline, pin sides and channels at placement,
- flat timing of the whole unit, both modes: +33.0 ps setup at SS, +5.0 ps
  hold at FF,
- IR shares: 0.37% in the tile and 1.18% at the top, 1.55% of 3%,
- hold buffers: 179 in the tile (0.010 mW) and 1,341 at the top (0.282 mW),
- spares: every tile cell within 18.55 um of a complete group, every cell
  of the top's west block and spine within 33.21 um,
- the ECO stage's routing trial on edited copies of the finished tile, and
  its refusals of 14 damaged results and 5 bad edit lists.

What was not checked
--------------------

- DRC runs on a sample of windows (36 of 48 in the tile, 225 of 1,121 in
  the unit), and the rules that stock blocks break are not judged.
- LVS traces metal and vias to the cells' pins; ASAP7 has no device-level
  deck, and the tile inside the unit is traced to its pins only.
- The SRAMs have typical views only, so every path and power figure that
  touches them is an estimate.
- Power comes from a run without cell delays, so glitch power is left out.
- Equivalence and the RTL check compare with ``scan_en`` at 0; the scan
  chains are checked by the scan shift check alone.

Release run
-----------

``make release`` then ran the sign-off command with ``--release`` at both
levels on the same built layouts, with the files of commit 92411f1, which
holds the figures recorded above. Under the release bars nothing may be
open, and each recorded figure is compared with the new run. The project's
own row in ``signoff/pending`` (the unit's setup against 1.1) names no check
of the command.

============ ========================================== ==========
level        verdict                                    time
============ ========================================== ==========
``lrf_tile`` SIGNOFF PASS, 28 passed, 14 of 14 figures  473 s
``lrf_unit`` SIGNOFF PASS, 30 passed, 20 of 20 figures  1,413 s
============ ========================================== ==========

The printouts are ``lrf_tile_release.txt`` and ``lrf_unit_release.txt``.

Earlier attempts
----------------

- **4897dba.** We stopped this run during the unit's sign-off, because an
  ECO trial started beside it with ``BUILD_ROOT`` set to the run's build
  folder overwrote both levels' ``1_synth.v`` there: make passed the setting
  on to the trial copy's own builds. The trial now forces the copy's build
  folder (72dc551), and the run was started again from a new clone.
