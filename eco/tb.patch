diff -ruN old/tb/rmsc_dma.sv new/tb/rmsc_dma.sv
--- old/tb/rmsc_dma.sv
+++ new/tb/rmsc_dma.sv
@@ -121,6 +121,11 @@
   int     gap_max = 0;
   real    gap_mean = 0.0;
 
+  // Frame length at the ports
+  longint first_ready_cycle = -1;
+  int     port_cycles = 0;
+  int     port_frames = 0;
+
   // Output hold state, by stream
   logic         held [0:6];
   logic [127:0] held_data [0:6];
@@ -731,6 +736,36 @@
     vec_ready <= running ? go(VEC) : idle_ready;
   end
 
+  // Count each frame's cycles at the ports
+
+  // A frame runs from the first cycle with tile_ready at 1 to the transfer
+  // that completes its Bayer, white plane, vector and request beats. The
+  // engine accepts no START before the previous frame ends, so a tile_ready
+  // after that transfer belongs to the next frame. rst_n ends the frame.
+  always @(posedge clk) begin
+    logic preq_take;
+    logic bayer_take;
+    logic wpl_take;
+    logic vec_take;
+    preq_take = watching && preq_valid === 1'b1 && preq_ready;
+    bayer_take = watching && bayer_valid === 1'b1 && bayer_ready;
+    wpl_take = watching && wpl_valid === 1'b1 && wpl_ready;
+    vec_take = watching && vec_valid === 1'b1 && vec_ready;
+    if (!rst_n) begin
+      first_ready_cycle <= -1;
+    end else if (first_ready_cycle < 0) begin
+      if (tile_ready === 1'b1) begin
+        first_ready_cycle <= cycle;
+      end
+    end else if (running && (preq_take || bayer_take || wpl_take || vec_take)
+                 && preq_count + int'(preq_take) >= requests && bayer_count + int'(bayer_take) >= 32 * blocks
+                 && wpl_count + int'(wpl_take) >= 8 * blocks && vec_count + int'(vec_take) >= NUM_REFS * blocks) begin
+      port_cycles <= int'(cycle - first_ready_cycle) + 4;
+      port_frames <= port_frames + 1;
+      first_ready_cycle <= -1;
+    end
+  end
+
   // Check that an output keeps its beat until the transfer
   task automatic check_hold(input int stream, input string name, input logic valid, input logic ready, input logic [127:0] data);
     if (!watching || !rst_n) begin
diff -ruN old/tb/rmsc_tb.sv new/tb/rmsc_tb.sv
--- old/tb/rmsc_tb.sv
+++ new/tb/rmsc_tb.sv
@@ -13,8 +13,9 @@
   localparam logic [11:0] GHOST_THRESHOLD = 12'h01c;
   localparam logic [11:0] FRAME_COUNT = 12'h020;
   localparam logic [11:0] ID = 12'h024;
+  localparam logic [11:0] FRAME_CYCLES = 12'h028;
 
-  localparam logic [31:0] ID_VALUE = 32'h524d_0002;
+  localparam logic [31:0] ID_VALUE = 32'h524d_0012;
   localparam logic [31:0] FRAME_SIZE_DEFAULT = 32'h0087_0078;
 
   // Run options
@@ -28,6 +29,8 @@
 
   int    errors = 0;
   int    frame_count = 0;
+  int    frame_cycles_value = 0;
+  int    port_frames_taken = 0;
 
   // Clocks and resets
   logic clk = 1'b0;
@@ -265,6 +268,16 @@
     end
   end
 
+  // Note irq at the end of every address phase, by transfer tag
+  localparam int TAGS = 1024;
+  logic irq_at_address [0:TAGS-1];
+
+  always @(posedge hclk) begin
+    if (hresetn && ahb_hsel && ahb_htrans[1] && ahb_hreadyout) begin
+      irq_at_address[master.address_tag % TAGS] <= irq;
+    end
+  end
+
   // Keep an asynchronous edge 20 ps away from the rising edge of clk
   task automatic clear_of_clk_edge();
     real since;
@@ -400,6 +413,17 @@
     do_reg_write(GHOST_THRESHOLD, ghost_threshold);
   endtask
 
+  // Compare FRAME_CYCLES with the length of the last frame that ended at the ports
+  task automatic do_check_frame_cycles(input string what);
+    if (dma.port_frames == port_frames_taken) begin
+      fail($sformatf("%s: no frame ended at the ports since the last check", what));
+    end
+    port_frames_taken = dma.port_frames;
+    frame_cycles_value = dma.port_cycles;
+    note($sformatf("%s: FRAME_CYCLES expected %0d from the ports", what, frame_cycles_value));
+    do_reg_expect(FRAME_CYCLES, frame_cycles_value, 32'hffffffff, what);
+  endtask
+
   // Check FRAME_DONE, FRAME_COUNT and BUSY after a frame, then clear FRAME_DONE
   task automatic do_check_frame_done();
     logic [31:0] value;
@@ -411,6 +435,7 @@
     if (!value[0]) begin
       fail("FRAME_DONE not set after the frame");
     end
+    do_check_frame_cycles("FRAME_CYCLES after the frame");
     do_reg_expect(FRAME_COUNT, frame_count, 32'hffffffff, "FRAME_COUNT after the frame");
     do_reg_expect(STATUS, 32'h0, 32'h7, "STATUS after the frame");
     do_reg_write(INT_STATUS, 32'h1);
@@ -465,6 +490,7 @@
   localparam int STEP_FRAME_DONE = 10;
   localparam int STEP_FINISH = 11;
   localparam int STEP_RUN_CASE = 12;
+  localparam int STEP_CYCLES = 13;
 
   int          step_op = 0;
   logic [11:0] step_address = '0;
@@ -509,6 +535,7 @@
         STEP_FRAME_DONE: do_check_frame_done();
         STEP_FINISH: do_finish_frame(step_text);
         STEP_RUN_CASE: do_run_case(step_text, step_arg[0], step_arg[1]);
+        STEP_CYCLES: do_check_frame_cycles(step_text);
         default: fail($sformatf("unknown step %0d", step_op));
       endcase
       steps_done = steps_done + 1;
@@ -570,6 +597,10 @@
     step(STEP_FRAME_DONE, 0, 0, 0, "");
   endtask
 
+  task automatic check_frame_cycles(input string what);
+    step(STEP_CYCLES, 0, 0, 0, what);
+  endtask
+
   task automatic finish_frame(input string what);
     step(STEP_FINISH, 0, 0, 0, what);
   endtask
@@ -590,6 +621,165 @@
 
   // Tests
 
+  // Poll FRAME_CYCLES in every hclk cycle across the edge that sets FRAME_DONE
+
+  // INT_ENABLE must hold FRAME_DONE alone, so that irq rises on that edge. A
+  // read whose address phase saw irq low must return the old count, and one
+  // that saw it high the new count.
+  task automatic poll_frame_cycles(input string what);
+    int first_tag;
+    int last_tag;
+    int after;
+    int olds;
+    int news;
+    int wrong;
+    int old_value;
+    int expected;
+    logic [31:0] value;
+    old_value = frame_cycles_value;
+    first_tag = -1;
+    last_tag = -1;
+    after = 0;
+    for (int i = 0; i < TAGS - 64 && after < 4; i++) begin
+      @(negedge hclk);
+      last_tag = master.push_read(FRAME_CYCLES);
+      if (first_tag < 0) begin
+        first_tag = last_tag;
+      end
+      if (irq === 1'b1) begin
+        after = after + 1;
+      end
+    end
+    master.wait_tag(last_tag);
+    check_frame_cycles(what);
+
+    // Check every read against irq at its address phase
+    olds = 0;
+    news = 0;
+    wrong = 0;
+    for (int tag = first_tag; tag <= last_tag; tag++) begin
+      value = master.read_data(tag);
+      expected = irq_at_address[tag % TAGS] ? frame_cycles_value : old_value;
+      if (irq_at_address[tag % TAGS]) begin
+        news = news + 1;
+      end else begin
+        olds = olds + 1;
+        if (news > 0) begin
+          fail($sformatf("%s: irq fell during the poll", what));
+        end
+      end
+      if (master.error_response(tag) || value !== 32'(expected)) begin
+        if (wrong == 0) begin
+          fail($sformatf("%s: FRAME_CYCLES reads %h with irq %b at the address phase, expected %h (old %h, new %h)", what,
+                         value, irq_at_address[tag % TAGS], expected, old_value, frame_cycles_value));
+        end
+        wrong = wrong + 1;
+      end
+    end
+    if (wrong > 1) begin
+      fail($sformatf("%s: %0d of %0d reads of FRAME_CYCLES were wrong", what, wrong, olds + news));
+    end
+    if (olds == 0 || news == 0 || old_value == frame_cycles_value) begin
+      fail($sformatf("%s: the poll did not see FRAME_CYCLES change (%0d old and %0d new reads)", what, olds, news));
+    end
+    note($sformatf("%s: %0d reads of the old count, then %0d of the new", what, olds, news));
+  endtask
+
+  // Check ID and FRAME_CYCLES over a pending START and each reset alone
+  task automatic test_frame_cycles();
+    logic ok;
+    int previous;
+    int tags [0:2];
+    note("ID and FRAME_CYCLES");
+    reg_expect(ID, ID_VALUE, 32'hffffffff, "ID");
+    reg_expect(FRAME_CYCLES, frame_cycles_value, 32'hffffffff, "FRAME_CYCLES before the reset checks");
+    dma.clear_stalls();
+    dma.patch_latency = default_latency;
+    load("refs_one", ok);
+    if (!ok) begin
+      return;
+    end
+    configure_case();
+
+    // Queue a START while the frame runs
+    note("START pending at the frame's end, FRAME_CYCLES polled across FRAME_DONE");
+    reg_write(INT_ENABLE, 32'h1);
+    start_frame();
+    dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
+    wait_blocks_out(2);
+    reg_write(CTRL, 32'h1);
+    reg_expect(STATUS, 32'h3, 32'h3, "BUSY and START_PENDING with a START queued");
+    wait_blocks_out(dma.blocks - 1);
+    poll_frame_cycles("frame that ended with a START pending");
+    finish_frame("refs_one with a START pending at its end");
+    frame_count = frame_count + 1;
+    reg_expect(INT_STATUS, 32'h1, 32'h3, "FRAME_DONE of the frame with a START pending");
+    reg_expect(FRAME_COUNT, frame_count, 32'hffffffff, "FRAME_COUNT of the frame with a START pending");
+    reg_expect(STATUS, 32'h1, 32'h3, "BUSY with the pending START taken");
+    reg_write(INT_STATUS, 32'h1);
+    reg_write(INT_ENABLE, 32'h0);
+
+    // Serve the queued frame and check its count
+    dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
+    finish_frame("refs_one started by the pending START");
+    check_frame_done();
+
+    // Reset the core mid-frame
+    note("rst_n mid-frame, START in the first hclk cycle after it");
+    previous = frame_cycles_value;
+    start_frame();
+    dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
+    wait_blocks_out(3);
+    core_reset_assert(0.3);
+    dma.flush();
+    repeat (4) @(posedge hclk);
+    reg_expect(STATUS, 32'h4, 32'h4, "CORE_RESET while rst_n is asserted");
+    reg_expect(FRAME_CYCLES, previous, 32'hffffffff, "FRAME_CYCLES while rst_n is asserted");
+
+    // Release rst_n mid-cycle and START in the next hclk cycle
+    @(posedge hclk);
+    #(hclk_period_ns / 4.0);
+    clear_of_clk_edge();
+    rst_n = 1'b1;
+    @(negedge hclk);
+    tags[0] = master.push_write(CTRL, 32'h1);
+    master.wait_tag(tags[0]);
+    quiet = 1'b0;
+    tag_okay(tags[0], "START in the first hclk cycle after rst_n");
+    show_window_transfers();
+    reg_expect(INT_STATUS, 32'h2, 32'h3, "FRAME_ABORTED alone after rst_n mid-frame");
+    reg_expect(FRAME_COUNT, frame_count, 32'hffffffff, "FRAME_COUNT after rst_n mid-frame");
+    reg_expect(FRAME_CYCLES, previous, 32'hffffffff, "FRAME_CYCLES kept over rst_n");
+    reg_write(INT_STATUS, 32'h2);
+    dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
+    finish_frame("refs_one started in the first hclk cycle after rst_n");
+    check_frame_done();
+
+    // Reset the bus mid-frame and read FRAME_CYCLES in the first cycle after
+    note("hresetn mid-frame, FRAME_CYCLES read in the first hclk cycle after it");
+    start_frame();
+    dma.begin_frame(dma.case_refs[0], dma.case_refs[1]);
+    wait_blocks_out(3);
+    @(negedge hclk);
+    master.push_reset(3);
+    tags[0] = master.push_read(FRAME_CYCLES);
+    tags[1] = master.push_read(FRAME_CYCLES);
+    tag_expect(tags[0], 32'h0, "FRAME_CYCLES read in the first cycle after hresetn");
+    tag_expect(tags[1], 32'h0, "FRAME_CYCLES read in the second cycle after hresetn");
+    frame_count = 0;
+    frame_cycles_value = 0;
+    irq_low = 1'b1;
+    reg_expect(INT_STATUS, 32'h0, 32'h3, "INT_STATUS after hresetn mid-frame");
+    finish_frame("refs_one finished over hresetn");
+    repeat (100) @(posedge hclk);
+    reg_expect(INT_STATUS, 32'h0, 32'h3, "INT_STATUS after a frame that hresetn cut");
+    reg_expect(FRAME_COUNT, 32'h0, 32'hffffffff, "FRAME_COUNT after a frame that hresetn cut");
+    reg_expect(FRAME_CYCLES, 32'h0, 32'hffffffff, "FRAME_CYCLES after a frame that hresetn cut");
+    irq_low = 1'b0;
+    dma.flush();
+    run_case("refs_one");
+  endtask
+
   task automatic test_workload();
     int cycles;
     dma.clear_stalls();
@@ -599,6 +789,7 @@
     $display("FIGURE block_cycles %0d", cycles);
     $display("FIGURE block_mean_cycles %0.1f", dma.gap_mean);
     $display("FIGURE frame_cycles %0d", dma.block_end[dma.blocks - 1] - dma.frame_start_cycle);
+    test_frame_cycles();
   endtask
 
   task automatic test_latency();
@@ -620,6 +811,7 @@
         fail($sformatf("patch latency %0d is within the specification, but a block takes %0d cycles", latencies[i], cycles));
       end
     end
+    test_frame_cycles();
   endtask
 
   task automatic test_stalls();
@@ -638,6 +830,7 @@
       dma.patch_latency = 20 + (seed * 131 + i * 57) % 480;
       run_case(names[((seed > 0 ? seed - 1 : 0) * 2 + i) % 9]);
     end
+    test_frame_cycles();
   endtask
 
   task automatic test_edges();
@@ -685,6 +878,7 @@
     run_case("flat_then_texture");
     run_case("ghost");
     run_case("thresholds");
+    run_case("thresholds_bit2");
     run_case("blend_tie");
   endtask
 
@@ -709,8 +903,9 @@
     reg_expect(GHOST_THRESHOLD, 32'h10, 32'hffffffff, "GHOST_THRESHOLD after reset");
     reg_expect(FRAME_COUNT, 32'h0, 32'hffffffff, "FRAME_COUNT after reset");
     reg_expect(ID, ID_VALUE, 32'hffffffff, "ID");
-    unmapped[0] = 12'h028;
-    unmapped[1] = 12'h02c;
+    reg_expect(FRAME_CYCLES, 32'h0, 32'hffffffff, "FRAME_CYCLES after reset");
+    unmapped[0] = 12'h02c;
+    unmapped[1] = 12'h03c;
     unmapped[2] = 12'h040;
     unmapped[3] = 12'h100;
     unmapped[4] = 12'h818;
@@ -755,6 +950,7 @@
     reg_write(STATUS, 32'hffff_ffff);
     reg_write(FRAME_COUNT, 32'hffff_ffff);
     reg_write(ID, 32'h0);
+    reg_write(FRAME_CYCLES, 32'hffff_ffff);
     reg_write(CTRL, 32'h0);
     reg_write(INT_STATUS, 32'hffff_ffff);
     for (int i = 0; i < 6; i++) begin
@@ -765,6 +961,7 @@
     reg_expect(STATUS, 32'h0, 32'hffffffff, "STATUS after a write");
     reg_expect(FRAME_COUNT, 32'h0, 32'hffffffff, "FRAME_COUNT after a write");
     reg_expect(ID, ID_VALUE, 32'hffffffff, "ID after a write");
+    reg_expect(FRAME_CYCLES, 32'h0, 32'hffffffff, "FRAME_CYCLES after a write");
     reg_expect(CTRL, 32'h0, 32'hffffffff, "CTRL after a write of 0");
     reg_expect(INT_STATUS, 32'h0, 32'hffffffff, "INT_STATUS after W1C with nothing set");
     reg_expect(REFS_VALID, 32'h12, 32'hffffffff, "REFS_VALID after unmapped writes");
@@ -878,6 +1075,7 @@
       fail($sformatf("INT_STATUS reads %h after the frame, expected 1", value));
     end
     reg_expect(FRAME_COUNT, 32'h1, 32'hffffffff, "FRAME_COUNT after the first frame");
+    check_frame_cycles("FRAME_CYCLES after the first frame");
     expect_irq(1'b0, "FRAME_DONE with INT_ENABLE 0");
     reg_write(INT_ENABLE, 32'h1);
     expect_irq(1'b1, "FRAME_DONE with INT_ENABLE 1");
@@ -911,6 +1109,16 @@
     expect_quiet(1500, "after a frame whose START was written twice");
     reg_expect(FRAME_COUNT, 32'h2, 32'hffffffff, "FRAME_COUNT after two START writes");
 
+    // Write FRAME_CYCLES, which is read-only
+    note("FRAME_CYCLES written and read back");
+    for (int p = 0; p < 2; p++) begin
+      @(negedge hclk);
+      tags[0] = master.push_write(FRAME_CYCLES, p == 0 ? 32'hffff_ffff : 32'h0);
+      tags[1] = master.push_read(FRAME_CYCLES);
+      tag_okay(tags[0], "write of FRAME_CYCLES");
+      tag_expect(tags[1], frame_cycles_value, "read of FRAME_CYCLES directly after its write");
+    end
+
     // Abort a frame with rst_n
     note("FRAME_ABORTED");
     reg_write(INT_ENABLE, 32'h2);
@@ -924,10 +1132,26 @@
     expect_irq(1'b1, "FRAME_ABORTED with INT_ENABLE 2");
     reg_expect(STATUS, 32'h0, 32'hffffffff, "STATUS after rst_n mid-frame");
     reg_expect(FRAME_COUNT, 32'h2, 32'hffffffff, "FRAME_COUNT after an aborted frame");
+    reg_expect(FRAME_CYCLES, frame_cycles_value, 32'hffffffff, "FRAME_CYCLES after an aborted frame");
     reg_write(INT_STATUS, 32'h2);
     reg_expect(INT_STATUS, 32'h0, 32'hffffffff, "INT_STATUS after W1C of FRAME_ABORTED");
     expect_irq(1'b0, "FRAME_ABORTED cleared");
 
+    // Read FRAME_CYCLES, then ID, in the first cycle after hresetn
+    note("FRAME_CYCLES and ID read in the first cycle after hresetn");
+    @(negedge hclk);
+    master.push_reset(2);
+    tags[0] = master.push_read(FRAME_CYCLES);
+    tags[1] = master.push_read(FRAME_CYCLES);
+    tag_expect(tags[0], 32'h0, "FRAME_CYCLES read in the first cycle after hresetn");
+    tag_expect(tags[1], 32'h0, "FRAME_CYCLES read in the second cycle after hresetn");
+    frame_count = 0;
+    frame_cycles_value = 0;
+    @(negedge hclk);
+    master.push_reset(2);
+    tags[0] = master.push_read(ID);
+    tag_expect(tags[0], ID_VALUE, "ID read in the first cycle after hresetn");
+
     // Access right after hresetn
     note("transfers in the first cycle after hresetn");
     reg_write(GHOST_THRESHOLD, 32'h44);
@@ -981,6 +1205,7 @@
     repeat (500) @(posedge clk);
     reg_expect(STATUS, 32'h0, 32'h7, $sformatf("%s: STATUS after rst_n", what));
     reg_expect(INT_STATUS, 32'h2, 32'h3, $sformatf("%s: FRAME_ABORTED", what));
+    reg_expect(FRAME_CYCLES, frame_cycles_value, 32'hffffffff, $sformatf("%s: FRAME_CYCLES kept", what));
     reg_write(INT_STATUS, 32'h2);
     dma.flush();
     start_frame();
@@ -1154,6 +1379,7 @@
       reg_read(INT_STATUS, value);
     end
     reg_expect(FRAME_COUNT, frame_count, 32'hffffffff, "FRAME_COUNT after the restarted frame");
+    check_frame_cycles("FRAME_CYCLES after the restarted frame");
     reg_write(INT_ENABLE, 32'h1);
     expect_irq(1'b1, "FRAME_DONE before hresetn");
 
@@ -1178,6 +1404,7 @@
     repeat (100) @(posedge hclk);
     reg_expect(INT_STATUS, 32'h0, 32'h3, "INT_STATUS after a frame that hresetn cut");
     reg_expect(FRAME_COUNT, 32'h0, 32'hffffffff, "FRAME_COUNT after a frame that hresetn cut");
+    reg_expect(FRAME_CYCLES, 32'h0, 32'hffffffff, "FRAME_CYCLES after a frame that hresetn cut");
     reg_expect(STATUS, 32'h0, 32'h7, "STATUS after a frame that hresetn cut");
     irq_low = 1'b0;
     reg_write(INT_ENABLE, 32'h0);
