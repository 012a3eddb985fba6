// Row store of one engine: bus column stage, port arbitration, pointers and row descriptor.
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

  localparam logic [1:0] ENGINE_ID = 2'(ENGINE);
  localparam int WORD_SLOTS = 2;

  logic         bus_hit;
  logic         bus_write;
  logic         bus_read;
  logic         desc_hit;
  logic         intake_write;
  logic         requant_write;
  logic         engine_serve;
  logic         engine_request;
  logic         bus_read_d1;
  logic         bus_read_d2;
  logic         engine_read_d1;
  logic         engine_read_d2;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_read_data;
  logic [8:0]   wr_ptr;
  logic [8:0]   rd_ptr;
  logic [8:0]   rq_ptr;
  logic [8:0]   row_end_ptr;
  logic         drain_reached;
  logic [8:0]   rd_ptr_step;
  logic         more_words;
  logic         room;
  logic [1:0]   word_count;
  logic [1:0]   word_count_filled;
  logic [1:0]   word_count_next;
  logic [2:0]   occupancy;
  logic         word_head;
  logic         word_tail;
  logic [127:0] word_slot [WORD_SLOTS];
  logic         accept;
  logic         row_second;

  // COLUMN STAGE
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_out_valid <= 1'b0;
    end else begin
      cmd_out_valid <= cmd_in_valid;
    end
  end

  // The fields load only with a command, so synthesis gates their clock.
  always_ff @(posedge clk) begin
    if (cmd_in_valid) begin
      cmd_out_engine <= cmd_in_engine;
      cmd_out_op <= cmd_in_op;
      cmd_out_src <= cmd_in_src;
      cmd_out_addr <= cmd_in_addr;
      cmd_out_data <= cmd_in_data;
    end
  end

  // COMMAND DECODE
  assign bus_hit = cmd_out_valid & (cmd_out_engine == ENGINE_ID);
  assign bus_write = bus_hit & (cmd_out_op == OP_WRITE);
  assign bus_read = bus_hit & (cmd_out_op == OP_READ);
  assign desc_hit = bus_hit & (cmd_out_op == OP_DESC);
  assign intake_write = bus_write & ~cmd_out_src;
  assign requant_write = bus_write & cmd_out_src;

  // PORT ARBITRATION
  // A bus command always wins; the engine's request waits for a free cycle.
  assign engine_serve = engine_request & ~(bus_write | bus_read);
  assign ram_enable = bus_write | bus_read | engine_serve;
  assign ram_write = bus_write;
  assign ram_address = (bus_write | bus_read) ? cmd_out_addr : rd_ptr[7:0];

  sbec_sram u_ram_lo (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable),
    .write_enable(ram_write),
    .address(ram_address),
    .write_data(cmd_out_data[63:0]),
    .read_data(ram_read_data[63:0])
  );

  sbec_sram u_ram_hi (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable),
    .write_enable(ram_write),
    .address(ram_address),
    .write_data(cmd_out_data[127:64]),
    .read_data(ram_read_data[127:64])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_read_d1 <= 1'b0;
      bus_read_d2 <= 1'b0;
      engine_read_d1 <= 1'b0;
      engine_read_d2 <= 1'b0;
    end else begin
      bus_read_d1 <= bus_read;
      bus_read_d2 <= bus_read_d1;
      engine_read_d1 <= engine_serve;
      engine_read_d2 <= engine_read_d1;
    end
  end

  // READ RETURN WEST
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_out_valid <= 1'b0;
    end else begin
      rd_out_valid <= bus_read_d2 | rd_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bus_read_d2) begin
      rd_out_data <= ram_read_data;
    end else if (rd_in_valid) begin
      rd_out_data <= rd_in_data;
    end
  end

  // WRITE TRACKING
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
    end else if (intake_write) begin
      wr_ptr <= wr_ptr + 9'd1;
    end
  end

  // Requantizer write-back runs from the row's first word in order.
  always_ff @(posedge clk) begin
    if (rst) begin
      rq_ptr <= '0;
    end else if (verdict_valid & verdict_reencode & ~row_second) begin
      rq_ptr <= row_ptr;
    end else if (requant_write) begin
      rq_ptr <= rq_ptr + 9'd1;
    end
  end

  // ROW DESCRIPTOR
  assign accept = verdict_valid & ~(verdict_reencode & ~row_second);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active <= 1'b0;
      row_big <= 1'b0;
      row_frame_first <= 1'b0;
      row_end <= 1'b0;
      row_beats <= '0;
      row_end_ptr <= '0;
    end else if (desc_hit & cmd_out_data[17]) begin
      row_active <= 1'b1;
      row_big <= (row_big & row_active & ~accept) | cmd_out_data[18];
      row_frame_first <= cmd_out_data[16];
      row_end <= cmd_out_data[15];
      row_beats <= cmd_out_data[14:0];
      if (cmd_out_data[15]) begin
        row_end_ptr <= wr_ptr;
      end
    end else if (accept) begin
      row_active <= 1'b0;
      row_big <= 1'b0;
      row_end <= 1'b0;
    end
  end

  // Verdicts: the first re-encode verdict starts the second pass, any other is an accept.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_second <= 1'b0;
      row_ptr <= '0;
    end else if (accept) begin
      row_second <= 1'b0;
      row_ptr <= row_end_ptr;
    end else if (verdict_valid) begin
      row_second <= 1'b1;
    end
  end

  assign row_words = row_big ? 9'd256 : row_end_ptr - row_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_ptr <= '0;
    end else if (row_big) begin
      free_ptr <= rd_ptr;
    end else begin
      free_ptr <= row_ptr;
    end
  end

  // ENGINE READ REQUESTS
  // In a re-encode the engine stays behind the requantizer's write-back.
  // Each limit is compared on its own, and the pass picks the result.
  assign drain_reached = row_second ? (rd_ptr == row_end_ptr) : (rd_ptr == wr_ptr);

  // Both outcomes of the served read are prepared, and the late bus decode
  // only picks one.
  assign rd_ptr_step = rd_ptr + 9'd1;
  assign occupancy = {1'b0, word_count} + {2'b0, engine_read_d1} + {2'b0, engine_read_d2};
  assign more_words = engine_serve ? (row_second ? (rd_ptr_step != rq_ptr) : (rd_ptr_step != wr_ptr))
                                   : (row_second ? (rd_ptr != rq_ptr) : (rd_ptr != wr_ptr));
  assign room = engine_serve ? (occupancy < 3'(WORD_SLOTS - 1)) : (occupancy < 3'(WORD_SLOTS));

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= '0;
    end else if (pass_start) begin
      rd_ptr <= row_ptr;
    end else if (engine_serve) begin
      rd_ptr <= rd_ptr_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      engine_request <= 1'b0;
    end else begin
      engine_request <= fetch_enable & room & more_words;
    end
  end

  // WORD BUFFER
  assign word_count_filled = word_count + {1'b0, engine_read_d2};
  assign word_count_next = word_pop ? word_count_filled - 2'd1 : word_count_filled;

  always_ff @(posedge clk) begin
    if (rst | pass_start) begin
      word_count <= '0;
      word_head <= 1'b0;
      word_tail <= 1'b0;
    end else begin
      word_count <= word_count_next;
      if (word_pop) begin
        word_head <= ~word_head;
      end
      if (engine_read_d2) begin
        word_tail <= ~word_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read_d2) begin
      word_slot[word_tail] <= ram_read_data;
    end
  end

  assign word_valid = word_count != 2'd0;
  assign word_data = word_slot[word_head];
  assign fetch_drained = (word_count == 2'd0) & ~engine_request & ~engine_read_d1 & ~engine_read_d2 & drain_reached;

endmodule
