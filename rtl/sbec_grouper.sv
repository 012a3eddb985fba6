// Coding group former: places runs and levels into groups of 16 positions.
module sbec_grouper (
  input  logic         clk,
  input  logic         rst,
  input  logic         pass_start,

  // RECORDS
  input  logic         record_valid,
  input  logic [14:0]  record_run,
  input  logic [15:0]  record_magnitude,
  input  logic         record_negative,
  output logic         record_take,

  // ROW STATE
  input  logic         drained,
  input  logic [14:0]  row_beats,
  input  logic         row_end,

  // GROUPS
  output logic         group_valid,
  output logic         group_last,
  output logic [4:0]   group_size,
  output logic         group_flag,
  output logic [15:0]  group_magnitude [16],
  output logic [15:0]  group_negative,
  input  logic         group_release
);

  logic        current_valid;
  logic        current_pending;
  logic [14:0] current_run;
  logic [14:0] run_next;
  logic        run_long;
  logic [15:0] current_magnitude;
  logic        current_negative;
  logic [16:0] position;
  logic [16:0] ahead;
  logic        end_sent;
  logic [15:0] fill_magnitude [16];
  logic [15:0] fill_negative;
  logic [15:0] fill_nonzero;
  logic [3:0]  slot;
  logic [4:0]  space;
  logic [12:0] position_group;
  logic [12:0] next_group;
  logic [12:0] limit_group;
  logic [3:0]  limit_slot;
  logic        same_group;
  logic        below_limit;
  logic        at_limit;
  logic [8:0]  excess_low;
  logic [9:0]  excess_high;
  logic [9:0]  excess_high_borrow;
  logic [17:0] run_excess;
  logic [4:0]  zeros_low;
  logic [10:0] run_high_less;
  logic [14:0] zeros_run;
  logic        ahead_nonzero;
  logic [5:0]  ahead_low_sum;
  logic [11:0] ahead_high_next;
  logic        out_free;
  logic        run_covers;
  logic [3:0]  place_slot;
  logic        place_complete;
  logic        do_record;
  logic        do_place;
  logic        do_zeros;
  logic        do_fill;
  logic        do_partial;
  logic        do_end;
  logic [4:0]  fill_count;
  logic        group_step;
  logic        complete;
  logic        blocked;
  logic        act;
  logic        consume;
  logic [15:0] place_mask;

  // LIMIT COMPARE
  // Positions and the committed limit are compared as a group number and a
  // slot, so no full-width subtract or add lies between position and its update.
  assign slot = position[3:0];
  assign space = 5'd16 - {1'b0, slot};
  assign position_group = position[16:4];
  assign next_group = position_group + 13'd1;
  assign limit_group = row_beats[14:2];
  assign limit_slot = {row_beats[1:0], 2'b00};
  assign same_group = position_group == limit_group;
  assign below_limit = (position_group < limit_group) | (same_group & (slot < limit_slot));
  assign at_limit = same_group & (slot == limit_slot);
  assign out_free = ~group_valid | group_release;

  // ACTION SELECT
  // The run covers the group when run + slot reaches 16, and the level lands
  // in the last slot when run + slot is 15, that is when the run equals ~slot.
  assign run_covers = run_long | (current_run[3:0] > ~slot);
  assign place_slot = slot + current_run[3:0];
  assign place_complete = current_run[3:0] == ~slot;
  assign do_record = current_valid & ~current_pending;
  assign do_zeros = do_record & run_covers;
  assign do_place = do_record & ~run_covers;
  assign do_fill = ~current_valid & drained & below_limit;
  assign do_partial = ~current_valid & drained & row_end & at_limit & (slot != 4'd0);
  assign do_end = ~current_valid & drained & row_end & ~below_limit & (slot == 4'd0) & ~end_sent;

  // A fill inside the limit's own group stops at the limit, any other fill
  // completes the group.
  assign fill_count = same_group ? {1'b0, limit_slot - slot} : space;

  assign group_step = do_zeros | (do_place & place_complete) | (do_fill & ~same_group) | do_partial;
  assign complete = group_step | do_end;
  assign blocked = complete & ~out_free;
  assign act = ~blocked;
  assign consume = do_place & (~place_complete | out_free);
  assign record_take = record_valid & (~current_valid | consume);

  // CURRENT RECORD
  // Zeros filled up to the committed beats are also counted by the next
  // record's run, so the fill runs ahead of the records by this much. A
  // record taken while the fill is ahead waits one cycle, in which one
  // registered subtract gives the test, the new ahead count and the
  // remaining run. A record whose level lies inside the filled zeros is a
  // split-run zero.
  assign ahead_nonzero = ahead != 17'd0;

  // The subtract is formed for the record at the decoder's output, since
  // ahead holds from the take to the pending cycle. It is split at bit 8,
  // with both upper results prepared.
  assign excess_low = {1'b0, record_run[7:0]} - {1'b0, ahead[7:0]};
  assign excess_high = {3'd0, record_run[14:8]} - {1'b0, ahead[16:8]};
  assign excess_high_borrow = {3'd0, record_run[14:8]} + ~{1'b0, ahead[16:8]};

  always_ff @(posedge clk) begin
    if (record_valid) begin
      run_excess <= {excess_low[8] ? excess_high_borrow : excess_high, excess_low[7:0]};
    end
  end

  // A covered group leaves run + slot - 16 zeros, and the upper bits take a
  // prepared decrement when run + slot has no carry out of the low four bits.
  assign zeros_low = {1'b0, current_run[3:0]} + {1'b0, slot};
  assign run_high_less = current_run[14:4] - 11'd1;
  assign zeros_run = zeros_low[4] ? {current_run[14:4], zeros_low[3:0]} : {run_high_less, zeros_low[3:0]};

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      current_valid <= 1'b0;
    end else if (current_pending) begin
      current_valid <= current_valid & ~run_excess[17];
    end else if (record_take) begin
      current_valid <= 1'b1;
    end else if (consume) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      current_pending <= 1'b0;
    end else begin
      current_pending <= record_take & ahead_nonzero;
    end
  end

  // The three loads never meet, so the late take and act signals only
  // enable the run register and the source is picked from registers. A run
  // of 16 or more is flagged as it loads.
  assign run_next = do_zeros ? zeros_run : (current_pending ? run_excess[14:0] : record_run);

  always_ff @(posedge clk) begin
    if (record_take | current_pending | (act & do_zeros)) begin
      current_run <= run_next;
      run_long <= run_next[14:4] != 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      current_magnitude <= record_magnitude;
      current_negative <= record_negative;
    end
  end

  // AHEAD COUNT
  // The fill adds at most 16, so the upper bits take a prepared increment.
  assign ahead_low_sum = {1'b0, ahead[4:0]} + {1'b0, fill_count};
  assign ahead_high_next = ahead_low_sum[5] ? ahead[16:5] + 12'd1 : ahead[16:5];

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      ahead <= '0;
    end else if (current_pending) begin
      ahead <= run_excess[17] ? ~run_excess[16:0] : 17'd0;
    end else if (act & do_fill) begin
      ahead <= {ahead_high_next, ahead_low_sum[4:0]};
    end
  end

  // POSITION
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      position <= '0;
      end_sent <= 1'b0;
    end else if (act) begin
      if (group_step) begin
        position <= {next_group, 4'd0};
      end else if (do_place) begin
        position <= {position_group, place_slot + 4'd1};
      end else if (do_fill) begin
        position <= {position_group, limit_slot};
      end
      if (do_end) begin
        end_sent <= 1'b1;
      end
    end
  end

  // FILL BUFFER
  // Positions start at zero, so only a placed level writes the buffer. A
  // magnitude counts only where its nonzero flag is set, so the magnitudes
  // need no clear, and a write while the group waits for the output is harmless.
  assign place_mask = do_place ? (16'd1 << place_slot) : 16'd0;

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      fill_negative <= '0;
      fill_nonzero <= '0;
    end else if (complete & out_free) begin
      fill_negative <= '0;
      fill_nonzero <= '0;
    end else if (do_place & ~place_complete) begin
      fill_negative <= fill_negative | (current_negative ? place_mask : 16'd0);
      fill_nonzero <= fill_nonzero | ((current_magnitude != 16'd0) ? place_mask : 16'd0);
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_fill
    always_ff @(posedge clk) begin
      if (place_mask[index]) begin
        fill_magnitude[index] <= current_magnitude;
      end
    end
  end

  // GROUP OUTPUT
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      group_valid <= 1'b0;
    end else if (act & complete) begin
      group_valid <= 1'b1;
    end else if (group_release) begin
      group_valid <= 1'b0;
    end
  end

  // A level placed in the cycle that completes its group always lands in the
  // last slot, so the other slots come from the fill buffer alone.
  always_ff @(posedge clk) begin
    if (act & complete) begin
      group_last <= do_end;
      group_size <= do_partial ? {1'b0, slot} : 5'd16;
      group_flag <= (fill_nonzero != 16'd0) | (do_place & (current_magnitude != 16'd0));
      group_negative <= {fill_negative[15] | (do_place & current_negative), fill_negative[14:0]};
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_group
    always_ff @(posedge clk) begin
      if (act & complete) begin
        if (index == 15 && do_place) begin
          group_magnitude[index] <= current_magnitude;
        end else if (fill_nonzero[index]) begin
          group_magnitude[index] <= fill_magnitude[index];
        end else begin
          group_magnitude[index] <= 16'd0;
        end
      end
    end
  end

endmodule
