// Two-flop synchronizer with capture jitter
module rmsc_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input      clk,
  input      rst_n,
  input      d,
  output reg q
);
  reg stage1;
  reg held;
  reg jitter;
  reg late;
  string name;

  // +jitter: any changed input may resolve to the old value for a cycle, at random
  // +late_done: the frame-done synchronizer always takes a change one cycle late
  initial begin
    name = $sformatf("%m");
    jitter = $test$plusargs("jitter");
    late = $test$plusargs("late_done") && name.len() > 11 && name.substr(name.len() - 11, name.len() - 1) == "u_done_sync";
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      q <= RESET_VALUE;
      held <= 1'b0;
    end else begin
      if (late && d != stage1 && !held) begin
        held <= 1'b1;
      end else begin
        held <= 1'b0;
        stage1 <= (jitter && d != stage1 && ($urandom % 2)) ? stage1 : d;
      end
      q <= stage1;
    end
  end
endmodule
