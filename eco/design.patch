--- old/design.json
+++ new/design.json
@@ -1,27 +1,27 @@
 {
   "top": "rmsc",
   "files": [
-    "rtl/rmsc.v",
-    "rtl/rmsc_bayer_packer.v",
-    "rtl/rmsc_cdc.v",
-    "rtl/rmsc_clock_gate.v",
-    "rtl/rmsc_fill.v",
-    "rtl/rmsc_matcher.v",
-    "rtl/rmsc_patch_loader.v",
-    "rtl/rmsc_patch_request.v",
-    "rtl/rmsc_predictor.v",
-    "rtl/rmsc_regs.v",
-    "rtl/rmsc_resample.v",
-    "rtl/rmsc_sequencer.v",
-    "rtl/rmsc_sram_tile.v",
-    "rtl/rmsc_sram_vector.v",
-    "rtl/rmsc_sram_window.v",
-    "rtl/rmsc_sync.v",
-    "rtl/rmsc_tile_loader.v",
-    "rtl/rmsc_vector_packer.v",
-    "rtl/rmsc_vector_store.v",
-    "rtl/rmsc_white_packer.v",
-    "rtl/rmsc_window_loader.v"
+    "build/eco1/src/rtl/rmsc.v",
+    "build/eco1/src/rtl/rmsc_bayer_packer.v",
+    "build/eco1/src/rtl/rmsc_cdc.v",
+    "build/eco1/src/rtl/rmsc_clock_gate.v",
+    "build/eco1/src/rtl/rmsc_fill.v",
+    "build/eco1/src/rtl/rmsc_matcher.v",
+    "build/eco1/src/rtl/rmsc_patch_loader.v",
+    "build/eco1/src/rtl/rmsc_patch_request.v",
+    "build/eco1/src/rtl/rmsc_predictor.v",
+    "build/eco1/src/rtl/rmsc_regs.v",
+    "build/eco1/src/rtl/rmsc_resample.v",
+    "build/eco1/src/rtl/rmsc_sequencer.v",
+    "build/eco1/src/rtl/rmsc_sram_tile.v",
+    "build/eco1/src/rtl/rmsc_sram_vector.v",
+    "build/eco1/src/rtl/rmsc_sram_window.v",
+    "build/eco1/src/rtl/rmsc_sync.v",
+    "build/eco1/src/rtl/rmsc_tile_loader.v",
+    "build/eco1/src/rtl/rmsc_vector_packer.v",
+    "build/eco1/src/rtl/rmsc_vector_store.v",
+    "build/eco1/src/rtl/rmsc_white_packer.v",
+    "build/eco1/src/rtl/rmsc_window_loader.v"
   ],
   "inc": [],
   "clocks": [
@@ -51,10 +51,10 @@
   "bench": {
     "top": "rmsc_tb",
     "files": [
-      "tb/ahb_master.sv",
-      "tb/ahb_checker.sv",
-      "tb/rmsc_dma.sv",
-      "tb/rmsc_tb.sv"
+      "build/eco1/src/tb/ahb_master.sv",
+      "build/eco1/src/tb/ahb_checker.sv",
+      "build/eco1/src/tb/rmsc_dma.sv",
+      "build/eco1/src/tb/rmsc_tb.sv"
     ],
     "inc": [],
     "data": [
