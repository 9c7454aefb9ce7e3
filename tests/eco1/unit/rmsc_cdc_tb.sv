// Frame cycle count unit testbench
`timescale 1ns/1ps

module rmsc_cdc_tb (
  input logic clk,
  input logic hclk
);

`ifndef COUNT_BITS
`define COUNT_BITS 24
`endif
  localparam int BITS = `COUNT_BITS;
  localparam longint SATURATED = (64'd1 << BITS) - 1;

  logic rst_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic hreset_core_n = 1'b0;
  logic start = 1'b0;
  logic frame_done = 1'b0;
  logic busy = 1'b0;

  wire        status_busy;
  wire        status_start_pending;
  wire        status_core_reset;
  wire        done_event;
  wire        abort_event;
  wire        frame_go;
  wire [6:0]  shadow_cols;
  wire [7:0]  shadow_rows;
  wire [1:0]  shadow_refs0;
  wire [1:0]  shadow_refs1;
  wire [7:0]  shadow_conf_threshold;
  wire [7:0]  shadow_ghost_threshold;
  wire [BITS-1:0] cycle_hold;

  rmsc_cdc dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .rst_core_n             (rst_core_n),
    .hclk                   (hclk),
    .hreset_core_n          (hreset_core_n),
    .start                  (start),
    .reg_cols               (7'd2),
    .reg_rows               (8'd2),
    .reg_refs0              (2'd0),
    .reg_refs1              (2'd0),
    .reg_conf_threshold     (8'h80),
    .reg_ghost_threshold    (8'h10),
    .status_busy            (status_busy),
    .status_start_pending   (status_start_pending),
    .status_core_reset      (status_core_reset),
    .done_event             (done_event),
    .abort_event            (abort_event),
    .frame_go               (frame_go),
    .shadow_cols            (shadow_cols),
    .shadow_rows            (shadow_rows),
    .shadow_refs0           (shadow_refs0),
    .shadow_refs1           (shadow_refs1),
    .shadow_conf_threshold  (shadow_conf_threshold),
    .shadow_ghost_threshold (shadow_ghost_threshold),
    .frame_done             (direct ? direct_done : frame_done),
    .busy                   (direct ? direct_busy : busy),
    .cycle_hold             (cycle_hold)
  );

  // busy and frame_done driven by the testbench instead of the core model
  logic direct = 1'b0;
  logic direct_busy = 1'b0;
  logic direct_done = 1'b0;

  int errors = 0;
  int frames_done = 0;
  int frames_checked = 0;

  // Core model

  // Like the sequencer, busy rises on the edge after frame_go and falls on
  // the edge after frame_end, and frame_done follows frame_end by one cycle.
  // A gap holds busy low for some cycles inside the frame.
  int length = 0;
  int gap_at = -1;
  int gap_cycles = 0;
  int busy_cycles = 0;
  int gap_left = 0;
  logic frame_end;
  logic suspended;

  assign suspended = gap_left > 0;
  assign frame_end = busy && busy_cycles + 1 >= length;

  always @(posedge clk) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      frame_done <= 1'b0;
      busy_cycles <= 0;
      gap_left <= 0;
    end else begin
      frame_done <= frame_end;
      if (frame_go) begin
        busy <= 1'b1;
        busy_cycles <= 0;
      end else if (frame_end) begin
        busy <= 1'b0;
      end else if (busy) begin
        busy_cycles <= busy_cycles + 1;
        if (busy_cycles + 1 == gap_at) begin
          busy <= 1'b0;
          gap_left <= gap_cycles;
        end
      end else if (suspended) begin
        gap_left <= gap_left - 1;
        if (gap_left == 1) begin
          busy <= 1'b1;
        end
      end
    end
  end

  // Check the count that hclk takes on each done event
  longint expected [0:31];

  always @(posedge hclk) begin
    if (done_event) begin
      if (cycle_hold !== BITS'(expected[frames_checked])) begin
        errors = errors + 1;
        $display("ERROR: frame %0d: cycle_hold %0d at done_event, expected %0d", frames_checked, cycle_hold,
                 expected[frames_checked]);
      end else begin
        $display("  frame %0d: cycle_hold %0d", frames_checked, cycle_hold);
      end
      frames_checked = frames_checked + 1;
    end
  end

  always @(posedge clk) begin
    if (frame_done) begin
      frames_done <= frames_done + 1;
    end
  end

  // Hold a saturated count until frame_go or the core reset
  logic was_saturated = 1'b0;
  longint saturated_cycles = 0;

  always @(posedge clk) begin
    if (was_saturated) begin
      saturated_cycles <= saturated_cycles + 1;
      if (64'(dut.cycle_count) != SATURATED) begin
        errors = errors + 1;
        $display("ERROR: count left 0x%0h for 0x%0h without frame_go or the core reset", SATURATED,
                 dut.cycle_count);
      end
    end
    was_saturated <= rst_core_n && !frame_go && 64'(dut.cycle_count) == SATURATED;
  end

  // count frames that start on the edge where the last one is done
  int back_to_back = 0;

  always @(posedge clk) begin
    if (frame_go && frame_done) begin
      back_to_back <= back_to_back + 1;
    end
  end

  // Report progress through long frames
  always @(posedge clk) begin
    if (busy && busy_cycles > 0 && busy_cycles % (1 << 22) == 0) begin
      $display("  %0d busy cycles", busy_cycles);
      $fflush;
    end
  end

  task automatic write_start();
    @(negedge hclk);
    start = 1'b1;
    @(negedge hclk);
    start = 1'b0;
  endtask

  task automatic run_frame(input int cycles, input int gap_start, input int gap_length);
    int ended;
    ended = frames_done;
    length = cycles;
    gap_at = gap_start;
    gap_cycles = gap_length;
    expected[frames_done] = cycles > SATURATED ? SATURATED : cycles;
    $display("frame %0d: %0d busy cycles%s", frames_done, cycles,
             gap_start > 0 ? $sformatf(", busy low for %0d cycles after %0d", gap_length, gap_start) : "");
    write_start();
    wait (frames_done > ended);
  endtask

  // Set the count once it reaches a given value in a busy cycle
  task automatic preload_count(input longint preload, input int after);
    @(negedge clk);
    while (!(busy && 64'(dut.cycle_count) == 64'(after))) begin
      @(negedge clk);
    end
    dut.cycle_count = BITS'(preload);
  endtask

  // Set the count mid-frame to stand for a frame too long to simulate
  task automatic run_preloaded(input longint preload, input int after, input int cycles, input int gap_start = -1,
                               input int gap_length = 0);
    int ended;
    longint total;
    ended = frames_done;
    length = cycles;
    gap_at = gap_start;
    gap_cycles = gap_length;
    total = preload - after + cycles;
    expected[frames_done] = total > SATURATED ? SATURATED : total;
    $display("frame %0d: %0d busy cycles, count set to 0x%0h after %0d of them (0x%0h in all)%s", frames_done, cycles,
             preload, after, total,
             gap_start > 0 ? $sformatf(", busy low for %0d cycles after %0d", gap_length, gap_start) : "");
    write_start();
    preload_count(preload, after);
    wait (frames_done > ended);
  endtask

  task automatic wait_checked();
    for (int i = 0; i < 40 && frames_checked < frames_done; i++) begin
      @(posedge hclk);
    end
    if (frames_checked != frames_done) begin
      errors = errors + 1;
      $display("ERROR: %0d frames ended, %0d done events", frames_done, frames_checked);
    end
  endtask

  initial begin
    // Release hresetn, then rst_n and the core reset after it
    repeat (4) @(posedge hclk);
    hreset_core_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (8) @(posedge hclk);

    // Saturate or carry into bit 24, then count a short frame exactly
    run_frame(BITS > 24 ? (1 << 24) + 6 : 24'hFFFFFF + 6, -1, 0);
    run_frame(7, -1, 0);
    wait_checked();

    // Run frames of 0xFFFFFF and 0xFFFFFE cycles
    run_frame(24'hFFFFFF, -1, 0);
    wait_checked();
    run_frame(24'hFFFFFE, -1, 0);
    wait_checked();

    // Count busy cycles only
    run_frame(20, 8, 5);
    wait_checked();

    // Queue the next START while a frame runs
    $display("frame %0d: 3000 busy cycles, next START queued during it", frames_done);
    length = 3000;
    gap_at = -1;
    expected[frames_done] = 3000;
    expected[frames_done + 1] = 3000;
    write_start();
    repeat (100) @(posedge clk);
    write_start();
    wait (frames_done == 7);
    wait_checked();

    // End a frame with the core reset, then count the next from its own START
    $display("frame %0d: core reset after 500 busy cycles", frames_done);
    length = 1000;
    write_start();
    repeat (500) @(negedge clk);
    rst_n = 1'b0;
    rst_core_n = 1'b0;
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (8) @(posedge hclk);

    // The core reset must have cleared the count of the frame that it ended
    $display("30 busy cycles after the core reset, without a START");
    @(negedge clk);
    direct = 1'b1;
    direct_busy = 1'b1;
    repeat (30) @(negedge clk);
    direct_busy = 1'b0;
    direct_done = 1'b1;
    @(negedge clk);
    direct_done = 1'b0;
    if (cycle_hold !== BITS'(30)) begin
      errors = errors + 1;
      $display("ERROR: cycle_hold %0d after 30 busy cycles from the core reset, expected 30", cycle_hold);
    end else begin
      $display("  cycle_hold %0d", cycle_hold);
    end
    direct = 1'b0;
    repeat (8) @(posedge hclk);

    run_frame(11, -1, 0);
    wait_checked();

    // Preload the count for frames too long to run in full
    if (BITS > 24) begin
      run_preloaded(SATURATED - 32, 9, 40);
      wait_checked();
      run_preloaded(SATURATED - 31, 9, 40);
      wait_checked();
      run_preloaded(SATURATED - 30, 9, 40);
      wait_checked();
      run_preloaded(SATURATED - 5, 12, 1000);
      wait_checked();
      run_preloaded(SATURATED, 3, 50);
      wait_checked();
      run_frame(7, -1, 0);
      wait_checked();
      run_preloaded((64'd1 << (BITS - 1)) - 8, 20, 40);
      wait_checked();
      run_preloaded(64'hA5A5_A5A5_A5A5_A5A5 & SATURATED, 5, 16);
      wait_checked();
      run_preloaded(64'h5A5A_5A5A_5A5A_5A5A & SATURATED, 5, 16);
      wait_checked();

      // End frames on the carry into bit 24 and one cycle after it
      run_preloaded((64'd1 << 24) - 35, 5, 40);
      wait_checked();
      run_preloaded((64'd1 << 24) - 34, 5, 40);
      wait_checked();

      // Hold busy low for 7 cycles while the count stands at 0xFFFFFF
      run_preloaded(24'hFFFFFF - 15, 5, 40, 20, 7);
      wait_checked();

      // Saturate a frame with the next START pending at its end
      $display("frame %0d: 2000 busy cycles, count set to 0x%0h after 10 of them, next START pending at its end",
               frames_done, SATURATED - 100);
      length = 2000;
      gap_at = -1;
      expected[frames_done] = SATURATED;
      expected[frames_done + 1] = 2000;
      back_to_back = 0;
      write_start();
      preload_count(SATURATED - 100, 10);
      repeat (100) @(posedge clk);
      write_start();
      wait (frames_done == 22);
      wait_checked();
      if (back_to_back != 1) begin
        errors = errors + 1;
        $display("ERROR: the frame after the saturated one started on %0d frame_done edges, expected 1", back_to_back);
      end
    end

    // The monitor must have watched a saturated count
    if (saturated_cycles == 0) begin
      errors = errors + 1;
      $display("ERROR: the count never saturated");
    end else begin
      $display("count held at 0x%0h for %0d cycles", SATURATED, saturated_cycles);
    end

    if (errors == 0 && frames_checked == (BITS > 24 ? 22 : 8)) begin
      $display("UNIT PASS: %0d frames", frames_checked);
    end else begin
      $display("UNIT FAIL: %0d errors, %0d frames checked", errors, frames_checked);
    end
    $finish;
  end

endmodule
