// Slice engine: row store, record fetch, binarizer, context file, arithmetic coder and packer.
module sbec_engine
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
  output logic [8:0]   free_ptr,

  // ROW END
  output logic         end_valid,
  output logic [19:0]  end_bytes,
  output logic         end_first,
  output logic         end_second,
  output logic         end_fits,
  output logic [7:0]   end_addr,
  output logic [8:0]   end_words,
  output logic [14:0]  end_beats,
  input  logic         verdict_valid,
  input  logic         verdict_reencode,
  input  logic         rq_done,
  input  logic [5:0]   slice_qp,

  // OUTPUT FIFO
  output logic         fifo_valid,
  output logic [63:0]  fifo_data,
  output logic [7:0]   fifo_keep,
  output logic         fifo_last,
  output logic [1:0]   fifo_user,
  input  logic         fifo_pop,
  output logic         last_bin
);

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_START = 2'd1;
  localparam logic [1:0] STATE_CODE = 2'd2;
  localparam logic [1:0] STATE_WAIT = 2'd3;

  logic         datapath_clk;
  logic         checkpoint_clk;
  logic         datapath_enable;
  logic         checkpoint_enable;

  // ROW CONTROL
  logic [1:0]   state;
  logic         second_pass;
  logic         frame_first;
  logic         verdict_seen;
  logic         verdict_redo;
  logic         requant_done;
  logic         pass_start;
  logic         fetch_enable;
  logic         release_last;
  logic         discarded;
  logic         coding;

  // STORE
  logic         row_active;
  logic         row_big;
  logic         row_frame_first;
  logic         row_end;
  logic [14:0]  row_beats;
  logic [8:0]   row_ptr;
  logic [8:0]   row_words;
  logic         word_pop;
  logic         word_valid;
  logic [127:0] word_data;
  logic         fetch_drained;

  // RECORDS AND GROUPS
  logic         record_valid;
  logic [14:0]  record_run;
  logic [15:0]  record_magnitude;
  logic         record_negative;
  logic         record_take;
  logic         decoder_empty;
  logic         group_valid;
  logic         group_last;
  logic [4:0]   group_size;
  logic         group_flag;
  logic [15:0]  group_magnitude [16];
  logic [15:0]  group_negative;
  logic         group_release;

  // ITEMS AND CONTEXTS
  logic         item_valid;
  logic         item_context_coded;
  logic [5:0]   item_context;
  logic         item_bin;
  logic [2:0]   item_bypass_count;
  logic [3:0]   item_bypass_value;
  logic         item_terminate;
  logic         item_take;
  logic [5:0]   read_index;
  logic [6:0]   read_state;
  logic         write_enable;
  logic [5:0]   write_index;
  logic [6:0]   write_state;

  // CODER AND OUTPUT
  logic         stall;
  logic [19:0]  row_bytes;
  logic         chunk_valid;
  logic [13:0]  chunk_bits;
  logic [3:0]   chunk_shift;
  logic         chunk_terminate;
  logic         coder_busy;
  logic         byte_valid;
  logic [7:0]   byte_data;
  logic         byte_last;
  logic         byte_take;
  logic         bitout_idle;
  logic         last_pushed;
  logic         packer_empty;
  logic         fifo_full;
  logic         push;
  logic [63:0]  push_data;
  logic [7:0]   push_keep;
  logic         push_last;
  logic [1:0]   push_user;

  // CLOCK GATES
  // The column stages and the store stay on the free clock so other
  // engines' traffic keeps moving while this datapath sleeps.
  assign datapath_enable = rst | row_active | (state != STATE_IDLE) | coder_busy | ~bitout_idle | ~packer_empty | fifo_valid;
  assign checkpoint_enable = rst | (pass_start & ~second_pass);

  sbec_icg u_datapath_icg (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  sbec_icg u_checkpoint_icg (
    .clk(clk),
    .enable(checkpoint_enable),
    .test_enable(scan_en),
    .gated_clk(checkpoint_clk)
  );

  // ROW STORE
  sbec_store #(
    .ENGINE(ENGINE)
  ) u_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cmd_in_valid(cmd_in_valid),
    .cmd_in_engine(cmd_in_engine),
    .cmd_in_op(cmd_in_op),
    .cmd_in_src(cmd_in_src),
    .cmd_in_addr(cmd_in_addr),
    .cmd_in_data(cmd_in_data),
    .cmd_out_valid(cmd_out_valid),
    .cmd_out_engine(cmd_out_engine),
    .cmd_out_op(cmd_out_op),
    .cmd_out_src(cmd_out_src),
    .cmd_out_addr(cmd_out_addr),
    .cmd_out_data(cmd_out_data),
    .rd_in_valid(rd_in_valid),
    .rd_in_data(rd_in_data),
    .rd_out_valid(rd_out_valid),
    .rd_out_data(rd_out_data),
    .free_ptr(free_ptr),
    .verdict_valid(verdict_valid),
    .verdict_reencode(verdict_reencode),
    .row_active(row_active),
    .row_big(row_big),
    .row_frame_first(row_frame_first),
    .row_end(row_end),
    .row_beats(row_beats),
    .row_ptr(row_ptr),
    .row_words(row_words),
    .pass_start(pass_start),
    .fetch_enable(fetch_enable),
    .word_pop(word_pop),
    .word_valid(word_valid),
    .word_data(word_data),
    .fetch_drained(fetch_drained)
  );

  // ROW SEQUENCE
  // A row codes once, waits for its verdict, and on a re-encode codes again
  // from the checkpoint behind the requantizer's write-back.
  assign pass_start = state == STATE_START;
  assign fetch_enable = state == STATE_CODE;
  assign release_last = (state == STATE_WAIT) & verdict_seen;
  assign discarded = verdict_redo & ~second_pass;

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      second_pass <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (row_active & bitout_idle & packer_empty) begin
            state <= STATE_START;
            second_pass <= 1'b0;
          end
        end
        STATE_START: begin
          state <= STATE_CODE;
        end
        STATE_CODE: begin
          if (last_bin) begin
            state <= STATE_WAIT;
          end
        end
        default: begin
          if (last_pushed) begin
            if (discarded) begin
              state <= STATE_START;
              second_pass <= 1'b1;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      frame_first <= 1'b0;
    end else if (pass_start & ~second_pass) begin
      frame_first <= row_frame_first;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst | last_pushed) begin
      verdict_seen <= 1'b0;
      verdict_redo <= 1'b0;
    end else if (verdict_valid) begin
      verdict_seen <= 1'b1;
      verdict_redo <= verdict_reencode;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (rst | (pass_start & ~second_pass)) begin
      requant_done <= 1'b0;
    end else if (rq_done) begin
      requant_done <= 1'b1;
    end
  end

  // ROW END REPORT
  always_ff @(posedge datapath_clk) begin
    if (rst) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= last_bin;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (last_bin) begin
      end_first <= frame_first;
      end_second <= second_pass;
      end_fits <= ~row_big;
      end_addr <= row_ptr[7:0];
      end_words <= row_words;
      end_beats <= row_beats;
    end
  end

  assign end_bytes = row_bytes;

  // RECORD DECODER
  sbec_recdec u_recdec (
    .clk(datapath_clk),
    .rst(rst),
    .pass_start(pass_start),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_pop(word_pop),
    .record_valid(record_valid),
    .record_run(record_run),
    .record_magnitude(record_magnitude),
    .record_negative(record_negative),
    .record_take(record_take),
    .decoder_empty(decoder_empty)
  );

  // GROUP FORMER
  // The group former reads the row descriptor only while its engine codes that row. Once the
  // last bin is out the store may already describe the next row, whose zero groups would
  // otherwise reach the bit tail and keep the engine from ever starting that row.
  assign coding = state == STATE_CODE;

  sbec_grouper u_grouper (
    .clk(datapath_clk),
    .rst(rst),
    .pass_start(pass_start),
    .record_valid(record_valid),
    .record_run(record_run),
    .record_magnitude(record_magnitude),
    .record_negative(record_negative),
    .record_take(record_take),
    .drained(fetch_drained & decoder_empty & coding),
    .row_beats(row_beats),
    .row_end(row_end),
    .group_valid(group_valid),
    .group_last(group_last),
    .group_size(group_size),
    .group_flag(group_flag),
    .group_magnitude(group_magnitude),
    .group_negative(group_negative),
    .group_release(group_release)
  );

  // BINARIZER
  sbec_binarizer u_binarizer (
    .clk(datapath_clk),
    .rst(rst),
    .pass_start(pass_start),
    .group_valid(group_valid),
    .group_last(group_last),
    .group_size(group_size),
    .group_flag(group_flag),
    .group_magnitude(group_magnitude),
    .group_negative(group_negative),
    .group_release(group_release),
    .item_valid(item_valid),
    .item_context_coded(item_context_coded),
    .item_context(item_context),
    .item_bin(item_bin),
    .item_bypass_count(item_bypass_count),
    .item_bypass_value(item_bypass_value),
    .item_terminate(item_terminate),
    .item_take(item_take)
  );

  // CONTEXT FILE
  sbec_ctx_file u_ctx_file (
    .clk(datapath_clk),
    .free_clk(clk),
    .checkpoint_clk(checkpoint_clk),
    .rst(rst),
    .slice_qp(slice_qp),
    .load_init(pass_start & ~second_pass & row_frame_first),
    .save(pass_start & ~second_pass),
    .restore(pass_start & second_pass),
    .read_index(read_index),
    .read_state(read_state),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_state(write_state)
  );

  // ARITHMETIC CODER
  sbec_coder u_coder (
    .clk(datapath_clk),
    .rst(rst),
    .pass_start(pass_start),
    .stall(stall),
    .hold_terminate(second_pass & ~requant_done),
    .item_valid(item_valid),
    .item_context_coded(item_context_coded),
    .item_context(item_context),
    .item_bin(item_bin),
    .item_bypass_count(item_bypass_count),
    .item_bypass_value(item_bypass_value),
    .item_terminate(item_terminate),
    .item_take(item_take),
    .read_index(read_index),
    .read_state(read_state),
    .write_enable(write_enable),
    .write_index(write_index),
    .write_state(write_state),
    .last_bin(last_bin),
    .row_bytes(row_bytes),
    .chunk_valid(chunk_valid),
    .chunk_bits(chunk_bits),
    .chunk_shift(chunk_shift),
    .chunk_terminate(chunk_terminate),
    .busy(coder_busy)
  );

  // BYTE OUTPUT
  sbec_bitout u_bitout (
    .clk(datapath_clk),
    .rst(rst),
    .pass_start(pass_start),
    .run(~stall),
    .chunk_valid(chunk_valid),
    .chunk_bits(chunk_bits),
    .chunk_shift(chunk_shift),
    .chunk_terminate(chunk_terminate),
    .stall(stall),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_last(byte_last),
    .byte_take(byte_take),
    .idle(bitout_idle)
  );

  // PACKER
  sbec_packer u_packer (
    .clk(datapath_clk),
    .rst(rst),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_last(byte_last),
    .byte_take(byte_take),
    .frame_first(frame_first),
    .release_last(release_last),
    .discarded(discarded),
    .last_pushed(last_pushed),
    .empty(packer_empty),
    .fifo_full(fifo_full),
    .push(push),
    .push_data(push_data),
    .push_keep(push_keep),
    .push_last(push_last),
    .push_user(push_user)
  );

