--- old/tb/ahb_checker.sv
+++ new/tb/ahb_checker.sv
@@ -35,15 +35,28 @@
   logic data_after_write = 1'b0;
   int   data_waits = 0;
 
+  // read data of the last read, which holds until the next read loads it
+  logic [31:0] last_hrdata = '0;
+  logic        hrdata_free = 1'b1;
+
   always @(posedge hclk) begin
     if (!hresetn) begin
       armed <= 1'b1;
       after_reset <= 1'b1;
       error_first <= 1'b0;
       data_active <= 1'b0;
+      hrdata_free <= 1'b1;
     end else if (armed) begin
       after_reset <= 1'b0;
 
+      // Check that hrdata changes only after a read's address phase or a wait state
+      if (!hrdata_free) begin
+        assert (hrdata === last_hrdata)
+          else report_error("hrdata changed with no read to load it");
+      end
+      last_hrdata <= hrdata;
+      hrdata_free <= (hready && hsel && htrans[1] && !hwrite) || !hreadyout;
+
       // Check the response of the cycle after reset
       if (after_reset) begin
         assert (hreadyout === 1'b1 && hresp === 1'b0)
--- old/tb/rmsc_dma.sv
+++ new/tb/rmsc_dma.sv
@@ -1,6 +1,10 @@
 // DMA model and output checks
 `timescale 1ns/1ps
 
+`ifndef TB_NUM_REFS
+`define TB_NUM_REFS 2
+`endif
+
 module rmsc_dma (
   input  logic         clk,
   input  logic         rst_n,
@@ -27,7 +31,7 @@
   output logic         vec_ready
 );
 
