// Frame-done crossing testbench
`timescale 1ns/1ps
`ifndef COUNT_BITS
`define COUNT_BITS 24
`endif
module crossing_tb;
  localparam logic [11:0] CTRL = 12'h000, STATUS = 12'h004, INT_STATUS = 12'h008, FRAME_COUNT = 12'h020,
                          ID = 12'h024, FRAME_CYCLES = 12'h028;
  localparam int BITS = `COUNT_BITS;
  localparam longint SATURATED = (64'd1 << BITS) - 1;

  // REVISION went from 1 to 2 when the count grew to 32 bits
  localparam logic [31:0] ID_VALUE = BITS > 24 ? 32'h524d_0022 : 32'h524d_0012;
  logic clk = 0, hclk = 0, rst_n = 0, hresetn = 0;
  logic ahb_hsel = 0, ahb_hwrite = 0;
  logic [11:0] ahb_haddr = 0;
  logic [1:0] ahb_htrans = 0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 0;
  wire ahb_hreadyout, ahb_hresp, irq;
  wire [31:0] ahb_hrdata;
  logic [31:0] frame_length = 1000;
  int errors = 0;
  int seed = 1;
  real phase = 0.3;
  string test = "basic";

  crossing_top dut (.clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .irq(irq), .frame_length(frame_length));

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test));
    void'($urandom(seed));
    phase = ($urandom % 1000) / 1000.0 * 1.876;
  end
  initial forever #0.4545 clk = !clk;
  initial begin #(phase + 0.001); forever #0.938 hclk = !hclk; end

  // count clk cycles of the core model
  int cycle = 0;
  int fall_cycle = -1;
  always @(negedge dut.rst_core_n) fall_cycle = cycle;
  int go_cycle = -1;
  int done_cycle = -1;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.frame_go) go_cycle <= cycle;
    if (dut.frame_done) done_cycle <= cycle;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR seed %0d: %s (at %0.3f ns)", seed, text, $realtime);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] value);
    @(posedge hclk); #0.1;
    ahb_hsel = 1; ahb_htrans = 2'b10; ahb_hwrite = 1; ahb_haddr = address;
    @(posedge hclk); #0.1;
    while (!ahb_hreadyout) begin @(posedge hclk); #0.1; end
    ahb_htrans = 0; ahb_hsel = 0; ahb_hwrite = 0; ahb_hwdata = value;
    @(posedge hclk); #0.1;
    while (!ahb_hreadyout) begin @(posedge hclk); #0.1; end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] value);
    @(posedge hclk); #0.1;
    ahb_hsel = 1; ahb_htrans = 2'b10; ahb_hwrite = 0; ahb_haddr = address;
    @(posedge hclk); #0.1;
    ahb_htrans = 0; ahb_hsel = 0;
    while (!ahb_hreadyout) begin @(posedge hclk); #0.1; end
    value = ahb_hrdata;
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read(address, value);
    if (value !== expected) fail($sformatf("%s: read %h, expected %h", what, value, expected));
  endtask

  task automatic wait_count(input int count, input int limit_cycles);
    logic [31:0] value;
    int i;
    value = 0;
    for (i = 0; i < limit_cycles / 4 && value < count; i++) read(FRAME_COUNT, value);
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    value = 1;
    while (value[0]) read(STATUS, value);
  endtask

  task automatic run_frame(input int length);
    frame_length = length;
    write(CTRL, 1);
    wait (dut.busy);
    wait (!dut.busy);
    repeat (12) @(posedge hclk);
  endtask

  // Set the count mid-frame to stand for a frame too long to simulate, and read it back
  task automatic run_preloaded(input longint preload, input int after, input int length);
    longint total;
    logic [31:0] expected;
    logic [31:0] value;
    total = preload - after + length;
    expected = 32'(total > SATURATED ? SATURATED : total);
    frame_length = length;
    write(CTRL, 1);
    wait (dut.busy);
    @(negedge clk);
    while (64'(dut.u_cdc.cycle_count) != 64'(after)) @(negedge clk);
    dut.u_cdc.cycle_count = BITS'(preload);
    wait (!dut.busy);
    repeat (12) @(posedge hclk);
    read(FRAME_CYCLES, value);
    $display("count set to 0x%0h after %0d of %0d cycles reads 0x%h", preload, after, length, value);
    if (value !== expected) fail($sformatf("FRAME_CYCLES %h, expected %h", value, expected));
  endtask

  // Read FRAME_CYCLES pipelined, one read in every hclk cycle, and keep FRAME_DONE beside each value
  task automatic poll_frame_cycles(input int count, ref logic [31:0] values[$], ref logic done_seen[$]);
    @(posedge hclk); #0.1;
    ahb_hsel = 1; ahb_htrans = 2'b10; ahb_hwrite = 0; ahb_haddr = FRAME_CYCLES;
    for (int i = 0; i < count; i++) begin
      @(posedge hclk); #0.1;
      if (i == count - 1) begin
        ahb_htrans = 0; ahb_hsel = 0;
      end
      if (!ahb_hreadyout) fail($sformatf("wait state in read %0d of the poll", i));
      values.push_back(ahb_hrdata);
      done_seen.push_back(dut.u_regs.int_status[0]);
    end
  endtask

  task automatic pulse_hresetn(input int cycles);
    @(posedge hclk); #0.1; hresetn = 0;
    repeat (cycles) @(posedge hclk);
    #0.1; hresetn = 1;
  endtask

  logic [31:0] value;
  int length;
  int offset;

  initial begin
    repeat (4) @(posedge hclk);
    #0.1; hresetn = 1;
    repeat (4) @(posedge hclk);
    #0.1; rst_n = 1;
    repeat (10) @(posedge hclk);
    $display("test %s seed %0d phase %0.3f", test, seed, phase);

    if (test == "basic") begin
      expect_reg(FRAME_CYCLES, 0, "FRAME_CYCLES after reset");
      expect_reg(ID, ID_VALUE, "ID");
      expect_reg(12'h02c, 0, "0x02c");
      expect_reg(12'h03c, 0, "0x03c");
      expect_reg(12'h040, 0, "0x040");
      expect_reg(12'h068, 0, "0x068 (alias of 0x028 in bits 5..2)");
      run_frame(1000);
      expect_reg(FRAME_CYCLES, 1000, "FRAME_CYCLES after a frame of 1000");
      write(FRAME_CYCLES, 32'hffff_ffff);
      expect_reg(FRAME_CYCLES, 1000, "FRAME_CYCLES after a write");
      expect_reg(12'h068, 0, "0x068 after a frame");
      $display("frame_go at %0d, frame_done at %0d", go_cycle, done_cycle);
    end

    if (test == "saturate") begin
      for (int i = 0; i < 4; i++) begin
        length = (i == 0) ? 16777214 : (i == 1) ? 16777215 : (i == 2) ? 16777216 : 18333333;
        run_frame(length);
        read(FRAME_CYCLES, value);
        $display("frame of %0d cycles reads %0d (0x%h)", length, value, value);
        if (value != ((length > SATURATED) ? 32'(SATURATED) : length)) fail("saturation");
      end
    end

    if (test == "wide") begin
      // count frames at and beyond the saturation bound, and bit patterns across the whole register
      run_preloaded(SATURATED - 151, 50, 200);
      run_preloaded(SATURATED - 150, 50, 200);
      run_preloaded(SATURATED - 149, 50, 200);
      run_preloaded(SATURATED, 20, 200);
      run_frame(300);
      expect_reg(FRAME_CYCLES, 300, "FRAME_CYCLES after a saturated frame");
      run_preloaded((64'd1 << (BITS - 1)) - 100, 50, 200);
      run_preloaded(64'hA5A5_A5A5_A5A5_A5A5 & SATURATED, 10, 100);
      run_preloaded(64'h5A5A_5A5A_5A5A_5A5A & SATURATED, 10, 100);
      expect_reg(FRAME_COUNT, 8, "FRAME_COUNT after the wide frames");
    end

    if (test == "wide_stream") begin
      // poll across the update from a value to one that differs from it in every bit
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] values[$];
      logic done_seen[$];
      int first_new;
      int first_done;
      old_value = 32'(64'h5A5A_5A5A & SATURATED);
      new_value = 32'(64'hA5A5_A5A5 & SATURATED);
      run_preloaded(64'(old_value) - 90, 10, 100);
      write(INT_STATUS, 1);
      expect_reg(INT_STATUS, 0, "INT_STATUS before the polled frame");

      // preload the next frame, then poll from 8 cycles before its end
      frame_length = 100;
      write(CTRL, 1);
      wait (dut.busy);
      @(negedge clk);
      while (dut.u_cdc.cycle_count != 10) @(negedge clk);
      dut.u_cdc.cycle_count = BITS'(64'(new_value) - 90);
      wait (dut.busy && dut.left == 8);
      poll_frame_cycles(24, values, done_seen);

      first_new = -1;
      first_done = -1;
      foreach (values[i]) begin
        if (values[i] !== old_value && values[i] !== new_value) fail($sformatf("poll read %0d: %h", i, values[i]));
        if (values[i] === new_value && first_new < 0) first_new = i;
        if (values[i] === old_value && first_new >= 0) fail($sformatf("poll read %0d: old value after the new", i));
        if (done_seen[i] && first_done < 0) first_done = i;
      end
      $display("poll of %0d reads: %0d of %h, then %h, FRAME_DONE set before read %0d", values.size(),
               first_new < 0 ? values.size() : first_new, old_value, new_value, first_done);
      if (first_new <= 0) fail("the poll did not see both values");
      if (first_done <= 0) fail("FRAME_DONE did not set inside the poll");

      // The read data is registered at the end of the address phase, so the first new value is the read after the
      // one that sees FRAME_DONE set.
      if (first_new >= 0 && first_done > 0 && first_new != first_done + 1)
        fail($sformatf("first new value in read %0d, FRAME_DONE set before read %0d", first_new, first_done));
      expect_reg(FRAME_CYCLES, new_value, "FRAME_CYCLES after the poll");
      expect_reg(FRAME_COUNT, 2, "FRAME_COUNT after the poll");
    end

    if (test == "pending") begin
      // START again while the first frame runs, so that the second starts at frame_done
      frame_length = 3000;
      write(CTRL, 1);
      wait (dut.busy);
      repeat (100) @(posedge clk);
      write(CTRL, 1);
      repeat (10) @(posedge hclk);
      frame_length = 2000;
      wait_count(1, 20000);
      wait (dut.frame_done);
      @(posedge clk);
      if (go_cycle != done_cycle) $display("note: second frame_go %0d, frame_done %0d", go_cycle, done_cycle);
      repeat (3000) @(posedge clk);
      repeat (10) @(posedge hclk);
      read(FRAME_COUNT, value);
      if (value != 2) fail($sformatf("FRAME_COUNT %0d after two frames", value));
      read(FRAME_CYCLES, value);
      if (value != 2000) fail($sformatf("FRAME_CYCLES %0d after the second frame, expected 2000", value));
      read(STATUS, value);
      if (value[0]) fail("BUSY still set after both frames");
    end

    if (test == "hreset_mid") begin
      run_frame(700);
      frame_length = 3000;
      write(CTRL, 1);
      wait (dut.busy);
      repeat (200) @(posedge clk);
      pulse_hresetn(4);
      expect_reg(FRAME_CYCLES, 0, "FRAME_CYCLES after hresetn mid-frame");
      frame_length = 2000;
      write(CTRL, 1);
      wait (dut.frame_done);
      repeat (40) @(posedge hclk);
      read(FRAME_COUNT, value);
      if (value != 0) fail($sformatf("FRAME_COUNT %0d after the frame started before hresetn", value));
      read(FRAME_CYCLES, value);
      if (value != 0) fail($sformatf("FRAME_CYCLES %0d after the frame started before hresetn", value));
      repeat (2200) @(posedge clk);
      repeat (20) @(posedge hclk);
      read(FRAME_COUNT, value);
      if (value != 1) fail($sformatf("FRAME_COUNT %0d after the frame started after hresetn", value));
      read(FRAME_CYCLES, value);
      if (value != 2000) fail($sformatf("FRAME_CYCLES %0d after the frame started after hresetn, expected 2000", value));
    end

    if (test == "hreset_queued") begin
      // hresetn while an acceptance that overtook the done event of the frame ahead of it is remembered
      frame_length = 3000;
      write(CTRL, 1);
      wait (dut.busy);
      repeat (100) @(posedge clk);
      write(CTRL, 1);
      frame_length = 2000;
      wait (dut.u_cdc.accept && dut.u_cdc.busy_hclk);
      #0.1; hresetn = 0;
      repeat (4) @(posedge hclk);
      #0.1; hresetn = 1;
      wait (dut.frame_done);
      wait (!dut.busy);
      repeat (12) @(posedge hclk);
      run_frame(300);
      repeat (20) @(posedge hclk);
      expect_reg(FRAME_COUNT, 1, "FRAME_COUNT after the frame started after hresetn");
      expect_reg(FRAME_CYCLES, 300, "FRAME_CYCLES after the frame started after hresetn");
      read(STATUS, value);
      if (value[0]) fail("BUSY still set after the frame started after hresetn");
    end
    if (test == "rst_end") begin
      // assert rst_n around the frame end and check DONE or ABORTED, with the count to match
      void'($value$plusargs("offset=%d", offset));
      run_frame(500);
      write(INT_STATUS, 3);
      frame_length = 1000;
      write(CTRL, 1);
      wait (dut.busy);
      repeat (1000 - 3 + offset) @(posedge clk);
      #0.2; rst_n = 0;
      repeat (8) @(posedge hclk);
      #0.1; rst_n = 1;
      repeat (30) @(posedge hclk);
      read(INT_STATUS, value);
      $display("offset %0d: INT_STATUS %0d, rst_core_n fell at clk cycle %0d, frame_done at %0d", offset, value, fall_cycle, done_cycle);
      read(FRAME_CYCLES, length);
      if (value == 1 && length != 1000) fail($sformatf("DONE but FRAME_CYCLES %0d", length));
      if (value == 2 && length != 500) fail($sformatf("ABORTED but FRAME_CYCLES %0d", length));
      if (value == 0 || value == 3) fail($sformatf("INT_STATUS %0d", value));
      read(STATUS, value);
      if (value[0]) fail("BUSY after rst_n");
      frame_length = 300;
      write(INT_STATUS, 3);
      write(CTRL, 1);
      wait_count(2, 4000);
      repeat (600) @(posedge clk);
      expect_reg(FRAME_CYCLES, 300, "frame after rst_n");
    end

    if (test == "hreset_end") begin
      void'($value$plusargs("offset=%d", offset));
      run_frame(500);
      frame_length = 1000;
      write(CTRL, 1);
      wait (dut.busy);
      repeat (1000 + offset) @(posedge clk);
      #0.2;
      length = 2;
      void'($value$plusargs("pulse=%d", length));
      pulse_hresetn(length);
      ahb_hsel = 1; ahb_htrans = 2'b10; ahb_hwrite = 0; ahb_haddr = $test$plusargs("id") ? ID : FRAME_CYCLES;
      #0.1;
      if (dut.hreset_core_n !== 1'b0 || hresetn !== 1'b1) fail("address phase not in the first cycle after hresetn");
      @(posedge hclk); #0.1;
      ahb_htrans = 0; ahb_hsel = 0;
      @(posedge hclk); #0.1;
      $display("first-cycle read of %h returns %h", ahb_haddr, ahb_hrdata);
      if (ahb_hrdata !== ($test$plusargs("id") ? ID_VALUE : 32'h0)) fail($sformatf("read %h in the first cycle after hresetn", ahb_hrdata));
      repeat (40) @(posedge hclk);
      expect_reg(FRAME_CYCLES, 0, "FRAME_CYCLES after hresetn near the frame end");
      expect_reg(INT_STATUS, 0, "INT_STATUS after hresetn near the frame end");
      frame_length = 300;
      write(CTRL, 1);
      repeat (500) @(posedge clk);
      repeat (20) @(posedge hclk);
      expect_reg(FRAME_CYCLES, 300, "frame after hresetn");
      expect_reg(FRAME_COUNT, 1, "FRAME_COUNT after hresetn");
    end

    if (test == "read_stream") begin
      // read back to back across the update
      run_frame(500);
      frame_length = 1000;
      write(CTRL, 1);
      wait (dut.busy);
      repeat (980) @(posedge clk);
      for (int i = 0; i < 30; i++) begin
        read(FRAME_CYCLES, value);
        if (value != 500 && value != 1000) fail($sformatf("read %0d", value));
      end
    end

    $display("%0d errors", errors);
    if (errors == 0) $display("UNIT PASS"); else $display("UNIT FAIL");
    $finish;
  end

  initial begin
    #80000000;
    fail("timeout");
    $finish;
  end
`ifdef TRACE
`include "trace.vh"
`endif
endmodule