`ifndef SYNTHESIS
  // ASSERTIONS
  // The checks start after the first rst, because until then the registers can hold any value.
  // rst counts once it has held over two edges, the latch edge and the applying edge of a gated
  // register, so a reset synchronizer that starts asserted for one edge does not count. Both
  // records start from their initializers, which a random start state leaves at 0.
  logic reset_before = 1'b0;    // rst at the edge before
  logic reset_seen = 1'b0;      // rst has applied

  always_ff @(posedge clk) begin
    reset_before <= rst;
    if (rst && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // row boundary
  a_bin_in_pass: assert property (@(posedge datapath_clk) disable iff (rst || !reset_seen)
    item_valid & item_take |-> coding)
    else $error("engine %0d: a bin was coded outside the engine's coding pass, in state %0d", ENGINE, state);

  // unused contexts
  a_context_read: assert property (@(posedge datapath_clk) disable iff (rst || !reset_seen)
    item_valid & item_context_coded |-> !CONTEXT_UNUSED[item_context])
    else $error("engine %0d: an item named context %0d, which the context file does not hold", ENGINE, $sampled(item_context));

  a_context_written: assert property (@(posedge datapath_clk) disable iff (rst || !reset_seen)
    write_enable |-> !CONTEXT_UNUSED[write_index])
    else $error("engine %0d: context %0d, which the context file does not hold, was written", ENGINE, $sampled(write_index));
`endif

  // OUTPUT FIFO
  sbec_fifo #(
    .WIDTH(75),
    .DEPTH(8)
  ) u_fifo (
    .clk(datapath_clk),
    .rst(rst),
    .push(push),
    .push_data({push_user, push_last, push_keep, push_data}),
    .full(fifo_full),
    .valid(fifo_valid),
    .head({fifo_user, fifo_last, fifo_keep, fifo_data}),
    .pop(fifo_pop)
  );

endmodule
