ECO trials
==========

The metal-only ECO stage has to show, at each level, that it can carry out a
small change of function with the spare cells already in the layout. We prove
it on one trial change per level. A trial is not a product change: the
released RTL, the specification and the committed vectors stay as they are,
and a trial lives only in a copy of the project.

Each trial folder holds a patch of the RTL and the reference model for
``patch -p1`` (``trial.patch``) and the sign-off configurations that judge the
ECO's layout. The top's patch also changes the bench's and the model tests'
checks of the export bits. The vectors are not patched. They are written
again in the copy by ``tests/gen_cases.py`` from the patched model.

========================= ========== ====================== ==================================
trial                     level      change                 vectors that change
========================= ========== ====================== ==================================
``lrf_tile_trial``        tile       configuration hold     ``tile_random/partials.hex``
``lrf_unit_trial``        top        start-of-frame mark    ``exports.hex`` of all 12 unit
                                                            cases
========================= ========== ====================== ==================================

Both keep the tile latency of 18 cycles and the pass-through latency of 8
cycles. Each adds one register on the free-running clock with the synchronous
reset that the other control registers of its module have, and a few gates of
logic, so the ECO needs one spare flop and a handful of spare gates.

Tile: configuration hold
------------------------

A new register ``config_hold`` in the stage control of ``lrf_tile`` is set by a
configuration slot and cleared by the next exchange slot that selects the tile
(``jb_sel`` high), or by reset. While it is set, a pair slot is masked at rank
1 as if the tile were empty, so it gives a zero partial and adds nothing to
f\ :sub:`i`. An exchange still returns the f\ :sub:`i` summed before the
configuration slot. A chip team could want this if configuration might reach
a tile that still holds an atom, from a debug path or a changed sequencer,
because f\ :sub:`i` would then sum pairs evaluated under two tables.

The unit sends configuration only in the load phase, when every tile is
empty, and loads each tile with an exchange before its first pair, so the
unit's results and vectors do not change. ``tile_random`` puts configuration
slots among pair slots against a held atom, and 42 of its partials change.
In the model, ``Tile`` keeps a ``hold`` flag with the same rule.

Top: start-of-frame mark
------------------------

Bit 123 of an export record, zero in the interface, marks the first record of
each frame. A new register ``first_pending`` in ``lrf_export`` is set by reset
and takes ``exp_last`` whenever a record is popped, and bit 123 is
``exp_valid`` and ``first_pending``. Like ``exp_last`` it is low while
``exp_valid`` is low and holds over an ``exp_ready`` stall. A receiver could
use the mark to find the start of a frame after it lost a record or joined the
stream in the middle of a frame, since ``exp_last`` only tells where a frame
ends. Bits 122 to 112 stay zero, bits 127 to 124 carry the error causes as
before, and the timing of the stream is unchanged.

A reset starts the mark again, so a frame replayed after a reset is marked
like any other. In the model, ``export_record`` sets bit 123 for address 0,
and every frame of every unit case changes one record. The bench's check of
``exports.hex`` and the model test of the export bits expect the mark on the
first record.

Copies
------

``make eco-copy TRIAL=NAME`` copies the tracked files, with the working
tree's content, to ``build/eco/NAME``, which gets an empty ``build`` folder of
its own. It then applies the patch, regenerates the vectors and copies the
trial's configurations into ``signoff/``. It fails when the patch needs fuzz
or does not apply, and when the trial moves no vector, because no bench could
then tell the changed RTL from the base. ``make eco-copy-faults`` shows both
failures on the bad trials ``stale_trial`` and ``silent_trial``.

The copy has no locked files beside it, so ``signoff lock`` there gives N/A.
Every other command runs in the copy as in the project, for example:

.. code-block:: sh

   make eco-copy TRIAL=lrf_tile_trial
   cd build/eco/lrf_tile_trial
   make LEVEL=lrf_tile THREADS=3 synth
   signoff run signoff/lrf_tile_trial.toml --only design,bench --out build/signoff_trial

Sign-off configurations
-----------------------

Each configuration includes its level's locked limits and otherwise repeats
the level's own configuration. Its name is a variant of the level
(``lrf_tile-trial``). The sign-off command keys the pending rows by the
configuration's file name, though, so the level's rows do not reach a
trial. A trial folder's ``pending`` holds the rows for its own
configurations, and ``make eco-copy`` adds them to the copy's
``signoff/pending``. No trial has such rows at present. The paths under ``build/ECO`` and ``build/base`` stand for
the ECO's outputs and the base layout, which the ECO stage provides in the
copy. The frozen layers are left for the ECO stage to name.

