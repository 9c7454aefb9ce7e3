diff -ruN old/rtl/rmsc.v new/rtl/rmsc.v
--- old/rtl/rmsc.v
+++ new/rtl/rmsc.v
@@ -132,6 +132,7 @@
   wire [7:0] shadow_ghost_threshold;
   wire       frame_done;
   wire       busy;
+  wire [23:0] cycle_hold;
 
   rmsc_regs #(
     .NUM_REFS (NUM_REFS)
@@ -161,7 +162,8 @@
     .status_start_pending (status_start_pending),
     .status_core_reset    (status_core_reset),
     .done_event           (done_event),
-    .abort_event          (abort_event)
+    .abort_event          (abort_event),
+    .cycle_hold           (cycle_hold)
   );
 
   rmsc_cdc u_cdc (
@@ -190,7 +192,8 @@
     .shadow_conf_threshold  (shadow_conf_threshold),
     .shadow_ghost_threshold (shadow_ghost_threshold),
     .frame_done             (frame_done),
-    .busy                   (busy)
+    .busy                   (busy),
+    .cycle_hold             (cycle_hold)
   );
 
   // sequence the blocks
diff -ruN old/rtl/rmsc_cdc.v new/rtl/rmsc_cdc.v
--- old/rtl/rmsc_cdc.v
+++ new/rtl/rmsc_cdc.v
@@ -30,7 +30,8 @@
   output reg [7:0] shadow_conf_threshold,
   output reg [7:0] shadow_ghost_threshold,
   input            frame_done,
-  input            busy
+  input            busy,
+  output reg [23:0] cycle_hold
 );
 
   wire core_reset_sync_n;
@@ -47,6 +48,9 @@
   reg  done_seen;
   reg  ack;
   reg  done_toggle;
+  reg  frame_queued;
+  reg  report_frame;
+  reg  [23:0] cycle_count;
 
   // pass rst_n to hclk through a two-flop synchronizer and a copy flop
   rmsc_sync u_core_reset_sync (
@@ -127,6 +131,7 @@
       start_pending <= 1'b0;
       req <= 1'b0;
       busy_hclk <= 1'b0;
+      frame_queued <= 1'b0;
     end else begin
       if (start_taken) begin
         start_pending <= 1'b1;
@@ -145,7 +150,17 @@
       end else if (accept) begin
         busy_hclk <= 1'b1;
       end else if (done_event) begin
-        busy_hclk <= 1'b0;
+        busy_hclk <= frame_queued;
+      end
+
+      // Remember an acceptance seen before the done toggle of the frame
+      // ahead of it. Both leave clk on one edge when a START is pending at
+      // a frame's end, and their synchronizers may deliver them in either
+      // order.
+      if (core_reset_edge | done_event) begin
+        frame_queued <= 1'b0;
+      end else if (accept & busy_hclk) begin
+        frame_queued <= 1'b1;
       end
     end
   end
@@ -188,12 +203,40 @@
 
   // Clear the done toggle on hresetn only, because a toggle cleared by the
   // core reset could reach hclk before that reset does and pass for a frame
-  // end.
+  // end. A frame accepted before hresetn ends without a toggle, so that its
+  // end cannot be taken for that of a frame accepted after it.
   always @(posedge clk) begin
     if (!hreset_clk_n) begin
       done_toggle <= 1'b0;
-    end else if (frame_done) begin
-      done_toggle <= !done_toggle;
+      report_frame <= 1'b0;
+    end else begin
+      if (frame_done & report_frame) begin
+        done_toggle <= !done_toggle;
+      end
+      if (frame_go) begin
+        report_frame <= 1'b1;
+      end
+    end
+  end
+
+  // Count the cycles in which the core is busy with a frame, from the cycle
+  // after frame_go, saturating at 24 bits. The core reset clears the count,
+  // because it ends the frame.
+  always @(posedge clk) begin
+    if (!rst_core_n || frame_go) begin
+      cycle_count <= 24'd0;
+    end else if (busy && cycle_count != 24'hFFFFFF) begin
+      cycle_count <= cycle_count + 24'd1;
+    end
+  end
+
+  // Hold the count of the frame that ended for hclk, which copies it on the
+  // done_event of the same toggle. It crosses as data held stable from
+  // frame_done until the next frame's end, so it has no reset: neither reset
+  // may change it while the toggle is in flight.
+  always @(posedge clk) begin
+    if (frame_done) begin
+      cycle_hold <= cycle_count;
     end
   end
 
diff -ruN old/rtl/rmsc_regs.v new/rtl/rmsc_regs.v
--- old/rtl/rmsc_regs.v
+++ new/rtl/rmsc_regs.v
@@ -32,7 +32,8 @@
   input             status_start_pending,
   input             status_core_reset,
   input             done_event,
-  input             abort_event
+  input             abort_event,
+  input      [23:0] cycle_hold
 );
 
   localparam [3:0] CTRL            = 4'd0;
@@ -45,9 +46,11 @@
   localparam [3:0] GHOST_THRESHOLD = 4'd7;
   localparam [3:0] FRAME_COUNT     = 4'd8;
   localparam [3:0] ID              = 4'd9;
+  localparam [3:0] FRAME_CYCLES    = 4'd10;
 
   localparam [15:0] ID_CODE = 16'h524D;
   localparam [3:0]  REFS_CODE = NUM_REFS[3:0];
+  localparam [3:0]  REVISION = 4'd1;
 
   reg        write_pending;
   reg        read_wait;
@@ -57,11 +60,12 @@
   reg [1:0]  int_status;
   reg [1:0]  int_enable;
   reg [31:0] frame_count;
+  reg [23:0] frame_cycles;
 
   // decode the address phase
   wire take = ahb_hsel & ahb_hready & ahb_htrans[1];
   wire bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
-  wire addr_hit = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= ID);
+  wire addr_hit = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[5:2] <= FRAME_CYCLES);
 
   // Hold a read behind a write for one cycle, so that it returns the
   // written value.
