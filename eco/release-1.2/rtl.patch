diff -ruN old/rtl/rmsc.v new/rtl/rmsc.v
--- old/rtl/rmsc.v
+++ new/rtl/rmsc.v
@@ -132,7 +132,7 @@
   wire [7:0] shadow_ghost_threshold;
   wire       frame_done;
   wire       busy;
-  wire [23:0] cycle_hold;
+  wire [31:0] cycle_hold;
 
   rmsc_regs #(
     .NUM_REFS (NUM_REFS)
diff -ruN old/rtl/rmsc_cdc.v new/rtl/rmsc_cdc.v
--- old/rtl/rmsc_cdc.v
+++ new/rtl/rmsc_cdc.v
@@ -31,7 +31,7 @@
   output reg [7:0] shadow_ghost_threshold,
   input            frame_done,
   input            busy,
-  output reg [23:0] cycle_hold
+  output reg [31:0] cycle_hold
 );
 
   wire core_reset_sync_n;
@@ -50,7 +50,7 @@
   reg  done_toggle;
   reg  frame_queued;
   reg  report_frame;
-  reg  [23:0] cycle_count;
+  reg  [31:0] cycle_count;
 
   // pass rst_n to hclk through a two-flop synchronizer and a copy flop
   rmsc_sync u_core_reset_sync (
@@ -220,13 +220,13 @@
   end
 
   // Count the cycles in which the core is busy with a frame, from the cycle
-  // after frame_go, saturating at 24 bits. The core reset clears the count,
+  // after frame_go, saturating at 32 bits. The core reset clears the count,
   // because it ends the frame.
   always @(posedge clk) begin
     if (!rst_core_n || frame_go) begin
-      cycle_count <= 24'd0;
-    end else if (busy && cycle_count != 24'hFFFFFF) begin
-      cycle_count <= cycle_count + 24'd1;
+      cycle_count <= 32'd0;
+    end else if (busy && cycle_count != 32'hFFFFFFFF) begin
+      cycle_count <= cycle_count + 32'd1;
     end
   end
 
diff -ruN old/rtl/rmsc_regs.v new/rtl/rmsc_regs.v
--- old/rtl/rmsc_regs.v
+++ new/rtl/rmsc_regs.v
@@ -33,7 +33,7 @@
   input             status_core_reset,
   input             done_event,
   input             abort_event,
-  input      [23:0] cycle_hold
+  input      [31:0] cycle_hold
 );
 
   localparam [3:0] CTRL            = 4'd0;
@@ -50,7 +50,7 @@
 
   localparam [15:0] ID_CODE = 16'h524D;
   localparam [3:0]  REFS_CODE = NUM_REFS[3:0];
-  localparam [3:0]  REVISION = 4'd1;
+  localparam [3:0]  REVISION = 4'd2;
 
   reg        write_pending;
   reg        read_wait;
@@ -60,7 +60,7 @@
   reg [1:0]  int_status;
   reg [1:0]  int_enable;
   reg [31:0] frame_count;
-  reg [23:0] frame_cycles;
+  reg [31:0] frame_cycles;
 
   // decode the address phase
   wire take = ahb_hsel & ahb_hready & ahb_htrans[1];
@@ -91,7 +91,7 @@
         GHOST_THRESHOLD: read_data[7:0] = reg_ghost_threshold;
         FRAME_COUNT: read_data = frame_count;
         ID: read_data = {ID_CODE, 8'd0, REVISION, REFS_CODE};
-        FRAME_CYCLES: read_data = {8'd0, frame_cycles};
+        FRAME_CYCLES: read_data = frame_cycles;
         default: read_data = 32'd0;
       endcase
     end
@@ -170,7 +170,7 @@
       int_status <= 2'b00;
       int_enable <= 2'b00;
       frame_count <= 32'd0;
-      frame_cycles <= 24'd0;
+      frame_cycles <= 32'd0;
       irq <= 1'b0;
     end else begin
       if (write_hit & (data_index == FRAME_SIZE)) begin
