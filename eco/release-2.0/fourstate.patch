--- old/tests/fourstate/rmsc_fourstate_tb.sv
+++ new/tests/fourstate/rmsc_fourstate_tb.sv
@@ -9,7 +9,7 @@
   localparam logic [11:0] REFS_VALID = 12'h014;
   localparam logic [11:0] ID = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = 32'h524d_0022;
+  localparam logic [31:0] ID_VALUE = 32'h524d_0023;
   localparam logic [2:0]  WORD = 3'd2;
   localparam logic [2:0]  BYTE = 3'd0;
 
