diff --git a/designs/lrf_unit.json b/designs/lrf_unit.json
index 9208815..bf327d8 100644
--- a/designs/lrf_unit.json
+++ b/designs/lrf_unit.json
@@ -59,7 +59,8 @@
       "+test=reset",
       "+test=table",
       "+test=ties",
-      "+test=rounding"
+      "+test=rounding",
+      "+test=causes"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/lrf_unit_tb.sv b/tb/lrf_unit_tb.sv
index 74e147c..12b880c 100644
--- a/tb/lrf_unit_tb.sv
+++ b/tb/lrf_unit_tb.sv
@@ -14,6 +14,10 @@ module lrf_unit_tb;
   localparam int ERROR_LIMIT = 20;
   localparam int MAX_ATOMS = 512;
   localparam logic [31:0] CUTOFF_LIMIT = 32'd1_073_676_289;
+  localparam logic [3:0]  CAUSE_BEYOND = 4'b0001;
+  localparam logic [3:0]  CAUSE_ORDER = 4'b0010;
+  localparam logic [3:0]  CAUSE_CLAMP = 4'b0100;
+  localparam logic [3:0]  CAUSE_UNKNOWN = 4'b1000;
 
   typedef enum int {
     FLAG_ANY,
@@ -78,6 +82,7 @@ module lrf_unit_tb;
   int           record_total = 0;
   int           word_start[];
   bit           word_error[];
+  logic [3:0]   word_causes[];
   int           leading_config[];
   int           record_start[];
   int           measured_cycles[];
@@ -125,6 +130,13 @@ module lrf_unit_tb;
   int         flag_frame = 0;
   bit         flag_expected = 1'b0;
 
+  // error causes after the edge ahead, and as exported now
+  logic [3:0] causes_expected = '0;
+  logic [3:0] causes_due = '0;
+  bit         causes_known = 1'b0;
+  bit         causes_due_known = 1'b0;
+  int         rule_age = 0;
+
   // reset control
   bit     rst_at_edge = 1'b0;
   bit     was_in_reset = 1'b0;
@@ -147,12 +159,17 @@ module lrf_unit_tb;
   int           next_event = 0;
   bit           skip_config = 1'b0;
   bit           drop_frame = 1'b0;
+  bit           reset_edge = 1'b0;
+  int           words_with_reset = 0;
 
   // ERRORS AND END OF RUN
   task automatic finish_run();
     if (errors == 0 && next_event < reset_events.size()) begin
       fail($sformatf("reset event %s never applied", reset_events[next_event].name()));
     end
+    if (errors == 0 && test_name == "causes" && words_with_reset == 0) begin
+      fail("no word with a cause was accepted as rst_n was first sampled low");
+    end
     if (errors == 0 && !overhead_known) begin
       fail("no frame was exported, so the compute overhead was never measured");
     end
@@ -238,6 +255,10 @@ module lrf_unit_tb;
     return frame_lines[f][0];
   endfunction
 
+  function automatic logic [3:0] frame_causes(input int f);
+    return frame_lines[f][4:1];
+  endfunction
+
   // IMPORT RULES
   function automatic int axis_cell(input logic [31:0] coordinate);
     logic [33:0] scaled;
@@ -249,7 +270,7 @@ module lrf_unit_tb;
     return axis_cell(record[31:0]) + 3 * axis_cell(record[63:32]) + 9 * axis_cell(record[95:64]);
   endfunction
 
-  // Marks the words that set frame_error and counts the atoms each frame stores.
+  // Marks the words that set frame_error with their causes and counts the atoms each frame stores.
   task automatic classify_imports();
     logic [1:0]   kind;
     logic [127:0] data;
@@ -257,33 +278,40 @@ module lrf_unit_tb;
     int           previous_cell;
     int           home_cell;
     bit           any_error;
+    logic [3:0]   causes;
 
     word_error = new[word_total];
+    word_causes = new[word_total];
     leading_config = new[frame_total];
     for (int f = 0; f < frame_total; f++) begin
       stored = 0;
       previous_cell = -1;
       any_error = 1'b0;
+      causes = '0;
       leading_config[f] = 0;
       for (int w = word_start[f]; w < word_start[f + 1]; w++) begin
         kind = import_words[w][129:128];
         data = import_words[w][127:0];
-        word_error[w] = 1'b0;
+        word_causes[w] = '0;
         if (kind == 2'd3) begin
-          word_error[w] = 1'b1;
+          word_causes[w] = CAUSE_UNKNOWN;
         end else if (kind == 2'd2) begin
-          if (data[127:124] > 4'd2) word_error[w] = 1'b1;
-          if (data[127:124] == 4'd1 && data[31:0] > CUTOFF_LIMIT) word_error[w] = 1'b1;
+          if (data[127:124] > 4'd2) word_causes[w] = CAUSE_UNKNOWN;
+          if (data[127:124] == 4'd1 && data[31:0] > CUTOFF_LIMIT) word_causes[w] = CAUSE_CLAMP;
         end else begin
           home_cell = atom_cell(data);
-          if (stored == MAX_ATOMS || home_cell < previous_cell) begin
-            word_error[w] = 1'b1;
+          if (stored == MAX_ATOMS) begin
+            word_causes[w] = CAUSE_BEYOND;
+          end else if (home_cell < previous_cell) begin
+            word_causes[w] = CAUSE_ORDER;
           end else begin
             stored++;
             previous_cell = home_cell;
           end
         end
+        word_error[w] = |word_causes[w];
         any_error |= word_error[w];
+        causes |= word_causes[w];
         if (kind == 2'd2 && !any_error && leading_config[f] == w - word_start[f]) leading_config[f]++;
       end
       if (stored != frame_atoms(f)) begin
@@ -292,6 +320,15 @@ module lrf_unit_tb;
       if (any_error != frame_flag(f)) begin
         fail($sformatf("frame %0d: the imports give frame_error %b, frames.hex gives %b", f, any_error, frame_flag(f)));
       end
+      if (causes != frame_causes(f)) begin
+        fail($sformatf("frame %0d: the imports give causes %b, frames.hex gives %b", f, causes, frame_causes(f)));
+      end
+      for (int r = record_start[f]; r < record_start[f + 1]; r++) begin
+        if (export_records[r][127:112] != {causes, 12'd0}) begin
+          fail($sformatf("exports.hex record %0d: bits [127:112] are %h, expected causes %b and zeros", r,
+                         export_records[r][127:112], causes));
+        end
+      end
     end
   endtask
 
@@ -383,7 +420,7 @@ module lrf_unit_tb;
       record_start[f + 1] = record_start[f] + frame_atoms(f);
       measured_cycles[f] = -1;
       if (frame_issue(f) > longest_issue) longest_issue = frame_issue(f);
-      if (frame_lines[f][15:1] != 0) fail($sformatf("frames.hex frame %0d: bits [15:1] are not zero", f));
+      if (frame_lines[f][15:5] != 0) fail($sformatf("frames.hex frame %0d: bits [15:5] are not zero", f));
       if (frame_words(f) == 0) fail($sformatf("frames.hex frame %0d: no import words", f));
     end
     if (word_start[frame_total] != word_total) begin
@@ -436,6 +473,12 @@ module lrf_unit_tb;
         pause_percent = 35;
         pause_burst = 24;
       end
+      "causes": begin
+        gap_percent = 10;
+        gap_burst = 3;
+        pause_percent = 30;
+        pause_burst = 8;
+      end
       default: begin
         gap_percent = 10;
         gap_burst = 4;
@@ -448,9 +491,17 @@ module lrf_unit_tb;
       reset_events = '{RESET_IN_LOAD, RESET_IN_COMPUTE, RESET_IN_EXPORT, RESET_IN_CLEAR, RESET_BACK_TO_BACK,
                        RESET_DROP_FRAME};
       reset_targets = '{0, 1, 2, 2, 3, 6};
-      foreach (reset_targets[i]) begin
-        if (reset_targets[i] > frame_total - 1) reset_targets[i] = frame_total - 1;
-      end
+    end
+
+    // Frames 8 and 11 have causes set when the reset comes, in the export and in the load. Every word
+    // of frame 11 after the midpoint has a cause, so the word accepted as rst_n is first sampled low
+    // would show it in the second cycle of the reset, where the reset must already have cleared all four.
+    if (test_name == "causes") begin
+      reset_events = '{RESET_IN_EXPORT, RESET_IN_LOAD};
+      reset_targets = '{8, 11};
+    end
+    foreach (reset_targets[i]) begin
+      if (reset_targets[i] > frame_total - 1) reset_targets[i] = frame_total - 1;
     end
 
     idle_limit = longest_issue + 4 * READY_LIMIT + 2000;
@@ -486,7 +537,9 @@ module lrf_unit_tb;
 
   task automatic drive_reset();
     if (reset_remaining == 0 && second_reset_gap == 0 && reset_due()) begin
-      $display("reset %s in frame %0d at cycle %0d", reset_events[next_event].name(), active_frame, cycle);
+      $display("reset %s in frame %0d at cycle %0d, causes %b", reset_events[next_event].name(), active_frame, cycle,
+               exp_data[127:124]);
+      if (test_name == "causes" && exp_data[127:124] == 4'd0) fail("reset applied with no cause set");
       reset_remaining = RESET_CYCLES;
       if (reset_events[next_event] == RESET_BACK_TO_BACK) second_reset_gap = 1;
       skip_config = reset_events[next_event] inside {RESET_IN_LOAD, RESET_IN_COMPUTE, RESET_IN_EXPORT};
@@ -513,6 +566,7 @@ module lrf_unit_tb;
 
     rst_at_edge = rst_n;
     drive_reset();
+    reset_edge = rst_at_edge && !rst_n;
 
     // import stream
     if (!offer_open && word_index < word_total) begin
@@ -613,10 +667,18 @@ module lrf_unit_tb;
       f = active_frame;
     end
 
-    // the first word clears frame_error, later errors add to it
-    if (!frame_started) flag_expected = 1'b0;
+    // the first word clears frame_error and the causes, later errors add to them
+    if (!frame_started) begin
+      flag_expected = 1'b0;
+      causes_expected = '0;
+    end
     frame_started = 1'b1;
+    if (reset_edge && word_error[word_index]) begin
+      $display("word %0d accepted as rst_n is first sampled low, causes %b", word_index, word_causes[word_index]);
+      words_with_reset++;
+    end
     flag_expected |= word_error[word_index];
+    causes_expected |= word_causes[word_index];
     flag_rule = flag_expected ? FLAG_HIGH : FLAG_LOW;
     flag_delay = 0;
     flag_frame = f;
@@ -707,10 +769,36 @@ module lrf_unit_tb;
     end
   endtask
 
+  // The causes follow the front end's flag one cycle later, bit by bit. A reset clears them together
+  // with the flag, in its second cycle, so the causes of a word accepted as rst_n is first sampled low
+  // never show. A scan shift leaves them unknown until the next reset.
+  task automatic check_causes(input bit in_reset);
+    if (causes_due_known && exp_data[127:124] !== causes_due) begin
+      fail($sformatf("exp_data[127:124] is %b, expected causes %b (frame %0d)", exp_data[127:124], causes_due,
+                     active_frame));
+    end
+    causes_due = causes_expected;
+    causes_due_known = causes_known;
+    if (in_reset) begin
+      causes_expected = '0;
+      causes_known = 1'b1;
+      causes_due = '0;
+      causes_due_known = 1'b1;
+    end
+    if (in_reset && !was_in_reset) rule_age = 1;
+    else if (rule_age > 0 && rule_age < 3) rule_age++;
+    if (scan_en !== 1'b0) begin
+      causes_known = 1'b0;
+      causes_due_known = 1'b0;
+      rule_age = 0;
+    end
+  endtask
+
   task automatic check_outputs();
     bit in_reset;
 
     in_reset = !rst_at_edge;
+    check_causes(in_reset);
 
     // handshakes blocked in reset
     if (in_reset) begin
@@ -788,6 +876,15 @@ module lrf_unit_tb;
     last_exp_valid = (exp_valid === 1'b1);
   endtask
 
+  // OR RULE
+  // In mode func, from the third cycle after rst_n is first sampled low until a scan shift, the OR of
+  // exp_data[127:124] is frame_error of the cycle before. rule_age counts those cycles in check_causes.
+  // Every reset starts the count again, because it clears the causes in its second cycle while
+  // frame_error of its first cycle may still be high.
+  assert property (@(posedge clk) rule_age == 3 && scan_en === 1'b0 |-> (|exp_data[127:124]) === $past(frame_error))
+  else fail($sformatf("OR of exp_data[127:124] %b is not frame_error of the cycle before, %b",
+                      $sampled(exp_data[127:124]), $past(frame_error)));
+
   // CYCLE
   task automatic step();
     @(negedge clk);
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index c8da4a7..ca357df 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -551,6 +551,54 @@ def case_errors():
     return frames
 
 
+def case_causes():
+    rng = random.Random(1018)
+    frames = [uniform_frame(rng, 24, full_config())]
+
+    def below(cell):
+        return [(IMPORT_ATOM, atom_record(*atom_in_cell(rng, cell)))]
+
+    # A 513th atom in order and an unknown kind among the atoms, then a clean frame
+    atoms = atoms_in_order([uniform_atom(rng) for _ in range(513)])
+    frames.append(frame(atoms[:300], config([select_word(1) | 5 << 124]), atoms[300:]))
+    frames.append(uniform_frame(rng, 20))
+
+    # Each other cause alone: cell order, clamp, reserved imp_type and unknown kinds. The reserved
+    # word carries a valid select word, and the cutoff at the limit is kept as it is.
+    atoms = atoms_in_order([uniform_atom(rng) for _ in range(30)])
+    frames.append(frame(atoms[:15], below(0), atoms[15:]))
+    frames.append(uniform_frame(rng, 25, config([cutoff_word(CUTOFF_LIMIT),
+                                                 cutoff_word(CUTOFF_LIMIT + 1)])))
+    atoms = atoms_in_order([uniform_atom(rng) for _ in range(25)])
+    frames.append(frame(atoms[:10], [(IMPORT_RESERVED, select_word(1))], atoms[10:]))
+    unknown = [coefficient_word(1, 4, 1, 2, 3) | 3 << 124, cutoff_word(5) | 15 << 124]
+    atoms = atoms_in_order([uniform_atom(rng) for _ in range(26)])
+    frames.append(frame(atoms[:8], config(unknown[:1]), atoms[8:17], config(unknown[1:]),
+                        atoms[17:]))
+    frames.append(uniform_frame(rng, 22, config([cutoff_word(KERNEL_CUTOFF), select_word(0)])))
+
+    # Two causes, then causes on the first word: one the frame before lacks, one it has
+    atoms = atoms_in_order([uniform_atom(rng) for _ in range(40)])
+    frames.append(frame(config([cutoff_word(MASK32)]), atoms[:25], below(0), atoms[25:]))
+    atoms = atoms_in_order([uniform_atom(rng) for _ in range(20)])
+    frames.append(frame([(IMPORT_RESERVED, 0)], atoms))
+    atoms = atoms_in_order([uniform_atom(rng) for _ in range(22)])
+    frames.append(frame(config([select_word(0) | 12 << 124]), atoms[:11], below(0), atoms[11:]))
+
+    # A clamp first, ten atoms up to cell 26 and ten below it, so a reset at the midpoint of the
+    # load meets a cause already set, and the next word brings another that the reset must drop
+    cells = sorted(rng.sample(range(13, 26), 9)) + [26]
+    high = [(IMPORT_ATOM, atom_record(*atom_in_cell(rng, cell))) for cell in cells]
+    low = [word for _ in range(10) for word in below(rng.randrange(13))]
+    frames.append(frame(config([cutoff_word(CUTOFF_LIMIT + 1)]), high, low))
+    frames.append(uniform_frame(rng, 20))
+
+    # A 513th atom below the cell of the 512th counts as beyond the 512th alone
+    frames.append(frame(atoms_in_order([uniform_atom(rng) for _ in range(512)]), below(0)))
+    frames.append(uniform_frame(rng, 30))
+    return frames
+
+
 def case_stalls():
     rng = random.Random(1008)
     return [uniform_frame(rng, 160, full_config()),
@@ -835,6 +883,7 @@ TOP_CASES = {
     "table": case_table,
     "ties": case_ties,
     "rounding": case_rounding,
+    "causes": case_causes,
 }
 
 TOP_CHECKS = {"table": check_table, "ties": check_ties, "rounding": check_rounding}
@@ -843,6 +892,15 @@ TOP_CHECKS = {"table": check_table, "ties": check_ties, "rounding": check_roundi
 EXPECTED_ERRORS = {
     "bounds": [0] * 23 + [1, 1, 1, 0],
     "errors": [1, 0, 1, 0, 1, 0, 1, 0, 1, 1, 0],
+    "causes": [0, 1, 0, 1, 1, 1, 1, 0, 1, 1, 1, 1, 0, 1, 0],
+}
+
+# Causes as in bits [127:124] of a record: 1 beyond the 512th atom, 2 cell order, 4 clamp, 8 reserved
+# imp_type or unknown kind
+EXPECTED_CAUSES = {
+    "bounds": [0] * 23 + [4, 4, 4, 0],
+    "errors": [1, 0, 2, 0, 8, 0, 8, 0, 2, 8, 0],
+    "causes": [0, 9, 0, 2, 4, 8, 8, 0, 6, 8, 10, 6, 0, 1, 0],
 }
 
 
@@ -862,6 +920,9 @@ def top_files(name, frames):
     errors = [int(result.error) for result in results]
     if errors != EXPECTED_ERRORS.get(name, [0] * len(frames)):
         raise AssertionError(f"{name}: frame_error per frame {errors}")
+    causes = [result.causes for result in results]
+    if causes != EXPECTED_CAUSES.get(name, [0] * len(frames)):
+        raise AssertionError(f"{name}: error causes per frame {causes}")
 
     # Every reset frame must give the same results after any other configuration
     if name == "errors" and len(results[0].atoms) != 512:
@@ -881,7 +942,8 @@ def top_files(name, frames):
     summary = []
     for result in results:
         value = (result.words << 112 | len(result.atoms) << 96 | result.evaluations << 64
-                 | result.cycles << 32 | result.best_window << 16 | int(result.error))
+                 | result.cycles << 32 | result.best_window << 16 | result.causes << 1
+                 | int(result.error))
         summary.append(f"{value:032x}")
     assert len(frames) < 1 << 16 and len(imports) < 1 << 16 and len(exports) < 1 << 16
     counts = [f"{len(frames) << 48 | len(imports) << 16 | len(exports):016x}"]
