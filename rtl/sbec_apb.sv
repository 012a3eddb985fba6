// APB register bank with the APB side of the settings and status crossings.
module sbec_apb
  import sbec_pkg::*;
(
  input  logic pclk,
  input  logic prst,

  // APB
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,

  // settings crossing
  output settings_t committed,
  output logic set_req,
  input  logic set_ack,
  input  logic set_need,

  // status crossing
  output logic snap_req,
  input  logic snap_ack,
  input  logic [SNAP_W-1:0] snap_data,

  // event crossing
  input  logic irq_req,
  output logic irq_ack,
  input  logic [NUM_EVENTS-1:0] irq_data
);

  // ADDRESSES
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_SLICES = 10'h008;
  localparam logic [9:0] ADDR_ROWS = 10'h009;
  localparam logic [9:0] ADDR_BEATS = 10'h00A;
  localparam logic [9:0] ADDR_ROW_TIME = 10'h00B;
  localparam logic [9:0] ADDR_DRAIN = 10'h00C;
  localparam logic [9:0] ADDR_MARK = 10'h00D;
  localparam logic [9:0] ADDR_ROW_TARGET = 10'h00E;
  localparam logic [9:0] ADDR_QP_LIMITS = 10'h00F;
  localparam logic [9:0] ADDR_SLICE_QP = 10'h010;
  localparam logic [9:0] ADDR_SNAP_ROWS = 10'h040;
  localparam logic [9:0] ADDR_SNAP_REENCODES = 10'h041;
  localparam logic [9:0] ADDR_SNAP_STILL_OVER = 10'h042;
  localparam logic [9:0] ADDR_SNAP_BIG_ROWS = 10'h043;
  localparam logic [9:0] ADDR_SNAP_ERR_COUNT = 10'h044;
  localparam logic [9:0] ADDR_SNAP_FULLNESS = 10'h045;

  localparam logic [23:0] ID_UPPER = 24'h5BEC00 | (24'(NUM_ENGINES));

  // REVISION
  logic [7:0] revision;

  sbec_revision #(.VALUE(REVISION)) u_revision (
    .revision(revision)
  );

  // SYNCHRONIZERS
  logic ack_sync;
  logic need_sync;
  logic snap_ack_sync;
  logic irq_req_sync;

  sbec_sync #(.WIDTH(1)) u_sync_set_ack (
    .clk(pclk),
    .rst(prst),
    .async_in(set_ack),
    .sync_out(ack_sync)
  );

  sbec_sync #(.WIDTH(1)) u_sync_set_need (
    .clk(pclk),
    .rst(prst),
    .async_in(set_need),
    .sync_out(need_sync)
  );

  sbec_sync #(.WIDTH(1)) u_sync_snap_ack (
    .clk(pclk),
    .rst(prst),
    .async_in(snap_ack),
    .sync_out(snap_ack_sync)
  );

  sbec_sync #(.WIDTH(1)) u_sync_irq_req (
    .clk(pclk),
    .rst(prst),
    .async_in(irq_req),
    .sync_out(irq_req_sync)
  );

  // ACCESS DECODE
  logic [9:0] word_addr;
  logic setup_phase;
  logic write_access;
  logic ctrl_write;
  logic busy;
  logic snap_busy;
  logic commit_refused;

  assign word_addr = apb_paddr[11:2];
  // the response is prepared in the setup phase, and again while an access waits out the reset
  assign setup_phase = apb_psel && (!apb_penable || !apb_pready);
  assign write_access = apb_psel && apb_penable && apb_pwrite && apb_pready;
  assign ctrl_write = write_access && word_addr == ADDR_CTRL;
  assign busy = set_req || ack_sync;
  assign snap_busy = snap_req || snap_ack_sync;
  assign commit_refused = apb_pwrite && word_addr == ADDR_CTRL && apb_pwdata[0] && busy;

  // STAGING SET
  settings_t staging;

  always_ff @(posedge pclk) begin
    if (prst) begin
      staging <= SETTINGS_RESET;
    end else if (write_access) begin
      case (word_addr)
        ADDR_SLICES: staging.slices <= apb_pwdata[2:0];
        ADDR_ROWS: staging.rows <= apb_pwdata[8:0];
        ADDR_BEATS: staging.beats <= apb_pwdata[14:0];
        ADDR_ROW_TIME: staging.row_time <= apb_pwdata[23:0];
        ADDR_DRAIN: staging.drain <= apb_pwdata[23:0];
        ADDR_MARK: staging.mark <= apb_pwdata[23:0];
        ADDR_ROW_TARGET: staging.row_target <= apb_pwdata[15:0];
        ADDR_QP_LIMITS: begin
          staging.qp_min <= apb_pwdata[5:0];
          staging.qp_max <= apb_pwdata[13:8];
        end
        ADDR_SLICE_QP: staging.slice_qp <= {apb_pwdata[29:24], apb_pwdata[21:16], apb_pwdata[13:8], apb_pwdata[5:0]};
        default: ;
      endcase
    end
  end

  // SETTINGS TRANSFER
  // The refusal is decided in the setup phase and kept. Automatic transfers wait while a commit
  // write is on the bus, so busy cannot rise between its setup and access phases.
  logic refused_q;
  logic commit_now;
  logic commit_on_bus;
  logic force_transfer;
  logic start_transfer;

  // The core's need is acted on after it has stood for three cycles, so a presetn that starts
  // together with rst_n resets the bank before a transfer of the old copy can begin.
  logic [1:0] need_age;
  logic need_held;

  assign need_held = need_age == 2'd3;

  always_ff @(posedge pclk) begin
    if (prst || !need_sync) begin
      need_age <= '0;
    end else if (!need_held) begin
      need_age <= need_age + 2'd1;
    end
  end

  assign commit_now = ctrl_write && apb_pwdata[0] && !refused_q;
  assign commit_on_bus = apb_psel && apb_pwrite && word_addr == ADDR_CTRL && apb_pwdata[0];
  assign start_transfer = !busy && (commit_now || (!commit_on_bus && (force_transfer || need_held)));

  always_ff @(posedge pclk) begin
    if (prst) begin
      committed <= SETTINGS_RESET;
      set_req <= 1'b0;
      force_transfer <= 1'b1;
    end else begin
      if (commit_now) begin
        committed <= staging;
      end
      if (start_transfer) begin
        set_req <= 1'b1;
        force_transfer <= 1'b0;
      end else if (set_req && ack_sync) begin
        set_req <= 1'b0;
      end
    end
  end

  // SNAPSHOT
  logic [15:0] snap_rows;
  logic [15:0] snap_reencodes;
  logic [15:0] snap_still_over;
  logic [15:0] snap_big_rows;
  logic [15:0] snap_err_count;
  logic [FULL_W-1:0] snap_fullness;
  logic snap_arrived;

  assign snap_arrived = snap_req && snap_ack_sync;

  always_ff @(posedge pclk) begin
    if (prst) begin
      snap_req <= 1'b0;
    end else if (ctrl_write && apb_pwdata[1] && !refused_q && !snap_busy) begin
      snap_req <= 1'b1;
    end else if (snap_arrived) begin
      snap_req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      snap_rows <= '0;
      snap_reencodes <= '0;
      snap_still_over <= '0;
      snap_big_rows <= '0;
      snap_err_count <= '0;
      snap_fullness <= '0;
    end else if (snap_arrived) begin
      {snap_rows, snap_reencodes, snap_still_over, snap_big_rows, snap_err_count, snap_fullness} <= snap_data;
    end
  end

  // INTERRUPT
  logic [NUM_EVENTS-1:0] irq_copy;
  logic [NUM_EVENTS-1:0] irq_enable;
  logic [NUM_EVENTS-1:0] irq_status;
  logic [NUM_EVENTS-1:0] irq_clear;
  logic irq_arrived;

  // Events arrive as sets from the core's four-phase handshake. An event that arrives in the
  // cycle of a write of 1 to its bit is kept, so the write clears only what was already shown.
  assign irq_arrived = irq_req_sync && !irq_ack;
  assign irq_status = irq_copy;
  assign irq_clear = (write_access && word_addr == ADDR_IRQ_STATUS) ? apb_pwdata[NUM_EVENTS-1:0] : '0;

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_copy <= '0;
      irq_enable <= '0;
      irq_ack <= 1'b0;
      apb_irq <= 1'b0;
    end else begin
      irq_copy <= (irq_copy & ~irq_clear) | (irq_arrived ? irq_data : '0);
      irq_ack <= irq_req_sync;
      if (write_access && word_addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= apb_pwdata[NUM_EVENTS-1:0];
      end
      apb_irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_addr)
      ADDR_ID: read_value = {ID_UPPER, revision};
      ADDR_STATUS: read_value = {30'd0, snap_busy, busy};
      ADDR_IRQ_STATUS: read_value = 32'(irq_status);
      ADDR_IRQ_ENABLE: read_value = 32'(irq_enable);
      ADDR_SLICES: read_value = 32'(staging.slices);
      ADDR_ROWS: read_value = 32'(staging.rows);
      ADDR_BEATS: read_value = 32'(staging.beats);
      ADDR_ROW_TIME: read_value = 32'(staging.row_time);
      ADDR_DRAIN: read_value = 32'(staging.drain);
      ADDR_MARK: read_value = 32'(staging.mark);
      ADDR_ROW_TARGET: read_value = 32'(staging.row_target);
      ADDR_QP_LIMITS: read_value = {18'd0, staging.qp_max, 2'd0, staging.qp_min};
      ADDR_SLICE_QP: read_value = {2'd0, staging.slice_qp[23:18], 2'd0, staging.slice_qp[17:12], 2'd0, staging.slice_qp[11:6], 2'd0, staging.slice_qp[5:0]};
      ADDR_SNAP_ROWS: read_value = 32'(snap_rows);
      ADDR_SNAP_REENCODES: read_value = 32'(snap_reencodes);
      ADDR_SNAP_STILL_OVER: read_value = 32'(snap_still_over);
      ADDR_SNAP_BIG_ROWS: read_value = 32'(snap_big_rows);
      ADDR_SNAP_ERR_COUNT: read_value = 32'(snap_err_count);
      ADDR_SNAP_FULLNESS: read_value = 32'(snap_fullness);
      default: read_value = '0;
    endcase
  end

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      refused_q <= 1'b0;
    end else begin
      apb_pready <= 1'b1;
      if (setup_phase) begin
        apb_pslverr <= commit_refused;
        refused_q <= commit_refused;
        apb_prdata <= apb_pwrite ? '0 : read_value;
      end else if (!apb_psel) begin
        apb_pslverr <= 1'b0;
        refused_q <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // WORDS FROM THE CORE
  // The checks start after the first APB reset, because until then the registers can hold any
  // value. prst counts once it has held over two edges, as rst does in the engines, and both
  // records start from their initializers, which a random start state leaves at 0.
  logic reset_before = 1'b0;    // prst at the edge before
  logic reset_seen = 1'b0;      // prst has applied

  always_ff @(posedge pclk) begin
    reset_before <= prst;
    if (prst && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // Each word is taken only after it has held over the two pclk edges before, the first of
  // which already saw the core's acknowledge or request through the synchronizer.
  a_snap_data_stable: assert property (@(posedge pclk) disable iff (prst || !reset_seen)
    snap_arrived |-> !$isunknown(snap_data) && $stable(snap_data) && $stable($past(snap_data)));

  a_irq_data_stable: assert property (@(posedge pclk) disable iff (prst || !reset_seen)
    irq_arrived |-> !$isunknown(irq_data) && $stable(irq_data) && $stable($past(irq_data)));
`endif

endmodule
