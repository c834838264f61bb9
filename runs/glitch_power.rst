Glitch power of release 3.0's merged stages
===========================================

Release 3.0 takes the register rank between the partial-product rows and
the final adder out of eight multiplies of the tile: the three squares of
stage 3, the two Horner products and the three force products k·d of
stage 15. Its 15-rank readout chain becomes one flag. The sign-off power
run reads activity from a simulation without cell delays, so it charges
each net only for the transitions of its settled values. Once a product is
formed whole in one stage, the glitches of its array run on into its final
adder, and that power is not in the sign-off figure.

We simulated the power workload on the routed tiles of both releases with
their delays and without, read both activities into the power analysis at
TT and compared each merged stage. A merge is taken only where the 3.0
stage, registers and logic, draws less with delays than 2.1's same stage.

Tiles and runs
--------------

============ ============================================ =================
tile         layout                                       cells, registers
============ ============================================ =================
2.1          routed tile of e10203d's clean run           15,080, 4,133
3.0          first routed tile of 0fcf35d                 15,148, 3,882
============ ============================================ =================

Both tiles were run by one command, in about three minutes on four threads:

::

    make LEVEL=lrf_tile THREADS=4 check-glitch-power \
      GLITCH_BUILD=<3.0 tile folder> GLITCH_LABEL=3.0 \
      GLITCH_BASE=<2.1 tile folder> GLITCH_BASE_LABEL=2.1

For each tile the check does the following:

- The router's timer writes the SDF from ``6_final.v`` and
  ``6_final_tt.spef`` with the TT Liberty of both flavours, the func SDC
  without its derates, the propagated clock and the Liberty tables alone.
  The SDF holds minimum, typical and maximum values.
- The bench ``tb/lrf_tile_tb.sv`` runs the test that the limits file names
  for the power run (``tile_workload``) at the func period of 893 ps,
  2,914 cycles or 2,602.4 ns, the window of the sign-off power run. The
  simulator runs the routed netlist on the kit's timed cell models, once
  with the SDF's typical values and once without delays. Both runs must
  pass the bench's own checks.
- The timed run must apply every entry of the SDF. On 2.1 that was all
  15,055 cells, 341,281 IOPATH and 50,616 INTERCONNECT entries, and on 3.0
  all 15,123, 304,408 and 49,863.
- Each run writes SAIF of the tile's nets. The check gives every pin the
  record of its net and reads the result into the power analysis at TT
  with the TT SPEF, which must take every pin that it was given (67,099 on
  2.1, 66,290 on 3.0).
- The timed simulation took 83 s on 2.1 and 77 s on 3.0, the untimed one
  2 s, and a tile's whole check 92 and 86 s. Both tiles with the decisions
  took 179 s.

The timed runs were also made once with the timing checks on. Neither tile
had a setup or hold violation at TT, and the toggle counts were the same.

Stages
------

Registers and clock gates take the rank of their bank, as in the power
breakdown (rank n holds the registers loaded at the end of stage n - 1),
and 3.0's readout flag ``filled`` goes with the control registers. Every
other cell takes its group from its fanout cone. Each cell passes the
shares of the groups it reaches on to its drivers, and a cell takes the
group that receives the largest share. Cells that feed only ports take the
group of their drivers, and the clock tree is traced from ``clk``. On 2.1,
481 logic cells (0.34 mW) feed several groups, and on 3.0, 527 (0.40 mW).

A merged stage is compared with the banks that share its work in both
releases, because the merge moves logic from one rank's cone to the
next one's:

================ =============================== =================================
merge            banks                           work moved
================ =============================== =================================
squares          ``u_distance.u_rank4`` to 6     the final adders of the squares
                                                 and the sum of squares, each one
                                                 stage earlier
Horner products  ``u_partial``, ``u_addend`` of  the product's final adder and
                 ``u_first`` and of ``u_second`` rounding into the partial stage
force product    ``u_force.u_rank16``, 17        the final adder and rounding into
                                                 stage 15
readout          ``readout[17:2]``, ``filled``   a 16-bit chain to one flag
================ =============================== =================================

Power by stage
--------------

Timed is the run with delays, untimed the run without, and glitch their
difference. Registers include the clock gates. The full tables, with
register and logic power apart, are ``glitch_power/lrf_tile_2.1.txt`` and
``glitch_power/lrf_tile_3.0.txt``.

