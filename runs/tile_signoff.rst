Tile from placement to sign-off
===============================

The pair tile was taken from its placed database through the clock tree,
global and detailed routing, fill, GDS and views (``make views gds``), then
signed off in full. The layout was built at commit 3e1d867 and again at
8e6492c, and came out the same DEF byte for byte. The flow's figures below
are from its stage reports, the rest from ``build/signoff/lrf_tile``.

================ ============ =========== ======== ======= ========
stage            setup at SS  hold at FF  cells    SLVT    area um²
================ ============ =========== ======== ======= ========
placement        −2.9 ps      +10.3 ps    14,454   12.6%   2,699
clock tree       +30.4 ps     +8.0 ps     16,109   14.7%   2,874
global route     +32.0 ps     +8.0 ps     16,414   14.4%   2,897
finished         +35.9 ps     +7.5 ps     16,414   14.4%   2,897
================ ============ =========== ======== ======= ========

The finished row is timed on the extracted SPEF. Global routing used 20% of
the tracks on M2 to M6 with no overflow, and the router left no marker. Each
stage takes 6 to 16 s on 5 threads and under 650 MB.

Clock tree and hold
-------------------

The tree has 232 buffers under the 83 clock gates, with a skew bound of
30 ps. At SS its registers sit 130.6 to 169.6 ps from the clock port, and the
gated branches account for most of that spread.

The scan links decided the hold repair. A link runs straight from QN to SI,
so it has only the 29 ps of clock-to-output at FF against 7 ps of hold, 8 ps
of uncertainty and the skew between neighbouring flops. After the tree 1,805
SI pins had under 10 ps of hold slack. The 8 ps margin took 1,303 hold
buffers at the tree (+3.5% area) and 305 more at global route (+0.8%). A
15 ps margin took 2,733 at the tree (+8.1%).

First sign-off
--------------

The first full run failed lvs and drc on the GDS alone:

::

  fail gds/wires: 314035 wires, vias or pins of the database are missing from the GDS
  fail gds/cells: 78444 cells differ between the GDS and the database

``build/`` is a link into the cache. The merge counted the LEF paths from the
linked folder, one level short of the real one, so KLayout found no LEF,
made empty stand-ins for every cell and dropped the vias, with warnings only
(``Macro not found in LEF file``). The same merge in a scratch folder without
a link had passed both decks. The merge now counts from the DEF's real
folder and checks every LEF first (8e6492c). It also writes no time stamps,
so two merges of one layout give the same file.

=================== ======================== ===============
item                3e1d867                  8e6492c
=================== ======================== ===============
lvs gds/wires       314,035 missing          0
lvs gds/cells       78,444 differ            0
drc rules judged    36 failed                0 failed
verdict             FAIL (drc, lvs)          OPEN (ir)
=================== ======================== ===============

Second sign-off
---------------

The run took 20.6 minutes with ``-j 4``, at 2.9 GB for its largest process.
It passed 26 checks and left ir open (see *Tile IR drop and the grid pitch*).

================ ========== ========== ==========
mode, corner     SS         TT         FF
================ ========== ========== ==========
func setup       +43.6 ps   +161.0 ps  +193.9 ps
func hold        +9.4 ps    +10.3 ps   +7.3 ps
shift setup      +4,847 ps  +4,887 ps  +4,907 ps
shift hold       +9.4 ps    +10.3 ps   +7.3 ps
mean clock       148.0 ps   110.0 ps   88.6 ps
================ ========== ========== ==========

Sign-off reads the setup 7.7 ps better than the flow and the hold 0.2 ps
worse. Its figures are:

- port registers within 5.5 ps of the mean clock arrival, against 47 ps,
- clock slew at TT 26.0 ps, against 60 ps,
- worst data slew 164 ps against 320 ps, worst load 5.2 fF against 23 fF,
- no router marker, no deck marker in the judged rules, LVS clean on
  18,030 nets and 508 ports,
- cell area 2,872 um² without taps and fillers, 65.0% of the core,
  11.17 mW in the tile's workload.

Not checked
-----------

- The deck ran on 36 of the die's 48 windows of 10 um. A second run with
  ``--only drc --seed 2`` drew 36 again and passed too (13,374 markers in
  the stock rules, against 13,140), but neither run names its windows, so
  some may have been missed by both.
- Equivalence and the RTL check compare only with ``scan_en`` at 0, and 348
  of 12,528 compare points of the RTL check rest on random simulation.
- Timing is that of the tile alone. The hold margin assumes that flat
  timing at the top reads hold inside the tile at most 6 ps worse.

Third run: signed off
---------------------

With the grid at 5.4 um (``runs/tile_ir.rst``) and the stale pending rows
removed, the whole run at commit 1e54cd1 gave ``SIGNOFF PASS lrf_tile: 26
passed``. Worst setup slack is +43.2 ps and worst hold slack +7.0 ps, the
tile draws 11.19 mW, and the cell area is 2,874 um². The IR check passed
within the tile's 1.0% share. The figures stand in ``runs/signoff.csv`` and
an excerpt of the printout in ``runs/lrf_tile_signoff.txt``.

::

  PASS  ir           2 of 2 items passed, 969 s
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS lrf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
