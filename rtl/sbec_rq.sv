// Requantizer: re-quantizes a re-encoded row in its store and sends it upstream.
module sbec_rq
  import sbec_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // row ends and verdicts
  input  logic [NUM_ENGINES-1:0] end_valid,
  input  logic [NUM_ENGINES-1:0][7:0] end_addr,
  input  logic [NUM_ENGINES-1:0][8:0] end_words,
  input  logic [NUM_ENGINES-1:0][14:0] end_beats,
  input  logic [NUM_ENGINES-1:0] verdict_valid,
  input  logic [NUM_ENGINES-1:0] verdict_reencode,

  // store command
  output logic cmd_valid,
  output logic [1:0] cmd_engine,
  output logic [1:0] cmd_op,
  output logic [STORE_AW-1:0] cmd_addr,
  output logic [127:0] cmd_data,
  input  logic cmd_grant,

  // store read data
  input  logic read_valid,
  input  logic [127:0] read_data,

  // upstream port
  output logic rq_valid,
  input  logic rq_ready,
  output logic [63:0] rq_data,
  output logic rq_last,
  output logic [1:0] rq_slice,

  output logic [NUM_ENGINES-1:0] rq_done
);

  localparam int N = NUM_ENGINES;

  // record roles
  localparam logic [1:0] ROLE_SHORT = 2'd0;
  localparam logic [1:0] ROLE_LONG = 2'd1;
  localparam logic [1:0] ROLE_LEVEL = 2'd2;
  localparam logic [1:0] ROLE_PAD = 2'd3;

  // ROW INFORMATION
  logic [N-1:0][7:0] row_addr;
  logic [N-1:0][8:0] row_words;
  logic [N-1:0][14:0] row_beats;

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (rst) begin
        row_addr[e] <= '0;
        row_words[e] <= '0;
        row_beats[e] <= '0;
      end else if (end_valid[e]) begin
        row_addr[e] <= end_addr[e];
        row_words[e] <= end_words[e];
        row_beats[e] <= end_beats[e];
      end
    end
  end

  // VERDICT ORDER
  logic [3:0][1:0] order;
  logic [2:0] order_count;
  logic order_push;
  logic order_pop;
  logic [1:0] order_engine;

  always_comb begin
    order_push = 1'b0;
    order_engine = '0;
    for (int e = 0; e < N; e++) begin
      if (verdict_valid[e] && verdict_reencode[e]) begin
        order_push = 1'b1;
        order_engine = 2'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order <= '0;
      order_count <= '0;
    end else begin
      if (order_pop) begin
        for (int i = 0; i < 3; i++) begin
          order[i] <= order[i + 1];
        end
      end
      if (order_push) begin
        order[order_count - 3'(order_pop)] <= order_engine;
      end
      order_count <= order_count + 3'(order_push) - 3'(order_pop);
    end
  end

  // JOB
  logic job_active;
  logic [1:0] job_engine;
  logic [7:0] job_addr;
  logic [8:0] job_words;
  logic [14:0] job_beats;
  logic [8:0] reads_issued;
  logic [8:0] words_written;
  logic [1:0] outstanding;
  logic words_done;
  logic beats_done;
  logic job_end;

  assign order_pop = !job_active && order_count != 3'd0;

  // RETURN BUFFER
  logic [1:0][127:0] return_word;
  logic [1:0] return_count;
  logic return_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_word <= '0;
      return_count <= '0;
    end else begin
      if (return_pop) begin
        return_word[0] <= return_word[1];
      end
      if (read_valid) begin
        return_word[return_count - 2'(return_pop)] <= read_data;
      end
      return_count <= return_count + 2'(read_valid) - 2'(return_pop);
    end
  end

  // REQUANTIZATION, FOUR LANES A CYCLE
  logic half;
  logic pair_open;
  logic [127:0] word;
  logic [7:0][1:0] word_role;
  logic word_valid;
  logic written;
  logic [3:0] expand_index;
  logic expand_done;
  logic word_free;
  logic lanes_go;
  logic [3:0][15:0] lane_in;
  logic [3:0][15:0] lane_out;
  logic [3:0][1:0] lane_role;
  logic lane_pair_open;
  logic write_pending;

  assign write_pending = cmd_valid && cmd_op == OP_WRITE;

  assign expand_done = expand_index[3];
  assign word_free = !word_valid || (written && expand_done && !write_pending);
  assign lanes_go = return_count != 2'd0 && (half || word_free);
  assign return_pop = lanes_go && half;

  always_comb begin
    logic open;
    logic [11:0] short_sum;
    logic [16:0] long_sum;
    open = pair_open;
    for (int k = 0; k < 4; k++) begin
      lane_in[k] = return_word[0][64 * 32'(half) + 16 * k +: 16];
      if (open) begin
        lane_role[k] = ROLE_LEVEL;
        open = 1'b0;
      end else if (lane_in[k][15]) begin
        lane_role[k] = ROLE_LONG;
        open = 1'b1;
      end else if (lane_in[k] == 16'd0) begin
        lane_role[k] = ROLE_PAD;
      end else begin
        lane_role[k] = ROLE_SHORT;
      end
      // sign(v) * ((|v| + 1) >> 1) is (v + 1) >> 1 for v > 0 and v >>> 1 for v < 0
      short_sum = {lane_in[k][10], lane_in[k][10:0]} + 12'(!lane_in[k][10]);
      long_sum = {lane_in[k][15], lane_in[k]} + 17'(!lane_in[k][15]);
      case (lane_role[k])
        ROLE_SHORT: lane_out[k] = {lane_in[k][15:11], short_sum[11:1]};
        ROLE_LEVEL: lane_out[k] = long_sum[16:1];
        default: lane_out[k] = lane_in[k];
      endcase
    end
    lane_pair_open = open;
  end

  always_ff @(posedge clk) begin
    if (rst || job_end) begin
      half <= 1'b0;
      pair_open <= 1'b0;
      word <= '0;
      word_role <= '0;
      word_valid <= 1'b0;
    end else begin
      if (word_free && !(lanes_go && half)) begin
        word_valid <= 1'b0;
      end
      if (lanes_go) begin
        half <= !half;
        pair_open <= lane_pair_open;
        for (int k = 0; k < 4; k++) begin
          if (half) begin
            word[64 + 16 * k +: 16] <= lane_out[k];
            word_role[4 + k] <= lane_role[k];
          end else begin
            word[16 * k +: 16] <= lane_out[k];
            word_role[k] <= lane_role[k];
          end
        end
        if (half) begin
          word_valid <= 1'b1;
        end
      end
    end
  end

  // STORE COMMANDS
  logic read_ok;
  logic write_ok;
  logic command_load;

  assign command_load = !cmd_valid || cmd_grant;
  assign write_ok = word_valid && !written && !write_pending;
  assign read_ok = job_active && reads_issued != job_words && 3'(outstanding) + 3'(return_count) < 3'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid <= 1'b0;
      cmd_engine <= '0;
      cmd_op <= OP_READ;
      cmd_addr <= '0;
      written <= 1'b0;
      reads_issued <= '0;
      words_written <= '0;
      outstanding <= '0;
    end else begin
      if (command_load) begin
        cmd_valid <= write_ok || read_ok;
        cmd_engine <= job_engine;
        if (write_ok) begin
          cmd_op <= OP_WRITE;
          cmd_addr <= job_addr + words_written[7:0];
          words_written <= words_written + 9'd1;
        end else begin
          cmd_op <= OP_READ;
          cmd_addr <= job_addr + reads_issued[7:0];
        end
      end
      if (command_load && write_ok) begin
        written <= 1'b1;
      end else if (lanes_go && half) begin
        written <= 1'b0;
      end
      if (command_load && !write_ok && read_ok) begin
        reads_issued <= reads_issued + 9'd1;
      end
      outstanding <= outstanding + 2'(command_load && !write_ok && read_ok) - 2'(read_valid);
      if (order_pop || job_end) begin
        reads_issued <= '0;
        words_written <= '0;
      end
    end
  end

  // the word register holds the write data until the command is granted
  assign cmd_data = word;

  // BEAT EXPANSION
  logic [3:0][15:0] beat_lane;
  logic [1:0] fill;
  logic item_valid;
  logic [14:0] item_zeros;
  logic [15:0] item_level;
  logic item_has_level;
  logic [14:0] pending_run;
  logic [14:0] beats_sent;
  logic [1:0] out_count;
  logic expand_go;
  logic emit;
  logic [63:0] emit_data;
  logic item_take;
  logic item_load;
  logic [14:0] item_zeros_next;
  logic [1:0] fill_next;
  logic [3:0][15:0] beat_next;
  logic trailing;
  logic [15:0] record;
  logic [1:0] role;

  assign expand_go = job_active && out_count < 2'd2;
  assign words_done = words_written == job_words && word_free;
  assign beats_done = beats_sent == job_beats;
  assign record = word[16 * expand_index[2:0] +: 16];
  assign role = word_role[expand_index[2:0]];
  assign trailing = words_done && !item_valid && !beats_done;
  assign job_end = job_active && words_done && beats_done;

  always_comb begin
    logic [2:0] room;
    logic [2:0] position;
    emit = 1'b0;
    item_take = 1'b0;
    item_zeros_next = item_zeros;
    fill_next = fill;
    beat_next = beat_lane;
    emit_data = beat_lane;
    room = 3'd4 - 3'(fill);
    position = 3'(fill) + 3'(item_zeros[1:0]);
    if (item_valid) begin
      if (item_zeros >= 15'(room)) begin
        emit = 1'b1;
        item_zeros_next = item_zeros - 15'(room);
        fill_next = 2'd0;
      end else begin
        item_take = 1'b1;
        if (item_has_level) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (position[1:0] == 2'(lane)) begin
              beat_next[lane] = item_level;
              emit_data[16 * lane +: 16] = item_level;
            end
          end
          emit = position == 3'd3;
          fill_next = position[1:0] + 2'd1;
        end else begin
          fill_next = position[1:0];
        end
      end
    end else if (trailing) begin
      emit = 1'b1;
      fill_next = 2'd0;
    end
    if (emit) begin
      beat_next = '0;
    end
  end

  assign item_load = word_valid && !expand_done && (!item_valid || item_take);

  always_ff @(posedge clk) begin
    if (rst || order_pop) begin
      beat_lane <= '0;
      fill <= '0;
      item_valid <= 1'b0;
      item_zeros <= '0;
      item_level <= '0;
      item_has_level <= 1'b0;
      pending_run <= '0;
      beats_sent <= '0;
      expand_index <= 4'd8;
    end else begin
      if (lanes_go && half) begin
        expand_index <= '0;
      end
      if (expand_go) begin
        beat_lane <= beat_next;
        fill <= fill_next;
        item_zeros <= item_zeros_next;
        if (emit && !beats_done) begin
          beats_sent <= beats_sent + 15'd1;
        end
        if (item_take) begin
          item_valid <= 1'b0;
        end
        if (item_load) begin
          expand_index <= expand_index + 4'd1;
          case (role)
            ROLE_SHORT: begin
              item_valid <= 1'b1;
              item_zeros <= 15'(record[14:11]);
              item_level <= {{5{record[10]}}, record[10:0]};
              item_has_level <= 1'b1;
            end
            ROLE_LONG: begin
              pending_run <= record[14:0];
            end
            ROLE_LEVEL: begin
              item_valid <= 1'b1;
              item_zeros <= pending_run;
              item_level <= record;
              item_has_level <= 1'b1;
            end
            default: begin
              expand_index <= 4'd8;
            end
          endcase
        end
      end
    end
  end

  // OUTPUT BUFFER
  logic [66:0] out_spare;
  logic out_push;
  logic out_pop;
  logic [66:0] out_new;

  assign out_push = expand_go && emit && !beats_done;
  assign out_pop = rq_valid && rq_ready;
  assign out_new = {job_engine, beats_sent == job_beats - 15'd1, emit_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_spare <= '0;
      out_count <= '0;
      rq_valid <= 1'b0;
      rq_data <= '0;
      rq_last <= 1'b0;
      rq_slice <= '0;
    end else begin
      case ({out_push, out_pop})
        2'b10: begin
          if (out_count == 2'd0) begin
            rq_valid <= 1'b1;
            {rq_slice, rq_last, rq_data} <= out_new;
          end else begin
            out_spare <= out_new;
          end
        end
        2'b01: begin
          rq_valid <= out_count == 2'd2;
          {rq_slice, rq_last, rq_data} <= out_spare;
        end
        2'b11: begin
          if (out_count == 2'd2) begin
            {rq_slice, rq_last, rq_data} <= out_spare;
            out_spare <= out_new;
          end else begin
            {rq_slice, rq_last, rq_data} <= out_new;
          end
        end
        default: ;
      endcase
      out_count <= out_count + 2'(out_push) - 2'(out_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (rst) begin
        rq_done[e] <= 1'b0;
      end else begin
        rq_done[e] <= out_pop && rq_last && rq_slice == 2'(e);
      end
    end
  end

  // JOB CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      job_active <= 1'b0;
      job_engine <= '0;
      job_addr <= '0;
      job_words <= '0;
      job_beats <= '0;
    end else if (order_pop) begin
      job_active <= 1'b1;
      job_engine <= order[0];
      job_addr <= row_addr[order[0]];
      job_words <= row_words[order[0]];
      job_beats <= row_beats[order[0]];
    end else if (job_end) begin
      job_active <= 1'b0;
    end
  end

endmodule
