diff --git a/model/unit.py b/model/unit.py
index 9b9d348..ae05f5b 100644
--- a/model/unit.py
+++ b/model/unit.py
@@ -151,7 +151,7 @@ class Unit:
         for atom in atoms:
             force = self.banks[atom.address]
             last = int(atom.address == len(atoms) - 1)
-            exports.append((last, export_record(force, atom.ident, causes)))
+            exports.append((last, export_record(force, atom.ident, causes, atom.address == 0)))
             self.banks[atom.address] = [0, 0, 0]
 
         evaluations = sum(cycle[1] for cycle in cycles if cycle is not None)
diff --git a/model/words.py b/model/words.py
index 34a169e..1f18eb2 100644
--- a/model/words.py
+++ b/model/words.py
@@ -41,10 +41,11 @@ def decode_atom_record(data, address=None):
                 address, cell_of(x, y, z))
 
 
-def export_record(force, ident, causes=0):
+def export_record(force, ident, causes=0, first=False):
+    """Bit 123 marks the first record of a frame."""
     fx, fy, fz = force
     return ((fx & MASK32) | (fy & MASK32) << 32 | (fz & MASK32) << 64 | (ident & 0xFFFF) << 96
-            | (causes & 15) << 124)
+            | int(first) << 123 | (causes & 15) << 124)
 
 
 # CONFIGURATION WORDS
diff --git a/rtl/unit/lrf_export.sv b/rtl/unit/lrf_export.sv
index 398b490..0556f31 100644
--- a/rtl/unit/lrf_export.sv
+++ b/rtl/unit/lrf_export.sv
@@ -24,6 +24,7 @@ module lrf_export (
   logic [2:0][112:0] entry;
   logic [112:0]      head;
   logic              pop;
+  logic              first_pending;   // the next record popped opens a frame
 
   // A record lands one cycle after its read, so a read is started only if the
   // buffer still has room for it with the record already on its way
@@ -44,15 +45,19 @@ module lrf_export (
   // The buffer entries have no reset, so the flag is qualified to stay known
   assign exp_last = exp_valid && head[112];
   assign exp_data[111:0] = head[111:0];
-  assign exp_data[123:112] = '0;
+  assign exp_data[122:112] = '0;
   assign exp_data[127:124] = record_causes;
   assign frame_sent = pop && exp_last;
 
+  // Bit 123 marks the first record of a frame, qualified like exp_last
+  assign exp_data[123] = exp_valid && first_pending;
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
@@ -60,6 +65,7 @@ module lrf_export (
       end
       if (pop) begin
         read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
+        first_pending <= exp_last;
       end
     end
   end
diff --git a/tb/lrf_unit_tb.sv b/tb/lrf_unit_tb.sv
index 12b880c..a0e497d 100644
--- a/tb/lrf_unit_tb.sv
+++ b/tb/lrf_unit_tb.sv
@@ -324,8 +324,8 @@ module lrf_unit_tb;
         fail($sformatf("frame %0d: the imports give causes %b, frames.hex gives %b", f, causes, frame_causes(f)));
       end
       for (int r = record_start[f]; r < record_start[f + 1]; r++) begin
-        if (export_records[r][127:112] != {causes, 12'd0}) begin
-          fail($sformatf("exports.hex record %0d: bits [127:112] are %h, expected causes %b and zeros", r,
+        if (export_records[r][127:112] != {causes, r == record_start[f], 11'd0}) begin
+          fail($sformatf("exports.hex record %0d: bits [127:112] are %h, expected causes %b, the mark and zeros", r,
                          export_records[r][127:112], causes));
         end
       end
diff --git a/tests/test_model.py b/tests/test_model.py
index 7b38211..299881c 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -314,7 +314,8 @@ def test_export_causes():
     def records(words):
         result = unit.run_frame(words)
         assert result.error == (result.causes != 0)
-        assert all((data >> 112) & 0xFFF == 0 for _, data in result.exports)
+        assert all((data >> 112) & 0x7FF == 0 for _, data in result.exports)
+        assert [data >> 123 & 1 for _, data in result.exports] == [1] + [0] * (len(result.exports) - 1)
         assert {data >> 124 for _, data in result.exports} == {result.causes}
         return result
 
