diff -ruN old/tb/rmsc_dma.sv new/tb/rmsc_dma.sv
--- old/tb/rmsc_dma.sv
+++ new/tb/rmsc_dma.sv
@@ -28,7 +28,7 @@
 );
 
   localparam int NUM_REFS = 2;
-  localparam int MAX_COLS = 16;
+  localparam int MAX_COLS = 120;
   localparam int MAX_ROWS = 4;
   localparam int MAX_WIDTH = 32 * MAX_COLS;
   localparam int MAX_HEIGHT = 16 * MAX_ROWS;
@@ -37,6 +37,10 @@
   localparam int SHOWN_MISMATCHES = 8;
   localparam longint STALL_LIMIT = 20000;
 
+  // The first blocks of a row catch up on the row's start, so the block time is
+  // taken from the ninth block of each row on.
+  localparam int STEADY_COLUMN = 8;
+
   localparam int TILE = 0;
   localparam int REFW = 1;
   localparam int PREQ = 2;
@@ -102,12 +106,13 @@
   // Patch requests in acceptance order
   logic [47:0] request_data [0:MAX_REQUESTS-1];
   longint      request_cycle [0:MAX_REQUESTS-1];
+  longint      patch_end_cycle [0:MAX_REQUESTS-1];
   int preq_count = 0;
   int patch_request = 0;
   int patch_beat = 0;
   int patch_accepted = 0;
 
-  // Output counts and block ends
+  // Output counts and block times
   int bayer_count = 0;
   int wpl_count = 0;
   int vec_count = 0;
@@ -116,10 +121,9 @@
   int wpl_mismatches = 0;
   int vec_mismatches = 0;
   int unexpected_beats = 0;
+  longint block_start [0:MAX_BLOCKS-1];
   longint block_end [0:MAX_BLOCKS-1];
-  longint gap_sum = 0;
-  int     gap_max = 0;
-  real    gap_mean = 0.0;
+  int     block_longest = 0;
 
   // Frame length at the ports
   longint first_ready_cycle = -1;
@@ -156,6 +160,7 @@
       held_data[s] = '0;
     end
     for (int n = 0; n < MAX_BLOCKS; n++) begin
+      block_start[n] = 0;
       block_end[n] = 0;
     end
   end
@@ -489,6 +494,7 @@
     refw_beat = 0;
     refw_skip_rows();
     for (int n = 0; n < MAX_BLOCKS; n++) begin
+      block_start[n] = 0;
       block_end[n] = 0;
     end
     frame_start_cycle = cycle;
@@ -542,39 +548,58 @@
     $display("  %s: frame %s in %0d cycles", case_name, ok ? "matches" : "FAILS", block_end[blocks - 1] - frame_start_cycle);
   endtask
 
-  // Take the median gap between block ends in a row, leaving out the first row
-  function automatic int block_cycles();
-    int gaps [0:MAX_BLOCKS-1];
+  // Rate figures of the last frame
+
+  // Take the mean interval between the first Bayer beats of neighbouring blocks in a row
+  function automatic real block_cycles();
+    longint sum;
     int count;
-    int value;
-    int place;
+    int interval;
+    sum = 0;
     count = 0;
-    for (int n = cols; n < blocks; n++) begin
-      if (n % cols != 0) begin
-        gaps[count] = int'(block_end[n] - block_end[n - 1]);
+    block_longest = 0;
+    for (int n = 0; n < blocks; n++) begin
+      if (n % cols >= STEADY_COLUMN) begin
+        interval = int'(block_start[n] - block_start[n - 1]);
+        sum = sum + longint'(interval);
         count = count + 1;
+        block_longest = interval > block_longest ? interval : block_longest;
       end
     end
