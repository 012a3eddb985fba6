// Context state file in flops, with its row-start checkpoint and slice initialization.
module sbec_ctx_file
  import sbec_pkg::*;
(
  input  logic       clk,
  input  logic       free_clk,
  input  logic       checkpoint_clk,
  input  logic       rst,

  // INITIALIZATION AND CHECKPOINT
  input  logic [5:0] slice_qp,
  input  logic       load_init,
  input  logic       save,
  input  logic       restore,

  // READ AHEAD
  input  logic [5:0] read_index,
  output logic [6:0] read_state,

  // WRITE BACK
  input  logic       write_enable,
  input  logic [5:0] write_index,
  input  logic [6:0] write_state
);

  logic [6:0] context_state [NUM_CTX];
  logic [6:0] checkpoint [NUM_CTX];
  logic [6:0] init_value [6];
  logic [6:0] init_next [6];
  logic [5:0] clipped_qp;
  logic [6:0] group_state [8];

  // INITIAL STATES
  // Classes: 0 CGF, 1-3 SIG by neighbour count, 4 GT1, 5 GT2.
  function automatic logic [6:0] initial_state(input logic [5:0] qp, input int slope, input int offset);
    int product;
    int pre;
    logic [6:0] result;
    product = (slope * int'(qp)) >>> 4;
    pre = product + offset;
    if (pre < 1) begin
      pre = 1;
    end
    if (pre > 126) begin
      pre = 126;
    end
    if (pre <= 63) begin
      result = {1'b0, 6'(63 - pre)};
    end else begin
      result = {1'b1, 6'(pre - 64)};
    end
    return result;
  endfunction

  function automatic int class_of(input int index);
    int result;
    if (index < CTX_SIG) begin
      result = 0;
    end else if (index < CTX_GT1) begin
      result = 1 + ((index - CTX_SIG) % 3);
    end else if (index < CTX_GT2) begin
      result = 4;
    end else begin
      result = 5;
    end
    return result;
  endfunction

  // On the free clock, so the values are current when a gated datapath wakes
  // up for a row.
  always_ff @(posedge free_clk) begin
    clipped_qp <= (slice_qp > 6'd51) ? 6'd51 : slice_qp;
  end

  assign init_next[0] = initial_state(clipped_qp, -10, 90);
  assign init_next[1] = initial_state(clipped_qp, -8, 64);
  assign init_next[2] = initial_state(clipped_qp, -6, 72);
  assign init_next[3] = initial_state(clipped_qp, -4, 80);
  assign init_next[4] = initial_state(clipped_qp, -4, 62);
  assign init_next[5] = initial_state(clipped_qp, -2, 56);

  always_ff @(posedge free_clk) begin
    for (int class_index = 0; class_index < 6; class_index++) begin
      init_value[class_index] <= init_next[class_index];
    end
  end

  // STATE FILE
  // State in [5:0], MPS in [6]. The contexts that no group can select hold no flops and read as 0.
  for (genvar index = 0; index < NUM_CTX; index++) begin : g_context
    if (CONTEXT_UNUSED[index]) begin : g_unused
      assign context_state[index] = '0;
      assign checkpoint[index] = '0;
    end else begin : g_held
      always_ff @(posedge clk) begin
        if (rst) begin
          context_state[index] <= '0;
        end else if (restore) begin
          context_state[index] <= checkpoint[index];
        end else if (load_init) begin
          context_state[index] <= init_value[class_of(index)];
        end else if (write_enable && write_index == 6'(index)) begin
          context_state[index] <= write_state;
        end
      end

      // Clocked only at row start and in reset.
      always_ff @(posedge checkpoint_clk) begin
        if (load_init) begin
          checkpoint[index] <= init_value[class_of(index)];
        end else if (save) begin
          checkpoint[index] <= context_state[index];
        end
      end
    end
  end

  // READ AHEAD
  // Two levels of eight-way select, so the index decode and the select tree
  // stay shallow.
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_state[group] = '0;
      for (int member = 0; member < 8; member++) begin
        if ((group * 8 + member < NUM_CTX) && (read_index[2:0] == 3'(member))) begin
          group_state[group] = context_state[group * 8 + member];
        end
      end
    end
  end

  assign read_state = group_state[read_index[5:3]];

endmodule
