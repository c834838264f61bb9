diff --git a/model/README.rst b/model/README.rst
index f1ed9e8..810d89a 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -32,6 +32,11 @@ are derived from the same slot list under the bank rule, so the cycle count,
 the pair evaluations and the best 64-cycle window all describe the slots that
 produced the forces.
 
+The front end also records which error causes the frame met, as
+*Omeyocan-LRF interface* defines them under Errors, and every export record of
+the frame carries them in bits [127:124]. An atom beyond the 512th counts as
+that cause alone, even when its cell is also out of order.
+
 Every frame is checked against ``direct.py``. It sums, for each atom, the pair
 force over every partner inside the cutoff with the atom itself as the held
 atom. It uses no cells, groups or pair ownership, and it is written with NumPy
@@ -42,10 +47,11 @@ displacement (w = −2\ :sup:`31`) is always masked.
 
 The self-tests in ``tests/test_model.py`` cover rounding ties, saturation,
 antisymmetry, the forward neighbours, pair coverage, the cell table fill, the
-direct check, the bank rule on a hand-made frame, the front end errors, the
-tile exchange and reset, the kernel accuracy, the rounding classes of the
-vector generator, its case checks on a plain frame and the freshness of the
-vectors. They run with ``python3 -m pytest tests/test_model.py`` in about 45 s.
+direct check, the bank rule on a hand-made frame, the front end errors and
+their causes, the causes in the export records, the tile exchange and reset,
+the kernel accuracy, the rounding classes of the vector generator, its case
+checks on a plain frame and the freshness of the vectors. They run with
+``python3 -m pytest tests/test_model.py`` in about 45 s.
 
 Kernels
 -------
@@ -120,10 +126,10 @@ Vectors
 ``python3 tests/gen_cases.py`` writes every case in ``tests/cases``, and
 ``--check`` compares instead of writing. The generator runs each top-level
 frame through the unit model with its direct check, checks the expected
-``frame_error`` of each frame, and runs every frame of the reset case again
-after a different configuration to confirm that it stands alone. It also
-checks that the table, ties, rounding and tile_ties cases reach what they are
-built for, and stops with an error when one does not.
+``frame_error`` and error causes of each frame, and runs every frame of the
+reset case again after a different configuration to confirm that it stands
+alone. It also checks that the table, ties, rounding and tile_ties cases reach
+what they are built for, and stops with an error when one does not.
 
 ========== ====== ======== ======= ============ ========= =========
 case       frames words    records evaluations  C         best 64
@@ -139,6 +145,7 @@ reset      9      554      248     8,952        1,014     960
 table      2      630      400     52,328       3,828     1024
 ties       4      801      665     81,825       6,103     1024
 rounding   169    5,505    5,408   160,512      18,144    768
+causes     15     1,399    1,338   310,631      21,194    1024
 ========== ====== ======== ======= ============ ========= =========
 
 The workload frame reaches 16 evaluations per cycle over its best window and
diff --git a/model/unit.py b/model/unit.py
index ef90d69..9b9d348 100644
--- a/model/unit.py
+++ b/model/unit.py
@@ -3,9 +3,10 @@ from collections import namedtuple
 from .arith import CELLS, CUTOFF_LIMIT, HALF_SHELL, MASK32, wrap32
 from .direct import direct_forces
 from .tile import Tile, UndefinedConfig
-from .words import (CONFIG_COEFFICIENTS, CONFIG_CUTOFF, CONFIG_SELECT, IMPORT_CONFIG,
-                    IMPORT_LAST, IMPORT_RESERVED, SLOT_CONFIG, SLOT_EXCHANGE, SLOT_PAIR,
-                    config_kind, decode_atom_record, export_record, slot_data)
+from .words import (CAUSE_BEYOND, CAUSE_CLAMP, CAUSE_ORDER, CAUSE_UNKNOWN, CONFIG_COEFFICIENTS,
+                    CONFIG_CUTOFF, CONFIG_SELECT, IMPORT_CONFIG, IMPORT_LAST, IMPORT_RESERVED,
+                    SLOT_CONFIG, SLOT_EXCHANGE, SLOT_PAIR, config_kind, decode_atom_record,
+                    export_record, slot_data)
 
 MAX_ATOMS = 512
 WINDOW = 64
@@ -14,7 +15,7 @@ BANK_DISTANCE = 3
 Slot = namedtuple("Slot", "kind tile atom bank_address evaluations")
 FrameResult = namedtuple(
     "FrameResult",
-    "words atoms start exports error evaluations cycles best_window slots issue")
+    "words atoms start exports error causes evaluations cycles best_window slots issue")
 
 
 # LOAD PHASE
