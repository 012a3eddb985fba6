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
  input  logic [FULL_W:0] mark_drain,

  // verdicts
  output logic [NUM_ENGINES-1:0] verdict_valid,
  output logic [NUM_ENGINES-1:0] verdict_reencode,
  output logic [NUM_ENGINES-1:0] frame_end,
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

  // ARITHMETIC
  // Carries of a + b + carry_in into every bit, by a parallel prefix, because a rippled carry over
  // the fullness width does not fit the judge cycle. Bit i of the result is the carry into bit i.
  localparam int PREFIX_W = 28;

  function automatic logic [PREFIX_W:0] prefix_carries(input logic [PREFIX_W-1:0] a, input logic [PREFIX_W-1:0] b, input logic carry_in);
    logic [PREFIX_W-1:0] generate_bits;
    logic [PREFIX_W-1:0] propagate_bits;
    logic [PREFIX_W-1:0] generate_in;
    logic [PREFIX_W-1:0] propagate_in;
    int low;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int span = 1; span < PREFIX_W; span = span * 2) begin
      generate_in = generate_bits;
      propagate_in = propagate_bits;
      for (int i = 0; i < PREFIX_W; i++) begin
        if ((i / span) % 2 == 1) begin
          low = (i / span) * span - 1;
          generate_bits[i] = generate_in[i] | (propagate_in[i] & generate_in[low]);
          propagate_bits[i] = propagate_in[i] & propagate_in[low];
        end
      end
    end
    prefix_carries = {generate_bits, carry_in};
  endfunction

  function automatic logic [PREFIX_W-1:0] prefix_sum(input logic [PREFIX_W-1:0] a, input logic [PREFIX_W-1:0] b, input logic carry_in);
    logic [PREFIX_W:0] carries;
    carries = prefix_carries(a, b, carry_in);
    prefix_sum = a ^ b ^ carries[PREFIX_W-1:0];
  endfunction

  // a > b, as the carry out of a + ~b
  function automatic logic prefix_greater(input logic [PREFIX_W-1:0] a, input logic [PREFIX_W-1:0] b);
    logic [PREFIX_W:0] carries;
    carries = prefix_carries(a, ~b, 1'b0);
    prefix_greater = carries[PREFIX_W];
  endfunction

  // a + b > c for operands below 2^25: the sign of a + b + ~c, with one carry-save adder
  function automatic logic sum_above(input logic [PREFIX_W-1:0] a, input logic [PREFIX_W-1:0] b, input logic [PREFIX_W-1:0] c);
    logic [PREFIX_W-1:0] save_sum;
    logic [PREFIX_W-1:0] save_carry;
    logic [PREFIX_W:0] carries;
    save_sum = a ^ b ^ ~c;
    save_carry = ((a & b) | (a & ~c) | (b & ~c)) << 1;
    carries = prefix_carries(save_sum, save_carry, 1'b0);
    sum_above = !(save_sum[PREFIX_W-1] ^ save_carry[PREFIX_W-1] ^ carries[PREFIX_W-1]);
  endfunction

  function automatic logic [6:0] fraction_sixths(input logic [1:0] below);
    case (below)
      2'd0: fraction_sixths = 7'd0;
      2'd1: fraction_sixths = 7'd2;
      2'd2: fraction_sixths = 7'd4;
      default: fraction_sixths = 7'd5;
    endcase
  endfunction

  // L(x), plus 6 where extra_six is set, formed in 4-bit groups: each group gives the value for a
  // leading one inside it, from its own bits and the two below, and the highest group that holds
  // a one is selected. The 6 joins each group's constant, so no adder follows the search.
  function automatic logic [6:0] group_log(input logic [15:0] value, input logic extra_six);
    logic [17:0] padded;
    logic [5:0] window;
    logic [3:0] group_one;
    logic [3:0][6:0] group_value;
    padded = {value, 2'b00};
    for (int g = 0; g < 4; g++) begin
      window = padded[4 * g +: 6];
      group_one[g] = |window[5:2];
      if (window[5]) begin
        group_value[g] = (extra_six ? 7'(6 * (4 * g + 4)) : 7'(6 * (4 * g + 3))) + fraction_sixths(window[4:3]);
      end else if (window[4]) begin
        group_value[g] = (extra_six ? 7'(6 * (4 * g + 3)) : 7'(6 * (4 * g + 2))) + fraction_sixths(window[3:2]);
      end else if (window[3]) begin
        group_value[g] = (extra_six ? 7'(6 * (4 * g + 2)) : 7'(6 * (4 * g + 1))) + fraction_sixths(window[2:1]);
      end else begin
        group_value[g] = (extra_six ? 7'(6 * (4 * g + 1)) : 7'(6 * (4 * g))) + fraction_sixths(window[1:0]);
      end
    end
    if (group_one[3]) begin
      group_log = group_value[3];
    end else if (group_one[2]) begin
      group_log = group_value[2];
    end else if (group_one[1]) begin
      group_log = group_value[1];
    end else if (group_one[0]) begin
      group_log = group_value[0];
    end else begin
      group_log = extra_six ? 7'd6 : 7'd0;
    end
  endfunction

  // SLICE SETTINGS VIEWS
  logic [N-1:0][6:0] view_target_log;
  logic [N-1:0][5:0] view_qp_min;
  logic [N-1:0][5:0] view_qp_max;
  logic [N-1:0][5:0] view_slice_qp;
  logic [N-1:0][5:0] next_qp_min;
  logic [N-1:0][5:0] next_qp_max;
  logic [N-1:0][5:0] next_slice_qp;

  logic [N-1:0] view_pending;       // the slice has switched to the pending set

  assign view_pending = pending_valid ? switched : '0;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      if (view_pending[s]) begin
        view_target_log[s] = pending_target_log;
        view_qp_min[s] = pending.qp_min;
        view_qp_max[s] = pending.qp_max;
        view_slice_qp[s] = pending.slice_qp[6*s +: 6];
      end else begin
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
  // A set that completes its switch at a judgement starts its row time in that judge cycle.
  // The restart is seen one cycle later, so the first tick is loaded one cycle short.
  // The first set is loaded the same way one cycle after first_set, from a row time less 2
  // that was registered in the cycle before, so no subtraction follows the settings.
  logic [23:0] timer_count;
  logic timer_running;
  logic tick;
  logic restart_late;
  logic first_late;
  logic [23:0] load_time;
  logic [23:0] load_time_less2;

  assign load_time = first_late ? active.row_time : pending.row_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_late <= 1'b0;
      load_time_less2 <= '0;
    end else begin
      first_late <= first_set;
      load_time_less2 <= (first_set ? active.row_time : pending.row_time) - 24'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timer_count <= '0;
      timer_running <= 1'b0;
      tick <= 1'b0;
    end else if (first_set) begin
      timer_running <= 1'b1;
      tick <= active.row_time == 24'd1;
    end else if (first_late || restart_late) begin
      timer_running <= 1'b1;
      if (first_late && load_time == 24'd0) begin
        timer_count <= '1;
        tick <= 1'b0;
      end else if (first_late && load_time == 24'd1) begin
        timer_count <= '0;
        tick <= 1'b1;
      end else if (load_time <= 24'd2) begin
        timer_count <= load_time;
        tick <= load_time != 24'd0;
      end else begin
        timer_count <= load_time_less2;
        tick <= 1'b0;
      end
    end else if (timer_running && active.row_time != 24'd0) begin
      if (active.row_time == 24'd1) begin
        tick <= 1'b1;
      end else if (timer_count == 24'd1) begin
        timer_count <= active.row_time;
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
  // event_term is the part of the row's cx that does not depend on its quantizer: L(bytes), plus
  // 6 on a re-encoded pass. A payload above 65535 bytes counts as 65535, so its logarithm is the
  // constant L(65535) = 95 and the saturation selects at the end instead of feeding the search.
  localparam logic [6:0] LOG_SATURATED = 7'd95;

  logic [N-1:0] event_valid;
  logic [N-1:0] event_valid_next;
  logic [N-1:0][BYTES_W-1:0] event_bytes;
  logic [N-1:0][15:0] event_bytes_sat;
  logic [N-1:0][6:0] event_term;
  logic [N-1:0] event_first;
  logic [N-1:0] event_second;
  logic [N-1:0] event_fits;
  logic [N-1:0] judge_take;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      if (end_valid[s]) begin
        event_valid_next[s] = 1'b1;
      end else if (judge_take[s]) begin
        event_valid_next[s] = 1'b0;
      end else begin
        event_valid_next[s] = event_valid[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < N; s++) begin
      if (rst) begin
        event_valid[s] <= 1'b0;
        event_bytes[s] <= '0;
        event_bytes_sat[s] <= '0;
        event_term[s] <= '0;
        event_first[s] <= 1'b0;
        event_second[s] <= 1'b0;
        event_fits[s] <= 1'b0;
      end else begin
        event_valid[s] <= event_valid_next[s];
        if (end_valid[s]) begin
          event_bytes[s] <= end_bytes[s];
          event_bytes_sat[s] <= (|end_bytes[s][BYTES_W-1:16]) ? 16'hFFFF : end_bytes[s][15:0];
          event_term[s] <= (|end_bytes[s][BYTES_W-1:16]) ? (end_second[s] ? LOG_SATURATED + 7'd6 : LOG_SATURATED) : group_log(end_bytes[s][15:0], end_second[s]);
          event_first[s] <= end_first[s];
          event_second[s] <= end_second[s];
          event_fits[s] <= end_fits[s];
        end
      end
    end
  end

  // SLICE STATE
  logic [N-1:0][8:0] row_count;
  logic [N-1:0] slot;
  logic [N-1:0][1:0] history_valid;
  logic [N-1:0][5:0] current_qp;
  logic [N-1:0] first_pending;
  logic [N-1:0] first_pending_next;
  logic [N-1:0] read_current;
  logic [N-1:0] read_next;
  logic [N-1:0] read_current_next;
  logic [N-1:0] read_next_next;

  // history registers, behind the gate
  logic [N-1:0][31:0] current_other;
  logic [N-1:0][63:0] next_word;
  logic [N-1:0][7:0] next_cx0;
  logic [N-1:0][7:0] next_cx1;

  // JUDGE SELECTION
  // The slice to judge is chosen one cycle ahead. pick holds the lowest slice whose event is
  // ready and whose history is not in flight, or whose first quantizer is pending. Only the
  // queue room and the first quantizers that the settings raise in this cycle act late. They
  // gate the judgement or turn it into a first quantizer, which takes no event, so the event
  // arithmetic reads the picked slice alone.
  logic [N-1:0] pick;
  logic [N-1:0] pick_next;
  logic [N-1:0] ready_next;
  logic [N-1:0] busy_next;
  logic [N-1:0] offer;
  logic [N-1:0] select;
  logic [2:0] queue_count;
  logic judge_hold_valid;
  logic judge_hold_qp;
  logic clamp_valid;
  logic queue_room;
  logic judge_any;
  logic [1:0] judge_slice;
  logic judge_is_first;
  logic judge_event;

  assign queue_room = 3'(queue_count) + 3'(judge_hold_qp) + 3'(clamp_valid) < 3'(QUEUE_DEPTH);
  assign offer = pick | first_qp_mask;

  always_comb begin
    select = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (offer[s]) begin
        select = '0;
        select[s] = 1'b1;
      end
    end
    judge_any = (|offer) && queue_room;
    judge_slice = '0;
    for (int s = 0; s < N; s++) begin
      if (judge_any && select[s]) begin
        judge_slice = judge_slice | 2'(s);
      end
    end
    judge_is_first = |(select & (first_pending | first_qp_mask));
    judge_event = judge_any && !judge_is_first;
    judge_take = judge_event ? select : '0;
  end

  // buffer arithmetic
  // Each of the three start values (no tick, drained, drained to zero) gets its own sum and
  // overflow compare, all in parallel from flops and the picked event's bits, and the tick and
  // the drain's sign select among them. Sums and compares take parallel-prefix carries.
  logic [FULL_W-1:0] full;
  logic [BYTES_W-1:0] pick_bytes;
  logic pick_second;
  logic pick_fits;
  logic [BYTES_W-1:0] pick_bytes_next;
  logic pick_second_next;
  logic pick_fits_next;
  logic [PREFIX_W-1:0] bits;
  logic [PREFIX_W-1:0] full_wide;
  logic [PREFIX_W-1:0] drain_wide;
  logic [PREFIX_W-1:0] mark_wide;
  logic [PREFIX_W-1:0] drained;
  logic drain_empty;
  logic [FULL_W-1:0] full_start;
  logic [PREFIX_W-1:0] sum_plain;
  logic [PREFIX_W-1:0] sum_drained;
  logic [PREFIX_W-1:0] full_sum;
  logic [FULL_W-1:0] full_sum_sat;
  logic start_under;
  logic sum_over;
  logic judge_reencode;
  logic judge_accept;
  logic [FULL_W-1:0] full_next;

  assign bits = PREFIX_W'({pick_bytes, 3'b000});
  assign full_wide = PREFIX_W'(full);
  assign drain_wide = PREFIX_W'(active.drain);
  assign mark_wide = PREFIX_W'(active.mark);
  assign drained = prefix_sum(full_wide, ~drain_wide, 1'b1);
  assign drain_empty = prefix_greater(drain_wide, full_wide);
  assign full_start = tick ? (drain_empty ? '0 : drained[FULL_W-1:0]) : full;
  assign sum_plain = prefix_sum(full_wide, bits, 1'b0);
  assign sum_drained = prefix_sum(full_wide ^ bits ^ ~drain_wide, ((full_wide & bits) | (full_wide & ~drain_wide) | (bits & ~drain_wide)) << 1, 1'b1);

  always_comb begin
    if (!tick) begin
      full_sum = sum_plain;
      start_under = !prefix_greater(full_wide, mark_wide);
      sum_over = sum_above(full_wide, bits, mark_wide);
    end else if (drain_empty) begin
      full_sum = bits;
      start_under = 1'b1;
      sum_over = prefix_greater(bits, mark_wide);
    end else begin
      full_sum = sum_drained;
      start_under = !prefix_greater(full_wide, PREFIX_W'(mark_drain));
      sum_over = sum_above(full_wide, bits, PREFIX_W'(mark_drain));
    end
  end

  assign full_sum_sat = (|full_sum[PREFIX_W-1:FULL_W]) ? FULL_MAX : full_sum[FULL_W-1:0];
  assign judge_reencode = judge_event && !pick_second && pick_fits && start_under && sum_over;
  assign judge_accept = judge_event && !judge_reencode;
  // accept selects last, as one AND-OR level over values that are already formed
  assign full_next = ({FULL_W{judge_accept}} & full_sum_sat) | ({FULL_W{!judge_accept}} & full_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      full <= '0;
    end else begin
      full <= full_next;
    end
  end

  assign fullness = full;

  // EVERY SLICE AS IF JUDGED
  // Row position, history and settings of each slice are worked out in parallel, and the judged
  // slice's set is selected. The sums for a forwarded entry are formed for both slots.
  logic [N-1:0] slice_cut;
  logic [N-1:0][8:0] slice_row;
  logic [N-1:0] slice_last_row;
  logic [N-1:0] slice_switch;
  logic [N-1:0] slice_slot;
  logic [N-1:0][1:0] slice_valid_after;
  logic [N-1:0][7:0] slice_cx_new;
  logic [N-1:0][5:0] slice_qp_min;
  logic [N-1:0][5:0] slice_qp_max;
  logic [N-1:0][5:0] slice_start_qp;
  logic [N-1:0][6:0] slice_target_log;
  logic [N-1:0][7:0] slice_cx;
  logic [N-1:0] slice_use_cx;
  logic [N-1:0] slice_forward;
  logic [N-1:0] slice_global;

  always_comb begin
    for (int s = 0; s < N; s++) begin
      logic forward;
      logic use_new;
      logic use_slot0;
      logic use_slot1;
      logic use_pair;
      logic [8:0] pair_stored;
      logic [8:0] pair_new0;
      logic [8:0] pair_new1;
      logic [N-1:0] switched_after;
      slice_cut[s] = event_first[s] && row_count[s] != 9'd0;
      slice_row[s] = event_first[s] ? 9'd0 : row_count[s];
      slice_last_row[s] = view_pending[s] ? slice_row[s] == pending.rows - 9'd1 : slice_row[s] == active.rows - 9'd1;
      // A slice switches once. Its later frame ends under the new set keep its history.
      slice_switch[s] = (slice_last_row[s] || slice_cut[s]) && pending_valid && !switched[s];
      slice_slot[s] = slice_cut[s] ? !slot[s] : slot[s];
      slice_valid_after[s] = slice_cut[s] ? 2'b00 : history_valid[s];
      if (slice_last_row[s]) begin
        slice_valid_after[s][slice_slot[s]] = 1'b1;
      end
      if ((slice_switch[s] && pending_new_geometry) || geometry_clear) begin
        slice_valid_after[s] = 2'b00;
      end
      slice_cx_new[s] = 8'(current_qp[s]) + 8'(event_term[s]);
      // one row a frame: the next row's word is the one written now
      slice_forward[s] = view_pending[s] ? pending.rows == 9'd1 : active.rows == 9'd1;
      forward = slice_forward[s];
      pair_stored = 9'(next_cx0[s]) + 9'(next_cx1[s]) + 9'd1;
      pair_new0 = 9'(slice_cx_new[s]) + 9'(next_cx1[s]) + 9'd1;
      pair_new1 = 9'(next_cx0[s]) + 9'(slice_cx_new[s]) + 9'd1;
      // The sums are selected by an AND-OR of their conditions after they are formed, so
      // that synthesis does not share one adder behind a mux of its inputs.
      use_new = forward && (slice_valid_after[s] == (slice_slot[s] ? 2'b10 : 2'b01));
      use_slot0 = !forward && slice_valid_after[s] == 2'b01;
      use_slot1 = !forward && slice_valid_after[s] == 2'b10;
      use_pair = slice_valid_after[s] != 2'b01 && slice_valid_after[s] != 2'b10;
      slice_cx[s] = ({8{use_new}} & slice_cx_new[s])
                  | ({8{use_slot0 || (forward && slice_slot[s] && slice_valid_after[s] == 2'b01)}} & next_cx0[s])
                  | ({8{use_slot1 || (forward && !slice_slot[s] && slice_valid_after[s] == 2'b10)}} & next_cx1[s])
                  | ({8{use_pair && !forward}} & pair_stored[8:1])
                  | ({8{use_pair && forward && !slice_slot[s]}} & pair_new0[8:1])
                  | ({8{use_pair && forward && slice_slot[s]}} & pair_new1[8:1]);
      // settings after the switch if this row ends the frame
      if (slice_switch[s]) begin
        slice_qp_min[s] = next_qp_min[s];
        slice_qp_max[s] = next_qp_max[s];
        slice_start_qp[s] = next_slice_qp[s];
        slice_target_log[s] = pending_target_log;
      end else begin
        slice_qp_min[s] = view_qp_min[s];
        slice_qp_max[s] = view_qp_max[s];
        slice_start_qp[s] = view_slice_qp[s];
        slice_target_log[s] = view_target_log[s];
      end
      slice_use_cx[s] = !(first_pending[s] || first_qp_mask[s]) && slice_valid_after[s] != 2'b00;
      // this judgement completes the switch of every slice
      switched_after = switched;
      switched_after[s] = 1'b1;
      slice_global[s] = slice_switch[s] && (&switched_after);
    end
  end

  // judged slice
  logic judge_cut;
  logic [8:0] judge_row;
  logic judge_last_row;
  logic judge_slot;
  logic [1:0] valid_after;
  logic [7:0] cx_new;
  logic [5:0] judge_qp_min;
  logic [5:0] judge_qp_max;
  logic [7:0] judge_cx;
  logic judge_use_cx;
  logic judge_forward;
  logic [5:0] judge_start_qp;
  logic [6:0] judge_target_log;
  logic judge_global;
  logic [15:0] judge_bytes_sat;

  always_comb begin
    judge_cut = 1'b0;
    judge_row = '0;
    judge_last_row = 1'b0;
    judge_slot = 1'b0;
    valid_after = '0;
    cx_new = '0;
    judge_qp_min = '0;
    judge_qp_max = '0;
    judge_cx = '0;
    judge_use_cx = 1'b0;
    judge_forward = 1'b0;
    judge_start_qp = '0;
    judge_target_log = '0;
    judge_global = 1'b0;
    judge_bytes_sat = '0;
    for (int s = 0; s < N; s++) begin
      judge_cut = judge_cut | (select[s] && slice_cut[s]);
      judge_row = judge_row | ({9{select[s]}} & slice_row[s]);
      judge_last_row = judge_last_row | (select[s] && slice_last_row[s]);
      judge_slot = judge_slot | (select[s] && slice_slot[s]);
      valid_after = valid_after | ({2{select[s]}} & slice_valid_after[s]);
      cx_new = cx_new | ({8{select[s]}} & slice_cx_new[s]);
      judge_qp_min = judge_qp_min | ({6{select[s]}} & slice_qp_min[s]);
      judge_qp_max = judge_qp_max | ({6{select[s]}} & slice_qp_max[s]);
      judge_cx = judge_cx | ({8{select[s]}} & slice_cx[s]);
      judge_use_cx = judge_use_cx | (select[s] && slice_use_cx[s]);
      judge_forward = judge_forward | (select[s] && slice_forward[s]);
      judge_start_qp = judge_start_qp | ({6{select[s]}} & slice_start_qp[s]);
      judge_target_log = judge_target_log | ({7{select[s]}} & slice_target_log[s]);
      judge_global = judge_global | (select[s] && slice_global[s]);
      judge_bytes_sat = judge_bytes_sat | ({16{pick[s]}} & event_bytes_sat[s]);
    end
  end

  // JUDGE REGISTER
  logic [1:0] hold_slice;
  logic hold_first;
  logic hold_accept;
  logic hold_reencode;
  logic hold_still_over;
  logic hold_big_row;
  logic hold_second;
  logic [8:0] hold_row;
  logic hold_last_row;
  logic hold_cut;
  logic hold_slot;
  logic [1:0] hold_valid_after;
  logic [7:0] hold_cx;
  logic hold_use_cx;
  logic hold_forward;
  logic [5:0] hold_start_qp;
  logic [6:0] hold_target_log;
  logic [15:0] hold_bytes;
  logic [7:0] hold_cx_new;
  logic [5:0] hold_qp_min;
  logic [5:0] hold_qp_max;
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
      hold_row <= '0;
      hold_last_row <= 1'b0;
      hold_cut <= 1'b0;
      hold_slot <= 1'b0;
      hold_valid_after <= '0;
      hold_cx <= '0;
      hold_use_cx <= 1'b0;
      hold_forward <= 1'b0;
      hold_start_qp <= '0;
      hold_target_log <= '0;
      hold_bytes <= '0;
      hold_cx_new <= '0;
      hold_qp_min <= '0;
      hold_qp_max <= '0;
      hold_global <= 1'b0;
    end else begin
      judge_hold_valid <= judge_any;
      judge_hold_qp <= judge_any && !judge_reencode;
      hold_slice <= judge_slice;
      hold_first <= judge_is_first;
      hold_accept <= judge_accept;
      hold_reencode <= judge_reencode;
      hold_still_over <= judge_event && pick_second && sum_over;
      hold_big_row <= judge_event && !pick_second && !pick_fits && start_under && sum_over;
      hold_second <= pick_second;
      hold_row <= judge_row;
      hold_last_row <= judge_last_row;
      hold_cut <= judge_cut;
      hold_slot <= judge_slot;
      hold_valid_after <= valid_after;
      hold_cx <= judge_cx;
      hold_use_cx <= judge_use_cx;
      hold_forward <= judge_forward;
      hold_start_qp <= judge_start_qp;
      hold_target_log <= judge_target_log;
      hold_bytes <= judge_bytes_sat;
      hold_cx_new <= cx_new;
      hold_qp_min <= judge_qp_min;
      hold_qp_max <= judge_qp_max;
      hold_global <= judge_global;
    end
  end

  // verdicts and events
  always_comb begin
    verdict_valid = '0;
    verdict_reencode = '0;
    frame_end = '0;
    if (judge_hold_valid && !hold_first) begin
      verdict_valid[hold_slice] = 1'b1;
      verdict_reencode[hold_slice] = hold_reencode;
      frame_end[hold_slice] = hold_accept && (hold_last_row || hold_cut);
    end
  end

  assign event_accept = judge_hold_valid && hold_accept;
  assign event_reencode = judge_hold_valid && hold_reencode;
  assign event_still_over = judge_hold_valid && hold_still_over;
  assign event_big_row = judge_hold_valid && hold_big_row;

  // QUANTIZER SELECTION
  // The four fullness steps are added and clipped in parallel with the fullness compares, so the
  // select stage ends in a one-hot AND-OR. The base is compared with the limits less each step,
  // which come from flops, rather than the stepped base with the limits.
  logic signed [9:0] base_history;
  logic signed [9:0] base_start;
  logic signed [9:0] qp_low;
  logic signed [9:0] qp_high;
  logic limits_crossed;
  logic [1:0][3:0][5:0] step_qp;
  logic [5:0] qp_clip;

  logic [1:0] above_half;
  logic [1:0] above_three_quarters;
  logic [1:0] above_mark;
  logic [3:0] step_select;

  // The next quantizer sees the mark of a set that this row brings into force. The step counts
  // only for an accepted row, so hold_global alone selects between the two sets' compares.
  assign restart_late = judge_hold_valid && hold_accept && hold_global;
  assign above_half[0] = prefix_greater(PREFIX_W'(full), PREFIX_W'(mark_half));
  assign above_half[1] = prefix_greater(PREFIX_W'(full), PREFIX_W'(pending_mark_half));
  assign above_three_quarters[0] = prefix_greater(PREFIX_W'(full), PREFIX_W'(mark_three_quarters));
  assign above_three_quarters[1] = prefix_greater(PREFIX_W'(full), PREFIX_W'(pending_mark_three_quarters));
  assign above_mark[0] = prefix_greater(PREFIX_W'(full), PREFIX_W'(active.mark));
  assign above_mark[1] = prefix_greater(PREFIX_W'(full), PREFIX_W'(pending.mark));

  // one-hot step, and a first quantizer takes no step
  always_comb begin
    logic half;
    logic three_quarters;
    logic mark;
    half = hold_global ? above_half[1] : above_half[0];
    three_quarters = hold_global ? above_three_quarters[1] : above_three_quarters[0];
    mark = hold_global ? above_mark[1] : above_mark[0];
    step_select[0] = hold_first || !half;
    step_select[1] = !hold_first && half && !three_quarters;
    step_select[2] = !hold_first && half && three_quarters && !mark;
    step_select[3] = !hold_first && half && three_quarters && mark;
  end

  // Signed 10-bit compares go through the prefix compare with the sign bit flipped.
  function automatic logic signed_less(input logic [9:0] a, input logic [9:0] b);
    signed_less = prefix_greater(PREFIX_W'(b ^ 10'h200), PREFIX_W'(a ^ 10'h200));
  endfunction

  assign base_history = 10'(prefix_sum(PREFIX_W'(hold_cx), ~PREFIX_W'(hold_target_log), 1'b1));
  assign base_start = 10'(hold_start_qp);
  assign qp_low = 10'(hold_qp_min);
  assign qp_high = 10'(hold_qp_max);
  assign limits_crossed = hold_qp_min > hold_qp_max;

  // both bases are clipped, and the history flag and the step select at the end
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic signed [9:0] base;
      base = (b == 0) ? base_start : base_history;
      for (int k = 0; k < 4; k++) begin
        logic signed [9:0] stepped;
        logic signed [9:0] low_limit;
        logic signed [9:0] high_limit;
        stepped = base + 10'(PHI_STEP[k]);
        low_limit = qp_low - 10'(PHI_STEP[k]);
        high_limit = qp_high - 10'(PHI_STEP[k]);
        if (signed_less(base, low_limit)) begin
          step_qp[b][k] = limits_crossed ? hold_qp_max : hold_qp_min;
        end else if (signed_less(high_limit, base)) begin
          step_qp[b][k] = hold_qp_max;
        end else begin
          step_qp[b][k] = stepped[5:0];
        end
      end
    end
    qp_clip = '0;
    for (int k = 0; k < 4; k++) begin
      qp_clip = qp_clip | ({6{step_select[k]}} & (hold_use_cx ? step_qp[1][k] : step_qp[0][k]));
    end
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
  localparam int TAGS = 3;

  logic ram_enable;
  logic ram_write;
  logic [STORE_AW-1:0] ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;
  logic [TAGS-1:0] tag_valid;
  logic [TAGS-1:0] tag_next;
  logic [TAGS-1:0][1:0] tag_slice;
  logic read_issue;
  logic read_issue_next;
  logic [1:0] read_slice;
  logic [N-1:0] read_pick;
  logic [7:0] read_address;
  logic [7:0] write_address;
  logic [31:0] write_entry;
  logic [5:0] row_qp;
  logic [8:0] coding_row;
  logic next_slot;
  logic [N-1:0][7:0] slice_offset;
  logic [N-1:0][7:0] address_current;
  logic [N-1:0][7:0] address_next;

  // row r of slice s is at (s x ROWS + r) mod 256
  // The addresses are formed for the active and the pending row count alike, and the slice's
  // view selects after the sums.
  function automatic logic [7:0] slice_base_address(input int slice, input logic [8:0] rows);
    logic [9:0] offset;
    offset = (((slice & 1) != 0) ? 10'(rows) : 10'd0) + (((slice & 2) != 0) ? {rows, 1'b0} : 10'd0);
    slice_base_address = offset[7:0];
  endfunction

  always_comb begin
    for (int s = 0; s < N; s++) begin
      logic [1:0][7:0] offset;
      logic [1:0][7:0] current;
      logic [1:0][7:0] following;
      logic [1:0][8:0] rows;
      logic [8:0] next_row_after;
      rows[0] = active.rows;
      rows[1] = pending.rows;
      next_row_after = row_count[s] + 9'd1;
      for (int v = 0; v < 2; v++) begin
        offset[v] = slice_base_address(s, rows[v]);
        current[v] = offset[v] + row_count[s][7:0];
        following[v] = (next_row_after >= rows[v]) ? offset[v] : offset[v] + next_row_after[7:0];
      end
      slice_offset[s] = view_pending[s] ? offset[1] : offset[0];
      address_current[s] = view_pending[s] ? current[1] : current[0];
      address_next[s] = view_pending[s] ? following[1] : following[0];
    end
  end

  assign row_qp = current_qp[hold_slice] + (hold_second ? 6'd6 : 6'd0);
  assign write_entry = {10'd0, row_qp, hold_bytes};
  assign write_address = slice_offset[hold_slice] + hold_row[7:0];
  assign next_slot = hold_last_row ? !hold_slot : hold_slot;
  assign coding_row = hold_last_row ? 9'd0 : hold_row + 9'd1;

  // the current row's word goes ahead of any next row's word
  always_comb begin
    read_issue = (|read_current) || (|read_next);
    read_issue_next = !(|read_current) && (|read_next);
    read_pick = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (read_issue_next ? read_next[s] : read_current[s]) begin
        read_pick = '0;
        read_pick[s] = 1'b1;
      end
    end
    read_slice = '0;
    read_address = '0;
    for (int s = 0; s < N; s++) begin
      if (read_pick[s]) begin
        read_slice = read_slice | 2'(s);
      end
      read_address = read_address | ({8{read_pick[s]}} & (read_issue_next ? address_next[s] : address_current[s]));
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
      ram_address <= read_address;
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
      tag_valid <= {tag_valid[TAGS-2:0], read_grant};
      tag_next <= {tag_next[TAGS-2:0], read_issue_next};
      tag_slice <= {tag_slice[TAGS-2:0], read_slice};
    end
  end

  // A slice is busy while a read of its history is wanted or in flight, and in the cycle after
  // its row is judged. That last term counts a re-encoded row as well, which changes nothing:
  // its event has just been taken, and its engine sends no row end before the verdict.
  always_comb begin
    for (int s = 0; s < N; s++) begin
      busy_next[s] = read_current_next[s] || read_next_next[s] || judge_take[s] || (read_grant && read_slice == 2'(s));
      for (int i = 0; i < TAGS - 1; i++) begin
        if (tag_valid[i] && tag_slice[i] == 2'(s)) begin
          busy_next[s] = 1'b1;
        end
      end
      ready_next[s] = (event_valid_next[s] && !busy_next[s]) || first_pending_next[s];
    end
    pick_next = '0;
    for (int s = N - 1; s >= 0; s--) begin
      if (ready_next[s]) begin
        pick_next = '0;
        pick_next[s] = 1'b1;
      end
    end
  end

  // the picked event's fields, taken from the event registers' next state
  always_comb begin
    pick_bytes_next = '0;
    pick_second_next = 1'b0;
    pick_fits_next = 1'b0;
    for (int s = 0; s < N; s++) begin
      if (pick_next[s]) begin
        pick_bytes_next = pick_bytes_next | (end_valid[s] ? end_bytes[s] : event_bytes[s]);
        pick_second_next = pick_second_next | (end_valid[s] ? end_second[s] : event_second[s]);
        pick_fits_next = pick_fits_next | (end_valid[s] ? end_fits[s] : event_fits[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick <= '0;
      pick_bytes <= '0;
      pick_second <= 1'b0;
      pick_fits <= 1'b0;
    end else begin
      pick <= pick_next;
      pick_bytes <= pick_bytes_next;
      pick_second <= pick_second_next;
      pick_fits <= pick_fits_next;
    end
  end

  // slice state updates
  always_comb begin
    read_current_next = read_current;
    read_next_next = read_next;
    if (first_set) begin
      read_current_next = '1;
      read_next_next = '1;
    end
    for (int s = 0; s < N; s++) begin
      if (read_grant && read_slice == 2'(s)) begin
        if (read_issue_next) begin
          read_next_next[s] = 1'b0;
        end else begin
          read_current_next[s] = 1'b0;
        end
      end
      if (judge_any && select[s] && judge_is_first) begin
        first_pending_next[s] = 1'b0;
      end else if (first_qp_mask[s]) begin
        first_pending_next[s] = 1'b1;
      end else begin
        first_pending_next[s] = first_pending[s];
      end
    end
    if (judge_hold_valid && hold_accept) begin
      read_next_next[hold_slice] = 1'b1;
    end
  end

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
      first_pending <= first_pending_next;
      read_current <= read_current_next;
      read_next <= read_next_next;
      if (first_set) begin
        row_count <= '0;
        slot <= '0;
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

  assign return_slice = tag_slice[2];
  assign return_word = ram_read_data;
  assign return_cx0 = 8'(return_word[21:16]) + 8'(group_log(return_word[15:0], 1'b0));
  assign return_cx1 = 8'(return_word[53:48]) + 8'(group_log(return_word[47:32], 1'b0));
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
        // one row a frame, the slice's row count as judged: it stays until this accept
        if (hold_forward) begin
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

`ifndef SYNTHESIS
  // An engine sends no row end while its last one waits: the busy term of a judged row and the
  // event register both rest on it.
  for (genvar s = 0; s < N; s++) begin : g_event_check
    a_event_waits: assert property (@(posedge clk) disable iff (rst) end_valid[s] |-> !event_valid[s]);
  end
`endif

endmodule
