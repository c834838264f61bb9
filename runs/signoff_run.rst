Sign-off from a clean checkout
==============================

``make signoff`` rebuilds both levels from RTL to GDS and views, runs the
sign-off command on each with ``--record``, carries release 1.3's change out
in metal on the finished unit and signs it off, and then runs the project's
own checks. We ran it on a fresh clone with ``build/`` linked to an empty
folder under /var/cache and the locked limits beside the clone. The script's
own record is ``signoff_run.txt``, and the printouts of the three sign-off
runs are ``lrf_tile_signoff.txt``, ``lrf_unit_signoff.txt`` and
``error_causes_signoff.txt`` (from which the line of the lock check, not
applicable in the change's copy, is left out). This record is that of
release 1.3; release 1.2's run (commit 72dc551) is described in the same
record at commit d1afe0f, 1.1's at 05782c9 and 1.0's at c3ca535.

The run
-------

================================== ==========================================
commit                             1d3efde
started                            2026-12-24 09:35 UTC
duration                           48 minutes
verdict, ``lrf_tile``              SIGNOFF PASS, 27 checks passed
verdict, ``lrf_unit``              SIGNOFF PASS, 29 checks passed
verdict, ``lrf_unit-error_causes`` SIGNOFF PASS, 29 checks passed
own checks                         25 steps of 25 passed
largest process                    8.9 GB (the ECO's sign-off, ``-j 6``)
================================== ==========================================

============================= ================ ===================
step                          time             largest process
============================= ================ ===================
tile, RTL to GDS and views    67 s             0.8 GB
tile sign-off                 448 s            3.1 GB
unit, RTL to GDS and views    123 s            1.3 GB
unit sign-off                 1,420 s          8.3 GB
floorplan checks, both        4 s              0.1 GB
quick checks, both            16 s             0.6 GB
flat timing, 4 sessions       30 s             1.3 GB
IR shares, hold buffers,      9 s              not read
spares
ECO stage checks on the tile  45 s             not read
change: copy, synthesis, ECO  376 s            1.2 GB
change: own checks            25 s             not read
change: sign-off              1,773 s          8.9 GB
change: hold buffers, IR,     29 s             not read
flat timing
change without forcing        62 s             not read
hand-off                      5 s              not read
============================= ================ ===================

The change's steps ran beside the unit's sign-off. The only uncommitted
change that the record names is ``runs/signoff.csv``, which the sign-off
runs wrote.

Figures
-------

The tile's and the unit's DEFs are those of release 1.2, byte for byte
(md5 0d42927a... and dd227ac7...), and so are their figures.

============================ =============== =============== ===============
figure                       ``lrf_tile``    ``lrf_unit``    after the ECO
============================ =============== =============== ===============
worst setup, SS              +39.2 ps        +29.7 ps        +27.9 ps
worst hold, FF               +7.0 ps         +7.5 ps         +7.9 ps
insertion delay, SS / TT /   146 / 109 /     404 / 315 /     as the unit
FF                           87 ps           266 ps
static drop, VDD / VSS       0.37%           1.18 / 1.15%    1.18%
power at TT, workload        11.006 mW       221.88 mW       221.89 mW
hold buffers                 179             1,341 at the    1,341 at the
                                             top             top
spare groups, spares         15, 270         31, 558 at the  40 used
                                             top
cells placed                 15,221          20,567          20,567
die                          4,751.6 um²     110,316.7 um²   the same
============================ =============== =============== ===============

The unit's power counts each tile at the power of the tile's own run and
the SRAMs at the specification's figures. The own checks gave:

- scan shift through all 6 chains of the tile and all 102 of the unit, with
  the tiles' netlists inside, 271 spare flops among them, on the base unit
  and on the ECO unit,
- four-state outputs, SLVT share (tile 15.7%, top 10.0%, whole unit 15.3%,
  the same after the ECO), tile latency 18 and pass-through latency 8, also
  on the changed RTL,
- no register added or removed between synthesis and the finished netlist
  beyond the spare flops, which are listed apart,
- utilization, outline, pin sides and channels at placement,
- flat timing of the whole unit, both modes: +33.0 ps setup at SS, +5.0 ps
  hold at FF; after the ECO +32.6 ps and +5.0 ps,
- IR shares: 0.37% in the tile and 1.18% at the top, 1.55% of 3%, also
  after the ECO,
- hold buffers: 179 in the tile (0.010 mW) and 1,341 at the top (0.282 mW),
  unchanged by the ECO, whose delay cells are spares,
- spares: every tile cell within 18.55 um of a complete group, every cell
  of the top's west block and spine within 33.21 um; 40 used by the ECO,
- the ECO stage's routing trial on edited copies of the finished tile, with
  kept wiring, its refusals of damaged results and bad edit lists, and its
  hold step's padding and refusal on a written case,
- the change's ECO with forcing off, stopped by the proof.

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

``make release`` then ran the sign-off command with ``--release`` on the same
built layouts at both levels and on the ECO, with the files of commit
146195c, which holds the figures recorded above. Under the release bars
nothing may be open, and each recorded figure is compared with the new run.
The unit and the ECO were judged side by side. The project's own row in
``signoff/pending`` (the unit's setup against 1.1) names no check of the
command.

========================== ========================================== ==========
run                        verdict                                    time
========================== ========================================== ==========
``lrf_tile``               SIGNOFF PASS, 28 passed, 14 of 14 figures  328 s
``lrf_unit``               SIGNOFF PASS, 30 passed, 20 of 20 figures  1,901 s
``lrf_unit-error_causes``  SIGNOFF PASS, 30 passed, 20 of 20 figures  about 1,900 s
========================== ========================================== ==========

The printouts are ``lrf_tile_release.txt``, ``lrf_unit_release.txt`` and
``error_causes_release.txt`` (without its line for the lock check, not
applicable in the change's copy).

Earlier attempts
----------------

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
