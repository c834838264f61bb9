Error causes: directed cases and bench checks
=============================================

From release 1.3 every export record carries the error causes of its frame in
bits [127:124], as *Omeyocan-LRF interface* defines them under Export and
Errors. The change reaches a copy of the project root as three patches from
this folder, applied in order: ``rtl.patch``, ``model.patch`` and
``tests.patch``. The last two carry the reference model and its self-tests, a
unit case ``causes``, and the bench checks described here. The model, vectors
and bench of 1.2 in the repository stay as they are.

::

    git ls-files -z | tar --null -T - -cf - | tar -xf - -C COPY
    cd COPY
    patch -p1 --fuzz=0 < eco/error_causes/rtl.patch
    patch -p1 --fuzz=0 < eco/error_causes/model.patch
    patch -p1 --fuzz=0 < eco/error_causes/tests.patch
    python3 tests/gen_cases.py
    python3 -m pytest tests/test_model.py
    signoff run signoff/lrf_unit.toml --only design,bench --out build/so_bench -j 3
    signoff run signoff/lrf_unit_causes.toml --only mutants,coverage -j 3 --out build/so_mut

``signoff/lrf_unit_causes.toml`` is a copy of the unit's configuration made in
the copy, not in the repository. It keeps the include of the unit's limits as
it is, adds ``name = "lrf_unit-error_causes"``, and allows only
``exp_data[123:112]`` as constant outputs, as the change's own configuration
does.

Reference model
---------------

The front end collects the causes of the frame while it loads it, and every
record of the frame carries them. An atom beyond the 512th counts as that cause
alone, even when its cell is also below the previous stored atom's.
``FrameResult`` has a new field ``causes``, and ``error`` is true exactly when
one is set. ``frames.hex`` carries the causes in bits [4:1], beside
``frame_error`` in bit 0, so the bench can check its own reading of the
imports.

Two self-tests are added:

- ``test_front_end_causes`` covers each cause alone, a cutoff at the limit (no
  cause), every unknown kind from 3 to 15, a 513th atom below the 512th's cell,
  all four causes in one frame, and a clean frame after an errored one.
- ``test_export_causes`` requires the causes in every record with bits
  [123:112] zero, forces and IDs equal to those of the same frame without the
  bad words, and no causes in the next clean frame.

The causes case
---------------

The generator checks ``frame_error`` (``EXPECTED_ERRORS``) and the causes
(``EXPECTED_CAUSES``) of every frame against the model, for ``causes``,
``errors`` and ``bounds``. Causes are written as bits 127 to 124.

===== ===== ======= ================================================ ====== =====
frame words records content                                          causes error
===== ===== ======= ================================================ ====== =====
0     58    24      full configuration                               0000   0
1     514   512     513 atoms in order, unknown kind 5 after the     1001   1
                    300th atom
2     20    20      clean, after an errored frame                    0000   0
3     31    30      an atom in cell 0 after the 15th                 0010   1
4     27    25      a cutoff at the limit, then one above it         0100   1
5     26    25      a reserved ``imp_type`` carrying a select word   1000   1
6     28    26      configuration kinds 3 and 15 among the atoms     1000   1
7     24    22      clean, cutoff and select restored                0000   0
8     42    40      cutoff 2\ :sup:`32` − 1 first, an atom in cell 0 0110   1
                    after the 25th, reset in the export
9     21    20      reserved first word, after 0110                  1000   1
10    24    22      unknown kind 12 first, after 1000, then an atom  1010   1
                    out of order
11    21    10      clamp first, ten atoms up to cell 26, ten below  0110   1
                    it, reset in the load
12    20    20      clean, after the reset                           0000   0
13    513   512     513th atom in cell 0, below the 512th's cell     0001   1
14    30    30      clean                                            0000   0
===== ===== ======= ================================================ ====== =====

Each cause stands alone in frames 3, 4, 5, 6 and 13. Frames 1, 8, 10 and 11
hold two causes each, frames 9 and 10 have a cause on their first word, and
frames 2, 7, 12 and 14 are clean after an errored frame. Frame 13 must not
set bit 125. The reserved word of frame 5 and the unknown kind of frame 1
both look like select words for set 1, so a front end that applied either
would change the forces.

