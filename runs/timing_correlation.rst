Timing correlation of the f_i accumulate
========================================

Each tile adds the force partial into ``u_force.accumulator`` through a ripple
chain of ``FAx1`` full adders. In release 2.0 the end of that chain in column
0's south tile was the unit's worst setup in the flat timing check, at +5.3 ps
at SS, while the tile's own report at its finished stage read the same path
at +38.1 ps and the tile's sign-off timing at +88.1 ps. We timed the path arc
by arc in the three sessions on release 2.0's layouts (the build of 9d4cccd),
found the cause in the place-and-route timer, and changed the flat check and
the stage reports. The sign-off command is unchanged.

The path
--------

================ =========================================================
startpoint       ``gen_column[0].u_tile_south/u_force.u_rank17.q[22]$_DFF_P_``
endpoint         ``gen_column[0].u_tile_south/u_force.accumulator[63]$_DFFE_PP_``
logic            7 gates, 9 full adders (CI or A to CON), 2 inverters,
                 XNOR2 and AO32 into D
mode, corner     ``func``, SS, late data against the next rising edge
================ =========================================================

The sessions
------------

``make timing-correlation`` runs all three sessions on the build and writes
their path reports to ``build/checks/correlation``. The scripts are in
``runs/timing_correlation``. Each session below was first seen to give the
figure of its own report (38.06, 5.33 and 88.10 ps).

=================== ============================= ============================= =============================
                    tile report, 6_final          flat check, func SS           sign-off timing, func SS
=================== ============================= ============================= =============================
timer               place-and-route, SS and FF    place-and-route, SS only      OpenROAD, SS only
netlist             ``lrf_tile/6_final.odb``      ``6_final.v`` of both         ``signoff/lrf_tile/layout/``
                                                  levels, tile under 16         ``final.odb``
                                                  instances
Liberty             LVT and SLVT, SS NLDM         LVT and SLVT, SS NLDM         RVT, LVT and SLVT, SS NLDM
                                                                                (sequential files differ only
                                                                                in clock gate conditions)
parasitics          ``6_final_ss.spef``           the same file under each      its own extraction,
                                                  tile, and the unit's SPEF     ``parasitics/SS.spef``
unannotated drivers 253                           253 a tile, 4,820 in all      253
derates             0.95 / 1.05, cells and nets   0.95 / 1.05, cells and nets   0.95 / 1.05, cells and nets
coupling            grounded, factor 1            grounded, factor 1            grounded, factor 1
=================== ============================= ============================= =============================

The 253 unannotated drivers of a tile are outputs that drive nothing: 29
carry outputs of adders and 224 outputs of spare cells. The 772 of the top
are of the same kinds. No net of the path is among them, and sign-off's own
count finds every one of the tile's 16,615 loaded nets annotated.

Arc by arc
----------

Slew is at the arc's input and load at its output, from the tile report.
The last column is the tile report and the flat check after the fix.
The flat session reads the same slews and loads to the last digit up to
``_16605_``, and its slews after that are up to 3 ps larger, since its
adders are slower. Sign-off's extraction reads up to 8% less load.