-    if (count == 0) begin
-      return -1;
-    end
-    gap_sum = 0;
-    gap_max = 0;
-    for (int i = 0; i < count; i++) begin
-      gap_sum = gap_sum + longint'(gaps[i]);
-      gap_max = gaps[i] > gap_max ? gaps[i] : gap_max;
-    end
-    gap_mean = real'(gap_sum) / count;
-    for (int i = 1; i < count; i++) begin
-      value = gaps[i];
-      place = i;
-      while (place > 0 && gaps[place - 1] > value) begin
-        gaps[place] = gaps[place - 1];
-        place = place - 1;
+    return count > 0 ? real'(sum) / count : -1.0;
+  endfunction
+
+  // Take the mean time from a block's first request to the last beat of its last patch
+  function automatic real patch_cycles();
+    longint sum;
+    int count;
+    int first;
+    int last;
+    sum = 0;
+    count = 0;
+    first = 0;
+    for (int n = 0; n < blocks; n++) begin
+      last = first + refs[(n / cols) % 2] - 1;
+      if (n % cols >= STEADY_COLUMN && last >= first && last < patch_accepted / 40) begin
+        sum = sum + patch_end_cycle[last] - request_cycle[first];
+        count = count + 1;
       end
-      gaps[place] = value;
+      first = last + 1;
     end
-    return gaps[count / 2];
+    return count > 0 ? real'(sum) / count : -1.0;
+  endfunction
+
+  // Take the mean interval between the first blocks of consecutive rows, less the row's own blocks
+  function automatic real row_start_cycles();
+    longint sum;
+    int count;
+    sum = 0;
+    count = 0;
+    for (int n = cols; n < blocks; n = n + cols) begin
+      sum = sum + block_start[n] - block_start[n - cols] - 256 * cols;
+      count = count + 1;
+    end
+    return count > 0 ? real'(sum) / count : -1.0;
   endfunction
 
   // Clocked streams
@@ -650,9 +675,12 @@
     if (patch_valid && patch_ready) begin
       patch_accepted <= patch_accepted + 1;
       last_progress <= cycle;
+      if (patch_accepted % 40 == 39) begin
+        patch_end_cycle[patch_accepted / 40] <= cycle;
+      end
     end
     if (!patch_valid || patch_ready) begin
-      if (running && patch_request < preq_count && cycle + 1 >= request_cycle[patch_request] + longint'(patch_latency) && go(PATCH)) begin
+      if (running && patch_request < preq_count && cycle >= request_cycle[patch_request] + longint'(patch_latency) && go(PATCH)) begin
         patch_data <= patch_beat_data(request_data[patch_request], patch_beat);
         patch_valid <= 1'b1;
         if (patch_beat == 39) begin
@@ -682,6 +710,9 @@
                             bayer_data, expected_bayer[bayer_count]));
           end
         end
+        if (bayer_count % 32 == 0) begin
+          block_start[bayer_count / 32] <= cycle;
+        end
         if (bayer_count % 32 == 31) begin
           block_end[bayer_count / 32] <= cycle;
         end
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
@@ -27,6 +27,11 @@
   real   period_ns = 0.909;
   real   hclk_period_ns = 1.876;
 
+  // Documented patch timing, which the latency run checks
+  int    first_beat = 408;
+  int    rate_cycles = 530;
+  int    rate_slots = 4;
+
   int    errors = 0;
   int    frame_count = 0;
   int    frame_cycles_value = 0;
@@ -781,34 +786,58 @@
   endtask
 
   task automatic test_workload();
-    int cycles;
+    real cycles;
     dma.clear_stalls();
     run_case("workload");
     cycles = dma.block_cycles();
-    note($sformatf("cycles between blocks of one row: median %0d, mean %0.1f, longest %0d", cycles, dma.gap_mean, dma.gap_max));
-    $display("FIGURE block_cycles %0d", cycles);
-    $display("FIGURE block_mean_cycles %0.1f", dma.gap_mean);
+    note($sformatf("blocks of one row from column %0d: %0.2f cycles apart on average, at most %0d", dma.STEADY_COLUMN,
+                   cycles, dma.block_longest));
+    $display("FIGURE block_cycles %0.2f", cycles);
+    $display("FIGURE block_longest_cycles %0d", dma.block_longest);
+    $display("FIGURE patch_cycles %0.1f", dma.patch_cycles());
+    $display("FIGURE row_start_cycles %0.1f", dma.row_start_cycles());
     $display("FIGURE frame_cycles %0d", dma.block_end[dma.blocks - 1] - dma.frame_start_cycle);
