// West end of the store command bus: slot counter and source priority.
module sbec_west
  import sbec_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // requantizer command
  input  logic rq_cmd_valid,
  input  logic [1:0] rq_cmd_engine,
  input  logic [1:0] rq_cmd_op,
  input  logic [STORE_AW-1:0] rq_cmd_addr,
  input  logic [127:0] rq_cmd_data,
  output logic rq_cmd_grant,

  // intake command
  input  logic in_cmd_valid,
  input  logic [1:0] in_cmd_engine,
  input  logic [1:0] in_cmd_op,
  input  logic [STORE_AW-1:0] in_cmd_addr,
  input  logic [127:0] in_cmd_data,
  output logic in_cmd_grant,

  // bus to the first engine column
  output logic cmd_valid,
  output logic [1:0] cmd_engine,
  output logic [1:0] cmd_op,
  output logic cmd_src,
  output logic [STORE_AW-1:0] cmd_addr,
  output logic [127:0] cmd_data
);

  // SLOT COUNTER
  // Slot 3 carries no command, so every engine reads its store at least once in four cycles.
  logic [1:0] slot;
  logic slot_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  assign slot_open = slot != 2'd3;

  // PRIORITY
  assign rq_cmd_grant = slot_open && rq_cmd_valid;
  assign in_cmd_grant = slot_open && in_cmd_valid && !rq_cmd_valid;

  assign cmd_valid = rq_cmd_grant || in_cmd_grant;
  assign cmd_src = rq_cmd_valid;
  assign cmd_engine = rq_cmd_valid ? rq_cmd_engine : in_cmd_engine;
  assign cmd_op = rq_cmd_valid ? rq_cmd_op : in_cmd_op;
  assign cmd_addr = rq_cmd_valid ? rq_cmd_addr : in_cmd_addr;
  assign cmd_data = rq_cmd_valid ? rq_cmd_data : in_cmd_data;

endmodule