=============================== ======================= ================================================
file                            name                    judges
=============================== ======================= ================================================
``lrf_tile_trial.toml``         ``lrf_tile-trial``      the tile after its ECO (``build/ECO/6_final.def``
                                                        and ``.gds``) against the netlist resynthesised
                                                        from the changed RTL; ports, clock tree, base
                                                        layers, pins and outline frozen against
                                                        ``build/base/lrf_tile/6_final.def``
``lrf_unit_tile_trial.toml``    ``lrf_unit-tile_trial`` the base unit with the changed tile's views
                                                        (``build/ECO/views``) and GDS, its layout
                                                        streamed again to ``build/ECO/lrf_unit``; no
                                                        frozen table, since the unit's DEF is the
                                                        base's (shown by the DEF comparison); the
                                                        tile's whole run is ``lrf_tile-trial``
``lrf_unit_trial.toml``         ``lrf_unit-trial``      the unit after its ECO against the resynthesised
                                                        netlist, frozen as the tile is; bit 123 of
                                                        ``exp_data`` is no longer a constant output
=============================== ======================= ================================================

The second configuration runs in the tile trial's copy, where the unit's RTL
is unchanged and its testbench runs with the changed tile. The flat timing of
the whole unit is the project's own check (``make check-flat``), which takes
the tile's and the unit's build folders.

Results on the RTL
------------------

The results below were taken on release 1.2's RTL at 943 ps, when the top's
mark was bit 127, and have not been taken again on the folded RTL.

We made both copies from commit c7ae54c, synthesised them with ``THREADS=3``
(the unit with ``TILE_VIEWS=place``, which places the unchanged tile in the
copy first) and compared each netlist with one synthesised from the base RTL
in the same way. Synthesis reshapes the logic
around any change, so the totals move by more than the change. The cells
that carry the change are read from the new register's cone.

========== =============== =============== ==================================================
level      cells, base     cells, trial    the change in the trial netlist
           and registers   and registers
========== =============== =============== ==================================================
tile       13,615, 4,100   13,615, 4,101   ``config_hold`` (DFFHQNx1), its next state in
                                           INVx1 and AO32x1, and ``~config_hold`` as one more
                                           input of the OR4x1 ahead of ``live[2]``
top        12,697, 3,442   12,603, 3,443   ``u_export.first_pending`` (DFFHQNx1), its next
                                           state in INVx1, OA211x2 and NAND2x1, and
                                           ``exp_data[127]`` from a NOR2x1 in place of a
                                           buffer on the tie
========== =============== =============== ==================================================

In the spares' simple gates each change takes about five gates and one flop.
The trial top's estimate misses the clock by 7 ps on a spine path that the
change does not touch, where the base meets it with 9 ps to spare.

==================================== ==================================================
check, in the copy                   result
==================================== ==================================================
design, bench (``lrf_tile-trial``)   PASS, 14 and 9 items
coverage (``lrf_tile-trial``)        PASS, lines 50 of 50, branches 24 of 24
mutants (``lrf_tile-trial``)         PASS, 30 of 30 and 20 of 20 caught; four mutants
                                     fell on ``config_hold``, all caught
size (``lrf_tile-trial``)            PASS
design, bench                        PASS, 14 and 14 items, the unit with the changed
(``lrf_unit-tile_trial``)            tile
design, bench (``lrf_unit-trial``)   PASS, 14 and 14 items
coverage (``lrf_unit-trial``)        PASS, lines 362 of 362, branches 142 of 142
mutants (``lrf_unit-trial``)         PASS, 30 of 30 and 20 of 20 caught; none fell on
                                     ``first_pending``
size (``lrf_unit-trial``)            PASS, with the placed tile's views
latency check, both levels, both     PASS: pair and exchange 18, pass-through 8 in and
copies                               out of reset
four-state check, both levels        PASS
model tests, both copies             PASS, 16 tests
==================================== ==================================================

The benches tell each changed RTL from the base. With the base RTL and the
trial's vectors, ``tile_random`` fails (slot 886 expects a zero partial that
the base tile gives as a force), and all eleven unit runs fail on the first
record of a frame. With the trial's RTL and the committed vectors they fail in
the same places.
