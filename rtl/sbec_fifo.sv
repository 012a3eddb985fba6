// Output FIFO of payload words with their stream side-band.
module sbec_fifo #(
  parameter int WIDTH = 75,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             valid,
  output logic [WIDTH-1:0] head,
  input  logic             pop
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [AW-1:0]    write_index;
  logic [AW-1:0]    read_index;
  logic [AW:0]      count;
  logic             do_pop;

  assign do_pop = pop & valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + AW'(1);
      end
      if (do_pop) begin
        read_index <= read_index + AW'(1);
      end
      count <= count + (AW + 1)'(push) - (AW + 1)'(do_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  assign full = count == (AW + 1)'(DEPTH);
  assign valid = count != '0;
  assign head = entry[read_index];

endmodule
