// Bit packer: payload bytes into 64-bit words, holding a row's last word until its verdict.
module sbec_packer (
  input  logic        clk,
  input  logic        rst,

  // BYTES
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,
  output logic        byte_take,

  // ROW
  input  logic        frame_first,
  input  logic        release_last,
  input  logic        discarded,
  output logic        last_pushed,
  output logic        empty,

  // WORDS
  input  logic        fifo_full,
  output logic        push,
  output logic [63:0] push_data,
  output logic [7:0]  push_keep,
  output logic        push_last,
  output logic [1:0]  push_user
);

  logic [63:0] word;
  logic [3:0]  fill;
  logic        word_push;
  logic [7:0]  keep;
  logic        last_held;

  // A full word leaves only when the next byte shows it is not the row's last.
  assign word_push = byte_valid & ~last_held & (fill == 4'd8);
  assign byte_take = byte_valid & ~last_held & ~(word_push & fifo_full);
  assign last_pushed = last_held & release_last & ~fifo_full;
  assign push = (word_push & ~fifo_full) | last_pushed;
  assign keep = 8'hFF >> (4'd8 - fill);
  assign push_data = word;
  assign push_keep = last_pushed ? keep : 8'hFF;
  assign push_last = last_pushed;
  assign push_user = {frame_first, last_pushed & discarded};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      last_held <= 1'b0;
    end else if (byte_take) begin
      if (fill == 4'd8) begin
        fill <= 4'd1;
      end else begin
        fill <= fill + 4'd1;
      end
      last_held <= byte_last;
    end else if (last_pushed) begin
      fill <= '0;
      last_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_take) begin
      if (fill == 4'd8 || fill == 4'd0) begin
        word <= {56'd0, byte_data};
      end else begin
        for (int lane = 1; lane < 8; lane++) begin
          if (fill[2:0] == 3'(lane)) begin
            word[8 * lane +: 8] <= byte_data;
          end
        end
      end
    end
  end

  assign empty = (fill == 4'd0) & ~last_held;

endmodule
