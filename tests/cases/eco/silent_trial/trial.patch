Bad input for make eco-copy-faults: a change of the model's wording alone,
which moves no vector, so no bench could tell it from the base.

diff --git a/model/tile.py b/model/tile.py
--- a/model/tile.py
+++ b/model/tile.py
@@ -34,7 +34,7 @@ class Tile:
             raise ValueError(f"configuration kind {kind} never reaches a tile")
 
     def step(self, kind, sel, data):
-        """One j bus slot. Returns the partial (fx, fy, fz) as signed integers."""
+        """One slot of the j bus. Returns the partial (fx, fy, fz) as signed integers."""
         if kind == SLOT_PAIR:
             if self.atom is None:
                 return ZERO
