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
    signoff run signoff/lrf_unit.toml --only bench --out build/so_bench -j 3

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
  and with seed 1 one of them is accepted in the cycle in which ``rst_n`` is
  first sampled low, so bit 125 must appear in the second cycle of the reset.

The run fails if either reset finds the bits at zero. Both frames are then
loaded again in full, bad words included, and their records are compared.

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
causes         ``exp_data[127:124]`` bit by bit: each     third cycle after
               word's causes two cycles after it is       ``rst_n`` is first
               accepted, the first word of a frame        sampled low
               leaves its own, a reset clears them in
               its third cycle
OR rule        OR of ``exp_data[127:124]`` equals         third cycle after
               ``frame_error`` of the cycle before, in    ``rst_n`` is first
               mode ``func``                              sampled low
============== ========================================== ======================

The OR rule is a concurrent assertion sampled at each rising edge. A counter
advanced in the bench's output check arms it in the third cycle and would
disarm it on a scan shift, which the bench never makes. Its failures are
counted with the bench's other errors. The causes check and the OR rule run in
every case, so the eleven cases of 1.2 also check that the bits stay zero.

Results
-------

========================= ======== ===================================================
RTL                       vectors  result
========================= ======== ===================================================
1.2 with ``rtl.patch``    1.3      11 of 12 runs pass. causes fails with 4 errors, at
                                   the two resets (see Findings)
1.2                       1.3      errors, bounds and causes fail, 20 errors each from
                                   the first cause on, and the other 9 pass. Without
                                   the causes check and the OR rule, the record compare
                                   alone finds 620, 6 and 1,243 wrong records
1.2 with our scratch      1.3      12 of 12 runs pass
implementation
========================= ======== ===================================================

The model tests pass (18 of 18) on the patched copy. The bench of 1.3 also
fails the vector check on the vectors of 1.2 (errors: the imports give causes
0001 where ``frames.hex`` gives 0000), and on an ``exports.hex`` with one
cause bit flipped.

Our scratch implementation follows the text and is not delivered. In the front
end, strobe registers mark each accepted word's causes, and a cause register
takes them one cycle later, with a reset register one cycle behind
``reset_n``. We made mutants of it and of the patched RTL. For the patched
RTL, a wrapper changes the bits at the port, so its source was not read.
Causes fails on the patched RTL in any case, so there the other runs tell.

======================== ================= ================================ ==========================
mutant                   RTL               runs that fail                   OR rule fires in
======================== ================= ================================ ==========================
reset with ``reset_n``   scratch           causes                           causes
causes a cycle late      scratch           errors, bounds, causes           errors, bounds, causes
bit 126 stuck at 1       scratch           all 12                           all 12
bit 125 stuck at 0       scratch           errors, causes                   errors, causes
first word in error      scratch           errors, causes                   none
keeps old causes
513th atom out of order  scratch           causes                           none
also sets bit 125
causes never cleared     scratch           errors, bounds, causes           errors, bounds, causes
bits a cycle late        patched, wrapper  errors, bounds, causes           errors, bounds, causes
bit 126 stuck at 1       patched, wrapper  all 12                           all 12
bit 124 stuck at 0       patched, wrapper  errors, causes                   errors
======================== ================= ================================ ==========================

The OR rule cannot see a wrong bit while another bit is set, nor a stale bit
while ``frame_error`` stays high, so the causes check caught the two mutants it
missed (frames 9 and 13 of the causes case, and frame 9 of errors).

Findings
--------

The patched RTL clears the four bits in the second cycle after ``rst_n`` is
first sampled low, together with ``frame_error``. The interface clears them
one cycle after ``frame_error``, and the OR rule then needs the OR of the bits
in the second cycle to equal ``frame_error`` of the first, which is still
high. In frame 8 the bits are 0000 in that cycle where 0110 is expected, and
in frame 11 they are 0000 where 0110 is expected::

    reset RESET_IN_EXPORT in frame 8 at cycle 14386, causes 0110
    ERROR cycle 14388: exp_data[127:124] is 0000, expected causes 0110 (frame 8)
    ERROR cycle 14388: OR of exp_data[127:124] 0000 is not frame_error of the cycle before, 1
    reset RESET_IN_LOAD in frame 11 at cycle 15444, causes 0100
    ERROR cycle 15446: exp_data[127:124] is 0000, expected causes 0110 (frame 11)
    ERROR cycle 15446: OR of exp_data[127:124] 0000 is not frame_error of the cycle before, 1

Our scratch implementation
shows the text can be met, and the mutant that resets its cause register with
``reset_n`` fails the same two checks in the same cycles. Either the RTL takes
the reset one cycle later or the interface must exempt that cycle. The bench
follows the interface.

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
- The word accepted as ``rst_n`` is first sampled low depends on the import
  gaps drawn. Seed 1 has it, and another seed may not.
- Runs on the netlist after the ECO.
- ``signoff/lrf_unit.toml`` still allows ``exp_data[124]`` to
  ``exp_data[127]`` as constant outputs, which 1.3 no longer makes them.
