// Storksbill-EC: rate controller and slice entropy coder of one encoder core.
module sbec
  import sbec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic lv_valid,
  output logic lv_ready,
  input  logic [127:0] lv_data,
  output logic qp_valid,
  input  logic qp_ready,
  output logic [7:0] qp_value,
  output logic [1:0] qp_slice,
  output logic rq_valid,
  input  logic rq_ready,
  output logic [63:0] rq_data,
  output logic rq_last,
  output logic [1:0] rq_slice,
  output logic bs_tvalid,
  input  logic bs_tready,
  output logic [63:0] bs_tdata,
  output logic [7:0] bs_tkeep,
  output logic bs_tlast,
  output logic [1:0] bs_tid,
  output logic [1:0] bs_tuser,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int N = NUM_ENGINES;

  // RESETS
  logic rst;
  logic prst;

  sbec_rst_sync u_rst_core (
    .clk(clk),
    .reset_n(rst_n),
    .reset(rst)
  );

  sbec_rst_sync u_rst_apb (
    .clk(pclk),
    .reset_n(presetn),
    .reset(prst)
  );

  // PORTS IN RESET
  // The synchronized reset clears the handshake registers only at the edge where it applies,
  // so each port is also gated with it and refuses a transfer at that edge. The gate takes the
  // synchronizer's flop, never the reset pin, so no path runs from a reset pin to a port.
  logic lv_ready_q;
  logic qp_valid_q;
  logic rq_valid_q;
  logic bs_tvalid_q;
  logic apb_pready_q;

  assign lv_ready = lv_ready_q && !rst;
  assign qp_valid = qp_valid_q && !rst;
  assign rq_valid = rq_valid_q && !rst;
  assign bs_tvalid = bs_tvalid_q && !rst;
  assign apb_pready = apb_pready_q && !prst;

  // SCAN
  // chains are stitched after placement
  assign scan_out = '0;

  // APB BANK
  settings_t committed;
  logic set_req;
  logic set_ack;
  logic set_need;
  logic snap_req;
  logic snap_ack;
  logic [SNAP_W-1:0] snap_data;
  logic irq_req;
  logic irq_ack;
  logic [NUM_EVENTS-1:0] irq_data;

  sbec_apb u_apb (
    .pclk(pclk),
    .prst(prst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready_q),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .committed(committed),
    .set_req(set_req),
    .set_ack(set_ack),
    .set_need(set_need),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_data(snap_data),
    .irq_req(irq_req),
    .irq_ack(irq_ack),
    .irq_data(irq_data)
  );

  // SETTINGS AND STATUS
  logic have_settings;
  settings_t active;
  settings_t pending;
  logic pending_valid;
  logic [N-1:0] switched;
  logic first_set;
  logic [N-1:0] first_qp_mask;
  logic geometry_clear;
  logic pending_new_geometry;
  logic [6:0] active_target_log;
  logic [6:0] pending_target_log;
  logic [FULL_W-1:0] mark_half;
  logic [FULL_W-1:0] mark_three_quarters;
  logic [FULL_W-1:0] pending_mark_half;
  logic [FULL_W-1:0] pending_mark_three_quarters;
  logic [N-1:0] slice_switch;
  logic event_accept;
  logic event_reencode;
  logic event_still_over;
  logic event_big_row;
  logic event_order_error;
  logic [FULL_W-1:0] fullness;

  sbec_cfg u_cfg (
    .clk(clk),
    .rst(rst),
    .apb_reset_n(presetn),
    .set_req(set_req),
    .committed(committed),
    .set_ack(set_ack),
    .set_need(set_need),
    .snap_req(snap_req),
    .snap_ack(snap_ack),
    .snap_data(snap_data),
    .irq_req(irq_req),
    .irq_ack(irq_ack),
    .irq_data(irq_data),
    .event_accept(event_accept),
    .event_reencode(event_reencode),
    .event_still_over(event_still_over),
    .event_big_row(event_big_row),
    .event_order_error(event_order_error),
    .fullness(fullness),
    .slice_switch(slice_switch),
    .have_settings(have_settings),
    .active(active),
    .pending(pending),
    .pending_valid(pending_valid),
    .switched(switched),
    .first_set(first_set),
    .first_qp_mask(first_qp_mask),
    .geometry_clear(geometry_clear),
    .pending_new_geometry(pending_new_geometry),
    .active_target_log(active_target_log),
    .pending_target_log(pending_target_log),
    .mark_half(mark_half),
    .mark_three_quarters(mark_three_quarters),
    .pending_mark_half(pending_mark_half),
    .pending_mark_three_quarters(pending_mark_three_quarters)
  );

  // slice views of the settings
  logic [N-1:0][14:0] slice_beats;
  logic [N-1:0][5:0] slice_qp;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      if (pending_valid && switched[e]) begin
        slice_beats[e] = pending.beats;
        slice_qp[e] = pending.slice_qp[6*e +: 6];
      end else begin
        slice_beats[e] = active.beats;
        slice_qp[e] = active.slice_qp[6*e +: 6];
      end
    end
  end

  // ENGINE SIGNALS
  logic [N:0] cmd_valid;
  logic [N:0][1:0] cmd_engine;
  logic [N:0][1:0] cmd_op;
  logic [N:0] cmd_src;
  logic [N:0][STORE_AW-1:0] cmd_addr;
  logic [N:0][127:0] cmd_data;
  logic [N:0] rd_valid;
  logic [N:0][127:0] rd_data;
  logic [N-1:0][8:0] free_ptr;
  logic [N-1:0] end_valid;
  logic [N-1:0][BYTES_W-1:0] end_bytes;
  logic [N-1:0] end_first;
  logic [N-1:0] end_second;
  logic [N-1:0] end_fits;
  logic [N-1:0][7:0] end_addr;
  logic [N-1:0][8:0] end_words;
  logic [N-1:0][14:0] end_beats;
  logic [N-1:0] verdict_valid;
  logic [N-1:0] verdict_reencode;
  logic [N-1:0] rq_done;
  logic [N-1:0] fifo_valid;
  logic [N-1:0][63:0] fifo_data;
  logic [N-1:0][7:0] fifo_keep;
  logic [N-1:0] fifo_last;
  logic [N-1:0][1:0] fifo_user;
  logic [N-1:0] fifo_pop;
  logic [N-1:0] last_bin;

  // INTAKE
  logic in_cmd_valid;
  logic [1:0] in_cmd_engine;
  logic [1:0] in_cmd_op;
  logic [STORE_AW-1:0] in_cmd_addr;
  logic [127:0] in_cmd_data;
  logic in_cmd_grant;
  logic [N-1:0] accept;

  assign accept = verdict_valid & ~verdict_reencode;

  sbec_intake u_intake (
    .clk(clk),
    .rst(rst),
    .lv_valid(lv_valid),
    .lv_ready(lv_ready_q),
    .lv_data(lv_data),
    .have_settings(have_settings),
    .slices(active.slices),
    .slice_beats(slice_beats),
    .accept(accept),
    .free_ptr(free_ptr),
    .cmd_valid(in_cmd_valid),
    .cmd_engine(in_cmd_engine),
    .cmd_op(in_cmd_op),
    .cmd_addr(in_cmd_addr),
    .cmd_data(in_cmd_data),
    .cmd_grant(in_cmd_grant),
    .order_error(event_order_error)
  );

  // REQUANTIZER
  logic rq_cmd_valid;
  logic [1:0] rq_cmd_engine;
  logic [1:0] rq_cmd_op;
  logic [STORE_AW-1:0] rq_cmd_addr;
  logic [127:0] rq_cmd_data;
  logic rq_cmd_grant;

  sbec_rq u_rq (
    .clk(clk),
    .rst(rst),
    .end_valid(end_valid),
    .end_addr(end_addr),
    .end_words(end_words),
    .end_beats(end_beats),
    .verdict_valid(verdict_valid),
    .verdict_reencode(verdict_reencode),
    .cmd_valid(rq_cmd_valid),
    .cmd_engine(rq_cmd_engine),
    .cmd_op(rq_cmd_op),
    .cmd_addr(rq_cmd_addr),
    .cmd_data(rq_cmd_data),
    .cmd_grant(rq_cmd_grant),
    .read_valid(rd_valid[0]),
    .read_data(rd_data[0]),
    .rq_valid(rq_valid_q),
    .rq_ready(rq_ready),
    .rq_data(rq_data),
    .rq_last(rq_last),
    .rq_slice(rq_slice),
    .rq_done(rq_done)
  );

  // STORE BUS, WEST END
  sbec_west u_west (
    .clk(clk),
    .rst(rst),
    .rq_cmd_valid(rq_cmd_valid),
    .rq_cmd_engine(rq_cmd_engine),
    .rq_cmd_op(rq_cmd_op),
    .rq_cmd_addr(rq_cmd_addr),
    .rq_cmd_data(rq_cmd_data),
    .rq_cmd_grant(rq_cmd_grant),
    .in_cmd_valid(in_cmd_valid),
    .in_cmd_engine(in_cmd_engine),
    .in_cmd_op(in_cmd_op),
    .in_cmd_addr(in_cmd_addr),
    .in_cmd_data(in_cmd_data),
    .in_cmd_grant(in_cmd_grant),
    .cmd_valid(cmd_valid[0]),
    .cmd_engine(cmd_engine[0]),
    .cmd_op(cmd_op[0]),
    .cmd_src(cmd_src[0]),
    .cmd_addr(cmd_addr[0]),
    .cmd_data(cmd_data[0])
  );

  // RATE CONTROLLER
  sbec_rc u_rc (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .end_valid(end_valid),
    .end_bytes(end_bytes),
    .end_first(end_first),
    .end_second(end_second),
    .end_fits(end_fits),
    .active(active),
    .pending(pending),
    .pending_valid(pending_valid),
    .switched(switched),
    .first_set(first_set),
    .first_qp_mask(first_qp_mask),
    .geometry_clear(geometry_clear),
    .pending_new_geometry(pending_new_geometry),
    .active_target_log(active_target_log),
    .pending_target_log(pending_target_log),
    .mark_half(mark_half),
    .mark_three_quarters(mark_three_quarters),
    .pending_mark_half(pending_mark_half),
    .pending_mark_three_quarters(pending_mark_three_quarters),
    .verdict_valid(verdict_valid),
    .verdict_reencode(verdict_reencode),
    .slice_switch(slice_switch),
    .event_accept(event_accept),
    .event_reencode(event_reencode),
    .event_still_over(event_still_over),
    .event_big_row(event_big_row),
    .fullness(fullness),
    .qp_valid(qp_valid_q),
    .qp_ready(qp_ready),
    .qp_value(qp_value),
    .qp_slice(qp_slice)
  );

  // SLICE ENGINES
  // the last column's read input is tied off
  assign rd_valid[N] = 1'b0;
  assign rd_data[N] = '0;

  for (genvar i = 0; i < N; i++) begin : g_eng
    sbec_engine #(.ENGINE(i)) u_eng (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .cmd_in_valid(cmd_valid[i]),
      .cmd_in_engine(cmd_engine[i]),
      .cmd_in_op(cmd_op[i]),
      .cmd_in_src(cmd_src[i]),
      .cmd_in_addr(cmd_addr[i]),
      .cmd_in_data(cmd_data[i]),
      .cmd_out_valid(cmd_valid[i + 1]),
      .cmd_out_engine(cmd_engine[i + 1]),
      .cmd_out_op(cmd_op[i + 1]),
      .cmd_out_src(cmd_src[i + 1]),
      .cmd_out_addr(cmd_addr[i + 1]),
      .cmd_out_data(cmd_data[i + 1]),
      .rd_in_valid(rd_valid[i + 1]),
      .rd_in_data(rd_data[i + 1]),
      .rd_out_valid(rd_valid[i]),
      .rd_out_data(rd_data[i]),
      .free_ptr(free_ptr[i]),
      .end_valid(end_valid[i]),
      .end_bytes(end_bytes[i]),
      .end_first(end_first[i]),
      .end_second(end_second[i]),
      .end_fits(end_fits[i]),
      .end_addr(end_addr[i]),
      .end_words(end_words[i]),
      .end_beats(end_beats[i]),
      .verdict_valid(verdict_valid[i]),
      .verdict_reencode(verdict_reencode[i]),
      .rq_done(rq_done[i]),
      .slice_qp(slice_qp[i]),
      .fifo_valid(fifo_valid[i]),
      .fifo_data(fifo_data[i]),
      .fifo_keep(fifo_keep[i]),
      .fifo_last(fifo_last[i]),
      .fifo_user(fifo_user[i]),
      .fifo_pop(fifo_pop[i]),
      .last_bin(last_bin[i])
    );

    // quantizer within 8 cycles of an accepted row's last bin while qp_ready is high
    // A core reset in the window discards the row's quantizer, so such a window is not checked.
    property p_qp_latency;
      @(posedge clk) disable iff (rst)
      $past(last_bin[i], 8) && !($past(rst, 1) || $past(rst, 2) || $past(rst, 3) || $past(rst, 4)
                                 || $past(rst, 5) || $past(rst, 6) || $past(rst, 7) || $past(rst, 8)) |->
        ((qp_valid && qp_slice == 2'(i)) || !qp_ready || (verdict_valid[i] && verdict_reencode[i]))
        || $past(((qp_valid && qp_slice == 2'(i)) || !qp_ready || (verdict_valid[i] && verdict_reencode[i])), 1)
        || $past(((qp_valid && qp_slice == 2'(i)) || !qp_ready || (verdict_valid[i] && verdict_reencode[i])), 2)
        || $past(((qp_valid && qp_slice == 2'(i)) || !qp_ready || (verdict_valid[i] && verdict_reencode[i])), 3)
        || $past(((qp_valid && qp_slice == 2'(i)) || !qp_ready || (verdict_valid[i] && verdict_reencode[i])), 4)
        || $past(((qp_valid && qp_slice == 2'(i)) || !qp_ready || (verdict_valid[i] && verdict_reencode[i])), 5)
        || $past(((qp_valid && qp_slice == 2'(i)) || !qp_ready || (verdict_valid[i] && verdict_reencode[i])), 6)
        || $past(((qp_valid && qp_slice == 2'(i)) || !qp_ready || (verdict_valid[i] && verdict_reencode[i])), 7);
    endproperty

    a_qp_latency: assert property (p_qp_latency);
  end

  // MERGE
  sbec_merge u_merge (
    .clk(clk),
    .rst(rst),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_keep(fifo_keep),
    .fifo_last(fifo_last),
    .fifo_user(fifo_user),
    .fifo_pop(fifo_pop),
    .bs_tvalid(bs_tvalid_q),
    .bs_tready(bs_tready),
    .bs_tdata(bs_tdata),
    .bs_tkeep(bs_tkeep),
    .bs_tlast(bs_tlast),
    .bs_tid(bs_tid),
    .bs_tuser(bs_tuser)
  );

endmodule