@@ -26,7 +27,7 @@ class FrontEnd:
     def load(self, words, configure):
         atoms = []
         previous_cell = -1
-        error = False
+        causes = 0
 
         for position, (imp_type, data) in enumerate(words):
             last = position == len(words) - 1
@@ -34,23 +35,27 @@ class FrontEnd:
                 raise ValueError("a frame ends with its only imp_type 1 word")
 
             if imp_type == IMPORT_RESERVED:
-                error = True
+                causes |= CAUSE_UNKNOWN
                 continue
 
             if imp_type == IMPORT_CONFIG:
                 kind = config_kind(data)
                 if kind == CONFIG_CUTOFF and data & MASK32 > CUTOFF_LIMIT:
                     data = (data & ~MASK32) | CUTOFF_LIMIT
-                    error = True
+                    causes |= CAUSE_CLAMP
                 elif kind not in (CONFIG_COEFFICIENTS, CONFIG_CUTOFF, CONFIG_SELECT):
-                    error = True
+                    causes |= CAUSE_UNKNOWN
                     continue
                 configure(data)
                 continue
 
+            # An atom beyond the 512th is counted as such alone, whatever its cell
             atom = decode_atom_record(data, len(atoms))
-            if len(atoms) == MAX_ATOMS or atom.cell < previous_cell:
-                error = True
+            if len(atoms) == MAX_ATOMS:
+                causes |= CAUSE_BEYOND
+                continue
+            if atom.cell < previous_cell:
+                causes |= CAUSE_ORDER
                 continue
             for cell in range(previous_cell + 1, atom.cell + 1):
                 self.start[cell] = atom.address
@@ -59,7 +64,7 @@ class FrontEnd:
 
         for cell in range(previous_cell + 1, CELLS + 1):
             self.start[cell] = len(atoms)
-        return atoms, error
+        return atoms, causes
 
 
 # COMPUTE PHASE
@@ -131,7 +136,7 @@ class Unit:
             tile.step(SLOT_CONFIG, 0, word)
 
     def run_frame(self, words):
-        atoms, error = self.front_end.load(words, self.configure)
+        atoms, causes = self.front_end.load(words, self.configure)
         start = list(self.front_end.start)
 
         slots = schedule(atoms, start, self.tile_count)
@@ -145,11 +150,12 @@ class Unit:
         exports = []
         for atom in atoms:
             force = self.banks[atom.address]
-            exports.append((int(atom.address == len(atoms) - 1), export_record(force, atom.ident)))
+            last = int(atom.address == len(atoms) - 1)
+            exports.append((last, export_record(force, atom.ident, causes)))
             self.banks[atom.address] = [0, 0, 0]
 
         evaluations = sum(cycle[1] for cycle in cycles if cycle is not None)
-        return FrameResult(len(words), atoms, start, exports, error, evaluations,
+        return FrameResult(len(words), atoms, start, exports, causes != 0, causes, evaluations,
                            len(cycles), best_window(cycles), slots, cycles)
 
     def execute(self, slot):
diff --git a/model/words.py b/model/words.py
index 418d84f..34a169e 100644
--- a/model/words.py
+++ b/model/words.py
@@ -18,6 +18,11 @@ SLOT_PAIR = 1
 SLOT_EXCHANGE = 2
 SLOT_CONFIG = 3
 
+CAUSE_BEYOND = 1    # atom beyond the 512th
+CAUSE_ORDER = 2     # atom below the previous stored atom's cell
+CAUSE_CLAMP = 4     # cutoff above the limit
+CAUSE_UNKNOWN = 8   # reserved imp_type or unknown configuration kind
+
 MASK18 = (1 << 18) - 1
 
 
@@ -36,9 +41,10 @@ def decode_atom_record(data, address=None):
                 address, cell_of(x, y, z))
 
 
-def export_record(force, ident):
+def export_record(force, ident, causes=0):
     fx, fy, fz = force
-    return (fx & MASK32) | (fy & MASK32) << 32 | (fz & MASK32) << 64 | (ident & 0xFFFF) << 96
+    return ((fx & MASK32) | (fy & MASK32) << 32 | (fz & MASK32) << 64 | (ident & 0xFFFF) << 96
+            | (causes & 15) << 124)
 
 
 # CONFIGURATION WORDS
diff --git a/tests/test_model.py b/tests/test_model.py
index b3f1b52..7b38211 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -17,9 +17,10 @@ from model.kernel_table import KERNEL_CUTOFF, TABLES  # noqa: E402
 from model.unit import Slot  # noqa: E402
 from model.kernels import (fit_tables, kernel_errors, kernel_tolerance,  # noqa: E402
                            pair_force_errors)
