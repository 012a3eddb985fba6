// Group former: every group it presents holds 1 to 16 positions and holds it
// unchanged until it is released.
module grouper_inv (
  input  logic         clk,
  input  logic         rst,
  input  logic         pass_start,
  input  logic         record_valid,
  input  logic [14:0]  record_run,
  input  logic [15:0]  record_magnitude,
  input  logic         record_negative,
  input  logic         drained,
  input  logic [14:0]  row_beats,
  input  logic         row_end,
  input  logic         group_release
);
  logic        record_take;
  logic        group_valid;
  logic        group_last;
  logic [4:0]  group_size;
  logic        group_flag;
  logic [15:0] group_magnitude [16];
  logic [15:0] group_negative;

  logic        held;
  logic [4:0]  held_size;
  logic        held_last;
  logic        held_flag;
  logic [15:0] held_negative;
  logic [15:0] held_magnitude [16];

  sbec_grouper u_grouper (.*);

  always_ff @(posedge clk) begin
    held <= group_valid & ~group_release & ~rst & ~pass_start;
    held_size <= group_size;
    held_last <= group_last;
    held_flag <= group_flag;
    held_negative <= group_negative;
    held_magnitude <= group_magnitude;
  end

  always_comb begin
    if (group_valid)
      assert (group_size >= 5'd1 && group_size <= 5'd16);
    if (held)
      assert (group_valid && group_size == held_size && group_last == held_last && group_flag == held_flag
              && group_negative == held_negative && group_magnitude == held_magnitude);
  end
endmodule
