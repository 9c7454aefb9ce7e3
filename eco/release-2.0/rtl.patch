--- old/rtl/rmsc.v
+++ new/rtl/rmsc.v
@@ -1,7 +1,7 @@
 // Mudstone-RMSC top level
 
 module rmsc #(
-  parameter NUM_REFS = 2
+  parameter NUM_REFS = 3
 ) (
   // tile in
   input  [127:0] tile_data,
