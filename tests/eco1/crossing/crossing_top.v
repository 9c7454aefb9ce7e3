// Register bank and crossings with a core model
`ifndef COUNT_BITS
`define COUNT_BITS 24
`endif
module crossing_top (
  input         clk,
  input         rst_n,
  input         hclk,
  input         hresetn,
  input         ahb_hsel,
  input  [11:0] ahb_haddr,
  input  [1:0]  ahb_htrans,
  input         ahb_hwrite,
  input  [2:0]  ahb_hsize,
  input  [31:0] ahb_hwdata,
  input         ahb_hready,
  output        ahb_hreadyout,
  output        ahb_hresp,
  output [31:0] ahb_hrdata,
  output        irq,
  input  [31:0] frame_length
);
  wire rst_sync_n;
  reg  rst_core_n;
  reg  hreset_core_n;
  rmsc_sync u_rst_sync (.clk(clk), .rst_n(1'b1), .d(rst_n), .q(rst_sync_n));
  always @(posedge clk) rst_core_n <= rst_sync_n;
  always @(posedge hclk) hreset_core_n <= hresetn;

  wire start, status_busy, status_start_pending, status_core_reset, done_event, abort_event, frame_go;
  wire [6:0] reg_cols, shadow_cols;
  wire [7:0] reg_rows, reg_conf_threshold, reg_ghost_threshold, shadow_rows, shadow_conf_threshold, shadow_ghost_threshold;
  wire [1:0] reg_refs0, reg_refs1, shadow_refs0, shadow_refs1;
  wire [`COUNT_BITS-1:0] cycle_hold;
  reg busy;
  reg frame_done;
  reg [31:0] left;

  rmsc_regs u_regs (.hclk(hclk), .hresetn(hresetn), .hreset_core_n(hreset_core_n),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata), .irq(irq), .start(start), .reg_cols(reg_cols),
    .reg_rows(reg_rows), .reg_refs0(reg_refs0), .reg_refs1(reg_refs1), .reg_conf_threshold(reg_conf_threshold),
    .reg_ghost_threshold(reg_ghost_threshold), .status_busy(status_busy), .status_start_pending(status_start_pending),
    .status_core_reset(status_core_reset), .done_event(done_event), .abort_event(abort_event), .cycle_hold(cycle_hold));

  rmsc_cdc u_cdc (.clk(clk), .rst_n(rst_n), .rst_core_n(rst_core_n), .hclk(hclk), .hreset_core_n(hreset_core_n),
    .start(start), .reg_cols(reg_cols), .reg_rows(reg_rows), .reg_refs0(reg_refs0), .reg_refs1(reg_refs1),
    .reg_conf_threshold(reg_conf_threshold), .reg_ghost_threshold(reg_ghost_threshold), .status_busy(status_busy),
    .status_start_pending(status_start_pending), .status_core_reset(status_core_reset), .done_event(done_event),
    .abort_event(abort_event), .frame_go(frame_go), .shadow_cols(shadow_cols), .shadow_rows(shadow_rows),
    .shadow_refs0(shadow_refs0), .shadow_refs1(shadow_refs1), .shadow_conf_threshold(shadow_conf_threshold),
    .shadow_ghost_threshold(shadow_ghost_threshold), .frame_done(frame_done), .busy(busy), .cycle_hold(cycle_hold));

  // end the frame after frame_length busy cycles, as the sequencer does
  wire frame_end = busy & (left == 32'd1);
  always @(posedge clk) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      frame_done <= 1'b0;
      left <= 32'd0;
    end else begin
      frame_done <= frame_end;
      if (frame_go) begin
        busy <= 1'b1;
        left <= frame_length;
      end else begin
        if (frame_end) busy <= 1'b0;
        if (busy) left <= left - 32'd1;
      end
    end
  end
endmodule
