// Binarizer: steps through each group's levels and issues coder items with their contexts.
module sbec_binarizer
  import sbec_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         pass_start,

  // GROUPS
  input  logic         group_valid,
  input  logic         group_last,
  input  logic [4:0]   group_size,
  input  logic         group_flag,
  input  logic [15:0]  group_magnitude [16],
  input  logic [15:0]  group_negative,
  output logic         group_release,

  // ITEMS
  output logic         item_valid,
  output logic         item_context_coded,
  output logic [5:0]   item_context,
  output logic         item_bin,
  output logic [2:0]   item_bypass_count,
  output logic [3:0]   item_bypass_value,
  output logic         item_terminate,
  input  logic         item_take
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_LEVEL = 2'd1;
  localparam logic [1:0] KIND_TERMINATE = 2'd2;

  localparam logic [1:0] PHASE_SIG = 2'd0;
  localparam logic [1:0] PHASE_GT1 = 2'd1;
  localparam logic [1:0] PHASE_GT2 = 2'd2;
  localparam logic [1:0] PHASE_BYPASS = 2'd3;

  // STEPPER STATE
  logic        header_done;
  logic        previous_flag;
  logic [3:0]  index;
  logic [15:0] index_select;
  logic        near_1;
  logic        near_2;
  logic        any_nonzero;
  logic [1:0]  ones;
  logic        any_gt1;
  logic        any_gt2;

  // STEPPER OUTPUT
  logic [15:0] magnitude;
  logic        negative;
  logic        nonzero;
  logic        greater_1;
  logic        greater_2;
  logic        last_index;
  logic        sig_coded;
  logic [5:0]  sig_context;
  logic [5:0]  gt1_context;
  logic [5:0]  gt2_context;
  logic [14:0] suffix_value;
  logic [15:0] magnitude_top;
  logic [15:0] magnitude_low_clear;
  logic [14:0] prefix_select;
  logic [31:0] bypass_string;
  logic [4:0]  bypass_length;
  logic [1:0]  step_kind;
  logic        step_valid;
  logic        step_take;

  // LEVEL REGISTER
  logic        level_valid;
  logic [1:0]  level_kind;
  logic [1:0]  level_phase;
  logic        level_bin;
  logic        level_nonzero;
  logic        level_greater_1;
  logic        level_greater_2;
  logic [5:0]  level_sig_context;
  logic [5:0]  level_gt1_context;
  logic [5:0]  level_gt2_context;
  logic [31:0] level_string;
  logic [4:0]  level_length;
  logic [15:0] level_magnitude;
  logic        level_expand;
  logic [2:0]  level_chunk;
  logic [3:0]  chunk_value;

  // EMITTER
  logic        emit;
  logic        level_done;
  logic        out_free;
  logic        next_context_coded;
  logic [5:0]  next_context;
  logic        next_bin;
  logic        next_takes_bypass;
  logic [2:0]  next_count;
  logic [3:0]  next_value;
  logic [1:0]  next_phase;

  // LEVEL SELECT
  // The level is picked with a one-hot copy of the index.
  always_comb begin
    magnitude = 16'd0;
    for (int slot_index = 0; slot_index < 16; slot_index++) begin
      magnitude = magnitude | (group_magnitude[slot_index] & {16{index_select[slot_index]}});
    end
  end

  assign negative = |(group_negative & index_select);
  assign nonzero = magnitude != 16'd0;
  assign greater_1 = magnitude > 16'd1;
  assign greater_2 = magnitude > 16'd2;
  assign last_index = {1'b0, index} == (group_size - 5'd1);
  assign sig_coded = ~(last_index & ~any_nonzero);
  assign sig_context = 6'(CTX_SIG) + 6'(3 * index) + {5'd0, near_1} + {5'd0, near_2};
  assign gt1_context = 6'(CTX_GT1) + {3'd0, any_gt1, ones};
  assign gt2_context = 6'(CTX_GT2) + {5'd0, any_gt2};

  // REMAINDER CODE
  // A level loads with its sign bin alone. A level above two is expanded
  // from the registered magnitude in the next cycle, before its first bypass
  // bin is due, so the level select and the code do not share a cycle.
  // The remainder |l| - 3 is sent as k ones, a zero and the k low bits of
  // |l| - 2, with the sign bin after it.
  assign suffix_value = 15'(level_magnitude - 16'd2);

  // k is the top set bit of |l| - 2. It is taken from |l| itself, beside the
  // subtract: the top set bit p of |l|, less one when bits p-1 to 1 are clear.
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      magnitude_top[bit_index] = level_magnitude[bit_index] & ((level_magnitude >> (bit_index + 1)) == 16'd0);
      magnitude_low_clear[bit_index] = (level_magnitude & ((16'd1 << bit_index) - 16'd1) & 16'hFFFE) == 16'd0;
    end
  end

  always_comb begin
    for (int length_index = 0; length_index < 15; length_index++) begin
      prefix_select[length_index] = (magnitude_top[length_index + 1] & magnitude_low_clear[length_index + 1])
                                  | (magnitude_top[length_index] & ~magnitude_low_clear[length_index]);
    end
  end

  always_comb begin
    bypass_string = 32'd0;
    bypass_length = 5'd0;
    for (int length_index = 0; length_index < 15; length_index++) begin
      bypass_string = bypass_string | ({32{prefix_select[length_index]}}
                    & (~(32'hFFFF_FFFF >> length_index)
                       | (32'(suffix_value & 15'((15'd1 << length_index) - 15'd1)) << (31 - 2 * length_index))
                       | (32'(level_string[31]) << (30 - 2 * length_index))));
      bypass_length = bypass_length | ({5{prefix_select[length_index]}} & 5'(2 * length_index + 2));
    end
  end

  // STEPPER
  always_comb begin
    if (group_last) begin
      step_kind = KIND_TERMINATE;
    end else if (~header_done) begin
      step_kind = KIND_HEADER;
    end else begin
      step_kind = KIND_LEVEL;
    end
  end

  assign step_valid = group_valid;
  assign out_free = ~item_valid | item_take;
  assign emit = level_valid & out_free;
  assign step_take = step_valid & (~level_valid | (emit & level_done));
  assign group_release = step_take & ((step_kind != KIND_LEVEL) ? ~(step_kind == KIND_HEADER & group_flag) : last_index);

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      header_done <= 1'b0;
      previous_flag <= 1'b0;
      index <= '0;
      index_select <= 16'd1;
      near_1 <= 1'b0;
      near_2 <= 1'b0;
      any_nonzero <= 1'b0;
      ones <= '0;
      any_gt1 <= 1'b0;
      any_gt2 <= 1'b0;
    end else if (step_take) begin
      if (step_kind == KIND_HEADER) begin
        header_done <= group_flag;
        previous_flag <= group_flag;
      end else if (step_kind == KIND_LEVEL) begin
        if (last_index) begin
          header_done <= 1'b0;
          index <= '0;
          index_select <= 16'd1;
          near_1 <= 1'b0;
          near_2 <= 1'b0;
          any_nonzero <= 1'b0;
          ones <= '0;
          any_gt1 <= 1'b0;
          any_gt2 <= 1'b0;
        end else begin
          index <= index + 4'd1;
          index_select <= {index_select[14:0], 1'b0};
          near_1 <= nonzero;
          near_2 <= near_1;
          any_nonzero <= any_nonzero | nonzero;
          if (magnitude == 16'd1 && ones != 2'd3) begin
            ones <= ones + 2'd1;
          end
          any_gt1 <= any_gt1 | greater_1;
          any_gt2 <= any_gt2 | greater_2;
        end
      end
    end
  end

  // LEVEL REGISTER
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      level_valid <= 1'b0;
    end else if (step_take) begin
      level_valid <= 1'b1;
    end else if (emit & level_done) begin
      level_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      level_expand <= 1'b0;
    end else begin
      level_expand <= step_take & (step_kind == KIND_LEVEL) & greater_2;
    end
  end

  // A level above two emits its significance and greater-than-one bins,
  // which take no bypass bins, while it is expanded. The string then stays
  // and a chunk count steps through it, so only the sign bit loads with a
  // new level.
  always_ff @(posedge clk) begin
    if (step_take) begin
      level_kind <= step_kind;
      level_nonzero <= nonzero;
      level_greater_1 <= greater_1;
      level_greater_2 <= greater_2;
      level_sig_context <= sig_context;
      level_gt1_context <= gt1_context;
      level_gt2_context <= gt2_context;
      level_magnitude <= magnitude;
      level_length <= 5'd1;
      level_chunk <= 3'd0;
      if (step_kind == KIND_HEADER) begin
        level_bin <= group_flag;
        level_sig_context <= 6'(CTX_CGF) + {5'd0, previous_flag};
        level_phase <= PHASE_SIG;
      end else begin
        level_bin <= nonzero;
        level_phase <= sig_coded ? PHASE_SIG : PHASE_GT1;
      end
    end else begin
      if (emit & ~level_done) begin
        level_phase <= next_phase;
      end
      if (level_expand) begin
        level_length <= bypass_length;
      end else if (emit & ~level_done & next_takes_bypass) begin
        level_length <= level_length - 5'd4;
        level_chunk <= level_chunk + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (level_expand) begin
      level_string <= bypass_string;
    end else if (step_take) begin
      level_string[31] <= negative;
    end
  end

  // EMITTER
  // Each item is one context-coded bin with the bypass bins that follow
  // it, or up to four bypass bins alone.
  always_comb begin
    next_context_coded = 1'b1;
    next_context = level_sig_context;
    next_bin = level_bin;
    next_takes_bypass = 1'b0;
    next_phase = level_phase;
    level_done = 1'b1;
    case (level_kind)
      KIND_HEADER: begin
        level_done = 1'b1;
      end
      KIND_TERMINATE: begin
        next_context_coded = 1'b0;
        level_done = 1'b1;
      end
      default: begin
        case (level_phase)
          PHASE_SIG: begin
            next_bin = level_nonzero;
            level_done = ~level_nonzero;
            next_phase = PHASE_GT1;
          end
          PHASE_GT1: begin
            next_context = level_gt1_context;
            next_bin = level_greater_1;
            next_takes_bypass = ~level_greater_1;
            level_done = ~level_greater_1;
            next_phase = PHASE_GT2;
          end
          PHASE_GT2: begin
            next_context = level_gt2_context;
            next_bin = level_greater_2;
            next_takes_bypass = 1'b1;
            level_done = level_length <= 5'd4;
            next_phase = PHASE_BYPASS;
          end
          default: begin
            next_context_coded = 1'b0;
            next_takes_bypass = 1'b1;
            level_done = level_length <= 5'd4;
            next_phase = PHASE_BYPASS;
          end
        endcase
      end
    endcase
  end

  assign next_count = next_takes_bypass ? ((level_length < 5'd4) ? level_length[2:0] : 3'd4) : 3'd0;
  assign chunk_value = level_string[5'd31 - {level_chunk, 2'b00} -: 4];
  assign next_value = chunk_value >> (3'd4 - next_count);

  // ITEM REGISTER
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      item_valid <= 1'b0;
    end else if (out_free) begin
      item_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      item_context_coded <= next_context_coded;
      item_context <= next_context;
      item_bin <= next_bin;
      item_bypass_count <= next_count;
      item_bypass_value <= next_value;
      item_terminate <= level_kind == KIND_TERMINATE;
    end
  end

endmodule
