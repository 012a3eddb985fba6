// Rate controller: buffer model, row verdicts and the next row's quantizer.
module sbec_rc
  import sbec_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // row ends
  input  logic [NUM_ENGINES-1:0] end_valid,
  input  logic [NUM_ENGINES-1:0][BYTES_W-1:0] end_bytes,
  input  logic [NUM_ENGINES-1:0] end_first,
  input  logic [NUM_ENGINES-1:0] end_second,
  input  logic [NUM_ENGINES-1:0] end_fits,

  // settings
  input  settings_t active,
  input  settings_t pending,
  input  logic pending_valid,
  input  logic [NUM_ENGINES-1:0] switched,
  input  logic first_set,
  input  logic [NUM_ENGINES-1:0] first_qp_mask,
  input  logic geometry_clear,
  input  logic pending_new_geometry,
  input  logic [6:0] active_target_log,
  input  logic [6:0] pending_target_log,
  input  logic [FULL_W-1:0] mark_half,
  input  logic [FULL_W-1:0] mark_three_quarters,
  input  logic [FULL_W-1:0] pending_mark_half,
  input  logic [FULL_W-1:0] pending_mark_three_quarters,

  // verdicts
  output logic [NUM_ENGINES-1:0] verdict_valid,
  output logic [NUM_ENGINES-1:0] verdict_reencode,
  output logic [NUM_ENGINES-1:0] slice_switch,
  output logic event_accept,
  output logic event_reencode,
  output logic event_still_over,
  output logic event_big_row,
  output logic [FULL_W-1:0] fullness,

  // quantizer port
  output logic qp_valid,
  input  logic qp_ready,
  output logic [7:0] qp_value,
  output logic [1:0] qp_slice
);

  localparam int N = NUM_ENGINES;
  localparam int QUEUE_DEPTH = 4;
  localparam logic [2:0] PHI_STEP [4] = '{3'd0, 3'd1, 3'd3, 3'd6};  // fullness steps
  localparam logic [FULL_W-1:0] FULL_MAX = '1;

  // SLICE SETTINGS VIEWS
  logic [N-1:0][8:0] view_rows;
  logic [N-1:0][6:0] view_target_log;
  logic [N-1:0][5:0] view_qp_min;
  logic [N-1:0][5:0] view_qp_max;
  logic [N-1:0][5:0] view_slice_qp;
  logic [N-1:0][5:0] next_qp_min;
  logic [N-1:0][5:0] next_qp_max;
  logic [N-1:0][5:0] next_slice_qp;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      if (pending_valid && switched[s]) begin
        view_rows[s] = pending.rows;
        view_target_log[s] = pending_target_log;
        view_qp_min[s] = pending.qp_min;
        view_qp_max[s] = pending.qp_max;
        view_slice_qp[s] = pending.slice_qp[6*s +: 6];
      end else begin
        view_rows[s] = active.rows;
        view_target_log[s] = active_target_log;
        view_qp_min[s] = active.qp_min;
        view_qp_max[s] = active.qp_max;
        view_slice_qp[s] = active.slice_qp[6*s +: 6];
      end
      next_qp_min[s] = pending.qp_min;
      next_qp_max[s] = pending.qp_max;
      next_slice_qp[s] = pending.slice_qp[6*s +: 6];
    end
  end

  // ROW TIMER
  // A set that completes its switch at a judgement starts its row time in that judge cycle, so no
  // tick of the old row time follows. In the cycle after, the set is in force here while u_cfg
  // still shows it as pending.
  logic [23:0] timer_count;
  logic timer_running;
  logic tick;
  logic restart;
  logic restart_late;
  logic [23:0] row_time_now;
  logic [23:0] drain_now;
  logic [23:0] mark_now;

  assign row_time_now = restart_late ? pending.row_time : active.row_time;
  assign drain_now = restart_late ? pending.drain : active.drain;
  assign mark_now = restart_late ? pending.mark : active.mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      timer_count <= '0;
      timer_running <= 1'b0;
      tick <= 1'b0;
    end else if (first_set) begin
      timer_running <= 1'b1;
      timer_count <= active.row_time - 24'd1;
      tick <= active.row_time == 24'd1;
    end else if (restart) begin
      timer_running <= 1'b1;
      timer_count <= pending.row_time - 24'd1;
      tick <= pending.row_time == 24'd1;
    end else if (timer_running && row_time_now != 24'd0) begin
      if (row_time_now == 24'd1) begin
        tick <= 1'b1;
      end else if (timer_count == 24'd1) begin
        timer_count <= row_time_now;
        tick <= 1'b1;
      end else begin
        timer_count <= timer_count - 24'd1;
        tick <= 1'b0;
      end
    end else begin
      tick <= 1'b0;
    end
  end

  // EVENT REGISTERS
  logic [N-1:0] event_valid;
  logic [N-1:0][BYTES_W-1:0] event_bytes;
  logic [N-1:0][15:0] event_bytes_sat;
  logic [N-1:0][6:0] event_log;
  logic [N-1:0] event_first;
  logic [N-1:0] event_second;
  logic [N-1:0] event_fits;
  logic [N-1:0] judge_take;

  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (rst) begin
        event_valid[s] <= 1'b0;
        event_bytes[s] <= '0;
        event_bytes_sat[s] <= '0;
        event_log[s] <= '0;
        event_first[s] <= 1'b0;
        event_second[s] <= 1'b0;
        event_fits[s] <= 1'b0;
      end else if (end_valid[s]) begin
        event_valid[s] <= 1'b1;
        event_bytes[s] <= end_bytes[s];
        event_bytes_sat[s] <= (end_bytes[s] > 20'd65535) ? 16'hFFFF : end_bytes[s][15:0];
        event_log[s] <= log_sixths((end_bytes[s] > 20'd65535) ? 16'hFFFF : end_bytes[s][15:0]);
        event_first[s] <= end_first[s];
        event_second[s] <= end_second[s];
        event_fits[s] <= end_fits[s];
      end else if (judge_take[s]) begin
        event_valid[s] <= 1'b0;
      end
    end
  end

  // SLICE STATE
  logic [N-1:0][8:0] row_count;
  logic [N-1:0] slot;
  logic [N-1:0][1:0] history_valid;
  logic [N-1:0][5:0] current_qp;
  logic [N-1:0] first_pending;
  logic [N-1:0] history_busy;

  // history registers, behind the gate
  logic [N-1:0][31:0] current_other;
  logic [N-1:0][63:0] next_word;
  logic [N-1:0][7:0] next_cx0;
  logic [N-1:0][7:0] next_cx1;

  // JUDGE
  logic [FULL_W-1:0] full;
  logic [2:0] queue_count;
  logic judge_hold_valid;
  logic judge_hold_qp;
  logic clamp_valid;
  logic queue_room;
  logic [N-1:0] candidate;
  logic judge_any;
  logic [1:0] judge_slice;
  logic judge_is_first;

  assign queue_room = 3'(queue_count) + 3'(judge_hold_qp) + 3'(clamp_valid) < 3'(QUEUE_DEPTH);

  always_comb begin
    for (int s = 0; s < N; s++) begin
      candidate[s] = ((event_valid[s] && !history_busy[s]) || first_pending[s] || first_qp_mask[s]) && queue_room;
    end
    judge_any = 1'b0;
    judge_slice = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (candidate[s]) begin
        judge_any = 1'b1;
        judge_slice = 2'(s);
      end
    end
    judge_is_first = first_pending[judge_slice] || first_qp_mask[judge_slice];
    judge_take = '0;
    if (judge_any && !judge_is_first) begin
      judge_take[judge_slice] = 1'b1;
    end
  end

  // buffer arithmetic
  logic [FULL_W:0] drained;
  logic [FULL_W-1:0] full_start;
  logic [FULL_W+1:0] full_sum;
  logic [FULL_W-1:0] full_sum_sat;
  logic start_under;
  logic sum_over;
  logic judge_event;
  logic judge_reencode;
  logic judge_accept;
  logic [FULL_W-1:0] full_next;

  assign drained = {1'b0, full} - {1'b0, drain_now};
  assign full_start = tick ? (drained[FULL_W] ? '0 : drained[FULL_W-1:0]) : full;
  assign full_sum = {2'b00, full_start} + {2'b00, event_bytes[judge_slice], 3'b000};
  assign full_sum_sat = (full_sum > {2'b00, FULL_MAX}) ? FULL_MAX : full_sum[FULL_W-1:0];
  assign start_under = full_start <= mark_now;
  assign sum_over = full_sum > {2'b00, mark_now};
  assign judge_event = judge_any && !judge_is_first;
  assign judge_reencode = judge_event && !event_second[judge_slice] && event_fits[judge_slice] && start_under && sum_over;
  assign judge_accept = judge_event && !judge_reencode;
  assign full_next = judge_accept ? full_sum_sat : full_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
    end else begin
      full <= full_next;
    end
  end

  assign fullness = full;

  // row position and history of the judged row, as if accepted
  logic judge_cut;
  logic [8:0] judge_row;
  logic judge_last_row;
  logic judge_switch;
  logic judge_slot;
  logic [1:0] valid_after;
  logic [7:0] cx_new;
  logic [7:0] cx_slot0;
  logic [7:0] cx_slot1;
  logic [8:0] cx_pair;
  logic [7:0] cx_select;

  always_comb begin
    judge_cut = event_first[judge_slice] && row_count[judge_slice] != 9'd0;
    judge_row = event_first[judge_slice] ? 9'd0 : row_count[judge_slice];
    judge_last_row = judge_row == view_rows[judge_slice] - 9'd1;
    // A slice switches once. Its later frame ends under the new set keep its history.
    judge_switch = (judge_last_row || judge_cut) && pending_valid && !switched[judge_slice];
    judge_slot = judge_cut ? !slot[judge_slice] : slot[judge_slice];
    valid_after = judge_cut ? 2'b00 : history_valid[judge_slice];
    if (judge_last_row) begin
      valid_after[judge_slot] = 1'b1;
    end
    if ((judge_switch && pending_new_geometry) || geometry_clear) begin
      valid_after = 2'b00;
    end
    cx_new = 8'(current_qp[judge_slice]) + (event_second[judge_slice] ? 8'd6 : 8'd0) + 8'(event_log[judge_slice]);
    cx_slot0 = next_cx0[judge_slice];
    cx_slot1 = next_cx1[judge_slice];
    // one row a frame: the next row's word is the one written now
    if (view_rows[judge_slice] == 9'd1) begin
      if (judge_slot) begin
        cx_slot1 = cx_new;
      end else begin
        cx_slot0 = cx_new;
      end
    end
    cx_pair = 9'(cx_slot0) + 9'(cx_slot1) + 9'd1;
    case (valid_after)
      2'b01: cx_select = cx_slot0;
      2'b10: cx_select = cx_slot1;
      default: cx_select = cx_pair[8:1];
    endcase
  end

  // settings of the judged slice, after its switch if this row ends its frame
  logic [5:0] judge_qp_min;
  logic [5:0] judge_qp_max;
  logic [5:0] judge_slice_qp;
  logic [6:0] judge_target_log;

  always_comb begin
    if (judge_switch) begin
      judge_qp_min = next_qp_min[judge_slice];
      judge_qp_max = next_qp_max[judge_slice];
      judge_slice_qp = next_slice_qp[judge_slice];
      judge_target_log = pending_target_log;
    end else begin
      judge_qp_min = view_qp_min[judge_slice];
      judge_qp_max = view_qp_max[judge_slice];
      judge_slice_qp = view_slice_qp[judge_slice];
      judge_target_log = view_target_log[judge_slice];
    end
  end

  // this judgement completes the switch of every slice
  logic judge_global;
  logic [N-1:0] switched_after;

  always_comb begin
    switched_after = switched;
    switched_after[judge_slice] = 1'b1;
    judge_global = judge_switch && (&switched_after);
  end

  // JUDGE REGISTER
  logic [1:0] hold_slice;
  logic hold_first;
  logic hold_accept;
  logic hold_reencode;
  logic hold_still_over;
  logic hold_big_row;
  logic hold_second;
  logic [FULL_W-1:0] hold_full;
  logic [8:0] hold_row;
  logic hold_last_row;
  logic hold_cut;
  logic hold_slot;
  logic [1:0] hold_valid_after;
  logic [7:0] hold_cx;
  logic [15:0] hold_bytes;
  logic [7:0] hold_cx_new;
  logic [5:0] hold_qp_min;
  logic [5:0] hold_qp_max;
  logic [5:0] hold_slice_qp;
  logic [6:0] hold_target_log;
  logic hold_switch;
  logic hold_global;

  always_ff @(posedge clk) begin
    if (rst) begin
      judge_hold_valid <= 1'b0;
      judge_hold_qp <= 1'b0;
      hold_slice <= '0;
      hold_first <= 1'b0;
      hold_accept <= 1'b0;
      hold_reencode <= 1'b0;
      hold_still_over <= 1'b0;
      hold_big_row <= 1'b0;
      hold_second <= 1'b0;
      hold_full <= '0;
      hold_row <= '0;
      hold_last_row <= 1'b0;
      hold_cut <= 1'b0;
      hold_slot <= 1'b0;
      hold_valid_after <= '0;
      hold_cx <= '0;
      hold_bytes <= '0;
      hold_cx_new <= '0;
      hold_qp_min <= '0;
      hold_qp_max <= '0;
      hold_slice_qp <= '0;
      hold_target_log <= '0;
      hold_switch <= 1'b0;
      hold_global <= 1'b0;
    end else begin
      judge_hold_valid <= judge_any;
      judge_hold_qp <= judge_any && !judge_reencode;
      hold_slice <= judge_slice;
      hold_first <= judge_is_first;
      hold_accept <= judge_accept;
      hold_reencode <= judge_reencode;
      hold_still_over <= judge_event && event_second[judge_slice] && sum_over;
      hold_big_row <= judge_event && !event_second[judge_slice] && !event_fits[judge_slice] && start_under && sum_over;
      hold_second <= event_second[judge_slice];
      hold_full <= full_next;
      hold_row <= judge_row;
      hold_last_row <= judge_last_row;
      hold_cut <= judge_cut;
      hold_slot <= judge_slot;
      hold_valid_after <= valid_after;
      hold_cx <= cx_select;
      hold_bytes <= event_bytes_sat[judge_slice];
      hold_cx_new <= cx_new;
      hold_qp_min <= judge_qp_min;
      hold_qp_max <= judge_qp_max;
      hold_slice_qp <= judge_slice_qp;
      hold_target_log <= judge_target_log;
      hold_switch <= judge_switch;
      hold_global <= judge_global;
    end
  end

  // verdicts and events
  always_comb begin
    verdict_valid = '0;
    verdict_reencode = '0;
    slice_switch = '0;
    if (judge_hold_valid && !hold_first) begin
      verdict_valid[hold_slice] = 1'b1;
      verdict_reencode[hold_slice] = hold_reencode;
      slice_switch[hold_slice] = hold_accept && hold_switch;
    end
  end

  assign event_accept = judge_hold_valid && hold_accept;
  assign event_reencode = judge_hold_valid && hold_reencode;
  assign event_still_over = judge_hold_valid && hold_still_over;
  assign event_big_row = judge_hold_valid && hold_big_row;

  // QUANTIZER SELECTION
  // The four fullness steps are added and clipped in parallel with the fullness compares,
  // so the select stage ends in a 4:1 mux rather than a compare, an add and a clip in series.
  logic [1:0] step;
  logic signed [9:0] base;
  logic signed [9:0] qp_low;
  logic signed [9:0] qp_high;
  logic [5:0] step_qp [4];
  logic [5:0] qp_clip;

  logic [FULL_W-1:0] phi_half;
  logic [FULL_W-1:0] phi_three_quarters;
  logic [FULL_W-1:0] phi_mark;

  // the next quantizer sees the mark of a set that this row brings into force
  assign restart = judge_global && judge_accept;
  assign restart_late = judge_hold_valid && hold_accept && hold_global;
  assign phi_half = restart_late ? pending_mark_half : mark_half;
  assign phi_three_quarters = restart_late ? pending_mark_three_quarters : mark_three_quarters;
  assign phi_mark = restart_late ? pending.mark : active.mark;

  always_comb begin
    if (hold_full <= phi_half) begin
      step = 2'd0;
    end else if (hold_full <= phi_three_quarters) begin
      step = 2'd1;
    end else if (hold_full <= phi_mark) begin
      step = 2'd2;
    end else begin
      step = 2'd3;
    end
  end

  always_comb begin
    if (!hold_first && hold_valid_after != 2'b00) begin
      base = 10'(hold_cx) - 10'(hold_target_log);
    end else begin
      base = 10'(hold_slice_qp);
    end
    qp_low = 10'(hold_qp_min);
    qp_high = 10'(hold_qp_max);
    for (int k = 0; k < 4; k++) begin
      logic signed [9:0] raw;
      logic signed [9:0] raised;
      raw = hold_first ? base : base + 10'(PHI_STEP[k]);
      raised = (raw < qp_low) ? qp_low : raw;
      step_qp[k] = (raised > qp_high) ? hold_qp_max : raised[5:0];
    end
    qp_clip = step_qp[step];
  end

  // CLAMP REGISTER
  logic [5:0] clamp_qp;
  logic [1:0] clamp_slice;

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_valid <= 1'b0;
      clamp_qp <= '0;
      clamp_slice <= '0;
    end else begin
      clamp_valid <= judge_hold_qp;
      clamp_qp <= qp_clip;
      clamp_slice <= hold_slice;
    end
  end

  // QUEUE AND PORT
  // qp_ready comes late in the cycle from the neighbour, so the queue's next state is formed
  // from registers for both outcomes and the port's ready selects last. When the port takes a
  // result, a waiting one moves up and a new one joins behind it; an empty queue hands a new
  // result straight to the port.
  logic [QUEUE_DEPTH-1:0][7:0] queue_entry;
  logic [QUEUE_DEPTH-1:0][7:0] entry_taken;
  logic [QUEUE_DEPTH-1:0][7:0] entry_held;
  logic [2:0] count_taken;
  logic [2:0] count_held;
  logic queue_empty;
  logic port_free;

  assign port_free = !qp_valid || qp_ready;
  assign queue_empty = queue_count == 3'd0;

  always_comb begin
    entry_taken = queue_entry;
    entry_held = queue_entry;
    count_taken = 3'd0;
    if (!queue_empty) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        entry_taken[i] = queue_entry[i + 1];
      end
      if (clamp_valid) begin
        entry_taken[3'(queue_count) - 3'd1] = {clamp_slice, clamp_qp};
      end
      count_taken = queue_count - 3'd1 + 3'(clamp_valid);
    end
    if (clamp_valid) begin
      entry_held[3'(queue_count)] = {clamp_slice, clamp_qp};
    end
    count_held = queue_count + 3'(clamp_valid);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      qp_valid <= 1'b0;
      qp_value <= '0;
      qp_slice <= '0;
      queue_count <= '0;
      queue_entry <= '0;
    end else begin
      if (port_free) begin
        if (!queue_empty) begin
          qp_valid <= 1'b1;
          qp_value <= {2'b00, queue_entry[0][5:0]};
          qp_slice <= queue_entry[0][7:6];
        end else begin
          qp_valid <= clamp_valid;
          qp_value <= {2'b00, clamp_qp};
          qp_slice <= clamp_slice;
        end
        queue_entry <= entry_taken;
        queue_count <= count_taken;
      end else begin
        queue_entry <= entry_held;
        queue_count <= count_held;
      end
    end
  end

  // HISTORY MEMORY PORT
  logic ram_enable;
  logic ram_write;
  logic [STORE_AW-1:0] ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [N-1:0] read_current;
  logic [N-1:0] read_next;
  logic [2:0] tag_valid;
  logic [2:0] tag_next;
  logic [2:0][1:0] tag_slice;
  logic read_issue;
  logic read_issue_next;
  logic [1:0] read_slice;
  logic [8:0] read_row;
  logic [7:0] write_address;
  logic [31:0] write_entry;
  logic [5:0] row_qp;
  logic [8:0] next_row_after;
  logic [8:0] coding_row;
  logic next_slot;

  function automatic logic [7:0] history_address(input logic [1:0] slice, input logic [8:0] rows, input logic [8:0] row);
    logic [9:0] offset;
    offset = (slice[0] ? 10'(rows) : 10'd0) + (slice[1] ? {rows, 1'b0} : 10'd0);
    history_address = offset[7:0] + row[7:0];
  endfunction

  assign row_qp = current_qp[hold_slice] + (hold_second ? 6'd6 : 6'd0);
  assign write_entry = {10'd0, row_qp, hold_bytes};
  assign write_address = history_address(hold_slice, view_rows[hold_slice], hold_row);
  assign next_slot = hold_last_row ? !hold_slot : hold_slot;
  assign coding_row = hold_last_row ? 9'd0 : hold_row + 9'd1;

  always_comb begin
    read_issue = 1'b0;
    read_issue_next = 1'b0;
    read_slice = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (read_next[s]) begin
        read_issue = 1'b1;
        read_issue_next = 1'b1;
        read_slice = 2'(s);
      end
    end
    for (int s = N - 1; s >= 0; s--) begin
      if (read_current[s]) begin
        read_issue = 1'b1;
        read_issue_next = 1'b0;
        read_slice = 2'(s);
      end
    end
    if (read_issue_next) begin
      next_row_after = row_count[read_slice] + 9'd1;
      read_row = (next_row_after >= view_rows[read_slice]) ? 9'd0 : next_row_after;
    end else begin
      next_row_after = '0;
      read_row = row_count[read_slice];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      ram_address <= '0;
      ram_write_data <= '0;
    end else if (judge_hold_valid && hold_accept) begin
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= write_address;
      ram_write_data <= hold_slot ? {write_entry, current_other[hold_slice]} : {current_other[hold_slice], write_entry};
    end else begin
      ram_enable <= read_issue;
      ram_write <= 1'b0;
      ram_address <= history_address(read_slice, view_rows[read_slice], read_row);
    end
  end

  sbec_sram u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ram_enable),
    .write_enable(ram_write),
    .address(ram_address),
    .write_data(ram_write_data),
    .read_data(ram_read_data)
  );

  logic read_grant;

  assign read_grant = read_issue && !(judge_hold_valid && hold_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_next <= '0;
      tag_slice <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_grant};
      tag_next <= {tag_next[1:0], read_issue_next};
      tag_slice <= {tag_slice[1:0], read_slice};
    end
  end

  always_comb begin
    for (int s = 0; s < N; s++) begin
      history_busy[s] = read_current[s] || read_next[s] || (judge_hold_valid && hold_accept && hold_slice == 2'(s));
      for (int i = 0; i < 3; i++) begin
        if (tag_valid[i] && tag_slice[i] == 2'(s)) begin
          history_busy[s] = 1'b1;
        end
      end
    end
  end

  // slice state updates
  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= '0;
      slot <= '0;
      history_valid <= '0;
      current_qp <= '0;
      first_pending <= '0;
      read_current <= '0;
      read_next <= '0;
    end else begin
      if (first_set) begin
        row_count <= '0;
        slot <= '0;
        read_current <= '1;
        read_next <= '1;
      end
      for (int s = 0; s < N; s++) begin
        if (judge_any && judge_slice == 2'(s) && judge_is_first) begin
          first_pending[s] <= 1'b0;
        end else if (first_qp_mask[s]) begin
          first_pending[s] <= 1'b1;
        end
        if (read_grant && read_slice == 2'(s)) begin
          if (read_issue_next) begin
            read_next[s] <= 1'b0;
          end else begin
            read_current[s] <= 1'b0;
          end
        end
      end
      if (geometry_clear) begin
        history_valid <= '0;
      end
      if (judge_hold_valid && hold_first) begin
        current_qp[hold_slice] <= qp_clip;
      end
      if (judge_hold_valid && hold_accept) begin
        current_qp[hold_slice] <= qp_clip;
        row_count[hold_slice] <= coding_row;
        slot[hold_slice] <= next_slot;
        history_valid[hold_slice] <= geometry_clear ? 2'b00 : hold_valid_after;
        read_next[hold_slice] <= 1'b1;
      end
    end
  end

  // history registers
  logic history_clock;
  logic history_enable;
  logic [1:0] return_slice;
  logic [63:0] return_word;
  logic [7:0] return_cx0;
  logic [7:0] return_cx1;
  logic forward_word;

  assign return_slice = tag_slice[2];
  assign return_word = ram_read_data;
  assign return_cx0 = 8'(return_word[21:16]) + 8'(log_sixths(return_word[15:0]));
  assign return_cx1 = 8'(return_word[53:48]) + 8'(log_sixths(return_word[47:32]));
  assign forward_word = view_rows[hold_slice] == 9'd1;
  assign history_enable = rst || tag_valid[2] || (judge_hold_valid && hold_accept);

  sbec_icg u_icg_history (
    .clk(clk),
    .enable(history_enable),
    .test_enable(scan_en),
    .gated_clk(history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (rst) begin
      current_other <= '0;
      next_word <= '0;
      next_cx0 <= '0;
      next_cx1 <= '0;
    end else begin
      if (tag_valid[2]) begin
        if (tag_next[2]) begin
          next_word[return_slice] <= return_word;
          next_cx0[return_slice] <= return_cx0;
          next_cx1[return_slice] <= return_cx1;
        end else begin
          current_other[return_slice] <= slot[return_slice] ? return_word[31:0] : return_word[63:32];
        end
      end
      if (judge_hold_valid && hold_accept) begin
        if (forward_word) begin
          current_other[hold_slice] <= write_entry;
          if (hold_slot) begin
            next_word[hold_slice][63:32] <= write_entry;
            next_cx1[hold_slice] <= hold_cx_new;
          end else begin
            next_word[hold_slice][31:0] <= write_entry;
            next_cx0[hold_slice] <= hold_cx_new;
          end
        end else begin
          current_other[hold_slice] <= next_slot ? next_word[hold_slice][31:0] : next_word[hold_slice][63:32];
        end
      end
    end
  end

endmodule
