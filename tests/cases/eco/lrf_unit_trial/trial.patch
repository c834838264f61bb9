diff --git a/model/unit.py b/model/unit.py
index ef90d69..f3dca4f 100644
--- a/model/unit.py
+++ b/model/unit.py
@@ -145,7 +145,8 @@ class Unit:
         exports = []
         for atom in atoms:
             force = self.banks[atom.address]
-            exports.append((int(atom.address == len(atoms) - 1), export_record(force, atom.ident)))
+            exports.append((int(atom.address == len(atoms) - 1),
+                            export_record(force, atom.ident, atom.address == 0)))
             self.banks[atom.address] = [0, 0, 0]
 
         evaluations = sum(cycle[1] for cycle in cycles if cycle is not None)
diff --git a/model/words.py b/model/words.py
index 418d84f..3c3be0a 100644
--- a/model/words.py
+++ b/model/words.py
@@ -36,9 +36,11 @@ def decode_atom_record(data, address=None):
                 address, cell_of(x, y, z))
 
 
-def export_record(force, ident):
+def export_record(force, ident, first=False):
+    """Bit 127 marks the first record of a frame."""
     fx, fy, fz = force
-    return (fx & MASK32) | (fy & MASK32) << 32 | (fz & MASK32) << 64 | (ident & 0xFFFF) << 96
+    return ((fx & MASK32) | (fy & MASK32) << 32 | (fz & MASK32) << 64 | (ident & 0xFFFF) << 96
+            | int(first) << 127)
 
 
 # CONFIGURATION WORDS
diff --git a/rtl/unit/lrf_export.sv b/rtl/unit/lrf_export.sv
index 1fe9b14..0d1c48c 100644
--- a/rtl/unit/lrf_export.sv
+++ b/rtl/unit/lrf_export.sv
@@ -23,6 +23,7 @@ module lrf_export (
   logic [2:0][112:0] entry;
   logic [112:0]      head;
   logic              pop;
+  logic              first_pending;   // the next record popped opens a frame
 
   // A record lands one cycle after its read, so a read is started only if the
   // buffer still has room for it with the record already on its way
@@ -43,14 +44,18 @@ module lrf_export (
   // The buffer entries have no reset, so the flag is qualified to stay known
   assign exp_last = exp_valid && head[112];
   assign exp_data[111:0] = head[111:0];
-  assign exp_data[127:112] = '0;
+  assign exp_data[126:112] = '0;
   assign frame_sent = pop && exp_last;
 
+  // Bit 127 marks the first record of a frame, qualified like exp_last
+  assign exp_data[127] = exp_valid && first_pending;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       count <= '0;
       write_pointer <= '0;
       read_pointer <= '0;
+      first_pending <= 1'b1;
     end else begin
       count <= count + 2'(record_valid) - 2'(pop);
       if (record_valid) begin
@@ -58,6 +63,7 @@ module lrf_export (
       end
       if (pop) begin
         read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
+        first_pending <= exp_last;
       end
     end
   end
