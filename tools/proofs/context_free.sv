// Context file for proofs: no state, and the read state free.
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

  assign read_state = engine_inv.context_read_state;
endmodule
