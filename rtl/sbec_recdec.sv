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

  logic [7:0]  slot_select;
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
  logic [15:0] record_level;

  // The field is picked with a one-hot slot.
  always_comb begin
    field = 16'd0;
    for (int slot_index = 0; slot_index < 8; slot_index++) begin
      field = field | (word_data[16 * slot_index +: 16] & {16{slot_select[slot_index]}});
    end
  end

  assign out_free = ~record_valid | record_take;
  assign step = word_valid & out_free;

  // Pads only fill the tail of a row's last word.
  assign is_pad = ~long_pending & (field == 16'h0000);
  assign is_long_head = ~long_pending & field[15];
  assign emit = step & ~is_pad & ~is_long_head;
  assign short_level = {{5{field[10]}}, field[10:0]};
  assign emit_run = long_pending ? long_run : {11'd0, field[14:11]};
  assign emit_level = long_pending ? field : short_level;
  assign word_pop = step & (is_pad | slot_select[7]);

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      slot_select <= 8'd1;
      long_pending <= 1'b0;
    end else if (step) begin
      if (word_pop) begin
        slot_select <= 8'd1;
      end else begin
        slot_select <= {slot_select[6:0], 1'b0};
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

  // The register keeps the signed level, and the magnitude is formed behind
  // it, so the word select and the negation do not share a cycle.
  always_ff @(posedge clk) begin
    if (emit) begin
      record_run <= emit_run;
      record_level <= emit_level;
    end
  end

  assign record_negative = record_level[15];
  assign record_magnitude = record_level[15] ? 16'd0 - record_level : record_level;

  assign decoder_empty = ~record_valid & ~long_pending;

endmodule
