// Row store for proofs: no state, and every output that the engine reads is free.
module sbec_store
  import sbec_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // STORE COMMAND BUS
  input  logic         cmd_in_valid,
  input  logic [1:0]   cmd_in_engine,
  input  logic [1:0]   cmd_in_op,
  input  logic         cmd_in_src,
  input  logic [7:0]   cmd_in_addr,
  input  logic [127:0] cmd_in_data,
  output logic         cmd_out_valid,
  output logic [1:0]   cmd_out_engine,
  output logic [1:0]   cmd_out_op,
  output logic         cmd_out_src,
  output logic [7:0]   cmd_out_addr,
  output logic [127:0] cmd_out_data,

  // STORE READ BUS
  input  logic         rd_in_valid,
  input  logic [127:0] rd_in_data,
  output logic         rd_out_valid,
  output logic [127:0] rd_out_data,

  // ROW RELEASE
  output logic [8:0]   free_ptr,
  input  logic         verdict_valid,
  input  logic         verdict_reencode,

  // ROW DESCRIPTOR
  output logic         row_active,
  output logic         row_big,
  output logic         row_frame_first,
  output logic         row_end,
  output logic [14:0]  row_beats,
  output logic [8:0]   row_ptr,
  output logic [8:0]   row_words,

  // ENGINE READS
  input  logic         pass_start,
  input  logic         fetch_enable,
  input  logic         word_pop,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         fetch_drained
);

  // The descriptor and the read outputs are free inputs of the proof's top. The bus
  // outputs feed nothing inside the engine.
  assign cmd_out_valid = 1'b0;
  assign cmd_out_engine = '0;
  assign cmd_out_op = '0;
  assign cmd_out_src = 1'b0;
  assign cmd_out_addr = '0;
  assign cmd_out_data = '0;
  assign rd_out_valid = 1'b0;
  assign rd_out_data = '0;
  assign free_ptr = engine_inv.store_free_ptr;

  assign row_active = engine_inv.store_row_active;
  assign row_big = engine_inv.store_row_big;
  assign row_frame_first = engine_inv.store_row_frame_first;
  assign row_end = engine_inv.store_row_end;
  assign row_beats = engine_inv.store_row_beats;
  assign row_ptr = engine_inv.store_row_ptr;
  assign row_words = engine_inv.store_row_words;

  assign word_valid = engine_inv.store_word_valid;
  assign word_data = engine_inv.store_word_data;
  assign fetch_drained = engine_inv.store_fetch_drained;
endmodule
