// Four-state reset check
`timescale 1ns/1ps

module rmsc_fourstate_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] INT_ENABLE = 12'h00c;
  localparam logic [11:0] FRAME_SIZE = 12'h010;
  localparam logic [11:0] REFS_VALID = 12'h014;
  localparam logic [11:0] ID = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h524d_0002;
  localparam logic [2:0]  WORD = 3'd2;
  localparam logic [2:0]  BYTE = 3'd0;

  localparam int CLK_PORTS = 7;
  localparam int PORTS = 10;
  localparam int PHASES = 4;

  // A reset has taken effect at the fourth rising edge of its clock, so the
  // check of a domain starts after three edges.
  localparam int SETTLE_EDGES = 3;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.4545 clk = ~clk;
  always #0.938 hclk = ~hclk;

  // Design ports
  logic         rst_n = 1'b1;
  logic         hresetn = 1'b1;
  logic [127:0] tile_data = 'x;
  logic         tile_valid = 1'b0;
  logic         tile_ready;
  logic [127:0] refw_data = 'x;
  logic         refw_valid = 1'b0;
  logic         refw_ready;
  logic [47:0]  preq_data;
  logic         preq_valid;
  logic         preq_ready = 1'b1;
  logic [127:0] patch_data = 'x;
  logic         patch_valid = 1'b0;
  logic         patch_ready;
  logic [127:0] bayer_data;
  logic         bayer_valid;
  logic         bayer_ready = 1'b1;
  logic [63:0]  wpl_data;
  logic         wpl_valid;
  logic         wpl_ready = 1'b1;
  logic [31:0]  vec_data;
  logic         vec_valid;
  logic         vec_ready = 1'b1;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = 16'h0;
  logic [15:0]  scan_out;

  rmsc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tile_data     (tile_data),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .refw_data     (refw_data),
    .refw_valid    (refw_valid),
    .refw_ready    (refw_ready),
    .preq_data     (preq_data),
    .preq_valid    (preq_valid),
    .preq_ready    (preq_ready),
    .patch_data    (patch_data),
    .patch_valid   (patch_valid),
    .patch_ready   (patch_ready),
    .bayer_data    (bayer_data),
    .bayer_valid   (bayer_valid),
    .bayer_ready   (bayer_ready),
    .wpl_data      (wpl_data),
    .wpl_valid     (wpl_valid),
    .wpl_ready     (wpl_ready),
    .vec_data      (vec_data),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Control outputs, clk domain first
  wire [PORTS-1:0] controls = {irq, ahb_hresp, ahb_hreadyout, vec_valid, wpl_valid, bayer_valid,
                               patch_ready, preq_valid, refw_ready, tile_ready};

  string port_names [PORTS] = '{"tile_ready", "refw_ready", "preq_valid", "patch_ready", "bayer_valid",
                                "wpl_valid", "vec_valid", "ahb_hreadyout", "ahb_hresp", "irq"};
  string phase_names [PHASES] = '{"after the first resets", "after release and START", "around rst_n alone",
                                  "around hresetn alone"};

  int  phase = 0;
  bit  clk_armed = 1'b0;
  bit  hclk_armed = 1'b0;
  int  cycles [PORTS][PHASES];
  int  unknown [PORTS][PHASES];
  real first_unknown [PORTS][PHASES];
  int  passed = 0;
  int  failed = 0;
  string first = "bus";

  // sample the clk domain in the middle of each cycle
  always @(negedge clk) begin
    if (clk_armed) begin
      for (int port = 0; port < CLK_PORTS; port++) begin
        sample(port);
      end
    end
  end

  // sample the hclk domain likewise
  always @(negedge hclk) begin
    if (hclk_armed) begin
      for (int port = CLK_PORTS; port < PORTS; port++) begin
        sample(port);
      end
    end
  end

  function automatic void sample(int port);
    cycles[port][phase]++;
    if ($isunknown(controls[port])) begin
      if (unknown[port][phase] == 0) begin
        first_unknown[port][phase] = $realtime;
        $display("[%9.3f ns] %s is %b %s", $realtime, port_names[port], controls[port], phase_names[phase]);
      end
      unknown[port][phase]++;
    end
  endfunction

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
      $display("pass: %s", what);
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endfunction

  // Arm a domain once its reset has been applied. Every later cycle is
  // checked, through the resets that follow as well.
  initial begin
    @(negedge rst_n);
    repeat (SETTLE_EDGES) @(posedge clk);
    clk_armed = 1'b1;
  end

  initial begin
    wait (hresetn === 1'b0);
    repeat (SETTLE_EDGES) @(posedge hclk);
    hclk_armed = 1'b1;
  end

  // drive rst_n a third of a cycle after a clk edge
  task automatic core_reset(bit value);
    @(posedge clk);
    #0.3;
    rst_n = value;
  endtask

  // change hresetn just after an hclk edge, as a synchronous input
  task automatic bus_reset(bit value);
    @(posedge hclk);
    #0.1;
    hresetn = value;
  endtask

  // One AHB-Lite transfer: the address phase, then the data phase. The
  // address and control are X outside the address phase.
  task automatic bus_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic response);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;

    do @(negedge hclk); while (ahb_hreadyout !== 1'b1);
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? wdata : 'x;

    do @(negedge hclk); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    response = ahb_hresp;
    @(posedge hclk);
    #0.1;
    ahb_hwdata = 'x;
  endtask

  task automatic bus_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    logic        response;
    bus_transfer(1'b1, address, WORD, value, rdata, response);
  endtask

  // wait up to a number of clk cycles for tile_ready
  task automatic wait_tile_ready(int limit, output bit seen);
    seen = 1'b0;
    for (int count = 0; count < limit && !seen; count++) begin
      @(negedge clk);
      seen = (tile_ready === 1'b1);
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic        response;
    bit          seen;

    void'($value$plusargs("first=%s", first));
    $display("four-state reset check, %s reset first", first == "core" ? "core" : "bus");

    // Run both clocks from the unknown start before any reset. Outputs that
    // are known here mean that the simulator is not in four states.
    repeat (6) @(posedge hclk);
    check($isunknown(controls), "the control outputs start unknown");

    // apply both resets, one domain after the other
    if (first == "core") begin
      core_reset(1'b0);
      repeat (8) @(posedge clk);
      bus_reset(1'b0);
    end else begin
      bus_reset(1'b0);
      repeat (8) @(posedge clk);
      core_reset(1'b0);
    end
    repeat (20) @(posedge clk);
    $display("[%9.3f ns] both resets applied", $realtime);

    // release, then start a frame of 2x2 blocks with two references
    core_reset(1'b1);
    repeat (3) @(posedge hclk);
    bus_reset(1'b1);
    phase = 1;
    $display("[%9.3f ns] resets released", $realtime);
    repeat (30) @(posedge clk);

    bus_transfer(1'b0, ID, WORD, 32'h0, rdata, response);
    check(rdata === ID_VALUE && response === 1'b0, $sformatf("ID reads %h", rdata));
    bus_transfer(1'b1, ID, BYTE, 32'h0, rdata, response);
    check(response === 1'b1, "a byte write gets the ERROR response");

    bus_write(INT_ENABLE, 32'h3);
    bus_write(FRAME_SIZE, 32'h0002_0002);
    bus_write(REFS_VALID, 32'h22);
    bus_write(CTRL, 32'h1);
    wait_tile_ready(400, seen);
    check(seen, "tile_ready rises after START");
    repeat (100) @(posedge clk);

    // reset the core alone while it waits for tiles
    phase = 2;
    $display("[%9.3f ns] rst_n alone", $realtime);
    core_reset(1'b0);
    repeat (16) @(posedge clk);
    core_reset(1'b1);
    repeat (40) @(posedge hclk);
    check(irq === 1'b1, "irq reports the aborted frame");
    bus_write(CTRL, 32'h1);
    wait_tile_ready(400, seen);
    check(seen, "tile_ready rises after the second START");
    repeat (50) @(posedge clk);

    // reset the bus alone while the frame waits
    phase = 3;
    $display("[%9.3f ns] hresetn alone", $realtime);
    bus_reset(1'b0);
    repeat (8) @(posedge hclk);
    bus_reset(1'b1);
    repeat (100) @(posedge clk);
    check(irq === 1'b0, "hresetn drops irq");

    // report every port in every phase
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < PHASES; index++) begin
        if (cycles[port][index] == 0) begin
          check(1'b0, $sformatf("%s was never sampled %s", port_names[port], phase_names[index]));
        end else if (unknown[port][index] == 0) begin
          check(1'b1, $sformatf("%s known %s, %0d cycles", port_names[port], phase_names[index],
                                cycles[port][index]));
        end else begin
          check(1'b0, $sformatf("%s unknown in %0d of %0d cycles %s, first at %0.3f ns", port_names[port],
                                unknown[port][index], cycles[port][index], phase_names[index],
                                first_unknown[port][index]));
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a run that hangs
  initial begin
    #20us;
    check(1'b0, "the run ended in time");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
