`timescale 1ns/1ps
// Self-checking top-level testbench of the Storksbill-EC block.
module sbec_tb;
  import sbec_tb_pkg::*;

  // RUN SELECTION
  string test_name;
  string case_path;
  int unsigned seed;
  real period_ns;
  real pclk_ns;
  longint clk_ps;
  longint pclk_ps;
  int clk_phases;                       // clk edges in a pclk cycle
  real ratio_off;                       // from the nearest whole ratio
  bit drift;
  int errors;
  bit backpressure;
  bit oldest_first;
  int gap_pct;
  bit trace;
  bit scan_stitched;
  bit scan_tied;
  int rq_hold;                          // cycles of rq_ready low from a re-encoded row's first rq_valid
  int rq_hold_last;                     // and before its last rq_ beat
  bit irq_log = 1'b0;
  bit own_rows = 1'b0;                  // a directed run that makes its own rows and reads no case

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_path))
      case_path = {"tests/cases/", test_name, ".txt"};
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    if (!$value$plusargs("pclk_ns=%f", pclk_ns))
      pclk_ns = 10.0;
    // Both periods as simulated, in ps. A whole ratio keeps the phase of the two clocks fixed.
    clk_ps = 2 * longint'(period_ns * 500.0);
    pclk_ps = 2 * longint'(pclk_ns * 500.0);
    clk_phases = int'(real'(pclk_ps) / real'(clk_ps));
    drift = pclk_ps % clk_ps != 0;
    trace = $test$plusargs("trace");
    scan_stitched = $test$plusargs("scan_stitched");
`ifdef SCAN_TIED
    scan_tied = !scan_stitched;
