// Two-flop reset synchronizer giving an active-high synchronous reset.
module sbec_rst_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // active-low stages, synchronous both ways
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
