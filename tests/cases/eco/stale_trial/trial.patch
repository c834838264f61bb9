Bad input for make eco-copy-faults: the tile trial written against a tile
whose stage control did not yet test ownership, so it must not apply.

diff --git a/rtl/tile/lrf_tile.sv b/rtl/tile/lrf_tile.sv
--- a/rtl/tile/lrf_tile.sv
+++ b/rtl/tile/lrf_tile.sv
@@ -117,7 +117,7 @@ module lrf_tile (
   );
 
   // STAGE CONTROL
-  assign live_d[2]    = slot_pair & atom_valid;
+  assign live_d[2]    = slot_pair & atom_valid & ~config_hold;
   assign live_d[6:3]  = live[5:2];
   assign live_d[7]    = live[6] & within_cutoff;
   assign live_d[17:8] = live[16:7];