The case has 1,399 words, 1,338 records and 21,194 compute cycles. Its run
takes 28,505 cycles, and the simulation time of the bench grows from 12.9 s
for eleven runs to 14.8 s for twelve. Twelve runs are the most the sign-off
allows.

Resets and stalls
~~~~~~~~~~~~~~~~~

The causes run drops ``exp_ready`` in 30% of the cycles, for up to 8 cycles,
and leaves import gaps in 10% of them, for up to 3. It applies two of the
bench's reset events:

- in the export of frame 8, once half its records are taken, with the bits at
  0110,
- in the load of frame 11, at the midpoint of its words, with the bits at
  0100 from the clamp. Every word after the midpoint is an atom out of order,
  and the one accepted in the cycle in which ``rst_n`` is first sampled low
  (word 826) brings bit 125, which must never show. The bits are 0100 in the
  first cycle of the reset and 0000 from the second.

The run fails if either reset finds the bits at zero, and if no word with a
cause is accepted in the cycle in which ``rst_n`` is first sampled low. Seeds 1
to 40 all accept word 826 there. Both frames are then loaded again in full, bad
words included, and their records are compared.

Bench checks
------------

============== ========================================== ======================
check          rule                                       from
============== ========================================== ======================
records        all 128 bits of every record against       every record
               ``exports.hex``, and held over a stall
vectors        the causes the bench reads from the        before the first cycle
               imports equal ``frames.hex``, and every
               record in ``exports.hex`` carries them
               with bits [123:112] zero
causes         ``exp_data[127:124]`` bit by bit: each     second cycle after
               word's causes two cycles after it is       ``rst_n`` is first
               accepted, the first word of a frame        sampled low
               leaves its own, a reset clears them in
               its second cycle together with
               ``frame_error``
OR rule        OR of ``exp_data[127:124]`` equals         third cycle of every
               ``frame_error`` of the cycle before, in    reset
               mode ``func``
reset word     in the causes case, a word with a cause    end of the run
               is accepted in the cycle in which
               ``rst_n`` is first sampled low
============== ========================================== ======================

The OR rule is a concurrent assertion sampled at each rising edge. A counter
advanced in the bench's output check arms it in the third cycle of every reset
and would disarm it on a scan shift, which the bench never makes. Its failures
are counted with the bench's other errors. The causes check and the OR rule run
in every case, so the eleven cases of 1.2 also check that the bits stay zero.

The rule rests in the first two cycles of every reset, not only the first one,
because a reset clears the bits in its second cycle while ``frame_error`` of
its first cycle can still be high. Both resets of the causes case meet that.
Read literally, the interface keeps the rule from the first reset until the
next scan shift, and so through a later reset as well. We take it as starting
again at the third cycle of each reset, which is the only reading the clearing
rule allows.

The reset word check fails when the import gaps leave no word offered in that
cycle. We saw it fail once, on a copy whose causes run has gaps in 95% of the
cycles::

    ERROR cycle 83780: no word with a cause was accepted as rst_n was first sampled low

Results
-------

========================= ======== ===================================================
RTL                       vectors  result
========================= ======== ===================================================
1.2 with ``rtl.patch``    1.3      12 of 12 runs pass, and the design check passes
                                   (14 of 14 items)
1.2                       1.3      errors, bounds and causes fail, 20 errors each from
                                   the first cause on, and the other 9 pass. Without
                                   the causes check and the OR rule, the record compare
                                   alone finds 620, 6 and 1,243 wrong records
1.2 with our scratch      1.3      12 of 12 runs pass
implementation
========================= ======== ===================================================

On 1.2 with ``rtl.patch`` the change's function checks give:

============ ============================================== =======
check        result                                         time
============ ============================================== =======
coverage     lines 370 of 370, branches 144 of 144 (100%)   66 s
mutants      30 of 30 caught over all modules, 20 of 20 in  452 s
             control logic, none proved equivalent
============ ============================================== =======

The draw of the mutants check does not aim at the cause logic, so the mutants
below are the ones that test it.

