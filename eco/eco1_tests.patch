--- a/tb/sbec_tb.sv
+++ b/tb/sbec_tb.sv
@@ -13,6 +13,7 @@
   bit oldest_first;
   int gap_pct;
   bit trace;
+  bit irq_log;
 
   initial begin
     if (!$value$plusargs("test=%s", test_name))
@@ -363,6 +364,7 @@
   longint settings_cycle;
 
   // intake order check
+  realtime error_beat_time [$];         // lv_ transfers with an order error
   int in_beat [4];
   int in_row [4];
 
@@ -664,6 +666,7 @@
     if (bad) begin
       cnt_err++;
       flag_order = 1;
+      error_beat_time.push_back($realtime);
     end
     in_beat[s] = want_beat + 1;
     in_row[s] = want_row;
@@ -1234,6 +1237,11 @@
     apb_busy = 1;
     in_reset = !presetn || apb_quiet > 0 || apb_reset_edges > 0;
 
+    // The pins follow pclk 2.5 ns late, so a call in the last 2.5 ns before a rising
+    // edge would reach the block with psel and penable together. It waits for that edge.
+    if (!pclk && !pclk_skew)
+      @(posedge pclk);
+
     // setup phase
     apb_psel <= 1'b1;
     apb_penable <= 1'b0;
@@ -1372,10 +1380,12 @@
     // access in the first pclk cycle after presetn
     presetn <= 1'b1;
     apb_read(A_ID, id);
-    if (id[31:12] != 20'h5BEC0 || id[7:0] != 8'h01 || id[11:8] < 2 || id[11:8] > 4)
+    // The interrupt run checks the revision after its first case, so that a block of
+    // another revision still shows how it clears IRQ_STATUS.
+    if (id[31:12] != 20'h5BEC0 || (id[7:0] != 8'h02 && !irq_log) || id[11:8] < 2 || id[11:8] > 4)
       fail($sformatf("ID reads %h in the first access after presetn", id));
     apb_read(A_ID, id);