=========== ====== ========= ========= ========= ==== ==== ======== =====
instance    arc    cell      slew (ps) load (fF) tile flat sign-off after
=========== ====== ========= ========= ========= ==== ==== ======== =====
q[22] flop  CLK-QN SDFHx1_L  24.9      5.83      93.1 93.1 92.5     93.1
``_16550_`` A1-Y   AO32x1_SL 68.6      1.73      39.6 39.6 39.4     39.6
``_16551_`` A1-Y   OA33x2_L  23.8      0.57      52.8 52.8 47.3     47.4
``_16552_`` C2-Y   OA332x1_L 19.9      0.59      31.5 31.5 31.5     31.5
``_16556_`` A1-Y   AO21x1_SL 20.5      0.98      23.8 23.8 23.5     23.8
``_16561_`` A-Y    AND3x1_SL 13.6      1.56      18.9 18.9 18.7     18.9
``_16593_`` B-Y    OR5x1_SL  15.9      1.06      40.7 40.7 40.3     40.7
``_16599_`` A1-Y   AO32x1_SL 22.7      1.68      32.4 32.4 32.3     32.4
``_16600_`` CI-CON FAx1_L    23.2      0.64      26.7 26.7 26.6     26.7
``_16602_`` A-Y    INVx1_SL  51.9      1.55      15.1 15.1 15.1     15.1
``_16603_`` CI-CON FAx1_L    25.3      1.84      40.0 40.0 39.9     40.0
``_16605_`` A-CON  FAx1_L    74.3      1.92      37.2 48.9 37.1     37.2
``_16608_`` A-CON  FAx1_SL   65.5      1.81      38.5 46.9 38.4     38.5
``_16610_`` A-CON  FAx1_L    70.7      1.94      36.9 49.0 36.8     36.9
``_16613_`` A-CON  FAx1_SL   65.8      1.91      47.3 47.8 39.2     39.4
``_16615_`` A-CON  FAx1_SL   74.7      1.81      38.7 38.8 27.1     27.1
``_16618_`` A-CON  FAx1_L    65.6      0.66      42.4 42.4 33.7     33.9
``_16620_`` A-Y    INVx1_SL  56.9      1.56      15.5 15.5 15.2     15.3
``_16621_`` CI-CON FAx1_L    26.6      0.94      38.5 38.5 30.5     30.7
``_16624_`` B-Y    XNOR2x2_L 59.5      0.47      46.0 46.0 45.7     45.8
``_16625_`` A2-Y   AO32x1_L  12.1      0.57      38.3 38.3 33.3     33.4
=========== ====== ========= ========= ========= ==== ==== ======== =====

Cells ending in L are LVT and in SL are SLVT, and every cell comes from the SS
file of its flavour in all three sessions. Delays are in ps, with the 5%
late derate.

============================== ===== ===== ========
clock and check (ps)           tile  flat  sign-off
============================== ===== ===== ========
launch clock at q[22]          165.5 441.2 165.0
capture clock at acc[63]       138.0 379.8 137.6
reconvergence credit           19.0  52.9  19.1
launch less capture and credit 8.5   8.5   8.3
uncertainty                    30.0  30.0  30.0
library setup                  20.3  20.3  20.3
data path                      796.1 828.9 746.2
slack                          +38.1 +5.3  +88.1
============================== ===== ===== ========

The top's clock tree puts 275.6 ps in front of the tile, and the credit for
the shared part takes it off again, so the clocks cost the path the same in
all three sessions. The difference is in the data path.

Cause
-----

The place-and-route timer adds a delay at a gate whose inputs it takes to
switch together, and OpenROAD's timer in the sign-off command has no such
term. At ``_16605_`` the Liberty table gives 35.4 ps for A rising to CON
falling in both place-and-route sessions, and the flat session adds 11.1 ps
to it, so (35.4 + 11.1) × 1.05 = 48.9 ps. The tile's own session adds it at
``_16613_``, ``_16615_``, ``_16618_``, ``_16621_``, ``_16551_`` and
``_16625_`` instead, 46.5 ps over the path. The flat session adds it at those
and at ``_16605_``, ``_16608_`` and ``_16610_`` as well, 79.3 ps over the
path. With the term off both sessions read +84.59 ps. The tool notes
(*Tools*, Layout) hold an excerpt of the arc in both sessions.

The term does not follow the circuit. Which gates take it depends on the
name of the tile instance: the 16 tiles are one netlist with one SPEF, and
the old flat check read the same end in each as follows.

============================= ========== ========== ========== ========== ========== ========== ========== ==========
``u_force.accumulator[63]``   column 0   column 1   column 2   column 3   column 4   column 5   column 6   column 7
============================= ========== ========== ========== ========== ========== ========== ========== ==========
north tile, before (ps)       +46.1      +25.8      +38.1      +25.8      +17.6      +25.8      +38.1      +66.4
south tile, before (ps)       +5.3       +46.1      +25.8      +17.6      +17.6      +38.1      +66.4      +46.1
every tile, after (ps)        +84.6      +84.6      +84.6      +84.6      +84.6      +84.6      +84.6      +84.6
============================= ========== ========== ========== ========== ========== ========== ========== ==========

