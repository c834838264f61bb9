Tile register cuts and an outline at 58%
========================================

The tile of 4a0b865 synthesizes at 893 ps to 13,467 cells and 4,120
registers, 2,295.8 um² of cells of which 1,202.0 um² are flops and 21.8 um²
the 83 clock gates. The floorplan counts every flop at the size of its scan
twin (SDFHx1, 0.3645 um²), which gives 2,595.5 um². That is 58.3% of the
frozen core of 57.294 x 77.760 um (4,455.2 um²), and at 58% this netlist
would want 4,475 um².

We looked for registers that the tile could do without, in three classes:
fields carried past their last reader, partial-product rows registered
between ranks, and synchronous resets that the reset valid bits already
cover. Each candidate was made alone as a scratch variant of the RTL of
4a0b865 as the patches in ``runs/area_study``, run through the tile's design and bench
checks of sign-off, and synthesized with the project's synthesis
(``make LEVEL=lrf_tile THREADS=2 synth``). None of it is merged.

Candidates
----------

Every slot, atom and stage bank was traced to its readers. The slot
register is read whole across the three slot kinds, and the atom record is
read whole in stage 1, so neither holds a dead field. The bits that can go
are listed below.

================ ===== ================================== ===================================
variant          class register (file)                      why it can go
================ ===== ================================== ===================================
charge_sticky    1     ``u_charge.u_rank2``, 22 to 21       bit 11 of qi·qj reaches the
                       (``lrf_tile_charge.sv``)             rounding only through an OR with
                                                            the sticky bit
cutoff_bits      1     ``u_table.u_cutoff``, 32 to 30       the top clamps the cutoff to
                       (``lrf_tile_coeff_table.sv``)        32,767², below 2\ :sup:`30`, so
                                                            bits 31 and 30 are always zero
cutoff_r2        1     the above, and ``u_rank6`` of        with the cutoff below
                       ``u_distance``, 32 to 31             2\ :sup:`30`, r2 bits 31 and 30
                       (``lrf_tile_distance.sv``)           matter to the compare only as
                                                            their OR
readout_flag     1     ``readout[17:2]``, 16 to 1           ranks 2 to 16 carry the issue's
                       (``lrf_tile.sv``)                    ``atom_valid`` to rank 17 unread.
                                                            A flag set by the first clear
                                                            after reset gives the same
                                                            readout, because only a live pair
                                                            adds to a cleared accumulator
square_sum       2     ``u_rank5`` of ``u_distance``,       stage 4 sums all nine square rows,
                       87 to 32                             so rank 5 holds r2 and rank 6
                                                            carries it
square_rank      2     ``u_rank4`` 132 to 87 and            stage 3 forms each square whole,
                       ``u_rank5`` 87 to 32 of              stage 4 sums them, rank 6 carries
                       ``u_distance``                       r2
horner_whole     2     ``u_partial`` of both Horner         t·s is formed whole in the step's
                       steps, 46 to 19 each                 first stage, and only its quotient
                       (``lrf_tile_horner.sv``)             and round-up bit are registered
force_k          2     ``u_rank14`` of ``u_force``,         qq·g is formed and rounded in
                       45 to 18 (``lrf_tile_force.sv``)     stage 13, rank 15 carries k
force_f          2     ``u_rank16`` of ``u_force``,         k·d is formed and rounded per axis
                       132 to 54                            in stage 15, rank 17 carries f
force_whole      2     both of the above                    as above
chain_reset      3     reset of ``live[16:2]``,             their sources ``slot_pair``,
                       ``clear[17:2]`` and                  ``slot_load`` and ``atom_valid``
                       ``readout[16:2]``, 46 registers      are reset, and the reset lasts at
                       (``lrf_tile.sv``)                    least 16 cycles, so the chain has
                                                            shifted in zeros before it ends
ring_reset       3     the ``!rst_n`` term of the 20        an entry reaches the last rank only
                       entry gate enables of both rings     under ``read``, which is reset, and
                       (``lrf_tile_delay_ring.sv``)         only for the pair that wrote it
================ ===== ================================== ===================================

``live[17]`` and ``readout[17]`` keep their reset in chain_reset, because
``pp_data`` must be zero from the second reset edge. The freed stages of the
class 2 variants keep a plain register rank, so the latency stays at 18
cycles and every live bit keeps its bank.

