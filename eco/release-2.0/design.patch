--- old/design.json
+++ new/design.json
@@ -1,27 +1,28 @@
 {
   "top": "rmsc",
   "files": [
-    "build/eco2/src/rtl/rmsc.v",
-    "build/eco2/src/rtl/rmsc_bayer_packer.v",
-    "build/eco2/src/rtl/rmsc_cdc.v",
-    "build/eco2/src/rtl/rmsc_clock_gate.v",
-    "build/eco2/src/rtl/rmsc_fill.v",
-    "build/eco2/src/rtl/rmsc_matcher.v",
-    "build/eco2/src/rtl/rmsc_patch_loader.v",
-    "build/eco2/src/rtl/rmsc_patch_request.v",
-    "build/eco2/src/rtl/rmsc_predictor.v",
-    "build/eco2/src/rtl/rmsc_regs.v",
-    "build/eco2/src/rtl/rmsc_resample.v",
-    "build/eco2/src/rtl/rmsc_sequencer.v",
-    "build/eco2/src/rtl/rmsc_sram_tile.v",
-    "build/eco2/src/rtl/rmsc_sram_vector.v",
-    "build/eco2/src/rtl/rmsc_sram_window.v",
-    "build/eco2/src/rtl/rmsc_sync.v",
-    "build/eco2/src/rtl/rmsc_tile_loader.v",
-    "build/eco2/src/rtl/rmsc_vector_packer.v",
-    "build/eco2/src/rtl/rmsc_vector_store.v",
-    "build/eco2/src/rtl/rmsc_white_packer.v",
-    "build/eco2/src/rtl/rmsc_window_loader.v"
+    "build/refs3/src/rtl/rmsc.v",
+    "build/refs3/src/rtl/rmsc_bayer_packer.v",
+    "build/refs3/src/rtl/rmsc_cdc.v",
+    "build/refs3/src/rtl/rmsc_clock_gate.v",
+    "build/refs3/src/rtl/rmsc_fill.v",
+    "build/refs3/src/rtl/rmsc_gated_register.v",
+    "build/refs3/src/rtl/rmsc_matcher.v",
+    "build/refs3/src/rtl/rmsc_patch_loader.v",
+    "build/refs3/src/rtl/rmsc_patch_request.v",
+    "build/refs3/src/rtl/rmsc_predictor.v",
+    "build/refs3/src/rtl/rmsc_regs.v",
+    "build/refs3/src/rtl/rmsc_resample.v",
+    "build/refs3/src/rtl/rmsc_sequencer.v",
+    "build/refs3/src/rtl/rmsc_sram_tile.v",
+    "build/refs3/src/rtl/rmsc_sram_vector.v",
+    "build/refs3/src/rtl/rmsc_sram_window.v",
+    "build/refs3/src/rtl/rmsc_sync.v",
+    "build/refs3/src/rtl/rmsc_tile_loader.v",
+    "build/refs3/src/rtl/rmsc_vector_packer.v",
+    "build/refs3/src/rtl/rmsc_vector_store.v",
+    "build/refs3/src/rtl/rmsc_white_packer.v",
+    "build/refs3/src/rtl/rmsc_window_loader.v"
   ],
   "inc": [],
   "clocks": [
@@ -51,14 +52,17 @@
   "bench": {
     "top": "rmsc_tb",
     "files": [
-      "build/eco2/src/tb/ahb_master.sv",
-      "build/eco2/src/tb/ahb_checker.sv",
-      "build/eco2/src/tb/rmsc_dma.sv",
-      "build/eco2/src/tb/rmsc_tb.sv"
+      "build/refs3/src/tb/ahb_master.sv",
+      "build/refs3/src/tb/ahb_checker.sv",
+      "build/refs3/src/tb/rmsc_dma.sv",
+      "build/refs3/src/tb/rmsc_tb.sv"
     ],
     "inc": [],
+    "defines": {
+      "TB_NUM_REFS": 3
+    },
     "data": [
-      "tests/cases"
+      "tests/cases/refs3"
     ],
     "seconds": 40,
     "plusargs": [
@@ -68,12 +72,12 @@
       "+test=stalls +seed=3",
       "+test=edges +junk=0",
       "+test=edges +junk=1",
-      "+test=refs",
+      "+test=refs +mixes",
       "+test=cases",
       "+test=latency",
       "+test=ahb",
-      "+test=resets",
-      "+test=config"
+      "+test=resets +alone",
+      "+test=config +sweep"
     ]
   },
   "spec": "doc/spec.rst",