The tile alone and as the one instance of a wrapper (``u_tile``), with the
same netlist, SPEF and constraints, read all 8,214 register ends within
1.3 ps of each other by the tables, the difference being the net of the
clock port. With the term, 38 ends part by 1.5 ps or more, all of them in
``u_force.accumulator`` and ``u_charge.u_rank3``, by up to 17.7 ps worse and
22.2 ps better as an instance. The same wrapper with the instance named
``u_tile_south`` reads ``accumulator[63]`` at +5.3 ps, as the flat check did.

Nor does anything switch together on this path. The carry in of the
adders from ``_16605_`` to ``_16618_`` is one register bit,
``u_rank17.q[35]``, buffered by ``_15573_`` and ``rebuffer88``. It settles
by 361.6 ps in the tile's session, while the carry's late edge reaches A of
``_16605_`` at 581.7 ps and comes later at each adder after it.

The flat session was therefore the wrong one, and the tile's own report was
wrong in part. Sign-off, which reads the Liberty tables alone, is right. The
tile's own timing is not optimistic, since by the tables the tile alone
and the tile under the unit read every end of the tile within 1.3 ps.

Fix
---

The hooks of the place-and-route tool gain ``table_delays``, which turns the
term off. The flat check calls it after linking the unit, and the stage
report calls it for its own reports and turns the term back on after them,
so the repairs keep the term as margin and the layouts do not change. The
placement stage now counts the hooks in its hash, since its report reads
them.

The tile rebuilt from its global placement with the change gave 2.0's
``6_final.def`` (md5 ``11b820a0``) and ``6_final_ss.spef`` byte for byte,
and the unit's placement gave 2.0's ``5_place.def``. The unit's layout was
not rebuilt, so the unit's stage reports still carry the term until its next
build.

Before and after
----------------

=========================================== ========== ==========
f_i accumulate, column 0 south tile, SS     before     after
=========================================== ========== ==========
tile report, ``6_final_setup.txt``          +38.1 ps   +84.6 ps
flat check, ``func_ss.txt.setup``           +5.3 ps    +84.6 ps
sign-off timing, ``timing/func/SS``         +88.1 ps   +88.1 ps
=========================================== ========== ==========

The 3.5 ps left between the flow and sign-off is extraction. Sign-off
extracts the layout itself with its own via resistances, and its loads on
the path are up to 8% lower (5.75 against 5.83 fF at the launching flop, 0.90
against 0.98 fF at ``_16556_``), which shortens the data path by 3.4 ps.

The flat check on 2.0's layouts, ``make LEVEL=lrf_unit check-flat``
(``build/checks/flat/``), before from the release's own run:

============ ============ ============ ============ ============
mode, corner setup before setup after  hold before  hold after
============ ============ ============ ============ ============
func SS      +5.3 ps      +11.6 ps     +23.5 ps     +23.5 ps
func FF      +158.5 ps    +160.7 ps    +5.8 ps      +5.8 ps
shift SS     +4,542.7 ps  +4,542.7 ps  +23.5 ps     +23.5 ps
shift FF     +4,721.9 ps  +4,728.1 ps  +5.8 ps      +5.8 ps
============ ============ ============ ============ ============

The worst flat setup is now the import path from ``imp_valid`` into
``u_front_end.previous_order[4]``, at +11.6 ps. The worst end inside a tile is
``u_kernel.u_second.u_partial.q[18]`` of column 7's south tile at +34.7 ps,
the same path that the tile's own report reads as its worst, also at
+34.7 ps (+34.4 ps before). The hold figures do not move. The check still
fails with every cell made 40% slower (``make LEVEL=lrf_unit
check-flat-faults``: setup −300.9 ps).

Not checked
-----------

- The path at FF and TT, and hold through the adders.
- The tile's Liberty views, which are written in a session of their own with
  the term on. Their arcs were not compared with the tables.
- The unit's own stage reports, which were not rebuilt.
- Why the timer picks the gates that it does. Its rule is not documented
  beyond the command's help.
- The 3.5 ps left against sign-off, net by net beyond the loads above.
- The sign-off command's other groups, which this change does not reach.
