Design review
=============

The plan was read against the requirements before any design work, once for
normal operation, once for limits, errors and mode changes, and once against
the budgets. A second reading of the plan later added rows S1 and S2, and the
reading of the spare-cell and metal-only ECO plan of release 1.2 added rows E1
to E5. Rows E6 to E9 come from a reading of release 1.3's metal-only ECO, the
error causes of the export record, before it was built. Rows G1 to G5 come
from a reading of release 2.0's plan, the 893 ps grade with the error causes
in the RTL, against its budgets, rows P1 to P5 from a reading of release
2.1's plan to take 5% off the energy of a pair interaction in the same
outline, rows A1 to A3 from a reading of release 3.0's plan to recover
area in a smaller outline at the same period, and rows B1 to B5 from a
reading of release 3.1's plan to gate the SRAMs' clocks, repair the import
paths' hold at its cause and make the unit's ECO proof decidable in 3.0's
outline. Each row below was
shown with a concrete failing case, and the plan was fixed as stated.
The last column names the bench run or flow run that covers the row. A row
whose run has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 512 atoms in a 4 x 4 x 4 grid give 8 atoms a cell. Groups drawn from
       one home cell load 8 of 16 tiles, so the unit reaches 7.2 to 7.5 pair
       evaluations a cycle, and the throughput figure, taken only over walks
       with every tile loaded, never saw it.
     - high
     - A group is the next ``TILES`` consecutive addresses, across home cells.
       The walk covers the union of their half-shells, the j bus carries the j
       atom's cell and each tile masks cells outside its own i's half-shell.
       Throughput is judged over the best 64-cycle window and over the whole
       compute phase of a uniform 512-atom frame.
     - bench runs ``workload`` (1.000 peak and 0.942 sustained pairs per
       tile per cycle) and ``groups``, passing at 67d715c
   * - R2
     - Exchange slots only between two walks leave the last group's f\ :sub:`i`
       in the tiles. Export sends wrong forces for atoms 504 to 511, and the
       next frame adds them in again.
     - high
     - Exchange slots also follow the last group and load an empty i. Export
       waits for the last write-back.
     - bench run ``frames`` (back-to-back frames of different sizes),
       passing at 67d715c
   * - R3
     - With four cells a side, a cutoff of 0.3 box misses pairs in cells 0
       and 2. A displacement of 32,767.5 units rounds to 32,768 and wraps to
       −32,768, which reverses the force.
     - high
     - Three cells a side, cutoff below half the box, r\ :sub:`c`\ :sup:`2`
       clamped at 32,767\ :sup:`2` with ``frame_error``, displacements
       saturated at ±32,767, strict compare.
     - bench runs ``bounds``, ``ties`` and ``rounding``, tile runs
       ``tile_bounds`` and ``tile_ties``, passing at 67d715c
   * - R4
     - An odd tile count (15) gives the two rows 8 and 7 cycles of
       pass-through latency, so every output word mixes two input words.
     - high
     - ``TILES`` is 12, 14 or 16, and the pass-through latency is
       ``TILES/2``, frozen with it.
     - assertion in every bench run and the latency check (8 cycles on
       both rows), passing at 67d715c
   * - R5
     - A cell that was occupied in one frame and is empty in the next keeps
       its old start entry, which splits its neighbour and loses pairs.
     - high
     - A cell's first atom writes its address into every empty entry before
       it, and the last record writes the count into every entry after it.
     - bench run ``cells``, passing at 67d715c
   * - R6
     - A reset zeroes the pass-through registers, and 23 words of the chip
       network are lost.
     - high
     - The pass-through registers have no reset.
     - assertion in every bench run, bench run ``reset`` and the latency
       check in reset, passing at 67d715c
   * - R7
     - ``imp_ready`` is still high in the first cycle of the registered reset,
       so a record is taken by logic in reset, and ``exp_valid`` can deliver a
       record with no ``exp_last`` after it.
     - medium
     - ``imp_ready`` and ``exp_valid`` are forced low by the registered reset
       from its first cycle.
     - bench run ``reset`` and the four-state check, passing at 67d715c
   * - R8
     - Port budgets counted from the west ``clk`` port leave column 7's
       pass-through register 500 to 800 ps late, and ``pt_out`` misses by up
       to 386 ps.
     - medium
     - Budgets count from the mean clock arrival at the registers. The top's
       tree is a trunk along the spine balanced through each tile's insertion
       delay, and the chip delivers ``clk`` early by that delay.
     - the unit's sign-off clocks and slack checks in both modes (port-path
       registers within 7.1 ps of the mean arrival at SS) and the flat timing
       check, in ``make signoff`` from a clean checkout of 0b6ac93, release
       1.1
   * - S1
     - The top's IR-drop analysis counts the SRAMs (12.4 mW) and the top's
       own cells, but no power for the sixteen tiles, which draw their
       current through the top's M7 to M9 grid. Both levels could pass while
       the real drop exceeds 3%.
     - high
     - Each tile counts in the top's analysis at the power of its own
       sign-off run under the tile's workload, drawn at its M6 supply pins.
     - the unit's ``ir`` check in ``make signoff`` from a clean checkout of
       0b6ac93, release 1.1: 1.18% against 2.0%, with 207.6 mW of macro
       power, of which the sixteen tiles take 176.8 mW and the SRAMs 30.8 mW
       (their Liberty power and the specification's 12.4 mW),
       and the IR shares check: 1.56% over both levels against 3%
   * - S2
     - The segment index was not fixed. Taking r\ :sup:`2`\ [31:28] leaves
       every unmasked pair in segments 0 to 3, because the cutoff stays below
       2\ :sup:`30`, and coefficients fitted over the permitted range would be
       applied at the wrong distances while bit-exact tests still pass.
     - medium
     - The segment is r\ :sup:`2`\ [29:26] and t is r\ :sup:`2`\ [25:8], so
       the 16 segments span the whole permitted cutoff.
     - the reference model's kernel accuracy test in the model tests, seen
       to fail on a copy of the model that takes r\ :sup:`2`\ [31:28]
   * - E1
     - A spare flop off the scan chains, once an ECO puts it to use, leaves
       a working flop outside full scan. One on a chain has a loaded QN, and
       a check that wants every spare output unloaded would fail it.
     - medium
     - The spare flops are stitched into the chains with D tied, and the
       spare check exempts their scan pins and the chain link from QN.
     - the scan shift check on each trial's ECO layout, and the spare check's
       bad inputs (a spare flop whose QN drives logic)
   * - E2
     - A tile ECO shifts the tile's timing or insertion delay, while only the
       tile is signed off and the unit holds a few ps of hold.
     - high
     - The tile's trial is also seen from the unit: the unit's layout
       unchanged, with the changed tile's views and GDS.
     - the unit's trial configuration for the tile's ECO: levels, timing,
       flat timing, DRC and LVS
   * - E3
     - A trial run through the level's own configuration judges the ECO
       layout against the unpatched RTL and the locked bench.
     - medium
     - Each trial is a patch of the RTL and the model, applied to a copy whose
       vectors come from the patched model, with its own configuration and a
       ``[frozen]`` table on the base layout.
     - each trial's sign-off run, with its expected verdict stated first
   * - E4
     - A hold miss on the ECO's new register can't be mended in metal when
       the spare groups hold no delay cell.
     - medium
     - Every group holds three buffers and the delay cells HB1xp67 to
       HB4xp67.
     - the trials' hold at FF in their sign-off runs
   * - E5
     - The router moves neighbouring wires and clock trunks, and a stock ECO
       round removes fill and legalizes again, so the base layers would
       change.
     - high
     - The ECO routes the touched nets alone, with every other net held as
       fixed special wiring, and moves no cell. The frozen check holds the
       base layers, the clock tree and the layers from M5 up.
     - the trials' frozen check, and the record of the rerouted nets and the
       changed layers
   * - E6
     - The cell-order cause, set in the same cycle as ``frame_error``, puts
       LVT spare gates after the cell compare on the unit's worst path
       (``imp_data`` into ``u_front_end.frame_error``, +29.7 ps at SS). They
       cost about 15 ps there at SS.
     - medium
     - All four cause bits are set a cycle later, from the front end's
       registers of the accepted word, so no path from ``imp_data``
       changes.
     - the ECO's sign-off timing at SS in the clean run of 1d3efde: the
       worst path is still ``imp_data`` into ``frame_error``, +29.7 ps
       before the ECO and +27.9 ps after
   * - E7
     - The patch finder's 2,048 random patterns reach ``atom_count`` at 512
       about once in 16,000 patterns. Bit 124's logic then reads as constant
       0, and the stage passes without it.
     - high
     - Rare states are forced while the patterns run, and the edited netlist
       is proved equal to the netlist of the changed RTL before routing.
     - frame 13 of the bench's ``causes`` case, whose 513th atom is also
       out of order, and from release 2.0 the stage run with forcing off on
       a written change whose flag needs an empty walk, stopped at the proof
       in ``make signoff`` (``check-eco-force-off``)
   * - E8
     - ``exp_data[127:124]`` are driven from new registers, and with a
       minimum output delay of 0 they miss hold by 4 to 12 ps at FF. The
       hold step pads only register inputs.
     - high
     - The hold step also pads changed output ports and clock-gate enables.
     - the ECO's hold at FF: the ports needed no delay cell at the stage's
       16 ps margin, the ECO's sign-off hold is +7.9 ps, and the hold
       step's written case pads a port, an enable and a register
   * - E9
     - After power-up or a scan shift, ``frame_error`` and the cause
       registers hold unrelated values, so an assertion that the OR of the
       four bits always equals ``frame_error`` fails.
     - medium
     - The OR rule holds in mode ``func`` from the third cycle after
       ``rst_n`` is first sampled low until the next scan shift, against
       ``frame_error`` of the cycle before.
     - the bench's OR-rule assertion and per-cycle check in the ``causes``
       case, with a reset during load and one during export, and mutants
       of the reset that it caught (*Error causes: directed cases and
       bench checks*)
   * - G1
     - Rerun on 2.0's unit, a configuration that keeps release 1.3's goals
       (power at most 223.0 mW, setup at least +24.7 ps), its frozen start
       from 1.2 and a patch that no longer applies can never pass, since the
       clock alone puts the unit near 234 mW.
     - high
     - The change's folder and configuration leave the tree with the fold.
       No configuration keeps a target relative to 1.2 or 1.3, and every one
       that includes the specification's limits, the trials too, is timed
       at 893 ps.
     - the trials on 2.0's layouts in the release run
   * - G2
     - The import share of 393 ps counts from the mean clock arrival, but an
       import register captures at its early arrival, about 55 ps sooner at
       the west block's leaves, with no common clock path to credit. The
       ``imp_data`` to ``frame_error`` path of 1.2 took about 358 ps, which
       fits 393 ps and misses by 20 ps at 893 ps.
     - medium
     - The shares are stated net of the early capture (import about 338 ps,
       ``exp_ready`` about 428 ps), every import endpoint is ranked against
       that, and the west block's clock branch and leaves count as a fix.
     - the unit's sign-off setup at SS on the import and export endpoints,
       and the ranking of the import endpoints in *Closure at 893 ps*
   * - G3
     - Rank 2 (wrapping subtract and qi·qj, +44.9 ps at 943 ps) is −5.1 ps
       at 893 ps and is not a multiplier rank. Ranks 6 and 13 would keep 1 to
       2 ps, and the force banks under 1 ps in the flow, where sign-off
       derates the SRAMs' typical-only arcs by 10%.
     - medium
     - Rank 2 is on the list, and every rank or group under 5 ps in the flow
       at 893 ps is worked on too.
     - the tile's per-stage table and the unit's groups at 893 ps
   * - G4
     - With the locked period still 943 ps, a unit closed at 905 ps meets
       every locked bar, and only a goal of the project's own, or a pending
       row, stands between it and a pass.
     - medium
     - The specification's limits of both levels give 893 ps as the longest
       period in mode ``func``, and the unit's carry the energy goal of at
       most 14.30 pJ per pair interaction.
     - the lock check in CI and ``signoff validate`` on both limits files
   * - G5
     - The plan asked for 1 to 2% of cells as spares at both levels, but
       1.2's top holds 558 spares in 20,504 cells (2.72%), and the two gaps
       that release 1.3 showed need more.
     - medium
     - The tile stays at 1 to 2%, and the top may hold up to 3%, with the
       spare check's bounds set from those figures.
     - the spare check at both levels
   * - P1
     - With only the workload run named, the project's configuration could
       still set the power window, mode or corner, or give ``lrf_tile`` a
       ``macro_mw`` figure in place of its own run's 11.70 mW, which counts
       sixteen times (187.2 of 235.5 mW). A tile figure of 10.5 mW, or a
       window over part of ``tile_workload``, meets the energy goal with
       nothing saved.
     - high
     - The specification's limits of both levels set the workload run, mode
       ``func`` and the typical corner, with a goal that ``workload_ns``
       covers the whole run (tile at least 2,590 ns, unit at least 10,180
       ns). The unit's configuration gives no power figure for ``lrf_tile``.
     - ``signoff validate`` on both limits files, the lock check in CI, and
       the power and goals checks of the release run
   * - P2
     - The tile's outline holds about 2,584 um² of synthesized cells at 58%.
       Removing 600 registers, the first estimate's 1.2 mW a tile, takes
       about 219 um² and leaves the tile near 53% at the floorplan in the
       fixed 4,751.6 um², or shrinks it below the outline goal's 4,600 um²
       at 58%.
     - high
     - Release 2.1 keeps the outline, pins and the floorplan check's
       utilization, and the outline is frozen in the tile's floorplan
       script. The 5% comes from levers that remove no register. What
       register cuts and a smaller outline would save is measured for a
       later release.
     - the floorplan check and the outline goals at both levels, and the
       area study in the run records
   * - P3
     - ``frame_error`` and the error causes are reset synchronously on a
       free-running clock. Gated outside the load phase, a reset during
       export leaves ``exp_data[127:124]`` set until the next load phase,
       256 or more cycles later, and the bench's ``causes`` run fails. The
       same gating would undo the one-buffer delay of the 28 import
       registers that took the front end from +8.7 to +14.8 ps.
     - high
     - Every new clock gate's enable is true in each cycle of a reset, and
       takes ``scan_en`` as its test enable. The import registers stay one
       buffer after their free-running leaf. A group under +15 ps keeps at
       least its 2.0 figure.
     - the bench's ``causes`` and ``reset`` runs on RTL and netlists, and
       the unit's import endpoint report
   * - P4
     - An SRAM is charged about 1.35 pJ per clock edge. In the workload the
       four force macros work in about 95% of cycles and the position
       macros in about half, so gating saves about 3.8 mW, not 4 to 8.
       Holding the j bus saves mostly inside the tiles, which count at their
       own workload, and threshold swaps save leakage of 0.04 mW a tile.
     - medium
     - The split counts the SRAMs at 3.8 mW at most, takes no credit for
       those two levers, and names the top's savings lever by lever.
     - the power breakdown by class at both levels, before and after each
       fix
   * - P5
     - The tiles' registers sit up to 13 ps ahead of the top's, and the
       unit's hold repair takes ``imp_*``, ``rst_n`` and ``exp_ready`` 15 ps
       early to cover it, which leaves flat hold at +5.8 ps. The unit's own
       sign-off counts skew over its own registers only, so a tree balanced
       less tightly to save buffers could open the spread to 25 ps and take
       flat hold to about −6 ps with nothing in the unit's own checks to
       stop it.
     - medium
     - The tiles' registers stay within 15 ps of the top's (the unit's
       clock tree stage fails otherwise), and flat hold, like flat setup,
       must stay positive.
     - the clock balance report of the unit's tree stage and the flat
       timing check of the release run
   * - A1
     - The area study measured the two reset classes at no register and
       +0.8 and +5.8 um². Without their reset, ``live[16:2]`` drives the
       stage clock gates' enables, which stay unknown until about the
       sixteenth reset edge, so both levels' four-state checks fail from
       the second cycle after reset. The ``clear`` chain with ``slot_load``
       ahead of it is 17 registers deep against a 16-cycle reset, so after
       power-up ``filled``, and at the first exchange the readout and
       ``pp_data``, are unknown.
     - high
     - No register loses its reset. The readout flag's 15 registers still
       go, since ``filled`` keeps its reset.
     - the four-state checks of both levels and their damaged copies (the
       tile's ``clear`` and ``control_reset`` copies fail on ``pp_data``),
       the scan reset check on the finished netlists, and the benches'
       reset runs
   * - A2
     - The cuts remove the register between the partial-product rows and
       the final adder of eight multiplies (three squares, two Horner
       products, three force products). The sign-off power run has no cell
       delays, so the glitches that now reach those adders are not counted,
       and the sign-off figure can fall by about 4% while the tile's real
       power rises. Even without delays, whole squares raised the logic
       power by 49 uW.
     - medium
     - Each merged stage is compared between 2.1's and 3.0's routed tiles in
       a run with delays (SDF at TT on the tile workload), stage by stage,
       and a merge whose stage draws more than its registers save is not
       taken. The documents say that the sign-off figure leaves glitch
       power out.
     - the delay-annotated power comparison of the two tiles in the run
       records (the force products drew 0.033 mW more with delays and were
       not taken)
   * - A3
     - A tile floor of 4,400 um² leaves a core of about 4,115 um², where the
       study's netlist stands at 60.5%, and the floorplan check, which read
       placement only in a 56 to 64% band, passes it. At the other end, a
       78.30 um tile puts the north row 1.08 um higher to keep its M4 pins
       on the pitch, and the column pitch rounds to 0.432 um, so the unit
       comes to about 576.7 x 186.8 um (107,750 um²), only 250 um² under a
       108,000 um² ceiling.
     - medium
     - The floorplan check holds the tile at 58 ± 0.5% at the floorplan
       stage as well. The tile's floor is 4,500 um² and the unit's goal
       105,000 to 108,500 um².
     - the floorplan check at both stages (a copy with ten rows taken off,
       at 60.10%, fails it), and the outline goals of both levels
   * - B1
     - The only unit built with SRAM clock gates (2.0's design) stopped at
       global route with ``atom_count`` at −39.1 ps, −37.3 ps with a 40 ps
       setup floor on hold repair and −27.0 ps with data padded 10 ps early.
       The plan's cause came from 3.0's ungated layouts, and clocking the
       import registers at their leaf gives back the 6 ps that their late
       buffer gained in 2.0.
     - high
     - The gates and the import fix are built together on 3.0's unit before
       either lands, with slack, clock arrival against the mean and the
       path's cells recorded for the worst import endpoints with and without
       gates. The repair is a setting of the unit, so the tile stays 3.0's.
     - the unit's import path report on 3.0's layout, on the first gated
       layout and on the release's (*SRAM clock gates and import hold of
       release 3.1*), and the import group in the flow on every unit layout
       of the release
   * - B2
     - The tree clocks the SRAMs 25 ps ahead of the flops at FF, and each
       macro input has a 50 ps hold constraint. Balancing the gated pins
       with the flops sends 508 macro inputs to hold repair, and
       overshooting sends the read data into export and the force read
       register there.
     - medium
     - Each macro pin, through its gate, stands 15 to 35 ps ahead of the
       flops' mean arrival at FF, and the clock tree stage fails otherwise
       (seen to fail with the range narrowed to 20 to 35 ps).
     - the unit's clock balance report and ``make LEVEL=lrf_unit
       sram-paths`` with each macro pin at SS and FF, hold at FF into and
       out of the macros, and the hold buffer check's macro class against
       3.0's
   * - B3
     - The hold buffer check passes at any count and counts only cells
       named as hold buffers, so the top grew from 776 to 1,161 unseen, and
       pads placed by a script of our own under another name would not be
       counted.
     - medium
     - A bound per level at 3.0's count plus 10%, counting every delay cell
       by type. Counted so, 3.0 has 201 in the tile and 1,571 at the top,
       since port buffers and rebuffers were sized down to delay cells, so
       the bounds are 221 and 1,728. Bounds from the counts by name (114 and
       1,277) would fail 3.0's own tile, which 3.1 keeps.
     - the check's two new bad inputs (a count over the bound, a delay cell
       under another name) and the release run's counts
   * - B4
     - The port budgets count from the unit's mean clock arrival, which the
       chip delivers early by that amount (3.0: 411, 318 and 265 ps at SS,
       TT and FF). A new top tree moves it, and a shift of 6 ps at FF would
       take 3.0's +5.6 ps hold at the ports below zero in a chip built for
       3.0.
     - medium
     - The mean arrival stays within 5 ps of 3.0's at each corner, or the
       integration notes say that 3.1 is not a drop-in.
     - the mean arrival at SS, TT and FF in the release run's sign-off
       report, against 3.0's, in *Integration notes*
   * - B5
     - The undecided proof reported neither a difference nor a relation
       between the registers, and the named net matches depend on about ten
       bits that random patterns mostly cover, so they may hold in every
       state. Refusing unproven matches would then keep the same nets and
       leave the proof undecided.
     - medium
     - The two matches are proven combinationally on 3.0's build and the
       proof is run again with those nets rebuilt from spares by hand. The
       patch finder changes only if that decides it, and otherwise the
       cause is sought where the proof pairs the spare flop with
       ``first_pending``.
     - the two diagnostic runs on the clean run of dfdab6b, then both ECO
       trials proven and signed off on 3.1's layouts (*Spare cells and
       the metal-only ECO*, section Release 3.1)
