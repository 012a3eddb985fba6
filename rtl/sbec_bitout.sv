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
  logic [TAIL_W-1:0] kept;
  logic [5:0]        kept_count;
  logic [TAIL_W-1:0] tail_next;
  logic [5:0]        count_next;
  logic [2:0]        pad;

  logic [7:0]        buffered;
  logic [19:0]       pending;
  logic [19:0]       repeat_left;
  logic [7:0]        repeat_byte;
  logic              finishing;
  logic              out_free;
  logic              lead_ready;
  logic              take_lead;
  logic              lead_is_ff;
  logic              carry;
  logic              finish_start;

  // BIT TAIL
  // The tail holds the bits not yet cut into bytes, plus one carry bit
  // just above them.
  assign append = run & chunk_valid;
  assign extract = (count >= 6'd8) & lead_ready;
  assign lead = 9'(tail >> (count - 6'd8));
  assign kept = extract ? (tail & ~({TAIL_W{1'b1}} << (count - 6'd8))) : tail;
  assign kept_count = extract ? count - 6'd8 : count;
  assign pad = 3'd0 - kept_count[2:0];

  always_comb begin
    tail_next = kept;
    count_next = kept_count;
    if (append) begin
      tail_next = (kept << chunk_shift) + {{(TAIL_W - 14){1'b0}}, chunk_bits};
      count_next = kept_count + {2'd0, chunk_shift};
    end else if (padding) begin
      tail_next = kept << pad;
      count_next = kept_count + {3'd0, pad};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      tail <= '0;
      count <= '0;
      padding <= 1'b0;
      draining <= 1'b0;
      stall <= 1'b0;
    end else begin
      tail <= tail_next;
      count <= count_next;
      padding <= append & chunk_terminate;
      if (padding) begin
        draining <= 1'b1;
      end else if (finish_start) begin
        draining <= 1'b0;
      end
      stall <= count_next > STALL_LEVEL;
    end
  end

  // CARRY RESOLUTION
  // A byte of 0xFF waits as pending until a later carry settles it.
  assign out_free = ~byte_valid | byte_take;
  assign lead_ready = out_free & (repeat_left == 20'd0) & ~finishing;
  assign take_lead = extract;
  assign lead_is_ff = lead == 9'h0FF;
  assign carry = lead[8];
  assign finish_start = draining & (count == 6'd0) & ~padding & out_free & (repeat_left == 20'd0) & ~finishing;

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      buffered <= 8'hFF;
      pending <= '0;
      repeat_left <= '0;
      repeat_byte <= '0;
      finishing <= 1'b0;
      byte_valid <= 1'b0;
      byte_last <= 1'b0;
    end else if (take_lead) begin
      if (lead_is_ff) begin
        pending <= pending + 20'd1;
        byte_valid <= byte_valid & ~byte_take;
      end else if (pending != 20'd0) begin
        byte_valid <= 1'b1;
        byte_data <= buffered + {7'd0, carry};
        byte_last <= 1'b0;
        repeat_left <= pending - 20'd1;
        repeat_byte <= carry ? 8'h00 : 8'hFF;
        buffered <= lead[7:0];
        pending <= 20'd1;
      end else begin
        byte_valid <= byte_valid & ~byte_take;
        buffered <= lead[7:0];
        pending <= 20'd1;
      end
    end else if (finish_start) begin
      // Every row has at least one byte, so pending is nonzero here.
      finishing <= 1'b1;
      byte_valid <= 1'b1;
      byte_data <= buffered;
      byte_last <= pending == 20'd1;
      repeat_left <= pending - 20'd1;
      repeat_byte <= 8'hFF;
      pending <= '0;
    end else if (out_free & (repeat_left != 20'd0)) begin
      byte_valid <= 1'b1;
      byte_data <= repeat_byte;
      byte_last <= finishing & (repeat_left == 20'd1);
      repeat_left <= repeat_left - 20'd1;
    end else if (byte_take) begin
      byte_valid <= 1'b0;
      if (byte_last) begin
        finishing <= 1'b0;
      end
    end
  end

  assign idle = (count == 6'd0) & ~padding & ~draining & ~finishing & ~byte_valid & (repeat_left == 20'd0) & (pending == 20'd0);

endmodule
