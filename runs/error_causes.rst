Release 1.3: error causes in metal
==================================

Release 1.3 puts the causes of a frame's errors into bits [127:124] of every
export record (*Omeyocan-LRF interface*, section Error causes). The change is
made in metal alone on release 1.2's unit, with the spares that 1.2 placed.
1.2's RTL, bench, flow and configurations stay in the tree, and the change
lives in ``eco/error_causes/`` as three patches (RTL, model, tests) and its
own sign-off configuration, ``lrf_unit-error_causes``. ``make signoff``
rebuilds and signs off both 1.2 levels, then applies the patches to a copy
of the project, synthesizes the changed RTL there, carries the ECO out on the
finished unit and signs it off (*make signoff* below).

The change
----------

The RTL adds eight registers to the front end. Four strobes take the
accepted word's kind a cycle after it is accepted: the first word of a
frame, an atom, an atom while ``atom_count`` is 512, and a configuration or
reserved word. The four cause bits are set a cycle later from these and from
the registers of the accepted word (``word_store``, ``word_config``,
``word_clamp``), so no path from ``imp_data`` gains a load. The first word of
a frame replaces the causes, later words add theirs, and the synchronous
reset clears them. ``lrf_export`` drives the bits onto ``exp_data[127:124]``
straight from the registers.

============================== ============================================
patch                          content
============================== ============================================
``rtl.patch``                  front end, export and unit top
``model.patch``                the reference model's causes and their
                               export, and two model tests
``tests.patch``                the ``causes`` case, the bench's OR-rule
                               assertion and per-cycle check of the bits,
                               and the bench's run list
============================== ============================================

The bench's cases were written from the interface text alone
(*Error causes: directed cases and bench checks*, in ``eco/error_causes/``).

Expected verdicts
-----------------

Before the release run (``make signoff`` on a clean clone of ae645e1, with
``build/`` linked to an empty folder) we expected SIGNOFF PASS for
``lrf_tile``, ``lrf_unit`` and ``lrf_unit-error_causes``, every own check
passing, and the forcing check catching the change without forcing.

That run ended with 24 steps passed and one failed. Both levels and the ECO
signed off (``lrf_tile`` PASS, 26 passed; ``lrf_unit`` PASS, 28 passed;
``lrf_unit-error_causes`` PASS, 29 passed; the lock check was not applicable
there, since the clone had no locked folder beside it), but flat timing of
the ECO unit missed hold at FF in mode ``func``::

    CHECK-ERROR: mode func at ff: setup 212.4 ps, hold -1.1 ps

The path is ``imp_valid`` through a spare AND2 into ``spare_g23_flop``, one
of the new strobe registers. The stage's own timing had it at or above its
routed hold margin of 9 ps, sign-off read +4.7 ps (the ECO's worst hold), and
flat timing -1.1 ps. The stage now pads the unit's ECO ends to 16 ps
(``ECO_HOLD_MARGIN_lrf_unit``). Run again on the same base, the first round
padded three new registers (an HB1 at ``spare_g23_flop``, an HB3 and an
HB4), the second added an HB1 behind the HB4, and flat timing of the ECO unit read +5.0 ps, the base's own figure at
``pt_in``.

For the second release run (``make signoff`` on a clean clone of 1d3efde,
beside the locked folder) we expected SIGNOFF PASS for all three and every
own check passing.
