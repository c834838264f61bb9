diff --git a/rtl/unit/lrf_export.sv b/rtl/unit/lrf_export.sv
index 1fe9b14..398b490 100644
--- a/rtl/unit/lrf_export.sv
+++ b/rtl/unit/lrf_export.sv
@@ -8,6 +8,7 @@ module lrf_export (
   input  logic [95:0]  record_force,
   input  logic [15:0]  record_id,
   input  logic         record_last,
+  input  logic [3:0]   record_causes,
   output logic         record_space,
 
   output logic         exp_valid,
@@ -43,7 +44,8 @@ module lrf_export (
   // The buffer entries have no reset, so the flag is qualified to stay known
   assign exp_last = exp_valid && head[112];
   assign exp_data[111:0] = head[111:0];
-  assign exp_data[127:112] = '0;
+  assign exp_data[123:112] = '0;
+  assign exp_data[127:124] = record_causes;
   assign frame_sent = pop && exp_last;
 
   always_ff @(posedge clk) begin
diff --git a/rtl/unit/lrf_front_end.sv b/rtl/unit/lrf_front_end.sv
index 0254471..7010a68 100644
--- a/rtl/unit/lrf_front_end.sv
+++ b/rtl/unit/lrf_front_end.sv
@@ -9,6 +9,7 @@ module lrf_front_end (
   input  logic [1:0]           imp_type,
   output logic                 imp_ready,
   output logic                 frame_error,
+  output logic [3:0]           error_causes,
   input  logic                 load_start,
 
   output logic                 position_write,
@@ -141,6 +142,36 @@ module lrf_front_end (
 
   assign frame_loaded = word_last;
 
+  // ERROR CAUSES
+
+  // The causes follow frame_error a cycle later and come from registers of
+  // the accepted word, so the compare paths from imp_data keep their loads
+  logic       cause_first;    // the accepted word opened a frame
+  logic       cause_atom;
+  logic       cause_full;     // an atom beyond the 512th
+  logic       cause_other;    // a configuration or reserved word
+  logic [3:0] word_causes;
+
+  always_ff @(posedge clk) begin
+    cause_first <= accept & first_word;
+    cause_atom <= accept & is_atom;
+    cause_full <= accept & is_atom & atom_count == ATOM_LIMIT;
+    cause_other <= accept & imp_type[1];
+  end
+
+  assign word_causes[0] = cause_full;
+  assign word_causes[1] = cause_atom & !cause_full & !word_store;
+  assign word_causes[2] = word_config & word_clamp;
+  assign word_causes[3] = cause_other & !word_config;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      error_causes <= '0;
+    end else begin
+      error_causes <= word_causes | (error_causes & {4{!cause_first}});
+    end
+  end
+
   // CELL START TABLE
 
   logic [4:0]  word_cell_number;
diff --git a/rtl/unit/lrf_unit.sv b/rtl/unit/lrf_unit.sv
index b7dc703..bd4c2ae 100644
--- a/rtl/unit/lrf_unit.sv
+++ b/rtl/unit/lrf_unit.sv
@@ -54,6 +54,7 @@ module lrf_unit #(
   logic [9:0]        atom_count;
   logic [26:0][9:0]  cell_start;
   logic [26:0]       cell_occupied;
+  logic [3:0]        error_causes;
 
   assign load_start = clear_done || frame_sent;
 
@@ -66,6 +67,7 @@ module lrf_unit #(
     .imp_type               (imp_type),
     .imp_ready              (imp_ready),
     .frame_error            (frame_error),
+    .error_causes           (error_causes),
     .load_start             (load_start),
     .position_write         (position_write),
     .position_write_address (position_write_address),
@@ -193,6 +195,7 @@ module lrf_unit #(
     .record_force (record_force),
     .record_id    (position_data[127:112]),
     .record_last  (record_last),
+    .record_causes (error_causes),
     .record_space (export_space),
     .exp_valid    (exp_valid),
     .exp_data     (exp_data),
