diff --git a/model/tile.py b/model/tile.py
index bd68e05..64d90dc 100644
--- a/model/tile.py
+++ b/model/tile.py
@@ -20,6 +20,7 @@ class Tile:
     def reset(self):
         self.atom = None
         self.force = [0, 0, 0]
+        self.hold = False
 
     def configure(self, word):
         kind = config_kind(word)
@@ -36,7 +37,8 @@ class Tile:
     def step(self, kind, sel, data):
         """One j bus slot. Returns the partial (fx, fy, fz) as signed integers."""
         if kind == SLOT_PAIR:
-            if self.atom is None:
+            # Pairs after a configuration slot wait for the next exchange
+            if self.atom is None or self.hold:
                 return ZERO
             atom_j, _ = decode_slot_data(data)
             return self.pair(atom_j)
@@ -46,12 +48,14 @@ class Tile:
                 return ZERO
             returned = tuple(self.force)
             self.force = [0, 0, 0]
+            self.hold = False
             atom, load = decode_slot_data(data)
             self.atom = atom if load else None
             return returned
 
         if kind == SLOT_CONFIG:
             self.configure(data)
+            self.hold = True
             return ZERO
 
         assert kind == SLOT_IDLE
diff --git a/rtl/tile/lrf_tile.sv b/rtl/tile/lrf_tile.sv
index 7824e9f..8786167 100644
--- a/rtl/tile/lrf_tile.sv
+++ b/rtl/tile/lrf_tile.sv
@@ -22,6 +22,7 @@ module lrf_tile (
   logic         slot_pair;      // rank 1 control
   logic         slot_load;
   logic         slot_config;
+  logic         config_hold;    // a configuration slot since the last exchange for this tile
   logic [127:0] slot;
 
   logic         atom_valid;     // i record
@@ -117,7 +118,19 @@ module lrf_tile (
   );
 
   // STAGE CONTROL
-  assign live_d[2]    = slot_pair & atom_valid & owned;
+  // Pairs that follow a configuration slot are masked until the next exchange for this tile,
+  // so f_i never sums pairs evaluated under two tables.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      config_hold <= 1'b0;
+    end else if (slot_config) begin
+      config_hold <= 1'b1;
+    end else if (slot_load) begin
+      config_hold <= 1'b0;
+    end
+  end
+
+  assign live_d[2]    = slot_pair & atom_valid & owned & ~config_hold;
   assign live_d[6:3]  = live[5:2];
   assign live_d[7]    = live[6] & within_cutoff;
   assign live_d[17:8] = live[16:7];
