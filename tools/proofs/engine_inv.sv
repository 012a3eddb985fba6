// Engine 1: no bin is held in the coder or waits for it at any pass start.
module engine_inv (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cmd_in_valid,
  input  logic [1:0]   cmd_in_engine,
  input  logic [1:0]   cmd_in_op,
  input  logic         cmd_in_src,
  input  logic [7:0]   cmd_in_addr,
  input  logic [127:0] cmd_in_data,
  input  logic         rd_in_valid,
  input  logic [127:0] rd_in_data,
  input  logic         verdict_valid,
  input  logic         verdict_reencode,
  input  logic         rq_done,
  input  logic [5:0]   slice_qp,
  input  logic         fifo_pop,

  // STORE AND CONTEXT OUTPUTS
  input  logic         store_row_active,
  input  logic         store_row_big,
  input  logic         store_row_frame_first,
  input  logic         store_row_end,
  input  logic [14:0]  store_row_beats,
  input  logic [8:0]   store_row_ptr,
  input  logic [8:0]   store_row_words,
  input  logic         store_word_valid,
  input  logic [127:0] store_word_data,
  input  logic         store_fetch_drained,
  input  logic [8:0]   store_free_ptr,
  input  logic [6:0]   context_read_state
);
  logic         cmd_out_valid;
  logic [1:0]   cmd_out_engine;
  logic [1:0]   cmd_out_op;
  logic         cmd_out_src;
  logic [7:0]   cmd_out_addr;
  logic [127:0] cmd_out_data;
  logic         rd_out_valid;
  logic [127:0] rd_out_data;
  logic [8:0]   free_ptr;
  logic         end_valid;
  logic [19:0]  end_bytes;
  logic         end_first;
  logic         end_second;
  logic         end_fits;
  logic [7:0]   end_addr;
  logic [8:0]   end_words;
  logic [14:0]  end_beats;
  logic         fifo_valid;
  logic [63:0]  fifo_data;
  logic [7:0]   fifo_keep;
  logic         fifo_last;
  logic [1:0]   fifo_user;
  logic         last_bin;

  logic         reported;
  logic         ended;
  logic [14:0]  ended_beats;
  logic         fetching;
  (* keep *) logic legal;
  (* keep *) logic start_clean;
  (* keep *) logic idle_empty;
  (* keep *) logic end_final;
  (* keep *) logic terminate_last;
  (* keep *) logic verdict_order;

  sbec_engine #(
    .ENGINE(1)
  ) u_engine (.*);

  // VERDICTS
  // The rate controller answers each row end once, and at least a cycle after it.
  always_ff @(posedge clk) begin
    if (rst | verdict_valid) begin
      reported <= 1'b0;
    end else if (end_valid) begin
      reported <= 1'b1;
    end
  end

  // DESCRIPTOR AFTER ROW END
  // After a row's row end the intake changes nothing of that row and opens the next one
  // only after the accept. The store's descriptor changes otherwise only at an accept,
  // which needs a verdict.
  always_ff @(posedge clk) begin
    ended <= store_row_end & ~verdict_valid & ~rst;
    ended_beats <= store_row_beats;
  end

  // WORDS
  // The store requests words only in the code state, and a pass start empties its word
  // buffer. Once a pass has read up to the last word of an ended row, the intake writes no
  // word for the engine before the accept and the requantizer none beyond the row, so none
  // arrives until the next pass start. A drained store holds no word.
  always_ff @(posedge clk) begin
    if (rst) begin
      fetching <= 1'b0;
    end else if (u_engine.pass_start) begin
      fetching <= 1'b1;
    end else if (u_engine.fetch_enable & store_fetch_drained & store_row_end) begin
      fetching <= 1'b0;
    end
  end

  // The script turns these into an assumption and assertions, because the engine's own
  // assertions have to be left out when it is read.
  assign legal = (~verdict_valid | reported)
               & (~ended | (store_row_end & (store_row_beats == ended_beats)))
               & ~(store_word_valid & (store_fetch_drained | ~fetching));

  // At a pass start the coder holds no bin and none waits at the binarizer's output, so
  // the coder's current bin would stay empty there even without the pass start's clear.
  assign start_clean = ~(u_engine.pass_start & (u_engine.u_coder.current_valid | u_engine.u_coder.next_valid | u_engine.u_binarizer.item_valid));

  // INVARIANTS
  // Outside the code state nothing of a row is left in the coding pipeline.
  assign idle_empty = u_engine.coding
                    | ~(fetching | u_engine.u_recdec.record_valid | u_engine.u_recdec.long_pending
                        | u_engine.u_grouper.current_valid | u_engine.u_grouper.group_valid
                        | u_engine.u_binarizer.level_valid | u_engine.u_binarizer.item_valid
                        | u_engine.u_coder.next_valid | u_engine.u_coder.current_valid);

  // Once the last group has been formed, the row's records are used up, its descriptor
  // holds, and the position has reached the row's end.
  assign end_final = ~(u_engine.coding & u_engine.u_grouper.end_sent)
                   | (~fetching & ~u_engine.u_recdec.record_valid & ~u_engine.u_recdec.long_pending
                      & ~u_engine.u_grouper.current_valid & ended
                      & (u_engine.u_grouper.position[3:0] == 4'd0)
                      & (u_engine.u_grouper.position >= {ended_beats, 2'b00}));

  // Nothing follows the terminating bin down the pipeline.
  assign terminate_last =
      (~(u_engine.u_grouper.group_valid & u_engine.u_grouper.group_last) | u_engine.u_grouper.end_sent)
    & (~(u_engine.u_binarizer.level_valid & (u_engine.u_binarizer.level_kind == 2'd2))
       | (u_engine.u_grouper.end_sent & ~u_engine.u_grouper.group_valid))
    & (~(u_engine.u_binarizer.item_valid & u_engine.u_binarizer.item_terminate)
       | (u_engine.u_grouper.end_sent & ~u_engine.u_grouper.group_valid & ~u_engine.u_binarizer.level_valid))
    & (~(u_engine.u_coder.next_valid & u_engine.u_coder.next_terminate)
       | (u_engine.u_grouper.end_sent & ~u_engine.u_grouper.group_valid & ~u_engine.u_binarizer.level_valid
          & ~u_engine.u_binarizer.item_valid))
    & (~(u_engine.u_coder.current_valid & u_engine.u_coder.current_terminate)
       | (u_engine.u_grouper.end_sent & ~u_engine.u_grouper.group_valid & ~u_engine.u_binarizer.level_valid
          & ~u_engine.u_binarizer.item_valid & ~u_engine.u_coder.next_valid));

  // A verdict can only come while the engine waits for it.
  assign verdict_order = (~reported | ((u_engine.state == 2'd3) & ~u_engine.verdict_seen & ~end_valid))
                       & (~end_valid | ((u_engine.state == 2'd3) & ~u_engine.verdict_seen))
                       & (~u_engine.verdict_seen | (u_engine.state == 2'd3));
endmodule