-  localparam int NUM_REFS = 2;
+  localparam int NUM_REFS = `TB_NUM_REFS;
   localparam int MAX_COLS = 120;
   localparam int MAX_ROWS = 4;
   localparam int MAX_WIDTH = 32 * MAX_COLS;
@@ -52,8 +56,8 @@
   // Case data
   logic [31:0]  config_word [0:7];
   logic [11:0]  cur_frame [0:2*MAX_HEIGHT*MAX_WIDTH-1];
-  logic [11:0]  ref_frame [0:4*MAX_HEIGHT*MAX_WIDTH-1];
-  logic [7:0]   ref_plane [0:MAX_HEIGHT*MAX_WIDTH-1];
+  logic [11:0]  ref_frame [0:2*NUM_REFS*MAX_HEIGHT*MAX_WIDTH-1];
+  logic [7:0]   ref_plane [0:NUM_REFS*MAX_HEIGHT*MAX_WIDTH/2-1];
   logic [127:0] expected_bayer [0:32*MAX_BLOCKS-1];
   logic [63:0]  expected_wpl [0:8*MAX_BLOCKS-1];
   logic [31:0]  expected_vec [0:NUM_REFS*MAX_BLOCKS-1];
@@ -129,6 +133,10 @@
   longint first_ready_cycle = -1;
   int     port_cycles = 0;
   int     port_frames = 0;
+  real    port_end_time = 0.0;
+
+  // Hold the frame's last Bayer beat until cleared, so that the test places the frame's end
+  logic   hold_last = 1'b0;
 
   // Output hold state, by stream
   logic         held [0:6];
@@ -227,8 +235,8 @@
     case_ghost_threshold = config_word[5];
     blocks = config_word[6];
     requests = config_word[7];
-    clamped[0] = case_refs[0] > NUM_REFS ? NUM_REFS : case_refs[0];
-    clamped[1] = case_refs[1] > NUM_REFS ? NUM_REFS : case_refs[1];
+    clamped[0] = valid_refs(case_refs[0]);
+    clamped[1] = valid_refs(case_refs[1]);
     if (cols < 2 || cols > MAX_COLS || rows < 2 || rows > MAX_ROWS) begin
       error($sformatf("case %s: frame size C=%0d R=%0d is outside the bench's limits", name, cols, rows));
       ok = 1'b0;
@@ -248,8 +256,8 @@
 
     // Read the frames and the expected beats
     $readmemh({path, "cur.hex"}, cur_frame, 0, 2 * height * width - 1);
-    $readmemh({path, "ref.hex"}, ref_frame, 0, 4 * height * width - 1);
-    $readmemh({path, "plane.hex"}, ref_plane, 0, 4 * plane_height * plane_width - 1);
+    $readmemh({path, "ref.hex"}, ref_frame, 0, 2 * NUM_REFS * height * width - 1);
+    $readmemh({path, "plane.hex"}, ref_plane, 0, 2 * NUM_REFS * plane_height * plane_width - 1);
     $readmemh({path, "exp_bayer.hex"}, expected_bayer, 0, 32 * blocks - 1);
     $readmemh({path, "exp_wpl.hex"}, expected_wpl, 0, 8 * blocks - 1);
     $readmemh({path, "exp_vec.hex"}, expected_vec, 0, NUM_REFS * blocks - 1);
@@ -258,6 +266,13 @@
     end
   endtask
 
+  // Take the two bits of a REFS_VALID field, a value above NUM_REFS counting as NUM_REFS
+  function automatic int valid_refs(input int written);
+    int field;
+    field = written & 3;
+    return field > NUM_REFS ? NUM_REFS : field;
+  endfunction
+
   // Made-up samples outside the frame
 
   function automatic logic [11:0] junk_raw(input int x, input int y);
@@ -297,14 +312,14 @@
     if (x < 0 || x >= width || y < 0 || y >= height) begin
       return junk_raw(x, y);
     end
-    return ref_frame[((camera * 2 + reference) * height + y) * width + x];
+    return ref_frame[((camera * NUM_REFS + reference) * height + y) * width + x];
   endfunction
 
   function automatic logic [7:0] plane_sample(input int camera, input int reference, input int x, input int y);
     if (x < 0 || x >= plane_width || y < 0 || y >= plane_height) begin
       return junk_plane(x, y);
     end
-    return ref_plane[((camera * 2 + reference) * plane_height + y) * plane_width + x];
+    return ref_plane[((camera * NUM_REFS + reference) * plane_height + y) * plane_width + x];
   endfunction
 
   // Beats
@@ -485,8 +500,8 @@
   task automatic begin_frame(input int refs_camera0, input int refs_camera1);
     @(negedge clk);
     flush();
-    refs[0] = refs_camera0 > NUM_REFS ? NUM_REFS : refs_camera0;
-    refs[1] = refs_camera1 > NUM_REFS ? NUM_REFS : refs_camera1;
+    refs[0] = valid_refs(refs_camera0);
+    refs[1] = valid_refs(refs_camera1);
     refw_total = 16 * (cols + 4) * rows * 2 * (refs[0] + refs[1]);
     refw_row = 0;
     refw_group = 0;
@@ -697,6 +712,8 @@
 
   // Bayer out
   always @(posedge clk) begin
+    logic taken;
+    taken = 1'b0;
     if (watching && bayer_valid === 1'b1 && bayer_ready) begin
       last_progress <= cycle;
       if (!running || bayer_count >= 32 * blocks) begin
@@ -717,10 +734,11 @@
           block_end[bayer_count / 32] <= cycle;
         end
         bayer_count <= bayer_count + 1;
+        taken = 1'b1;
       end
     end
     check_hold(BAYER, "bayer", bayer_valid, bayer_ready, bayer_data);
-    bayer_ready <= running ? go(BAYER) : idle_ready;
+    bayer_ready <= running ? go(BAYER) && !(hold_last && bayer_count + int'(taken) >= 32 * blocks - 1) : idle_ready;
   end
 
   // White plane out
@@ -793,6 +811,7 @@
                  && wpl_count + int'(wpl_take) >= 8 * blocks && vec_count + int'(vec_take) >= NUM_REFS * blocks) begin
       port_cycles <= int'(cycle - first_ready_cycle) + 4;
       port_frames <= port_frames + 1;
+      port_end_time <= $realtime;
       first_ready_cycle <= -1;
     end
   end
--- old/tb/rmsc_tb.sv
+++ new/tb/rmsc_tb.sv
@@ -1,8 +1,15 @@
 // Mudstone-RMSC top-level testbench
 `timescale 1ns/1ps
 
+`ifndef TB_NUM_REFS
+`define TB_NUM_REFS 2
+`endif
+
 module rmsc_tb;
 
+  // NUM_REFS of the design, which the bench does not override
+  localparam int NUM_REFS = `TB_NUM_REFS;
+
   localparam logic [11:0] CTRL = 12'h000;
   localparam logic [11:0] STATUS = 12'h004;
   localparam logic [11:0] INT_STATUS = 12'h008;
@@ -15,12 +22,19 @@
   localparam logic [11:0] ID = 12'h024;
   localparam logic [11:0] FRAME_CYCLES = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h524d_0022;
