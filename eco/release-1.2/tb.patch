diff -ruN old/tb/rmsc_tb.sv new/tb/rmsc_tb.sv
--- old/tb/rmsc_tb.sv
+++ new/tb/rmsc_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] ID = 12'h024;
   localparam logic [11:0] FRAME_CYCLES = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h524d_0012;
+  localparam logic [31:0] ID_VALUE = 32'h524d_0022;
   localparam logic [31:0] FRAME_SIZE_DEFAULT = 32'h0087_0078;
 
   // Run options
@@ -1467,6 +1467,15 @@
         dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
         finish_frame("refs_one with hresetn after START");
         repeat (50) @(posedge hclk);
+
+        // Check the count if the frame was reported, and 0 if it was not
+        reg_read(FRAME_COUNT, value);
+        if (value == 32'h1) begin
+          check_frame_cycles($sformatf("FRAME_CYCLES after hresetn %0d cycles after START", cycles));
+        end else begin
+          reg_expect(FRAME_COUNT, 32'h0, 32'hffffffff, "FRAME_COUNT of a frame not reported");
+          reg_expect(FRAME_CYCLES, 32'h0, 32'hffffffff, "FRAME_CYCLES of a frame not reported");
+        end
       end else begin
         note($sformatf("hresetn %0d cycles after START: the request was withdrawn", cycles));
         reg_expect(STATUS, 32'h0, 32'h3, "STATUS after a withdrawn START");
