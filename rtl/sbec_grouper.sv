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
  logic [14:0] current_run;
  logic [15:0] current_magnitude;
  logic        current_negative;
  logic [16:0] position;
  logic [16:0] ahead;
  logic        passed;
  logic        end_sent;
  logic [15:0] fill_magnitude [16];
  logic [15:0] fill_negative;
  logic [15:0] fill_nonzero;
  logic [3:0]  slot;
  logic [4:0]  space;
  logic [16:0] limit;
  logic [16:0] gap;
  logic        out_free;
  logic        run_covers;
  logic [3:0]  place_slot;
  logic        do_record;
  logic        do_place;
  logic        do_zeros;
  logic        do_fill;
  logic        do_partial;
  logic        do_end;
  logic [4:0]  fill_count;
  logic [4:0]  advance;
  logic        complete;
  logic        blocked;
  logic        act;
  logic        consume;
  logic [15:0] place_mask;

  assign slot = position[3:0];
  assign space = 5'd16 - {1'b0, slot};
  assign limit = {row_beats, 2'b00};
  assign gap = limit - position;
  assign out_free = ~group_valid | group_release;

  // ACTION SELECT
  assign run_covers = {2'b00, current_run} >= {12'd0, space};
  assign place_slot = slot + current_run[3:0];
  assign do_record = current_valid;
  assign do_zeros = do_record & run_covers;
  assign do_place = do_record & ~run_covers;
  assign do_fill = ~current_valid & drained & (position < limit);
  assign do_partial = ~current_valid & drained & row_end & (position == limit) & (slot != 4'd0);
  assign do_end = ~current_valid & drained & row_end & (position >= limit) & (slot == 4'd0) & ~end_sent;
  assign fill_count = (gap < {12'd0, space}) ? gap[4:0] : space;

  always_comb begin
    advance = 5'd0;
    if (do_zeros) begin
      advance = space;
    end else if (do_place) begin
      advance = {1'b0, current_run[3:0]} + 5'd1;
    end else if (do_fill) begin
      advance = fill_count;
    end else if (do_partial) begin
      advance = space;
    end
  end

  assign complete = do_zeros | (do_place & (place_slot == 4'd15)) | (do_fill & (fill_count == space)) | do_partial | do_end;
  assign blocked = complete & ~out_free;
  assign act = ~blocked;
  assign consume = act & do_place;
  assign record_take = record_valid & (~current_valid | consume);

  // Zeros filled up to the committed beats are also counted by the next
  // record's run, so the fill runs ahead of the records by this much.
  assign passed = ~current_valid & ({2'd0, record_run} < ahead);

  // CURRENT RECORD
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      current_valid <= 1'b0;
    end else if (record_take) begin
      current_valid <= ~passed;
    end else if (consume) begin
      current_valid <= 1'b0;
    end
  end

  // A record whose level lies inside the filled zeros is a split-run zero.
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      ahead <= '0;
    end else if (record_take) begin
      if (passed) begin
        ahead <= ahead - {2'd0, record_run} - 17'd1;
      end else begin
        ahead <= '0;
      end
    end else if (act & do_fill) begin
      ahead <= ahead + {12'd0, fill_count};
    end
  end

  always_ff @(posedge clk) begin
    if (record_take) begin
      current_run <= current_valid ? record_run : 15'(record_run - ahead[14:0]);
      current_magnitude <= record_magnitude;
      current_negative <= record_negative;
    end else if (act & do_zeros) begin
      current_run <= current_run - {10'd0, space};
    end
  end

  // POSITION
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      position <= '0;
      end_sent <= 1'b0;
    end else if (act) begin
      position <= position + {12'd0, advance};
      if (do_end) begin
        end_sent <= 1'b1;
      end
    end
  end

  // FILL BUFFER
  // Positions start at zero, so only a placed level writes the buffer.
  assign place_mask = do_place ? (16'd1 << place_slot) : 16'd0;

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      fill_negative <= '0;
      fill_nonzero <= '0;
    end else if (act & complete) begin
      fill_negative <= '0;
      fill_nonzero <= '0;
    end else if (act & do_place) begin
      fill_negative <= fill_negative | (current_negative ? place_mask : 16'd0);
      fill_nonzero <= fill_nonzero | ((current_magnitude != 16'd0) ? place_mask : 16'd0);
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_fill
    always_ff @(posedge clk) begin
      if (rst | pass_start) begin
        fill_magnitude[index] <= '0;
      end else if (act & complete) begin
        fill_magnitude[index] <= '0;
      end else if (act & place_mask[index]) begin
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

  always_ff @(posedge clk) begin
    if (act & complete) begin
      group_last <= do_end;
      group_size <= do_partial ? {1'b0, slot} : 5'd16;
      group_flag <= |(fill_nonzero | ((current_magnitude != 16'd0) ? place_mask : 16'd0));
      group_negative <= fill_negative | (current_negative ? place_mask : 16'd0);
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_group
    always_ff @(posedge clk) begin
      if (act & complete) begin
        if (place_mask[index]) begin
          group_magnitude[index] <= current_magnitude;
        end else begin
          group_magnitude[index] <= fill_magnitude[index];
        end
      end
    end
  end

endmodule