================= ======= ====== ====== ======= ====== ======
mW                2.1                   3.0
----------------- --------------------- ---------------------
group             untimed timed  glitch untimed timed  glitch
================= ======= ====== ====== ======= ====== ======
rank 1            0.447   0.447  0.000  0.444   0.444  0.000
rank 2            0.574   0.735  0.161  0.571   0.731  0.160
rank 3            0.212   0.217  0.006  0.210   0.218  0.008
rank 4            1.155   1.391  0.236  1.070   1.291  0.221
rank 5            0.256   0.281  0.025  0.125   0.143  0.018
rank 6            0.132   0.151  0.020  0.074   0.074  0.000
rank 7            0.165   0.190  0.025  0.173   0.195  0.023
rank 8            0.495   0.717  0.222  0.401   0.580  0.179
rank 9            0.184   0.191  0.007  0.167   0.169  0.003
rank 10           0.122   0.140  0.018  0.126   0.143  0.017
rank 11           0.432   0.597  0.164  0.350   0.472  0.122
rank 12           0.142   0.160  0.017  0.131   0.141  0.010
rank 13           0.152   0.192  0.040  0.149   0.191  0.043
rank 14           0.415   0.517  0.102  0.421   0.547  0.126
rank 15           0.338   0.444  0.107  0.330   0.429  0.099
rank 16           1.297   1.780  0.483  1.385   1.978  0.593
rank 17           0.248   0.304  0.055  0.139   0.139  0.000
rank 18           0.602   0.703  0.101  0.602   0.704  0.102
coefficient table 0.787   0.787  0.000  0.776   0.776  0.000
pass-through      0.641   0.641  0.000  0.637   0.637  0.000
control           0.120   0.121  0.000  0.101   0.101  0.000
clock tree        0.972   0.972  0.000  0.892   0.892  0.000
spare cells       0.019   0.019  0.000  0.019   0.019  0.000
tile              9.905   11.696 1.791  9.292   11.015 1.723
================= ======= ====== ====== ======= ====== ======

The untimed 2.1 tile reads 9.905 mW against 9.808 mW in its sign-off run,
and its ranks agree with that run's breakdown within 0.02 mW. Glitches add
15.3% to 2.1's tile and 15.6% to 3.0's. They sit in the multiplies and
adders (ranks 2, 4, 8, 11 and 13 to 16). They are near zero where a rank's
inputs come from ports or registers through buffers alone: rank 1, 3.0's
carry ranks 6 and 17, the coefficient table and the pass-through.

Decisions
---------

From ``glitch_power/decisions.txt``, timed power of each merged stage:

===================== ====== ====== ====== =========== ========== =========
merge                 2.1    3.0    change registers   glitch     decision
                      mW     mW     mW     saved (mW)  added (mW)
===================== ====== ====== ====== =========== ========== =========
squares               1.375  1.069  -0.306 0.237       -0.030     taken
Horner first product  0.788  0.633  -0.156 0.055       -0.038     taken
Horner second product 0.743  0.600  -0.144 0.055       -0.041     taken
force product         2.084  2.117  +0.033 0.208       +0.080     not taken
readout               0.023  0.001  -0.022 0.022       0.000      taken
===================== ====== ====== ====== =========== ========== =========

The squares and both Horner products draw less with delays than before,
and with less glitch power than 2.1's. Each whole product (16 by 16 bits
a square, 18 by 19 bits a Horner step) replaced partial products of wider
operands and the adder that summed them, three partials a square and two a
Horner step.

The force product is the merge that the rule refuses. Its registers save
0.208 mW, and without delays the stage draws 0.021 mW less (1.524 mW
against 1.545 mW), so the sign-off run would take it. With delays its logic
draws 0.241 mW more than 2.1's: 0.161 mW of it is the larger 18 by 16
bit arrays that synthesis made (2,647 cells in the merged group against
2,335), and 0.080 mW is the glitch of those arrays running into the final
adder and the rounding. The stage then draws 2.117 mW against 2.084 mW.
The whole 3.0 tile still draws 0.681 mW less than 2.1's with delays
(11.015 against 11.696 mW). By these figures, keeping 2.1's force
partial-product rank in 3.0 would save about another 0.033 mW a tile. That
variant was not built.

The decisions hold with the SDF's minimum and maximum values in place of
the typical ones (runs outside the check, both tiles at each):

