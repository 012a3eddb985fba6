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
  logic [DEPTH-1:0] read_select;    // the read slot, one bit a slot
  logic [AW:0]      count;
  logic [AW:0]      count_pushed;
  logic [AW:0]      count_popped;
  logic             do_pop;

  assign do_pop = pop & valid;

  // COUNT
  // Full and valid are registered copies of the count's decode. Both
  // outcomes of a pop are summed and decoded ahead, so the merge's pop
  // only selects one of them.
  assign count_pushed = count + (AW + 1)'(push);
  assign count_popped = count_pushed - (AW + 1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
      full <= 1'b0;
      valid <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + AW'(1);
      end
      if (do_pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        count <= count_popped;
        full <= count_popped == (AW + 1)'(DEPTH);
        valid <= count_popped != '0;
      end else begin
        count <= count_pushed;
        full <= count_pushed == (AW + 1)'(DEPTH);
        valid <= count_pushed != '0;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= push_data;
    end
  end

  // The read slot is kept decoded, so the head is one level of gates.
  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (read_select[slot]) begin
        head = head | entry[slot];
      end
    end
  end

endmodule