+  localparam logic [31:0] ID_VALUE = {16'h524d, 8'h00, 4'h2, 4'(NUM_REFS)};
   localparam logic [31:0] FRAME_SIZE_DEFAULT = 32'h0087_0078;
 
+  // The two-bit REFS_VALID field holds no value above 3, so at three references 15 is
+  // written, whose field reads 3 while the bits above it must be ignored.
+  localparam int REFS_ABOVE = NUM_REFS < 3 ? NUM_REFS + 1 : 15;
+
   // Run options
   string test = "workload";
-  string case_folder = "tests/cases";
+  string case_folder = NUM_REFS == 2 ? "tests/cases" : "tests/cases/refs3";
+  logic  run_mixes = 1'b0;
+  logic  run_alone = 1'b0;
+  logic  run_sweep = 1'b0;
   int    seed = 1;
   int    default_latency = 300;
   int    timeout_us = 500;
@@ -28,7 +42,7 @@
   real   hclk_period_ns = 1.876;
 
   // Documented patch timing, which the latency run checks
-  int    first_beat = 408;
+  int    first_beat = NUM_REFS == 2 ? 408 : 362;
   int    rate_cycles = 530;
   int    rate_slots = 4;
 
@@ -42,6 +56,8 @@
   logic hclk = 1'b0;
   logic rst_n = 1'b0;
   real  last_clk_rise = 0.0;
+  real  last_hclk_rise = 0.0;
+  real  hresetn_fall = 0.0;
 
   // Design ports
   logic [127:0] tile_data;
@@ -203,6 +219,7 @@
     #0.3;
     forever begin
       hclk = 1'b1;
+      last_hclk_rise = $realtime;
       #(hclk_period_ns / 2.0);
       hclk = 1'b0;
       #(hclk_period_ns / 2.0);
@@ -266,6 +283,10 @@
     end
   end
 
