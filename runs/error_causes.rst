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

The release run
---------------

``make signoff`` on a clean clone of 1d3efde passed every step, 25 of 25, in
48 minutes (*Sign-off from a clean checkout*, in the run records):

====================================== ====================================
run                                    verdict
====================================== ====================================
``lrf_tile``                           SIGNOFF PASS, 27 passed
``lrf_unit``                           SIGNOFF PASS, 29 passed
``lrf_unit-error_causes``              SIGNOFF PASS, 29 passed; lock not
                                       applicable in the copy, whose
                                       configuration includes the unit's
                                       locked limits
====================================== ====================================

Both levels' DEFs are release 1.2's byte for byte, and the change's checks
found the tile's GDS, netlist, LEF and Liberty in the copy equal to the
build's. From the change's sign-off::

    PASS  frozen       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        11 of 11 items passed
    SIGNOFF PASS lrf_unit-error_causes: 29 passed

The ECO
-------

The stage found 4 changed ends (``exp_data[127:124]``) and 8 new registers,
with ``atom_count`` forced to 512 and the walk forced empty on a quarter of
the 2,048 patterns, and mapped them onto 36 spares. Each round's edited
netlist was proved equal to the netlist synthesized from the changed RTL
(54 s, then about the same) before it was routed.

=============================== ===========================================
spares                          count and farthest distance
=============================== ===========================================
flops                           8, the strobes 13 to 35 um and the cause
                                bits 48 to 73 um from their logic
gates (AND2, INV, NAND2, NOR2,  24, up to 80 um
AO21)
buffers for the four ports      4, 8.5 to 43 um from their drivers
delay cells                     4 (HB1, HB3, HB4, and an HB1 in the second
                                round)
=============================== ===========================================

The reach of the unit's spare check is 40 um, and only four spare flops lie
within it of the front end, so the change runs with a reach of 80 um. Its
timing met, but the distance is a weakness of the base's spare plan at the
west edge, listed in the README.

Of the 66 nets touched, 35 were routed again whole (the new nets, and those
with no segment of 0.3 um on M2 to M4 to join) and 31 kept their wiring,
with 12 trimmed of branches to pins they lost; 4 nets that were left without
a load (the ties of ``exp_data[127:124]``) were removed. The new wire is
2,235 um, 219 um on M2, 1,546 um on M3 and 469 um on M4. The layers that the
ECO left as they were, by comparing its DEF with the base's:

    V0, V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9, Pad

so M1 to M4 and V1 to V3 change, and M5 and above and V4 and above are held,
as aimed. The configuration's frozen table holds the same list. The trials of
1.2, routed whole, had held only V6 and above. *Hold padding and kept wiring
on the error causes ECO* gives the same change routed whole (M1 to M6 and V1
to V5 changed) against kept wiring.

Slack before and after
----------------------

========================== =================== ===================
figure                     1.2 unit            ECO unit
========================== =================== ===================
worst setup, SS, sign-off  +29.7 ps            +27.9 ps
worst setup path           ``imp_data[1]`` to  the same
                           ``frame_error``
worst hold, FF, sign-off   +7.5 ps             +7.9 ps
flat timing, setup, SS     +33.0 ps            +32.6 ps
flat timing, hold, FF      +5.0 ps             +5.0 ps
power, TT, workload        221.884 mW          221.887 mW
stage, setup / hold        +24.7 / +8.9 ps     +24.2 / +9.0 ps
========================== =================== ===================

The worst path is the one that the change was planned to leave alone, and no
gate was added to it; it lost 1.8 ps to the new wires beside it. The ports
``exp_data[127:124]`` needed no delay cell at the stage's 16 ps margin, and
none of the sign-off's hold items falls on them.

What failed or was not checked
------------------------------

- The first release run, at ae645e1, failed flat timing (above), and its
  record stays in this note.
- During the work the stage stopped twice on the change: once when a kept
  net had only short segments on M2 to M4 for a new pin to join (now routed
  whole), and once at a reach of 40 um.
- The bench never shifts and then resets; power-up is seen only by the
  gate-level runs from random starts.
- The 1.2 trials were not run again after the stage changed.
- As for 1.2: DRC is sampled, LVS traces to the cells' pins, and the SRAMs'
  figures are estimates.

Release bars
------------

``make release`` on the layouts of that run, with the files of 146195c,
which hold the recorded figures, gave SIGNOFF PASS for ``lrf_tile`` (28
passed, 14 of 14 figures), ``lrf_unit`` (30 passed, 20 of 20) and
``lrf_unit-error_causes`` (30 passed, 20 of 20), the last two side by side
in about 32 minutes. The printouts are in ``runs/`` at commit 59ff4d6;
release 2.0 took the change into the RTL, and its own printouts replaced
them.
