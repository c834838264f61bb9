Sign-off from a clean checkout
==============================

``make signoff`` rebuilds both levels from RTL to GDS and views, runs the
sign-off command on each with ``--record``, and then the project's own
checks. We ran it on a fresh clone with ``build/`` linked to an empty folder
under /var/cache. The script's own record is ``signoff_run.txt``, and the
printouts of the two sign-off runs are ``lrf_tile_signoff.txt`` and
``lrf_unit_signoff.txt``.

The run
-------

============================ ==============================================
commit                       89ceb0b
started                      2026-12-23 14:22 UTC
duration                     46 minutes, on 15 cores
verdict, ``lrf_tile``        SIGNOFF PASS, 27 checks passed
verdict, ``lrf_unit``        SIGNOFF PASS, 29 checks passed
own checks                   11 steps of 11 passed
largest process              8.0 GB (the unit's sign-off, ``-j 8``)
============================ ==============================================

============================= ================ ===================
step                          time             largest process
============================= ================ ===================
tile, RTL to GDS and views    62 s             0.6 GB
tile sign-off                 590 s            3.1 GB
unit, RTL to GDS and views    126 s            1.2 GB
unit sign-off                 1,915 s          8.0 GB
floorplan checks, both        7 s              0.1 GB
quick checks, both            28 s             0.6 GB
flat timing, 4 sessions       43 s             1.4 GB
IR shares, hand-off           8 s              not read
============================= ================ ===================

The only uncommitted change that the record names is ``runs/signoff.csv``,
which the two sign-off runs wrote.

Figures
-------

============================ ===================== =====================
figure                       ``lrf_tile``          ``lrf_unit``
============================ ===================== =====================
worst setup, SS              +43.2 ps              +37.6 ps
worst hold, FF               +7.0 ps               +6.3 ps
insertion delay, SS / FF     149 / 89 ps           397 / 249 ps
static drop, VDD / VSS       0.35 / 0.37%          1.20 / 1.34%
power at TT, workload        11.19 mW              225.6 mW
cells placed                 16,424                22,048
cells over both levels                             230,382
die                          4,751.6 um²           110,316.7 um²
utilization, routed          65.1%                 77.5%
DRC markers judged           0 (36 of 48 windows)  0 (225 of 1,121)
LVS opens                    0 of 18,040 nets      0 of 27,388 nets
mutants caught               30 of 30, 20 of 20    30 of 30, 20 of 20
============================ ===================== =====================

The unit's power counts each tile at the 11.19 mW of the tile's own run and
the SRAMs at the specification's figures. The own checks gave:

- scan shift through all 6 chains of the tile and all 102 of the unit, with
  the tiles' netlists inside,
- four-state outputs, SLVT share, tile latency 18 and pass-through latency 8,
- no register added or removed between synthesis and the finished netlist,
  4,183 in the tile and 3,523 at the top,
- utilization, outline, pin sides and channels at placement,
- flat timing of the whole unit, both modes: +19.4 ps setup at SS, +3.4 ps
  hold at FF (*Flat timing of the whole unit*),
- IR shares: 0.37% in the tile and 1.34% at the top, 1.71% of 3%.

What was not checked
--------------------

- DRC runs on a sample of windows (36 of 48 in the tile, 225 of 1,121 in
  the unit), and 14 rules that stock blocks break are not judged.
- LVS traces metal and vias to the cells' pins; ASAP7 has no device-level
  deck, and the tile inside the unit is traced to its pins only.
- The SRAMs have typical views only, so every path and power figure that
  touches them is an estimate.
- Power comes from a run without cell delays, so glitch power is left out.
- Equivalence and the RTL check compare with ``scan_en`` at 0; the scan
  chains are checked by the scan shift check alone.

Earlier attempt
---------------

A first run at 730c4c6 stopped on faults of the script and of the flow, not
of the design. Each was fixed before the run above:

- The unit's ``ROUTED_STAGE`` reached the tile's make through the
  environment, so a clean build of the unit tried to repair the tile's routed
  layout. The default is now set in the Makefile.
- ``--release`` and ``--record`` cannot be given together: a release
  compares with the record. ``make release`` is now a run of its own.
- The floorplan check ran on the routed layout, where its utilization
  target (56 to 64%, set for placement) does not hold. It now runs on
  placement.
- The scan check had no model for the clock gates that layout had sized up.
  Models of every size are now written from the Liberty files.
- The tile's and the unit's sign-off ran side by side, so the unit's run read
  the tile's report before it was written, failed ``levels`` and counted no
  tile power (47.6 mW). The tile's run now finishes first.

Release run
-----------

``make release`` then ran the sign-off command with ``--release`` at both
levels on the same built layouts, with the files of commit 463f38f, which
holds the figures recorded above. Under the release bars nothing may be
open, and each recorded figure is compared with the new run.

============ ========================================== ==========
level        verdict                                    time
============ ========================================== ==========
``lrf_tile`` SIGNOFF PASS, 28 passed, 14 of 14 figures  548 s
``lrf_unit`` SIGNOFF PASS, 30 passed, 20 of 20 figures  2,256 s
============ ========================================== ==========

The printouts are ``lrf_tile_release.txt`` and ``lrf_unit_release.txt``.
