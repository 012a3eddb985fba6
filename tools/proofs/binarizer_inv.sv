// Binarizer: given groups as the group former presents them, no item names context 3, 4 or 7.
module binarizer_inv (
  input  logic         clk,
  input  logic         rst,
  input  logic         pass_start,
  input  logic         group_valid,
  input  logic         group_last,
  input  logic [4:0]   group_size,
  input  logic         group_flag,
  input  logic [15:0]  group_magnitude [16],
  input  logic [15:0]  group_negative,
  input  logic         item_take
);
  logic        group_release;
  logic        item_valid;
  logic        item_context_coded;
  logic [5:0]  item_context;
  logic        item_bin;
  logic [2:0]  item_bypass_count;
  logic [3:0]  item_bypass_value;
  logic        item_terminate;

  logic        held;
  logic [4:0]  held_size;
  logic        held_last;
  logic        held_flag;
  logic [15:0] held_negative;
  logic [15:0] held_magnitude [16];

  sbec_binarizer u_binarizer (.*);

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
      assume (group_size >= 5'd1 && group_size <= 5'd16);
    if (held)
      assume (group_valid && group_size == held_size && group_last == held_last && group_flag == held_flag
              && group_negative == held_negative && group_magnitude == held_magnitude);
    assert (item_context != 6'd3 && item_context != 6'd4 && item_context != 6'd7);
  end
endmodule
