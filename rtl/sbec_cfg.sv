// Core side of the settings and status crossings, with the active and pending settings.
module sbec_cfg
  import sbec_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // settings crossing
  input  logic apb_reset_n,                  // raw APB reset
  input  logic set_req,
  input  settings_t committed,
  output logic set_ack,
  output logic set_need,

  // status crossing
  input  logic snap_req,
  output logic snap_ack,
  output logic [SNAP_W-1:0] snap_data,

  // event crossing
  output logic irq_req,
  input  logic irq_ack,
  output logic [NUM_EVENTS-1:0] irq_data,

  // core events
  input  logic event_accept,
  input  logic event_reencode,
  input  logic event_still_over,
  input  logic event_big_row,
  input  logic event_order_error,
  input  logic [FULL_W-1:0] fullness,

  // slice switching
  input  logic [NUM_ENGINES-1:0] slice_switch,

  // settings to the core
  output logic have_settings,
  output settings_t active,
  output settings_t pending,
  output logic pending_valid,
  output logic [NUM_ENGINES-1:0] switched,
  output logic first_set,
  output logic [NUM_ENGINES-1:0] first_qp_mask,
  output logic geometry_clear,
  output logic pending_new_geometry,
  output logic [6:0] active_target_log,
  output logic [6:0] pending_target_log,
  output logic [FULL_W-1:0] mark_half,
  output logic [FULL_W-1:0] mark_three_quarters,
  output logic [FULL_W-1:0] pending_mark_half,
  output logic [FULL_W-1:0] pending_mark_three_quarters
);

  // SYNCHRONIZERS
  logic req_sync;
  logic snap_req_sync;

  sbec_sync #(.WIDTH(1)) u_sync_set_req (
    .clk(clk),
    .rst(rst),
    .async_in(set_req),
    .sync_out(req_sync)
  );

  // The APB side's handshake state means nothing until its own reset has applied, which
  // can come well after the core leaves reset; requests count only while presetn is high.
  // The same reset, seen in this domain, clears the core side of the event crossing.
  logic apb_reset;
  logic apb_alive;

  sbec_rst_sync u_sync_apb_reset (
    .clk(clk),
    .reset_n(apb_reset_n),
    .reset(apb_reset)
  );

  assign apb_alive = !apb_reset;

  sbec_sync #(.WIDTH(1)) u_sync_snap_req (
    .clk(clk),
    .rst(apb_reset),
    .async_in(snap_req),
    .sync_out(snap_req_sync)
  );

  logic irq_ack_sync;

  sbec_sync #(.WIDTH(1)) u_sync_irq_ack (
    .clk(clk),
    .rst(apb_reset),
    .async_in(irq_ack),
    .sync_out(irq_ack_sync)
  );

  // SETTINGS CAPTURE
  settings_t active_raw;
  settings_t pending_raw;
  settings_t committed_clip;
  logic capture;
  logic [NUM_ENGINES-1:0] switch_record;
  logic all_switched;
  logic [NUM_ENGINES-1:0] inactive_now;
  logic [NUM_ENGINES-1:0] inactive_next;

  assign active = settings_clip(active_raw);
  assign pending = settings_clip(pending_raw);
  assign committed_clip = settings_clip(committed);
  assign capture = req_sync && apb_alive && !set_ack && !pending_valid;

  // The controller decides each slice's switch at the row's judgement and reports it from its
  // judge register a cycle later. Every unit takes the switch from that report, so the
  // controller's next judgement and the slice views see it in the same cycle as the record here.
  assign switched = switch_record | (pending_valid ? slice_switch : '0);
  assign all_switched = pending_valid && (&switched);

  always_comb begin
    for (int s = 0; s < NUM_ENGINES; s++) begin
      inactive_now[s] = 3'(s) >= active.slices;
      inactive_next[s] = 3'(s) >= pending.slices;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_raw <= SETTINGS_RESET;
      pending_raw <= SETTINGS_RESET;
      pending_valid <= 1'b0;
      switch_record <= '0;
      have_settings <= 1'b0;
      set_ack <= 1'b0;
      set_need <= 1'b1;
      first_set <= 1'b0;
      first_qp_mask <= '0;
      geometry_clear <= 1'b0;
    end else begin
      first_set <= 1'b0;
      first_qp_mask <= '0;
      geometry_clear <= 1'b0;
      if (!req_sync) begin
        set_ack <= 1'b0;
      end
      if (capture) begin
        set_ack <= 1'b1;
        set_need <= 1'b0;
        if (!have_settings) begin
          active_raw <= committed;
          have_settings <= 1'b1;
          first_set <= 1'b1;
          for (int s = 0; s < NUM_ENGINES; s++) begin
            first_qp_mask[s] <= 3'(s) < committed_clip.slices;
          end
        end else begin
          pending_raw <= committed;
          pending_valid <= 1'b1;
          switch_record <= inactive_now;
          geometry_clear <= committed_clip.slices != active.slices
                         || committed_clip.rows != active.rows
                         || committed_clip.beats != active.beats;
        end
      end else if (all_switched) begin
        active_raw <= pending_raw;
        pending_valid <= 1'b0;
        switch_record <= '0;
        first_qp_mask <= inactive_now & ~inactive_next;
      end else if (pending_valid) begin
        switch_record <= switched;
      end
    end
  end

  assign pending_new_geometry = pending.slices != active.slices
                             || pending.rows != active.rows
                             || pending.beats != active.beats;

  // DERIVED FIGURES
  // Kept in step with the sets they come from, so no user sees a stale value after a switch.
  always_ff @(posedge clk) begin
    if (rst) begin
      active_target_log <= log_sixths(SETTINGS_RESET.row_target);
      pending_target_log <= log_sixths(SETTINGS_RESET.row_target);
      mark_half <= SETTINGS_RESET.mark >> 1;
      mark_three_quarters <= (SETTINGS_RESET.mark >> 1) + (SETTINGS_RESET.mark >> 2);
      pending_mark_half <= SETTINGS_RESET.mark >> 1;
      pending_mark_three_quarters <= (SETTINGS_RESET.mark >> 1) + (SETTINGS_RESET.mark >> 2);
    end else if (capture && !have_settings) begin
      active_target_log <= log_sixths(committed_clip.row_target);
      mark_half <= committed.mark >> 1;
      mark_three_quarters <= (committed.mark >> 1) + (committed.mark >> 2);
    end else if (capture) begin
      pending_target_log <= log_sixths(committed_clip.row_target);
      pending_mark_half <= committed.mark >> 1;
      pending_mark_three_quarters <= (committed.mark >> 1) + (committed.mark >> 2);
    end else if (all_switched) begin
      active_target_log <= pending_target_log;
      mark_half <= pending_mark_half;
      mark_three_quarters <= pending_mark_three_quarters;
    end
  end

  // STATUS COUNTERS
  logic [15:0] count_rows;
  logic [15:0] count_reencodes;
  logic [15:0] count_still_over;
  logic [15:0] count_big_rows;
  logic [15:0] count_errors;
  logic [15:0] next_rows;
  logic [15:0] next_reencodes;
  logic [15:0] next_still_over;
  logic [15:0] next_big_rows;
  logic [15:0] next_errors;
  logic [NUM_EVENTS-1:0] event_bits;
  logic snap_capture;

  assign next_rows = count_rows + 16'(event_accept);
  assign next_reencodes = count_reencodes + 16'(event_reencode);
  assign next_still_over = count_still_over + 16'(event_still_over);
  assign next_big_rows = count_big_rows + 16'(event_big_row);
  assign next_errors = count_errors + 16'(event_order_error);
  assign event_bits = {event_big_row, event_still_over, event_reencode, event_order_error};
  assign snap_capture = snap_req_sync && apb_alive && !snap_ack && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_rows <= '0;
      count_reencodes <= '0;
      count_still_over <= '0;
      count_big_rows <= '0;
      count_errors <= '0;
    end else begin
      count_rows <= next_rows;
      count_reencodes <= next_reencodes;
      count_still_over <= next_still_over;
      count_big_rows <= next_big_rows;
      count_errors <= next_errors;
    end
  end

  // As the event handshake, the snapshot handshake belongs to the APB reset: a core reset would
  // otherwise change the word while the APB side may still be taking it on a stale acknowledge.
  always_ff @(posedge clk) begin
    if (apb_reset) begin
      snap_ack <= 1'b0;
    end else if (snap_capture) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  // No reset: a capture takes this cycle's counts, and the APB side reads the word only behind the acknowledge.
  always_ff @(posedge clk) begin
    if (snap_capture) begin
      snap_data <= {next_rows, next_reencodes, next_still_over, next_big_rows, next_errors, fullness};
    end
  end

  // EVENT CROSSING
  // Events wait in core_flags until the APB side is idle, then go over as one set, held in irq_data
  // from the request until the next one. An event in the cycle of a send stays for the next set.
  logic [NUM_EVENTS-1:0] core_flags;
  logic irq_send;

  assign irq_send = apb_alive && !irq_req && !irq_ack_sync && (|core_flags);

  always_ff @(posedge clk) begin
    if (rst) begin
      core_flags <= '0;
    end else begin
      core_flags <= (irq_send ? '0 : core_flags) | event_bits;
    end
  end

  // The handshake belongs to the APB reset. A core reset leaves an open request to finish, so the
  // core never sends again before the APB side has taken or dropped the last set.
  always_ff @(posedge clk) begin
    if (apb_reset) begin
      irq_req <= 1'b0;
    end else if (irq_send && !rst) begin
      irq_req <= 1'b1;
    end else if (irq_ack_sync) begin
      irq_req <= 1'b0;
    end
  end

  // No reset: the word changes only when the core sends, and the APB side reads it only on a request.
  always_ff @(posedge clk) begin
    if (irq_send && !rst) begin
      irq_data <= core_flags;
    end
  end

`ifndef SYNTHESIS
  // COMMITTED SET
  // The check starts after the first rst, because until then the registers can hold any value.
  // rst counts once it has held over two edges, as in the engines, and both records start from
  // their initializers, which a random start state leaves at 0.
  logic reset_before = 1'b0;    // rst at the edge before
  logic reset_seen = 1'b0;      // rst has applied

  always_ff @(posedge clk) begin
    reset_before <= rst;
    if (rst && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // The set is captured only after it has held over the two clk edges before, the first of
  // which already saw the request through the synchronizer.
  a_committed_stable: assert property (@(posedge clk) disable iff (rst || !reset_seen)
    capture |-> !$isunknown(committed) && $stable(committed) && $stable($past(committed)));
`endif

endmodule