+  always @(negedge hresetn) begin
+    hresetn_fall = $realtime;
+  end
+
   always @(posedge hclk) begin
     if (irq_low && irq !== 1'b0) begin
       irq_low <= 1'b0;
@@ -867,27 +888,49 @@
     run_case("edges_shift");
   endtask
 
+  // Mix REFS_VALID values between the cameras
+  task automatic test_refs_mixes();
+    logic ok;
+    note($sformatf("REFS_VALID mixed between the cameras, with %0d references", NUM_REFS));
+    run_case("refs_two_none");
+    run_case("refs_none_three");
+
+    // Set the bits above each field, which the register must ignore
+    load("refs_one_two", ok);
+    if (ok) begin
+      run_case("refs_one_two", dma.case_refs[0] | 12, dma.case_refs[1] | 12);
+      reg_expect(REFS_VALID, (dma.case_refs[1] << 4) | dma.case_refs[0], 32'hffffffff,
+                 "REFS_VALID written with the bits above each field set");
+    end
+
+    // Run the case that holds 7 for camera 0, whose field reads 3
+    run_case("refs_above");
+    reg_expect(REFS_VALID, 32'h23, 32'hffffffff, "REFS_VALID after a write of 7 for camera 0");
+  endtask
+
   task automatic test_refs();
     logic ok;
     dma.clear_stalls();
     run_case("refs_one");
     run_case("refs_none");
 
-    // Write 3 where the case has NUM_REFS, which must count as NUM_REFS
+    // Write a value above NUM_REFS where the case has NUM_REFS, which must count as NUM_REFS
     load("refs_mixed", ok);
     if (ok) begin
-      run_case("refs_mixed", dma.case_refs[0] == 2 ? 3 : dma.case_refs[0], dma.case_refs[1] == 2 ? 3 : dma.case_refs[1]);
+      run_case("refs_mixed", dma.case_refs[0] == NUM_REFS ? REFS_ABOVE : dma.case_refs[0],
+               dma.case_refs[1] == NUM_REFS ? REFS_ABOVE : dma.case_refs[1]);
     end
 
-    // Write 3 for both cameras and hold back the patch requests for ten block times
+    // Write values above NUM_REFS for both cameras and hold back the patch requests for ten block times
     load("blend_tie", ok);
     if (!ok) begin
       return;
     end
-    note("case blend_tie: REFS_VALID 3/3, preq_ready held low for 2560 cycles after request 4");
-    configure(3, 3, dma.case_conf_threshold, dma.case_ghost_threshold);
+    note($sformatf("case blend_tie: REFS_VALID %0d/%0d, preq_ready held low for 2560 cycles after request 4",
+                   REFS_ABOVE, REFS_ABOVE));
+    configure(REFS_ABOVE, REFS_ABOVE, dma.case_conf_threshold, dma.case_ghost_threshold);
     start_frame();
-    dma.begin_frame(3, 3);
+    dma.begin_frame(REFS_ABOVE, REFS_ABOVE);
     while (dma.preq_count < 4) begin
       @(posedge clk);
       if (dma.cycle - dma.last_progress > 20000) begin
@@ -898,6 +941,9 @@
     dma.hold_requests(2560);
     finish_frame("blend_tie with the patch requests held back");
     check_frame_done();
+    if (run_mixes) begin
+      test_refs_mixes();
+    end
   endtask
 
   task automatic test_cases();
@@ -909,6 +955,12 @@
     run_case("thresholds");
     run_case("thresholds_bit2");
     run_case("blend_tie");
+
+    // Only the cases of three references hold last_pass, whose best candidates lie in
+    // the matcher's last pass
+    if (NUM_REFS >= 3) begin
+      run_case("last_pass");
+    end
   endtask
 
   task automatic test_ahb();
@@ -1243,6 +1295,216 @@
     check_frame_done();
   endtask
 
+  // Wait for a beat of the last reference: 0 refw, 1 patch, 2 preq, 3 vec
+
+  // The refw count is decoded for a case in which both cameras have every reference valid.
+  task automatic wait_last_reference(input int stream, input int blocks_before, output logic found);
+    found = 1'b0;
+    wait_blocks_out(blocks_before);
+    for (int i = 0; i < 20000 && !found; i++) begin
+      @(posedge clk);
+      case (stream)
+        0: found = refw_valid && refw_ready === 1'b1 && dma.refw_accepted % (16 * NUM_REFS) == 16 * (NUM_REFS - 1) + 8;
+        1: found = patch_valid && patch_ready === 1'b1 && dma.patch_accepted % 40 == 20
+                   && dma.request_data[dma.patch_accepted / 40][28:27] == 2'(NUM_REFS - 1);
+        2: found = preq_valid === 1'b1 && preq_ready && preq_data[28:27] == 2'(NUM_REFS - 1);
+        default: found = vec_valid === 1'b1 && vec_ready && dma.vec_count % NUM_REFS == NUM_REFS - 1;
+      endcase
+    end
+    if (!found) begin
+      fail($sformatf("no beat of reference %0d came on stream %0d", NUM_REFS - 1, stream));
+    end
+  endtask
+
+  // Reset each domain alone while the last reference's beats move
+  task automatic test_resets_alone();
+    string streams [0:3];
+    logic ok;
+    logic found;
+    int previous;
+    int tags [0:2];
+    streams[0] = "refw";
+    streams[1] = "patch";
+    streams[2] = "preq";
+    streams[3] = "vec";
+    dma.clear_stalls();
+    load("thresholds", ok);
+    if (!ok) begin
+      return;
+    end
+
+    // Reset the core on each stream, releasing it at four hclk phases
+    for (int point = 0; point < 4; point++) begin
+      note($sformatf("rst_n alone at a %s beat of reference %0d, START in the first hclk cycle after it",
+                     streams[point], NUM_REFS - 1));
+      configure_case();
+      start_frame();
+      dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
+      wait_last_reference(point, 1 + 2 * point, found);
+      previous = frame_cycles_value;
+      core_reset_assert(0.2 + 0.2 * point);
+
+      // Flush the DMA only after the three edges on which transfers may still complete
+      repeat (4) @(posedge hclk);
+      dma.flush();
+      reg_expect(STATUS, 32'h4, 32'h4, "CORE_RESET while rst_n is asserted");
+
+      // Queue START at once, so that its address phase is the first hclk cycle after the release
+      @(posedge hclk);
+      #((point + 0.5) * hclk_period_ns / 4.0);
+      clear_of_clk_edge();
+      rst_n = 1'b1;
+      tags[0] = master.push_write(CTRL, 32'h1);
+      master.wait_tag(tags[0]);
+      quiet = 1'b0;
+      tag_okay(tags[0], "START in the first hclk cycle after rst_n");
+      show_window_transfers();
+
+      // Check the report and the settings kept over the reset
+      reg_expect(INT_STATUS, 32'h2, 32'h3, "FRAME_ABORTED alone after rst_n");
+      reg_expect(FRAME_COUNT, frame_count, 32'hffffffff, "FRAME_COUNT after rst_n");
+      reg_expect(FRAME_CYCLES, previous, 32'hffffffff, "FRAME_CYCLES kept over rst_n");
+      reg_expect(FRAME_SIZE, (dma.rows << 16) | dma.cols, 32'hffffffff, "FRAME_SIZE kept over rst_n");
+      reg_expect(REFS_VALID, (dma.case_refs[1] << 4) | dma.case_refs[0], 32'hffffffff, "REFS_VALID kept over rst_n");
+      reg_expect(CONF_THRESHOLD, dma.case_conf_threshold, 32'hffffffff, "CONF_THRESHOLD kept over rst_n");
+      reg_expect(GHOST_THRESHOLD, dma.case_ghost_threshold, 32'hffffffff, "GHOST_THRESHOLD kept over rst_n");
+      reg_write(INT_STATUS, 32'h2);
+      dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
+      finish_frame($sformatf("thresholds restarted after rst_n at a %s beat", streams[point]));
+      check_frame_done();
+    end
+
+    // Reset the bus on two streams, with transfers in the first hclk cycles after it
+    for (int point = 0; point < 2; point++) begin
+      note($sformatf("hresetn alone at a %s beat of reference %0d, transfers in the first hclk cycle after it",
+                     streams[1 - point], NUM_REFS - 1));
+      configure_case();
+      start_frame();
+      dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
+      wait_last_reference(1 - point, 2 + 3 * point, found);
+      @(negedge hclk);
+      master.push_reset(2 + point);
+      if (point == 0) begin
+        tags[0] = master.push_write(REFS_VALID, 32'h21);
+      end else begin
+        tags[0] = master.push_read(CONF_THRESHOLD);
+      end
+      tags[1] = master.push_read(REFS_VALID);
+      tags[2] = master.push_read(ID);
+      if (point == 0) begin
+        tag_okay(tags[0], "REFS_VALID written in the first cycle after hresetn");
+      end else begin
+        tag_expect(tags[0], 32'h80, "CONF_THRESHOLD read in the first cycle after hresetn");
+      end
+      tag_expect(tags[1], point == 0 ? 32'h21 : 32'h0, "REFS_VALID read in the second cycle after hresetn");
+      tag_expect(tags[2], ID_VALUE, "ID read in the third cycle after hresetn");
+      frame_count = 0;
+      frame_cycles_value = 0;
+      irq_low = 1'b1;
+
+      // Finish the frame with the core's own copy of the settings, unreported
+      finish_frame("thresholds finished over hresetn");
+      repeat (100) @(posedge hclk);
+      reg_expect(INT_STATUS, 32'h0, 32'h3, "INT_STATUS after a frame that hresetn cut");
+      reg_expect(FRAME_COUNT, 32'h0, 32'hffffffff, "FRAME_COUNT after a frame that hresetn cut");
+      reg_expect(FRAME_CYCLES, 32'h0, 32'hffffffff, "FRAME_CYCLES after a frame that hresetn cut");
+      reg_expect(STATUS, 32'h0, 32'h7, "STATUS after a frame that hresetn cut");
+      irq_low = 1'b0;
+    end
+    dma.flush();
+    run_case("thresholds");
+  endtask
+
+  // Reset the core near a frame's end
+
+  // The frame's last Bayer beat is held, then released so that it transfers on the second
+  // clk edge after the release, and rst_n falls 0.3 of a cycle after edge j of the release.
+  // Each frame must then read either FRAME_DONE with its own count or FRAME_ABORTED with
+  // FRAME_CYCLES and FRAME_COUNT unchanged.
+  task automatic test_end_resets();
+    int edges [0:5];
+    int done_count;
+    int aborted_count;
+    int previous;
+    int port_cycles;
+    logic ok;
+    logic [31:0] status;
+    logic [31:0] cycles;
+    edges[0] = 1;
+    edges[1] = 2;
+    edges[2] = 3;
+    edges[3] = 4;
+    edges[4] = 6;
+    edges[5] = 9;
+    done_count = 0;
+    aborted_count = 0;
+    dma.clear_stalls();
+    load("refs_none", ok);
+    if (!ok) begin
+      return;
+    end
+    note("rst_n from one clk cycle before a frame's last transfer to four hclk cycles after it");
+    for (int point = 0; point < 6; point++) begin
+      configure_case();
+      start_frame();
+      dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
+      dma.hold_last = 1'b1;
+
+      // Wait for the last Bayer beat with every other beat out
+      while (!(bayer_valid === 1'b1 && dma.bayer_count == 32 * dma.blocks - 1 && dma.wpl_count == 8 * dma.blocks
+               && dma.vec_count == NUM_REFS * dma.blocks && dma.preq_count == dma.requests)) begin
+        @(posedge clk);
+        if (dma.cycle - dma.last_progress > 20000) begin
+          fail("watchdog: the frame's last Bayer beat never came");
+          dma.hold_last = 1'b0;
+          return;
+        end
+      end
+
+      // Release the beat and reset the core at the point's edge
+      previous = frame_cycles_value;
+      @(negedge clk);
+      dma.hold_last = 1'b0;
+      repeat (edges[point] - 1) @(posedge clk);
+      core_reset_assert(0.3);
+      repeat (12) @(posedge clk);
+      core_reset_release(0.5);
+      finish_frame($sformatf("refs_none with rst_n %0.1f clk cycles from its last transfer", edges[point] - 1.7));
+      port_cycles = dma.port_cycles;
+      port_frames_taken = dma.port_frames;
+      repeat (12) @(posedge hclk);
+
+      // Check that the frame was reported once, with its count or as aborted
+      reg_read(INT_STATUS, status);
+      reg_read(FRAME_CYCLES, cycles);
+      if (status[0]) begin
+        done_count = done_count + 1;
+        frame_count = frame_count + 1;
+        frame_cycles_value = port_cycles;
+        if (cycles !== 32'(port_cycles)) begin
+          fail($sformatf("rst_n %0.1f clk cycles from the frame's end: FRAME_DONE with FRAME_CYCLES %0d, expected %0d",
+                         edges[point] - 1.7, cycles, port_cycles));
+        end
+      end else begin
+        aborted_count = aborted_count + 1;
+        if (!status[1]) begin
+          fail($sformatf("rst_n %0.1f clk cycles from the frame's end: neither FRAME_DONE nor FRAME_ABORTED",
+                         edges[point] - 1.7));
+        end
+        if (cycles !== 32'(previous)) begin
+          fail($sformatf("rst_n %0.1f clk cycles from the frame's end: FRAME_ABORTED with FRAME_CYCLES %0d, expected %0d kept",
+                         edges[point] - 1.7, cycles, previous));
+        end
+      end
+      reg_expect(FRAME_COUNT, frame_count, 32'hffffffff, "FRAME_COUNT after rst_n near the frame's end");
+      note($sformatf("rst_n %0.1f clk cycles from the frame's end: %s, FRAME_CYCLES %0d", edges[point] - 1.7,
+                     status[0] ? "FRAME_DONE" : "FRAME_ABORTED", cycles));
+      reg_write(INT_STATUS, 32'h3);
+      dma.flush();
+    end
+    note($sformatf("rst_n near the frame's end: FRAME_DONE %0d times, FRAME_ABORTED %0d times", done_count, aborted_count));
+  endtask
+
   task automatic test_resets();
     logic ok;
     logic started;
@@ -1371,6 +1633,220 @@
     dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
     finish_frame("refs_one after in-flight START writes were dropped");
     check_frame_done();
+    if (run_alone) begin
+      test_resets_alone();
+      test_end_resets();
+    end
+  endtask
+
+  // Write the four frame settings
+  task automatic write_settings(input int frame_size, input int refs_valid, input int conf_threshold, input int ghost_threshold);
+    reg_write(FRAME_SIZE, frame_size);
+    reg_write(REFS_VALID, refs_valid);
+    reg_write(CONF_THRESHOLD, conf_threshold);
+    reg_write(GHOST_THRESHOLD, ghost_threshold);
+  endtask
+
+  // End the running frame at an offset from an hresetn pulse
+
+  // hresetn changes only at an hclk edge, so the frame's last Bayer beat is held until the
+  // clk edge that puts the frame's end at the offset from a reachable hclk edge. A pulse of
+  // no cycles releases the beat without a reset.
+  task automatic end_frame_at(input real offset, input int cycles, output real measured);
+    real clk_next;
+    real hclk_next;
+    real end_time;
+    real reset_time;
+    real error;
+    real best_error;
+    real best_end;
+    real best_reset;
+    measured = 0.0;
+
+    // Wait for the last Bayer beat, with every other beat of the frame out
+    while (!(bayer_valid === 1'b1 && dma.bayer_count == 32 * dma.blocks - 1 && dma.wpl_count == 8 * dma.blocks
+             && dma.vec_count == NUM_REFS * dma.blocks && dma.preq_count == dma.requests)) begin
+      @(posedge clk);
+      if (dma.cycle - dma.last_progress > 20000) begin
+        fail("watchdog: the frame's last Bayer beat never came");
+        dma.hold_last = 1'b0;
+        return;
+      end
+    end
+    if (cycles == 0) begin
+      dma.hold_last = 1'b0;
+      return;
+    end
+
+    // Choose the clk edge of the last transfer and the hclk edge of the reset
+    @(negedge clk);
+    clk_next = last_clk_rise + period_ns;
+    hclk_next = last_hclk_rise + hclk_period_ns;
+    best_error = 1.0e9;
+    best_end = 0.0;
+    best_reset = 0.0;
+    for (int e = 2; e < 64; e++) begin
+      for (int h = 1; h < 40; h++) begin
+        end_time = clk_next + e * period_ns;
+        reset_time = hclk_next + h * hclk_period_ns;
+        error = reset_time - end_time - offset;
+        error = error < 0.0 ? -error : error;
+        if (error < best_error - 0.001) begin
+          best_error = error;
+          best_end = end_time;
+          best_reset = reset_time;
+        end
+      end
+    end
+
+    // Release the beat between the two edges before the chosen one, and queue the reset
+    // half an hclk cycle ahead of its edge
+    if (best_reset - hclk_period_ns / 2.0 < best_end - 1.5 * period_ns) begin
+      #(best_reset - hclk_period_ns / 2.0 - $realtime);
+      master.push_reset(cycles);
+      #(best_end - 1.5 * period_ns - $realtime);
+      dma.hold_last = 1'b0;
+    end else begin
+      #(best_end - 1.5 * period_ns - $realtime);
+      dma.hold_last = 1'b0;
+      #(best_reset - hclk_period_ns / 2.0 - $realtime);
+      master.push_reset(cycles);
+    end
+    master.wait_empty();
+    while ($realtime < best_end + period_ns) begin
+      @(posedge clk);
+    end
+
+    // Measure what was placed
+    measured = hresetn_fall - dma.port_end_time;
+    error = measured - offset;
+    if (error > 0.1 || error < -0.1) begin
+      fail($sformatf("hresetn fell %0.3f ns from the frame's end, %0.3f ns was asked", measured, offset));
+    end
+  endtask
+
+  // Sweep hresetn across the end of a frame with a START pending
+
+  // Every frame of the sweep queues START for the next one, with the settings of the next
+  // case written before START and others written after it. hresetn then falls at a step of
+  // an eighth of an hclk cycle from the frame's end. A frame that starts must match the
+  // case of the START, because the shadow set holds until the acknowledge returns.
+  task automatic test_shadow_sweep();
+    localparam int STEPS = 25;
+    localparam int FIRST_EIGHTH = -20;
+    string names [0:1];
+    int    sizes [0:1];
+    int    refs_written [0:1];
+    int    conf_thresholds [0:1];
+    int    ghost_thresholds [0:1];
+    string started_by;
+    logic  ok;
+    logic  started;
+    int    current;
+    int    next;
+    int    ran;
+    int    withdrawn;
+    int    busy_clear;
+    logic [31:0] value;
+    real   offset;
+    real   measured;
+    names[0] = "thresholds";
+    names[1] = "refs_mixed";
+
+    // Note the settings of both cases, which the frames take in turn
+    for (int c = 1; c >= 0; c--) begin
+      load(names[c], ok);
+      if (!ok) begin
+        return;
+      end
+      sizes[c] = (dma.rows << 16) | dma.cols;
+      refs_written[c] = (dma.case_refs[1] << 4) | dma.case_refs[0];
+      conf_thresholds[c] = dma.case_conf_threshold;
+      ghost_thresholds[c] = dma.case_ghost_threshold;
+    end
+    note($sformatf("hresetn swept across the end of a frame with a START pending, %0d steps of %0.4f ns",
+                   STEPS, hclk_period_ns / 8.0));
+    dma.clear_stalls();
+    dma.patch_latency = default_latency;
+    configure_case();
+    start_frame();
+    dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
+    dma.hold_last = 1'b1;
+    current = 0;
+    started_by = "START";
+    ran = 0;
+    withdrawn = 0;
+    busy_clear = 0;
+
+    for (int step = -1; step < STEPS; step++) begin
+      next = 1 - current;
+      offset = (step + FIRST_EIGHTH) * hclk_period_ns / 8.0;
+      wait_blocks_out(2);
+
+      // Write the next case's settings, queue START, then write others
+      write_settings(sizes[next], refs_written[next], conf_thresholds[next], ghost_thresholds[next]);
+      reg_write(CTRL, 32'h1);
+      reg_read(STATUS, value);
+      if (!value[1]) begin
+        fail("START_PENDING is clear with a START queued");
+      end
+      if (!value[0]) begin
+        busy_clear = busy_clear + 1;
+      end
+      write_settings(32'h0002_0003, 32'h12, 32'h11, 32'h7f);
+
+      // End the frame, with hresetn at the step's offset after the first step
+      end_frame_at(offset, step < 0 ? 0 : 3, measured);
+      finish_frame($sformatf("%s, %s", names[current], started_by));
+      watch_start(600, started);
+      if (step >= 0) begin
+        frame_count = 0;
+        frame_cycles_value = 0;
+        reg_expect(FRAME_SIZE, FRAME_SIZE_DEFAULT, 32'hffffffff, "FRAME_SIZE after hresetn");
+        reg_expect(REFS_VALID, 32'h0, 32'hffffffff, "REFS_VALID after hresetn");
+        reg_expect(CONF_THRESHOLD, 32'h80, 32'hffffffff, "CONF_THRESHOLD after hresetn");
+        reg_expect(GHOST_THRESHOLD, 32'h10, 32'hffffffff, "GHOST_THRESHOLD after hresetn");
+      end
+
+      // Serve the frame that the pending START began, or start it anew
+      load(names[next], ok);
+      if (started) begin
+        ran = ran + 1;
+        started_by = step < 0 ? "started by the pending START"
+                              : $sformatf("started by the pending START with hresetn at %0.3f ns", measured);
+      end else begin
+        if (step < 0) begin
+          fail("the pending START did not start a frame");
+        end
+        withdrawn = withdrawn + 1;
+        expect_quiet(200, "START withdrawn by hresetn");
+        reg_expect(STATUS, 32'h0, 32'h3, "STATUS after a START withdrawn by hresetn");
+        configure_case();
+        start_frame();
+        started_by = $sformatf("started anew after hresetn at %0.3f ns withdrew the pending START", measured);
+      end
+      if (step >= 0) begin
+        note($sformatf("step %0d: hresetn %0.3f ns from the frame's end (%0.3f asked): %s", step, measured, offset,
+                       started ? "the next frame ran" : "the request was withdrawn"));
+      end
+      dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
+      dma.hold_last = step < STEPS - 1;
+      current = next;
+    end
+    finish_frame($sformatf("%s, %s", names[current], started_by));
+    note($sformatf("sweep: the pending START ran %0d times and was withdrawn %0d times", ran - 1, withdrawn));
+    note($sformatf("sweep: BUSY read 0 in %0d frames that a START accepted before hresetn had begun", busy_clear));
+    if (ran < 2 || withdrawn == 0) begin
+      fail("the sweep did not cross from a withdrawn START to one that ran");
+    end
+
+    // Run a clean frame after hresetn
+    @(negedge hclk);
+    master.push_reset(2);
+    master.wait_empty();
+    frame_count = 0;
+    dma.flush();
+    run_case(names[0]);
   endtask
 
   task automatic test_config();
@@ -1519,6 +1995,9 @@
     frame_count = 0;
     dma.flush();
     run_case("thresholds");
+    if (run_sweep) begin
+      test_shadow_sweep();
+    end
   endtask
 
   // Give each test a process of its own, which keeps each compiled process small
@@ -1620,6 +2099,12 @@
     if ($value$plusargs("cases=%s", case_folder)) begin
       $display("cases from %s", case_folder);
     end
+    run_mixes = $test$plusargs("mixes");
+    run_alone = $test$plusargs("alone");
+    run_sweep = $test$plusargs("sweep");
+    if (NUM_REFS != 2) begin
+      $display("bench set for %0d references, cases from %s", NUM_REFS, case_folder);
+    end
     dma.junk_mode = 2;
     if ($value$plusargs("junk=%s", junk)) begin
       if (junk == "0") begin
