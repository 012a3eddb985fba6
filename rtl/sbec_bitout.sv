// Byte output of the coder: bit tail, carry resolution and the row's flush.
module sbec_bitout (
  input  logic        clk,
  input  logic        rst,
  input  logic        pass_start,
  input  logic        run,

  // CHUNKS
  input  logic        chunk_valid,
  input  logic [13:0] chunk_bits,
  input  logic [3:0]  chunk_shift,
  input  logic        chunk_terminate,
  output logic        stall,

  // BYTES
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_last,
  input  logic        byte_take,
  output logic        idle
);

  localparam int TAIL_W = 32;
  localparam logic [5:0] STALL_LEVEL = 6'd16;

  logic [TAIL_W-1:0] tail;
  logic [5:0]        count;
  logic              padding;
  logic              draining;
  logic              append;
  logic              extract;
  logic [8:0]        lead;
  logic [TAIL_W:0]   count_below;    // bit j set while j is under the count
  logic [TAIL_W:0]   count_below_kept;
  logic [TAIL_W:8]   lead_select;
  logic [13:0]       chunk_above;
  logic              input_valid;
  logic              input_carry;
  logic [13:0]       input_low;
  logic [3:0]        input_shift;
  logic              input_terminate;
  logic [TAIL_W-1:0] input_bits;
  logic [TAIL_W-1:0] tail_ones_below;
  logic [TAIL_W-1:0] tail_incremented;
  logic [TAIL_W-1:0] cut_below;
  logic [TAIL_W-1:0] cut_at;
  logic [TAIL_W-1:0] kept_plain;
  logic [TAIL_W-1:0] kept_carried;
  logic [5:0]        kept_count;
  logic [TAIL_W-1:0] tail_appended_plain;
  logic [TAIL_W-1:0] tail_appended_carried;
  logic [TAIL_W-1:0] tail_next;
  logic [5:0]        count_next;
  logic              move;
  logic [2:0]        pad_next;

  logic [7:0]        buffered;
  logic [7:0]        buffered_carried;
  logic [19:0]       pending;
  logic [19:0]       repeat_left;
  logic              repeat_idle;    // repeat_left is zero
  logic [7:0]        repeat_byte;
  logic              finishing;
  logic              room;
  logic              repeat_idle_next;
  logic              finishing_next;
  logic              spare_valid_next;
  logic              take_lead;
  logic [TAIL_W:0]   tail_wide;
  logic [TAIL_W:8]   lead_ff_at;
  logic              lead_is_ff;
  logic              carry;
  logic              finish_start;
  logic              repeat_emit;
  logic              emit;
  logic [7:0]        emit_data;
  logic              emit_last;
  logic              spare_valid;
  logic [7:0]        spare_data;
  logic              spare_last;

  // INPUT STAGE
  // A chunk reaches at most one bit above its shift (checked below). That
  // bit is split off here, a cycle ahead of the tail, together with the
  // bits under it. The stage moves with the coder's pipeline.
  assign chunk_above = chunk_bits >> chunk_shift;

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      input_valid <= 1'b0;
    end else if (run) begin
      input_valid <= chunk_valid;
    end
  end

  // The terminating chunk is followed by zeros up to the byte boundary.
  // They take the stage as a chunk of their own, so every move of the tail
  // is by the registered input_shift.
  always_ff @(posedge clk) begin
    if (append & input_terminate) begin
      input_carry <= 1'b0;
      input_low <= '0;
      input_shift <= {1'b0, pad_next};
      input_terminate <= 1'b0;
    end else if (run) begin
      input_carry <= chunk_above[0];
      input_low <= chunk_bits & ~(14'h3FFF << chunk_shift);
      input_shift <= chunk_shift;
      input_terminate <= chunk_terminate;
    end
  end

  // BIT TAIL
  // The tail holds the bits not yet cut into bytes, plus one carry bit
  // just above them. Whether a byte is cut is decided a cycle ahead and
  // registered as extract, so the packer's handshake stays out of this loop.
  // The chunk's carry is added to the tail before the tail moves up, and
  // the bits under it fill the places that the move opens.
  assign append = run & input_valid;
  assign move = append | padding;
  assign input_bits = {{(TAIL_W - 14){1'b0}}, input_low};

  // The increment is written as a prefix of ANDs over doubling spans, so
  // its depth grows with the log of the tail's width.
  always_comb begin
    tail_ones_below = {tail[TAIL_W-2:0], 1'b1};
    for (int span = 1; span < TAIL_W; span = span * 2) begin
      tail_ones_below = tail_ones_below & ((tail_ones_below << span) | ~({TAIL_W{1'b1}} << span));
    end
  end

  assign tail_incremented = tail ^ tail_ones_below;

  // The cut keeps the bits under the byte and, in the byte's lowest place,
  // only the carry that the addition brought into it. Both sums are cut
  // ahead, so the chunk's carry only selects one of them.
  assign cut_below = TAIL_W'(count_below >> 8);
  assign cut_at = TAIL_W'(count_below >> 7) & ~cut_below;

  always_comb begin
    kept_plain = tail;
    kept_carried = tail_incremented;
    kept_count = count;
    count_below_kept = count_below;
    if (extract) begin
      kept_plain = tail & cut_below;
      kept_carried = (tail_incremented & cut_below) | ((tail_incremented ^ tail) & cut_at);
      kept_count = count - 6'd8;
      count_below_kept = count_below >> 8;
    end
  end

  // Both sums are moved apart, so the chunk's carry comes last.
  assign tail_appended_plain = (kept_plain << input_shift) | input_bits;
  assign tail_appended_carried = (kept_carried << input_shift) | input_bits;

  always_comb begin
    tail_next = kept_plain;
    count_next = kept_count;
    if (move) begin
      if (input_carry) begin
        tail_next = tail_appended_carried;
      end else begin
        tail_next = tail_appended_plain;
      end
      count_next = kept_count + {2'd0, input_shift};
    end
  end

  assign pad_next = 3'd0 - count_next[2:0];

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      tail <= '0;
      count <= '0;
      padding <= 1'b0;
      draining <= 1'b0;
      stall <= 1'b0;
      extract <= 1'b0;
      count_below <= '0;
    end else begin
      tail <= tail_next;
      count <= count_next;
      if (move) begin
        count_below <= (count_below_kept << input_shift) | ~({(TAIL_W + 1){1'b1}} << input_shift);
      end else begin
        count_below <= count_below_kept;
      end
      padding <= append & input_terminate;
      if (padding) begin
        draining <= 1'b1;
      end else if (finish_start) begin
        draining <= 1'b0;
      end
      stall <= count_next > STALL_LEVEL;
      extract <= (count_next >= 6'd8) & ~spare_valid_next & repeat_idle_next & ~finishing_next;
    end
  end

  // LEAD
  // The lead is the byte above the count with its carry bit. The count is
  // also kept decoded as a mask of the places under it, and each place is
  // compared with 0xFF ahead, so the selection is a few levels of gates.
  assign tail_wide = {1'b0, tail};
  assign lead_select = count_below[TAIL_W-1:7] & ~count_below[TAIL_W:8];

  always_comb begin
    for (int position = 8; position <= TAIL_W; position++) begin
      lead_ff_at[position] = tail_wide[position -: 9] == 9'h0FF;
    end
  end

  always_comb begin
    lead = '0;
    lead_is_ff = 1'b0;
    for (int position = 8; position <= TAIL_W; position++) begin
      if (lead_select[position]) begin
        lead = lead | tail_wide[position -: 9];
        lead_is_ff = lead_is_ff | lead_ff_at[position];
      end
    end
  end

  // CARRY RESOLUTION
  // A byte of 0xFF waits as pending until a later carry settles it.
  assign room = ~spare_valid;
  assign take_lead = extract;
  assign carry = lead[8];
  assign buffered_carried = buffered + 8'd1;
  assign finish_start = draining & (count == 6'd0) & ~padding & room & repeat_idle & ~finishing;
  assign repeat_emit = room & ~repeat_idle;

  always_comb begin
    emit = 1'b0;
    emit_data = repeat_byte;
    emit_last = 1'b0;
    if (take_lead) begin
      emit = ~lead_is_ff & (pending != 20'd0);
      emit_data = carry ? buffered_carried : buffered;
    end else if (finish_start) begin
      emit = 1'b1;
      emit_data = buffered;
      emit_last = pending == 20'd1;
    end else if (repeat_emit) begin
      emit = 1'b1;
      emit_last = finishing & (repeat_left == 20'd1);
    end
  end

  // The flags that decide the next cut are also given as next values.
  always_comb begin
    repeat_idle_next = repeat_idle;
    finishing_next = finishing;
    if (take_lead) begin
      if (~lead_is_ff & (pending != 20'd0)) begin
        repeat_idle_next = pending == 20'd1;
      end
    end else if (finish_start) begin
      repeat_idle_next = pending == 20'd1;
      finishing_next = 1'b1;
    end else if (repeat_emit) begin
      repeat_idle_next = repeat_left == 20'd1;
    end else if (byte_take & byte_last) begin
      finishing_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      buffered <= 8'hFF;
      pending <= '0;
      repeat_left <= '0;
      repeat_idle <= 1'b1;
      repeat_byte <= '0;
      finishing <= 1'b0;
    end else begin
      repeat_idle <= repeat_idle_next;
      finishing <= finishing_next;
      if (take_lead) begin
        if (lead_is_ff) begin
          pending <= pending + 20'd1;
        end else if (pending != 20'd0) begin
          repeat_left <= pending - 20'd1;
          repeat_byte <= carry ? 8'h00 : 8'hFF;
          buffered <= lead[7:0];
          pending <= 20'd1;
        end else begin
          buffered <= lead[7:0];
          pending <= 20'd1;
        end
      end else if (finish_start) begin
        // Every row has at least one byte, so pending is nonzero here.
        repeat_left <= pending - 20'd1;
        repeat_byte <= 8'hFF;
        pending <= '0;
      end else if (repeat_emit) begin
        repeat_left <= repeat_left - 20'd1;
      end
    end
  end

  // OUTPUT QUEUE
  // Two bytes deep: a byte may be cut whenever the second slot was free at
  // the clock edge, whatever the packer takes in this cycle.
  assign spare_valid_next = ~(byte_take | ~byte_valid) & (spare_valid | emit);

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      byte_valid <= 1'b0;
      byte_last <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
      if (byte_take | ~byte_valid) begin
        if (spare_valid) begin
          byte_valid <= 1'b1;
          byte_last <= spare_last;
        end else begin
          byte_valid <= emit;
          byte_last <= emit_last;
        end
      end
    end
  end

  // The data registers load whenever their slot may take a byte, so that
  // the emit decision stays out of their enables; a slot left empty holds
  // a value that nothing reads.
  always_ff @(posedge clk) begin
    if (byte_take | ~byte_valid) begin
      if (spare_valid) begin
        byte_data <= spare_data;
      end else begin
        byte_data <= emit_data;
      end
    end
    if (byte_valid & ~byte_take & ~spare_valid) begin
      spare_data <= emit_data;
      spare_last <= emit_last;
    end
  end

  // The second slot is only filled behind a valid first one.
  assign idle = ~input_valid & (count == 6'd0) & ~padding & ~draining & ~finishing & ~byte_valid & repeat_idle & (pending == 20'd0);

`ifndef SYNTHESIS
  // ASSERTIONS
  // The checks start once rst has held over two edges, as in the engine, so
  // that a random start state does not trip them.
  logic reset_before = 1'b0;    // rst at the edge before
  logic reset_seen = 1'b0;      // rst has applied

  always_ff @(posedge clk) begin
    reset_before <= rst;
    if (rst && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // one carry bit a chunk
  a_chunk_carry: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    run & chunk_valid |-> chunk_above <= 14'd1)
    else $error("bit output: chunk %h reaches more than one bit above its shift of %0d", $sampled(chunk_bits), $sampled(chunk_shift));

  // nothing behind the terminating chunk, whose padding takes the stage
  a_chunk_after_terminate: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    append & input_terminate |-> !chunk_valid)
    else $error("bit output: a chunk follows the terminating chunk");
`endif

endmodule