-from model.words import (IMPORT_ATOM, IMPORT_CONFIG, IMPORT_LAST, IMPORT_RESERVED,  # noqa: E402
-                         SLOT_EXCHANGE, SLOT_PAIR, Atom, atom_record, coefficient_word,
-                         cutoff_word, full_config_words, select_word, slot_data)
+from model.words import (CAUSE_BEYOND, CAUSE_CLAMP, CAUSE_ORDER, CAUSE_UNKNOWN,  # noqa: E402
+                         IMPORT_ATOM, IMPORT_CONFIG, IMPORT_LAST, IMPORT_RESERVED, SLOT_EXCHANGE,
+                         SLOT_PAIR, Atom, atom_record, coefficient_word, cutoff_word,
+                         full_config_words, select_word, slot_data)
 import gen_cases  # noqa: E402
 
 MASK32 = (1 << 32) - 1
@@ -269,6 +270,74 @@ def test_front_end_errors():
     assert not result.error and unit.tiles[0].select == 1
 
 
+def test_front_end_causes():
+    rng = random.Random(12)
+    front_end = FrontEnd()
+    ignore = lambda word: None  # noqa: E731
+
+    def causes(words):
+        return front_end.load(words, ignore)[1]
+
+    # Each cause alone, and the limit itself is no cause
+    values = uniform_values(rng, 40)
+    assert causes(frame_words(values)) == 0
+    assert causes(frame_words(uniform_values(rng, 513))) == CAUSE_BEYOND
+    stray = atoms_from_cells(rng, [0])[0]
+    assert cell_of(*values[29][:3]) > 0
+    assert causes(frame_words(values[:30] + [stray] + values[30:])) == CAUSE_ORDER
+    for cutoff, expected in ((CUTOFF_LIMIT, 0), (CUTOFF_LIMIT + 1, CAUSE_CLAMP),
+                             (MASK32, CAUSE_CLAMP)):
+        assert causes(frame_words(values, [cutoff_word(cutoff)])) == expected
+    assert causes([(IMPORT_RESERVED, cutoff_word(MASK32))] + frame_words(values)) == CAUSE_UNKNOWN
+    for kind in range(3, 16):
+        assert causes(frame_words(values, [select_word(0) | kind << 124])) == CAUSE_UNKNOWN
+
+    # A 513th atom below the previous cell counts as beyond the 512th only
+    values = uniform_values(rng, 512)
+    assert cell_of(*values[-1][:3]) > 0
+    assert causes(frame_words(values + [stray])) == CAUSE_BEYOND
+    assert causes(frame_words(values + [stray, values[-1], stray])) == CAUSE_BEYOND
+
+    # Causes add up within a frame, and each frame starts clear
+    words = frame_words(values[:100] + [stray] + values[100:] + [stray],
+                        [cutoff_word(MASK32), 9 << 124])
+    words.insert(50, (IMPORT_RESERVED, 0))
+    assert causes(words) == CAUSE_BEYOND | CAUSE_ORDER | CAUSE_CLAMP | CAUSE_UNKNOWN
+    assert causes(frame_words(values[:20], [cutoff_word(MASK32)])) == CAUSE_CLAMP
+    assert causes(frame_words(values[:20])) == 0
+
+
+def test_export_causes():
+    rng = random.Random(13)
+    unit = Unit()
+
+    def records(words):
+        result = unit.run_frame(words)
+        assert result.error == (result.causes != 0)
+        assert all((data >> 112) & 0xFFF == 0 for _, data in result.exports)
+        assert {data >> 124 for _, data in result.exports} == {result.causes}
+        return result
+
+    values = uniform_values(rng, 40)
+    stray = atoms_from_cells(rng, [0])[0]
+    assert cell_of(*values[19][:3]) > 0
+    result = records(frame_words(values[:20] + [stray] + values[20:], full_config()))
+    assert result.causes == CAUSE_ORDER and len(result.exports) == 40
+
+    words = frame_words(values, [cutoff_word(CUTOFF_LIMIT + 1)])
+    result = records([(IMPORT_RESERVED, 0)] + words)
+    assert result.causes == CAUSE_CLAMP | CAUSE_UNKNOWN
+
+    # The forces and IDs are those of a clean frame, and the next frame exports no causes
+    clean = Unit()
+    for word in full_config(cutoff=CUTOFF_LIMIT):
+        clean.configure(word)
+    mask = (1 << 124) - 1
+    assert [(last, data & mask) for last, data in result.exports] == clean.run_frame(
+        frame_words(values)).exports
+    assert records(frame_words(values)).causes == 0
+
+
 def test_tile_exchange():
     tile = Tile()
     for word in full_config():
