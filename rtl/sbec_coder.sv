// Binary arithmetic coder: context bin loop, bypass bins and the low register.
module sbec_coder
  import sbec_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         pass_start,
  input  logic         stall,
  input  logic         hold_terminate,

  // ITEMS
  input  logic         item_valid,
  input  logic         item_context_coded,
  input  logic [5:0]   item_context,
  input  logic         item_bin,
  input  logic [2:0]   item_bypass_count,
  input  logic [3:0]   item_bypass_value,
  input  logic         item_terminate,
  output logic         item_take,

  // CONTEXT FILE
  output logic [5:0]   read_index,
  input  logic [6:0]   read_state,
  output logic         write_enable,
  output logic [5:0]   write_index,
  output logic [6:0]   write_state,

  // ROW END
  output logic         last_bin,
  output logic [19:0]  row_bytes,

  // BITS OUT
  output logic         chunk_valid,
  output logic [13:0]  chunk_bits,
  output logic [3:0]   chunk_shift,
  output logic         chunk_terminate,
  output logic         busy
);

  // NEXT ITEM
  logic        next_valid;
  logic        next_context_coded;
  logic [5:0]  next_context;
  logic        next_bin;
  logic [2:0]  next_bypass_count;
  logic [3:0]  next_bypass_value;
  logic        next_terminate;
  logic [6:0]  next_read_state;
  logic        next_forwarded;
  logic [6:0]  forwarded_state;
  logic [6:0]  next_context_state;
  logic        next_take;
  logic        read_forward;

  // CURRENT ITEM
  logic        current_valid;
  logic        current_context_coded;
  logic [5:0]  current_context;
  logic [2:0]  current_bypass_count;
  logic [3:0]  current_bypass_value;
  logic        current_terminate;
  logic        is_lps;
  logic [5:0]  state_after;
  logic [5:0]  state_after_lookup;        // copy for the LPS range lookup
  logic        mps_after;
  logic [7:0]  lps_candidate [4];
  logic [7:0]  read_candidate [4];
  logic [7:0]  forward_candidate [4];
  logic        read_is_lps;
  logic [5:0]  read_state_after;
  logic        read_mps_after;
  logic        forward_is_lps;
  logic [5:0]  forward_state_after;
  logic        forward_mps_after;

  // BIN LOOP
  logic        run;
  logic        consume;
  logic        current_take;
  logic [8:0]  range;
  logic [2:0]  lps_shift_candidate [4];
  logic [8:0]  lps_normalized_candidate [4];
  logic [8:0]  mps_candidate [4];
  logic [8:0]  mps_range;
  logic [2:0]  lps_shift;
  logic [8:0]  lps_normalized;
  logic [8:0]  range_next;
  logic [3:0]  range_quarter;             // range[7:6], one-hot
  logic [3:0]  quarter_next;
  logic [3:0]  lps_quarter;
  logic        select_terminate;
  logic        select_keep;
  logic        select_lps;
  logic        select_mps;
  logic [8:0]  add_next;
  logic [2:0]  shift_next;
  logic        forward;

  // LOW PIPELINE
  logic        add_valid;
  logic [8:0]  add_value;
  logic [2:0]  add_shift;
  logic [2:0]  add_bypass_count;
  logic [2:0]  add_row_shift;
  logic [2:0]  add_row_count;
  logic [3:0]  add_bypass_value;
  logic        add_terminate;
  logic [3:0]  add_total_shift;
  logic [19:0] add_shifted;
  logic [12:0] add_product;
  logic [5:0]  shift_low_sum;
  logic [7:0]  shift_middle_next;
  logic [9:0]  shift_top_next;
  logic        sum_valid;
  logic [19:0] sum_value;
  logic [12:0] sum_product;
  logic [3:0]  sum_shift;
  logic [8:0]  sum_window_select;
  logic        sum_terminate;
  logic [8:0]  low;
  logic [8:0]  low_window;
  logic [20:0] low_shifted;
  logic [10:0] low_sum;
  logic        upper_valid;
  logic [11:0] upper_low;
  logic [10:0] upper_term;
  logic [1:0]  upper_carry;
  logic        upper_bit;
  logic [3:0]  upper_shift;
  logic        upper_terminate;
  logic [11:0] chunk_high;
  logic [22:0] shift_total;
  logic [22:0] shift_total_next;

  assign run = ~stall;
  assign consume = run & current_valid & ~(current_terminate & hold_terminate);
  assign current_take = ~current_valid | consume;
  assign next_take = ~next_valid | current_take;
  assign item_take = next_take;

  // READ AHEAD
  // An item's context is read as it enters the next-item register, two items
  // ahead of its bin, and its lookups follow in the next cycle. The state
  // written by the current bin is forwarded instead at either step when the
  // contexts match, so back-to-back bins on one context stay exact.
  assign read_index = item_context;
  assign read_forward = consume & current_context_coded & item_context_coded & (item_context == current_context);
  assign forward = consume & current_context_coded & next_context_coded & (next_context == current_context);

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      next_valid <= 1'b0;
    end else if (next_take) begin
      next_valid <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      next_context_coded <= item_context_coded;
      next_context <= item_context;
      next_bin <= item_bin;
      next_bypass_count <= item_bypass_count;
      next_bypass_value <= item_bypass_value;
      next_terminate <= item_terminate;
      next_read_state <= read_state;
      next_forwarded <= read_forward;
      forwarded_state <= {mps_after, state_after};
    end
  end

  // The forwarded state is chosen in the following cycle, so the read keeps
  // the whole cycle for the context file's select.
  assign next_context_state = next_forwarded ? forwarded_state : next_read_state;

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      current_valid <= 1'b0;
    end else if (current_take) begin
      current_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (current_take) begin
      current_context_coded <= next_context_coded;
      current_context <= next_context;
      current_bypass_count <= next_bypass_count;
      current_bypass_value <= next_bypass_value;
      current_terminate <= next_terminate;
      if (forward) begin
        is_lps <= forward_is_lps;
        state_after <= forward_state_after;
        state_after_lookup <= forward_state_after;
        mps_after <= forward_mps_after;
        write_state <= {forward_mps_after, forward_state_after};
      end else begin
        is_lps <= read_is_lps;
        state_after <= read_state_after;
        state_after_lookup <= read_state_after;
        mps_after <= read_mps_after;
        write_state <= {read_mps_after, read_state_after};
      end
      for (int quarter = 0; quarter < 4; quarter++) begin
        lps_candidate[quarter] <= forward ? forward_candidate[quarter] : read_candidate[quarter];
      end
    end
  end

  // LPS RANGES AHEAD
  // The four LPS ranges of the next item's state are looked up before its
  // cycle, so the loop only selects one by range[7:6].
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      read_candidate[quarter] = range_lps(next_context_state[5:0], 2'(quarter));
      forward_candidate[quarter] = range_lps(state_after_lookup, 2'(quarter));
    end
  end

  // STATE UPDATE AHEAD
  // The next item's bin is known before its cycle, so its LPS flag and the
  // state after it are set as it loads, from the read state or from the
  // state that the current bin writes.
  assign read_is_lps = next_bin != next_context_state[6];
  assign read_state_after = read_is_lps ? next_lps(next_context_state[5:0]) : next_mps(next_context_state[5:0]);
  assign read_mps_after = next_context_state[6] ^ (read_is_lps & (next_context_state[5:0] == 6'd0));
  assign forward_is_lps = next_bin != mps_after;
  assign forward_state_after = forward_is_lps ? next_lps(state_after) : next_mps(state_after);
  assign forward_mps_after = mps_after ^ (forward_is_lps & (state_after == 6'd0));

  // RANGE SUBDIVISION
  // The LPS renormalization of every quarter is formed from its own LPS
  // range, and the range quarter selects among the results last.
  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      lps_shift_candidate[quarter] = 3'd6;
      for (int bit_index = 2; bit_index < 8; bit_index++) begin
        if (lps_candidate[quarter][bit_index]) begin
          lps_shift_candidate[quarter] = 3'(8 - bit_index);
        end
      end
      lps_normalized_candidate[quarter] = {1'b0, lps_candidate[quarter]} << lps_shift_candidate[quarter];
    end
  end

  // QUARTER SELECT
  // The quarter is held one-hot next to the range, because range[7:6] would
  // need a decode and a deep buffer tree to drive every select.
  always_comb begin
    lps_shift = '0;
    lps_normalized = '0;
    mps_range = '0;
    for (int index = 0; index < 4; index++) begin
      if (range_quarter[index]) begin
        lps_shift = lps_shift | lps_shift_candidate[index];
        lps_normalized = lps_normalized | lps_normalized_candidate[index];
        mps_range = mps_range | mps_candidate[index];
      end
    end
  end

  // The MPS range of every quarter is subtracted with its borrows looked
  // ahead in three prefix levels. Written as a subtraction, synthesis shares
  // one ripple subtractor behind the quarter select, which is too slow here.
  function automatic logic [8:0] mps_difference(input logic [8:0] minuend, input logic [7:0] subtrahend);
    logic [7:0] borrow_generate;
    logic [7:0] borrow_propagate;
    borrow_generate = ~minuend[7:0] & subtrahend;
    borrow_propagate = ~(minuend[7:0] ^ subtrahend);
    for (int span = 1; span < 8; span = span * 2) begin
      for (int bit_index = 7; bit_index >= span; bit_index--) begin
        borrow_generate[bit_index] = borrow_generate[bit_index] | (borrow_propagate[bit_index] & borrow_generate[bit_index - span]);
        borrow_propagate[bit_index] = borrow_propagate[bit_index] & borrow_propagate[bit_index - span];
      end
    end
    return {minuend[8] ^ borrow_generate[7], minuend[7:0] ^ subtrahend ^ {borrow_generate[6:0], 1'b0}};
  endfunction

  always_comb begin
    for (int quarter = 0; quarter < 4; quarter++) begin
      mps_candidate[quarter] = mps_difference(range, lps_candidate[quarter]);
    end
  end

  always_comb begin
    add_next = 9'd0;
    shift_next = 3'd0;
    if (current_terminate) begin
      add_next = range - 9'd2;
      shift_next = 3'd7;
    end else if (current_context_coded) begin
      if (is_lps) begin
        add_next = mps_range;
        shift_next = lps_shift;
      end else if (~mps_range[8]) begin
        shift_next = 3'd1;
      end
    end
  end

  // RENORMALIZATION
  // The cases are decoded from registers and every LPS quarter is formed
  // ahead, so only a final AND-OR waits for the MPS range.
  assign select_terminate = current_terminate;
  assign select_keep = ~current_terminate & ~current_context_coded;
  assign select_lps = ~current_terminate & current_context_coded & is_lps;
  assign select_mps = ~current_terminate & current_context_coded & ~is_lps;

  always_comb begin
    lps_quarter = '0;
    for (int index = 0; index < 4; index++) begin
      if (range_quarter[index]) begin
        lps_quarter = lps_quarter | (4'b0001 << lps_normalized_candidate[index][7:6]);
      end
    end
  end

  assign range_next = ({9{select_terminate}} & 9'd256)
                    | ({9{select_keep}} & range)
                    | ({9{select_lps}} & lps_normalized)
                    | ({9{select_mps & mps_range[8]}} & mps_range)
                    | ({9{select_mps & ~mps_range[8]}} & {mps_range[7:0], 1'b0});

  assign quarter_next = ({4{select_terminate}} & 4'b0001)
                      | ({4{select_keep}} & range_quarter)
                      | ({4{select_lps}} & lps_quarter)
                      | ({4{select_mps & mps_range[8]}} & (4'b0001 << mps_range[7:6]))
                      | ({4{select_mps & ~mps_range[8]}} & (4'b0001 << mps_range[6:5]));

  // STATE UPDATE
  // The write data is a copy of the state after the bin in a register of its
  // own, so the fanout into the context file stays off the lookups.
  assign write_enable = consume & current_context_coded;
  assign write_index = current_context;

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      range <= 9'd510;
      range_quarter <= 4'b1000;
    end else if (consume) begin
      range <= range_next;
      range_quarter <= quarter_next;
    end
  end

  assign last_bin = consume & current_terminate;

  // LOW ADDEND
  // The range register already holds this item's renormalized range, which
  // weights its bypass bins.
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      add_valid <= 1'b0;
    end else if (run) begin
      add_valid <= consume;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      add_value <= add_next;
      add_shift <= shift_next;
      add_bypass_count <= current_bypass_count;
      add_row_shift <= shift_next;
      add_row_count <= current_bypass_count;
      add_bypass_value <= current_bypass_value;
      add_terminate <= current_terminate;
    end
  end

  // The two shifts are applied one after the other, so no adder sits in
  // front of the shifter.
  assign add_total_shift = {1'b0, add_shift} + {1'b0, add_bypass_count};
  assign add_shifted = ({11'd0, add_value} << add_shift) << add_bypass_count;
  assign add_product = {4'd0, range} * {9'd0, add_bypass_value};

  // Bits of the row so far: every renormalization shift and bypass bin,
  // counted from 16 so that the byte count needs no further adder. The
  // upper bits are incremented ahead and only selected by the low carry,
  // in two parts, so that no carry runs through all of them. The shift and
  // count come from copies, which keeps the shifter's load off this path
  // to the row end.
  assign shift_low_sum = {1'b0, shift_total[4:0]} + {3'd0, add_row_shift} + {3'd0, add_row_count};
  assign shift_middle_next = shift_total[12:5] + 8'd1;
  assign shift_top_next = shift_total[22:13] + 10'd1;

  always_comb begin
    shift_total_next = shift_total;
    shift_total_next[4:0] = shift_low_sum[4:0];
    if (shift_low_sum[5]) begin
      shift_total_next[12:5] = shift_middle_next;
      if (&shift_total[12:5]) begin
        shift_total_next[22:13] = shift_top_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      shift_total <= 23'd16;
    end else if (run & add_valid) begin
      shift_total <= shift_total_next;
    end
  end

  // Bytes = ceil((shifts + 2) / 8) with the terminating bin's 7 shifts.
  // The count takes the counter's next value, without the terminating bin.
  always_ff @(posedge clk) begin
    if (last_bin) begin
      if (add_valid) begin
        row_bytes <= shift_total_next[22:3];
      end else begin
        row_bytes <= shift_total[22:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      sum_valid <= 1'b0;
    end else if (run) begin
      sum_valid <= add_valid;
    end
  end

  // The low window's shift is also kept decoded, one bit for each amount
  // under 9; a larger shift leaves nothing in the window.
  always_ff @(posedge clk) begin
    if (run) begin
      sum_value <= add_shifted;
      sum_product <= add_product;
      sum_shift <= add_total_shift;
      for (int amount = 0; amount < 9; amount++) begin
        sum_window_select[amount] <= add_total_shift == 4'(amount);
      end
      sum_terminate <= add_terminate;
    end
  end

  // LOW WINDOW
  // Low keeps its 9 lowest bits, and only their sum closes the loop. The
  // bits above, with the carry out of the window, are summed a cycle later.
  always_comb begin
    low_window = '0;
    for (int amount = 0; amount < 9; amount++) begin
      if (sum_window_select[amount]) begin
        low_window = low_window | 9'(low << amount);
      end
    end
  end

  assign low_shifted = {12'd0, low} << sum_shift;
  assign low_sum = {2'd0, low_window} + {2'd0, sum_value[8:0]} + {2'd0, sum_product[8:0]};

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      low <= '0;
    end else if (run & sum_valid) begin
      low <= low_sum[8:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      upper_valid <= 1'b0;
    end else if (run) begin
      upper_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      upper_low <= low_shifted[20:9];
      upper_term <= sum_value[19:9] + {7'd0, sum_product[12:9]};
      upper_carry <= low_sum[10:9];
      upper_bit <= low_sum[8];
      if (sum_terminate) begin
        upper_shift <= sum_shift + 4'd2;
      end else begin
        upper_shift <= sum_shift;
      end
      upper_terminate <= sum_terminate;
    end
  end

  // CHUNK
  // Everything above the window leaves as a chunk with at most one carry
  // bit, resolved further down.
  assign chunk_high = upper_low + {1'b0, upper_term} + {10'd0, upper_carry};

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      chunk_valid <= 1'b0;
    end else if (run) begin
      chunk_valid <= upper_valid;
    end
  end

  // After the terminating bin the last low bit and the stop bit follow.
  always_ff @(posedge clk) begin
    if (run) begin
      if (upper_terminate) begin
        chunk_bits <= {chunk_high, upper_bit, 1'b1};
      end else begin
        chunk_bits <= {2'b00, chunk_high};
      end
      chunk_shift <= upper_shift;
      chunk_terminate <= upper_terminate;
    end
  end

  assign busy = next_valid | current_valid | add_valid | sum_valid | upper_valid | chunk_valid;

endmodule
