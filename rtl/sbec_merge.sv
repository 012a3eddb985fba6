// Stream merge: serves the engines' output FIFOs round-robin onto the AXI4-Stream port.
module sbec_merge
  import sbec_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // engine FIFO heads
  input  logic [NUM_ENGINES-1:0] fifo_valid,
  input  logic [NUM_ENGINES-1:0][63:0] fifo_data,
  input  logic [NUM_ENGINES-1:0][7:0] fifo_keep,
  input  logic [NUM_ENGINES-1:0] fifo_last,
  input  logic [NUM_ENGINES-1:0][1:0] fifo_user,
  output logic [NUM_ENGINES-1:0] fifo_pop,

  // stream
  output logic bs_tvalid,
  input  logic bs_tready,
  output logic [63:0] bs_tdata,
  output logic [7:0] bs_tkeep,
  output logic bs_tlast,
  output logic [1:0] bs_tid,
  output logic [1:0] bs_tuser
);

  localparam int N = NUM_ENGINES;
  localparam int WORD_W = 64 + 8 + 1 + 2 + 2;

  // ARBITER
  logic [1:0] last_served;
  logic grant_any;
  logic [1:0] grant;
  logic in_ready;
  logic [WORD_W-1:0] in_word;

  always_comb begin
    grant_any = 1'b0;
    grant = '0;
    for (int step = N; step >= 1; step--) begin
      if (fifo_valid[(32'(last_served) + step) % N]) begin
        grant_any = 1'b1;
        grant = 2'((32'(last_served) + step) % N);
      end
    end
    fifo_pop = '0;
    if (grant_any && in_ready) begin
      fifo_pop[grant] = 1'b1;
    end
    in_word = {fifo_data[grant], fifo_keep[grant], fifo_last[grant], grant, fifo_user[grant]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_served <= 2'(N - 1);
    end else if (grant_any && in_ready) begin
      last_served <= grant;
    end
  end

  // REGISTER SLICE
  // The upstream ready is a flop, so bs_tready only steers the two word registers.
  logic spare_valid;
  logic [WORD_W-1:0] spare_word;
  logic push;
  logic pop;

  assign in_ready = !spare_valid;
  assign push = grant_any && in_ready;
  assign pop = bs_tvalid && bs_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      bs_tvalid <= 1'b0;
      {bs_tdata, bs_tkeep, bs_tlast, bs_tid, bs_tuser} <= '0;
      spare_valid <= 1'b0;
      spare_word <= '0;
    end else begin
      if (!bs_tvalid || pop) begin
        if (spare_valid) begin
          bs_tvalid <= 1'b1;
          {bs_tdata, bs_tkeep, bs_tlast, bs_tid, bs_tuser} <= spare_word;
          spare_valid <= push;
          spare_word <= in_word;
        end else begin
          bs_tvalid <= push;
          if (push) begin
            {bs_tdata, bs_tkeep, bs_tlast, bs_tid, bs_tuser} <= in_word;
          end
        end
      end else if (push) begin
        spare_valid <= 1'b1;
        spare_word <= in_word;
      end
    end
  end

endmodule
