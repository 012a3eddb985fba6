`timescale 1ns/1ps
// Self-checking top-level testbench of the Storksbill-EC block.
module sbec_tb;
  import sbec_tb_pkg::*;

  // RUN SELECTION
  string test_name;
  string case_path;
  int unsigned seed;
  real period_ns;
  int errors;
  bit backpressure;
  bit oldest_first;
  int gap_pct;
  bit trace;
  bit irq_log;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_path))
      case_path = {"tests/cases/", test_name, ".txt"};
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    trace = $test$plusargs("trace");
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

  // APB clock starts at an odd offset, asynchronous to clk.
  initial begin
    #3.7;
    forever #5.0 pclk = ~pclk;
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

  // intake order check
  realtime error_beat_time [$];         // lv_ transfers with an order error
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

  // Intake order check of one accepted beat.
  function automatic void model_beat(logic [127:0] d);
    int s;
    int beat;
    int row;
    int want_beat;
    int want_row;
    bit bad;
    s = int'(d[65:64]);
    beat = int'(d[82:69]);
    row = int'(d[90:83]);
    want_beat = d[67] ? 0 : in_beat[s];
    want_row = (d[67] && d[66]) ? 0 : in_row[s];
    bad = (beat != want_beat) || (row != want_row) || (s >= g_set.slices);
    if (d[68] && beat != act[s % engines].beats - 1)
      bad = 1;
    if (bad) begin
      cnt_err++;
      flag_order = 1;
      error_beat_time.push_back($realtime);
    end
    in_beat[s] = want_beat + 1;
    in_row[s] = want_row;
    if (d[68])
      in_row[s] = want_row + 1;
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
      fail($sformatf("%s: slice %0d row %0d re-encoded after its verdict", where, r.slice, r.id));
      return;
    end
    r.verdict = 2;
    if (!model_reencode(r, r.t_last + 3, cycle))
      fail($sformatf("%s: slice %0d row %0d sent back for re-encoding, rate controller does not re-encode it (%0d bytes, fits %0d)", where, r.slice, r.id, r.bytes1, r.fits));
    if (r.nominal && !r.src.reencode)
      fail($sformatf("%s: slice %0d row %0d re-encoded, case expects no re-encode", where, r.slice, r.src.seq));
  endfunction

  // PORT STATE
  bit lv_hold;
  tb_row lv_row;
  int core_quiet;
  int apb_quiet;
  int core_reset_edges;
  int apb_reset_edges;
  bit core_in_reset;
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

    // transfers in the reset synchronizer's two cycles are lost with the reset
    if (core_quiet > 0 || !rst_n_pin) begin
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
      if ($isunknown({lv_ready, qp_valid, rq_valid, bs_tvalid, scan_out}))
        fail($sformatf("unknown control output: lv_ready %b qp_valid %b rq_valid %b bs_tvalid %b", lv_ready, qp_valid, rq_valid, bs_tvalid));
      if (qp_valid === 1'b1 && $isunknown({qp_value, qp_slice}))
        fail("unknown qp_value or qp_slice while valid");
      if (rq_valid === 1'b1 && $isunknown({rq_data, rq_last, rq_slice}))
        fail("unknown rq_ data while valid");
      if (bs_tvalid === 1'b1 && $isunknown({bs_tdata, bs_tkeep, bs_tlast, bs_tid, bs_tuser}))
        fail("unknown bs_ data while valid");
    end

    // valid held until the transfer, data stable
    if (core_quiet == 0 && rst_n_pin) begin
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
      model_beat(lv_data);
      r.beats_sent++;
      if (r.beats_sent == r.beats)
        open_row[r.slice] = null;
      lv_hold = 0;
      last_progress = cycle;
    end
    if (!lv_hold) begin
      int pick;
      int cands_s [$];
      cands_s.delete();
      pick = -1;
      for (int s = 0; s < 4; s++) begin
        if (open_row[s] != null)
          cands_s.push_back(s);
        else if (todo[s].size() != 0 && (credit[s] > 0 || early_ok))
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
    if (qp_valid && rst_n_pin && core_quiet == 0 && (!qp_valid_d || (qp_valid_d && qp_ready_d))) begin
      longint hi;
      hi = cycle - 3;
      qp_appear = cycle;
      if (!qp_valid_d)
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
            fail($sformatf("slice %0d row %0d accepted, case expects a re-encode", s, r.src.seq));
          if (pass == 2 && r.rq_seen != r.rq.size())
            fail($sformatf("slice %0d re-encoded row accepted before its last rq_ beat", s));
          if (qp_lo < r.t_last + 3)
            qp_lo = (r.t_last + 3 < qp_appear - 3) ? r.t_last + 3 : qp_appear - 3;
          if (!model_accept(r, pass, qp_lo, qp_appear - 3, int'(qp_value), why))
            fail($sformatf("qp_ for slice %0d row %0d pass %0d (judge %0d..%0d): seen %0d; %s", s, r.id, pass, qp_lo, qp_appear - 3, qp_value, why));
          judge_lo = qp_lo;
          r.accepted = 1;
          r.t_qp = cycle;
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
        if (r.verdict == 0)
          verdict_reencode(r, "rq_");
        if (r.rq_seen >= r.rq.size())
          fail($sformatf("rq_ beat of slice %0d beyond the row's %0d beats", s, r.rq.size()));
        else if ({rq_last, rq_data} != r.rq[r.rq_seen])
          fail($sformatf("rq_ slice %0d row %0d beat %0d: expected %h last %0d, seen %h last %0d", s, r.id, r.rq_seen, r.rq[r.rq_seen][63:0], r.rq[r.rq_seen][64], rq_data, rq_last));
        r.rq_seen++;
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
          if (w.user[0])
            verdict_reencode(r, "bs_ tuser[0]");
          else begin
            r.last1_plain = 1;
            if (r.verdict == 2)
              fail($sformatf("bs_ slice %0d row %0d: last word lacks tuser[0] of its re-encode", s, r.id));
          end
        end
      end else begin
        want = r.words2[r.words2_seen];
        if (words_differ(want, w) || w.user[0])
          fail($sformatf("bs_ slice %0d row %0d re-encoded word %0d: expected %h keep %h last %0d, seen %h keep %h last %0d user %0d", s, r.id, r.words2_seen, want.data, want.keep, want.last, w.data, w.keep, w.last, w.user));
        if (r.rq_seen == 0)
          fail($sformatf("bs_ slice %0d row %0d: re-encoded payload before any rq_ beat", s, r.id));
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
    if (backpressure && !awaiting && first_q.size() == 0) begin
      qp_ready <= ($urandom % 100) < ready_pct;
      rq_ready <= ($urandom % 100) < ready_pct;
      bs_tready <= ($urandom % 100) < ready_pct;
    end else begin
      qp_ready <= 1'b1;
      rq_ready <= 1'b1;
      bs_tready <= 1'b1;
    end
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

  // APB MASTER
  bit apb_busy;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata, output bit err);
    int waits;
    bit in_reset;
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    in_reset = !presetn || apb_quiet > 0 || apb_reset_edges > 0;

    // The pins follow pclk 2.5 ns late, so a call in the last 2.5 ns before a rising
    // edge would reach the block with psel and penable together. It waits for that edge.
    if (!pclk && !pclk_skew)
      @(posedge pclk);

    // setup phase
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);

    // access phase
    apb_penable <= 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to %h never completed", addr));
        break;
      end
      @(posedge pclk);
    end
    if (waits > 0 && !in_reset)
      fail($sformatf("APB access to %h took %0d wait states outside reset", addr, waits));
    rdata = apb_prdata;
    err = apb_pslverr;
    if (trace)
      $display("APB %s %h data %h err %0d waits %0d (pclk %0d)", write ? "write" : "read", addr, write ? wdata : rdata, err, waits, pcycle);
    if (!write && $isunknown(rdata))
      fail($sformatf("unknown apb_prdata from %h", addr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwdata <= {$urandom};
    apb_busy = 0;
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
  task automatic core_reset(int length);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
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
    // The interrupt run checks the revision after its first case, so that a block of
    // another revision still shows how it clears IRQ_STATUS.
    if (id[31:12] != 20'h5BEC0 || (id[7:0] != 8'h03 && !irq_log) || id[11:8] < 2 || id[11:8] > 4)
      fail($sformatf("ID reads %h in the first access after presetn", id));
    apb_read(A_ID, id);
    if (id[31:12] != 20'h5BEC0 || (id[7:0] != 8'h03 && !irq_log) || id[11:8] < 2 || id[11:8] > 4)
      fail($sformatf("ID reads %h", id));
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
      repeat ($urandom % 8) @(posedge clk);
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
  localparam real PCLK_NS = 10.0;

  realtime edge_time [$];               // every pclk edge
  bit irq_after [$];                    // apb_irq 1 ns after each edge
  realtime beat_time [$];               // bad beats of the last row
  int error_mark;
  realtime latest_idle;
  realtime latest_flight;
  realtime latest_handshake;
  bit phase_seen [8];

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

  function automatic real idle_bound();
    return (INTAKE_CYCLES + 1) * period_ns + 3 * PCLK_NS;
  endfunction

  function automatic real flight_bound();
    return (INTAKE_CYCLES + 6) * period_ns + 9 * PCLK_NS;
  endfunction

  // From one set's arrival to the next: irq_req falls, irq_ack falls, the next send and its set.
  function automatic real handshake_bound();
    return 6 * period_ns + 6 * PCLK_NS;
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
      fail($sformatf("irq_clear: apb_pslverr on an access to %h", addr));
  endtask

  task automatic irq_read(output logic [3:0] bits, output int at);
    logic [31:0] v;
    access_at(0, A_IRQ_STATUS, 32'h0, v, at);
    bits = v[3:0];
    if (v[31:4] !== 28'h0)
      fail($sformatf("irq_clear: IRQ_STATUS reads %h, unused bits set", v));
  endtask

  task automatic expect_status(string where, logic [3:0] want);
    logic [3:0] bits;
    int at;
    irq_read(bits, at);
    if (bits !== want)
      fail($sformatf("irq_clear, %s: IRQ_STATUS %b, expected %b", where, bits, want));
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
      fail($sformatf("irq_clear, %s: IRQ_STATUS %b in the access after a write of %b, expected 0000", where, bits, data));
    to_edge(at + 1);
    if (irq_after[at - 1] && !irq_after[at])
      fail($sformatf("irq_clear, %s: apb_irq fell at the edge of the write of %b, not at the next edge", where, data));
    if (irq_after[at + 1] !== 1'b0)
      fail($sformatf("irq_clear, %s: apb_irq still high at the pclk edge after the write of %b", where, data));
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

  // Next row of slice 0, with a wrong beat index at beat 'first' and, unless negative, at beat 'second'.
  task automatic push_bad_row(int first, int second, int density);
    tb_row r;
    r = row_generated(0, act[0].beats, rowcnt[0] == 0, rowcnt[0], density);
    r.lv[first][82:69] = 14'(first + 100);
    if (second >= 0)
      r.lv[second][82:69] = 14'(second + 100);
    error_mark = error_beat_time.size();
    todo[0].push_back(r);
  endtask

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
      fail($sformatf("irq_clear: %0d order errors counted for a row of %0d bad beats", error_beat_time.size() - error_mark, total));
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
      fail($sformatf("irq_clear, %s: the order error at %0.3f ns never showed in IRQ_STATUS", where, t));
      return 0;
    end
    delay = edge_time[arrival] - t;
    if (delay <= 0)
      fail($sformatf("irq_clear, %s: IRQ_STATUS set at %0.3f ns, before the order error at %0.3f ns", where, edge_time[arrival], t));
    else if (delay > bound)
      fail($sformatf("irq_clear, %s: the order error at %0.3f ns showed in IRQ_STATUS at %0.3f ns, %0.3f ns later, above the bound of %0.3f ns",
                     where, t, edge_time[arrival], delay, bound));
    return delay;
  endfunction

  // apb_irq follows IRQ_STATUS one edge later, so the set arrived the edge before 'rise'.
  function automatic void note_idle(string where, realtime t, int rise);
    realtime delay;
    int phase;
    delay = arrival_delay(where, t, (rise < 0) ? -1 : rise - 1, idle_bound());
    if (delay > latest_idle)
      latest_idle = delay;
    phase = int'((t - edge_time[edge_at(t)]) / period_ns - 0.5) % 8;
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
        fail($sformatf("irq_clear, %s: apb_irq %b at pclk edge %0d, expected %b throughout", where, irq_after[k], k - first, level));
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
      fail($sformatf("irq_clear, %s: IRQ_ENABLE %h, expected %h", where, v, want));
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
    if (v[7:0] != 8'h03)
      fail($sformatf("irq_clear: ID[7:0] reads %h, expected 03", v[7:0]));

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
      fail("irq_clear: apb_irq high with ORDER_ERR set and not enabled");
    access_at(1, A_IRQ_ENABLE, 32'h1, v, at);
    to_edge(at + 1);
    if (irq_after[at + 1] !== 1'b1)
      fail("irq_clear: apb_irq low the edge after ORDER_ERR was enabled again");
    clear_check("order error after a write of 1", 4'b0001);

    // idle crossing, the event at each clk edge of a pclk cycle
    for (int p = 0; p < 8; p++) begin
      one_event($sformatf("idle crossing, phase %0d", p), p);
      clear_check($sformatf("idle crossing, phase %0d", p), 4'b0001);
    end

    // a second event k clk cycles after the first, while the first set is in flight
    same_cycle = 0;
    for (int k = 1; k <= 96; k++) begin
      string where;
      int arrival;
      int first_arrival;
      int w;
      realtime delay;
      where = $sformatf("second order error %0d beats after the first", k);
      align(k % 8, start);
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
      if (delay > latest_flight)
        latest_flight = delay;

      // a second event that was waiting when the first set arrived follows it after one handshake
      if (arrival >= 0 && first_arrival >= 0 && beat_time[1] + INTAKE_CYCLES * period_ns < edge_time[first_arrival]) begin
        delay = edge_time[arrival] - edge_time[first_arrival];
        if (delay > handshake_bound())
          fail($sformatf("irq_clear, %s: the second set arrived %0.3f ns after the first, above the bound of %0.3f ns", where, delay, handshake_bound()));
        if (delay > latest_handshake)
          latest_handshake = delay;
      end
      expect_status(where, 4'b0001);
      clear_check(where, 4'b0001);
      repeat (12) @(posedge pclk);
      expect_status({where, ", no further set"}, 4'b0000);
    end
    $display("irq_clear: second events arrived in the cycle of the write of 1 in %0d of 96 runs", same_cycle);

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
      steered = offset[0] == offset[1] && beat_offset[0] == beat_offset[1] && offset[0] >= 3;
      if (!steered)
        fail($sformatf("irq_clear: arrival not reproducible, sets arrived %0d and %0d edges after identical rows", offset[0], offset[1]));
      else
        $display("irq_clear: steering runs, the set arrives at the %0dth pclk edge after the row is offered", offset[0]);
      for (int d = -1; d <= 1 && steered; d++) begin
        string where;
        int arrival;
        int w;
        bit want;
        where = $sformatf("write of 1 %0d pclk cycles from an arriving set", d);
        align(0, start);
        push_bad_row(4, -1, 0);
        arrival = start + offset[0];
        to_edge(arrival + d - 2);
        if (edge_now() != arrival + d - 2 || $realtime > edge_time[arrival + d - 2] + 2.0)
          fail($sformatf("irq_clear, %s: write started late", where));
        access_at(1, A_IRQ_STATUS, 32'h1, v, w);
        bad_beat_times(1, 1);
        to_edge(arrival + 2);
        if (w != arrival + d || beat_time[0] - edge_time[start] != beat_offset[0])
          fail($sformatf("irq_clear, %s: not steered (write at edge %0d, set due at edge %0d)", where, w - start, offset[0]));
        if (irq_after[arrival] || !irq_after[arrival + 1])
          fail($sformatf("irq_clear, %s: the set did not arrive at edge %0d as in the steering runs", where, offset[0]));
        want = (d <= 0);
        if (irq_after[arrival + 2] !== want)
          fail($sformatf("irq_clear, %s: apb_irq %b the second edge after the set arrived, expected %b", where, irq_after[arrival + 2], want));
        expect_status(where, {3'b0, want});
        if (want)
          clear_check(where, 4'b0001);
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
      fail("irq_clear: the set arrived before SNAP was written, so SNAP was not in flight with it");
    apb_read(A_STATUS, v);
    while (v[1])
      apb_read(A_STATUS, v);
    expect_status("order error with SNAP in flight", 4'b0001);
    apb_read(A_SNAP_ERR_COUNT, v);
    if (v[15:0] != 16'(cnt_err))
      fail($sformatf("irq_clear: SNAP_ERR_COUNT %0d after a SNAP behind the order error, expected %0d", v[15:0], cnt_err));
    clear_check("order error with SNAP in flight", 4'b0001);

    // rst_n alone keeps what has arrived; an access in the first pclk cycle after it
    one_event("order error before rst_n", 6);
    wait_idle(20);
    first = edge_now();
    expect_core_set(decode(committed, engines));
    core_reset(8);
    irq_read(bits, at);
    if (bits !== 4'b0001)
      fail($sformatf("irq_clear: IRQ_STATUS %b in the first access after rst_n, expected 0001 kept", bits));
    irq_level_check("rst_n with ORDER_ERR set", first, at, 1'b1);
    wait_settled(4000);
    clear_check("after rst_n", 4'b0001);
    one_event("order error after rst_n", 7);
    expect_status("order error after rst_n", 4'b0001);
    clear_check("order error after rst_n", 4'b0001);

    // rst_n in each clk cycle of a set's crossing, the second of two order errors waiting
    // for the next set, and the next row offered through the reset so that its order error
    // is raised as soon as the core takes beats again
    kept = 0;
    dropped = 0;
    for (int j = 0; j < 96; j++) begin
      string where;
      int seen;
      int decided;
      int from;
      where = $sformatf("rst_n %0d clk cycles after two order errors", j);
      align(j % 8, start);
      push_bad_row(4, 5, 3);
      bad_beat_times(1, 2);
      repeat (j) @(posedge clk);
      expect_core_set(decode(committed, engines));
      seen = -1;
      fork
        core_reset(8);
        begin
          // The reset drops irq_req at its third clk edge. A set can still be taken at the
          // second pclk edge after that, and shows on apb_irq at the third.
          repeat (4) @(posedge clk);
          repeat (3) @(posedge pclk);
          #0.5;
          decided = edge_now();
          to_edge(decided);
          for (int k = start; k <= decided && seen < 0; k++)
            if (irq_after[k])
              seen = k;
          // A kept bit is cleared after the reset before the next order error, so that
          // row has its bad beat further in.
          push_bad_row((seen >= 0) ? 64 : 0, -1, 3);
          early_ok = 1;
        end
      join
      irq_read(bits, at);
      if (bits[3:1] !== 3'b0)
        fail($sformatf("irq_clear, %s: IRQ_STATUS %b in the first access after", where, bits));
      if (seen >= 0) begin
        kept++;
        if (bits[0] !== 1'b1)
          fail($sformatf("irq_clear, %s: the set had arrived, IRQ_STATUS %b in the first access after", where, bits));
        irq_level_check(where, seen, at, 1'b1);
        clear_check(where, 4'b0001);
        from = edge_now();
      end else begin
        dropped++;
        from = decided + 1;
      end

      // the order error after the reset arrives once, on an idle crossing
      bad_beat_times(1, 1);
      if (seen >= 0 && beat_time[0] <= edge_time[from])
        fail($sformatf("irq_clear, %s: the next order error came before IRQ_STATUS was cleared", where));
      await_irq(from, 60, rise);
      note_idle({where, ", order error after the reset"}, beat_time[0], rise);
      // a set that arrives at the setup edge of the read may or may not show in it
      if (seen < 0 && rise >= 0 && rise < at && bits[0] !== 1'b1)
        fail($sformatf("irq_clear, %s: the set after the reset had arrived, IRQ_STATUS %b in the first access after", where, bits));
      if (seen < 0 && (rise < 0 || rise > at) && bits[0] !== 1'b0)
        fail($sformatf("irq_clear, %s: IRQ_STATUS %b in the first access after, before any set arrived", where, bits));
      expect_status({where, ", order error after the reset"}, 4'b0001);
      clear_check({where, ", order error after the reset"}, 4'b0001);
      repeat (20) @(posedge pclk);
      expect_status({where, ", after clearing"}, 4'b0000);
    end
    $display("irq_clear: rst_n sweep, the set kept in %0d and dropped in %0d runs", kept, dropped);
    if (kept == 0 || dropped == 0)
      fail("irq_clear: the rst_n sweep did not reach both outcomes");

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
      fail($sformatf("irq_clear: IRQ_STATUS %b in the first access after presetn, with the order error raised during it", bits));
    bad_beat_times(1, 1);
    if (beat_time[0] < edge_time[fall] + 2.5 || beat_time[0] > edge_time[fall + 4] + 2.5)
      fail("irq_clear: the order error was not raised while presetn was low");
    while (edge_time.size() == 0 || edge_time[edge_now()] < edge_time[fall + 4] + 2.5 + flight_bound())
      @(posedge pclk);
    #1.5;
    expect_status("order error raised during presetn", 4'b0001);
    irq_level_check("order error during presetn, not enabled", fall + 4, edge_now() - 1, 1'b0);
    access_at(1, A_IRQ_ENABLE, 32'h1, v, at);
    to_edge(at + 1);
    if (irq_after[at + 1] !== 1'b1)
      fail("irq_clear: apb_irq low the edge after ORDER_ERR was enabled, after presetn");
    clear_check("order error raised during presetn", 4'b0001);
    settle_apb_reset(dset);

    // presetn in each part of a set's crossing: the event 5 pclk cycles before the
    // reset's falling edge to 6 cycles after it
    kept = 0;
    dropped = 0;
    again = 0;
    for (int o = 0; o <= 90; o += 2) begin
      string where;
      int seen;
      int applied;
      int earliest;
      int first_read;
      logic [3:0] first_bits;
      realtime due;
      where = $sformatf("presetn with the row offered %0d clk cycles into the sweep window", o);
      apb_write(A_IRQ_ENABLE, 32'h1);
      align(0, start);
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
      if (first_bits[3:1] !== 3'b0)
        fail($sformatf("irq_clear, %s: IRQ_STATUS %b in the first access after", where, first_bits));

      // set taken before the reset applied, or certainly after
      applied = fall + 3;
      earliest = edge_at(beat_time[0]) + 3;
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
        fail($sformatf("irq_clear, %s: the set had arrived before the reset, IRQ_STATUS %b after it, expected 0000", where, bits));
      if (earliest >= applied && bits !== 4'b0001)
        fail($sformatf("irq_clear, %s: the set could not arrive before the reset, IRQ_STATUS %b after it, expected 0001", where, bits));
      irq_level_check({where, ", not enabled"}, fall + 4, at, 1'b0);
      if (seen)
        dropped++;
      else if (earliest >= applied)
        again++;
      else
        kept++;
      apb_write(A_IRQ_STATUS, 32'h1);
      settle_apb_reset(dset);
    end
    $display("irq_clear: presetn sweep, %0d sets arrived before the reset, %0d after it, %0d at the boundary", dropped, again, kept);
    if (dropped == 0 || again == 0 || kept == 0)
      fail("irq_clear: the presetn sweep did not reach every outcome");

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
    for (int j = 0; j < 96; j += 6) begin
      string where;
      realtime due;
      bit seen;
      where = $sformatf("both resets %0d clk cycles after an order error", j);
      apb_write(A_IRQ_ENABLE, 32'h1);
      align(j % 8, start);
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
      one_event({where, ", next order error"}, j % 8);
      clear_check({where, ", next order error"}, 4'b0001);
    end
    $display("irq_clear: both resets sweep, the set had arrived before them in %0d and not in %0d runs", kept, dropped);
    if (kept == 0 || dropped == 0)
      fail("irq_clear: the sweep of both resets did not reach both outcomes");

    wait_idle(50);
    snapshot_check("irq_clear");
    phases = 0;
    foreach (phase_seen[p])
      phases += phase_seen[p];
    $display("irq_clear: idle crossing, latest set %0.3f ns after its event (bound %0.3f ns), %0d of 8 clk phases",
             latest_idle, idle_bound(), phases);
    if (phases != 8)
      fail($sformatf("irq_clear: order errors raised in %0d of the 8 clk phases of a pclk cycle", phases));
    $display("irq_clear: set in flight, latest second set %0.3f ns after its event (bound %0.3f ns)", latest_flight, flight_bound());
    $display("irq_clear: set in flight, latest second set %0.3f ns after the first set (bound %0.3f ns)", latest_handshake, handshake_bound());
    if (latest_handshake == 0)
      fail("irq_clear: no second event waited for a whole handshake");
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
    // the interrupt run makes its own rows and reads no case
    irq_log = (test_name == "irq_clear");
    if (!irq_log)
      read_case();
    if (errors == 0) begin
      replay = 1;
      bring_up();
      if (!irq_log)
        program_case();
      case (test_name)
        "irq_clear": run_irq_clear();
        "throughput": run_throughput();
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "workload", "coincident", "sparse", "dense", "reencode", "fullness", "settings", "backpressure", "random":
          run_plain(test_name);
        default: fail({"unknown test ", test_name});
      endcase
    end
    repeat (20) @(posedge clk);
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
      if (cycle > 6000000) begin
        $display("BENCH FAIL watchdog at cycle %0d", cycle);
        $finish;
      end
    end
  end

endmodule