Registers and area
------------------

Each row is one variant alone against 4a0b865. The cell area and register
count are those of ``reports/1_synth.txt`` and ``1_synth_cells.txt`` in the
level's build folder. The scan-size area counts every flop at 0.3645 um².
The margin is the synthesis' own estimate of setup at 893 ps with the
layout's wires, clock tree and port buffers counted, and the SLVT share is
that of the cell count.

================ ========== ============ ============ ======== ======= ========
variant          registers  cell area    scan-size    margin   SLVT    patch
                            (um²)        area (um²)   (ps)     (%)
================ ========== ============ ============ ======== ======= ========
4a0b865          4,120      2,295.8      2,595.5      1        10.7
charge_sticky    −1         +10.0        +10.1        1        12.5    charge_sticky.patch
cutoff_bits      −2         +0.4         +0.4         0        10.8    cutoff_bits.patch
cutoff_r2        −3         +0.5         +0.4         1        10.7    cutoff_r2.patch
readout_flag     −15        −3.2         −4.2         1        10.9    readout_flag.patch
square_sum       −55        −8.5         −12.4        2        11.9    square_sum.patch
square_rank      −100       −44.6        −51.8        2        11.7    square_rank.patch
horner_whole     −54        −14.5        −18.6        5        11.9    horner_whole.patch
force_k          −27        +3.7         +1.9         2        12.2    force_k.patch
force_f          −78        −13.2        −19.0        6        13.7    force_f.patch
force_whole      −105       −10.3        −18.0        0        14.4    force_whole.patch
chain_reset      0          +0.8         +0.9         2        10.4    chain_reset.patch
ring_reset       0          +5.8         +5.7         1        11.0    ring_reset.patch
combined         −251       −88.0        −106.5       3        16.2    combined.patch
================ ========== ============ ============ ======== ======= ========

The tile's benches passed on every variant (design 14 of 14, bench 9 of 9,
``--only design,bench`` under ``build/signoff/area_NAME``).

The synthesis is timing driven and the tile meets the estimate with about
1 ps to spare, so any change of function makes it size the netlist afresh.
Renaming a signal left the netlist byte for byte the same, but the variants
whose own gates change by less than 2 um² moved the logic area by +0.9 to
+5.7 um². Differences below about 10 um² are therefore not resolved by
synthesis. For the class 3 variants we counted the changed gates in the
netlists instead:

- chain_reset replaces 48 reset gates (AND2 and NOR2, 4.2 um²) by 43
  inverters and five gates (2.4 um²). The inverters stay because the flops
  drive QN and synthesis keeps the polarity. ``rst_n`` is wired to 25 cell
  pins instead of 40.
- ring_reset turns 20 AO21 enables into AND2 and NOR2 of the same size, so
  it saves no area, and ``rst_n`` is wired to 35 pins.

charge_sticky widens the OR on stage 1's charge multiply, which is the tile's
latest path, and synthesis spent 10 um² of faster cells on it. force_k needs
a whole 18 x 18 multiplier for 27 registers and comes out larger. We would
take neither.

combined holds square_rank, horner_whole, force_f, readout_flag, cutoff_r2
and both reset variants, with r2 folded to 31 bits at ranks 5 and 6. Its
registers fall by the sum of its parts (251). Its area falls by 88.0 um²
where the parts alone add to 68.4 um², since they interact through the
sizing, so the combined run is the one to plan with.

::

  4a0b865                        combined
  cells        13467             cells        13171
  flops        4120              flops        3869
  slvt_cells   1438              slvt_cells   2130
  slvt_pct     10.7              slvt_pct     16.2

Power
-----

The power figures are for TT on the tile workload, where every slot is a
live pair and every rank clocks every cycle. A register removed from a rank
saves 2.1 uW, one of the steady control chains 1.4 uW, and one behind a
closed gate 0.3 uW. These come from the sign-off power runs of 2.0's tile
and of the ring tile's, whose synthesized netlist is that of
4a0b865 byte for byte. The ring tile draws 10.49 mW in that run, with
3.45 mW in 1,072 um² of logic, so we price a change of logic area at
3.2 uW/um². We count logic only where the variant changes a datapath, and
leave it out where the change lies inside the spread above.