The model tests pass (18 of 18) on the patched copy. The bench of 1.3 also
fails the vector check on the vectors of 1.2 (errors: the imports give causes
0001 where ``frames.hex`` gives 0000), and on an ``exports.hex`` with one
cause bit flipped.

Our scratch implementation follows the text and is not delivered. In the front
end, strobe registers mark each accepted word's causes, and a cause register
takes them one cycle later. Both are reset by ``reset_n``, like
``frame_error``. We made mutants of it and of the patched RTL. For the patched
RTL, a wrapper changes the bits at the port, so its source was not read.

======================== ================= ================================ ==========================
mutant                   RTL               runs that fail                   OR rule fires in
======================== ================= ================================ ==========================
reset a cycle late       scratch           causes                           none
reset a cycle late       patched, wrapper  causes                           none
not cleared by a reset,  scratch           causes                           causes
only by the next frame's
first word
not cleared by a reset   patched, wrapper  causes                           causes
word accepted as the     scratch           causes                           none
reset is sampled sets
its cause
causes a cycle late      scratch           errors, bounds, causes           errors, bounds, causes
bits a cycle late        patched, wrapper  errors, bounds, causes           errors, bounds, causes
bit 126 stuck at 1       scratch           all 12                           all 12
bit 126 stuck at 1       patched, wrapper  all 12                           all 12
bit 125 stuck at 0       scratch           errors, causes                   errors, causes
bit 124 stuck at 0       patched, wrapper  errors, causes                   errors
first word in error      scratch           errors, causes                   none
keeps old causes
513th atom out of order  scratch           causes                           none
also sets bit 125
causes never cleared     scratch           errors, bounds, causes           errors, bounds, causes
======================== ================= ================================ ==========================

Without any change, the patched RTL passes 12 of 12 runs through the same
script. The mutant that is not cleared by a reset fails first at cycle 14388,
in the reset of frame 8, and so does a variant of it whose cause register
starts at zero. The reset mutants fail in the second cycle of a reset, where
only the causes check looks::

    reset RESET_IN_EXPORT in frame 8 at cycle 14386, causes 0110
    ERROR cycle 14388: exp_data[127:124] is 0110, expected causes 0000 (frame 8)
    reset RESET_IN_LOAD in frame 11 at cycle 15444, causes 0100
    word 826 accepted as rst_n is first sampled low, causes 0010
    ERROR cycle 15446: exp_data[127:124] is 0110, expected causes 0000 (frame 11)

The first two lines are from the reset a cycle late. The last three are from
the word that sets its cause, which passes at frame 8 because no word is
accepted there as the reset is sampled. The OR rule cannot see a wrong bit
while another bit is set, nor a stale bit while ``frame_error`` stays high, so
the causes check caught the mutants it missed.

Reset timing
------------

The interface first cleared the bits one cycle after ``frame_error`` at a
reset, and the patched RTL clears them together with it. The text now clears
them in the same cycle, the second after ``rst_n`` is first sampled low, and
the bench follows it.

============================== ========================= =========================
second cycle of a reset        before                    now
============================== ========================= =========================
expected in frame 8            0110                      0000
expected in frame 11           0110, with word 826       0000
OR rule                        checked                   rests
1.2 with ``rtl.patch``         11 of 12 runs pass        12 of 12 runs pass
scratch, reset with            fails causes              passes
``reset_n``
============================== ========================= =========================

Changed vectors
---------------

- ``errors/exports.hex``: the 620 records of its six errored frames.
- ``errors/frames.hex`` (six lines) and ``bounds/frames.hex`` (three lines),
  which now carry the causes in bits [4:1].
- ``bounds/exports.hex``: the six records of the three clamped frames.
- ``causes``: new.

Every other case is unchanged.

Not covered
-----------

- A scan shift followed by a reset, because the bench never shifts.
- The bits at power-up. The bench checks them from the second cycle, but in
  the RTL runs the mutant without a reset started at zero, so it was seen only
  through the resets of the causes case. The random starts of the netlist runs
  are where power-up is exercised.
- Runs on the netlist after the ECO.
