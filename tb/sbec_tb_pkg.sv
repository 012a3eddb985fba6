// Reference coder, settings and row records of the Storksbill-EC testbench.
package sbec_tb_pkg;

  // CONTEXT CLASSES
  localparam int CGF = 0;
  localparam int SIG = 2;
  localparam int GT1 = 50;
  localparam int GT2 = 58;
  localparam int CONTEXTS = 60;

  // REGISTER MAP
  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_CTRL = 12'h004;
  localparam logic [11:0] A_STATUS = 12'h008;
  localparam logic [11:0] A_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] A_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] A_SLICES = 12'h020;
  localparam logic [11:0] A_SLICE_QP = 12'h040;
  localparam logic [11:0] A_SNAP_ROWS = 12'h100;
  localparam logic [11:0] A_SNAP_REENCODES = 12'h104;
  localparam logic [11:0] A_SNAP_STILL_OVER = 12'h108;
  localparam logic [11:0] A_SNAP_BIG_ROWS = 12'h10C;
  localparam logic [11:0] A_SNAP_ERR_COUNT = 12'h110;
  localparam logic [11:0] A_SNAP_FULLNESS = 12'h114;
  localparam int SET_REGS = 9;          // 0x020 to 0x040

  // ID[7:0] of the build under test, set by a metal change's test patch
  localparam logic [7:0] EXPECTED_REVISION = 8'h07;

  typedef logic [31:0] regs_t [SET_REGS];

  // Effective settings, fields clipped as the interface says.
  typedef struct {
    int slices;
    int rows;
    int beats;
    int row_time;
    int drain;
    int mark;
    int row_target;
    int qp_min;
    int qp_max;
    int slice_qp [4];
  } set_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    logic [1:0] user;
  } word_t;

  function automatic int imin(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int imax(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int clip(int lo, int hi, int x);
    return imin(hi, imax(lo, x));
  endfunction

  function automatic void default_regs(output regs_t r);
    r[0] = 32'd3;
    r[1] = 32'd16;
    r[2] = 32'd480;
    r[3] = 32'd0;
    r[4] = 32'd0;
    r[5] = 32'hFF_FFFF;
    r[6] = 32'd1024;
    r[7] = 32'h0000_3300;
    r[8] = 32'h1A1A_1A1A;
  endfunction

  function automatic set_t decode(regs_t r, int engines);
    set_t s;
    s.slices = (r[0][2:0] == 0) ? 1 : imin(int'(r[0][2:0]), engines);
    s.rows = (r[1][8:0] == 0) ? 1 : imin(int'(r[1][8:0]), 256);
    s.beats = (r[2][14:0] == 0) ? 16384 : int'(r[2][14:0]);
    s.row_time = int'(r[3][23:0]);
    s.drain = int'(r[4][23:0]);
    s.mark = int'(r[5][23:0]);
    s.row_target = (r[6][15:0] == 0) ? 1 : int'(r[6][15:0]);
    s.qp_min = int'(r[7][5:0]);
    s.qp_max = imin(51, int'(r[7][13:8]));
    for (int i = 0; i < 4; i++)
      s.slice_qp[i] = int'(r[8][8*i +: 6]);
    return s;
  endfunction

  function automatic bit same_geometry(set_t a, set_t b);
    return a.slices == b.slices && a.rows == b.rows && a.beats == b.beats;
  endfunction

  // LEVEL HELPERS
  function automatic int requant(int v);
    int a;
    a = (v < 0) ? -v : v;
    a = (a + 1) >> 1;
    return (v < 0) ? -a : a;
  endfunction

  // Words of the row store that the records of a row take.
  function automatic int store_words(ref int lev[$]);
    int run;
    int records;
    run = 0;
    records = 0;
    foreach (lev[i]) begin
      if (lev[i] == 0) begin
        run++;
        if (run == 32768) begin
          records += 2;
          run = 0;
        end
      end else begin
        if (run <= 15 && lev[i] >= -1024 && lev[i] <= 1023)
          records += 1;
        else
          records += 2;
        run = 0;
      end
    end
    return (records + 7) / 8;
  endfunction

  // REFERENCE CODER
  class tb_coder;
    static int range_lps [63][4];
    static int next_mps [63];
    static int next_lps [63];
    static bit tables_done = 0;

    int state [CONTEXTS];
    int mps [CONTEXTS];

    // bins of one row: 0 context-coded, 1 bypass, 2 terminating
    int bin_kind [$];
    int bin_ctx [$];
    int bin_val [$];

    longint low;
    int range;
    int bits_left;
    int buffered;
    int pending;
    byte unsigned bytes [$];
    int cycles;
    int length_at_term;

    function new();
      if (!tables_done)
        make_tables();
    endfunction

    static function void make_tables();
      real a;
      real p;
      real after;
      a = $pow(0.01875 / 0.5, 1.0 / 63.0);
      for (int s = 0; s < 63; s++) begin
        p = 0.5 * $pow(a, s);
        for (int q = 0; q < 4; q++)
          range_lps[s][q] = imax(6, int'($floor(p * (256.0 + 64.0 * q) + 0.5)));
        next_mps[s] = imin(s + 1, 62);
        after = a * p + (1.0 - a);
        next_lps[s] = clip(0, 62, int'($floor($ln(after / 0.5) / $ln(a) + 0.5)));
      end
      tables_done = 1;
    endfunction

    // Context initialization from the slice quantizer.
    function void init(int q);
      int m;
      int n;
      int pre;
      for (int c = 0; c < CONTEXTS; c++) begin
        if (c < SIG) begin
          m = -10;
          n = 90;
        end else if (c < GT1) begin
          case ((c - SIG) % 3)
            0: begin m = -8; n = 64; end
            1: begin m = -6; n = 72; end
            default: begin m = -4; n = 80; end
          endcase
        end else if (c < GT2) begin
          m = -4;
          n = 62;
        end else begin
          m = -2;
          n = 56;
        end
        pre = clip(1, 126, ((m * clip(0, 51, q)) >>> 4) + n);
        if (pre <= 63) begin
          state[c] = 63 - pre;
          mps[c] = 0;
        end else begin
          state[c] = pre - 64;
          mps[c] = 1;
        end
      end
    endfunction

    function void put(int kind, int ctx, int val);
      bin_kind.push_back(kind);
      bin_ctx.push_back(ctx);
      bin_val.push_back(val);
    endfunction

    // BINARIZATION
    function void binarize(ref int lev[$]);
      int total;
      int groups;
      int prev_cgf;
      total = lev.size();
      groups = (total + 15) / 16;
      prev_cgf = 0;
      bin_kind.delete();
      bin_ctx.delete();
      bin_val.delete();
      for (int g = 0; g < groups; g++) begin
        int n;
        int cgf;
        int base;
        int seen;
        int ones;
        int h;
        int t;
        base = 16 * g;
        n = imin(16, total - base);
        cgf = 0;
        for (int i = 0; i < n; i++)
          if (lev[base + i] != 0)
            cgf = 1;
        put(0, CGF + prev_cgf, cgf);
        prev_cgf = cgf;
        if (cgf != 0) begin
          seen = 0;
          ones = 0;
          h = 0;
          t = 0;
          for (int i = 0; i < n; i++) begin
            int l;
            int mag;
            int c;
            l = lev[base + i];
            mag = (l < 0) ? -l : l;
            c = 0;
            if (i >= 1 && lev[base + i - 1] != 0)
              c++;
            if (i >= 2 && lev[base + i - 2] != 0)
              c++;
            if (!(i == n - 1 && seen == 0))
              put(0, SIG + 3 * i + c, (l != 0) ? 1 : 0);
            if (l != 0) begin
              put(0, GT1 + 4 * h + imin(ones, 3), (mag > 1) ? 1 : 0);
              if (mag > 1) begin
                put(0, GT2 + t, (mag > 2) ? 1 : 0);
                if (mag > 2)
                  exp_golomb(mag - 3);
              end
              put(1, 0, (l < 0) ? 1 : 0);
              if (mag == 1)
                ones++;
              if (mag > 1)
                h = 1;
              if (mag > 2)
                t = 1;
              seen++;
            end
          end
        end
      end
      put(2, 0, 1);
    endfunction

    function void exp_golomb(int value);
      int x;
      int k;
      x = value;
      k = 0;
      while (x >= (1 << k)) begin
        put(1, 0, 1);
        x -= (1 << k);
        k++;
      end
      put(1, 0, 0);
      for (int b = k - 1; b >= 0; b--)
        put(1, 0, (x >> b) & 1);
    endfunction

    // ARITHMETIC CODER
    function void renormalize();
      while (range < 256) begin
        range = range << 1;
        low = low << 1;
        bits_left--;
      end
    endfunction

    function void emit(int value);
      bytes.push_back(byte'(value & 8'hFF));
    endfunction

    function void drain_bytes();
      while (bits_left < 12) begin
        longint lead;
        int carry;
        lead = low >> (24 - bits_left);
        bits_left += 8;
        low = low & ((64'd1 << (32 - bits_left)) - 1);
        if (lead == 64'hFF) begin
          pending++;
        end else if (pending > 0) begin
          carry = int'(lead >> 8);
          emit(buffered + carry);
          for (int i = 0; i < pending - 1; i++)
            emit(8'hFF + carry);
          buffered = int'(lead & 64'hFF);
          pending = 1;
        end else begin
          buffered = int'(lead);
          pending = 1;
        end
      end
    endfunction

    function void code_context(int ctx, int bin);
      int s;
      int lps;
      s = state[ctx];
      lps = range_lps[s][(range >> 6) & 3];
      range = range - lps;
      if (bin != mps[ctx]) begin
        low = low + range;
        range = lps;
        if (s == 0)
          mps[ctx] = 1 - mps[ctx];
        state[ctx] = next_lps[s];
      end else begin
        state[ctx] = next_mps[s];
      end
      renormalize();
    endfunction

    function void code_bypass(int value, int count);
      low = (low << count) + longint'(range) * value;
      bits_left -= count;
    endfunction

    function void code_terminate();
      range = range - 2;
      low = low + range;
      range = 2;
      renormalize();
    endfunction

    function void flush();
      int bits;
      int acc;
      int fill;
      if ((low >> (32 - bits_left)) != 0) begin
        emit(buffered + 1);
        for (int i = 0; i < pending - 1; i++)
          emit(8'h00);
        low = low - (64'd1 << (32 - bits_left));
      end else begin
        if (pending > 0)
          emit(buffered);
        for (int i = 0; i < pending - 1; i++)
          emit(8'hFF);
      end
      bits = 24 - bits_left;
      acc = 0;
      fill = 0;
      for (int b = bits - 1; b >= -1; b--) begin
        acc = (acc << 1) | ((b >= 0) ? int'((low >> (8 + b)) & 1) : 1);
        fill++;
        if (fill == 8) begin
          emit(acc);
          acc = 0;
          fill = 0;
        end
      end
      if (fill != 0)
        emit(acc << (8 - fill));
    endfunction

    // Codes one row from the current context state; fills bytes and cycles.
    function void code_row(ref int lev[$]);
      int i;
      int n;
      binarize(lev);
      low = 0;
      range = 510;
      bits_left = 23;
      buffered = 8'hFF;
      pending = 0;
      bytes.delete();
      cycles = 0;
      n = bin_kind.size();
      i = 0;
      while (i < n) begin
        int value;
        int count;
        cycles++;
        if (bin_kind[i] == 0) begin
          code_context(bin_ctx[i], bin_val[i]);
          drain_bytes();
          i++;
        end else if (bin_kind[i] == 2) begin
          code_terminate();
          drain_bytes();
          length_at_term = bytes.size() + pending + (25 - bits_left + 7) / 8;
          i++;
          continue;
        end
        value = 0;
        count = 0;
        while (count < 4 && i < n && bin_kind[i] == 1) begin
          value = (value << 1) | bin_val[i];
          count++;
          i++;
        end
        if (count > 0) begin
          code_bypass(value, count);
          drain_bytes();
        end
      end
      flush();
    endfunction
  endclass

  // Packs payload bytes into output words; tuser[0] is left for the verdict.
  function automatic void pack_words(ref byte unsigned bytes[$], input bit first, ref word_t words[$]);
    word_t w;
    int n;
    words.delete();
    n = bytes.size();
    for (int base = 0; base < n; base += 8) begin
      int k;
      k = imin(8, n - base);
      w.data = '0;
      for (int b = 0; b < k; b++)
        w.data[8*b +: 8] = bytes[base + b];
      w.keep = 8'((16'd1 << k) - 1);
      w.last = (base + 8 >= n);
      w.user = {first, 1'b0};
      words.push_back(w);
    end
  endfunction

  // CASE ROW
  class case_row;
    int slice;
    int seq;
    int beats;
    bit first;
    bit reencode;
    logic [127:0] lv [$];
    word_t bs [$];
    word_t rbs [$];
    logic [64:0] rq [$];
    int bytes1;
    int bytes2;
    int cycles;
    bit ended;
  endclass

  // ROW IN FLIGHT
  class tb_row;
    int id;
    int slice;
    int beats;
    bit first;
    bit fits;
    bit nominal;
    bit prepared;
    case_row src;
    logic [127:0] lv [$];
    int lev [$];

    // expected
    word_t words1 [$];
    word_t words2 [$];
    logic [64:0] rq [$];
    int bytes1;
    int bytes2;
    int cycles;
    int state1 [CONTEXTS];
    int mps1 [CONTEXTS];
    int state2 [CONTEXTS];
    int mps2 [CONTEXTS];

    longint not_before;                 // clk edge before which the row's first beat waits
    int beat_gap;                       // and each later beat this many edges more

    // progress
    int beats_sent;
    int verdict;                        // 0 open, 1 accepted first pass, 2 re-encode
    bit accepted;
    int words1_seen;
    int words2_seen;
    int rq_seen;
    bit last1_plain;                    // first pass ended without tuser[0]
    longint t_first;
    longint t_last;
    longint t_qp;
    int qp_seen;                        // qp_value of the accept
    realtime t_end;                     // last lv_ beat
    realtime t_verdict;                 // first sign of a re-encode at the ports
    realtime t_accept;                  // qp_ transfer of the accept
    realtime t_last_rq;                 // last rq_ beat
  endclass

  // APB ACCESS
  class apb_request;
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit err;
    bit done;
  endclass

  // EVENT CROSSING MODEL
  // Sets and events as the crossing model sees them, for the outcome of each case.
  class xing_set;
    longint cycle;                      // clk edge of the send
    realtime time_sent;
    int events [$];                     // order errors that the set carries
    int arrivals;
    int first_edge;                     // pclk edge of the first arrival
    int last_edge;
    bit cut;                            // request cleared by the APB reset
  endclass

  class xing_event;
    longint cycle;                      // clk edge at which core_flags took it
    int set_no;                         // set that carried it, -1 while none
    bit dropped;                        // cleared in core_flags by rst_n
    bit held;                           // in core_flags while the core saw presetn
    bit closing;                        // taken while the last set, already arrived, still held the handshake open
  endclass

  // The event handshake edge by edge, with both resets and its synchronizers, for one delay
  // from a bad beat to core_flags.
  class irq_xing;
    int delay;
    bit consistent;
    int first_mismatch;

    // core side
    bit core_reset_s1;
    bit core_reset_s2;
    bit apb_reset_s1;
    bit apb_reset_s2;
    bit ack_s1;
    bit ack_s2;
    logic [3:0] flags;
    int flag_events [$];
    bit req;
    logic [3:0] data;
    int data_set;

    // APB side
    bit prst_s1;
    bit prst_s2;
    bit req_s1;
    bit req_s2;
    bit ack;
    logic [3:0] status;
    logic [3:0] enable;
    bit irq;
    logic [3:0] status_after [$];       // after each pclk edge
    bit irq_after [$];

    // records
    xing_set sets [$];
    xing_event events [int];
    longint core_reset_cycles [$];      // first applying edge of each rst_n
    longint apb_reset_cycles [$];       // first clk edge of each presetn in the core
    longint presetn_pin_cycles [$];     // first clk edge that samples each presetn low
    int prst_first [$];                 // first and last applying pclk edge of each presetn
    int prst_last [$];
    bit in_core_reset;
    bit in_apb_reset;
    bit in_prst;

    function new(int d);
      delay = d;
      consistent = 1;
      first_mismatch = -1;
      flags = '0;
      data = '0;
      data_set = -1;
      status = '0;
      enable = '0;
    endfunction

    function bit idle();
      return flags == 0 && !req && !ack_s1 && !ack_s2 && !req_s1 && !req_s2 && !ack;
    endfunction

    // One clk edge; 'due' holds the order errors that reach core_flags at it.
    function void clk_edge(longint c, realtime t, bit rst_pin, bit presetn_pin, int due [$]);
      bit rst;
      bit ares;
      bit send;
      bit req_next;
      rst = !core_reset_s2;
      ares = !apb_reset_s2;
      send = !rst && !ares && !req && !ack_s2 && flags != 0;

      if (rst && !in_core_reset)
        core_reset_cycles.push_back(c);
      in_core_reset = rst;
      if (!presetn_pin && apb_reset_s1)
        presetn_pin_cycles.push_back(c);
      if (ares && !in_apb_reset) begin
        apb_reset_cycles.push_back(c);
        if (req && data_set >= 0)
          sets[data_set].cut = 1;
      end
      in_apb_reset = ares;
      if (ares)
        foreach (flag_events[i])
          events[flag_events[i]].held = 1;

      // send
      if (send) begin
        xing_set s;
        s = new;
        s.cycle = c;
        s.time_sent = t;
        s.events = flag_events;
        s.first_edge = -1;
        s.last_edge = -1;
        sets.push_back(s);
        data = flags;
        data_set = sets.size() - 1;
        foreach (flag_events[i])
          events[flag_events[i]].set_no = data_set;
        flag_events.delete();
        flags = '0;
      end

      // core_flags
      if (rst) begin
        foreach (flag_events[i])
          events[flag_events[i]].dropped = 1;
        flag_events.delete();
        flags = '0;
      end else begin
        foreach (due[i]) begin
          xing_event e;
          e = new;
          e.cycle = c;
          e.set_no = -1;
          if ((req || ack_s2) && data_set >= 0)
            e.closing = sets[data_set].arrivals > 0;
          events[due[i]] = e;
          flag_events.push_back(due[i]);
          flags[0] = 1'b1;
        end
      end

      // request and acknowledge synchronizer
      req_next = req;
      if (ares)
        req_next = 0;
      else if (send)
        req_next = 1;
      else if (ack_s2)
        req_next = 0;
      req = req_next;
      if (ares) begin
        ack_s2 = 0;
        ack_s1 = 0;
      end else begin
        ack_s2 = ack_s1;
        ack_s1 = ack;
      end
      core_reset_s2 = core_reset_s1;
      core_reset_s1 = rst_pin;
      apb_reset_s2 = apb_reset_s1;
      apb_reset_s1 = presetn_pin;
    endfunction

    // One pclk edge, with the write of 1 to IRQ_STATUS and the IRQ_ENABLE write of its access phase.
    function void pclk_edge(bit presetn_pin, logic [3:0] clear, bit enable_write, logic [3:0] enable_data);
      bit prst;
      bit arrived;
      bit irq_next;
      int n;
      n = status_after.size();
      prst = !prst_s2;
      arrived = req_s2 && !ack;
      irq_next = |(status & enable);
      if (prst && !in_prst) begin
        prst_first.push_back(n);
        prst_last.push_back(n);
      end
      if (prst)
        prst_last[prst_last.size() - 1] = n;
      in_prst = prst;
      if (prst) begin
        status = '0;
        enable = '0;
        ack = 0;
        req_s1 = 0;
        req_s2 = 0;
        irq = 0;
      end else begin
        status = status & ~clear;
        if (arrived) begin
          status = status | data;
          if (data_set >= 0) begin
            sets[data_set].arrivals++;
            if (sets[data_set].first_edge < 0)
              sets[data_set].first_edge = n;
            sets[data_set].last_edge = n;
          end
        end
        ack = req_s2;
        req_s2 = req_s1;
        req_s1 = req;
        if (enable_write)
          enable = enable_data;
        irq = irq_next;
      end
      prst_s2 = prst_s1;
      prst_s1 = presetn_pin;
      status_after.push_back(status);
      irq_after.push_back(irq);
    endfunction
  endclass

  // SNAPSHOT CROSSING MODEL
  // Counters as the SNAP_ registers show them.
  typedef struct packed {
    logic [15:0] rows;
    logic [15:0] reencodes;
    logic [15:0] still_over;
    logic [15:0] big_rows;
    logic [15:0] errors;
    logic [23:0] fullness;
  } snap_word_t;

  // The snapshot handshake edge by edge, with both resets and its synchronizers. The bench
  // keeps the core idle around a snapshot and gives the model the counts that the core then
  // holds; an applying edge of the core's reset clears them.
  class snap_xing;
    // core side
    bit core_reset_s1;
    bit core_reset_s2;
    bit apb_reset_s1;
    bit apb_reset_s2;
    bit req_s1;
    bit req_s2;
    bit ack;
    snap_word_t counts;
    snap_word_t data;
    bit data_known;
    bit cleared;                        // counts cleared by rst_n since the bench gave them

    // APB side
    bit prst_s1;
    bit prst_s2;
    bit req;
    bit ack_s1;
    bit ack_s2;
    snap_word_t regs;
    bit busy_after [$];                 // STATUS.SNAP_BUSY after each pclk edge
    snap_word_t regs_after [$];         // SNAP_ registers after each pclk edge

    // records
    int request_edges [$];              // pclk edge at which each request rose
    realtime capture_times [$];         // clk edge of each capture
    bit capture_cleared [$];            // the capture took counts cleared by rst_n
    int arrival_edges [$];              // pclk edge at which the APB side took each word
    int unknown_arrivals;               // words taken before any capture
    realtime apply_times [$];           // first applying clk edge of each rst_n
    realtime release_times [$];         // first clk edge out of each rst_n
    realtime seen_times [$];            // clk edge at which the core first held a request through its synchronizer
    int prst_first [$];                 // first and last applying pclk edge of each presetn
    int prst_last [$];
    bit in_core_reset;
    bit in_prst;

    function new();
      counts = '0;
      regs = '0;
    endfunction

    function void set_counts(snap_word_t w);
      counts = w;
      cleared = 0;
    endfunction

    // One clk edge.
    function void clk_edge(realtime t, bit rst_pin, bit presetn_pin);
      bit rst;
      bit ares;
      bit capture;
      rst = !core_reset_s2;
      ares = !apb_reset_s2;
      capture = req_s2 && !ares && !ack && !rst;

      if (rst && !in_core_reset)
        apply_times.push_back(t);
      if (!rst && in_core_reset)
        release_times.push_back(t);
      in_core_reset = rst;

      if (capture) begin
        data = counts;
        data_known = 1;
        capture_times.push_back(t);
        capture_cleared.push_back(cleared);
      end
      if (ares)
        ack = 0;
      else if (capture)
        ack = 1;
      else if (!req_s2)
        ack = 0;
      if (rst) begin
        counts = '0;
        cleared = 1;
      end

      if (ares) begin
        req_s2 = 0;
        req_s1 = 0;
      end else begin
        if (req_s1 && !req_s2)
          seen_times.push_back(t);
        req_s2 = req_s1;
        req_s1 = req;
      end
      core_reset_s2 = core_reset_s1;
      core_reset_s1 = rst_pin;
      apb_reset_s2 = apb_reset_s1;
      apb_reset_s1 = presetn_pin;
    endfunction

    // One pclk edge; 'snap_write' is a write of CTRL.SNAP in its access phase.
    function void pclk_edge(bit presetn_pin, bit snap_write);
      bit prst;
      bit arrived;
      int n;
      n = busy_after.size();
      prst = !prst_s2;
      arrived = req && ack_s2;
      if (prst && !in_prst) begin
        prst_first.push_back(n);
        prst_last.push_back(n);
      end
      if (prst)
        prst_last[prst_last.size() - 1] = n;
      in_prst = prst;
      if (prst) begin
        req = 0;
        ack_s1 = 0;
        ack_s2 = 0;
        regs = '0;
      end else begin
        if (snap_write && !req && !ack_s2) begin
          req = 1;
          request_edges.push_back(n);
        end else if (arrived) begin
          req = 0;
        end
        if (arrived) begin
          regs = data;
          arrival_edges.push_back(n);
          if (!data_known)
            unknown_arrivals++;
        end
        ack_s2 = ack_s1;
        ack_s1 = ack;
      end
      prst_s2 = prst_s1;
      prst_s1 = presetn_pin;
      busy_after.push_back(req || ack_s2);
      regs_after.push_back(regs);
    endfunction
  endclass

endpackage