================ ================== ========== ========= ========= =========
variant          registers removed  registers  logic     tile      unit of
                 (rank, steady,     (uW)       (uW)      (uW)      16 tiles
                 gated)                                            (mW)
================ ================== ========== ========= ========= =========
charge_sticky    1, 0, 0            2.1        −33.6     −31.5     −0.50
cutoff_bits      0, 0, 2            0.6                  0.6       0.01
cutoff_r2        1, 0, 2            2.7                  2.7       0.04
readout_flag     0, 15, 0           21.0                 21.0      0.34
square_sum       55, 0, 0           115.5      −24.5     91.0      1.46
square_rank      100, 0, 0          210.0      +49.3     259.3     4.15
horner_whole     54, 0, 0           113.4      −3.6      109.8     1.76
force_k          27, 0, 0           56.7       −37.7     19.0      0.30
force_f          78, 0, 0           163.8      −30.4     133.4     2.13
force_whole      105, 0, 0          220.5      −65.3     155.2     2.48
chain_reset      none                          0.3       0.3       0.005
ring_reset       none                          under 1   under 1   under 0.02
combined         234, 15, 2         513.0      +48.3     561.3     8.98
================ ================== ========== ========= ========= =========

The reset gates of chain_reset draw 0.33 uW in the power run, which bounds
what that variant can save. The 20 ring enables draw 3.19 uW as AO21, and
they stay as AND2 and NOR2, so ring_reset saves a fraction of that. With
each rank's own mean from the same run in place of 2.1 uW (2.13 at rank 4,
2.21 at rank 5, 1.77 and 1.81 at the Horner ranks, 2.25 at rank 16), the
registers of combined come to 516 uW against 513. combined saves about 5.4%
of the tile's 10.49 mW.

Outline at 58%
--------------

The core at 58% is the scan-size area divided by 0.58, laid out 1.35 times
as tall as wide. The outline below rounds the height up to whole row pairs
(0.54 um) and the width up to whole sites (0.054 um), as the frozen one is.

================ ============ ============= ========== ==================== =========
netlist          scan-size    in today's    core at    outline (um)         against
                 area (um²)   core          58% (um²)                       4,455 um²
================ ============ ============= ========== ==================== =========
4a0b865          2,595.5      58.3%         4,475      57.564 x 77.760      +21
square_rank      2,543.7      57.1%         4,386      56.808 x 77.220      −68
horner_whole     2,576.9      57.8%         4,443      57.186 x 77.760      −8
force_f          2,576.5      57.8%         4,442      57.132 x 77.760      −13
combined         2,489.0      55.9%         4,291      56.376 x 76.140      −163
================ ============ ============= ========== ==================== =========

The combined outline is 141 row pairs by 1,044 sites, 3.7% less core than
today, and would hold the netlist at 58.0%. In today's core the combined
netlist stands at 55.9%, below the floorplan check's floor of 56%, so taking
all the cuts means a new outline and pins for the tile, or a lower floor.

Not checked
-----------

- Timing of the changed ranks was not closed. Only the synthesis estimate
  was read, with 0 to 6 ps to spare. In 2.0's routed tile the ranks that the
  class 2 variants change had +34.4 to +62.0 ps, and the whole multipliers
  will take a large share of it. The SLVT share rises to 16.2% in combined,
  within the 25% limit.
- Nothing was placed, routed or signed off beyond the design and bench
  checks. Coverage and mutants were not run, so we have not shown that the
  bench reaches the new cases (readout after an exchange that empties the
  tile, the reset flush at exactly 16 cycles).
- No equivalence proof, gate-level run or scan reset check was made. The two
  reset variants leave more registers unknown through reset in a run that
  starts from X.
- cutoff_bits and cutoff_r2 rely on the top's clamp. The tile's bench only
  sends clamped cutoffs.
- Clock tree and buffers are not counted. The tree draws about 0.36 uW per
  register in the power run, which would add some 90 uW per tile to
  combined once the tree is rebuilt for 251 fewer registers.
- The unit was not rebuilt with a smaller tile.

In passing, ``u_table.kernel_select`` is the one register of the table
outside a clock gate. It draws 1.40 uW against 0.29 uW for a gated bit, so a
bank of its own would save about 1.1 uW per tile.