============= =============== ================ =================
merge         change at min   change at typ    change at max
============= =============== ================ =================
squares       -0.303          -0.306           -0.303
Horner first  -0.155          -0.156           -0.159
Horner second -0.149          -0.144           -0.143
force         +0.032          +0.033           +0.046
readout       -0.022          -0.022           -0.022
============= =============== ================ =================

Outcome
-------

Release 3.0 takes the squares, both Horner products and the readout flag,
and keeps 2.1's force partial-product rank (``u_force.u_rank16`` of 132
bits and stage 16's final adder), by the rule above. The tile then has
3,947 registers against 3,869 with every merge, and 2,514.2 um² of cells at
scan size, which the frozen core holds at 58.3%. The comparison of the
release's own routed tile with 2.1's is under *Release layout* below.

Release layout
--------------

The same command on the routed tile of the clean run of release 3.0
(``make signoff`` on a clean checkout of dfdab6b, *Sign-off from a clean
checkout*), against 2.1's tile again, gave the tables
``glitch_power/lrf_tile_3.0_release.txt`` and
``glitch_power/decisions_release.txt``. 2.1's table gave the same power
figures as before, and only its run times differ.

===================== ====== ====== ====== =========== ========== =========
merge                 2.1    3.0    change registers   glitch     decision
                      mW     mW     mW     saved (mW)  added (mW)
===================== ====== ====== ====== =========== ========== =========
squares               1.375  1.119  -0.256 0.229       -0.016     taken
Horner first product  0.788  0.639  -0.149 0.056       -0.045     taken
Horner second product 0.743  0.648  -0.095 0.053       -0.016     taken
force product         2.084  2.091  +0.007 0.004       -0.003     not merged
readout               0.023  0.001  -0.022 0.022       0.000      taken
===================== ====== ====== ====== =========== ========== =========

Each merge that the release takes draws less with delays than 2.1's stage.
The force product is built as in 2.1, and its +0.007 mW is the difference
between the two layouts (the check prints "not taken" for any rise). The
release's tile draws 11.073 mW with delays against 2.1's 11.696 mW, and
9.383 mW without, of which 1.690 mW (15.3%) is glitch.

Bad inputs
----------

``make check-glitch-power-faults`` makes its bad inputs from the last good
run of a tile with ``tests/cases/glitch/faults.py``, and each must fail with
the message that ``tests/cases/glitch/faults.txt`` gives. On 3.0's tile:

================ ================================================================
input            failure
================ ================================================================
missing_sdf      no SDF
unannotated_sdf  the timed run's SDF annotation is short: cells 14754 of 15123
                 applied, iopath 304029 of 304408 applied, missing 369. The
                 bench passed, so only the annotation count caught it.
silent_stage     no activity in the timed run for 110 cells of rank 17 and cells
                 of eight other groups that share its nets
empty_stage      no cells in rank 17, for a netlist whose rank 17 carries rank
                 16's names
garbled_report   power report line 11: unparsed line
================ ================================================================

Not checked
-----------

- The decisions were made on 3.0's first layout, with every merge in. The
  force product's margin there was 0.033 mW, under 2% of the stage, and
  it was not built again with another layout. The kept merges were run
  again on the release's layout (above).
- Only one workload was run, with the bench's one data seed, from an
  unknown start state in both runs. Pair slots fill every cycle of it, so
  the figures are those of a fully loaded tile.
- The power analysis counts every toggle of a net as a full transition at
  each of its pins. A glitch that a wire or a gate input would swallow, or
  one that never reaches the full swing, is counted in full, so the glitch
  figures are an upper bound of the simulator's delay model.
- The SDF leaves out the full adders' arcs from CON to SN (9,373 on 2.1,
  8,540 on 3.0), which the kit's cell models have no path for, since their
  SN is formed from the inputs. The rise of each clock gate's falling-only
  arc is empty (166 entries a tile).
- The stage of a logic cell comes from its largest share of fanout. About
  5% of the logic feeds several groups, so a merge's border moves with that
  rule. A wider window agrees with the force product's decision. Ranks 15
  to 18 together draw 3.231 mW on 2.1 and 3.250 mW on 3.0 with delays.
- The SDF comes from the router's timer with the Liberty tables alone, not
  from the sign-off command's timer, and the two were not compared on it.
- The check runs the tile alone, with the bench driving its ports. The
  glitches that the j bus and the pass-through bring in from the unit's
  spine, and any at the unit's own logic, are not counted.
- The check is not in ``make signoff`` or CI, since it needs two routed
  tiles, and it was not run at SS or FF.
