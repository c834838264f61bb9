Sign-off from a clean checkout
==============================

``make signoff`` rebuilds both levels from RTL to GDS and views, runs the
sign-off command on each with ``--record``, and then the project's own
checks. We ran it on a fresh clone with ``build/`` linked to an empty folder
under /var/cache. The script's own record is ``signoff_run.txt``, and the
printouts of the two sign-off runs are ``lrf_tile_signoff.txt`` and
``lrf_unit_signoff.txt``. This record is that of release 1.1; release 1.0's
run (commit 89ceb0b) is described in the same record at commit c3ca535.

The run
-------

============================ ==============================================
commit                       0b6ac93
started                      2026-12-23 21:13 UTC
duration                     55 minutes, on 15 cores
verdict, ``lrf_tile``        SIGNOFF PASS, 27 checks passed
verdict, ``lrf_unit``        SIGNOFF PASS, 29 checks passed
own checks                   13 steps of 13 passed
largest process              8.1 GB (the unit's sign-off, ``-j 8``)
============================ ==============================================

============================= ================ ===================
step                          time             largest process
============================= ================ ===================
tile, RTL to GDS and views    70 s             0.6 GB
tile sign-off                 613 s            3.1 GB
unit, RTL to GDS and views    150 s            1.2 GB
unit sign-off                 2,399 s          8.1 GB
floorplan checks, both        6 s              0.1 GB
quick checks, both            30 s             0.6 GB
flat timing, 4 sessions       52 s             1.3 GB
IR shares, hold buffers,      20 s             not read
hand-off
============================= ================ ===================

The only uncommitted change that the record names is ``runs/signoff.csv``,
which the two sign-off runs wrote.

Figures
-------

============================ ===================== =====================
figure                       ``lrf_tile``          ``lrf_unit``
============================ ===================== =====================
worst setup, SS              +41.1 ps              +40.9 ps
worst hold, FF               +7.7 ps               +3.9 ps
insertion delay, SS / TT /   151 / 112 / 90 ps     416 / 323 / 270 ps
FF
static drop, VDD / VSS       0.36 / 0.38%          1.18 / 1.17%
power at TT, workload        11.05 mW              222.4 mW
hold buffers                 33                    776 at the top
cells placed                 14,818                19,443
cells over both levels                             230,286
die                          4,751.6 um²           110,316.7 um²
utilization, routed          62.3%                 77.3%
DRC markers judged           0 (36 of 48 windows)  0 (225 of 1,121)
LVS opens                    0 of 16,434 nets      0 of 24,830 nets
============================ ===================== =====================

The unit's power counts each tile at the power of the tile's own run and
the SRAMs at the specification's figures. The own checks gave:

- scan shift through all 6 chains of the tile and all 102 of the unit, with
  the tiles' netlists inside,
- four-state outputs, SLVT share (tile 15.2%, top 9.9%, whole unit 14.8%),
  tile latency 18 and pass-through latency 8,
- no register added or removed between synthesis and the finished netlist,
  4,183 in the tile and 3,523 at the top,
- utilization, outline, pin sides and channels at placement,
- flat timing of the whole unit, both modes: +34.9 ps setup at SS, +6.1 ps
  hold at FF,
- IR shares: 0.38% in the tile and 1.18% at the top, 1.56% of 3%,
- hold buffers: 33 in the tile (0.005 mW) and 776 at the top (0.202 mW).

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

Earlier attempts
----------------

- **6535a99.** The tile signed off (27 passed), and the unit failed
  equivalence, the RTL check and the gate-level benches: 2 of 396 outputs
  (``exp_data[32]``, ``exp_data[79]``), 314 of 3,442 registers' next states
  and 2 SRAM inputs (``wd_in[2]`` of both position SRAMs) differed from the
  synthesized netlist. The scan order had moved three buffers that drove
  logic as well as a chain's scan output (*Hold buffer recovery*). The unit's
  power and IR checks failed in the same run and the IR shares check with
  them; we did not read their items before the run's folder was cleared, so
  their cause is not recorded. Run by hand after the fix, ``--only equiv,rtl``
  passed on the unit.
- **28bd044.** We stopped this run during the unit's sign-off. Its tile
  signed off with the same figures as below, but the flow's own report of
  the finished unit read +11.0 ps of setup, which would have missed the
  release's bar of 5 ps under 1.0. The routed repair's margins were raised
  (0b6ac93) and the run was started again.

Release run
-----------

``make release`` then ran the sign-off command with ``--release`` at both
levels on the same built layouts, with the files of commit bed44a9, which
holds the figures recorded above. Under the release bars nothing may be
open, and each recorded figure is compared with the new run.

============ ========================================== ==========
level        verdict                                    time
============ ========================================== ==========
``lrf_tile`` SIGNOFF PASS, 28 passed, 14 of 14 figures  655 s
``lrf_unit`` SIGNOFF PASS, 30 passed, 20 of 20 figures  2,259 s
============ ========================================== ==========

The printouts are ``lrf_tile_release.txt`` and ``lrf_unit_release.txt``.