`else
    scan_tied = $test$plusargs("scan_tied") && !scan_stitched;
`endif
    // a case file may set rq_hold too
    void'($value$plusargs("rq_hold=%d", rq_hold));
    if (!$value$plusargs("rq_hold_last=%d", rq_hold_last))
      rq_hold_last = 0;
    void'($urandom(seed));
  end

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;
  longint pcycle = 0;

  initial begin
    #0.01;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock starts at an odd offset, asynchronous to clk. With +pclk_ns away from a whole
  // number of clk periods the phase of the two clocks drifts through the run.
  initial begin
    #3.7;
    forever #(pclk_ns / 2.0) pclk = ~pclk;
  end

  logic clk_skew;
  logic pclk_skew;
  always @(clk)
    clk_skew <= #(period_ns / 4.0) clk;
  always @(pclk)
    pclk_skew <= #2.5 pclk;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  // DUT
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic lv_valid = 1'b0;
  logic lv_ready;
  logic [127:0] lv_data = '0;
  logic qp_valid;
  logic qp_ready = 1'b1;
  logic [7:0] qp_value;
  logic [1:0] qp_slice;
  logic rq_valid;
  logic rq_ready = 1'b1;
  logic [63:0] rq_data;
  logic rq_last;
  logic [1:0] rq_slice;
  logic bs_tvalid;
  logic bs_tready = 1'b1;
  logic [63:0] bs_tdata;
  logic [7:0] bs_tkeep;
  logic bs_tlast;
  logic [1:0] bs_tid;
  logic [1:0] bs_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // PIN DRIVE
  // Inputs reach the block a quarter period after the edge that the bench drives them
  // on, so no simulator orders the bench's updates before the block's own registers.
  logic rst_n_pin;
  logic presetn_pin;
  logic lv_valid_pin;
  logic [127:0] lv_data_pin;
  logic qp_ready_pin;
  logic rq_ready_pin;
  logic bs_tready_pin;
  logic apb_psel_pin;
  logic apb_penable_pin;
  logic apb_pwrite_pin;
  logic [11:0] apb_paddr_pin;
  logic [31:0] apb_pwdata_pin;
  logic scan_en_pin;
  logic [15:0] scan_in_pin;
  always @(clk_skew) begin
    rst_n_pin = rst_n;
    lv_valid_pin = lv_valid;
    lv_data_pin = lv_data;
    qp_ready_pin = qp_ready;
    rq_ready_pin = rq_ready;
    bs_tready_pin = bs_tready;
    scan_en_pin = scan_en;
    scan_in_pin = scan_in;
  end
  always @(pclk_skew) begin
    presetn_pin = presetn;
    apb_psel_pin = apb_psel;
    apb_penable_pin = apb_penable;
    apb_pwrite_pin = apb_pwrite;
    apb_paddr_pin = apb_paddr;
    apb_pwdata_pin = apb_pwdata;
  end

  sbec dut (
    .clk(clk),
    .rst_n(rst_n_pin),
    .pclk(pclk),
    .presetn(presetn_pin),
    .lv_valid(lv_valid_pin),
    .lv_ready(lv_ready),
    .lv_data(lv_data_pin),
    .qp_valid(qp_valid),
    .qp_ready(qp_ready_pin),
    .qp_value(qp_value),
    .qp_slice(qp_slice),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready_pin),
    .rq_data(rq_data),
    .rq_last(rq_last),
    .rq_slice(rq_slice),
    .bs_tvalid(bs_tvalid),
    .bs_tready(bs_tready_pin),
    .bs_tdata(bs_tdata),
    .bs_tkeep(bs_tkeep),
    .bs_tlast(bs_tlast),
    .bs_tid(bs_tid),
    .bs_tuser(bs_tuser),
    .apb_psel(apb_psel_pin),
    .apb_penable(apb_penable_pin),
    .apb_pwrite(apb_pwrite_pin),
    .apb_paddr(apb_paddr_pin),
    .apb_pwdata(apb_pwdata_pin),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en_pin),
    .scan_in(scan_in_pin),
    .scan_out(scan_out)
  );

  // REPORTING
  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, msg);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // CASE FILE
  typedef struct {
    int kind;                           // 0 set, 1 commit, 2 row
    logic [11:0] addr;
    logic [31:0] data;
    int row;
  } item_t;

  item_t items [$];
  case_row case_rows [$];
  int case_first_commit;

  // STREAM SINK HOLD
  // A line 'hold B C' before a row keeps bs_tready low from that row's first beat until C
  // clk cycles after the slice's next row has sent B beats.
  int hold_beats [int];                 // by slice * 65536 + sequence number
  int hold_cycles [int];
  int pending_beats = 0;
  int pending_cycles = 0;
  int hold_slice = -1;
  tb_row hold_row;
  int hold_after = 0;
  int hold_wait = 0;
  longint hold_end = -1;

  task automatic read_case();
    int fd;
    int n;
    string token;
    string rest;
    case_row row;
    item_t item;
    logic [127:0] wide;
    logic [63:0] data64;
    logic [7:0] keep;
    logic [3:0] last;
    logic [3:0] user;
    int a;
    int b;
    int c;
    int d;
    int e;
    logic [31:0] hex_a;
    logic [31:0] hex_b;
    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      fail({"cannot open case file ", case_path});
      $display("BENCH FAIL");
      $finish;
    end
    row = null;
    case_first_commit = -1;
    while (!$feof(fd)) begin
      n = $fscanf(fd, "%s", token);
      if (n != 1)
        break;
      if (token.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
        continue;
      end
      case (token)
        "set": begin
          n = $fscanf(fd, "%h %h", hex_a, hex_b);
          item.kind = 0;
          item.addr = hex_a[11:0];
          item.data = hex_b;
          item.row = -1;
          items.push_back(item);
        end
        "rq_hold": begin
          n = $fscanf(fd, "%d", a);
          n = (n == 1 && a > 0) ? 1 : 0;
          if (rq_hold == 0)
            rq_hold = a;
        end
        "hold": begin
          n = $fscanf(fd, "%d %d", a, b);
          n = (n == 2 && a > 0 && b >= 0) ? 1 : 0;
          pending_beats = a;
          pending_cycles = b;
        end
        "commit": begin
          n = 1;
          item.kind = 1;
          item.row = -1;
          if (case_first_commit < 0)
            case_first_commit = items.size();
          items.push_back(item);
        end
        "row": begin
          n = $fscanf(fd, "%d %d %d %d %d", a, b, c, d, e);
          n = (n == 5) ? 1 : 0;
          row = new;
          row.slice = a;
          row.seq = b;
          row.beats = c;
          row.first = d[0];
          row.reencode = e[0];
          if (pending_beats > 0) begin
            hold_beats[65536 * a + b] = pending_beats;
            hold_cycles[65536 * a + b] = pending_cycles;
          end
          pending_beats = 0;
          item.kind = 2;
          item.row = case_rows.size();
          case_rows.push_back(row);
          items.push_back(item);
        end
        "lv": begin
          n = $fscanf(fd, "%h", wide);
          if (row != null)
            row.lv.push_back(wide);
        end
        "bs", "rbs": begin
          word_t w;
          n = $fscanf(fd, "%h %h %h %h", data64, keep, last, user);
          n = (n == 4) ? 1 : 0;
          w.data = data64;
          w.keep = keep;
          w.last = last[0];
          w.user = user[1:0];
          if (row != null && token == "bs")
            row.bs.push_back(w);
          else if (row != null)
            row.rbs.push_back(w);
        end
        "rq": begin
          n = $fscanf(fd, "%h %h", data64, last);
          n = (n == 2) ? 1 : 0;
          if (row != null)
            row.rq.push_back({last[0], data64});
        end
        "bytes": begin
          n = $fscanf(fd, "%d %d", a, b);
          n = (n == 2) ? 1 : 0;
          if (row != null) begin
            row.bytes1 = a;
            row.bytes2 = b;
          end
        end
        "cycles": begin
          n = $fscanf(fd, "%d", a);
          if (row != null)
            row.cycles = a;
        end
        "end": begin
          n = 1;
          if (row != null) begin
            row.ended = 1;
            if (row.lv.size() != row.beats)
              fail($sformatf("case row %0d of slice %0d has %0d lv lines for %0d beats", row.seq, row.slice, row.lv.size(), row.beats));
            if (row.bs.size() == 0)
              fail($sformatf("case row %0d of slice %0d has no bs lines", row.seq, row.slice));
            if (row.reencode && (row.rbs.size() == 0 || row.rq.size() != row.beats))
              fail($sformatf("case row %0d of slice %0d lacks its rbs or rq lines", row.seq, row.slice));
          end
          row = null;
        end
        default: begin
          n = 0;
        end
      endcase
      if (n < 1) begin
        fail({"unparsed case line at token ", token, " in ", case_path});
        break;
      end
    end
    $fclose(fd);
    if (row != null)
      fail("case file ends inside a row");
    if (case_rows.size() == 0)
      fail("case file has no rows");
    if (case_first_commit < 0)
      fail("case file has no commit");
    $display("case %s: %0d rows, %0d items", case_path, case_rows.size(), items.size());
  endtask

  // SETTINGS AS SEEN FROM APB
  int engines = 3;
  regs_t staging;
  regs_t committed;
  regs_t defaults;
  regs_t case_set;

  // RATE-CONTROL MODEL
  set_t g_set;                          // SLICES, ROW_TIME, DRAIN, MARK in force
  set_t act [4];                        // per-slice active set
  bit pend_valid;
  set_t pend;
  bit pend_done [4];
  bit outstanding_valid;                // set that the APB side still has to deliver
  set_t outstanding;
  bit awaiting;                         // core waits for its first set
  set_t cands [$];                      // sets the core may take at once
  set_t cands_then [$];                 // and the set still to come after each
  bit cands_then_valid [$];
  longint t0;
  longint hyp_f [$];
  longint hyp_ticks [$];
  int hyp_still [$];
  int hyp_big [$];
  int hist_qp [256][2];
  int hist_bytes [256][2];
  bit hv [4][2];
  int slot [4];
  int rowcnt [4];
  int qp_row [4];
  int first_q [$];
  int cnt_rows;
  int cnt_reenc;
  int cnt_err;
  bit flag_order;
  bit flag_reenc;
  longint judge_lo;
  longint settings_cycle;
  longint switch_at = -1;               // judge cycle of the last switch that took effect

  // intake order check
  localparam int MAX_ROW_BEATS = 16384;
  realtime error_beat_time [$];         // lv_ transfers with an order error
  longint bad_cycle [$];                // and their clk edges
  tb_row bad_row [$];                   // and their rows
  tb_row beat_row;
  bit in_open [4];                      // per engine
  int in_beat [4];
  int in_row [4];

  // context states of each slice after its last accepted row
  int ctx_state [4][CONTEXTS];
  int ctx_mps [4][CONTEXTS];

  function automatic int log_size(int x);
    int msb;
    int two;
    int frac [4] = '{0, 2, 4, 5};
    msb = 0;
    for (int i = 0; i < 32; i++)
      if ((x >> i) & 1)
        msb = i;
    two = ((x << 2) >> msb) & 3;
    return 6 * msb + frac[two];
  endfunction

  function automatic longint ticks_at(longint c);
    if (g_set.row_time == 0 || c < t0)
      return 0;
    return (c - t0) / g_set.row_time;
  endfunction

  function automatic longint drained(longint f, longint n);
    longint v;
    v = f - n * longint'(g_set.drain);
    return (v < 0) ? 0 : v;
  endfunction

  function automatic int phi(longint f, int mark);
    longint half;
    half = mark >> 1;
    if (f <= half)
      return 0;
    if (f <= half + (mark >> 2))
      return 1;
    if (f <= mark)
      return 3;
    return 6;
  endfunction

  function automatic void model_core_reset();
    awaiting = 1;
    pend_valid = 0;
    outstanding_valid = 0;
    hyp_f.delete();
    hyp_ticks.delete();
    hyp_still.delete();
    hyp_big.delete();
    hyp_f.push_back(0);
    hyp_ticks.push_back(0);
    hyp_still.push_back(0);
    hyp_big.push_back(0);
    for (int s = 0; s < 4; s++) begin
      hv[s][0] = 0;
      hv[s][1] = 0;
      slot[s] = 0;
      rowcnt[s] = 0;
      in_open[s] = 0;
      in_beat[s] = 0;
      in_row[s] = 0;
      for (int c = 0; c < CONTEXTS; c++) begin
        ctx_state[s][c] = 0;
        ctx_mps[s][c] = 0;
      end
    end
    first_q.delete();
    cnt_rows = 0;
    cnt_reenc = 0;
    cnt_err = 0;
    flag_order = 0;
    flag_reenc = 0;
  endfunction

  // The core takes its first set after rst_n at once.
  function automatic void model_first_set(set_t s, longint c);
    awaiting = 0;
    t0 = c;
    settings_cycle = c;
    judge_lo = c;
    g_set = s;
    for (int i = 0; i < 4; i++) begin
      act[i] = s;
      pend_done[i] = 1;
    end
    for (int i = 0; i < s.slices; i++) begin
      first_q.push_back(i);
      qp_row[i] = clip(s.qp_min, s.qp_max, s.slice_qp[i]);
    end
  endfunction

  // The core captures a later set; it is pending until each slice's frame end.
  function automatic void model_capture(set_t s);
    if (!same_geometry(s, g_set))
      for (int i = 0; i < 4; i++) begin
        hv[i][0] = 0;
        hv[i][1] = 0;
      end
    pend_valid = 1;
    pend = s;
    for (int i = 0; i < 4; i++) begin
      pend_done[i] = (i >= g_set.slices);
      if (i >= g_set.slices)
        act[i] = s;
    end
  endfunction

  function automatic void finish_switch(longint j);
    int old_slices;
    for (int i = 0; i < g_set.slices; i++)
      if (!pend_done[i])
        return;
    old_slices = g_set.slices;
    for (int h = 0; h < hyp_f.size(); h++) begin
      hyp_f[h] = drained(hyp_f[h], ticks_at(j) - hyp_ticks[h]);
      hyp_ticks[h] = 0;
    end
    g_set = pend;
    t0 = j;
    switch_at = j;
    pend_valid = 0;
    for (int i = old_slices; i < g_set.slices; i++) begin
      first_q.push_back(i);
      qp_row[i] = clip(g_set.qp_min, g_set.qp_max, act[i].slice_qp[i]);
    end
    if (outstanding_valid) begin
      outstanding_valid = 0;
      model_capture(outstanding);
    end
  endfunction

  function automatic int base_for(int s, int r_next);
    int addr;
    int cx [2];
    int nvalid;
    int cx_all;
    addr = (s * act[s].rows + r_next) % 256;
    nvalid = 0;
    for (int k = 0; k < 2; k++)
      if (hv[s][k]) begin
        cx[nvalid] = hist_qp[addr][k] + log_size(imax(1, hist_bytes[addr][k]));
        nvalid++;
      end
    if (nvalid == 0)
      return act[s].slice_qp[s];
    cx_all = (nvalid == 1) ? cx[0] : (cx[0] + cx[1] + 1) >> 1;
    return cx_all - log_size(act[s].row_target);
  endfunction

  // Frame end of a slice: history valid, slot flip, switch to a pending set.
  function automatic void end_frame(int s, longint j);
    hv[s][slot[s]] = 1;
    slot[s] = 1 - slot[s];
    rowcnt[s] = 0;
    if (pend_valid && !pend_done[s]) begin
      if (!same_geometry(pend, act[s])) begin
        hv[s][0] = 0;
        hv[s][1] = 0;
      end
      act[s] = pend;
      pend_done[s] = 1;
      finish_switch(j);
    end
  endfunction

  // Accept of a row (judge window lo..hi); returns 0 when no state explains the result.
  function automatic bit model_accept(tb_row row, int pass, longint lo, longint hi, int seen_qp, output string why);
    int s;
    int r;
    int bytes;
    longint b;
    int mark_before;
    int mark_after;
    int addr;
    int base;
    longint nf [$];
    longint nt [$];
    int ns [$];
    int nb [$];
    string seen;
    s = row.slice;
    bytes = (pass == 2) ? row.bytes2 : row.bytes1;
    b = 8 * longint'(bytes);

    // history entry, row count and frame end
    if (row.first && rowcnt[s] != 0)
      end_frame(s, hi);
    mark_before = g_set.mark;
    r = row.first ? 0 : rowcnt[s];
    addr = (s * act[s].rows + r) % 256;
    hist_qp[addr][slot[s]] = (qp_row[s] + ((pass == 2) ? 6 : 0)) & 63;
    hist_bytes[addr][slot[s]] = imin(bytes, 65535);
    rowcnt[s] = r + 1;
    if (r >= act[s].rows - 1)
      end_frame(s, hi);
    base = base_for(s, rowcnt[s]);
    mark_after = g_set.mark;

    // fullness states that agree with the result
    seen = "";
    for (int h = 0; h < hyp_f.size(); h++) begin
      longint first_n;
      longint last_n;
      first_n = ticks_at(lo);
      last_n = ticks_at(hi);
      if (first_n < hyp_ticks[h])
        first_n = hyp_ticks[h];
      for (longint n = first_n; n <= last_n; n++) begin
        longint f0;
        longint f1;
        int still;
        int big;
        int qp;
        bit dup;
        f0 = drained(hyp_f[h], n - hyp_ticks[h]);
        still = hyp_still[h];
        big = hyp_big[h];
        if (pass == 1 && f0 <= mark_before && f0 + b > mark_before) begin
          if (row.fits) begin
            seen = {seen, $sformatf(" re-encode (F %0d + %0d bits over MARK %0d)", f0, b, mark_before)};
            continue;
          end
          big++;
        end
        if (pass == 2 && f0 + b > mark_before)
          still++;
        f1 = f0 + b;
        if (f1 > 24'hFF_FFFF)
          f1 = 24'hFF_FFFF;
        qp = clip(act[s].qp_min, act[s].qp_max, base + phi(f1, mark_after));
        if (qp != seen_qp) begin
          seen = {seen, $sformatf(" qp %0d (F %0d)", qp, f1)};
          continue;
        end
        dup = 0;
        foreach (nf[k])
          if (nf[k] == f1 && nt[k] == n)
            dup = 1;
        if (!dup && nf.size() < 16) begin
          nf.push_back(f1);
          nt.push_back(n);
          ns.push_back(still);
          nb.push_back(big);
        end
      end
    end
    why = $sformatf("base %0d, expected%s", base, seen);
    qp_row[s] = seen_qp;
    cnt_rows++;
    if (nf.size() == 0)
      return 0;
    hyp_f = nf;
    hyp_ticks = nt;
    hyp_still = ns;
    hyp_big = nb;
    return 1;
  endfunction

  // CAPTURE IN AN OPEN WINDOW
  // The ports do not show the cycle in which the core captures a set, so while a directed run's
  // commit is open each frame end is tried with the set captured before its judgement, and else
  // after it. The quantizers that follow must then agree with the choice.
  bit capture_open = 1'b0;
  set_t capture_set;

  set_t saved_g_set;
  set_t saved_act [4];
  bit saved_pend_valid;
  set_t saved_pend;
  bit saved_pend_done [4];
  bit saved_outstanding_valid;
  set_t saved_outstanding;
  longint saved_t0;
  longint saved_hyp_f [$];
  longint saved_hyp_ticks [$];
  int saved_hyp_still [$];
  int saved_hyp_big [$];
  int saved_hist_qp [256][2];
  int saved_hist_bytes [256][2];
  bit saved_hv [4][2];
  int saved_slot [4];
  int saved_rowcnt [4];
  int saved_qp_row [4];
  int saved_first_q [$];
  int saved_cnt_rows;

  function automatic void model_save();
    saved_g_set = g_set;
    saved_act = act;
    saved_pend_valid = pend_valid;
    saved_pend = pend;
    saved_pend_done = pend_done;
    saved_outstanding_valid = outstanding_valid;
    saved_outstanding = outstanding;
    saved_t0 = t0;
    saved_hyp_f = hyp_f;
    saved_hyp_ticks = hyp_ticks;
    saved_hyp_still = hyp_still;
    saved_hyp_big = hyp_big;
    saved_hist_qp = hist_qp;
    saved_hist_bytes = hist_bytes;
    saved_hv = hv;
    saved_slot = slot;
    saved_rowcnt = rowcnt;
    saved_qp_row = qp_row;
    saved_first_q = first_q;
    saved_cnt_rows = cnt_rows;
  endfunction

  function automatic void model_restore();
    g_set = saved_g_set;
    act = saved_act;
    pend_valid = saved_pend_valid;
    pend = saved_pend;
    pend_done = saved_pend_done;
    outstanding_valid = saved_outstanding_valid;
    outstanding = saved_outstanding;
    t0 = saved_t0;
    hyp_f = saved_hyp_f;
    hyp_ticks = saved_hyp_ticks;
    hyp_still = saved_hyp_still;
    hyp_big = saved_hyp_big;
    hist_qp = saved_hist_qp;
    hist_bytes = saved_hist_bytes;
    hv = saved_hv;
    slot = saved_slot;
    rowcnt = saved_rowcnt;
    qp_row = saved_qp_row;
    first_q = saved_first_q;
    cnt_rows = saved_cnt_rows;
  endfunction

  function automatic bit accept_open_capture(tb_row row, int pass, longint lo, longint hi, int seen_qp, output string why);
    int s;
    bit ends;
    string why_before;
    s = row.slice;
    ends = (row.first && rowcnt[s] != 0) || ((row.first ? 0 : rowcnt[s]) >= act[s].rows - 1);
    if (!capture_open || !ends || pend_valid)
      return model_accept(row, pass, lo, hi, seen_qp, why);
    model_save();
    model_capture(capture_set);
    if (model_accept(row, pass, lo, hi, seen_qp, why_before)) begin
      capture_open = 0;
      why = why_before;
      return 1;
    end
    model_restore();
    if (model_accept(row, pass, lo, hi, seen_qp, why))
      return 1;
    why = {why, "; with the set captured before the judgement, ", why_before};
    return 0;
  endfunction

  // Re-encode verdict seen at the ports (judged somewhere in lo..hi).
  function automatic bit model_reencode(tb_row row, longint lo, longint hi);
    longint b;
    b = 8 * longint'(row.bytes1);
    if (!row.fits)
      return 0;
    for (int h = 0; h < hyp_f.size(); h++) begin
      longint first_n;
      first_n = ticks_at(lo);
      if (first_n < hyp_ticks[h])
        first_n = hyp_ticks[h];
      for (longint n = first_n; n <= ticks_at(hi); n++) begin
        longint f0;
        f0 = drained(hyp_f[h], n - hyp_ticks[h]);
        if (f0 <= g_set.mark && f0 + b > g_set.mark) begin
          cnt_reenc++;
          flag_reenc = 1;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Intake order check of one accepted beat, against the beat and row counts of its engine.
  function automatic void model_beat(logic [127:0] d);
    int s;
    int e;
    int beat;
    int row;
    bit opens;
    bit last;
    int want_beat;
    int want_row;
    bit bad;
    s = int'(d[65:64]);
    e = s % engines;
    beat = int'(d[82:69]);
    row = int'(d[90:83]);
    opens = !in_open[e];
    want_beat = opens ? 0 : in_beat[e];
    want_row = (d[66] && opens) ? 0 : in_row[e];
    // a row closes at its last possible beat even without row_end
    last = d[68] || want_beat == MAX_ROW_BEATS - 1;
    bad = (beat != want_beat) || (row != want_row) || (d[67] != opens) || (last != d[68]);
    if (awaiting) begin
      // The core took one of the expected sets before it accepted the beat, but the bench
      // learns which only at the first quantizer, 3 cycles later, so SLICES and BEATS come
      // from the candidates, which must agree on the beat.
      bit some_bad;
      bit all_bad;
      some_bad = 0;
      all_bad = 1;
      foreach (cands[i]) begin
        bit set_bad;
        set_bad = (s >= cands[i].slices) || (d[68] && beat != cands[i].beats - 1);
        some_bad |= set_bad;
        all_bad &= set_bad;
      end
      if (some_bad != all_bad)
        fail($sformatf("order check of a beat of slice %0d before the first quantizer depends on the set that the core took", s));
      bad |= all_bad;
    end else if ((s >= g_set.slices) || (d[68] && beat != act[e].beats - 1))
      bad = 1;
    if (bad) begin
      cnt_err++;
      flag_order = 1;
      error_beat_time.push_back($realtime);
      if (irq_log) begin
        bad_cycle.push_back(cycle);
        bad_row.push_back(beat_row);
      end
    end
    in_open[e] = !last;
    in_beat[e] = last ? 0 : want_beat + 1;
    in_row[e] = want_row + int'(last);
  endfunction

  // ROWS
  tb_coder coder;
  tb_row todo [4][$];
  tb_row flying [4][$];
  tb_row open_row [4];
  int credit [4];
  bit early_ok;
  int early_pushed = -1;
  bit replay;
  int row_ids;

  function automatic tb_row row_from_case(case_row c);
    tb_row r;
    r = new;
    r.src = c;
    r.slice = c.slice;
    r.beats = c.beats;
    r.first = c.first;
    r.lv = c.lv;
    return r;
  endfunction

  // A row of the bench's own: levels from a seed, sparse or dense.
  function automatic tb_row row_generated(int s, int beats, bit first, int row_index, int density);
    tb_row r;
    logic [127:0] d;
    r = new;
    r.src = null;
    r.slice = s;
    r.beats = beats;
    r.first = first;
    for (int b = 0; b < beats; b++) begin
      d = '0;
      for (int l = 0; l < 4; l++) begin
        int v;
        v = 0;
        if (($urandom % 100) < density) begin
          v = 1 + ($urandom % 3);
          if (($urandom % 8) == 0)
            v = 1 + ($urandom % 200);
          if ($urandom % 2)
            v = -v;
        end
        d[16*l +: 16] = 16'(v);
      end
      d[65:64] = 2'(s);
      d[66] = first && (b == 0);
      d[67] = (b == 0);
      d[68] = (b == beats - 1);
      d[82:69] = 14'(b);
      d[90:83] = 8'(row_index);
      r.lv.push_back(d);
    end
    return r;
  endfunction

  function automatic bit words_differ(word_t a, word_t b);
    logic [63:0] mask;
    for (int i = 0; i < 8; i++)
      mask[8*i +: 8] = {8{a.keep[i]}};
    return ((a.data & mask) != (b.data & mask)) || a.keep != b.keep || a.last != b.last || a.user[1] != b.user[1];
  endfunction

  // Expected payloads of a row, from the slice's context state when the row starts.
  function automatic void prepare_row(tb_row r);
    int s;
    int rq_lev [$];
    byte unsigned bytes [$];
    int start_state [CONTEXTS];
    int start_mps [CONTEXTS];
    s = r.slice;
    r.prepared = 1;
    r.id = (r.src != null) ? r.src.seq : 1000 + row_ids;
    row_ids++;
    r.lev.delete();
    foreach (r.lv[b])
      for (int l = 0; l < 4; l++)
        r.lev.push_back(int'($signed(r.lv[b][16*l +: 16])));
    r.fits = (store_words(r.lev) <= 256);
    if (trace)
      $display("row %0d of slice %0d starts in cycle %0d: frame_first %0d, slice quantizer %0d", r.id, s, cycle, r.first, act[s].slice_qp[s]);
    if (r.first)
      coder.init(act[s].slice_qp[s]);
    else begin
      coder.state = ctx_state[s];
      coder.mps = ctx_mps[s];
    end
    start_state = coder.state;
    start_mps = coder.mps;

    // first pass
    coder.code_row(r.lev);
    r.cycles = coder.cycles;
    bytes = coder.bytes;
    r.bytes1 = bytes.size();
    if (coder.length_at_term != r.bytes1)
      fail($sformatf("bench coder: length at the terminating bin %0d, payload %0d", coder.length_at_term, r.bytes1));
    pack_words(bytes, r.first, r.words1);
    r.state1 = coder.state;
    r.mps1 = coder.mps;

    // re-encoded pass from the checkpoint
    foreach (r.lev[i])
      rq_lev.push_back(requant(r.lev[i]));
    coder.state = start_state;
    coder.mps = start_mps;
    coder.code_row(rq_lev);
    bytes = coder.bytes;
    r.bytes2 = bytes.size();
    pack_words(bytes, r.first, r.words2);
    r.state2 = coder.state;
    r.mps2 = coder.mps;
    r.rq.delete();
    for (int b = 0; b < r.beats; b++)
      r.rq.push_back({(b == r.beats - 1) ? 1'b1 : 1'b0, 16'(rq_lev[4*b+3]), 16'(rq_lev[4*b+2]), 16'(rq_lev[4*b+1]), 16'(rq_lev[4*b])});

    // the case's own expectations while the case is replayed as written
    r.nominal = replay && (r.src != null);
    if (r.nominal) begin
      case_row c;
      c = r.src;
      if (c.bytes1 != r.bytes1 || c.bs.size() != r.words1.size())
        fail($sformatf("case slice %0d row %0d: case has %0d bytes, bench coder %0d", c.slice, c.seq, c.bytes1, r.bytes1));
      else
        foreach (c.bs[i])
          if (words_differ(c.bs[i], r.words1[i]))
            fail($sformatf("case slice %0d row %0d word %0d: case %h, bench coder %h", c.slice, c.seq, i, c.bs[i].data, r.words1[i].data));
      if (c.cycles != r.cycles)
        fail($sformatf("case slice %0d row %0d: case has %0d cycles, bench coder %0d", c.slice, c.seq, c.cycles, r.cycles));
      if (c.reencode) begin
        if (c.bytes2 != r.bytes2 || c.rbs.size() != r.words2.size())
          fail($sformatf("case slice %0d row %0d: case has %0d re-encoded bytes, bench coder %0d", c.slice, c.seq, c.bytes2, r.bytes2));
        foreach (c.rq[i])
          if (i < r.rq.size() && c.rq[i] != r.rq[i])
            fail($sformatf("case slice %0d row %0d rq beat %0d: case %h, bench %h", c.slice, c.seq, i, c.rq[i], r.rq[i]));
        r.words2 = c.rbs;
        r.rq = c.rq;
        r.bytes2 = c.bytes2;
      end
      r.words1 = c.bs;
      r.bytes1 = c.bytes1;
      r.cycles = c.cycles;
    end
  endfunction

  function automatic bit row_done(tb_row r);
    if (!r.accepted)
      return 0;
    if (r.words1_seen < r.words1.size())
      return 0;
    if (r.verdict == 2)
      return r.words2_seen == r.words2.size() && r.rq_seen == r.rq.size();
    return 1;
  endfunction

  function automatic bit all_idle();
    for (int s = 0; s < 4; s++)
      if (todo[s].size() != 0 || flying[s].size() != 0 || open_row[s] != null)
        return 0;
    return first_q.size() == 0 && !awaiting;
  endfunction

  function automatic void flush_rows();
    hold_slice = -1;
    for (int s = 0; s < 4; s++) begin
      todo[s].delete();
      flying[s].delete();
      open_row[s] = null;
      credit[s] = 0;
    end
  endfunction

  // Re-encode verdict seen on a port; the model must agree.
  function automatic void verdict_reencode(tb_row r, string where);
    if (r.verdict != 0 || r.accepted) begin
      fail($sformatf("%s: slice %0d row %0d re-encoded after its verdict%s", where, r.slice, r.id, (r.rq_seen == 0) ? ", with no rq_ beat" : ""));
      return;
    end
    r.verdict = 2;
    r.t_verdict = $realtime;
    if (!model_reencode(r, r.t_last + 3, cycle))
      fail($sformatf("%s: slice %0d row %0d sent back for re-encoding, rate controller does not re-encode it (%0d bytes, fits %0d)", where, r.slice, r.id, r.bytes1, r.fits));
    if (r.nominal && !r.src.reencode)
      fail($sformatf("%s: slice %0d row %0d re-encoded, case expects no re-encode", where, r.slice, r.src.seq));
  endfunction

  // PORT STATE
  bit lv_hold = 1'b0;
  tb_row lv_row;
  int core_quiet;
  int apb_quiet;
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  bit core_in_reset = 1'b0;
  bit xcheck_on;
  bit p_xcheck_on;
  logic qp_valid_d;
  logic qp_ready_d;
  logic [9:0] qp_d;
  logic rq_valid_d;
  logic rq_ready_d;
  logic [66:0] rq_d;
  logic bs_valid_d;
  logic bs_ready_d;
  logic [76:0] bs_d;
  longint qp_appear;
  longint qp_lo;
  int rq_cur;
  longint rq_hold_end = -1;
  longint rq_last_hold_end = -1;
  int rq_rows_held;
  int rq_last_held;
  int rq_early_words;                   // re-encoded words out before the row's first rq_ beat
  int rq_first_word_beats = -1;         // fewest rq_ beats of a row before its first re-encoded word
  bit exact_judge = 1'b0;               // qp_ready never falls, so each result's judge cycle is known
  bit qp_stall = 1'b0;                  // sinks held low by a directed run, until the given clk edge
  bit rq_stall = 1'b0;
  bit bs_stall = 1'b0;
  longint qp_stall_release = -1;
  longint rq_stall_release = -1;
  longint bs_stall_release = -1;
  tb_row reset_offer;                   // offered again from the first edge of a core reset
  longint lv_wait [$];
  longint last_progress;
  longint sum_n;
  longint sum_c;
  longint rows_timed;
  int ready_pct;

  // PORTS ON CLK
  always @(posedge clk) begin
    bit lv_hs;
    bit qp_hs;
    bit rq_hs;
    bit bs_hs;
    lv_hs = lv_valid && lv_ready;
    qp_hs = qp_valid && qp_ready;
    rq_hs = rq_valid && rq_ready;
    bs_hs = bs_tvalid && bs_tready;

    // reset window: from the first edge that applies the synchronized reset to the release
    if (core_quiet > 0) begin
      if (lv_ready !== 1'b0 || qp_valid !== 1'b0 || rq_valid !== 1'b0 || bs_tvalid !== 1'b0)
        fail($sformatf("port active during core reset: lv_ready %b qp_valid %b rq_valid %b bs_tvalid %b", lv_ready, qp_valid, rq_valid, bs_tvalid));
    end

    // Transfers in the reset synchronizer's two cycles are lost with the reset. At power-on
    // the ports show the start state until the first reset applies, so nothing is judged before.
    if (core_quiet > 0 || !rst_n_pin || !xcheck_on) begin
      lv_hs = 0;
      qp_hs = 0;
      rq_hs = 0;
      bs_hs = 0;
    end
    if (!rst_n_pin) begin
      if (!core_in_reset) begin
        model_core_reset();
        flush_rows();
        lv_hold = 0;
        lv_wait.delete();
        rq_cur = -1;
        rq_hold_end = -1;
        rq_last_hold_end = -1;
        if (reset_offer != null) begin
          todo[reset_offer.slice].push_back(reset_offer);
          early_ok = 1;
          reset_offer = null;
        end
      end
      core_in_reset = 1;
      core_reset_edges++;
      if (core_reset_edges >= 3) begin
        core_quiet = 2;
        xcheck_on = 1;
      end
    end else begin
      core_in_reset = 0;
      core_reset_edges = 0;
      if (core_quiet > 0)
        core_quiet--;
    end

    // unknown values after reset
    if (xcheck_on && core_quiet == 0) begin
      if ($isunknown({lv_ready, qp_valid, rq_valid, bs_tvalid}))
        fail($sformatf("unknown control output: lv_ready %b qp_valid %b rq_valid %b bs_tvalid %b", lv_ready, qp_valid, rq_valid, bs_tvalid));
      // Stitched chains show their last flops, which a functional run leaves undefined.
      if (!scan_stitched && $isunknown(scan_out))
        fail($sformatf("unknown scan_out %h", scan_out));
      // Sign-off's gate-level runs take the RTL runs' plusargs, so only runs that name the RTL ask for 0.
      if (scan_tied && scan_out !== 16'h0000)
        fail($sformatf("scan_out %h before the chains are stitched, expected 0000", scan_out));
      if (qp_valid === 1'b1 && $isunknown({qp_value, qp_slice}))
        fail("unknown qp_value or qp_slice while valid");
      if (rq_valid === 1'b1 && $isunknown({rq_data, rq_last, rq_slice}))
        fail("unknown rq_ data while valid");
      if (bs_tvalid === 1'b1 && $isunknown({bs_tdata, bs_tkeep, bs_tlast, bs_tid, bs_tuser}))
        fail("unknown bs_ data while valid");
    end

    // valid held until the transfer, data stable
    if (xcheck_on && core_quiet == 0 && rst_n_pin) begin
      if (qp_valid_d && !qp_ready_d && (!qp_valid || {qp_slice, qp_value} != qp_d))
        fail($sformatf("qp_ valid dropped or data changed before the transfer (%h to %b %h)", qp_d, qp_valid, {qp_slice, qp_value}));
      if (rq_valid_d && !rq_ready_d && (!rq_valid || {rq_slice, rq_last, rq_data} != rq_d))
        fail("rq_ valid dropped or data changed before the transfer");
      if (bs_valid_d && !bs_ready_d && (!bs_tvalid || {bs_tid, bs_tuser, bs_tlast, bs_tkeep, bs_tdata} != bs_d))
        fail("bs_ tvalid dropped or data changed before the transfer");
    end

    // LEVEL BEATS
    if (lv_hs) begin
      tb_row r;
      r = lv_row;
      if (awaiting)
        lv_wait.push_back(cycle);
      // expectations from the slice's state once the core has taken the row's first beat
      if (r.beats_sent == 0) begin
        if (!awaiting)
          prepare_row(r);
        r.t_first = cycle;
      end
      r.t_last = cycle;
      beat_row = r;
      model_beat(lv_data);
      r.beats_sent++;
      if (hold_slice == r.slice && r != hold_row && r.beats_sent == hold_after)
        hold_end = cycle + hold_wait;
      if (r.beats_sent == r.beats) begin
        open_row[r.slice] = null;
        r.t_end = $realtime;
      end
      lv_hold = 0;
      last_progress = cycle;
    end
    if (!lv_hold) begin
      int pick;
      int cands_s [$];
      cands_s.delete();
      pick = -1;
      for (int s = 0; s < 4; s++) begin
        if (open_row[s] != null) begin
          if (cycle >= open_row[s].not_before + longint'(open_row[s].beats_sent) * open_row[s].beat_gap)
            cands_s.push_back(s);
        end else if (todo[s].size() != 0 && (credit[s] > 0 || early_ok) && cycle >= todo[s][0].not_before)
          cands_s.push_back(s);
      end
      if (cands_s.size() != 0 && ($urandom % 100) >= gap_pct) begin
        if (oldest_first) begin
          longint best;
          best = -1;
          foreach (cands_s[i])
            if (open_row[cands_s[i]] != null && (pick < 0 || open_row[cands_s[i]].t_first < best)) begin
              pick = cands_s[i];
              best = open_row[cands_s[i]].t_first;
            end
          if (pick < 0)
            pick = cands_s[0];
        end else begin
          pick = cands_s[$urandom % cands_s.size()];
        end
      end
      if (pick >= 0) begin
        if (open_row[pick] == null) begin
          tb_row r;
          r = todo[pick].pop_front();
          if (credit[pick] > 0)
            credit[pick]--;
          else begin
            credit[pick] = -1;
            early_ok = 0;
          end
          flying[pick].push_back(r);
          open_row[pick] = r;
          if (r.src != null && hold_beats.exists(65536 * r.slice + r.src.seq)) begin
            hold_slice = r.slice;
            hold_row = r;
            hold_after = hold_beats[65536 * r.slice + r.src.seq];
            hold_wait = hold_cycles[65536 * r.slice + r.src.seq];
            hold_end = -1;
          end
        end
        lv_row = open_row[pick];
        lv_data <= lv_row.lv[lv_row.beats_sent];
        lv_valid <= 1'b1;
        lv_hold = 1;
      end else begin
        lv_valid <= 1'b0;
        lv_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end

    // QUANTIZER RESULTS
    if (qp_valid && rst_n_pin && xcheck_on && core_quiet == 0 && (!qp_valid_d || (qp_valid_d && qp_ready_d))) begin
      longint hi;
      hi = cycle - 3;
      qp_appear = cycle;
      if (!qp_valid_d || exact_judge)
        qp_lo = hi;
      else
        qp_lo = (judge_lo + 1 < hi) ? judge_lo + 1 : hi;
      if (awaiting) begin
        // settings took effect 3 cycles before the first result
        set_t chosen;
        bit found;
        found = 0;
        foreach (cands[i])
          if (!found && clip(cands[i].qp_min, cands[i].qp_max, cands[i].slice_qp[0]) == int'(qp_value) && qp_slice == 0) begin
            chosen = cands[i];
            found = 1;
            outstanding = cands_then[i];
            outstanding_valid = cands_then_valid[i];
          end
        if (!found) begin
          fail($sformatf("first quantizer after reset: slice %0d qp %0d fits no expected settings", qp_slice, qp_value));
          chosen = cands[0];
        end
        model_first_set(chosen, hi);
        for (int k = 0; k < 4; k++)
          for (int i = 0; i < flying[k].size(); i++)
            if (!flying[k][i].prepared && flying[k][i].beats_sent > 0)
              prepare_row(flying[k][i]);
        foreach (lv_wait[i])
          if (lv_wait[i] < hi)
            fail($sformatf("lv_ beat accepted in cycle %0d while the core waited for settings (settings in cycle %0d)", lv_wait[i], hi));
        lv_wait.delete();
      end
    end
    if (qp_hs) begin
      int s;
      s = int'(qp_slice);
      last_progress = cycle;
      if (qp_value > 51)
        fail($sformatf("qp_value %0d out of range", qp_value));
      if (first_q.size() != 0 && first_q[0] == s) begin
        int want;
        void'(first_q.pop_front());
        want = clip(act[s].qp_min, act[s].qp_max, act[s].slice_qp[s]);
        if (int'(qp_value) != want)
          fail($sformatf("first quantizer of slice %0d: expected %0d, seen %0d", s, want, qp_value));
        credit[s]++;
        judge_lo = qp_lo;
      end else begin
        tb_row r;
        r = null;
        for (int i = 0; i < flying[s].size(); i++)
          if (r == null && !flying[s][i].accepted)
            r = flying[s][i];
        if (r == null || r.beats_sent < r.beats) begin
          fail($sformatf("qp_ result for slice %0d (qp %0d) with no row of that slice to judge", s, qp_value));
        end else begin
          int pass;
          string why;
          pass = (r.verdict == 2) ? 2 : 1;
          if (pass == 1 && r.nominal && r.src.reencode)
            fail($sformatf("slice %0d row %0d accepted with no rq_ beat or tuser[0] before its qp_, case expects a re-encode", s, r.src.seq));
          if (pass == 2 && r.rq_seen != r.rq.size())
            fail($sformatf("slice %0d re-encoded row accepted before its last rq_ beat", s));
          if (qp_lo < r.t_last + 3)
            qp_lo = (r.t_last + 3 < qp_appear - 3) ? r.t_last + 3 : qp_appear - 3;
          if (!accept_open_capture(r, pass, qp_lo, qp_appear - 3, int'(qp_value), why))
            fail($sformatf("qp_ for slice %0d row %0d pass %0d (judge %0d..%0d): seen %0d; %s", s, r.id, pass, qp_lo, qp_appear - 3, qp_value, why));
          judge_lo = qp_lo;
          r.accepted = 1;
          r.t_qp = cycle;
          r.qp_seen = int'(qp_value);
          r.t_accept = $realtime;
          if (pass == 1)
            r.verdict = 1;
          if (pass == 1 && r.words1_seen == r.words1.size() && !r.last1_plain)
            fail($sformatf("slice %0d row %0d: last word marked for re-encoding but the row was accepted", s, r.id));
          ctx_state[s] = (pass == 2) ? r.state2 : r.state1;
          ctx_mps[s] = (pass == 2) ? r.mps2 : r.mps1;
          credit[s]++;
          if (r.src != null) begin
            sum_n += r.cycles;
            sum_c += r.t_qp - r.t_first;
            rows_timed++;
          end
        end
      end
    end

    // RE-QUANTIZED BEATS
    if (rq_hs) begin
      int s;
      tb_row r;
      s = int'(rq_slice);
      last_progress = cycle;
      r = null;
      if (rq_cur >= 0 && rq_cur != s)
        fail($sformatf("rq_ beat of slice %0d inside the row of slice %0d", s, rq_cur));
      for (int i = 0; i < flying[s].size(); i++)
        if (r == null && !flying[s][i].accepted && flying[s][i].beats_sent == flying[s][i].beats)
          r = flying[s][i];
      if (r == null)
        fail($sformatf("rq_ beat of slice %0d with no row to re-encode", s));
      else begin
        if (r.verdict == 0) begin
          if (r.last1_plain)
            fail($sformatf("rq_ slice %0d row %0d: re-encode after a first-pass last word without tuser[0]", s, r.id));
          verdict_reencode(r, "rq_");
        end
        if (r.rq_seen >= r.rq.size())
          fail($sformatf("rq_ beat of slice %0d beyond the row's %0d beats: row %0d re-encoded a second time", s, r.rq.size(), r.id));
        else if ({rq_last, rq_data} != r.rq[r.rq_seen])
          fail($sformatf("rq_ slice %0d row %0d beat %0d: expected %h last %0d, seen %h last %0d", s, r.id, r.rq_seen, r.rq[r.rq_seen][63:0], r.rq[r.rq_seen][64], rq_data, rq_last));
        r.rq_seen++;
        r.t_last_rq = $realtime;
        if (rq_hold_last > 0 && r.rq_seen == r.rq.size() - 1) begin
          rq_last_hold_end = cycle + rq_hold_last;
          rq_last_held++;
        end
        rq_cur = rq_last ? -1 : s;
      end
    end

    // PAYLOAD WORDS
    if (bs_hs) begin
      int s;
      tb_row r;
      word_t w;
      word_t want;
      s = int'(bs_tid);
      last_progress = cycle;
      w.data = bs_tdata;
      w.keep = bs_tkeep;
      w.last = bs_tlast;
      w.user = bs_tuser;
      r = null;
      for (int i = 0; i < flying[s].size(); i++)
        if (r == null && !(flying[s][i].words1_seen == flying[s][i].words1.size() && (flying[s][i].verdict != 2 ? 1'b1 : flying[s][i].words2_seen == flying[s][i].words2.size())))
          r = flying[s][i];
      if (r == null)
        fail($sformatf("bs_ word of slice %0d with no payload expected: %h keep %h last %0d user %0d", s, w.data, w.keep, w.last, w.user));
      else if (r.words1_seen < r.words1.size()) begin
        want = r.words1[r.words1_seen];
        if (words_differ(want, w) || (!w.last && w.user[0]))
          fail($sformatf("bs_ slice %0d row %0d word %0d: expected %h keep %h last %0d user %0d, seen %h keep %h last %0d user %0d", s, r.id, r.words1_seen, want.data, want.keep, want.last, want.user, w.data, w.keep, w.last, w.user));
        r.words1_seen++;
        if (w.last) begin
          if (w.user[0]) begin
            // the rq_ beats of the same verdict may leave first
            if (r.verdict != 2 || r.rq_seen == 0)
              verdict_reencode(r, "bs_ tuser[0]");
          end else begin
            r.last1_plain = 1;
            if (r.verdict == 2)
              fail($sformatf("bs_ slice %0d row %0d: last word lacks tuser[0] of its re-encode", s, r.id));
          end
        end
      end else begin
        want = r.words2[r.words2_seen];
        if (w.last && w.user[0])
          fail($sformatf("bs_ slice %0d row %0d: tuser[0] on the re-encoded pass, re-encoded a second time", s, r.id));
        if (words_differ(want, w) || w.user[0])
          fail($sformatf("bs_ slice %0d row %0d re-encoded word %0d: expected %h keep %h last %0d, seen %h keep %h last %0d user %0d", s, r.id, r.words2_seen, want.data, want.keep, want.last, w.data, w.keep, w.last, w.user));
        // Words ahead of the last can leave before the row's first rq_ beat.
        if (r.rq_seen == 0)
          rq_early_words++;
        if (r.words2_seen == 0 && (rq_first_word_beats < 0 || r.rq_seen < rq_first_word_beats))
          rq_first_word_beats = r.rq_seen;
        // The engine codes the terminating bin once the row's last rq_ beat is accepted.
        if (r.words2_seen == r.words2.size() - 1 && (r.rq_seen < r.rq.size() || r.t_last_rq == $realtime))
          fail($sformatf("bs_ slice %0d row %0d: last re-encoded word with %0d of the row's %0d rq_ beats accepted before it", s, r.id, (r.rq_seen < r.rq.size()) ? r.rq_seen : r.rq_seen - 1, r.rq.size()));
        r.words2_seen++;
      end
    end

    // retire finished rows
    for (int s = 0; s < 4; s++)
      while (flying[s].size() != 0 && row_done(flying[s][0]))
        void'(flying[s].pop_front());

    qp_valid_d <= qp_valid && rst_n_pin && core_quiet == 0;
    qp_ready_d <= qp_ready;
    qp_d <= {qp_slice, qp_value};
    rq_valid_d <= rq_valid && rst_n_pin && core_quiet == 0;
    rq_ready_d <= rq_ready;
    rq_d <= {rq_slice, rq_last, rq_data};
    bs_valid_d <= bs_tvalid && rst_n_pin && core_quiet == 0;
    bs_ready_d <= bs_tready;
    bs_d <= {bs_tid, bs_tuser, bs_tlast, bs_tkeep, bs_tdata};

    // readiness of the bench's sinks
    if (hold_slice >= 0 && hold_end >= 0 && cycle >= hold_end)
      hold_slice = -1;
    if (hold_slice >= 0) begin
      qp_ready <= 1'b1;
      rq_ready <= 1'b1;
      bs_tready <= 1'b0;
    end else if (backpressure && !awaiting && first_q.size() == 0) begin
      qp_ready <= ($urandom % 100) < ready_pct;
      rq_ready <= ($urandom % 100) < ready_pct;
      bs_tready <= ($urandom % 100) < ready_pct;
    end else begin
      qp_ready <= 1'b1;
      rq_ready <= 1'b1;
      bs_tready <= 1'b1;
    end

    // rq_ready held low from a row's first rq_valid, and low again after its last beat
    if (rq_hold > 0) begin
      if (rq_hs && rq_last)
        rq_hold_end = -1;
      else if (rq_valid === 1'b1 && rst_n_pin && core_quiet == 0 && rq_cur < 0 && rq_hold_end < 0) begin
        rq_hold_end = cycle + rq_hold;
        rq_rows_held++;
      end
      if (rq_hold_end < 0 || cycle + 1 < rq_hold_end)
        rq_ready <= 1'b0;
    end
    if (rq_last_hold_end >= 0) begin
      if (cycle + 1 < rq_last_hold_end)
        rq_ready <= 1'b0;
      else
        rq_last_hold_end = -1;
    end

    // sinks of the directed reset runs
    if (qp_stall && (qp_stall_release < 0 || cycle + 1 < qp_stall_release))
      qp_ready <= 1'b0;
    if (rq_stall && (rq_stall_release < 0 || cycle + 1 < rq_stall_release))
      rq_ready <= 1'b0;
    if (bs_stall && (bs_stall_release < 0 || cycle + 1 < bs_stall_release))
      bs_tready <= 1'b0;
  end

  // APB MONITOR
  always @(posedge pclk) begin
    if (apb_quiet > 0 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready %b while presetn is in effect", apb_pready));
    if (!presetn_pin) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 3) begin
        apb_quiet = 2;
        p_xcheck_on = 1;
      end
    end else begin
      apb_reset_edges = 0;
      if (apb_quiet > 0)
        apb_quiet--;
    end
    if (p_xcheck_on && apb_quiet == 0 && $isunknown({apb_pready, apb_irq, apb_pslverr}))
      fail($sformatf("unknown APB output: pready %b irq %b pslverr %b", apb_pready, apb_irq, apb_pslverr));
  end

  // The bank's reset synchronizer as the bench follows it: apb_irq is low after every pclk
  // edge at which the synchronized APB reset applies, the first being the third with presetn low.
  // Both start as not in reset, so the first edge checked at power-on is the third, whatever
  // state the bank's synchronizer comes up in.
  logic prst_seen_s1 = 1'b1;
  logic prst_seen_s2 = 1'b1;

  always @(posedge pclk) begin
    bit applies;
    applies = prst_seen_s2 == 1'b0;
    prst_seen_s2 = prst_seen_s1;
    prst_seen_s1 = presetn_pin;
    if (applies) begin
      #1;
      if (apb_irq !== 1'b0)
        fail($sformatf("apb_irq %b after a pclk edge at which the APB reset applies", apb_irq));
    end
  end

  // APB MASTER
  // One process drives the bus and serves every caller's access in turn, so the access is
  // built once and not at each of its calls.
  bit apb_busy;
  apb_request apb_queue [$];
  event apb_posted;
  event apb_served;

  task automatic apb_serve(apb_request q);
    int waits;
    bit in_reset;
    apb_busy = 1;
    in_reset = !presetn || apb_quiet > 0 || apb_reset_edges > 0;

    // The pins follow pclk 2.5 ns late, so a call in the last 2.5 ns before a rising
    // edge would reach the block with psel and penable together. It waits for that edge.
    if (!pclk && !pclk_skew)
      @(posedge pclk);

    // setup phase
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= q.write;
    apb_paddr <= q.addr;
    apb_pwdata <= q.wdata;
    @(posedge pclk);

    // access phase
    apb_penable <= 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h never completed", q.addr));
        break;
      end
      @(posedge pclk);
    end
    if (waits > 0 && !in_reset)
      fail($sformatf("APB access to %h took %0d wait states outside reset", q.addr, waits));
    q.rdata = apb_prdata;
    q.err = apb_pslverr;
    if (trace)
      $display("APB %s %h data %h err %0d waits %0d (pclk %0d)", q.write ? "write" : "read", q.addr, q.write ? q.wdata : q.rdata, q.err, waits, pcycle);
    if (!q.write && $isunknown(q.rdata))
      fail($sformatf("unknown apb_prdata from %h", q.addr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwdata <= {$urandom};
    apb_busy = 0;
  endtask

  initial
    forever begin
      apb_request q;
      while (apb_queue.size() == 0)
        @(apb_posted);
      q = apb_queue.pop_front();
      apb_serve(q);
      q.done = 1;
      -> apb_served;
    end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output bit err);
    apb_request q;
    q = new;
    q.write = write;
    q.addr = addr;
    q.wdata = wdata;
    apb_queue.push_back(q);
    -> apb_posted;
    while (!q.done)
      @(apb_served);
    rdata = q.rdata;
    err = q.err;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    apb_access(1, addr, data, rdata, err);
    if (err)
      fail($sformatf("apb_pslverr on write of %h to %h", data, addr));
    if (addr >= A_SLICES && addr <= A_SLICE_QP)
      staging[(addr - A_SLICES) >> 2] = data;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    apb_access(0, addr, 32'h0, data, err);
    if (err)
      fail($sformatf("apb_pslverr on read of %h", addr));
  endtask

  task automatic wait_not_busy(int limit);
    logic [31:0] st;
    int n;
    n = 0;
    apb_read(A_STATUS, st);
    while (st[0]) begin
      n++;
      if (n > limit) begin
        fail("STATUS.BUSY never fell: the settings transfer did not complete");
        return;
      end
      repeat (4) @(posedge pclk);
      apb_read(A_STATUS, st);
    end
  endtask

  // Commit of the staging set; the caller knows the core can take it.
  task automatic apb_commit();
    logic [31:0] rdata;
    bit err;
    wait_not_busy(400);
    apb_access(1, A_CTRL, 32'h1, rdata, err);
    if (err)
      fail("COMMIT refused while STATUS.BUSY was low");
    committed = staging;
  endtask

  // RESETS
  realtime core_reset_fall;
  realtime core_reset_rise;

  task automatic core_reset(int length);
    @(posedge clk);
    rst_n <= 1'b0;
    core_reset_fall = $realtime;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    core_reset_rise = $realtime;
  endtask

  task automatic apb_reset(int length);
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (length) @(posedge pclk);
    presetn <= 1'b1;
    staging = defaults;
    committed = defaults;
  endtask

  task automatic expect_core_set(set_t s);
    cands.delete();
    cands_then.delete();
    cands_then_valid.delete();
    cands.push_back(s);
    cands_then.push_back(s);
    cands_then_valid.push_back(0);
  endtask

  task automatic wait_settled(int limit);
    longint start;
    start = cycle;
    while (awaiting || first_q.size() != 0) begin
      if (cycle - start > limit) begin
        fail("no first quantizers after the settings transfer");
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_idle(int quiet);
    while (!all_idle())
      @(posedge clk);
    repeat (quiet) @(posedge clk);
    if (!all_idle())
      fail("port activity after every row was done");
  endtask

  // ID of the build under test, in every run
  function automatic void id_check(string where, logic [31:0] id);
    if (id[31:12] != 20'h5BEC0 || id[7:0] != EXPECTED_REVISION || id[11:8] < 2 || id[11:8] > 4)
      fail($sformatf("%s: ID reads %h, expected 5bec0 with 2 to 4 engines and revision %h", where, id, EXPECTED_REVISION));
  endfunction

  // SCENARIO STEPS
  task automatic bring_up();
    logic [31:0] id;
    rst_n <= 1'b0;
    presetn <= 1'b0;
    default_regs(defaults);
    staging = defaults;
    committed = defaults;
    repeat (12) @(posedge clk);
    repeat (5) @(posedge pclk);

    // access in the first pclk cycle after presetn
    presetn <= 1'b1;
    apb_read(A_ID, id);
    id_check("first access after presetn", id);
    apb_read(A_ID, id);
    id_check("bring-up", id);
    engines = clip(2, 4, int'(id[11:8]));
    expect_core_set(decode(defaults, engines));
    @(posedge clk);
    rst_n <= 1'b1;
    wait_settled(4000);
  endtask

  // Programs the case's first set and restarts the core on it.
  task automatic program_case();
    for (int i = 0; i < case_first_commit; i++)
      if (items[i].kind == 0)
        apb_write(items[i].addr, items[i].data);
    case_set = staging;
    apb_commit();
    wait_not_busy(400);
    expect_core_set(decode(committed, engines));

    // the case's first row is offered through the reset and in its first cycle
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    early_pushed = -1;
    if (items.size() > case_first_commit + 1 && items[case_first_commit + 1].kind == 2) begin
      early_pushed = case_first_commit + 1;
      todo[case_rows[items[early_pushed].row].slice].push_back(row_from_case(case_rows[items[early_pushed].row]));
      early_ok = 1;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait_settled(4000);
  endtask

  // Sends the case's items from index first; commits act as barriers.
  task automatic run_items(int first, int last_row);
    for (int i = first; i < items.size(); i++) begin
      if (items[i].kind == 0) begin
        wait_idle(0);
        apb_write(items[i].addr, items[i].data);
      end else if (items[i].kind == 1) begin
        wait_idle(0);
        apb_commit();
        wait_not_busy(400);
        model_capture(decode(committed, engines));
      end else if (i != early_pushed) begin
        if (last_row >= 0 && items[i].row > last_row)
          break;
        todo[case_rows[items[i].row].slice].push_back(row_from_case(case_rows[items[i].row]));
      end
    end
  endtask

  task automatic snapshot_check(string where);
    logic [31:0] v;
    logic [31:0] st;
    longint lo;
    longint hi;
    bit ok;
    int still;
    int big;
    lo = cycle;
    apb_write(A_CTRL, 32'h2);
    apb_read(A_STATUS, st);
    while (st[1])
      apb_read(A_STATUS, st);
    hi = cycle;
    still = hyp_still[0];
    big = hyp_big[0];
    apb_read(A_SNAP_ROWS, v);
    if (v[15:0] != 16'(cnt_rows))
      fail($sformatf("%s: SNAP_ROWS %0d, expected %0d", where, v[15:0], cnt_rows));
    apb_read(A_SNAP_REENCODES, v);
    if (v[15:0] != 16'(cnt_reenc))
      fail($sformatf("%s: SNAP_REENCODES %0d, expected %0d", where, v[15:0], cnt_reenc));
    apb_read(A_SNAP_STILL_OVER, v);
    if (v[15:0] != 16'(still))
      fail($sformatf("%s: SNAP_STILL_OVER %0d, expected %0d", where, v[15:0], still));
    apb_read(A_SNAP_BIG_ROWS, v);
    if (v[15:0] != 16'(big))
      fail($sformatf("%s: SNAP_BIG_ROWS %0d, expected %0d", where, v[15:0], big));
    apb_read(A_SNAP_ERR_COUNT, v);
    if (v[15:0] != 16'(cnt_err))
      fail($sformatf("%s: SNAP_ERR_COUNT %0d, expected %0d", where, v[15:0], cnt_err));
    apb_read(A_SNAP_FULLNESS, v);
    ok = 0;
    foreach (hyp_f[h])
      for (longint n = ticks_at(lo); n <= ticks_at(hi); n++)
        if (n >= hyp_ticks[h] && drained(hyp_f[h], n - hyp_ticks[h]) == longint'(v[23:0]))
          ok = 1;
    if (!ok)
      fail($sformatf("%s: SNAP_FULLNESS %0d, expected %0d less the drain", where, v[23:0], hyp_f[0]));
    $display("%s: rows %0d, re-encodes %0d, still over %0d, big rows %0d, errors %0d, fullness %0d", where, cnt_rows, cnt_reenc, still, big, cnt_err, v[23:0]);
  endtask

  // Interrupt flags after a snapshot, then cleared by W1C.
  task automatic irq_check(string where);
    logic [31:0] v;
    logic [3:0] want;
    want = {hyp_big[0] != 0, hyp_still[0] != 0, flag_reenc, flag_order};
    apb_read(A_IRQ_STATUS, v);
    if (v[3:0] != want)
      fail($sformatf("%s: IRQ_STATUS %b, expected %b", where, v[3:0], want));
    apb_write(A_IRQ_ENABLE, 32'hF);
    repeat (3) @(posedge pclk);
    if (apb_irq !== (want != 0))
      fail($sformatf("%s: apb_irq %b with IRQ_STATUS %b enabled", where, apb_irq, want));
    apb_write(A_IRQ_STATUS, 32'hF);
    apb_read(A_IRQ_STATUS, v);
    if (v[3:0] != 0)
      fail($sformatf("%s: IRQ_STATUS %b after clearing", where, v[3:0]));
    repeat (3) @(posedge pclk);
    if (apb_irq !== 1'b0)
      fail($sformatf("%s: apb_irq stays high after clearing", where));
    apb_write(A_IRQ_ENABLE, 32'h0);
  endtask

  // Staging registers read back as written.
  task automatic readback_check(string where, regs_t want);
    logic [31:0] v;
    for (int i = 0; i < SET_REGS; i++) begin
      apb_read(A_SLICES + 12'(4 * i), v);
      if (v != want[i])
        fail($sformatf("%s: register %h reads %h, expected %h", where, A_SLICES + 12'(4 * i), v, want[i]));
    end
  endtask

  // One generated row of every active slice, each the first of a frame.
  task automatic one_row_each(int beats, int density);
    for (int s = 0; s < g_set.slices; s++)
      todo[s].push_back(row_generated(s, beats, 1, 0, density));
    wait_idle(20);
  endtask

  // One generated frame of every active slice, in its own geometry.
  task automatic one_frame_each(int density);
    for (int s = 0; s < g_set.slices; s++)
      for (int r = 0; r < act[s].rows; r++)
        todo[s].push_back(row_generated(s, act[s].beats, r == 0, r, density));
    wait_idle(20);
  endtask

  // A variant of the case's set that the core's behaviour tells apart.
  function automatic regs_t variant(regs_t base, int k);
    regs_t v;
    v = base;
    v[2] = 32'd4 + 32'(k % 3);
    v[1] = 32'd1;
    v[7] = {16'h0, 2'b0, 6'd40, 2'b0, 6'd3};
    v[8] = {2'b0, 6'(9 + k), 2'b0, 6'(17 + k), 2'b0, 6'(33 + k), 2'b0, 6'(5 + k)};
    return v;
  endfunction

  task automatic write_set(regs_t r);
    for (int i = 0; i < SET_REGS; i++)
      apb_write(A_SLICES + 12'(4 * i), r[i]);
  endtask

  // SCENARIOS
  task automatic run_plain(string label);
    longint start;
    replay = 1;
    start = cycle;
    run_items(case_first_commit + 1, -1);
    wait_idle(50);
    $display("FIGURE cycles %0d", cycle - start);
    snapshot_check(label);
    irq_check(label);
  endtask

  task automatic run_throughput();
    longint pm;
    oldest_first = 1;
    replay = 1;
    run_items(case_first_commit + 1, -1);
    wait_idle(50);
    snapshot_check("throughput");
    if (sum_c == 0)
      fail("throughput: no rows timed");
    else begin
      pm = (1000 * sum_n) / sum_c;
      $display("throughput: %0d rows, %0d fewest cycles, %0d measured", rows_timed, sum_n, sum_c);
      $display("FIGURE bin_rate_pm %0d", pm);
      if (pm < 900)
        fail($sformatf("bin rate %0d per mille, below 900", pm));
    end
  endtask

  task automatic run_reset_core();
    int total;
    int half;
    regs_t set_a;
    regs_t set_b;
    replay = 1;

    // mid-traffic, with a beat offered across the reset and in its first cycle
    run_items(case_first_commit + 1, -1);
    total = case_rows.size();
    half = 0;
    while (cnt_rows < total / 2 && !all_idle())
      @(posedge clk);
    $display("reset_core: rst_n mid-traffic after %0d accepted rows", cnt_rows);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    expect_core_set(decode(committed, engines));
    early_pushed = -1;
    run_items(case_first_commit + 1, -1);
    early_ok = 1;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    wait_settled(4000);
    wait_idle(50);
    snapshot_check("reset_core after mid-traffic reset");

    // every engine idle and gated, then the first frame again
    repeat (400) @(posedge clk);
    expect_core_set(decode(committed, engines));
    core_reset(8);
    wait_settled(4000);
    for (int i = 0; i < case_rows.size() && i < g_set.slices * 2; i++)
      todo[case_rows[i].slice].push_back(row_from_case(case_rows[i]));
    wait_idle(50);
    snapshot_check("reset_core after idle reset");

    // rst_n swept over a settings transfer, alternating sets (odd and even commits)
    replay = 0;
    set_a = committed;
    for (int k = 0; k < 80; k++) begin
      regs_t next;
      next = (k % 2 == 0) ? variant(set_a, k) : set_a;
      write_set(next);
      repeat ($urandom % 4) @(posedge pclk);
      begin
        logic [31:0] rdata;
        bit err;
        apb_access(1, A_CTRL, 32'h1, rdata, err);
        if (err)
          fail($sformatf("sweep %0d: COMMIT refused", k));
        committed = staging;
      end
      expect_core_set(decode(committed, engines));
      repeat ((k < 72) ? k : 150 + 30 * (k - 72)) @(posedge clk);
      core_reset(8);
      wait_settled(4000);
      wait_not_busy(400);
      one_row_each(3 + ($urandom % 6), 40);
    end
    snapshot_check("reset_core after the sweep");
    readback_check("reset_core", committed);
    refused_commit(set_a);
  endtask

  // A COMMIT while a transfer waits on a pending set is refused; rst_n then takes the waiting set.
  task automatic refused_commit(regs_t base);
    logic [31:0] st;
    logic [31:0] rdata;
    bit err;
    regs_t waiting;

    // the core holds this set pending, as no row ends a frame
    write_set(variant(base, 4));
    apb_commit();
    wait_not_busy(400);
    model_capture(decode(committed, engines));

    // this transfer waits for the pending set to take effect
    waiting = variant(base, 6);
    write_set(waiting);
    apb_commit();
    repeat (20) @(posedge pclk);
    apb_read(A_STATUS, st);
    if (!st[0])
      fail("refused commit: STATUS.BUSY low while the core holds a pending set");

    write_set(variant(base, 9));
    apb_access(1, A_CTRL, 32'h1, rdata, err);
    if (!err)
      fail("COMMIT while STATUS.BUSY completed without apb_pslverr");
    apb_read(A_STATUS, st);
    if (!st[0])
      fail("refused commit: STATUS.BUSY fell after the refused COMMIT");
    readback_check("refused commit", staging);

    // the waiting set, not the staging set, reaches the core after rst_n
    expect_core_set(decode(waiting, engines));
    core_reset(8);
    wait_settled(4000);
    wait_not_busy(400);

    // rows that start a slice without frame_first code from the reset context states
    for (int s = 0; s < g_set.slices; s++)
      todo[s].push_back(row_generated(s, act[s].beats, 0, 0, 45));
    wait_idle(20);
    snapshot_check("reset_core after the refused commit");
  endtask

  tb_row held [4][$];

  task automatic run_reset_apb();
    logic [31:0] v;
    int target;
    set_t dset;
    replay = 1;
    dset = decode(defaults, engines);

    // presetn mid-traffic after one commit: the core keeps coding
    run_items(case_first_commit + 1, -1);
    target = case_rows.size() / 3;
    while (cnt_rows < target && !all_idle())
      @(posedge clk);
    while (!all_idle()) begin
      bit safe;
      safe = 1;
      for (int s = 0; s < g_set.slices; s++)
        if (flying[s].size() == 0 || rowcnt[s] == act[s].rows - 1 || flying[s][0].first)
          safe = 0;
      if (safe)
        break;
      @(posedge clk);
    end
    // rows that finish the current frame wait for the default set's capture, later frames are dropped
    for (int s = 0; s < 4; s++) begin
      held[s].delete();
      for (int i = 0; i < todo[s].size(); i++)
        if (!todo[s][i].first && held[s].size() == i)
          held[s].push_back(todo[s][i]);
      todo[s].delete();
    end
    apb_reset(4);
    apb_read(A_ID, v);
    id_check("reset_apb after presetn", v);
    wait_not_busy(400);
    model_capture(dset);
    for (int s = 0; s < 4; s++)
      todo[s] = held[s];
    readback_check("reset_apb after presetn", defaults);
    apb_read(A_SNAP_ROWS, v);
    if (v != 0)
      fail($sformatf("SNAP_ROWS %0d after presetn", v));
    wait_idle(50);
    replay = 0;

    // frames to let every slice switch to the default set, then a row on it
    for (int s = 0; s < g_set.slices; s++)
      if (!pend_done[s])
        for (int r = rowcnt[s]; r < act[s].rows; r++)
          todo[s].push_back(row_generated(s, act[s].beats, r == 0, r, 30));
    wait_idle(50);
    if (pend_valid)
      fail("reset_apb: default set still pending after a frame of every slice");
    one_row_each(6, 50);
    snapshot_check("reset_apb on the default set");

    // both resets together at their minimum lengths
    fork
      core_reset(8);
      apb_reset(4);
    join
    expect_core_set(dset);
    wait_settled(6000);
    readback_check("reset_apb after both resets", defaults);
    one_row_each(5, 50);

    // presetn alone after an even number of commits
    write_set(case_set);
    apb_commit();
    wait_not_busy(400);
    expect_core_set(decode(committed, engines));
    core_reset(8);
    wait_settled(4000);
    write_set(variant(case_set, 1));
    apb_commit();
    wait_not_busy(400);
    model_capture(decode(committed, engines));
    apb_reset(4);
    outstanding = dset;
    outstanding_valid = 1;
    one_frame_each(30);
    one_frame_each(30);
    if (pend_valid || outstanding_valid)
      fail("reset_apb: default set not in force after two frames");
    one_row_each(6, 50);

    // presetn swept over the transfer that follows rst_n
    for (int k = 0; k < 12; k++) begin
      set_t vset;
      write_set(variant(case_set, k));
      apb_commit();
      wait_not_busy(400);
      vset = decode(committed, engines);
      // the core takes the variant before presetn acts, or the default set
      cands.delete();
      cands_then.delete();
      cands_then_valid.delete();
      cands.push_back(vset);
      cands_then.push_back(dset);
      cands_then_valid.push_back(1);
      cands.push_back(dset);
      cands_then.push_back(dset);
      cands_then_valid.push_back(0);
      core_reset(8);
      repeat (k) @(posedge pclk);
      repeat ($urandom % clk_phases) @(posedge clk);
      apb_reset(4);
      wait_settled(6000);
      wait_not_busy(400);
      if (outstanding_valid) begin
        outstanding_valid = 0;
        model_capture(dset);
      end
      if (pend_valid)
        one_frame_each(30);
      if (pend_valid)
        fail($sformatf("presetn sweep %0d: default set still pending", k));
      one_row_each(4, 50);
    end
    snapshot_check("reset_apb after the sweep");
  endtask

  // INTERRUPT EVENTS
  // The specification gives no delay from an lv_ transfer to the order-error event that
  // it raises, so the event bounds below allow the intake this many clk cycles.
  localparam int INTAKE_CYCLES = 3;

  realtime edge_time [$];               // every pclk edge
  bit irq_after [$];                    // apb_irq 1 ns after each edge
  realtime beat_time [$];               // bad beats of the last row
  int error_mark = 0;
  realtime latest_idle;
  realtime latest_flight;
  realtime latest_handshake;
  bit phase_seen [int];

  always @(posedge pclk)
    if (irq_log) begin
      edge_time.push_back($realtime);
      #1;
      irq_after.push_back(apb_irq);
    end

  function automatic int edge_now();
    return edge_time.size() - 1;
  endfunction

  // Last pclk edge at or before t.
  function automatic int edge_at(realtime t);
    int k;
    k = edge_time.size() - 1;
    while (k > 0 && edge_time[k] > t)
      k--;
    return k;
  endfunction

  // Clk cycles in the time that 'cycles' take at 8 to a pclk cycle. The sweeps across a crossing
  // are written for 8, and a crossing takes its time mostly in pclk cycles.
  function automatic int span(int cycles);
    return cycles * clk_phases / 8;
  endfunction

  function automatic real idle_bound();
    return (INTAKE_CYCLES + 1) * period_ns + 3 * pclk_ns;
  endfunction

  function automatic real flight_bound();
    return (INTAKE_CYCLES + 6) * period_ns + 9 * pclk_ns;
  endfunction

  // From one set's arrival to the next: irq_req falls, irq_ack falls, the next send and its set.
  function automatic real handshake_bound();
    return 6 * period_ns + 6 * pclk_ns;
  endfunction

  // Bounds in silicon, where each first synchronizer stage may miss an edge.
  function automatic real idle_bound_silicon();
    return (INTAKE_CYCLES + 1) * period_ns + 4 * pclk_ns;
  endfunction

  function automatic real flight_bound_silicon();
    return (INTAKE_CYCLES + 8) * period_ns + 12 * pclk_ns;
  endfunction

  // CROSSING MODEL
  // One copy for each delay from a bad beat to core_flags, which is not specified. The
  // copies run from power-on; the bench keeps the one that has matched apb_irq at every pclk
  // edge, and from then on every edge of apb_irq and every IRQ_STATUS read must match it.
  // Only order errors feed it, so it is set aside where other events are raised.
  irq_xing xing [4];
  irq_xing xm;
  int bad_next [4] = '{default: 0};
  bit xm_check = 1'b0;
  bit xm_muted = 1'b0;
  int xm_edges = 0;
  string xm_where;
  realtime clk_edge_at = -1.0;
  realtime pclk_edge_at = -1.0;
  bit tie_seen = 1'b0;
  bit phase_bin [int];                  // pclk edges by their distance after a clk edge, in 10 ps

  initial
    for (int m = 0; m < 4; m++)
      xing[m] = new(m + 1);

  // The model orders the two clocks by time, so an edge of one at the very time of the other
  // would leave it guessing what the block's flops took.
  function automatic void tie_check(string what);
    if (!tie_seen && irq_log) begin
      tie_seen = 1;
      fail($sformatf("%s at %0.3f ns meets a clk edge; the crossing model cannot order them, choose another +pclk_ns", what, $realtime));
    end
  endfunction

  always @(posedge clk)
    if (irq_log) begin
      clk_edge_at = $realtime;
      if (pclk_edge_at == $realtime)
        tie_check("pclk edge");
      for (int m = 0; m < 4; m++) begin
        int due [$];
        due.delete();
        while (bad_next[m] < bad_cycle.size() && bad_cycle[bad_next[m]] + xing[m].delay <= cycle) begin
          if (bad_cycle[bad_next[m]] + xing[m].delay == cycle)
            due.push_back(bad_next[m]);
          bad_next[m]++;
        end
        xing[m].clk_edge(cycle, $realtime, rst_n_pin === 1'b1, presetn_pin === 1'b1, due);
      end
    end

  always @(presetn_pin)
    if (irq_log && clk_edge_at == $realtime)
      tie_check("presetn");

  always @(posedge pclk)
    if (irq_log) begin
      bit write;
      logic [3:0] clear;
      bit enable_write;
      bit model_irq [4];
      int n;
      pclk_edge_at = $realtime;
      if (clk_edge_at == $realtime)
        tie_check("pclk edge");
      if (clk_edge_at >= 0)
        phase_bin[int'($floor(($realtime - clk_edge_at) * 100.0))] = 1;
      write = apb_psel_pin === 1'b1 && apb_penable_pin === 1'b1 && apb_pwrite_pin === 1'b1 && apb_pready === 1'b1;
      clear = (write && apb_paddr_pin[11:2] == A_IRQ_STATUS[11:2]) ? apb_pwdata_pin[3:0] : 4'b0;
      enable_write = write && apb_paddr_pin[11:2] == A_IRQ_ENABLE[11:2];
      for (int m = 0; m < 4; m++) begin
        xing[m].pclk_edge(presetn_pin === 1'b1, clear, enable_write, apb_pwdata_pin[3:0]);
        model_irq[m] = xing[m].irq;
      end
      n = xm_edges;
      xm_edges++;
      #1;
      // apb_irq shows the bank's start state until the APB reset first applies
      if (p_xcheck_on && !$isunknown(apb_irq))
        for (int m = 0; m < 4; m++)
          if (apb_irq !== model_irq[m]) begin
            if (xing[m].consistent)
              xing[m].first_mismatch = n;
            xing[m].consistent = 0;
            if (xing[m] == xm && xm_check && !xm_muted) begin
              xm_muted = 1;
              fail($sformatf("%s, %s: apb_irq %b at pclk edge %0d, the crossing model gives %b (%s)", test_name, xm_where, apb_irq, n, model_irq[m], xm_state()));
            end
          end
    end

  function automatic string xm_state();
    xing_set last;
    string text;
    if (xm == null)
      return "no model";
    text = $sformatf("IRQ_STATUS %b, core_flags %b, irq_req %b, irq_ack %b", xm.status, xm.flags, xm.req, xm.ack);
    if (xm.sets.size() != 0) begin
      last = xm.sets[xm.sets.size() - 1];
      text = {text, $sformatf(", last set sent at clk edge %0d, arrived %0d times", last.cycle, last.arrivals)};
    end
    return text;
  endfunction

  // More order errors on an idle crossing, phase after phase, while more than one copy
  // explains every edge. On a drifting pclk the phases of one pclk cycle may not tell two
  // delays apart.
  task automatic xm_more_events();
    int consistent;
    for (int k = 0; k < 64; k++) begin
      consistent = 0;
      for (int m = 0; m < 4; m++)
        consistent += xing[m].consistent;
      if (consistent <= 1)
        return;
      one_event($sformatf("idle crossing to tell the delays apart, phase %0d", k % clk_phases), k % clk_phases);
      clear_check($sformatf("idle crossing to tell the delays apart, phase %0d", k % clk_phases), 4'b0001);
    end
  endtask

  // Keeps the one copy that explains every edge so far.
  task automatic xm_calibrate();
    int found [$];
    xm_more_events();
    for (int m = 0; m < 4; m++)
      if (xing[m].consistent)
        found.push_back(m);
    if (found.size() != 1) begin
      string text;
      text = "";
      for (int m = 0; m < 4; m++)
        text = {text, $sformatf(" delay %0d: first mismatch at pclk edge %0d;", xing[m].delay, xing[m].first_mismatch)};
      fail($sformatf("crossing model: %0d delays from a bad beat to core_flags explain apb_irq, expected one;%s", found.size(), text));
      xm = null;
      xm_check = 0;
      return;
    end
    xm = xing[found[0]];
    xm_check = 1;
    xm_muted = 0;
    $display("%s: the crossing model matches apb_irq with order errors in core_flags %0d clk edges after their beat", test_name, xm.delay);
  endtask

  // An IRQ_STATUS read returns the value before its setup edge or before its access edge.
  function automatic void xm_read_check(string where, logic [3:0] bits, int at);
    if (xm == null || !xm_check || at < 2)
      return;
    if (bits !== xm.status_after[at - 2] && bits !== xm.status_after[at - 1])
      fail($sformatf("%s: IRQ_STATUS %b, the crossing model gives %b before the read's setup edge and %b before its access edge",
                     where, bits, xm.status_after[at - 2], xm.status_after[at - 1]));
  endfunction

  // Returns between 1 and 1.5 ns after pclk edge n, once apb_irq of that edge is logged.
  task automatic to_edge(int n);
    while (edge_time.size() <= n) begin
      @(posedge pclk);
      #0.1;
    end
    while (irq_after.size() <= n)
      #0.25;
  endtask

  // One access; 'at' is the pclk edge that ends its access phase.
  task automatic access_at(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata, output int at);
    bit err;
    apb_access(write, addr, data, rdata, err);
    #0.5;
    at = edge_now();
    if (err)
      fail($sformatf("%s: apb_pslverr on an access to %h", test_name, addr));
  endtask

  // Write of 1 to IRQ_STATUS started at pclk edge 'first'; its access phase ends at first + 2.
  task automatic clear_from(int first, string where, output int w);
    logic [31:0] v;
    to_edge(first);
    if (edge_now() != first || $realtime > edge_time[first] + 2.0)
      fail($sformatf("%s, %s: write started late", test_name, where));
    access_at(1, A_IRQ_STATUS, 32'h1, v, w);
  endtask

  task automatic irq_read(output logic [3:0] bits, output int at);
    logic [31:0] v;
    access_at(0, A_IRQ_STATUS, 32'h0, v, at);
    bits = v[3:0];
    if (v[31:4] !== 28'h0)
      fail($sformatf("%s: IRQ_STATUS reads %h, unused bits set", test_name, v));
    xm_read_check({test_name, ", ", xm_where}, bits, at);
  endtask

  task automatic expect_status(string where, logic [3:0] want);
    logic [3:0] bits;
    int at;
    irq_read(bits, at);
    if (bits !== want)
      fail($sformatf("%s, %s: IRQ_STATUS %b, expected %b", test_name, where, bits, want));
  endtask

  // Write of 1: apb_irq falls at the next pclk edge, and the next access reads 0.
  task automatic clear_check(string where, logic [3:0] data);
    logic [31:0] v;
    logic [3:0] bits;
    int at;
    int read_at;
    access_at(1, A_IRQ_STATUS, {28'h0, data}, v, at);
    irq_read(bits, read_at);
    if (bits !== 4'b0)
      fail($sformatf("%s, %s: IRQ_STATUS %b in the access after a write of %b, expected 0000", test_name, where, bits, data));
    to_edge(at + 1);
    if (irq_after[at - 1] && !irq_after[at])
      fail($sformatf("%s, %s: apb_irq fell at the edge of the write of %b, not at the next edge", test_name, where, data));
    if (irq_after[at + 1] !== 1'b0)
      fail($sformatf("%s, %s: apb_irq still high at the pclk edge after the write of %b", test_name, where, data));
  endtask

  // Waits for idle rows and an idle crossing; returns 1.5 ns after pclk edge 'start', 'phase' clk edges on.
  task automatic align(int phase, output int start);
    wait_idle(20);
    repeat (12) @(posedge pclk);
    #1.5;
    start = edge_now();
    if (phase > 0) begin
      repeat (phase) @(posedge clk);
      #0.1;
    end
  endtask

  tb_row last_bad_row;

  // Next row of slice 0, with a wrong beat index at beat 'first' and, unless negative, at beat 'second'.
  task automatic push_bad_row(int first, int second, int density);
    tb_row r;
    r = row_generated(0, act[0].beats, rowcnt[0] == 0, rowcnt[0], density);
    r.lv[first][82:69] = 14'(first + 100);
    if (second >= 0)
      r.lv[second][82:69] = 14'(second + 100);
    error_mark = error_beat_time.size();
    last_bad_row = r;
    todo[0].push_back(r);
  endtask

  // Index of the first counted order error of row r, or the number of order errors when it has none.
  function automatic int bad_index(tb_row r);
    foreach (bad_row[i])
      if (bad_row[i] == r)
        return i;
    return bad_row.size();
  endfunction

  // Transfer times of the first 'count' of the row's 'total' bad beats.
  task automatic bad_beat_times(int count, int total);
    int waited;
    waited = 0;
    while (error_beat_time.size() < error_mark + count && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    #0.1;
    if (error_beat_time.size() < error_mark + count || error_beat_time.size() > error_mark + total)
      fail($sformatf("%s: %0d order errors counted for a row of %0d bad beats", test_name, error_beat_time.size() - error_mark, total));
    beat_time.delete();
    for (int i = error_mark; i < error_beat_time.size() && i < error_mark + count; i++)
      beat_time.push_back(error_beat_time[i]);
    while (beat_time.size() < count)
      beat_time.push_back($realtime);
  endtask

  // First edge from 'from' on with apb_irq high, at most 'limit' edges on; -1 if none.
  task automatic await_irq(int from, int limit, output int at);
    at = -1;
    for (int k = from; k <= from + limit; k++) begin
      to_edge(k);
      if (irq_after[k]) begin
        at = k;
        return;
      end
    end
  endtask

  // Delay from an event at t to the edge at which IRQ_STATUS took it, against a bound.
  function automatic realtime arrival_delay(string where, realtime t, int arrival, real bound);
    realtime delay;
    if (arrival < 0) begin
      fail($sformatf("%s, %s: the order error at %0.3f ns never showed in IRQ_STATUS", test_name, where, t));
      return 0;
    end
    delay = edge_time[arrival] - t;
    if (delay <= 0)
      fail($sformatf("%s, %s: IRQ_STATUS set at %0.3f ns, before the order error at %0.3f ns", test_name, where, edge_time[arrival], t));
    else if (delay > bound)
      fail($sformatf("%s, %s: the order error at %0.3f ns showed in IRQ_STATUS at %0.3f ns, %0.3f ns later, above the bound of %0.3f ns",
                     test_name, where, t, edge_time[arrival], delay, bound));
    return delay;
  endfunction

  // apb_irq follows IRQ_STATUS one edge later, so the set arrived the edge before 'rise'.
  function automatic void note_idle(string where, realtime t, int rise);
    realtime delay;
    int phase;
    delay = arrival_delay(where, t, (rise < 0) ? -1 : rise - 1, idle_bound());
    if (drift)
      void'(arrival_delay({where, ", silicon bound"}, t, (rise < 0) ? -1 : rise - 1, idle_bound_silicon()));
    if (delay > latest_idle)
      latest_idle = delay;
    phase = int'((t - edge_time[edge_at(t)]) / period_ns - 0.5) % clk_phases;
    phase_seen[phase] = 1;
  endfunction

  // One order error on an idle crossing, seen through apb_irq.
  task automatic one_event(string where, int phase);
    int start;
    int rise;
    align(phase, start);
    push_bad_row(4, -1, 3);
    bad_beat_times(1, 1);
    await_irq(start, 40, rise);
    note_idle(where, beat_time[0], rise);
  endtask

  // apb_irq at every edge from 'first' to 'last' equals 'level'.
  task automatic irq_level_check(string where, int first, int last, bit level);
    to_edge(last);
    for (int k = first; k <= last; k++)
      if (irq_after[k] !== level) begin
        fail($sformatf("%s, %s: apb_irq %b at pclk edge %0d, expected %b throughout", test_name, where, irq_after[k], k - first, level));
        return;
      end
  endtask

  // presetn for the interface's minimum of 4 pclk cycles; 'fall' is the edge that drives it low.
  task automatic apb_reset_at(output int fall);
    @(posedge pclk);
    #1.5;
    fall = edge_now() + 1;
    apb_reset(4);
    #0.5;
  endtask

  task automatic enable_check(string where, logic [31:0] want);
    logic [31:0] v;
    apb_read(A_IRQ_ENABLE, v);
    if (v !== want)
      fail($sformatf("%s, %s: IRQ_ENABLE %h, expected %h", test_name, where, v, want));
  endtask

  // Back to the default set in force at once, after presetn has sent it as a new commit.
  task automatic settle_apb_reset(set_t dset);
    wait_not_busy(400);
    model_capture(dset);
    wait_idle(20);
    expect_core_set(dset);
    core_reset(8);
    wait_settled(4000);
  endtask

  // CASE OUTCOMES
  // Fate of an order error in the crossing model, by its index among the bad beats.
  localparam int FATE_NONE = 0;         // not in core_flags yet
  localparam int FATE_DROPPED = 1;      // cleared in core_flags by rst_n
  localparam int FATE_HELD = 2;         // still in core_flags
  localparam int FATE_CUT = 3;          // its set was in flight when the core saw presetn
  localparam int FATE_LOST = 4;         // its set never arrived
  localparam int FATE_TWICE = 5;        // its set arrived more than once
  localparam int FATE_ONCE = 6;         // its set arrived once

  int xm_set_mark = 0;
  bit absorb_on = 1'b0;
  bit absorb_busy = 1'b0;
  int absorb_rises [$];

  // Starts a case: its label for the model's messages and its place in the records.
  task automatic xm_case(string where);
    xm_where = where;
    xm_muted = 0;
    if (xm != null)
      xm_set_mark = xm.sets.size();
  endtask

  function automatic int xm_fate(int id);
    xing_event e;
    xing_set st;
    if (xm == null || !xm.events.exists(id))
      return FATE_NONE;
    e = xm.events[id];
    if (e.dropped)
      return FATE_DROPPED;
    if (e.set_no < 0)
      return FATE_HELD;
    st = xm.sets[e.set_no];
    if (st.cut)
      return FATE_CUT;
    if (st.arrivals == 0)
      return FATE_LOST;
    if (st.arrivals > 1)
      return FATE_TWICE;
    return FATE_ONCE;
  endfunction

  function automatic string fate_text(int fate);
    case (fate)
      FATE_NONE: return "not in core_flags";
      FATE_DROPPED: return "dropped in core_flags by rst_n";
      FATE_HELD: return "held in core_flags";
      FATE_CUT: return "in flight when the core saw presetn";
      FATE_LOST: return "sent and never arrived";
      FATE_TWICE: return "arrived more than once";
      default: return "arrived once";
    endcase
  endfunction

  // The pclk edge at which the set carrying order error 'id' arrived, or -1.
  function automatic int xm_arrival(int id);
    if (xm == null || !xm.events.exists(id) || xm.events[id].set_no < 0)
      return -1;
    return xm.sets[xm.events[id].set_no].first_edge;
  endfunction

  // The specification's outcome for every set of the case, once its handshake is over: a set
  // arrives exactly once unless presetn cut it, and a cut set never arrives after that reset.
  function automatic void xm_sets_check(string where);
    int last_reset;
    if (xm == null)
      return;
    last_reset = (xm.prst_last.size() != 0) ? xm.prst_last[xm.prst_last.size() - 1] : -1;
    for (int i = xm_set_mark; i < xm.sets.size(); i++) begin
      xing_set st;
      st = xm.sets[i];
      if (!st.cut && st.arrivals != 1)
        fail($sformatf("%s: the set sent at clk edge %0d arrived %0d times in the crossing model, the specification has it arrive once",
                       where, st.cycle, st.arrivals));
      if (st.cut && st.last_edge > last_reset)
        fail($sformatf("%s: the set cut by presetn arrived at pclk edge %0d in the crossing model, after the APB reset ended at edge %0d",
                       where, st.last_edge, last_reset));
    end
  endfunction

  // Arrival of order error 'id' against the bound of its crossing: idle when its set went at
  // once, in flight otherwise. An event raised before the end of an APB reset is timed from
  // that end, with the idle bound if its own set waited for the reset or went while the reset
  // still held the synchronizer clear. On a drifting pclk the silicon bounds are checked too.
  function automatic void arrival_bound(string where, int id);
    xing_set st;
    int arrival;
    int reset_end;
    bit busy;
    realtime from;
    arrival = xm_arrival(id);
    if (arrival < 0)
      return;
    st = xm.sets[xm.events[id].set_no];
    busy = st.cycle > xm.events[id].cycle + 1;
    from = error_beat_time[id];
    reset_end = (xm.prst_last.size() != 0) ? xm.prst_last[xm.prst_last.size() - 1] : -1;
    if (reset_end >= 0 && reset_end < arrival && edge_time[reset_end] > from) begin
      from = edge_time[reset_end];
      if (xm.events[id].held || st.time_sent < edge_time[reset_end])
        busy = 0;
    end
    void'(arrival_delay(where, from, arrival, busy ? flight_bound() : idle_bound()));
    if (drift)
      void'(arrival_delay({where, ", silicon bound"}, from, arrival, busy ? flight_bound_silicon() : idle_bound_silicon()));
  endfunction

  // Clears ORDER_ERR at every rise of apb_irq while absorb_on is set, so that each arrival shows.
  task automatic absorber();
    int k;
    int w;
    logic [31:0] v;
    absorb_busy = 1;
    k = edge_now() + 1;
    while (absorb_on) begin
      to_edge(k);
      if (k > 0 && irq_after[k] && !irq_after[k - 1]) begin
        absorb_rises.push_back(k);
        // a set that arrives in the cycle of the write keeps its bit, and counts again
        for (int tries = 0; tries < 4; tries++) begin
          access_at(1, A_IRQ_STATUS, 32'h1, v, w);
          to_edge(w + 1);
          if (!irq_after[w + 1])
            break;
          absorb_rises.push_back(w + 1);
        end
        k = w + 1;
      end
      k++;
    end
    absorb_busy = 0;
  endtask

  task automatic absorb_start();
    absorb_rises.delete();
    absorb_on = 1;
    fork
      absorber();
    join_none
    #0;
  endtask

  task automatic absorb_stop();
    absorb_on = 0;
    while (absorb_busy)
      @(posedge pclk);
  endtask

  // Waits until the crossing model is idle with every counted order error taken, then 'quiet' more pclk edges.
  task automatic crossing_idle(string where, int quiet);
    int waited;
    int still;
    waited = 0;
    still = 0;
    while (still < quiet) begin
      @(posedge pclk);
      waited++;
      if (xm == null || (xm.idle() && bad_next[xm.delay - 1] == bad_cycle.size()))
        still++;
      else
        still = 0;
      if (waited > 2000) begin
        fail($sformatf("%s: the event crossing did not go idle (%s)", where, xm_state()));
        return;
      end
    end
  endtask


  // EVERY EVENT
  // Payload bytes of a row's first and re-encoded passes from the coder's present context
  // state. The coder is left in the state after the re-encoded pass.
  function automatic void row_bytes(tb_row r, output int bytes1, output int bytes2, output bit fits);
    int lev [$];
    int rq_lev [$];
    int start_state [CONTEXTS];
    int start_mps [CONTEXTS];
    foreach (r.lv[b])
      for (int l = 0; l < 4; l++)
        lev.push_back(int'($signed(r.lv[b][16*l +: 16])));
    fits = store_words(lev) <= 256;
    start_state = coder.state;
    start_mps = coder.mps;
    coder.code_row(lev);
    bytes1 = coder.bytes.size();
    foreach (lev[i])
      rq_lev.push_back(requant(lev[i]));
    coder.state = start_state;
    coder.mps = start_mps;
    coder.code_row(rq_lev);
    bytes2 = coder.bytes.size();
  endfunction

  // One slice of 640-beat rows, two to a frame, with the given MARK, in force at once after rst_n.
  task automatic event_settings(int qp, int mark);
    regs_t r;
    default_regs(r);
    r[0] = 32'd1;
    r[1] = 32'd2;
    r[2] = 32'd640;
    r[5] = 32'(mark);
    r[8] = 32'(qp);
    write_set(r);
    apb_commit();
    wait_not_busy(400);
    wait_idle(20);
    expect_core_set(decode(committed, engines));
    core_reset(8);
    wait_settled(4000);
  endtask

  // The set of one event: its edge, bits, apb_irq, and its time against the event's evidence
  // at the ports. No delay from a row to its event is given, so the set must come after
  // 'after' and within the idle bound of 'evidence', which the event precedes.
  task automatic event_arrival(string where, logic [3:0] want, realtime after, output int arrival);
    int rise;
    await_irq(edge_now(), 4000, rise);
    arrival = (rise < 0) ? -1 : rise - 1;
    if (arrival < 0) begin
      fail($sformatf("%s, %s: no set arrived", test_name, where));
      return;
    end
    if (edge_time[arrival] <= after)
      fail($sformatf("%s, %s: the set arrived at %0.3f ns, before the row had given cause at %0.3f ns", test_name, where, edge_time[arrival], after));
    expect_status(where, want);
  endtask

  function automatic void evidence_bound(string where, int arrival, realtime evidence);
    if (arrival < 0)
      return;
    if (evidence == 0)
      fail($sformatf("%s, %s: the ports never showed the row's outcome", test_name, where));
    else if (edge_time[arrival] > evidence + idle_bound())
      fail($sformatf("irq_clear, %s: the set arrived %0.3f ns after the ports showed its cause, above the bound of %0.3f ns",
                     where, edge_time[arrival] - evidence, idle_bound()));
    else if (drift && edge_time[arrival] > evidence + idle_bound_silicon())
      fail($sformatf("%s, %s: the set arrived above the silicon bound", test_name, where));
  endfunction

  // REENCODE, STILL_OVER and BIG_ROW from their own rows, each alone in IRQ_ENABLE, then
  // apb_irq held by STILL_OVER while ORDER_ERR is cleared.
  task automatic every_event();
    tb_row row1;
    tb_row row2;
    tb_row row3;
    int bytes1 [3];
    int bytes2 [3];
    bit fits [3];
    int mark;
    int arrival;
    int at;
    logic [31:0] v;
    int qp;
    qp = 24;

    // two rows of a frame: the first re-encodes into the mark, the second stays over it
    row1 = row_generated(0, 640, 1, 0, 50);
    row2 = row_generated(0, 640, 0, 1, 50);
    coder.init(qp);
    row_bytes(row1, bytes1[0], bytes2[0], fits[0]);
    row_bytes(row2, bytes1[1], bytes2[1], fits[1]);
    if (!fits[0] || !fits[1] || bytes2[0] >= bytes1[0] || bytes2[1] == 0)
      fail($sformatf("%s: rows for the re-encode events do not serve (bytes %0d/%0d and %0d/%0d)", test_name, bytes1[0], bytes2[0], bytes1[1], bytes2[1]));
    mark = 8 * bytes2[0] + imin(8 * (bytes1[0] - bytes2[0]), 8 * bytes2[1]) / 2;
    $display("irq_clear: event rows of %0d and %0d bytes, re-encoded %0d and %0d, MARK %0d", bytes1[0], bytes1[1], bytes2[0], bytes2[1], mark);
    event_settings(qp, mark);
    xm_check = 0;
    xm_where = "every event";

    // REENCODE alone
    apb_write(A_IRQ_ENABLE, 32'h2);
    expect_status("before the re-encode", 4'b0000);
    todo[0].push_back(row1);
    event_arrival("re-encode", 4'b0010, 0, arrival);
    while (row1.verdict != 2 && row1.accepted == 0)
      @(posedge clk);
    if (row1.verdict != 2)
      fail({test_name, ": the first event row was not re-encoded"});
    if (arrival >= 0 && edge_time[arrival] <= row1.t_end)
      fail("irq_clear, re-encode: the set arrived before the row's last beat");
    evidence_bound("re-encode", arrival, row1.t_verdict);
    clear_check("re-encode", 4'b0010);
    wait_idle(20);
    repeat (12) @(posedge pclk);
    expect_status("re-encoded row accepted under the mark", 4'b0000);

    // REENCODE then STILL_OVER, each showing alone on apb_irq
    apb_write(A_IRQ_ENABLE, 32'h6);
    todo[0].push_back(row2);
    event_arrival("re-encode before still over", 4'b0010, 0, arrival);
    while (row2.verdict != 2 && row2.accepted == 0)
      @(posedge clk);
    if (row2.verdict != 2)
      fail({test_name, ": the second event row was not re-encoded"});
    if (arrival >= 0 && edge_time[arrival] <= row2.t_end)
      fail("irq_clear, re-encode before still over: the set arrived before the row's last beat");
    evidence_bound("re-encode before still over", arrival, row2.t_verdict);
    clear_check("re-encode before still over", 4'b0010);
    event_arrival("still over", 4'b0100, row2.t_last_rq, arrival);
    while (!row2.accepted)
      @(posedge clk);
    evidence_bound("still over", arrival, row2.t_accept);

    // apb_irq held by STILL_OVER while ORDER_ERR is cleared, then falling with STILL_OVER
    access_at(1, A_IRQ_ENABLE, 32'h5, v, at);
    irq_level_check("ORDER_ERR enabled beside STILL_OVER", at - 2, at + 2, 1'b1);
    push_bad_row(4, -1, 3);
    bad_beat_times(1, 1);
    while (edge_time[edge_now()] < beat_time[0] + idle_bound())
      @(posedge pclk);
    #1.5;
    expect_status("order error beside still over", 4'b0101);
    access_at(1, A_IRQ_STATUS, 32'h1, v, at);
    expect_status("ORDER_ERR cleared, STILL_OVER kept", 4'b0100);
    irq_level_check("ORDER_ERR cleared, STILL_OVER kept", at - 1, at + 4, 1'b1);
    clear_check("STILL_OVER cleared after ORDER_ERR", 4'b0100);
    wait_idle(20);

    // BIG_ROW alone, from a row too large for the store, pushing an empty buffer over the mark
    row3 = row_generated(0, 640, 1, 0, 100);
    coder.init(qp);
    row_bytes(row3, bytes1[2], bytes2[2], fits[2]);
    if (fits[2])
      fail({test_name, ": the big row fits the store"});
    event_settings(qp, 4 * bytes1[2]);
    xm_check = 0;
    apb_write(A_IRQ_ENABLE, 32'h8);
    expect_status("before the big row", 4'b0000);
    todo[0].push_back(row3);
    event_arrival("big row", 4'b1000, 0, arrival);
    while (!row3.accepted)
      @(posedge clk);
    if (arrival >= 0 && edge_time[arrival] <= row3.t_end)
      fail("irq_clear, big row: the set arrived before the row's last beat");
    evidence_bound("big row", arrival, row3.t_accept);
    clear_check("big row", 4'b1000);
    wait_idle(20);
    repeat (12) @(posedge pclk);
    expect_status("after the big row", 4'b0000);
    apb_write(A_IRQ_ENABLE, 32'h0);
  endtask


  // RESETS ACROSS A HANDSHAKE
  localparam int RESET_CORE = 0;
  localparam int RESET_APB = 1;
  localparam int RESET_BOTH = 2;

  // Outcomes counted over a sweep, by reset kind.
  localparam int OUT_SENT_BEFORE = 0;   // sent before the reset, arrived once
  localparam int OUT_DROPPED = 1;       // dropped in core_flags by rst_n
  localparam int OUT_CUT = 2;           // in flight when the core saw presetn, dropped
  localparam int OUT_HELD = 3;          // held through presetn, arrived after it
  localparam int OUT_CLEARED = 4;       // arrived before presetn, cleared by it
  localparam int OUT_AFTER = 5;         // raised after the reset, arrived once
  localparam int OUT_NONE = 6;          // row flushed before its bad beat
  int outcomes [3][7];

  function automatic string kind_name(int kind);
    case (kind)
      RESET_CORE: return "rst_n";
      RESET_APB: return "presetn";
      default: return "both resets";
    endcase
  endfunction


  // Outcome of order error 'id' in the crossing model, with what each reset may do to it.
  function automatic int reset_outcome(int kind, int id, string where);
    int fate;
    int arrival;
    int reset_end;
    longint reset_cycle;
    int outcome;
    bit core;
    bit apb;
    core = kind != RESET_APB;
    apb = kind != RESET_CORE;
    fate = xm_fate(id);
    arrival = xm_arrival(id);
    reset_end = (xm.prst_last.size() != 0) ? xm.prst_last[xm.prst_last.size() - 1] : -1;
    reset_cycle = -1;
    if (core && xm.core_reset_cycles.size() != 0)
      reset_cycle = xm.core_reset_cycles[xm.core_reset_cycles.size() - 1];
    if (kind == RESET_APB && xm.apb_reset_cycles.size() != 0)
      reset_cycle = xm.apb_reset_cycles[xm.apb_reset_cycles.size() - 1];
    if (fate == FATE_NONE)
      outcome = OUT_NONE;
    else if (fate == FATE_DROPPED)
      outcome = OUT_DROPPED;
    else if (fate == FATE_CUT)
      outcome = OUT_CUT;
    else if (fate == FATE_ONCE && xm.events[id].held)
      outcome = OUT_HELD;
    else if (fate == FATE_ONCE && xm.sets[xm.events[id].set_no].cycle < reset_cycle)
      outcome = (apb && arrival <= reset_end) ? OUT_CLEARED : OUT_SENT_BEFORE;
    else if (fate == FATE_ONCE)
      outcome = OUT_AFTER;
    else begin
      fail($sformatf("%s: order error %0d was %s", where, id, fate_text(fate)));
      return OUT_NONE;
    end
    if (kind == RESET_CORE && (outcome == OUT_CUT || outcome == OUT_HELD || outcome == OUT_CLEARED))
      fail($sformatf("%s: rst_n alone left an order error %s", where, fate_text(fate)));
    if (kind == RESET_APB && outcome == OUT_DROPPED)
      fail($sformatf("%s: presetn alone dropped an order error in core_flags", where));
    if (outcome == OUT_HELD && arrival <= reset_end)
      fail($sformatf("%s: the order error held through presetn arrived at pclk edge %0d, inside the reset", where, arrival));
    return outcome;
  endfunction

  // One reset of the given kind at its minimum length, 'offset' - 8 clk cycles after the bad
  // beat of a row, from a random start state: a pclk phase, the upper IRQ_ENABLE bits, a second
  // order error near or far, a SNAP in flight. An access follows in the first pclk cycle
  // after each reset, and for rst_n a row is offered through the reset.
  task automatic reset_case(int kind, int offset, set_t dset);
    string label;
    string where;
    int start;
    int phase;
    int second;
    bit snap;
    logic [3:0] enable;
    logic [3:0] bits;
    logic [31:0] v;
    int at;
    int id;
    int next_id;
    int fate;
    int arrivals;
    bit core;
    bit apb;
    tb_row case_row;
    tb_row next_row;
    core = kind != RESET_APB;
    apb = kind != RESET_CORE;
    phase = $urandom % clk_phases;
    second = ($urandom % 3 == 0) ? -1 : (($urandom % 2) ? 1 + $urandom % 8 : 20 + $urandom % 40);
    snap = ($urandom % 4) == 0;
    enable = {3'($urandom), 1'b1};
    label = $sformatf("%s %0d clk cycles after the bad beat (phase %0d, second error %0d beats on, SNAP %0d, IRQ_ENABLE %b)",
                      kind_name(kind), offset - 8, phase, second, snap, enable);
    where = {test_name, ", ", label};

    apb_write(A_IRQ_ENABLE, 32'(enable));
    align(phase, start);
    xm_case(label);
    if (kind == RESET_CORE)
      absorb_start();
    fork
      begin
        repeat (span(80) + 2 - offset) @(posedge clk);
        push_bad_row(4, (second < 0) ? -1 : 4 + second, 3);
        case_row = last_bad_row;
      end
      if (snap) begin
        to_edge(start + 8);
        apb_write(A_CTRL, 32'h2);
      end
      begin
        // the resets fall 10 pclk cycles after the start, at a clk edge and at the 10th pclk edge
        if (core)
          expect_core_set(apb ? dset : decode(committed, engines));
        fork
          if (core) begin
            repeat (span(80)) @(posedge clk);
            core_reset(8);
          end
          if (core) begin
            repeat (span(80) + 4) @(posedge clk);
            push_bad_row(0, -1, 3);
            next_row = last_bad_row;
            early_ok = 1;
          end
          if (apb) begin
            to_edge(start + 9);
            apb_reset(4);
          end
        join
        #0.5;
        irq_read(bits, at);
      end
    join
    if (bits[3:1] !== 3'b0 || (apb && bits !== 4'b0))
      fail($sformatf("%s: IRQ_STATUS %b in the first access after", where, bits));

    // after presetn the enable is back at 0; it is set again and every later set shows
    if (apb) begin
      enable_check(where, 32'h0);
      apb_write(A_IRQ_ENABLE, 32'(enable));
      absorb_start();
    end
    if (core)
      wait_settled(6000);
    if (snap) begin
      int polls;
      polls = 0;
      apb_read(A_STATUS, v);
      while (v[1] && polls < 100) begin
        apb_read(A_STATUS, v);
        polls++;
      end
      if (v[1])
        fail($sformatf("%s: SNAP_BUSY never fell", where));
    end
    wait_idle(20);
    crossing_idle(where, 16);
    absorb_stop();

    // the specification's outcome of each order error of the case row
    xm_sets_check(where);
    id = bad_index(case_row);
    next_id = core ? bad_index(next_row) : bad_row.size();
    if (xm != null) begin
      int errors_of_row;
      errors_of_row = (second < 0) ? 1 : 2;
      for (int e = 0; e < errors_of_row; e++) begin
        int outcome;
        if (id + e >= bad_cycle.size() || bad_row[id + e] != case_row) begin
          outcomes[kind][OUT_NONE]++;
          continue;
        end
        outcome = reset_outcome(kind, id + e, where);
        outcomes[kind][outcome]++;
        if (outcome == OUT_AFTER || outcome == OUT_SENT_BEFORE || outcome == OUT_HELD)
          arrival_bound($sformatf("%s, order error %0d", label, e + 1), id + e);
      end

      // the order error of the row offered through the reset
      if (core && next_id < bad_cycle.size()) begin
        fate = xm_fate(next_id);
        if (fate != FATE_ONCE)
          fail($sformatf("%s: the order error after the reset was %s, expected to arrive once", where, fate_text(fate)));
        else
          arrival_bound({label, ", order error after the reset"}, next_id);
      end else if (core)
        fail($sformatf("%s: no order error from the row offered through the reset", where));

      // each arrival while ORDER_ERR stays enabled shows once on apb_irq
      if (kind == RESET_CORE) begin
        arrivals = 0;
        for (int i = xm_set_mark; i < xm.sets.size(); i++)
          arrivals += xm.sets[i].arrivals;
        if (absorb_rises.size() != arrivals)
          fail($sformatf("%s: apb_irq rose %0d times, the crossing model has %0d sets arriving", where, absorb_rises.size(), arrivals));
      end
    end
    expect_status({where, ", after the crossing went idle"}, 4'b0000);
    if (kind == RESET_APB)
      settle_apb_reset(dset);
  endtask

  // PRESETN AS A HANDSHAKE CLOSES
  // The first of two order errors in a row has arrived and the second waits in core_flags for
  // the acknowledge to fall when presetn falls, at the first pclk edge after the beat before the
  // second bad beat. Over the phases and gaps the second order error is raised 0 to 3 clk edges
  // before presetn falls, so that it is either sent in the 2 clk edges before the core sees the
  // reset and dropped with that set, or held through the reset and sent after it.
  int closing_seen [4];                 // closing cases by clk edges from the event to presetn
  int closing_cut = 0;
  int closing_held = 0;

  task automatic closing_case(int phase, int gap, set_t dset);
    string label;
    string where;
    int start;
    int at;
    int first_id;
    int id;
    int fate;
    int arrival;
    int reset_end;
    int distance;
    int outcome;
    logic [3:0] bits;
    logic [3:0] want;
    label = $sformatf("presetn after a second order error %0d beats on (phase %0d)", gap, phase);
    where = {test_name, ", ", label};
    apb_write(A_IRQ_ENABLE, 32'h1);
    align(phase, start);
    xm_case(label);
    push_bad_row(4, 4 + gap, 3);
    while (last_bad_row.beats_sent < 4 + gap) begin
      @(posedge clk);
      #0.1;
    end
    apb_reset(4);
    bad_beat_times(2, 2);
    #0.5;
    irq_read(bits, at);
    if (bits !== 4'b0)
      fail($sformatf("%s: IRQ_STATUS %b in the first access after", where, bits));
    enable_check(where, 32'h0);
    wait_idle(20);
    crossing_idle(where, 16);

    // outcome of both order errors, and IRQ_STATUS showing the second only if it arrived after the reset
    xm_sets_check(where);
    first_id = bad_index(last_bad_row);
    id = first_id + 1;
    if (xm != null && id < bad_cycle.size() && bad_row[id] == last_bad_row && xm.events.exists(id)) begin
      void'(reset_outcome(RESET_APB, first_id, {where, ", first order error"}));
      outcome = reset_outcome(RESET_APB, id, {where, ", second order error"});
      fate = xm_fate(id);
      arrival = xm_arrival(id);
      reset_end = xm.prst_last[xm.prst_last.size() - 1];
      if (outcome == OUT_HELD || outcome == OUT_AFTER)
        arrival_bound({label, ", second order error"}, id);
      distance = int'(xm.presetn_pin_cycles[xm.presetn_pin_cycles.size() - 1] - xm.events[id].cycle) - 1;
      if (xm.events[id].closing && distance >= 0 && distance <= 3) begin
        closing_seen[distance]++;
        if (outcome == OUT_CUT)
          closing_cut++;
        if (outcome == OUT_HELD)
          closing_held++;
      end
      want = {3'b0, fate == FATE_ONCE && arrival > reset_end};
      expect_status({label, ", after the crossing went idle"}, want);
      if (want != 0)
        apb_write(A_IRQ_STATUS, 32'h1);
    end else
      fail($sformatf("%s: the crossing model has no second order error of the row", where));
    settle_apb_reset(dset);
  endtask

  task automatic run_irq_reset();
    logic [31:0] v;
    set_t dset;
    replay = 0;
    dset = decode(defaults, engines);
    apb_read(A_ID, v);
    id_check(test_name, v);

    // the delay to core_flags, from an order error at each clk phase
    apb_write(A_IRQ_ENABLE, 32'h1);
    for (int p = 0; p < clk_phases; p++) begin
      one_event($sformatf("idle crossing, phase %0d", p), p);
      clear_check($sformatf("idle crossing, phase %0d", p), 4'b0001);
    end
    xm_calibrate();

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= span(80); offset++)
        reset_case(kind, offset, dset);
      $display("%s: %s sweep, sent before and arrived once %0d, dropped in core_flags %0d, in flight and dropped %0d, held and sent after %0d, arrived before and cleared %0d, raised after %0d, flushed %0d",
               test_name, kind_name(kind), outcomes[kind][OUT_SENT_BEFORE], outcomes[kind][OUT_DROPPED], outcomes[kind][OUT_CUT],
               outcomes[kind][OUT_HELD], outcomes[kind][OUT_CLEARED], outcomes[kind][OUT_AFTER], outcomes[kind][OUT_NONE]);
    end
    for (int gap = span(18); gap <= span(50); gap += 4)
      for (int phase = 0; phase < clk_phases; phase++)
        closing_case(phase, gap, dset);
    $display("%s: presetn as a handshake closes, second order error raised 0, 1, 2 and 3 clk edges before presetn fell in %0d, %0d, %0d and %0d cases, of which %0d dropped in flight and %0d held and sent after",
             test_name, closing_seen[0], closing_seen[1], closing_seen[2], closing_seen[3], closing_cut, closing_held);
    if (closing_seen[0] == 0 || closing_seen[1] == 0 || closing_seen[2] == 0 || closing_seen[3] == 0 || closing_cut == 0 || closing_held == 0)
      fail("irq_reset: the cases as a handshake closes did not reach every distance from 0 to 3 clk edges and both outcomes");
    if (outcomes[RESET_CORE][OUT_SENT_BEFORE] == 0 || outcomes[RESET_CORE][OUT_DROPPED] == 0)
      fail("irq_reset: the rst_n sweep did not reach both a sent set and a dropped event");
    if (outcomes[RESET_APB][OUT_CUT] == 0 || outcomes[RESET_APB][OUT_HELD] == 0 || outcomes[RESET_APB][OUT_CLEARED] == 0)
      fail("irq_reset: the presetn sweep did not reach a set in flight, an event held and a set arrived before it");
    if (outcomes[RESET_BOTH][OUT_CUT] + outcomes[RESET_BOTH][OUT_DROPPED] == 0 || outcomes[RESET_BOTH][OUT_CLEARED] == 0)
      fail("irq_reset: the sweep of both resets did not reach a set cleared and an event lost");
    wait_idle(50);
    snapshot_check("irq_reset");
  endtask


  // RESET RACE
  // A set whose acknowledge the APB side is about to give or has just given when rst_n cuts
  // the core's side, and a new order error as soon as the core takes beats again: a settings
  // transfer is left waiting behind a pending set, so the core takes it at once after the
  // reset.
  int race_old_fails = 0;
  int race_lost = 0;
  int race_cases = 0;
  int race_lost_by_length [int];
  int race_old_by_length [int];

  task automatic race_case(int length, int phase, int offset, logic [31:0] qp_pending, logic [31:0] qp_waiting);
    string label;
    string where;
    int start;
    int w;
    int old_sets;
    int new_sets;
    int new_arrival;
    realtime t_old;
    realtime t_new;
    realtime split;
    logic [31:0] rdata;
    bit err;
    label = $sformatf("rst_n of %0d clk cycles from %0d clk cycles after the order error, phase %0d", length, offset, phase);
    where = {test_name, ", ", label};
    race_cases++;

    // a pending set, and a transfer waiting behind it
    apb_write(A_SLICE_QP, qp_pending);
    apb_commit();
    wait_not_busy(400);
    model_capture(decode(committed, engines));
    apb_write(A_SLICE_QP, qp_waiting);
    apb_access(1, A_CTRL, 32'h1, rdata, err);
    if (err)
      fail($sformatf("%s: COMMIT refused", where));
    committed = staging;

    // the old set, then the reset and the new order error
    align(phase, start);
    absorb_start();
    push_bad_row(4, -1, 3);
    bad_beat_times(1, 1);
    t_old = beat_time[0];
    repeat (offset) @(posedge clk);
    expect_core_set(decode(committed, engines));
    fork
      core_reset(length);
      begin
        repeat (4) @(posedge clk);
        push_bad_row(0, -1, 3);
        early_ok = 1;
      end
    join
    wait_settled(4000);
    bad_beat_times(1, 1);
    t_new = beat_time[0];
    while (edge_time[edge_now()] < t_new + flight_bound() + 12 * pclk_ns)
      @(posedge pclk);
    wait_idle(20);
    absorb_stop();

    // A set reaches IRQ_STATUS at the third pclk edge after its request rises, so nothing
    // that arrives within two pclk cycles of the new order error is its set.
    split = t_new + 2 * pclk_ns;
    if (t_old + idle_bound() >= split)
      fail($sformatf("%s: the two order errors are too close to tell their sets apart", where));
    old_sets = 0;
    new_sets = 0;
    new_arrival = -1;
    foreach (absorb_rises[i])
      if (edge_time[absorb_rises[i] - 1] < split)
        old_sets++;
      else begin
        new_sets++;
        if (new_arrival < 0)
          new_arrival = absorb_rises[i] - 1;
      end
    if (old_sets != 1) begin
      race_old_fails++;
      race_old_by_length[length]++;
      if (race_old_fails <= 3)
        fail($sformatf("%s: the set sent before the reset arrived %0d times, expected once", where, old_sets));
    end
    if (new_sets == 0) begin
      string text;
      race_lost++;
      race_lost_by_length[length]++;
      text = $sformatf("%s: the order error %0.3f ns after rst_n rose never arrived, set lost (old set arrived %s)", where, t_new - core_reset_rise,
                       (old_sets == 0) ? "never" : $sformatf("%0.3f ns after rst_n fell", edge_time[absorb_rises[0] - 1] - core_reset_fall));
      if (race_lost <= 8)
        fail(text);
      else
        $display("%s", text);
    end else if (new_sets > 1)
      fail($sformatf("%s: the order error after the reset arrived %0d times", where, new_sets));
    else begin
      void'(arrival_delay({label, ", order error after the reset"}, t_new, new_arrival, flight_bound()));
      if (drift)
        void'(arrival_delay({label, ", order error after the reset, silicon bound"}, t_new, new_arrival, flight_bound_silicon()));
    end
    expect_status(where, 4'b0000);
    wait_not_busy(400);
  endtask

  task automatic run_irq_reset_race();
    logic [31:0] v;
    regs_t base;
    int length_min;
    int length_max;
    int offset_max;
    if (!$value$plusargs("race_min=%d", length_min))
      length_min = 8;
    if (!$value$plusargs("race_max=%d", length_max))
      length_max = 31;
    if (!$value$plusargs("race_offsets=%d", offset_max))
      offset_max = span(32);
    replay = 0;
    apb_read(A_ID, v);
    id_check(test_name, v);

    // short rows, so that the old row ends soon after the reset
    base = defaults;
    base[2] = 32'd24;
    base[8] = 32'h1C1C_1C1C;
    write_set(base);
    apb_commit();
    wait_not_busy(400);
    expect_core_set(decode(committed, engines));
    core_reset(8);
    wait_settled(4000);
    apb_write(A_IRQ_ENABLE, 32'h1);

    race_cases = 0;
    race_old_fails = 0;
    race_lost = 0;
    for (int length = length_min; length <= length_max; length++)
      for (int phase = 0; phase < clk_phases; phase++)
        for (int offset = 0; offset < offset_max; offset++)
          race_case(length, phase, offset, 32'h1414_1414, 32'h1C1C_1C1C);
    $display("%s: %0d cases, rst_n of %0d to %0d clk cycles; old set not arrived once in %0d, new set lost in %0d",
             test_name, race_cases, length_min, length_max, race_old_fails, race_lost);
    for (int length = length_min; length <= length_max; length++)
      if (race_lost_by_length.exists(length) || race_old_by_length.exists(length))
        $display("%s: rst_n of %0d clk cycles, of %0d cases the old set did not arrive once in %0d, the new set was lost in %0d", test_name, length,
                 clk_phases * offset_max, race_old_by_length.exists(length) ? race_old_by_length[length] : 0,
                 race_lost_by_length.exists(length) ? race_lost_by_length[length] : 0);
    if (race_old_fails > 0)
      fail($sformatf("irq_reset_race: the set sent before the reset did not arrive exactly once in %0d cases", race_old_fails));
    if (race_lost > 0)
      fail($sformatf("irq_reset_race: the order error after the reset was lost in %0d cases", race_lost));
    snapshot_check("irq_reset_race");
  endtask

  task automatic run_irq_clear();
    logic [31:0] v;
    logic [3:0] bits;
    int start;
    int rise;
    int at;
    int first;
    int fall;
    int same_cycle;
    int kept;
    int dropped;
    int again;
    int phases;
    set_t dset;
    replay = 0;
    dset = decode(defaults, engines);
    latest_idle = 0;
    latest_flight = 0;
    latest_handshake = 0;

    // failing case of release 1.2: one order error, then a write of 1
    expect_status("before any event", 4'b0000);
    apb_write(A_IRQ_ENABLE, 32'h1);
    one_event("one order error", 0);
    expect_status("one order error", 4'b0001);
    clear_check("one order error", 4'b0001);
    apb_read(A_ID, v);
    id_check(test_name, v);

    // an event after the write sets the bit again
    one_event("order error after a write of 1", 5);
    expect_status("order error after a write of 1", 4'b0001);

    // writes of 0 and of the other bits, and the enable
    access_at(1, A_IRQ_STATUS, 32'h0, v, at);
    expect_status("write of 0", 4'b0001);
    access_at(1, A_IRQ_STATUS, 32'hE, v, at);
    expect_status("write of 1 to the other bits", 4'b0001);
    irq_level_check("writes that clear nothing", at, at + 2, 1'b1);
    access_at(1, A_IRQ_ENABLE, 32'hE, v, at);
    to_edge(at + 1);
    if (irq_after[at + 1] !== 1'b0)
      fail({test_name, ": apb_irq high with ORDER_ERR set and not enabled"});
    access_at(1, A_IRQ_ENABLE, 32'h1, v, at);
    to_edge(at + 1);
    if (irq_after[at + 1] !== 1'b1)
      fail({test_name, ": apb_irq low the edge after ORDER_ERR was enabled again"});
    clear_check("order error after a write of 1", 4'b0001);

    // idle crossing, the event at each clk edge of a pclk cycle
    for (int p = 0; p < clk_phases; p++) begin
      one_event($sformatf("idle crossing, phase %0d", p), p);
      clear_check($sformatf("idle crossing, phase %0d", p), 4'b0001);
    end
    xm_calibrate();

    // a second event k clk cycles after the first, while the first set is in flight
    same_cycle = 0;
    for (int k = 1; k <= span(96); k++) begin
      string where;
      int arrival;
      int first_arrival;
      int w;
      realtime delay;
      where = $sformatf("second order error %0d beats after the first", k);
      align(k % clk_phases, start);
      push_bad_row(4, 4 + k, 3);
      bad_beat_times(1, 2);
      await_irq(start, 40, rise);
      note_idle(where, beat_time[0], rise);
      first_arrival = rise - 1;

      // write of 1 at once; the next set cannot arrive before it
      access_at(1, A_IRQ_STATUS, 32'h1, v, w);
      to_edge(w + 1);
      if (irq_after[w + 1]) begin
        arrival = w;
        same_cycle++;
      end else begin
        await_irq(w + 1, 40, rise);
        arrival = (rise < 0) ? -1 : rise - 1;
      end
      bad_beat_times(2, 2);
      delay = arrival_delay(where, beat_time[1], arrival, flight_bound());
      if (drift)
        void'(arrival_delay({where, ", silicon bound"}, beat_time[1], arrival, flight_bound_silicon()));
      if (delay > latest_flight)
        latest_flight = delay;

      // a second event that was waiting when the first set arrived follows it after one handshake
      if (arrival >= 0 && first_arrival >= 0 && beat_time[1] + INTAKE_CYCLES * period_ns < edge_time[first_arrival]) begin
        delay = edge_time[arrival] - edge_time[first_arrival];
        if (delay > handshake_bound())
          fail($sformatf("%s, %s: the second set arrived %0.3f ns after the first, above the bound of %0.3f ns", test_name, where, delay, handshake_bound()));
        if (delay > latest_handshake)
          latest_handshake = delay;
      end
      expect_status(where, 4'b0001);
      clear_check(where, 4'b0001);
      repeat (12) @(posedge pclk);
      expect_status({where, ", no further set"}, 4'b0000);
    end
    $display("irq_clear: second events arrived in the cycle of the write of 1 in %0d of %0d runs", same_cycle, span(96));

    // a write of 1 in the pclk cycle in which a set arrives
    begin
      int offset [2];
      realtime beat_offset [2];
      bit steered;
      for (int c = 0; c < 2; c++) begin
        align(0, start);
        push_bad_row(4, -1, 0);
        bad_beat_times(1, 1);
        await_irq(start, 40, rise);
        note_idle("steering run", beat_time[0], rise);
        offset[c] = rise - 1 - start;
        beat_offset[c] = beat_time[0] - edge_time[start];
        clear_check("steering run", 4'b0001);
      end
      // On a drifting pclk the phase moves between runs, so the arrival may move by an edge;
      // there the write is retried at the edges around the steered one until it meets the
      // set at the intended distance, which the crossing model tells.
      // The write one cycle ahead of a set at the 3rd edge would start before the row on a
      // drifting pclk, so there the row waits 'lead' edges while that write starts.
      steered = offset[0] == offset[1] && (drift || beat_offset[0] == beat_offset[1]);
      if (!steered)
        fail($sformatf("%s: arrival not reproducible, sets arrived %0d and %0d edges after identical rows", test_name, offset[0], offset[1]));
      else if (offset[0] < 3) begin
        fail($sformatf("%s: the set arrived at the %0dth pclk edge after its row, before the synchronizer and IRQ_STATUS could take it", test_name, offset[0]));
        steered = 0;
      end else
        $display("irq_clear: steering runs, the set arrives at the %0dth pclk edge after the row is offered", offset[0]);
      for (int d = -1; d <= 1 && steered; d++) begin
        string where;
        int arrival;
        int w;
        bit want;
        bit hit;
        where = $sformatf("write of 1 %0d pclk cycles from an arriving set", d);
        hit = 0;
        for (int attempt = 0; attempt < (drift ? 18 : 1) && !hit; attempt++) begin
          int shift;
          int lead;
          shift = drift ? attempt % 3 - 1 : 0;
          lead = 2 - offset[0] - d - shift;
          if (lead < 0)
            lead = 0;
          align(0, start);
          xm_case(where);
          arrival = start + lead + offset[0];
          if (lead == 0) begin
            push_bad_row(4, -1, 0);
            clear_from(arrival + d + shift - 2, where, w);
          end else
            fork
              begin
                repeat (lead) @(posedge pclk);
                #1.5;
                push_bad_row(4, -1, 0);
              end
              clear_from(arrival + d + shift - 2, where, w);
            join
          bad_beat_times(1, 1);
          if (drift) begin
            to_edge(w + 6);
            if (xm_arrival(error_mark) < 0 || w - xm_arrival(error_mark) != d) begin
              apb_write(A_IRQ_STATUS, 32'h1);
              continue;
            end
            arrival = xm_arrival(error_mark);
          end
          hit = 1;
          to_edge(arrival + 2);
          if (w != arrival + d || (!drift && beat_time[0] - edge_time[start + lead] != beat_offset[0]))
            fail($sformatf("%s, %s: not steered (write at edge %0d, set due at edge %0d)", test_name, where, w - start - lead, offset[0]));
          if (irq_after[arrival] || !irq_after[arrival + 1])
            fail($sformatf("%s, %s: the set did not arrive at edge %0d as in the steering runs", test_name, where, offset[0]));
          want = (d <= 0);
          if (irq_after[arrival + 2] !== want)
            fail($sformatf("%s, %s: apb_irq %b the second edge after the set arrived, expected %b", test_name, where, irq_after[arrival + 2], want));
          expect_status(where, {3'b0, want});
          if (want)
            clear_check(where, 4'b0001);
        end
        if (!hit)
          fail($sformatf("%s, %s: no attempt met the set at that distance", test_name, where));
      end
    end

    // SNAP leaves IRQ_STATUS as it is
    one_event("order error before SNAP", 2);
    first = edge_now();
    snapshot_check("irq_clear, SNAP with ORDER_ERR set");
    expect_status("SNAP with ORDER_ERR set", 4'b0001);
    irq_level_check("SNAP with ORDER_ERR set", first, edge_now(), 1'b1);
    clear_check("order error before SNAP", 4'b0001);
    first = edge_now() + 2;
    snapshot_check("irq_clear, SNAP after a write of 1");
    expect_status("SNAP after a write of 1", 4'b0000);
    irq_level_check("SNAP after a write of 1", first, edge_now(), 1'b0);

    // an event whose set is in flight while SNAP is taken
    align(3, start);
    push_bad_row(4, -1, 3);
    bad_beat_times(1, 1);
    access_at(1, A_CTRL, 32'h2, v, at);
    await_irq(start, 40, rise);
    note_idle("order error with SNAP in flight", beat_time[0], rise);
    if (rise >= 0 && rise - 1 <= at)
      fail({test_name, ": the set arrived before SNAP was written, so SNAP was not in flight with it"});
    apb_read(A_STATUS, v);
    while (v[1])
      apb_read(A_STATUS, v);
    expect_status("order error with SNAP in flight", 4'b0001);
    apb_read(A_SNAP_ERR_COUNT, v);
    if (v[15:0] != 16'(cnt_err))
      fail($sformatf("%s: SNAP_ERR_COUNT %0d after a SNAP behind the order error, expected %0d", test_name, v[15:0], cnt_err));
    clear_check("order error with SNAP in flight", 4'b0001);

    // rst_n alone keeps what has arrived; an access in the first pclk cycle after it
    one_event("order error before rst_n", 6);
    wait_idle(20);
    first = edge_now();
    expect_core_set(decode(committed, engines));
    core_reset(8);
    irq_read(bits, at);
    if (bits !== 4'b0001)
      fail($sformatf("%s: IRQ_STATUS %b in the first access after rst_n, expected 0001 kept", test_name, bits));
    irq_level_check("rst_n with ORDER_ERR set", first, at, 1'b1);
    wait_settled(4000);
    clear_check("after rst_n", 4'b0001);
    one_event("order error after rst_n", 7);
    expect_status("order error after rst_n", 4'b0001);
    clear_check("order error after rst_n", 4'b0001);

    // rst_n in each clk cycle of a set's crossing, the second of two order errors waiting
    // for the next set, and the next row offered through the reset so that its order error
    // is raised as soon as the core takes beats again. A set that the core has sent arrives
    // once whenever the reset comes, and an order error still in core_flags is dropped.
    kept = 0;
    dropped = 0;
    for (int j = 0; j < span(96); j++) begin
      string where;
      int first_id;
      int next_id;
      int fate;
      int arrivals;
      where = $sformatf("rst_n %0d clk cycles after two order errors", j);
      align(j % clk_phases, start);
      xm_case(where);
      absorb_start();
      push_bad_row(4, 5, 3);
      bad_beat_times(1, 2);
      first_id = error_mark;
      repeat (j) @(posedge clk);
      expect_core_set(decode(committed, engines));
      fork
        core_reset(8);
        begin
          repeat (4) @(posedge clk);
          push_bad_row(0, -1, 3);
          early_ok = 1;
        end
      join
      irq_read(bits, at);
      if (bits[3:1] !== 3'b0)
        fail($sformatf("%s, %s: IRQ_STATUS %b in the first access after", test_name, where, bits));
      wait_settled(4000);
      bad_beat_times(1, 1);
      next_id = error_mark;
      crossing_idle(where, 12);
      absorb_stop();

      // outcome of each order error, and every arrival seen once at apb_irq
      xm_sets_check({"irq_clear, ", where});
      fate = xm_fate(first_id);
      if (fate != FATE_ONCE && fate != FATE_DROPPED)
        fail($sformatf("%s, %s: the first order error was %s", test_name, where, fate_text(fate)));
      if (next_id > first_id + 1) begin
        fate = xm_fate(first_id + 1);
        if (fate == FATE_ONCE)
          kept++;
        else if (fate == FATE_DROPPED)
          dropped++;
        else
          fail($sformatf("%s, %s: the second order error was %s", test_name, where, fate_text(fate)));
      end
      fate = xm_fate(next_id);
      if (fate != FATE_ONCE)
        fail($sformatf("%s, %s: the order error after the reset was %s, expected to arrive once", test_name, where, fate_text(fate)));
      arrival_bound({where, ", order error after the reset"}, next_id);
      arrivals = 0;
      if (xm != null)
        for (int i = xm_set_mark; i < xm.sets.size(); i++)
          arrivals += xm.sets[i].arrivals;
      if (absorb_rises.size() != arrivals)
        fail($sformatf("%s, %s: apb_irq rose %0d times, the crossing model has %0d sets arriving", test_name, where, absorb_rises.size(), arrivals));
      expect_status({where, ", order error after the reset"}, 4'b0000);
      repeat (20) @(posedge pclk);
      expect_status({where, ", after clearing"}, 4'b0000);
    end
    $display("irq_clear: rst_n sweep, the second order error sent and arrived in %0d runs, dropped in core_flags in %0d", kept, dropped);
    if (kept == 0 || dropped == 0)
      fail({test_name, ": the rst_n sweep did not reach both outcomes"});

    // presetn alone clears IRQ_STATUS, IRQ_ENABLE and apb_irq
    one_event("order error before presetn", 1);
    wait_idle(20);
    repeat (12) @(posedge pclk);
    apb_reset_at(fall);
    expect_status("first access after presetn", 4'b0000);
    enable_check("after presetn", 32'h0);
    repeat (20) @(posedge pclk);
    expect_status("20 pclk cycles after presetn", 4'b0000);
    irq_level_check("after presetn", fall + 4, edge_now() - 1, 1'b0);
    settle_apb_reset(dset);

    // an event raised during presetn arrives after it
    align(0, start);
    fork
      apb_reset(4);
      begin
        to_edge(start + 1);
        push_bad_row(4, -1, 3);
      end
    join
    #0.5;
    fall = start + 1;
    irq_read(bits, at);
    if (bits !== 4'b0000)
      fail($sformatf("%s: IRQ_STATUS %b in the first access after presetn, with the order error raised during it", test_name, bits));
    bad_beat_times(1, 1);
    if (beat_time[0] < edge_time[fall] + 2.5 || beat_time[0] > edge_time[fall + 4] + 2.5)
      fail({test_name, ": the order error was not raised while presetn was low"});
    while (edge_time.size() == 0 || edge_time[edge_now()] < edge_time[fall + 4] + 2.5 + flight_bound())
      @(posedge pclk);
    #1.5;
    expect_status("order error raised during presetn", 4'b0001);
    irq_level_check("order error during presetn, not enabled", fall + 4, edge_now() - 1, 1'b0);
    access_at(1, A_IRQ_ENABLE, 32'h1, v, at);
    to_edge(at + 1);
    if (irq_after[at + 1] !== 1'b1)
      fail({test_name, ": apb_irq low the edge after ORDER_ERR was enabled, after presetn"});
    clear_check("order error raised during presetn", 4'b0001);
    settle_apb_reset(dset);

    // presetn in each part of a set's crossing: the event 5 pclk cycles before the
    // reset's falling edge to 6 cycles after it. A set in flight when the core sees presetn
    // is dropped, and an order error that the core holds through the reset arrives after it.
    kept = 0;
    dropped = 0;
    again = 0;
    for (int o = 0; o <= span(90); o += 2) begin
      string where;
      int seen;
      int applied;
      int first_read;
      int id;
      int fate;
      int arrival;
      int reset_end;
      bit held;
      logic [3:0] want;
      logic [3:0] first_bits;
      realtime due;
      where = $sformatf("presetn with the row offered %0d clk cycles into the sweep window", o);
      apb_write(A_IRQ_ENABLE, 32'h1);
      align(0, start);
      xm_case(where);
      fall = start + 6;
      fork
        begin
          to_edge(start + 5);
          apb_reset(4);
          #0.5;
          irq_read(first_bits, first_read);
        end
        begin
          repeat (o) @(posedge clk);
          #0.1;
          push_bad_row(4, -1, 3);
        end
      join
      bad_beat_times(1, 1);
      id = error_mark;
      if (first_bits[3:1] !== 3'b0)
        fail($sformatf("%s, %s: IRQ_STATUS %b in the first access after", test_name, where, first_bits));

      // set taken before the reset applied
      applied = fall + 3;
      seen = 0;
      for (int k = start; k < applied; k++)
        if (irq_after[k])
          seen = 1;
      due = edge_time[fall + 4] + 2.5 + flight_bound();
      if (beat_time[0] + flight_bound() > due)
        due = beat_time[0] + flight_bound();
      while (edge_time[edge_now()] < due)
        @(posedge pclk);
      #1.5;
      irq_read(bits, at);
      if (seen && bits !== 4'b0000)
        fail($sformatf("%s, %s: the set had arrived before the reset, IRQ_STATUS %b after it, expected 0000", test_name, where, bits));

      // the model's outcome: dropped in flight, or held by the core and sent after the reset
      xm_sets_check({"irq_clear, ", where});
      fate = xm_fate(id);
      arrival = xm_arrival(id);
      reset_end = (xm != null && xm.prst_last.size() != 0) ? xm.prst_last[xm.prst_last.size() - 1] : -1;
      held = xm != null && xm.events.exists(id) && xm.events[id].held;
      want = {3'b0, fate == FATE_ONCE && arrival > reset_end};
      if (xm != null && bits !== want)
        fail($sformatf("irq_clear, %s: the order error was %s (set arriving at pclk edge %0d, APB reset to edge %0d), IRQ_STATUS %b after the reset, expected %b",
                       where, fate_text(fate), arrival, reset_end, bits, want));
      if (held && !(fate == FATE_ONCE && arrival > reset_end))
        fail($sformatf("%s, %s: the order error held through presetn was %s, expected to arrive after the reset", test_name, where, fate_text(fate)));
      if (fate == FATE_CUT && arrival > reset_end)
        fail($sformatf("%s, %s: the set in flight at presetn arrived after the reset", test_name, where));
      irq_level_check({where, ", not enabled"}, fall + 4, at, 1'b0);
      if (seen)
        dropped++;
      else if (fate == FATE_CUT)
        kept++;
      else if (held)
        again++;
      apb_write(A_IRQ_STATUS, 32'h1);
      settle_apb_reset(dset);
    end
    $display("irq_clear: presetn sweep, %0d sets arrived before the reset, %0d were in flight and dropped, %0d order errors held through it and sent after",
             dropped, kept, again);
    if (dropped == 0 || again == 0 || kept == 0)
      fail({test_name, ": the presetn sweep did not reach every outcome"});

    // both resets together
    apb_write(A_IRQ_ENABLE, 32'h1);
    one_event("order error before both resets", 4);
    wait_idle(20);
    expect_core_set(dset);
    fork
      core_reset(8);
      apb_reset(4);
    join
    #0.5;
    expect_status("first access after both resets", 4'b0000);
    enable_check("after both resets", 32'h0);
    wait_settled(6000);
    align(2, start);
    push_bad_row(4, -1, 3);
    bad_beat_times(1, 1);
    repeat (12) @(posedge pclk);
    expect_status("order error after both resets", 4'b0001);
    apb_write(A_IRQ_STATUS, 32'h1);
    expect_status("order error after both resets, cleared", 4'b0000);

    // both resets in each part of a set's crossing: nothing of the set is left after them
    kept = 0;
    dropped = 0;
    for (int j = 0; j < span(96); j += 6) begin
      string where;
      realtime due;
      bit seen;
      where = $sformatf("both resets %0d clk cycles after an order error", j);
      apb_write(A_IRQ_ENABLE, 32'h1);
      align(j % clk_phases, start);
      push_bad_row(4, -1, 3);
      bad_beat_times(1, 1);
      repeat (j) @(posedge clk);
      expect_core_set(dset);
      fork
        core_reset(8);
        apb_reset(4);
      join
      #0.5;
      seen = 0;
      for (int k = start; k <= edge_now(); k++)
        if (irq_after[k])
          seen = 1;
      expect_status({where, ", first access after"}, 4'b0000);
      enable_check(where, 32'h0);
      due = $realtime + flight_bound();
      while (edge_time[edge_now()] < due)
        @(posedge pclk);
      #1.5;
      expect_status({where, ", later"}, 4'b0000);
      if (seen)
        kept++;
      else
        dropped++;
      wait_settled(6000);
      apb_write(A_IRQ_ENABLE, 32'h1);
      one_event({where, ", next order error"}, j % clk_phases);
      clear_check({where, ", next order error"}, 4'b0001);
    end
    $display("irq_clear: both resets sweep, the set had arrived before them in %0d and not in %0d runs", kept, dropped);
    if (kept == 0 || dropped == 0)
      fail({test_name, ": the sweep of both resets did not reach both outcomes"});

    every_event();

    wait_idle(50);
    snapshot_check("irq_clear");
    phases = 0;
    foreach (phase_seen[p])
      phases += phase_seen[p];
    $display("irq_clear: idle crossing, latest set %0.3f ns after its event (bound %0.3f ns), %0d of %0d clk phases",
             latest_idle, idle_bound(), phases, clk_phases);
    if (phases != clk_phases)
      fail($sformatf("%s: order errors raised in %0d of the %0d clk phases of a pclk cycle", test_name, phases, clk_phases));
    $display("irq_clear: set in flight, latest second set %0.3f ns after its event (bound %0.3f ns)", latest_flight, flight_bound());
    if (drift)
      $display("irq_clear: pclk %0.3f ns, silicon bounds %0.3f ns idle and %0.3f ns in flight", pclk_ns, idle_bound_silicon(), flight_bound_silicon());
    $display("irq_clear: set in flight, latest second set %0.3f ns after the first set (bound %0.3f ns)", latest_handshake, handshake_bound());
    if (latest_handshake == 0)
      fail({test_name, ": no second event waited for a whole handshake"});
  endtask

  // SNAPSHOT ACROSS RESETS
  // The snapshot crossing model runs from power-on in the snapshot run, and every read of
  // STATUS and of the SNAP_ registers there must match it. Around each snapshot the core is
  // idle, so that its counts are known: those of the rows before it, or 0 after rst_n.
  snap_xing sm = new;
  bit snap_log = 1'b0;

  always @(posedge clk)
    if (snap_log)
      sm.clk_edge($realtime, rst_n_pin === 1'b1, presetn_pin === 1'b1);

  always @(posedge pclk)
    if (snap_log) begin
      bit write;
      write = apb_psel_pin === 1'b1 && apb_penable_pin === 1'b1 && apb_pwrite_pin === 1'b1 && apb_pready === 1'b1
              && apb_paddr_pin[11:2] == A_CTRL[11:2] && apb_pwdata_pin[1] === 1'b1;
      if (write && apb_pwdata_pin[0] !== 1'b0)
        fail("snapshot model: COMMIT and SNAP written together, which the model does not follow");
      sm.pclk_edge(presetn_pin === 1'b1, write);
    end

  // Outcomes of a snapshot across a reset.
  localparam int SNAP_TAKEN_BEFORE = 0;  // captured and taken before the core reset applied
  localparam int SNAP_TAKEN_IN = 1;      // captured before the reset, taken while the core was in it
  localparam int SNAP_TAKEN_AFTER = 2;   // captured before the reset, taken after the core left it
  localparam int SNAP_WAITED = 3;        // request seen during the reset, captured after it
  localparam int SNAP_LATE = 4;          // request seen after the reset
  localparam int SNAP_DROPPED = 5;       // request cleared by presetn before it was taken
  localparam int SNAP_CLEARED = 6;       // taken, then cleared by presetn
  localparam int SNAP_WAITED_APB = 7;    // SNAP written during presetn, served after it
  int snap_outcomes [3][8];
  int snap_core_first;
  int snap_core_last;
  realtime snap_first_fall;
  realtime snap_last_fall;

  function automatic string snap_name(int i);
    case (i)
      0: return "SNAP_ROWS";
      1: return "SNAP_REENCODES";
      2: return "SNAP_STILL_OVER";
      3: return "SNAP_BIG_ROWS";
      4: return "SNAP_ERR_COUNT";
      default: return "SNAP_FULLNESS";
    endcase
  endfunction

  function automatic logic [31:0] snap_field(snap_word_t w, int i);
    case (i)
      0: return 32'(w.rows);
      1: return 32'(w.reencodes);
      2: return 32'(w.still_over);
      3: return 32'(w.big_rows);
      4: return 32'(w.errors);
      default: return 32'(w.fullness);
    endcase
  endfunction

  // A read returns the state after the pclk edge before its setup edge.
  task automatic snap_status(string where, output bit busy);
    logic [31:0] v;
    int at;
    access_at(0, A_STATUS, 32'h0, v, at);
    busy = v[1];
    if ($isunknown(v) || v[31:2] != 30'h0)
      fail($sformatf("%s, %s: STATUS reads %h", test_name, where, v));
    else if (v[1] !== sm.busy_after[at - 2])
      fail($sformatf("%s, %s: STATUS.SNAP_BUSY %b, the snapshot model gives %b", test_name, where, v[1], sm.busy_after[at - 2]));
  endtask

  task automatic snap_wait(string where);
    bit busy;
    int polls;
    polls = 0;
    busy = 1;
    while (busy && polls < 40) begin
      snap_status(where, busy);
      polls++;
    end
    if (busy)
      fail($sformatf("%s, %s: SNAP_BUSY never fell", test_name, where));
  endtask

  // The six SNAP_ registers against the model at each read.
  task automatic snap_regs_model(string where);
    logic [31:0] v;
    int at;
    for (int i = 0; i < 6; i++) begin
      access_at(0, A_SNAP_ROWS + 12'(4 * i), 32'h0, v, at);
      if (v !== snap_field(sm.regs_after[at - 2], i))
        fail($sformatf("%s, %s: %s reads %0d, the snapshot model gives %0d", test_name, where, snap_name(i), v, snap_field(sm.regs_after[at - 2], i)));
    end
  endtask

  // The six SNAP_ registers, each against the model at its read and against 'want'.
  task automatic snap_regs_check(string where, snap_word_t want);
    logic [31:0] v;
    int at;
    for (int i = 0; i < 6; i++) begin
      access_at(0, A_SNAP_ROWS + 12'(4 * i), 32'h0, v, at);
      if (v !== snap_field(want, i))
        fail($sformatf("%s, %s: %s reads %0d, expected %0d", test_name, where, snap_name(i), v, snap_field(want, i)));
      else if (v !== snap_field(sm.regs_after[at - 2], i))
        fail($sformatf("%s, %s: %s reads %0d, the snapshot model gives %0d", test_name, where, snap_name(i), v, snap_field(sm.regs_after[at - 2], i)));
    end
  endtask

  // One slice of 8-beat rows, one row a frame, no drain and a mark of 1 bit, in force at once.
  task automatic snap_settings();
    regs_t r;
    default_regs(r);
    r[0] = 32'd1;
    r[1] = 32'd1;
    r[2] = 32'd8;
    r[5] = 32'd1;
    write_set(r);
    apb_commit();
    wait_not_busy(400);
    wait_idle(20);
    expect_core_set(decode(committed, engines));
    core_reset(8);
    wait_settled(4000);
  endtask

  // Rows that raise every counter but BIG_ROWS: a row with an order error that re-encodes and
  // stays over the mark, then a row accepted over it. The core is then idle on these counts.
  task automatic snap_counts(output snap_word_t w);
    push_bad_row(2, -1, 40);
    todo[0].push_back(row_generated(0, act[0].beats, 1, 0, 40));
    wait_idle(20);
    w.rows = 16'(cnt_rows);
    w.reencodes = 16'(cnt_reenc);
    w.still_over = 16'(hyp_still[0]);
    w.big_rows = 16'(hyp_big[0]);
    w.errors = 16'(cnt_err);
    w.fullness = 24'(hyp_f[0]);
    if (hyp_f.size() != 1 || w.rows == 0 || w.reencodes == 0 || w.still_over == 0 || w.errors == 0 || w.fullness == 0)
      fail($sformatf("%s: the rows before a snapshot left counts %0d, %0d, %0d, %0d, %0d and fullness %0d in %0d states, expected one state with all but BIG_ROWS above 0",
                     test_name, w.rows, w.reencodes, w.still_over, w.big_rows, w.errors, w.fullness, hyp_f.size()));
  endtask

  // A snapshot with nothing in its way.
  task automatic snap_plain(string where, snap_word_t want);
    int requests;
    requests = sm.request_edges.size();
    apb_write(A_CTRL, 32'h2);
    snap_wait(where);
    if (sm.request_edges.size() != requests + 1)
      fail($sformatf("%s, %s: the write of SNAP raised no request in the snapshot model", test_name, where));
    snap_regs_check(where, want);
  endtask

  // rst_n for its minimum, falling 'offset' clk edges after the start; SNAP's access phase
  // ends at the 6th pclk edge after the start, 6 pclk cycles of clk edges on.
  task automatic snap_core_case(int offset);
    string where;
    snap_word_t counted;
    snap_word_t want;
    int start;
    int requests;
    int captures;
    int arrivals;
    int resets;
    int seen;
    int outcome;
    realtime t_take;
    realtime t_apply;
    realtime t_release;
    where = $sformatf("rst_n %0d clk cycles into the snapshot window", offset);
    snap_counts(counted);
    sm.set_counts(counted);
    requests = sm.request_edges.size();
    captures = sm.capture_times.size();
    arrivals = sm.arrival_edges.size();
    resets = sm.apply_times.size();
    seen = sm.seen_times.size();
    @(posedge pclk);
    #1.5;
    start = edge_now();
    expect_core_set(decode(committed, engines));
    fork
      begin
        to_edge(start + 4);
        apb_write(A_CTRL, 32'h2);
      end
      begin
        repeat (offset) @(posedge clk);
        core_reset(8);
      end
    join
    snap_wait(where);
    wait_settled(4000);

    // the model's account of the request, and the specification's outcome
    if (sm.request_edges.size() != requests + 1 || sm.capture_times.size() != captures + 1 || sm.arrival_edges.size() != arrivals + 1
        || sm.apply_times.size() != resets + 1 || sm.release_times.size() != resets + 1 || sm.seen_times.size() != seen + 1) begin
      fail($sformatf("%s, %s: the snapshot model has %0d requests, %0d captures, %0d arrivals and %0d core resets, expected one each",
                     test_name, where, sm.request_edges.size() - requests, sm.capture_times.size() - captures,
                     sm.arrival_edges.size() - arrivals, sm.apply_times.size() - resets));
      return;
    end
    if (offset == snap_core_first)
      snap_first_fall = core_reset_fall - edge_time[sm.request_edges[requests]];
    snap_last_fall = core_reset_fall - sm.capture_times[captures];
    want = sm.capture_cleared[captures] ? snap_word_t'(0) : counted;
    t_take = edge_time[sm.arrival_edges[arrivals]];
    t_apply = sm.apply_times[resets];
    t_release = sm.release_times[resets];
    if (sm.capture_cleared[captures])
      outcome = (sm.seen_times[seen] < t_release) ? SNAP_WAITED : SNAP_LATE;
    else if (t_take < t_apply)
      outcome = SNAP_TAKEN_BEFORE;
    else if (t_take < t_release)
      outcome = SNAP_TAKEN_IN;
    else
      outcome = SNAP_TAKEN_AFTER;
    snap_outcomes[RESET_CORE][outcome]++;
    if (sm.capture_cleared[captures] && sm.capture_times[captures] < t_release)
      fail($sformatf("%s, %s: the snapshot model captured during the core reset", test_name, where));
    snap_regs_check(where, want);
  endtask

  // presetn, or both resets, for their minimum: presetn falling 'offset' pclk edges after SNAP's
  // access phase, and rst_n 'phase' clk edges after the pclk edge before that.
  task automatic snap_apb_case(int kind, int offset, int phase, snap_word_t counted, set_t dset);
    string where;
    snap_word_t want;
    int start;
    int snap_edge;
    int requests;
    int arrivals;
    int reset_first;
    int reset_last;
    bit core;
    core = kind == RESET_BOTH;
    where = core ? $sformatf("both resets, presetn %0d pclk edges from SNAP and rst_n %0d clk edges after the edge before", offset, phase)
                 : $sformatf("presetn %0d pclk edges from SNAP", offset);
    sm.set_counts(counted);
    requests = sm.request_edges.size();
    arrivals = sm.arrival_edges.size();
    @(posedge pclk);
    #1.5;
    start = edge_now();
    snap_edge = start + 10;
    if (core)
      expect_core_set(dset);
    fork
      begin
        to_edge(snap_edge - 2);
        apb_write(A_CTRL, 32'h2);
      end
      begin
        to_edge(snap_edge + offset - 1);
        apb_reset(4);
      end
      if (core) begin
        to_edge(snap_edge + offset - 1);
        repeat (phase) @(posedge clk);
        core_reset(8);
      end
    join
    #0.5;

    // first access after the reset, then the request to its end
    snap_regs_model({where, ", first access after"});
    snap_wait(where);
    if (core)
      wait_settled(6000);
    reset_first = sm.prst_first[sm.prst_first.size() - 1];
    reset_last = sm.prst_last[sm.prst_last.size() - 1];
    want = '0;
    if (sm.request_edges.size() > requests && sm.request_edges[requests] > reset_last) begin
      snap_outcomes[kind][SNAP_WAITED_APB]++;
      if (sm.request_edges.size() != requests + 1 || sm.arrival_edges.size() != arrivals + 1)
        fail($sformatf("%s, %s: a SNAP served after the reset did not arrive once in the snapshot model", test_name, where));
      else
        want = sm.capture_cleared[sm.capture_times.size() - 1] ? snap_word_t'(0) : counted;
      if (core && want != 0)
        fail($sformatf("%s, %s: the snapshot after both resets took counts from before them in the snapshot model", test_name, where));
    end else if (sm.arrival_edges.size() > arrivals && sm.arrival_edges[arrivals] < reset_first)
      snap_outcomes[kind][SNAP_CLEARED]++;
    else begin
      snap_outcomes[kind][SNAP_DROPPED]++;
      if (sm.arrival_edges.size() > arrivals)
        fail($sformatf("%s, %s: the snapshot model took a word during the APB reset", test_name, where));
    end
    snap_regs_check(where, want);

    // a snapshot after the reset: the counts kept by the core, or cleared with it
    snap_plain({where, ", SNAP after the reset"}, core ? snap_word_t'(0) : counted);
    if (!core)
      settle_apb_reset(dset);
    snap_settings();
  endtask

  task automatic run_snap_reset();
    logic [31:0] v;
    set_t dset;
    snap_word_t counted;
    replay = 0;
    dset = decode(defaults, engines);
    apb_read(A_ID, v);
    id_check(test_name, v);
    snap_regs_check("after presetn at power-on", '0);
    snap_settings();

    // without a reset, then the counts cleared by rst_n
    snap_counts(counted);
    sm.set_counts(counted);
    snap_plain("no reset", counted);
    expect_core_set(decode(committed, engines));
    core_reset(8);
    wait_settled(4000);
    sm.set_counts('0);
    snap_plain("after rst_n", '0);

    // rst_n from before the request to 50 ns after the capture, at every clk edge
    if (!$value$plusargs("snap_first=%d", snap_core_first))
      snap_core_first = span(28);
    if (!$value$plusargs("snap_last=%d", snap_core_last))
      snap_core_last = span(92);
    for (int offset = snap_core_first; offset <= snap_core_last; offset++)
      snap_core_case(offset);
    $display("%s: rst_n from %0.3f ns before the request to %0.3f ns after the capture; captured and taken before the reset %0d, taken in the reset %0d, taken after it %0d, request waiting through the reset %0d, request after it %0d",
             test_name, -snap_first_fall, snap_last_fall, snap_outcomes[RESET_CORE][SNAP_TAKEN_BEFORE], snap_outcomes[RESET_CORE][SNAP_TAKEN_IN],
             snap_outcomes[RESET_CORE][SNAP_TAKEN_AFTER], snap_outcomes[RESET_CORE][SNAP_WAITED], snap_outcomes[RESET_CORE][SNAP_LATE]);
    if (snap_outcomes[RESET_CORE][SNAP_TAKEN_IN] == 0 || snap_outcomes[RESET_CORE][SNAP_TAKEN_AFTER] == 0 || snap_outcomes[RESET_CORE][SNAP_WAITED] == 0)
      fail({test_name, ": the rst_n sweep did not reach a snapshot taken in the reset, one taken after it and a request waiting through it"});

    // presetn alone, and both resets, across a snapshot
    for (int kind = RESET_APB; kind <= RESET_BOTH; kind++) begin
      for (int offset = -8; offset <= 10; offset++) begin
        snap_counts(counted);
        snap_apb_case(kind, offset, (offset + 8) % clk_phases, counted, dset);
      end
      $display("%s: %s sweep, request dropped %0d, snapshot taken and cleared %0d, SNAP served after the reset %0d",
               test_name, kind_name(kind), snap_outcomes[kind][SNAP_DROPPED], snap_outcomes[kind][SNAP_CLEARED], snap_outcomes[kind][SNAP_WAITED_APB]);
      if (snap_outcomes[kind][SNAP_DROPPED] == 0 || snap_outcomes[kind][SNAP_CLEARED] == 0 || snap_outcomes[kind][SNAP_WAITED_APB] == 0)
        fail($sformatf("%s: the %s sweep did not reach every outcome", test_name, kind_name(kind)));
    end
    if (sm.unknown_arrivals != 0)
      fail($sformatf("%s: the snapshot model took %0d words before any capture", test_name, sm.unknown_arrivals));
    snapshot_check(test_name);
  endtask

  // DIRECTED ROWS AND SETTINGS
  // A row whose levels are all nonzero, magnitudes up to 'size', the same for every slice.
  function automatic tb_row row_fixed(int s, int beats, bit first, int row_index, int size);
    tb_row r;
    logic [127:0] d;
    r = row_generated(s, beats, first, row_index, 0);
    for (int b = 0; b < beats; b++) begin
      d = r.lv[b];
      for (int l = 0; l < 4; l++) begin
        int v;
        v = 1 + ((4 * b + l) * 37 + 11) % size;
        if ((b + l) % 2)
          v = -v;
        d[16*l +: 16] = 16'(v);
      end
      r.lv[b] = d;
    end
    return r;
  endfunction

  // Writes the staging registers that differ from r.
  task automatic write_changes(regs_t r);
    for (int i = 0; i < SET_REGS; i++)
      if (staging[i] != r[i])
        apb_write(A_SLICES + 12'(4 * i), r[i]);
  endtask

  // The core restarts on r, its first set after rst_n.
  longint release_cycle;                // clk edge that raised rst_n

  task automatic restart_on(regs_t r, int phase);
    write_changes(r);
    apb_commit();
    wait_not_busy(400);
    expect_core_set(decode(committed, engines));
    repeat (phase) @(posedge clk);
    core_reset(8);
    release_cycle = cycle;
    wait_settled(4000);
  endtask

  function automatic string bit_text(logic [3:0] v [11], int b, int first, int last);
    string text;
    text = "";
    for (int k = first; k <= last; k++)
      text = {text, $sformatf("%b", v[k][b])};
    return text;
  endfunction

  // RESET EDGES
  // A core reset falls while one port's handshake is active. The synchronized reset applies at
  // the third clk edge with rst_n low (E3), so every handshake output must be low after E2 and no
  // port may complete a transfer from E3 until the reset ends, 2 edges after rst_n rises (E10).
  task automatic reset_edge_core(string port);
    logic [3:0] after [11];             // {lv_ready, qp_valid, rq_valid, bs_tvalid} after E0 to E10
    logic [3:0] moved [11];             // transfers at E1 to E10
    string names [4];
    tb_row r;
    longint c0;
    int n;
    int b;
    bit low;
    string text;
    names = '{"bs_tvalid", "rq_valid", "qp_valid", "lv_ready"};
    wait_idle(20);
    r = row_fixed(0, act[0].beats, 1, 0, 200);

    // the port busy, its sink held low where it has one
    n = 0;
    case (port)
      "qp_": begin
        qp_stall = 1;
        qp_stall_release = -1;
        todo[0].push_back(r);
        while (qp_valid !== 1'b1 && n < 4000) begin
          @(posedge clk);
          n++;
        end
      end
      "rq_": begin
        rq_stall = 1;
        rq_stall_release = -1;
        todo[0].push_back(r);
        while (rq_valid !== 1'b1 && n < 4000) begin
          @(posedge clk);
          n++;
        end
      end
      "bs_": begin
        bs_stall = 1;
        bs_stall_release = -1;
        todo[0].push_back(r);
        while (n < 4000 && !(bs_tvalid === 1'b1 && r.beats_sent == r.beats)) begin
          @(posedge clk);
          n++;
        end
      end
      default: ;
    endcase
    repeat (8) @(posedge clk);

    // the level port offers a row's first beat at the reset, and again from its first edge
    @(negedge clk);
    if (port == "lv_") begin
      todo[0].push_back(r);
      reset_offer = row_fixed(0, act[0].beats, 1, 0, 200);
    end
    expect_core_set(decode(committed, engines));
    @(posedge clk);
    c0 = cycle;
    rst_n <= 1'b0;
    qp_stall_release = c0 + 3;
    rq_stall_release = c0 + 3;
    bs_stall_release = c0 + 3;
    for (int k = 0; k <= 10; k++) begin
      @(negedge clk);
      after[k] = {lv_ready, qp_valid, rq_valid, bs_tvalid};
      if (k < 10)
        moved[k + 1] = {lv_valid_pin === 1'b1 && lv_ready === 1'b1, qp_valid === 1'b1 && qp_ready_pin === 1'b1,
                        rq_valid === 1'b1 && rq_ready_pin === 1'b1, bs_tvalid === 1'b1 && bs_tready_pin === 1'b1};
      @(posedge clk);
      if (k == 7)
        rst_n <= 1'b1;
    end
    qp_stall = 0;
    rq_stall = 0;
    bs_stall = 0;

    text = "";
    for (int i = 3; i >= 0; i--)
      text = {text, $sformatf(" %s %s", names[i], bit_text(after, i, 1, 4))};
    $display("reset_edge %s: after E1..E4%s; transfers at E1..E4 lv_ %s qp_ %s rq_ %s bs_ %s", port, text,
             bit_text(moved, 3, 1, 4), bit_text(moved, 2, 1, 4), bit_text(moved, 1, 1, 4), bit_text(moved, 0, 1, 4));

    // the case: the handshake active when rst_n fell
    case (port)
      "lv_": b = 3;
      "qp_": b = 2;
      "rq_": b = 1;
      default: b = 0;
    endcase
    if (port == "lv_" ? moved[1][3] !== 1'b1 : (after[0][b] !== 1'b1 || moved[1][b] !== 1'b0))
      fail($sformatf("reset_edge %s: case not reached, the handshake was not active when rst_n fell (%s after E0 %b)", port, names[b], after[0][b]));

    // every handshake output low from the applying edge, and no transfer
    low = 1;
    for (int k = 2; k <= 10; k++)
      if (after[k] !== 4'b0000)
        low = 0;
    if (!low)
      fail($sformatf("reset_edge %s: handshake outputs after E1..E4%s, every one must be low after E2, where the reset applies at E3", port, text));
    for (int k = 3; k <= 10; k++)
      for (int i = 0; i < 4; i++)
        if (moved[k][i] !== 1'b0)
          fail($sformatf("reset_edge %s: %s transfer completed at E%0d, in the core reset", port, names[i].substr(0, 2), k));

    wait_settled(4000);
    wait_idle(50);
  endtask

  // An APB write to ROW_TIME whose access phase falls at pclk edge 'access' of a presetn that is
  // low for 6 edges (P1 to P6, then R1 is the first edge with presetn high). The synchronized
  // reset applies from P3, so apb_pready must read 1 after P1 and 0 after P2 to P6. It must stay
  // low through R2. The block raises it after R3, so an access held across the release completes
  // at R4, and the run holds it to both edges.
  localparam int APB_RELEASE = 6;       // R1 is edge 7

  task automatic reset_edge_apb(int access);
    logic pready_after [int];
    int done [$];
    bit hs_next;
    bit second;
    int write_done;
    int first_done;
    logic [31:0] rdata;
    logic [31:0] data;
    string text_low;
    string text_high;
    string text_done;
    data = 32'h0000_0123 + 32'(access);
    hs_next = 0;
    second = 0;
    rdata = '0;
    first_done = -1;
    write_done = -1;
    for (int i = -3; i <= APB_RELEASE + 7; i++) begin
      @(posedge pclk);
      if (hs_next) begin
        done.push_back(i);
        if (apb_pwrite)
          write_done = i;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
      end
      if (i == 0)
        presetn <= 1'b0;
      if (i == APB_RELEASE)
        presetn <= 1'b1;

      // the write, then a read of ID when the write was answered before the reset applied
      if (i + 1 == access - 1) begin
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b1;
        apb_paddr <= A_SLICES + 12'h00C;
        apb_pwdata <= data;
      end
      if (i + 1 == access)
        apb_penable <= 1'b1;
      if (i + 1 == 4 && done.size() != 0)
        second = 1;
      if (second && i + 1 == 4) begin
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b0;
        apb_paddr <= A_ID;
      end
      if (second && i + 1 == 5)
        apb_penable <= 1'b1;

      @(negedge pclk);
      pready_after[i] = apb_pready;
      hs_next = apb_psel_pin === 1'b1 && apb_penable_pin === 1'b1 && apb_pready === 1'b1;
      if (hs_next && apb_pwrite_pin === 1'b0)
        rdata = apb_prdata;
    end
    apb_pwdata <= {$urandom};

    text_low = "";
    for (int i = 1; i <= 5; i++)
      text_low = {text_low, $sformatf("%b", pready_after[i])};
    text_high = "";
    for (int i = 1; i <= 4; i++)
      text_high = {text_high, $sformatf("%b", pready_after[APB_RELEASE + i])};
    text_done = "";
    foreach (done[k])
      text_done = {text_done, (done[k] <= APB_RELEASE) ? $sformatf(" P%0d", done[k]) : $sformatf(" R%0d", done[k] - APB_RELEASE)};
    $display("reset_edge APB write with its access phase at P%0d: apb_pready after P1..P5 %s, after R1..R4 %s, transfers completed at%s",
             access, text_low, text_high, text_done);

    if (text_low != "10000" || pready_after[APB_RELEASE] !== 1'b0)
      fail($sformatf("reset_edge APB, access at P%0d: apb_pready after P1..P6 %s%b, expected 100000 (no transfer completes from P3, where the APB reset applies)",
                     access, text_low, pready_after[APB_RELEASE]));
    if (text_high != "0011")
      fail($sformatf("reset_edge APB, access at P%0d: apb_pready after R1..R4 %s, expected 0011 (high again after R3)", access, text_high));
    foreach (done[k])
      if (done[k] >= 3 && done[k] <= APB_RELEASE + 3)
        fail($sformatf("reset_edge APB, access at P%0d: a transfer completed at %s, in the APB reset", access,
                       (done[k] <= APB_RELEASE) ? $sformatf("P%0d", done[k]) : $sformatf("R%0d", done[k] - APB_RELEASE)));
    foreach (done[k])
      if (done[k] > APB_RELEASE && first_done < 0)
        first_done = done[k] - APB_RELEASE;
    if (first_done != 4)
      fail($sformatf("reset_edge APB, access at P%0d: the access held across the release completed at R%0d, expected R4", access, first_done));
    if (access <= 2 && (done.size() == 0 || done[0] != access))
      fail($sformatf("reset_edge APB, access at P%0d: the write was not answered at P%0d, before the reset applies", access, access));
    if (second)
      id_check($sformatf("reset_edge APB, access at P%0d, read held across the release", access), rdata);

    // a write answered after the release stands, one answered before it is lost with the reset
    staging = defaults;
    committed = defaults;
    if (write_done > APB_RELEASE)
      staging[3] = data;
    repeat (4) @(posedge pclk);
    readback_check($sformatf("reset_edge APB, access at P%0d", access), staging);
  endtask

  task automatic run_reset_edge();
    regs_t short_rows;
    set_t dset;
    dset = decode(defaults, engines);

    // one slice of short rows
    short_rows = defaults;
    short_rows[0] = 32'd1;
    short_rows[1] = 32'd4;
    short_rows[2] = 32'd8;
    restart_on(short_rows, 0);
    reset_edge_core("lv_");
    reset_edge_core("bs_");
    reset_edge_core("qp_");

    // a mark that every first pass crosses, so the row is re-encoded
    short_rows[5] = 32'd16;
    restart_on(short_rows, 0);
    reset_edge_core("rq_");
    snapshot_check("reset_edge after the core resets");

    // APB reset with a write in each phase
    // The default set that each presetn sends, and any still in flight, reach the core after rst_n.
    for (int access = 1; access <= 4; access++) begin
      reset_edge_apb(access);
      expect_core_set(dset);
      core_reset(8);
      wait_settled(6000);
      wait_not_busy(400);
    end
    $display("reset_edge APB: apb_pready is high again after R3 and the first transfer completes at R4 (R1 is the first pclk edge with presetn high)");

    // the core on a set of its own after the APB resets
    short_rows[5] = 32'hFF_FFFF;
    restart_on(short_rows, 0);
    one_row_each(8, 50);
    snapshot_check("reset_edge at the end");
  endtask

  // SWITCH AT THE LAST SLICE
  // Slice 1 ends its frame first, then slices 2 and 0 in consecutive judge cycles, so the pending
  // set takes effect at slice 0's judgement, one cycle after slice 2 switched. A result leaves
  // 3 cycles after its judgement (qp_ready stays high), which places each judgement.
  localparam int LATE_SIZE = 600;       // level magnitudes of the first rows
  localparam int LAST_SIZE = 8;         // and of the last rows, which code in fewer cycles

  // Slice 2's last row starts at a fixed phase of the store's slot counter, which rst_n clears.
  task automatic late_frame(int lag, int phase, output longint judges [3]);
    tb_row last [3];
    longint c;
    for (int s = 0; s < 3; s++)
      todo[s].push_back(row_fixed(s, act[s].beats, 1, 0, LATE_SIZE));
    while (cnt_rows < 3)
      @(posedge clk);
    c = cycle + 24;
    while ((c - release_cycle) % 4 != phase)
      c++;
    for (int s = 0; s < 3; s++) begin
      last[s] = row_fixed(s, act[s].beats, 0, 1, LAST_SIZE);
      last[s].beat_gap = 2;
    end
    last[2].not_before = c;
    last[0].not_before = c + lag;
    todo[1].push_back(last[1]);
    todo[2].push_back(last[2]);
    todo[0].push_back(last[0]);
    wait_idle(20);
    for (int s = 0; s < 3; s++)
      judges[s] = last[s].t_qp - 3;
  endtask

  function automatic bit late_reached(longint judges [3]);
    return judges[1] < judges[2] && judges[2] + 1 == judges[0];
  endfunction

  task automatic run_switch_late();
    regs_t set_a;
    regs_t set_c;
    regs_t set_m;
    tb_row probe;
    tb_coder scratch;
    longint judges [3];
    bit reached;
    int reached_lag [$];
    int reached_phase [$];
    int reached_delay [$];
    exact_judge = 1;
    oldest_first = 1;

    // ROW_TARGET as the first row's bytes, so slice 0's base after the frame is SLICE_QP
    probe = row_fixed(0, 3, 1, 0, LATE_SIZE);
    scratch = new;
    foreach (probe.lv[b])
      for (int l = 0; l < 4; l++)
        probe.lev.push_back(int'($signed(probe.lv[b][16*l +: 16])));
    scratch.init(26);
    scratch.code_row(probe.lev);

    set_a = defaults;
    set_a[0] = 32'd3;
    set_a[1] = 32'd2;
    set_a[2] = 32'd3;
    set_a[3] = 32'd31;
    set_a[4] = 32'd112;
    set_a[5] = 32'hFF_FFFF;
    set_a[6] = 32'(scratch.bytes.size());
    set_c = set_a;
    set_c[3] = 32'd0;
    set_c[4] = 32'd7;
    set_m = set_a;
    set_m[5] = 32'd300;

    // The switching set repeats the active one, and the set behind it stops the drain once it
    // takes effect a frame later, so SNAP_FULLNESS shows the ticks after the switch exactly.
    for (int phase = 0; phase < 4; phase++)
      for (int lag = -2; lag <= 4; lag++) begin
        int delay;
        longint first_switch;
        delay = (7 * (7 * phase + lag + 2)) % 31;
        restart_on(set_a, 0);
        apb_commit();
        wait_not_busy(400);
        model_capture(decode(committed, engines));
        write_changes(set_c);
        apb_commit();
        outstanding = decode(committed, engines);
        outstanding_valid = 1;
        repeat (delay) @(posedge clk);
        late_frame(lag, phase, judges);
        first_switch = switch_at;
        if (late_reached(judges)) begin
          reached_lag.push_back(lag);
          reached_phase.push_back(phase);
          reached_delay.push_back(delay);
          $display("switch_late phase %0d, lag %0d, delay %0d: last rows judged in cycles %0d (slice 1), %0d (slice 2) and %0d (slice 0), the first set in force from %0d",
                   phase, lag, delay, judges[1], judges[2], judges[0], settings_cycle);
        end
        for (int s = 0; s < 3; s++) begin
          todo[s].push_back(row_fixed(s, 3, 1, 0, LATE_SIZE));
          todo[s].push_back(row_fixed(s, 3, 0, 1, LATE_SIZE));
        end
        wait_idle(20);
        if (pend_valid || outstanding_valid)
          fail($sformatf("switch_late phase %0d, lag %0d: the set with ROW_TIME 0 is not in force after a second frame", phase, lag));
        $display("switch_late phase %0d, lag %0d: the repeated set in force from cycle %0d (first tick in %0d), the set with ROW_TIME 0 from cycle %0d",
                 phase, lag, first_switch, first_switch + longint'(set_a[3]), switch_at);
        snapshot_check($sformatf("switch_late phase %0d, lag %0d", phase, lag));
      end
    $display("switch_late: %0d trials put slice 2's and slice 0's last judgements in consecutive cycles", reached_lag.size());
    if (reached_lag.size() == 0) begin
      fail("switch_late: no trial judged slice 2's and slice 0's last rows in consecutive cycles after slice 1's");
      return;
    end

    // the switching set lowers MARK to 300; slice 0's next quantizer takes it
    reached = 0;
    for (int k = 0; k < reached_lag.size() && !reached; k++) begin
      restart_on(set_a, 0);
      write_changes(set_m);
      apb_commit();
      wait_not_busy(400);
      model_capture(decode(committed, engines));
      repeat (reached_delay[k]) @(posedge clk);
      late_frame(reached_lag[k], reached_phase[k], judges);
      reached = late_reached(judges);
      if (reached) begin
        // the model keeps its fullness from before a row whose quantizer it rejects
        if (hyp_f.size() == 0 || hyp_f[0] <= 150)
          fail("switch_late with MARK 300: fullness after the frame at most MARK/2, so the mark would not change the quantizer");
        else
          $display("switch_late with MARK 300: last rows judged in cycles %0d, %0d and %0d (slices 1, 2, 0), slice 0's next quantizer %0d, fullness in the model %0d",
                   judges[1], judges[2], judges[0], qp_row[0], hyp_f[0]);
      end
      snapshot_check("switch_late with MARK 300");
    end
    if (!reached)
      fail("switch_late with MARK 300: no trial repeated the consecutive judgements");
  endtask

  // CAPTURE AT A FRAME END
  // One slice of one-beat rows, two to a frame. A set is committed so that the core captures it
  // around the judge cycle of frame 2's last row. If captured before that judgement the set is
  // in force from it, with its row timer from that cycle, and the next two quantizers are its
  // QP_MIN. If after, the set waits for frame 3's end and both are the old QP_MIN. A ROW_TARGET
  // of 0xFFFF pulls every quantizer from history to QP_MIN.
  task automatic capture_trial(int offset, int row_time, int phase, output longint x, output int outcome);
    regs_t set_a;
    regs_t set_s;
    tb_row rows [10];
    longint c_ref;
    logic [31:0] rdata;
    bit err;
    set_t old_set;
    set_t new_set;
    int want;
    set_a = defaults;
    set_a[0] = 32'd1;
    set_a[1] = 32'd2;
    set_a[2] = 32'd1;
    set_a[3] = 32'(row_time);
    set_a[4] = 32'd5;
    set_a[5] = 32'hFF_FFFF;
    set_a[6] = 32'h0000_FFFF;
    set_a[7] = 32'h0000_3300;
    set_s = set_a;
    set_s[3] = 32'd10;
    set_s[4] = 32'd9;
    set_s[7] = 32'h0000_3330;
    restart_on(set_a, phase);
    write_changes(set_s);
    for (int i = 0; i < 10; i++)
      rows[i] = row_fixed(0, 1, i % 2 == 0, i % 2, 700);

    // frame 1 and frame 2's first row
    for (int i = 0; i < 3; i++)
      todo[0].push_back(rows[i]);
    while (!rows[2].accepted)
      @(posedge clk);

    // frame 2's last row, offset from a pclk edge; the commit's setup phase follows 5 pclk
    // cycles later, as the row takes about that long to code
    @(posedge pclk);
    c_ref = cycle;
    rows[3].not_before = c_ref + offset;
    for (int i = 3; i < 8; i++)
      todo[0].push_back(rows[i]);
    repeat (5) @(posedge pclk);
    capture_set = decode(staging, engines);
    capture_open = 1;
    apb_access(1, A_CTRL, 32'h1, rdata, err);
    if (err)
      fail("switch_capture: COMMIT refused");
    committed = staging;
    wait_not_busy(400);
    if (capture_open) begin
      capture_open = 0;
      model_capture(capture_set);
    end
    wait_idle(20);
    x = rows[3].t_qp - 3 - c_ref;
    outcome = (switch_at == rows[3].t_qp - 3) ? 1 : 0;
    $display("switch_capture offset %0d: frame 2's last row judged in cycle %0d, frame 3's in %0d, the set in force from cycle %0d",
             offset, rows[3].t_qp - 3, rows[5].t_qp - 3, switch_at);
    old_set = decode(set_a, engines);
    new_set = decode(set_s, engines);
    want = outcome ? new_set.qp_min : old_set.qp_min;
    if (switch_at != rows[3].t_qp - 3 && switch_at != rows[5].t_qp - 3)
      fail($sformatf("switch_capture offset %0d: the set took effect in cycle %0d, at neither frame 2's nor frame 3's end", offset, switch_at));
    if (rows[3].qp_seen != want || rows[4].qp_seen != want) begin
      outcome = -1;
      fail($sformatf("switch_capture offset %0d: quantizers %0d and %0d after frame 2's last row (judged %0d cycles after the reference pclk edge), expected %0d and %0d (set in force from that judgement) or %0d and %0d (from frame 3's end)",
                     offset, rows[3].qp_seen, rows[4].qp_seen, x, new_set.qp_min, new_set.qp_min, old_set.qp_min, old_set.qp_min));
    end

    // a set with ROW_TIME 0 stops the drain at frame 5's end, so SNAP_FULLNESS counts every tick
    apb_write(A_SLICES + 12'h00C, 32'd0);
    apb_commit();
    wait_not_busy(400);
    model_capture(decode(committed, engines));
    for (int i = 8; i < 10; i++)
      todo[0].push_back(rows[i]);
    wait_idle(20);
    if (pend_valid)
      fail($sformatf("switch_capture offset %0d: the set with ROW_TIME 0 is not in force after frame 5", offset));
    snapshot_check($sformatf("switch_capture offset %0d, %s", offset, outcome_text(outcome)));
  endtask

  function automatic string outcome_text(int outcome);
    if (outcome == 1)
      return "set in force from that judgement";
    if (outcome == 0)
      return "set in force from frame 3's end";
    return "neither outcome";
  endfunction

  task automatic run_switch_capture();
    longint x;
    int outcome;
    bit judged_after [longint];
    bit judged_before [longint];
    bit found;
    longint at;
    exact_judge = 1;
    for (int offset = 0; offset <= 3 * clk_phases; offset++) begin
      capture_trial(offset, 20 + (7 * offset) % 21, offset % 4, x, outcome);
      $display("switch_capture offset %0d: frame 2's last row judged %0d cycles after the reference pclk edge, %s", offset, x, outcome_text(outcome));
      if (outcome == 0)
        judged_after[x] = 1;
      if (outcome == 1)
        judged_before[x] = 1;
    end

    // The capture's cycle is fixed against the reference pclk edge. A judgement that falls after it
    // in one trial and one cycle later that falls before it in another bracket the capture, so
    // one of the two trials had the capture in the judge cycle.
    found = 0;
    foreach (judged_after[k])
      if (judged_before.exists(k + 1)) begin
        found = 1;
        at = k;
      end
    if (found)
      $display("switch_capture: the capture falls in the judge cycle %0d or %0d cycles after the reference pclk edge, both reached", at, at + 1);
    else
      fail("switch_capture: no two trials judged frame 2's last row in consecutive cycles on either side of the capture, so none was shown to capture in the judge cycle");
  endtask

  // MAIN
  initial begin
    errors = 0;
    coder = new;
    row_ids = 0;
    ready_pct = 100;
    gap_pct = 0;
    backpressure = 0;
    oldest_first = 0;
    early_ok = 0;
    replay = 0;
    rq_cur = -1;
    apb_busy = 0;
    core_quiet = 0;
    apb_quiet = 0;
    xcheck_on = 0;
    p_xcheck_on = 0;
    case (test_name)
      "backpressure": begin
        backpressure = 1;
        ready_pct = 55;
      end
      "random": gap_pct = 25;
      "dense", "throughput": oldest_first = 1;
      default: ;
    endcase
    // the interrupt, snapshot and directed runs make their own rows and read no case
    irq_log = test_name inside {"irq_clear", "irq_reset", "irq_reset_race", "snap_reset"};
    own_rows = test_name inside {"reset_edge", "switch_late", "switch_capture"};
    // the two speed grades: 8 or 10 clk cycles to a pclk cycle, or a pclk drifting close to one
    ratio_off = real'(pclk_ps) / real'(clk_ps) - clk_phases;
    if (!(clk_phases inside {8, 10}) || ratio_off > 0.05 || ratio_off < -0.05)
      fail($sformatf("pclk %0.3f ns to clk %0.3f ns is not a ratio of the speed grades, 8 or 10", pclk_ns, period_ns));
    snap_log = test_name == "snap_reset";
    if (!irq_log && !own_rows)
      read_case();
    if (errors == 0) begin
      replay = 1;
      bring_up();
      if (!irq_log && !own_rows)
        program_case();
      if (own_rows)
        replay = 0;
      case (test_name)
        "irq_clear": run_irq_clear();
        "irq_reset": run_irq_reset();
        "irq_reset_race": run_irq_reset_race();
        "snap_reset": run_snap_reset();
        "reset_edge": run_reset_edge();
        "switch_late": run_switch_late();
        "switch_capture": run_switch_capture();
        "throughput": run_throughput();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "workload", "coincident", "sparse", "dense", "reencode", "fullness", "settings", "backpressure", "random",
        "sink_hold", "sink_hold_long":
          run_plain(test_name);
        default: fail({"unknown test ", test_name});
      endcase
    end
    repeat (20) @(posedge clk);
    if (irq_log) begin
      $display("%s: pclk %0.3f ns, its edges fell at %0d distances after a clk edge, in steps of 10 ps", test_name, pclk_ns, phase_bin.num());
      if (xm_edges != edge_time.size())
        fail($sformatf("crossing model: %0d pclk edges against %0d logged", xm_edges, edge_time.size()));
    end
    if (rq_hold > 0 || rq_hold_last > 0)
      $display("rq_ready held low %0d cycles on %0d rows: %0d re-encoded words before their row's first rq_ beat, at least %0d rq_ beats before a row's first re-encoded word",
               rq_hold, rq_rows_held, rq_early_words, rq_first_word_beats);
    if (rq_hold_last > 0)
      $display("rq_ready held low %0d cycles before the last rq_ beat of %0d rows", rq_hold_last, rq_last_held);
    if (snap_log && sm.busy_after.size() != edge_time.size())
      fail($sformatf("snapshot model: %0d pclk edges against %0d logged", sm.busy_after.size(), edge_time.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    last_progress = 0;
    forever begin
      repeat (1000) @(posedge clk);
      if (!all_idle() && rst_n && cycle - last_progress > 100000) begin
        // a re-encode stopped with one of its two signs
        for (int s = 0; s < 4; s++)
          foreach (flying[s][i])
            if (flying[s][i].verdict == 2 && flying[s][i].rq_seen == 0)
              fail($sformatf("slice %0d row %0d: bs_ tuser[0] and no rq_ beat of its re-encode", s, flying[s][i].id));
            else if (flying[s][i].verdict == 2 && flying[s][i].words1_seen < flying[s][i].words1.size())
              fail($sformatf("slice %0d row %0d: rq_ beats and no first-pass last word with tuser[0]", s, flying[s][i].id));
        fail("no transfer on any port for 100000 cycles with rows outstanding");
        for (int s = 0; s < 4; s++) begin
          $display("slice %0d: todo %0d, in flight %0d, credit %0d", s, todo[s].size(), flying[s].size(), credit[s]);
          for (int i = 0; i < flying[s].size(); i++)
            $display("  row %0d: %0d of %0d beats sent, last beat in cycle %0d, words %0d/%0d and %0d/%0d, rq %0d, verdict %0d, accepted %0d",
                     flying[s][i].id, flying[s][i].beats_sent, flying[s][i].beats, flying[s][i].t_last, flying[s][i].words1_seen,
                     flying[s][i].words1.size(), flying[s][i].words2_seen, flying[s][i].words2.size(), flying[s][i].rq_seen,
                     flying[s][i].verdict, flying[s][i].accepted);
        end
        $display("BENCH FAIL");
        $finish;
      end
      if (cycle > span(6000000)) begin
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $finish;
      end
    end
  end

endmodule
