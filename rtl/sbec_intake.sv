// Level intake: packs nonzero levels into records and words for the row stores.
module sbec_intake
  import sbec_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // level beats
  input  logic lv_valid,
  output logic lv_ready,
  input  logic [127:0] lv_data,

  // settings
  input  logic have_settings,
  input  logic [2:0] slices,
  input  logic [NUM_ENGINES-1:0][14:0] slice_beats,

  // store state
  input  logic [NUM_ENGINES-1:0] accept,
  input  logic [NUM_ENGINES-1:0][8:0] free_ptr,

  // store command
  output logic cmd_valid,
  output logic [1:0] cmd_engine,
  output logic [1:0] cmd_op,
  output logic [STORE_AW-1:0] cmd_addr,
  output logic [127:0] cmd_data,
  input  logic cmd_grant,

  output logic order_error
);

  localparam int N = NUM_ENGINES;
  localparam int BEAT_FIELDS = 91;
  localparam int FIFO_DEPTH = 4;

  function automatic logic [1:0] engine_of(input logic [1:0] slice);
    engine_of = 2'(32'(slice) % N);
  endfunction

  // INPUT BUFFER
  logic [1:0][BEAT_FIELDS-1:0] in_beat;
  logic [1:0] in_count;
  logic in_push;
  logic in_pop;
  logic [BEAT_FIELDS-1:0] head;
  logic [1:0] in_count_next;

  assign head = in_beat[0];
  assign in_push = lv_valid && lv_ready;
  assign in_count_next = in_count + 2'(in_push) - 2'(in_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_beat <= '0;
      in_count <= '0;
      lv_ready <= 1'b0;
    end else begin
      if (in_pop) begin
        in_beat[0] <= in_beat[1];
      end
      if (in_push) begin
        in_beat[in_count - 2'(in_pop)] <= lv_data[BEAT_FIELDS-1:0];
      end
      in_count <= in_count_next;
      lv_ready <= have_settings && in_count_next < 2'd2;
    end
  end

  // BEAT ACCOUNTING
  logic [1:0] head_slice;
  logic head_frame_start;
  logic head_row_start;
  logic head_row_end;
  logic [13:0] head_beat;
  logic [7:0] head_row;
  logic [1:0] head_engine;
  logic head_opens;
  logic [14:0] head_index;
  logic head_last;
  logic [8:0] head_expected_row;
  logic head_error;
  logic [N-1:0] row_open;
  logic [N-1:0] awaiting;
  logic [N-1:0][14:0] beat_count;
  logic [N-1:0][8:0] row_count;
  logic [2:0] fifo_count;
  logic [2:0] reserved;
  logic [2:0] needed;
  logic credit_ok;

  assign head_slice = head[65:64];
  assign head_frame_start = head[66];
  assign head_row_start = head[67];
  assign head_row_end = head[68];
  assign head_beat = head[82:69];
  assign head_row = head[90:83];
  assign head_engine = engine_of(head_slice);
  assign head_opens = !row_open[head_engine];
  assign head_index = head_opens ? 15'd0 : beat_count[head_engine];
  // a row closes at its last possible beat even without row_end
  assign head_last = head_row_end || head_index == 15'd16383;
  assign head_expected_row = (head_frame_start && head_opens) ? 9'd0 : row_count[head_engine];
  assign head_error = {1'b0, head_beat} != head_index
                   || {1'b0, head_row} != head_expected_row
                   || (head_row_end && {1'b0, head_beat} != slice_beats[head_engine] - 15'd1)
                   || {1'b0, head_slice} >= slices
                   || head_row_start != head_opens
                   || head_last != head_row_end;
  assign needed = head_last ? 3'd2 : 3'd1;
  assign credit_ok = fifo_count + reserved + needed <= 3'(FIFO_DEPTH);
  assign in_pop = in_count != 2'd0 && credit_ok && !(head_opens && awaiting[head_engine]);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_open <= '0;
      awaiting <= '0;
      beat_count <= '0;
      row_count <= '0;
      order_error <= 1'b0;
    end else begin
      order_error <= in_pop && head_error;
      for (int e = 0; e < N; e++) begin
        if (accept[e]) begin
          awaiting[e] <= 1'b0;
        end
      end
      if (in_pop) begin
        row_open[head_engine] <= !head_last;
        beat_count[head_engine] <= head_last ? 15'd0 : head_index + 15'd1;
        row_count[head_engine] <= head_expected_row + 9'(head_last);
        if (head_last) begin
          awaiting[head_engine] <= 1'b1;
        end
      end
    end
  end

  // STAGE 1: BEAT
  logic s1_valid;
  logic [1:0] s1_engine;
  logic [14:0] s1_index;
  logic s1_last;
  logic s1_opens;
  logic s1_frame_first;
  logic [3:0][15:0] s1_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_engine <= '0;
      s1_index <= '0;
      s1_last <= 1'b0;
      s1_opens <= 1'b0;
      s1_frame_first <= 1'b0;
    end else begin
      s1_valid <= in_pop;
      s1_engine <= head_engine;
      s1_index <= head_index;
      s1_last <= head_last;
      s1_opens <= head_opens;
      s1_frame_first <= head_opens && head_row_start && head_frame_start;
    end
  end

  // Levels load only with a beat, so synthesis gates their clock.
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_level <= '0;
    end else if (in_pop) begin
      s1_level <= head[63:0];
    end
  end

  // RECORDS AND COMPACTION
  logic [N-1:0][14:0] run_state;
  logic [14:0] run_in;
  logic [3:0][14:0] lane_run;
  logic [3:0] lane_nonzero;
  logic [3:0] lane_prior;
  logic [3:0][1:0] lane_count;
  logic [3:0][15:0] lane_first;
  logic [3:0][15:0] lane_second;
  logic [3:0][3:0] lane_offset;
  logic [3:0] record_count;
  logic [7:0][15:0] packed_record;
  logic [14:0] run_out;

  assign run_in = s1_opens ? 15'd0 : run_state[s1_engine];

  always_comb begin
    run_out = run_in + 15'd4;
    for (int j = 0; j < 4; j++) begin
      lane_nonzero[j] = s1_level[j] != 16'd0;
    end
    for (int j = 0; j < 4; j++) begin
      lane_prior[j] = 1'b0;
      lane_run[j] = run_in + 15'(j);
      for (int i = 0; i < j; i++) begin
        if (lane_nonzero[i]) begin
          lane_prior[j] = 1'b1;
          lane_run[j] = 15'(j - i - 1);
        end
      end
      if (lane_nonzero[j]) begin
        run_out = 15'(3 - j);
      end
    end
    for (int j = 0; j < 4; j++) begin
      lane_first[j] = '0;
      lane_second[j] = '0;
      lane_count[j] = 2'd0;
      if (lane_nonzero[j]) begin
        if (lane_run[j] <= 15'd15 && (s1_level[j][15:10] == 6'h00 || s1_level[j][15:10] == 6'h3F)) begin
          lane_first[j] = {1'b0, lane_run[j][3:0], s1_level[j][10:0]};
          lane_count[j] = 2'd1;
        end else begin
          lane_first[j] = {1'b1, lane_run[j]};
          lane_second[j] = s1_level[j];
          lane_count[j] = 2'd2;
        end
      end else if (!lane_prior[j] && lane_run[j] == 15'h7FFF) begin
        // the run would reach 32768: a long pair with a zero level
        lane_first[j] = 16'hFFFF;
        lane_second[j] = 16'h0000;
        lane_count[j] = 2'd2;
      end
    end
    lane_offset[0] = 4'd0;
    lane_offset[1] = 4'(lane_count[0]);
    lane_offset[2] = 4'(lane_count[0]) + 4'(lane_count[1]);
    lane_offset[3] = 4'(lane_count[0]) + 4'(lane_count[1]) + 4'(lane_count[2]);
    record_count = lane_offset[3] + 4'(lane_count[3]);
    for (int k = 0; k < 8; k++) begin
      packed_record[k] = '0;
      for (int j = 0; j < 4; j++) begin
        if (lane_count[j] != 2'd0 && lane_offset[j] == 4'(k)) begin
          packed_record[k] = packed_record[k] | lane_first[j];
        end
        if (lane_count[j] == 2'd2 && lane_offset[j] + 4'd1 == 4'(k)) begin
          packed_record[k] = packed_record[k] | lane_second[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (rst) begin
        run_state[e] <= '0;
      end else if (s1_valid && s1_engine == 2'(e)) begin
        run_state[e] <= s1_last ? 15'd0 : run_out;
      end
    end
  end

  // STAGE 2: RECORDS
  logic s2_valid;
  logic [1:0] s2_engine;
  logic [14:0] s2_index;
  logic s2_last;
  logic s2_opens;
  logic s2_frame_first;
  logic [7:0][15:0] s2_record;
  logic [3:0] s2_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_engine <= '0;
      s2_index <= '0;
      s2_last <= 1'b0;
      s2_opens <= 1'b0;
      s2_frame_first <= 1'b0;
      s2_count <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_engine <= s1_engine;
      s2_index <= s1_index;
      s2_last <= s1_last;
      s2_opens <= s1_opens;
      s2_frame_first <= s1_frame_first;
      s2_count <= record_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_record <= '0;
    end else if (s1_valid) begin
      s2_record <= packed_record;
    end
  end

  assign reserved = (s1_valid ? (s1_last ? 3'd2 : 3'd1) : 3'd0) + (s2_valid ? (s2_last ? 3'd2 : 3'd1) : 3'd0);

  // WORD FORMATION
  logic [N-1:0][6:0][15:0] partial;
  logic [N-1:0][2:0] partial_count;
  logic [2:0] part_count;
  logic [14:0][15:0] combined;
  logic [4:0] total;
  logic word_first;
  logic word_second;
  logic [14:0] first_cover;
  logic [6:0][15:0] partial_next;
  logic [2:0] partial_count_next;
  logic [N-1:0][14:0] formed_committed;
  logic [N-1:0] formed_row_end;
  logic [N-1:0] formed_row_open;
  logic [N-1:0] formed_frame_first;

  assign part_count = s2_opens ? 3'd0 : partial_count[s2_engine];
  assign total = 5'(part_count) + 5'(s2_count);

  always_comb begin
    combined = '0;
    for (int k = 0; k < 7; k++) begin
      if (!s2_opens && 3'(k) < part_count) begin
        combined[k] = partial[s2_engine][k];
      end
    end
    for (int k = 0; k < 8; k++) begin
      combined[5'(k) + 5'(part_count)] = combined[5'(k) + 5'(part_count)] | s2_record[k];
    end
    word_first = 1'b0;
    word_second = 1'b0;
    first_cover = s2_index + 15'd1;
    partial_next = '0;
    partial_count_next = '0;
    if (total >= 5'd8) begin
      word_first = 1'b1;
      if (total > 5'd8) begin
        first_cover = s2_index;
      end
      if (s2_last) begin
        word_second = total > 5'd8;
      end else begin
        for (int k = 0; k < 7; k++) begin
          partial_next[k] = combined[k + 8];
        end
        partial_count_next = 3'(total - 5'd8);
      end
    end else if (s2_last) begin
      word_first = total != 5'd0;
    end else begin
      for (int k = 0; k < 7; k++) begin
        partial_next[k] = combined[k];
      end
      partial_count_next = 3'(total);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (rst) begin
        partial[e] <= '0;
        partial_count[e] <= '0;
        formed_committed[e] <= '0;
        formed_row_end[e] <= 1'b0;
        formed_row_open[e] <= 1'b0;
        formed_frame_first[e] <= 1'b0;
      end else if (s2_valid && s2_engine == 2'(e)) begin
        partial[e] <= partial_next;
        partial_count[e] <= partial_count_next;
        if (partial_count_next == 3'd0) begin
          formed_committed[e] <= s2_index + 15'd1;
        end else if (word_first || part_count == 3'd0) begin
          formed_committed[e] <= s2_index;
        end
        formed_row_end[e] <= s2_last;
        if (s2_opens) begin
          formed_row_open[e] <= 1'b1;
          formed_frame_first[e] <= s2_frame_first;
        end
      end
    end
  end

  // WORD QUEUE
  logic [FIFO_DEPTH-1:0][127:0] fifo_data;
  logic [FIFO_DEPTH-1:0][1:0] fifo_engine;
  logic [FIFO_DEPTH-1:0][14:0] fifo_cover;
  logic [1:0] fifo_head;
  logic [1:0] fifo_tail;
  logic [N-1:0][2:0] fifo_words;
  logic fifo_pop;
  logic [1:0] push_count;

  assign push_count = 2'(word_first && s2_valid) + 2'(word_second && s2_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_data <= '0;
      fifo_engine <= '0;
      fifo_cover <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      fifo_words <= '0;
    end else begin
      if (s2_valid && word_first) begin
        fifo_data[fifo_tail] <= combined[7:0];
        fifo_engine[fifo_tail] <= s2_engine;
        fifo_cover[fifo_tail] <= word_second ? s2_index : first_cover;
      end
      if (s2_valid && word_second) begin
        fifo_data[fifo_tail + 2'd1] <= {16'd0, combined[14:8]};
        fifo_engine[fifo_tail + 2'd1] <= s2_engine;
        fifo_cover[fifo_tail + 2'd1] <= s2_index + 15'd1;
      end
      fifo_tail <= fifo_tail + push_count;
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push_count) - 3'(fifo_pop);
      for (int e = 0; e < N; e++) begin
        fifo_words[e] <= fifo_words[e]
                       + ((s2_valid && s2_engine == 2'(e)) ? 3'(push_count) : 3'd0)
                       - ((fifo_pop && fifo_engine[fifo_head] == 2'(e)) ? 3'd1 : 3'd0);
      end
    end
  end

  // ISSUE
  logic [N-1:0][8:0] write_ptr;
  logic [N-1:0][8:0] free_seen;
  logic [N-1:0][8:0] row_words;
  logic [N-1:0][14:0] issued_committed;
  logic [N-1:0] big;
  logic [N-1:0][18:0] last_sent;
  logic [N-1:0][18:0] descriptor;
  logic [N-1:0] dirty;
  logic [N-1:0] opened;
  logic [1:0] head_word_engine;
  logic [8:0] space_used;
  logic store_full;
  logic load;
  logic load_descriptor;
  logic load_word;
  logic [1:0] descriptor_engine;
  logic [1:0] round_robin;
  logic any_dirty;

  assign head_word_engine = fifo_engine[fifo_head];
  assign space_used = write_ptr[head_word_engine] - free_seen[head_word_engine];
  assign store_full = space_used[8];
  assign load = !cmd_valid || cmd_grant;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      descriptor[e][14:0] = (fifo_words[e] == 3'd0) ? formed_committed[e] : issued_committed[e];
      descriptor[e][15] = formed_row_end[e] && fifo_words[e] == 3'd0;
      descriptor[e][16] = formed_frame_first[e];
      descriptor[e][17] = formed_row_open[e];
      descriptor[e][18] = big[e];
      dirty[e] = descriptor[e] != last_sent[e] || opened[e];
    end
    any_dirty = 1'b0;
    descriptor_engine = '0;
    for (int step = N - 1; step >= 0; step--) begin
      if (dirty[(32'(round_robin) + step) % N]) begin
        any_dirty = 1'b1;
        descriptor_engine = 2'((32'(round_robin) + step) % N);
      end
    end
    load_descriptor = load && any_dirty;
    load_word = load && !any_dirty && fifo_count != 3'd0 && !store_full;
  end

  assign fifo_pop = load_word;

  // A row's first descriptor always goes out. A short row of zeros can end with the same
  // descriptor as the row before, and the store would then never see it open.
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (rst) begin
        opened[e] <= 1'b0;
      end else if (s2_valid && s2_opens && s2_engine == 2'(e)) begin
        opened[e] <= 1'b1;
      end else if (load_descriptor && descriptor_engine == 2'(e)) begin
        opened[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      free_seen <= '0;
      row_words <= '0;
      issued_committed <= '0;
      big <= '0;
      last_sent <= '0;
      round_robin <= '0;
      cmd_valid <= 1'b0;
      cmd_engine <= '0;
      cmd_op <= OP_WRITE;
      cmd_addr <= '0;
      cmd_data <= '0;
    end else begin
      free_seen <= free_ptr;
      for (int e = 0; e < N; e++) begin
        if (s2_valid && s2_opens && s2_engine == 2'(e)) begin
          row_words[e] <= '0;
          issued_committed[e] <= '0;
          big[e] <= 1'b0;
        end
      end
      // the open row fills the store: the engine must release as it reads
      if (fifo_count != 3'd0 && store_full && row_words[head_word_engine] >= 9'd256) begin
        big[head_word_engine] <= 1'b1;
      end
      if (load) begin
        cmd_valid <= load_descriptor || load_word;
      end
      if (load_descriptor) begin
        cmd_engine <= descriptor_engine;
        cmd_op <= OP_DESC;
        cmd_addr <= '0;
        cmd_data <= {109'd0, descriptor[descriptor_engine]};
        last_sent[descriptor_engine] <= descriptor[descriptor_engine];
        round_robin <= (descriptor_engine == 2'(N - 1)) ? 2'd0 : descriptor_engine + 2'd1;
      end else if (load_word) begin
        cmd_engine <= head_word_engine;
        cmd_op <= OP_WRITE;
        cmd_addr <= write_ptr[head_word_engine][7:0];
        cmd_data <= fifo_data[fifo_head];
        write_ptr[head_word_engine] <= write_ptr[head_word_engine] + 9'd1;
        if (row_words[head_word_engine] != 9'd256) begin
          row_words[head_word_engine] <= row_words[head_word_engine] + 9'd1;
        end
        issued_committed[head_word_engine] <= fifo_cover[fifo_head];
      end
    end
  end

endmodule