@@ -86,7 +90,8 @@
         CONF_THRESHOLD: read_data[7:0] = reg_conf_threshold;
         GHOST_THRESHOLD: read_data[7:0] = reg_ghost_threshold;
         FRAME_COUNT: read_data = frame_count;
-        ID: read_data = {ID_CODE, 12'd0, REFS_CODE};
+        ID: read_data = {ID_CODE, 8'd0, REVISION, REFS_CODE};
+        FRAME_CYCLES: read_data = {8'd0, frame_cycles};
         default: read_data = 32'd0;
       endcase
     end
@@ -101,7 +106,7 @@
           FRAME_SIZE: read_data = {8'd0, 8'd135, 9'd0, 7'd120};
           CONF_THRESHOLD: read_data[7:0] = 8'h80;
           GHOST_THRESHOLD: read_data[7:0] = 8'h10;
-          ID: read_data = {ID_CODE, 12'd0, REFS_CODE};
+          ID: read_data = {ID_CODE, 8'd0, REVISION, REFS_CODE};
           default: read_data = 32'd0;
         endcase
       end
@@ -165,6 +170,7 @@
       int_status <= 2'b00;
       int_enable <= 2'b00;
       frame_count <= 32'd0;
+      frame_cycles <= 24'd0;
       irq <= 1'b0;
     end else begin
       if (write_hit & (data_index == FRAME_SIZE)) begin
@@ -183,8 +189,10 @@
       end
       int_status <= int_status_next;
       int_enable <= int_enable_next;
+      // copy the frame's cycle count on the edge that sets FRAME_DONE
       if (done_event) begin
         frame_count <= frame_count + 32'd1;
+        frame_cycles <= cycle_hold;
       end
       irq <= |(int_status_next & int_enable_next);
     end
