// Record decoder: store words to zero runs and levels.
module sbec_recdec (
  input  logic         clk,
  input  logic         rst,
  input  logic         pass_start,

  // WORDS
  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic         word_pop,

  // RECORDS
  output logic         record_valid,
  output logic [14:0]  record_run,
  output logic [15:0]  record_magnitude,
  output logic         record_negative,
  input  logic         record_take,
  output logic         decoder_empty
);

  logic [2:0]  slot;
  logic        long_pending;
  logic [14:0] long_run;
  logic [15:0] field;
  logic        out_free;
  logic        step;
  logic        is_pad;
  logic        is_long_head;
  logic        emit;
  logic [14:0] emit_run;
  logic [15:0] emit_level;
  logic [15:0] short_level;

  assign field = word_data[16 * slot +: 16];
  assign out_free = ~record_valid | record_take;
  assign step = word_valid & out_free;

  // Pads only fill the tail of a row's last word.
  assign is_pad = ~long_pending & (field == 16'h0000);
  assign is_long_head = ~long_pending & field[15];
  assign emit = step & ~is_pad & ~is_long_head;
  assign short_level = {{5{field[10]}}, field[10:0]};
  assign emit_run = long_pending ? long_run : {11'd0, field[14:11]};
  assign emit_level = long_pending ? field : short_level;
  assign word_pop = step & (is_pad | (slot == 3'd7));

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      slot <= '0;
      long_pending <= 1'b0;
    end else if (step) begin
      if (word_pop) begin
        slot <= '0;
      end else begin
        slot <= slot + 3'd1;
      end
      long_pending <= is_long_head;
    end
  end

  always_ff @(posedge clk) begin
    if (step & is_long_head) begin
      long_run <= field[14:0];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      record_valid <= 1'b0;
    end else if (out_free) begin
      record_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      record_run <= emit_run;
      record_negative <= emit_level[15];
      if (emit_level[15]) begin
        record_magnitude <= 16'd0 - emit_level;
      end else begin
        record_magnitude <= emit_level;
      end
    end
  end

  assign decoder_empty = ~record_valid & ~long_pending;

endmodule
