Runs
====

One row for each run that decided something. WNS, TNS and hold are the worst
setup slack, total negative slack and worst hold slack at the stage reached,
at SS and FF. Overflow is the global router's, and DRC counts the router's
markers. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um²)
     - record
   * - first synthesis
     - 9ff1e82
     - both
     - synthesis
     - (estimate)
     - (estimate)
     - 
     - 
     - 
     - 2,268 (tile)
     - first_synthesis.rst
   * - first placement, tile
     - 9ff1e82
     - ``lrf_tile``
     - detailed placement
     - −2.9
     - −2.9
     - +10.3
     - not run
     - not run
     - 2,699
     - placement.rst
   * - first placement, unit
     - 9ff1e82
     - ``lrf_unit``
     - detailed placement
     - −11.6
     - −21.1
     - +1.8
     - not run
     - not run
     - 2,690
     - placement.rst
   * - first sign-off, tile
     - 3e1d867
     - ``lrf_tile``
     - sign-off, failed lvs and drc
     - +43.6
     - 0
     - +7.3
     - 0
     - 0
     - 2,897
     - tile_signoff.rst
   * - grid at 5.4 um, tile
     - 7181b90, grid in a scratch copy
     - ``lrf_tile``
     - power and ir
     - +36.0 (flow)
     - 0
     - +7.3 (flow)
     - 0
     - 0
     - 2,899
     - tile_ir.rst
   * - second sign-off, tile
     - 8e6492c
     - ``lrf_tile``
     - sign-off, open on ir
     - +43.6
     - 0
     - +7.3
     - 0
     - 0
     - 2,897
     - tile_signoff.rst
   * - third sign-off, tile
     - 1e54cd1
     - ``lrf_tile``
     - sign-off, SIGNOFF PASS
     - +43.2
     - 0
     - +7.0
     - 0
     - 0
     - 2,874
     - tile_signoff.rst
   * - layout to GDS, unit
     - da7dbf0
     - ``lrf_unit``
     - views and GDS
     - +6.9 (flow)
     - 0
     - +5.4 (flow)
     - 0
     - 0
     - 3,278
     - unit_layout.rst
   * - first sign-off, unit
     - 7f3ecf5
     - ``lrf_unit``
     - sign-off, stopped on structure, lvs and ir
     - +4.2 (flow)
     - 0
     - +8.6 (flow)
     - 0
     - 0
     - 
     - unit_signoff.rst
   * - second sign-off, unit
     - 70d87d3
     - ``lrf_unit``
     - sign-off, failed drc (V6.S.1-2-3, power via stacks)
     - +13.3
     - 0
     - +7.5
     - 0
     - 23,779
     - 3,383
     - unit_signoff.rst
   * - third sign-off, unit
     - da7dbf0
     - ``lrf_unit``
     - sign-off, SIGNOFF PASS
     - +14.6
     - 0
     - +6.6
     - 0
     - 0
     - 3,278
     - unit_signoff.rst
   * - clean-checkout sign-off, first try
     - 730c4c6
     - both
     - ``make signoff``, stopped on faults of the script (tile PASS, unit failed levels)
     - +14.6 (unit)
     - 0
     - +6.6 (unit)
     - 0
     - 0
     - 3,278 (unit)
     - signoff_run.rst
   * - unit clock tree trials e1 to e9
     - 730c4c6 with one change each
     - ``lrf_unit``
     - global route
     - +14.5 to +22.2 (flow)
     - 0
     - +7.3 to +8.3 (flow)
     - 0
     - not run
     - 
     - clock_tree.rst
   * - clean-checkout sign-off
     - 89ceb0b
     - both
     - ``make signoff``, SIGNOFF PASS at both levels, 11 of 11 steps
     - tile +43.2, unit +37.6
     - 0
     - tile +7.0, unit +6.3
     - 0
     - 0
     - tile 2,874, unit 3,099
     - signoff_run.rst
   * - release run
     - 463f38f, layouts of 89ceb0b
     - both
     - ``make release``, SIGNOFF PASS at both levels, every recorded figure matched
     - tile +43.2, unit +37.6
     - 0
     - tile +7.0, unit +6.3
     - 0
     - 0
     - tile 2,874, unit 3,099
     - signoff_run.rst
   * - tile hold trials t1, tA, tB, tAB, tC, tL
     - 31cab8e, one change each
     - ``lrf_tile``
     - global route
     - +28.1 to +29.9 (flow)
     - 0
     - +8.0 to +9.7 (flow)
     - 0
     - not run
     - 
     - hold_recovery.rst
   * - unit hold trials u0, uA, uB, uAB, uR, uNB, uL, uW
     - 2f5a6ee, one change each, tile of tAB
     - ``lrf_unit``
     - global route
     - +3.6 to +16.1 (flow)
     - 0
     - +5.3 to +8.4 (flow)
     - 0
     - not run
     - 
     - hold_recovery.rst
   * - clean-checkout sign-off of 1.1, first try
     - 6535a99
     - both
     - ``make signoff``, tile PASS, unit FAIL (equiv, rtl, gatesim, power, ir): the scan order moved three buffers that drove logic
     - unit +36.0
     - 0
     - unit +2.5
     - 0
     - 0
     - tile 2,752, unit 2,900
     - signoff_run.rst
   * - unit routed repair margins
     - 28bd044, one change each
     - ``lrf_unit``
     - finished layout
     - +11.0, +35.6 (35 ps routed margin), +23.7 (30 ps at tree and global route) (flow)
     - 0
     - +2.1 to +5.3 (flow)
     - 0
     - 0
     - 
     - hold_recovery.rst
   * - clean-checkout sign-off of 1.1
     - 0b6ac93
     - both
     - ``make signoff``, SIGNOFF PASS at both levels, 13 of 13 steps
     - tile +41.1, unit +40.9
     - 0
     - tile +7.7, unit +3.9
     - 0
     - 0
     - tile 2,752, unit 2,874
     - signoff_run.rst
   * - release run of 1.1
     - bed44a9, layouts of 0b6ac93
     - both
     - ``make release``, SIGNOFF PASS at both levels, every recorded figure matched
     - tile +41.1, unit +40.9
     - 0
     - tile +7.7, unit +3.9
     - 0
     - 0
     - tile 2,752, unit 2,874
     - signoff_run.rst
   * - metal-only ECO trials, short and long
     - ffb7dd8, layout of 0b6ac93
     - ``lrf_tile``
     - ECO route and database of edited copies, six and two nets
     - not run
     - 
     - not run
     - 0
     - 0
     - 2,752 (unchanged)
     - eco_route.rst
   * - tile scan links s0, s1
     - 5540817, efa37ed
     - ``lrf_tile``
     - global route
     - +29.9, +31.8 (flow)
     - 0
     - +8.1, +8.0 (flow)
     - 0
     - not run
     - 2,777, 2,786
     - scan_links.rst
   * - spare groups, first placements
     - bd64dd7 to bb0558a
     - both
     - GDS, flow's timing
     - tile +29.4 to +39.6, unit +20.9 to +45.3 (flow)
     - 0
     - tile +5.2 to +8.7, unit +2.9 to +9.4 (flow)
     - 0
     - not run
     - tile 2,806 to 2,833
     - spares_eco.rst
   * - spares with the new scan order, unit sign-off
     - acd6b33, layout before the port hold times
     - both
     - sign-off, without the record; flat timing
     - tile +39.2; flat hold −1.0 at ``pt_in``
     - 0
     - tile +7.0
     - 0
     - 0
     - tile 2,781
     - spares_eco.rst
   * - unit setup attempts (routed margin 45, margins 20, 1.1's scan walk)
     - 08f0695's flow with one setting changed, not committed
     - ``lrf_unit``
     - GDS, flow's timing
     - +24.7, +18.3, +21.4 against +24.7 kept (flow)
     - 0
     - +8.9, +8.9, +9.0 (flow)
     - 0
     - not run
     - 
     - README (open items)
   * - ``make signoff``, release 1.2
     - 72dc551, clean checkout
     - both
     - sign-off, SIGNOFF PASS at both levels, 18 of 18 steps
     - tile +39.2, unit +29.7
     - 0
     - tile +7.0, unit +7.5
     - 0
     - 0
     - tile 2,781, unit 2,979
     - signoff_run.rst
   * - ECO trials on the release 1.2 layouts
     - 72dc551's layouts, trial files of 72dc551
     - tile, unit, tile seen from the unit
     - sign-off of each trial: PASS, PASS, OPEN (frozen, with nothing to
       judge); the last PASS, 28 passed, without the frozen table, run on
       the rebuilt layouts during release 1.3
     - +39.2, +28.5, +29.7
     - 0
     - +6.9, +7.5, +7.5
     - 0
     - 0
     - 
     - spares_eco.rst
   * - ``make release``, release 1.2
     - 72dc551's layouts, files of 92411f1
     - both
     - ``make release``, SIGNOFF PASS at both levels, every recorded figure matched
     - tile +39.2, unit +29.7
     - 0
     - tile +7.0, unit +7.5
     - 0
     - 0
     - tile 2,781, unit 2,979
     - signoff_run.rst
   * - metal-only ECO of the error causes (release 1.3), kept wiring
     - a85352c, 1.2 layouts
     - ``lrf_unit``
     - ECO stage; sign-off frozen and slack only, both PASS
     - +27.5 (sign-off), +24.3 (flow)
     - 0
     - +6.9 (sign-off), +8.8 (flow)
     - 0
     - 0
     - unchanged
     - eco_hold.rst
   * - metal-only ECO of release 1.3's error causes, reach 80 um, unit's
       forcing; the same without forcing
     - release 1.2's layouts, files of beeda1d
     - ``lrf_unit``
     - ECO finished, both rounds proven equal, 38 spares; without forcing
       stopped at the proof
     - +24.2 (flow)
     - 0
     - +8.9 (flow)
     - 0
     - 0
     - 
     - eco_equivalence.rst
   * - ``make signoff``, first run of release 1.3
     - ae645e1
     - both, and the ECO
     - all three SIGNOFF PASS; flat timing of the ECO unit failed hold
       (−1.1 ps at a new register), 24 of 25 steps
     - tile +39.2, unit +29.7, ECO +27.8
     - 0
     - tile +7.0, unit +7.5, ECO +4.7
     - 0
     - 0
     - tile 2,781, unit 2,979
     - error_causes.rst
   * - ``make signoff``, release 1.3
     - 1d3efde
     - both, and the ECO
     - SIGNOFF PASS for ``lrf_tile``, ``lrf_unit`` and
       ``lrf_unit-error_causes``, 25 of 25 steps
     - tile +39.2, unit +29.7, ECO +27.9
     - 0
     - tile +7.0, unit +7.5, ECO +7.9
     - 0
     - 0
     - tile 2,781, unit 2,979
     - signoff_run.rst, error_causes.rst
   * - release 1.3's layouts timed at 893 ps
     - 1d3efde's layouts, constraints of 741c9cd
     - both
     - timing only (``flow/retime.tcl``)
     - tile −15.6, unit −25.3 (flow)
     - tile −197.0, unit −462.5
     - tile +7.1, unit +8.9 (flow)
     - 
     - 
     - tile 2,781, unit 2,979 (1.3's)
     - closure_893.rst
   * - first flow at 893 ps
     - 33cc350
     - both
     - tile GDS; unit stopped at the tree (tiles 11.5 ps ahead of the
       top), then GDS with the balance at 15 ps
     - tile +35.3, unit +8.7 (flow)
     - 0
     - tile +6.7, unit +9.0 (flow)
     - 0
     - 0
     - 
     - closure_893.rst
   * - tile and unit sign-off at 893 ps, import registers clocked late
     - 741c9cd
     - both
     - sign-off: tile all but record, unit all but levels and record
       (runs without ``--record``); flat hold −6.6 ps at the ports
     - tile +39.1, unit +19.4
     - 0
     - tile +6.8, unit +7.1
     - 0
     - 0
     - tile 2,791, unit 2,981
     - closure_893.rst
   * - port hold for flat timing, new spares, clock buffer padding
     - 38e173c
     - unit
     - GDS; with the new spares global route kept 1 track of overflow
       until the clock buffers were padded
     - +14.8 (flow)
     - 0
     - +9.0 (flow); flat +5.8
     - 1, then 0
     - 0
     - 
     - closure_893.rst
   * - ``make signoff``, first run of release 2.0
     - ea88a23, clean checkout
     - both
     - SIGNOFF PASS at both levels; 20 of 22 steps, the scan reset check
       passed a tile fault and the ECO hold case lost its register end
     - tile +41.0, unit +17.4
     - 0
     - tile +5.8, unit +7.8
     - 0
     - 0
     - tile 2,782, unit 2,964
     - signoff_run.rst
   * - ``make signoff``, release 2.0
     - 9d4cccd, clean checkout
     - both
     - sign-off, SIGNOFF PASS at both levels, 22 of 22 steps; DEFs equal
       to those of ea88a23
     - tile +41.0, unit +17.4
     - 0
     - tile +5.8, unit +7.8
     - 0
     - 0
     - tile 2,782, unit 2,964
     - signoff_run.rst
   * - ECO trials on the release 2.0 layouts
     - 9d4cccd's layouts, trial files of f45cc50
     - tile, tile seen from the unit, unit
     - tile with kept wiring stopped on one router marker; routed whole,
       SIGNOFF PASS 27 and 28; unit with kept wiring SIGNOFF PASS 29
     - +41.0, +17.4, +17.4
     - 0
     - +5.8, +7.8, +7.8
     - 0
     - 1 (kept wiring), then 0
     - 
     - spares_eco.rst
   * - timing correlation of the f_i accumulate
     - 9d4cccd's layouts, 0cfbdd9
     - tile, unit flat
     - tile report and flat check by the Liberty tables, the path at
       +84.6 ps in both and +88.1 ps at sign-off, the tile rebuilt from
       global placement to the same DEF
     - tile +34.7, flat +11.6
     - 0
     - tile +5.8, flat +5.8
     - 
     - 
     - 
     - timing_correlation.rst
   * - area study of register cuts in the tile
     - 4a0b865, variants as patches in ``area_study``
     - ``lrf_tile``
     - synthesis and the tile's benches, each variant alone and combined;
       251 registers fewer and 88 um² less combined, timing only estimated
     - (estimate)
     - (estimate)
     - 
     - 
     - 
     - 2,296 before, 2,208 combined
     - area_study.rst
   * - ECO tile trial with kept wiring, join pins and trim mended
     - 9d4cccd's layouts with 0e86b83's files; a build of 5b8e770's files
     - tile, tile seen from the unit
     - 2.0's layouts SIGNOFF PASS 28 and 29; newer tile all groups but
       ``record`` (figures recorded for 2.0)
     - +41.0 (2.0), +41.2 (newer)
     - 0
     - +5.8 (2.0), +4.1 (newer)
     - 0
     - 0 (1 on 2.0 before the mend)
     - 
     - spares_eco.rst
   * - tile with delay rings, power run
     - 3efb070
     - ``lrf_tile``
     - finished layout, sign-off power at TT: 10.49 mW against 11.70 mW
     - +30.3 (flow)
     - 0
     - +6.6 (flow)
     - 0
     - 0
     - 
     - power_recovery.rst
   * - tile with rings and the smaller clock tree
     - 4a0b865
     - ``lrf_tile``
     - sign-off, every check passed but the record of 2.0's figures;
       9.81 mW
     - +41.2
     - 0
     - +3.8
     - 0
     - 0
     - 2,764
     - power_recovery.rst
   * - unit on the ring tile
     - 4a0b865
     - ``lrf_unit``
     - sign-off, every check passed but the record and the tile's run;
       204.61 mW, 12.121 pJ; import endpoints +14.6 ps in the flow
     - +13.8
     - 0
     - +8.3
     - 0
     - 0
     - 2,918
     - power_recovery.rst
   * - unit with a setup floor on hold repair
     - ead5082
     - ``lrf_unit``
     - finished layout; import endpoints +26.7 ps, flat +17.4 / +7.1 ps
     - +26.7 (flow)
     - 0
     - +9.0 (flow)
     - 0
     - 0
     - 
     - power_recovery.rst
   * - unit with SRAM clock gates, ring tile
     - 1db4a73
     - ``lrf_unit``
     - global route, stopped under the slack floor (atom_count); a 40 ps
       floor read −37.3 ps and import hold for data 10 ps early −27.0 ps
     - −39.1
     - −628.5
     - +5.3
     - 0
     - 
     - 
     - power_recovery.rst
   * - sign-off from a clean checkout, release 2.1
     - e10203d
     - both
     - ``make signoff``: SIGNOFF PASS 27 and 29, own checks 26 of 26;
       ``make release`` PASS 28 and 30 on the same layouts
     - tile +41.2, unit +27.0
     - 0
     - tile +3.8, unit +8.1
     - 0
     - 0
     - 2,764 (tile), 2,906 (top)
     - signoff_run.rst
   * - glitch power of 3.0's merges against 2.1, tile
     - 0fcf35d (3.0 first layout), e10203d (2.1)
     - ``lrf_tile``
     - routed tiles simulated with and without SDF at TT, 11.015 against
       11.696 mW with delays. Squares, Horner products and readout taken,
       force product not taken (+0.033 mW)
     - 
     - 
     - 
     - 
     - 
     - 
     - glitch_power.rst
   * - first layouts of release 3.0, every cut
     - 0fcf35d, 0d8a3cf
     - both
     - finished layouts; a column pitch rounded a step too far (61.344 um)
       and one track of overflow over column 1's clock pin, both mended;
       import +30.8 ps in the flow
     - tile +32.7, unit +30.8 (flow)
     - 0
     - tile +5.7, unit +8.8 (flow)
     - 0
     - 0
     - 2,711 (tile, flow)
     - area_recovery.rst
   * - tile and unit with the force rank kept
     - 805b693
     - both
     - finished layouts; import +9.3 ps in the flow, from delay cells of the
       routed repair's hold repair
     - tile +35.1, unit +9.3 (flow)
     - 0
     - tile +7.3, unit +8.9 (flow)
     - 0
     - 0
     - 2,726 (tile, flow)
     - area_recovery.rst
   * - routed repair with the setup floor
     - 1c38c37
     - ``lrf_unit``
     - finished layout; import +18.3 ps in the flow
     - +18.3 (flow)
     - 0
     - +8.9 (flow)
     - 0
     - 0
     - 
     - area_recovery.rst
   * - sign-off from a clean checkout, release 3.0
     - dfdab6b
     - both
     - ``make signoff``: SIGNOFF PASS 27 and 29, own checks 26 of 26
     - tile +42.3, unit +17.5
     - 0
     - tile +6.7, unit +5.6
     - 0
     - 0
     - 2,701 (tile), 2,967 (top)
     - signoff_run.rst
   * - glitch power of the release's tile against 2.1
     - dfdab6b's clean run, e10203d
     - ``lrf_tile``
     - 11.073 against 11.696 mW with delays; every kept merge draws less
     - 
     - 
     - 
     - 
     - 
     - 
     - glitch_power.rst
   * - release run, release 3.0
     - dfdab6b's clean run
     - both
     - ``make release``: SIGNOFF PASS 28 (14 of 14 figures) and 30 (21 of
       21 figures)
     - tile +42.3, unit +17.5
     - 0
     - tile +6.7, unit +5.6
     - 0
     - 0
     - 2,701 (tile), 2,967 (top)
     - signoff_run.rst
   * - ECO trials on 3.0's layouts
     - dfdab6b's clean run
     - both
     - tile trial SIGNOFF PASS 27, seen from the unit PASS 28; unit trial
       stopped at the proof, undecided, and three more proofs by hand
       undecided
     - tile +42.3
     - 0
     - tile +6.7
     - 0
     - 0
     - 
     - spares_eco.rst
   * - unit with SRAM clock gates, the measured patch
     - c27c9b4
     - ``lrf_unit``
     - finished layout; import +28.0 ps, position banks 10.7 and 11.6 ps
       ahead of the flops at FF at the clock tree stage, under the 15 ps
       asked for
     - +28.0 (flow)
     - 0
     - +8.9 (flow)
     - 0
     - 0
     - 
     - sram_gating.rst
   * - import repair, about twenty runs of the unit with gates
     - c27c9b4 with flow changes
     - ``lrf_unit``
     - finished layouts; import +13.8 to +26.1 ps; kept nets, late port
       padding, sized import clock buffers and the branch repair
     - +13.8 to +26.1 (flow)
     - 0
     - 
     - 0
     - 0
     - 
     - sram_gating.rst
   * - sign-off from a clean checkout, first try at 3.1
     - 1aee52b
     - both
     - ``make signoff``: SIGNOFF PASS 27 and 29, own checks 25 of 26 (a
       hold buffer 45.52 um from its spare group)
     - tile +42.3, unit +25.4
     - 0
     - tile +6.7, unit +8.4
     - 0
     - 0
     - 
     - sram_gating.rst
   * - unit ECO trial's proof, cause
     - dfdab6b's clean run
     - ``lrf_unit``
     - the reused match ``_09131_ = _09610_`` differs in 208 of 524,288
       states; with it built from spares the proof passes in 50 s
     - 
     - 
     - 
     - 
     - 
     - 
     - spares_eco.rst
   * - sign-off from a clean checkout, release 3.1
     - 7db08ba
     - both
     - ``make signoff``: SIGNOFF PASS 27 and 29, own checks 26 of 26;
       11.400 pJ a pair interaction
     - tile +42.3, unit +26.9
     - 0
     - tile +6.7, unit +8.2
     - 0
     - 0
     - 2,701 (tile), 2,965 (top)
     - signoff_run.rst
   * - release run, release 3.1
     - 7db08ba's clean run
     - both
     - ``make release``: SIGNOFF PASS 28 (14 of 14 figures) and 30 (21 of
       21 figures)
     - tile +42.3, unit +26.9
     - 0
     - tile +6.7, unit +8.2
     - 0
     - 0
     - 2,701 (tile), 2,965 (top)
     - signoff_run.rst
   * - ECO trials on 3.1's layouts
     - 7db08ba's clean run
     - both
     - tile trial SIGNOFF PASS 27, seen from the unit PASS 28; unit trial
       proven in 18 s, SIGNOFF PASS 29
     - tile +42.3, unit +27.0
     - 0
     - tile +6.7, unit +8.2
     - 0
     - 0
     - 
     - spares_eco.rst