-    if (id[31:12] != 20'h5BEC0 || id[7:0] != 8'h01 || id[11:8] < 2 || id[11:8] > 4)
+    if (id[31:12] != 20'h5BEC0 || (id[7:0] != 8'h02 && !irq_log) || id[11:8] < 2 || id[11:8] > 4)
       fail($sformatf("ID reads %h", id));
     engines = clip(2, 4, int'(id[11:8]));
     expect_core_set(decode(defaults, engines));
@@ -1404,7 +1414,7 @@
       todo[case_rows[items[early_pushed].row].slice].push_back(row_from_case(case_rows[items[early_pushed].row]));
       early_ok = 1;
     end
-    repeat (5) @(posedge clk);
+    repeat (29) @(posedge clk);
     rst_n <= 1'b1;
     wait_settled(4000);
   endtask
@@ -1584,7 +1594,7 @@
     early_pushed = -1;
     run_items(case_first_commit + 1, -1);
     early_ok = 1;
-    repeat (6) @(posedge clk);
+    repeat (30) @(posedge clk);
     rst_n <= 1'b1;
     wait_settled(4000);
     wait_idle(50);
@@ -1593,7 +1603,7 @@
     // every engine idle and gated, then the first frame again
     repeat (400) @(posedge clk);
     expect_core_set(decode(committed, engines));
-    core_reset(8);
+    core_reset(32);
     wait_settled(4000);
     for (int i = 0; i < case_rows.size() && i < g_set.slices * 2; i++)
       todo[case_rows[i].slice].push_back(row_from_case(case_rows[i]));
@@ -1618,7 +1628,7 @@
       end
       expect_core_set(decode(committed, engines));
       repeat ((k < 72) ? k : 150 + 30 * (k - 72)) @(posedge clk);
-      core_reset(8);
+      core_reset(32);
       wait_settled(4000);
       wait_not_busy(400);
       one_row_each(3 + ($urandom % 6), 40);
@@ -1661,7 +1671,7 @@
 
     // the waiting set, not the staging set, reaches the core after rst_n
     expect_core_set(decode(waiting, engines));
-    core_reset(8);
+    core_reset(32);
     wait_settled(4000);
     wait_not_busy(400);
 
@@ -1730,7 +1740,7 @@
 
     // both resets together at their minimum lengths
     fork
-      core_reset(8);
+      core_reset(32);
       apb_reset(4);
     join
     expect_core_set(dset);
@@ -1743,7 +1753,7 @@
     apb_commit();
     wait_not_busy(400);
     expect_core_set(decode(committed, engines));
-    core_reset(8);
+    core_reset(32);
     wait_settled(4000);
     write_set(variant(case_set, 1));
     apb_commit();
@@ -1775,7 +1785,7 @@
       cands.push_back(dset);
       cands_then.push_back(dset);
       cands_then_valid.push_back(0);
-      core_reset(8);
+      core_reset(32);
       repeat (k) @(posedge pclk);
       repeat ($urandom % 8) @(posedge clk);
       apb_reset(4);
@@ -1794,6 +1804,687 @@
     snapshot_check("reset_apb after the sweep");
   endtask
 
+  // INTERRUPT EVENTS
+  // The specification gives no delay from an lv_ transfer to the order-error event that
+  // it raises, so the event bounds below allow the intake this many clk cycles.
+  localparam int INTAKE_CYCLES = 3;
+  localparam real PCLK_NS = 10.0;
+
+  realtime edge_time [$];               // every pclk edge
+  bit irq_after [$];                    // apb_irq 1 ns after each edge
+  realtime beat_time [$];               // bad beats of the last row
+  int error_mark;
+  realtime latest_idle;
+  realtime latest_flight;
+  realtime latest_handshake;
+  bit phase_seen [8];
+
+  always @(posedge pclk)
+    if (irq_log) begin
+      edge_time.push_back($realtime);
+      #1;
+      irq_after.push_back(apb_irq);
+    end
+
+  function automatic int edge_now();
+    return edge_time.size() - 1;
+  endfunction
+
+  // Last pclk edge at or before t.
+  function automatic int edge_at(realtime t);
+    int k;
+    k = edge_time.size() - 1;
+    while (k > 0 && edge_time[k] > t)
+      k--;
+    return k;
+  endfunction
+
+  function automatic real idle_bound();
+    return (INTAKE_CYCLES + 1) * period_ns + 3 * PCLK_NS;
+  endfunction
+
+  function automatic real flight_bound();
+    return (INTAKE_CYCLES + 6) * period_ns + 9 * PCLK_NS;
+  endfunction
+
+  // From one set's arrival to the next: irq_req falls, irq_ack falls, the next send and its set.
+  function automatic real handshake_bound();
+    return 6 * period_ns + 6 * PCLK_NS;
+  endfunction
+
+  // Returns between 1 and 1.5 ns after pclk edge n, once apb_irq of that edge is logged.
+  task automatic to_edge(int n);
+    while (edge_time.size() <= n) begin
+      @(posedge pclk);
+      #0.1;
+    end
+    while (irq_after.size() <= n)
+      #0.25;
+  endtask
+
+  // One access; 'at' is the pclk edge that ends its access phase.
+  task automatic access_at(input bit write, input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata, output int at);
+    bit err;
+    apb_access(write, addr, data, rdata, err);
+    #0.5;
+    at = edge_now();
+    if (err)
+      fail($sformatf("irq_clear: apb_pslverr on an access to %h", addr));
+  endtask
+
+  task automatic irq_read(output logic [3:0] bits, output int at);
+    logic [31:0] v;
+    access_at(0, A_IRQ_STATUS, 32'h0, v, at);
+    bits = v[3:0];
+    if (v[31:4] !== 28'h0)
+      fail($sformatf("irq_clear: IRQ_STATUS reads %h, unused bits set", v));
+  endtask
+
+  task automatic expect_status(string where, logic [3:0] want);
+    logic [3:0] bits;
+    int at;
+    irq_read(bits, at);
+    if (bits !== want)
+      fail($sformatf("irq_clear, %s: IRQ_STATUS %b, expected %b", where, bits, want));
+  endtask
+
+  // Write of 1: apb_irq falls at the next pclk edge, and the next access reads 0.
+  task automatic clear_check(string where, logic [3:0] data);
+    logic [31:0] v;
+    logic [3:0] bits;
+    int at;
+    int read_at;
+    access_at(1, A_IRQ_STATUS, {28'h0, data}, v, at);
+    irq_read(bits, read_at);
+    if (bits !== 4'b0)
+      fail($sformatf("irq_clear, %s: IRQ_STATUS %b in the access after a write of %b, expected 0000", where, bits, data));
+    to_edge(at + 1);
+    if (irq_after[at - 1] && !irq_after[at])
+      fail($sformatf("irq_clear, %s: apb_irq fell at the edge of the write of %b, not at the next edge", where, data));
+    if (irq_after[at + 1] !== 1'b0)
+      fail($sformatf("irq_clear, %s: apb_irq still high at the pclk edge after the write of %b", where, data));
+  endtask
+
+  // Waits for idle rows and an idle crossing; returns 1.5 ns after pclk edge 'start', 'phase' clk edges on.
+  task automatic align(int phase, output int start);
+    wait_idle(20);
+    repeat (12) @(posedge pclk);
+    #1.5;
+    start = edge_now();
+    if (phase > 0) begin
+      repeat (phase) @(posedge clk);
+      #0.1;
+    end
+  endtask
+
+  // Next row of slice 0, with a wrong beat index at beat 'first' and, unless negative, at beat 'second'.
+  task automatic push_bad_row(int first, int second, int density);
+    tb_row r;
+    r = row_generated(0, act[0].beats, rowcnt[0] == 0, rowcnt[0], density);
+    r.lv[first][82:69] = 14'(first + 100);
+    if (second >= 0)
+      r.lv[second][82:69] = 14'(second + 100);
+    error_mark = error_beat_time.size();
+    todo[0].push_back(r);
+  endtask
+
+  // Transfer times of the first 'count' of the row's 'total' bad beats.
+  task automatic bad_beat_times(int count, int total);
+    int waited;
+    waited = 0;
+    while (error_beat_time.size() < error_mark + count && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+    #0.1;
+    if (error_beat_time.size() < error_mark + count || error_beat_time.size() > error_mark + total)
+      fail($sformatf("irq_clear: %0d order errors counted for a row of %0d bad beats", error_beat_time.size() - error_mark, total));
+    beat_time.delete();
+    for (int i = error_mark; i < error_beat_time.size() && i < error_mark + count; i++)
+      beat_time.push_back(error_beat_time[i]);
+    while (beat_time.size() < count)
+      beat_time.push_back($realtime);
+  endtask
+
+  // First edge from 'from' on with apb_irq high, at most 'limit' edges on; -1 if none.
+  task automatic await_irq(int from, int limit, output int at);
+    at = -1;
+    for (int k = from; k <= from + limit; k++) begin
+      to_edge(k);
+      if (irq_after[k]) begin
+        at = k;
+        return;
+      end
+    end
+  endtask
+
+  // Delay from an event at t to the edge at which IRQ_STATUS took it, against a bound.
+  function automatic realtime arrival_delay(string where, realtime t, int arrival, real bound);
+    realtime delay;
+    if (arrival < 0) begin
+      fail($sformatf("irq_clear, %s: the order error at %0.3f ns never showed in IRQ_STATUS", where, t));
+      return 0;
+    end
+    delay = edge_time[arrival] - t;
+    if (delay <= 0)
+      fail($sformatf("irq_clear, %s: IRQ_STATUS set at %0.3f ns, before the order error at %0.3f ns", where, edge_time[arrival], t));
+    else if (delay > bound)
+      fail($sformatf("irq_clear, %s: the order error at %0.3f ns showed in IRQ_STATUS at %0.3f ns, %0.3f ns later, above the bound of %0.3f ns",
+                     where, t, edge_time[arrival], delay, bound));
+    return delay;
+  endfunction
+
+  // apb_irq follows IRQ_STATUS one edge later, so the set arrived the edge before 'rise'.
+  function automatic void note_idle(string where, realtime t, int rise);
+    realtime delay;
+    int phase;
+    delay = arrival_delay(where, t, (rise < 0) ? -1 : rise - 1, idle_bound());
+    if (delay > latest_idle)
+      latest_idle = delay;
+    phase = int'((t - edge_time[edge_at(t)]) / period_ns - 0.5) % 8;
+    phase_seen[phase] = 1;
+  endfunction
+
+  // One order error on an idle crossing, seen through apb_irq.
+  task automatic one_event(string where, int phase);
+    int start;
+    int rise;
+    align(phase, start);
+    push_bad_row(4, -1, 3);
+    bad_beat_times(1, 1);
+    await_irq(start, 40, rise);
+    note_idle(where, beat_time[0], rise);
+  endtask
+
+  // apb_irq at every edge from 'first' to 'last' equals 'level'.
+  task automatic irq_level_check(string where, int first, int last, bit level);
+    to_edge(last);
+    for (int k = first; k <= last; k++)
+      if (irq_after[k] !== level) begin
+        fail($sformatf("irq_clear, %s: apb_irq %b at pclk edge %0d, expected %b throughout", where, irq_after[k], k - first, level));
+        return;
+      end
+  endtask
+
+  // presetn for the interface's minimum of 4 pclk cycles; 'fall' is the edge that drives it low.
+  task automatic apb_reset_at(output int fall);
+    @(posedge pclk);
+    #1.5;
+    fall = edge_now() + 1;
+    apb_reset(4);
+    #0.5;
+  endtask
+
+  task automatic enable_check(string where, logic [31:0] want);
+    logic [31:0] v;
+    apb_read(A_IRQ_ENABLE, v);
+    if (v !== want)
+      fail($sformatf("irq_clear, %s: IRQ_ENABLE %h, expected %h", where, v, want));
+  endtask
+
+  // Back to the default set in force at once, after presetn has sent it as a new commit.
+  task automatic settle_apb_reset(set_t dset);
+    wait_not_busy(400);
+    model_capture(dset);
+    wait_idle(20);
+    expect_core_set(dset);
+    core_reset(32);
+    wait_settled(4000);
+  endtask
+
+  task automatic run_irq_clear();
+    logic [31:0] v;
+    logic [3:0] bits;
+    int start;
+    int rise;
+    int at;
+    int first;
+    int fall;
+    int same_cycle;
+    int kept;
+    int dropped;
+    int again;
+    int phases;
+    set_t dset;
+    replay = 0;
+    dset = decode(defaults, engines);
+    latest_idle = 0;
+    latest_flight = 0;
+    latest_handshake = 0;
+
+    // failing case of release 1.2: one order error, then a write of 1
+    expect_status("before any event", 4'b0000);
+    apb_write(A_IRQ_ENABLE, 32'h1);
+    one_event("one order error", 0);
+    expect_status("one order error", 4'b0001);
+    clear_check("one order error", 4'b0001);
+    apb_read(A_ID, v);
+    if (v[7:0] != 8'h02)
+      fail($sformatf("irq_clear: ID[7:0] reads %h, expected 02", v[7:0]));
+
+    // an event after the write sets the bit again
+    one_event("order error after a write of 1", 5);
+    expect_status("order error after a write of 1", 4'b0001);
+
+    // writes of 0 and of the other bits, and the enable
+    access_at(1, A_IRQ_STATUS, 32'h0, v, at);
+    expect_status("write of 0", 4'b0001);
+    access_at(1, A_IRQ_STATUS, 32'hE, v, at);
+    expect_status("write of 1 to the other bits", 4'b0001);
+    irq_level_check("writes that clear nothing", at, at + 2, 1'b1);
+    access_at(1, A_IRQ_ENABLE, 32'hE, v, at);
+    to_edge(at + 1);
+    if (irq_after[at + 1] !== 1'b0)
+      fail("irq_clear: apb_irq high with ORDER_ERR set and not enabled");
+    access_at(1, A_IRQ_ENABLE, 32'h1, v, at);
+    to_edge(at + 1);
+    if (irq_after[at + 1] !== 1'b1)
+      fail("irq_clear: apb_irq low the edge after ORDER_ERR was enabled again");
+    clear_check("order error after a write of 1", 4'b0001);
+
+    // idle crossing, the event at each clk edge of a pclk cycle
+    for (int p = 0; p < 8; p++) begin
+      one_event($sformatf("idle crossing, phase %0d", p), p);
+      clear_check($sformatf("idle crossing, phase %0d", p), 4'b0001);
+    end
+
+    // a second event k clk cycles after the first, while the first set is in flight
+    same_cycle = 0;
+    for (int k = 1; k <= 96; k++) begin
+      string where;
+      int arrival;
+      int first_arrival;
+      int w;
+      realtime delay;
+      where = $sformatf("second order error %0d beats after the first", k);
+      align(k % 8, start);
+      push_bad_row(4, 4 + k, 3);
+      bad_beat_times(1, 2);
+      await_irq(start, 40, rise);
+      note_idle(where, beat_time[0], rise);
+      first_arrival = rise - 1;
+
+      // write of 1 at once; the next set cannot arrive before it
+      access_at(1, A_IRQ_STATUS, 32'h1, v, w);
+      to_edge(w + 1);
+      if (irq_after[w + 1]) begin
+        arrival = w;
+        same_cycle++;
+      end else begin
+        await_irq(w + 1, 40, rise);
+        arrival = (rise < 0) ? -1 : rise - 1;
+      end
+      bad_beat_times(2, 2);
+      delay = arrival_delay(where, beat_time[1], arrival, flight_bound());
+      if (delay > latest_flight)
+        latest_flight = delay;
+
+      // a second event that was waiting when the first set arrived follows it after one handshake
+      if (arrival >= 0 && first_arrival >= 0 && beat_time[1] + INTAKE_CYCLES * period_ns < edge_time[first_arrival]) begin
+        delay = edge_time[arrival] - edge_time[first_arrival];
+        if (delay > handshake_bound())
+          fail($sformatf("irq_clear, %s: the second set arrived %0.3f ns after the first, above the bound of %0.3f ns", where, delay, handshake_bound()));
+        if (delay > latest_handshake)
+          latest_handshake = delay;
+      end
+      expect_status(where, 4'b0001);
+      clear_check(where, 4'b0001);
+      repeat (12) @(posedge pclk);
+      expect_status({where, ", no further set"}, 4'b0000);
+    end
+    $display("irq_clear: second events arrived in the cycle of the write of 1 in %0d of 96 runs", same_cycle);
+
+    // a write of 1 in the pclk cycle in which a set arrives
+    begin
+      int offset [2];
+      realtime beat_offset [2];
+      bit steered;
+      for (int c = 0; c < 2; c++) begin
+        align(0, start);
+        push_bad_row(4, -1, 0);
+        bad_beat_times(1, 1);
+        await_irq(start, 40, rise);
+        note_idle("steering run", beat_time[0], rise);
+        offset[c] = rise - 1 - start;
+        beat_offset[c] = beat_time[0] - edge_time[start];
+        clear_check("steering run", 4'b0001);
+      end
+      steered = offset[0] == offset[1] && beat_offset[0] == beat_offset[1] && offset[0] >= 3;
+      if (!steered)
+        fail($sformatf("irq_clear: arrival not reproducible, sets arrived %0d and %0d edges after identical rows", offset[0], offset[1]));
+      else
+        $display("irq_clear: steering runs, the set arrives at the %0dth pclk edge after the row is offered", offset[0]);
+      for (int d = -1; d <= 1 && steered; d++) begin
+        string where;
+        int arrival;
+        int w;
+        bit want;
+        where = $sformatf("write of 1 %0d pclk cycles from an arriving set", d);
+        align(0, start);
+        push_bad_row(4, -1, 0);
+        arrival = start + offset[0];
+        to_edge(arrival + d - 2);
+        if (edge_now() != arrival + d - 2 || $realtime > edge_time[arrival + d - 2] + 2.0)
+          fail($sformatf("irq_clear, %s: write started late", where));
+        access_at(1, A_IRQ_STATUS, 32'h1, v, w);
+        bad_beat_times(1, 1);
+        to_edge(arrival + 2);
+        if (w != arrival + d || beat_time[0] - edge_time[start] != beat_offset[0])
+          fail($sformatf("irq_clear, %s: not steered (write at edge %0d, set due at edge %0d)", where, w - start, offset[0]));
+        if (irq_after[arrival] || !irq_after[arrival + 1])
+          fail($sformatf("irq_clear, %s: the set did not arrive at edge %0d as in the steering runs", where, offset[0]));
+        want = (d <= 0);
+        if (irq_after[arrival + 2] !== want)
+          fail($sformatf("irq_clear, %s: apb_irq %b the second edge after the set arrived, expected %b", where, irq_after[arrival + 2], want));
+        expect_status(where, {3'b0, want});
+        if (want)
+          clear_check(where, 4'b0001);
+      end
+    end
+
+    // SNAP leaves IRQ_STATUS as it is
+    one_event("order error before SNAP", 2);
+    first = edge_now();
+    snapshot_check("irq_clear, SNAP with ORDER_ERR set");
+    expect_status("SNAP with ORDER_ERR set", 4'b0001);
+    irq_level_check("SNAP with ORDER_ERR set", first, edge_now(), 1'b1);
+    clear_check("order error before SNAP", 4'b0001);
+    first = edge_now() + 2;
+    snapshot_check("irq_clear, SNAP after a write of 1");
+    expect_status("SNAP after a write of 1", 4'b0000);
+    irq_level_check("SNAP after a write of 1", first, edge_now(), 1'b0);
+
+    // an event whose set is in flight while SNAP is taken
+    align(3, start);
+    push_bad_row(4, -1, 3);
+    bad_beat_times(1, 1);
+    access_at(1, A_CTRL, 32'h2, v, at);
+    await_irq(start, 40, rise);
+    note_idle("order error with SNAP in flight", beat_time[0], rise);
+    if (rise >= 0 && rise - 1 <= at)
+      fail("irq_clear: the set arrived before SNAP was written, so SNAP was not in flight with it");
+    apb_read(A_STATUS, v);
+    while (v[1])
+      apb_read(A_STATUS, v);
+    expect_status("order error with SNAP in flight", 4'b0001);
+    apb_read(A_SNAP_ERR_COUNT, v);
+    if (v[15:0] != 16'(cnt_err))
+      fail($sformatf("irq_clear: SNAP_ERR_COUNT %0d after a SNAP behind the order error, expected %0d", v[15:0], cnt_err));
+    clear_check("order error with SNAP in flight", 4'b0001);
+
+    // rst_n alone keeps what has arrived; an access in the first pclk cycle after it
+    one_event("order error before rst_n", 6);
+    wait_idle(20);
+    first = edge_now();
+    expect_core_set(decode(committed, engines));
+    core_reset(32);
+    irq_read(bits, at);
+    if (bits !== 4'b0001)
+      fail($sformatf("irq_clear: IRQ_STATUS %b in the first access after rst_n, expected 0001 kept", bits));
+    irq_level_check("rst_n with ORDER_ERR set", first, at, 1'b1);
+    wait_settled(4000);
+    clear_check("after rst_n", 4'b0001);
+    one_event("order error after rst_n", 7);
+    expect_status("order error after rst_n", 4'b0001);
+    clear_check("order error after rst_n", 4'b0001);
+
+    // rst_n in each clk cycle of a set's crossing, the second of two order errors waiting
+    // for the next set, and the next row offered through the reset so that its order error
+    // is raised as soon as the core takes beats again
+    kept = 0;
+    dropped = 0;
+    for (int j = 0; j < 96; j++) begin
+      string where;
+      int seen;
+      int decided;
+      int from;
+      where = $sformatf("rst_n %0d clk cycles after two order errors", j);
+      align(j % 8, start);
+      push_bad_row(4, 5, 3);
+      bad_beat_times(1, 2);
+      repeat (j) @(posedge clk);
+      expect_core_set(decode(committed, engines));
+      seen = -1;
+      fork
+        core_reset(32);
+        begin
+          // The reset drops irq_req at its third clk edge. A set can still be taken at the
+          // second pclk edge after that, and shows on apb_irq at the third.
+          repeat (4) @(posedge clk);
+          repeat (3) @(posedge pclk);
+          #0.5;
+          decided = edge_now();
+          to_edge(decided);
+          for (int k = start; k <= decided && seen < 0; k++)
+            if (irq_after[k])
+              seen = k;
+          // A kept bit is cleared after the reset before the next order error, so that
+          // row has its bad beat further in.
+          push_bad_row((seen >= 0) ? 64 : 0, -1, 3);
+          early_ok = 1;
+        end
+      join
+      irq_read(bits, at);
+      if (bits[3:1] !== 3'b0)
+        fail($sformatf("irq_clear, %s: IRQ_STATUS %b in the first access after", where, bits));
+      if (seen >= 0) begin
+        kept++;
+        if (bits[0] !== 1'b1)
+          fail($sformatf("irq_clear, %s: the set had arrived, IRQ_STATUS %b in the first access after", where, bits));
+        irq_level_check(where, seen, at, 1'b1);
+        clear_check(where, 4'b0001);
+        from = edge_now();
+      end else begin
+        dropped++;
+        from = decided + 1;
+      end
+
+      // the order error after the reset arrives once, on an idle crossing
+      bad_beat_times(1, 1);
+      if (seen >= 0 && beat_time[0] <= edge_time[from])
+        fail($sformatf("irq_clear, %s: the next order error came before IRQ_STATUS was cleared", where));
+      await_irq(from, 60, rise);
+      note_idle({where, ", order error after the reset"}, beat_time[0], rise);
+      // a set that arrives at the setup edge of the read may or may not show in it
+      if (seen < 0 && rise >= 0 && rise < at && bits[0] !== 1'b1)
+        fail($sformatf("irq_clear, %s: the set after the reset had arrived, IRQ_STATUS %b in the first access after", where, bits));
+      if (seen < 0 && (rise < 0 || rise > at) && bits[0] !== 1'b0)
+        fail($sformatf("irq_clear, %s: IRQ_STATUS %b in the first access after, before any set arrived", where, bits));
+      expect_status({where, ", order error after the reset"}, 4'b0001);
+      clear_check({where, ", order error after the reset"}, 4'b0001);
+      repeat (20) @(posedge pclk);
+      expect_status({where, ", after clearing"}, 4'b0000);
+    end
+    $display("irq_clear: rst_n sweep, the set kept in %0d and dropped in %0d runs", kept, dropped);
+    if (kept == 0 || dropped == 0)
+      fail("irq_clear: the rst_n sweep did not reach both outcomes");
+
+    // presetn alone clears IRQ_STATUS, IRQ_ENABLE and apb_irq
+    one_event("order error before presetn", 1);
+    wait_idle(20);
+    repeat (12) @(posedge pclk);
+    apb_reset_at(fall);
+    expect_status("first access after presetn", 4'b0000);
+    enable_check("after presetn", 32'h0);
+    repeat (20) @(posedge pclk);
+    expect_status("20 pclk cycles after presetn", 4'b0000);
+    irq_level_check("after presetn", fall + 4, edge_now() - 1, 1'b0);
+    settle_apb_reset(dset);
+
+    // an event raised during presetn arrives after it
+    align(0, start);
+    fork
+      apb_reset(4);
+      begin
+        to_edge(start + 1);
+        push_bad_row(4, -1, 3);
+      end
+    join
+    #0.5;
+    fall = start + 1;
+    irq_read(bits, at);
+    if (bits !== 4'b0000)
+      fail($sformatf("irq_clear: IRQ_STATUS %b in the first access after presetn, with the order error raised during it", bits));
+    bad_beat_times(1, 1);
+    if (beat_time[0] < edge_time[fall] + 2.5 || beat_time[0] > edge_time[fall + 4] + 2.5)
+      fail("irq_clear: the order error was not raised while presetn was low");
+    while (edge_time.size() == 0 || edge_time[edge_now()] < edge_time[fall + 4] + 2.5 + flight_bound())
+      @(posedge pclk);
+    #1.5;
+    expect_status("order error raised during presetn", 4'b0001);
+    irq_level_check("order error during presetn, not enabled", fall + 4, edge_now() - 1, 1'b0);
+    access_at(1, A_IRQ_ENABLE, 32'h1, v, at);
+    to_edge(at + 1);
+    if (irq_after[at + 1] !== 1'b1)
+      fail("irq_clear: apb_irq low the edge after ORDER_ERR was enabled, after presetn");
+    clear_check("order error raised during presetn", 4'b0001);
+    settle_apb_reset(dset);
+
+    // presetn in each part of a set's crossing: the event 5 pclk cycles before the
+    // reset's falling edge to 6 cycles after it
+    kept = 0;
+    dropped = 0;
+    again = 0;
+    for (int o = 0; o <= 90; o += 2) begin
+      string where;
+      int seen;
+      int applied;
+      int earliest;
+      int first_read;
+      logic [3:0] first_bits;
+      realtime due;
+      where = $sformatf("presetn with the row offered %0d clk cycles into the sweep window", o);
+      apb_write(A_IRQ_ENABLE, 32'h1);
+      align(0, start);
+      fall = start + 6;
+      fork
+        begin
+          to_edge(start + 5);
+          apb_reset(4);
+          #0.5;
+          irq_read(first_bits, first_read);
+        end
+        begin
+          repeat (o) @(posedge clk);
+          #0.1;
+          push_bad_row(4, -1, 3);
+        end
+      join
+      bad_beat_times(1, 1);
+      if (first_bits[3:1] !== 3'b0)
+        fail($sformatf("irq_clear, %s: IRQ_STATUS %b in the first access after", where, first_bits));
+
+      // set taken before the reset applied, or certainly after
+      applied = fall + 3;
+      earliest = edge_at(beat_time[0]) + 3;
+      seen = 0;
+      for (int k = start; k < applied; k++)
+        if (irq_after[k])
+          seen = 1;
+      due = edge_time[fall + 4] + 2.5 + flight_bound();
+      if (beat_time[0] + flight_bound() > due)
+        due = beat_time[0] + flight_bound();
+      while (edge_time[edge_now()] < due)
+        @(posedge pclk);
+      #1.5;
+      irq_read(bits, at);
+      if (seen && bits !== 4'b0000)
+        fail($sformatf("irq_clear, %s: the set had arrived before the reset, IRQ_STATUS %b after it, expected 0000", where, bits));
+      if (earliest >= applied && bits !== 4'b0001)
+        fail($sformatf("irq_clear, %s: the set could not arrive before the reset, IRQ_STATUS %b after it, expected 0001", where, bits));
+      irq_level_check({where, ", not enabled"}, fall + 4, at, 1'b0);
+      if (seen)
+        dropped++;
+      else if (earliest >= applied)
+        again++;
+      else
+        kept++;
+      apb_write(A_IRQ_STATUS, 32'h1);
+      settle_apb_reset(dset);
+    end
+    $display("irq_clear: presetn sweep, %0d sets arrived before the reset, %0d after it, %0d at the boundary", dropped, again, kept);
+    if (dropped == 0 || again == 0 || kept == 0)
+      fail("irq_clear: the presetn sweep did not reach every outcome");
+
+    // both resets together
+    apb_write(A_IRQ_ENABLE, 32'h1);
+    one_event("order error before both resets", 4);
+    wait_idle(20);
+    expect_core_set(dset);
+    fork
+      core_reset(32);
+      apb_reset(4);
+    join
+    #0.5;
+    expect_status("first access after both resets", 4'b0000);
+    enable_check("after both resets", 32'h0);
+    wait_settled(6000);
+    align(2, start);
+    push_bad_row(4, -1, 3);
+    bad_beat_times(1, 1);
+    repeat (12) @(posedge pclk);
+    expect_status("order error after both resets", 4'b0001);
+    apb_write(A_IRQ_STATUS, 32'h1);
+    expect_status("order error after both resets, cleared", 4'b0000);
+
+    // both resets in each part of a set's crossing: nothing of the set is left after them
+    kept = 0;
+    dropped = 0;
+    for (int j = 0; j < 96; j += 6) begin
+      string where;
+      realtime due;
+      bit seen;
+      where = $sformatf("both resets %0d clk cycles after an order error", j);
+      apb_write(A_IRQ_ENABLE, 32'h1);
+      align(j % 8, start);
+      push_bad_row(4, -1, 3);
+      bad_beat_times(1, 1);
+      repeat (j) @(posedge clk);
+      expect_core_set(dset);
+      fork
+        core_reset(32);
+        apb_reset(4);
+      join
+      #0.5;
+      seen = 0;
+      for (int k = start; k <= edge_now(); k++)
+        if (irq_after[k])
+          seen = 1;
+      expect_status({where, ", first access after"}, 4'b0000);
+      enable_check(where, 32'h0);
+      due = $realtime + flight_bound();
+      while (edge_time[edge_now()] < due)
+        @(posedge pclk);
+      #1.5;
+      expect_status({where, ", later"}, 4'b0000);
+      if (seen)
+        kept++;
+      else
+        dropped++;
+      wait_settled(6000);
+      apb_write(A_IRQ_ENABLE, 32'h1);
+      one_event({where, ", next order error"}, j % 8);
+      clear_check({where, ", next order error"}, 4'b0001);
+    end
+    $display("irq_clear: both resets sweep, the set had arrived before them in %0d and not in %0d runs", kept, dropped);
+    if (kept == 0 || dropped == 0)
+      fail("irq_clear: the sweep of both resets did not reach both outcomes");
+
+    wait_idle(50);
+    snapshot_check("irq_clear");
+    phases = 0;
+    foreach (phase_seen[p])
+      phases += phase_seen[p];
+    $display("irq_clear: idle crossing, latest set %0.3f ns after its event (bound %0.3f ns), %0d of 8 clk phases",
+             latest_idle, idle_bound(), phases);
+    if (phases != 8)
+      fail($sformatf("irq_clear: order errors raised in %0d of the 8 clk phases of a pclk cycle", phases));
+    $display("irq_clear: set in flight, latest second set %0.3f ns after its event (bound %0.3f ns)", latest_flight, flight_bound());
+    $display("irq_clear: set in flight, latest second set %0.3f ns after the first set (bound %0.3f ns)", latest_handshake, handshake_bound());
+    if (latest_handshake == 0)
+      fail("irq_clear: no second event waited for a whole handshake");
+  endtask
+
   // MAIN
   initial begin
     errors = 0;
@@ -1820,12 +2511,17 @@
       "dense", "throughput": oldest_first = 1;
       default: ;
     endcase
-    read_case();
+    // the interrupt run makes its own rows and reads no case
+    irq_log = (test_name == "irq_clear");
+    if (!irq_log)
+      read_case();
     if (errors == 0) begin
       replay = 1;
       bring_up();
-      program_case();
+      if (!irq_log)
+        program_case();
       case (test_name)
+        "irq_clear": run_irq_clear();
         "throughput": run_throughput();
         "reset_core": run_reset_core();
         "reset_apb": run_reset_apb();