+    if (cycles < 0.0) begin
+      fail($sformatf("the workload has %0d block columns, too few for a block time", dma.cols));
+    end else if (cycles > 256.0) begin
+      fail($sformatf("the workload takes %0.2f cycles a block, more than 256", cycles));
+    end
     test_frame_cycles();
   endtask
 
+  // Run the workload with gap-free patches at the documented bound and beyond it
   task automatic test_latency();
-    int latencies [0:2];
-    int cycles;
-    latencies[0] = 400;
-    latencies[1] = 600;
-    latencies[2] = 800;
+    int beyond [0:3];
+    int first;
+    real cycles;
+    real patch;
+    real documented;
+    beyond[0] = 0;
+    beyond[1] = 125;
+    beyond[2] = 225;
+    beyond[3] = 425;
+    note($sformatf("documented rate: full up to a first beat at %0d cycles, then (L + %0d) / %0d cycles a block",
+                   first_beat, rate_cycles, rate_slots));
     dma.clear_stalls();
-    for (int i = 0; i < 3; i++) begin
-      dma.patch_latency = latencies[i];
+    for (int i = 0; i < 4; i++) begin
+      first = first_beat + beyond[i];
+      dma.patch_latency = first;
       run_case("workload");
       cycles = dma.block_cycles();
-      note($sformatf("patch latency %0d: cycles between blocks of one row: median %0d, mean %0.1f, longest %0d",
-                     latencies[i], cycles, dma.gap_mean, dma.gap_max));
-      $display("FIGURE block_cycles_lat%0d %0d", latencies[i], cycles);
-      $display("FIGURE block_mean_cycles_lat%0d %0.1f", latencies[i], dma.gap_mean);
-      if (latencies[i] <= 512 && cycles > 256) begin
-        fail($sformatf("patch latency %0d is within the specification, but a block takes %0d cycles", latencies[i], cycles));
+      patch = dma.patch_cycles();
+      documented = i == 0 ? 256.0 : (patch + rate_cycles) / rate_slots;
+      note($sformatf("first beat at %0d: L %0.1f, blocks %0.2f cycles apart on average, at most %0d, documented %0.2f",
+                     first, patch, cycles, dma.block_longest, documented));
+      $display("FIGURE block_cycles_f%0d %0.2f", first, cycles);
+      $display("FIGURE patch_cycles_f%0d %0.1f", first, patch);
+      if (cycles < 0.0 || patch < 0.0) begin
+        fail($sformatf("rate at first beat %0d: the workload has no block from column %0d on", first, dma.STEADY_COLUMN));
+      end else if (i == 0 && cycles > 256.0) begin
+        fail($sformatf("rate at first beat %0d: a block takes %0.2f cycles at the documented bound, more than 256",
+                       first, cycles));
+      end else if (i > 0 && cycles > 1.01 * documented) begin
+        fail($sformatf("rate at first beat %0d: a block takes %0.2f cycles, more than 1%% above (L + %0d) / %0d = %0.2f",
+                       first, cycles, rate_cycles, rate_slots, documented));
       end
     end
     test_frame_cycles();
@@ -1467,6 +1496,15 @@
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
@@ -1594,6 +1632,9 @@
       $display("samples outside the frame: %s", junk);
     end
     dma.junk_state = 32'h2545f491 ^ 32'(seed * 977);
+    void'($value$plusargs("first_beat=%d", first_beat));
+    void'($value$plusargs("rate_cycles=%d", rate_cycles));
+    void'($value$plusargs("rate_slots=%d", rate_slots));
     dma.patch_latency = default_latency;
     if ($value$plusargs("patch_latency=%d", latency)) begin
       default_latency = latency;
