--- a/rtl/sbec.sv
+++ b/rtl/sbec.sv
@@ -84,8 +84,9 @@
   logic snap_req;
   logic snap_ack;
   logic [SNAP_W-1:0] snap_data;
-  logic [NUM_EVENTS-1:0] snap_flags;
-  logic [NUM_EVENTS-1:0] core_flags;
+  logic irq_req;
+  logic irq_ack;
+  logic [NUM_EVENTS-1:0] irq_data;
 
   sbec_apb u_apb (
     .pclk(pclk),
@@ -106,8 +107,9 @@
     .snap_req(snap_req),
     .snap_ack(snap_ack),
     .snap_data(snap_data),
-    .snap_flags(snap_flags),
-    .core_flags(core_flags)
+    .irq_req(irq_req),
+    .irq_ack(irq_ack),
+    .irq_data(irq_data)
   );
 
   // SETTINGS AND STATUS
@@ -145,8 +147,9 @@
     .snap_req(snap_req),
     .snap_ack(snap_ack),
     .snap_data(snap_data),
-    .snap_flags(snap_flags),
-    .core_flags(core_flags),
+    .irq_req(irq_req),
+    .irq_ack(irq_ack),
+    .irq_data(irq_data),
     .event_accept(event_accept),
     .event_reencode(event_reencode),
     .event_still_over(event_still_over),
--- a/rtl/sbec_apb.sv
+++ b/rtl/sbec_apb.sv
@@ -26,8 +26,11 @@
   output logic snap_req,
   input  logic snap_ack,
   input  logic [SNAP_W-1:0] snap_data,
-  input  logic [NUM_EVENTS-1:0] snap_flags,
-  input  logic [NUM_EVENTS-1:0] core_flags
+
+  // event crossing
+  input  logic irq_req,
+  output logic irq_ack,
+  input  logic [NUM_EVENTS-1:0] irq_data
 );
 
   // ADDRESSES
@@ -65,7 +68,7 @@
   logic ack_sync;
   logic need_sync;
   logic snap_ack_sync;
-  logic [NUM_EVENTS-1:0] flags_sync;
+  logic irq_req_sync;
 
   sbec_sync #(.WIDTH(1)) u_sync_set_ack (
     .clk(pclk),
@@ -88,11 +91,11 @@
     .sync_out(snap_ack_sync)
   );
 
-  sbec_sync #(.WIDTH(NUM_EVENTS)) u_sync_flags (
+  sbec_sync #(.WIDTH(1)) u_sync_irq_req (
     .clk(pclk),
     .rst(prst),
-    .async_in(core_flags),
-    .sync_out(flags_sync)
+    .async_in(irq_req),
+    .sync_out(irq_req_sync)
   );
 
   // ACCESS DECODE
@@ -223,17 +226,23 @@
   logic [NUM_EVENTS-1:0] irq_enable;
   logic [NUM_EVENTS-1:0] irq_status;
   logic [NUM_EVENTS-1:0] irq_clear;
+  logic irq_arrived;
 
-  assign irq_status = flags_sync | irq_copy;
+  // Events arrive as sets from the core's four-phase handshake. An event that arrives in the
+  // cycle of a write of 1 to its bit is kept, so the write clears only what was already shown.
+  assign irq_arrived = irq_req_sync && !irq_ack;
+  assign irq_status = irq_copy;
   assign irq_clear = (write_access && word_addr == ADDR_IRQ_STATUS) ? apb_pwdata[NUM_EVENTS-1:0] : '0;
 
   always_ff @(posedge pclk) begin
     if (prst) begin
       irq_copy <= '0;
       irq_enable <= '0;
+      irq_ack <= 1'b0;
       apb_irq <= 1'b0;
     end else begin
-      irq_copy <= (irq_copy & ~irq_clear) | (snap_arrived ? snap_flags : '0);
+      irq_copy <= (irq_copy & ~irq_clear) | (irq_arrived ? irq_data : '0);
+      irq_ack <= irq_req_sync;
       if (write_access && word_addr == ADDR_IRQ_ENABLE) begin
         irq_enable <= apb_pwdata[NUM_EVENTS-1:0];
       end
--- a/rtl/sbec_cfg.sv
+++ b/rtl/sbec_cfg.sv
@@ -16,8 +16,11 @@
   input  logic snap_req,
   output logic snap_ack,
   output logic [SNAP_W-1:0] snap_data,
-  output logic [NUM_EVENTS-1:0] snap_flags,
-  output logic [NUM_EVENTS-1:0] core_flags,
+
+  // event crossing
+  output logic irq_req,
+  input  logic irq_ack,
+  output logic [NUM_EVENTS-1:0] irq_data,
 
   // core events
   input  logic event_accept,
@@ -77,6 +80,15 @@
     .sync_out(snap_req_sync)
   );
 
+  logic irq_ack_sync;
+
+  sbec_sync #(.WIDTH(1)) u_sync_irq_ack (
+    .clk(clk),
+    .rst(rst),
+    .async_in(irq_ack),
+    .sync_out(irq_ack_sync)
+  );
+
   // SETTINGS CAPTURE
   settings_t active_raw;
   settings_t pending_raw;
@@ -207,10 +219,8 @@
       count_still_over <= '0;
       count_big_rows <= '0;
       count_errors <= '0;
-      core_flags <= '0;
       snap_ack <= 1'b0;
       snap_data <= '0;
-      snap_flags <= '0;
     end else begin
       count_rows <= next_rows;
       count_reencodes <= next_reencodes;
@@ -220,16 +230,41 @@
       if (!snap_req_sync) begin
         snap_ack <= 1'b0;
       end
-      // a capture takes this cycle's counts, and its flags go to the next snapshot
+      // a capture takes this cycle's counts
       if (snap_capture) begin
         snap_ack <= 1'b1;
         snap_data <= {next_rows, next_reencodes, next_still_over, next_big_rows, next_errors, fullness};
-        snap_flags <= core_flags;
-        core_flags <= event_bits;
-      end else begin
-        core_flags <= core_flags | event_bits;
       end
     end
   end
 
+  // EVENT CROSSING
+  // Events wait in core_flags until the APB side is idle, then go over as one set, held in irq_data
+  // from the request until the next one. An event in the cycle of a send stays for the next set.
+  logic [NUM_EVENTS-1:0] core_flags;
+  logic irq_send;
+
+  assign irq_send = apb_alive && !irq_req && !irq_ack_sync && (|core_flags);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      core_flags <= '0;
+      irq_req <= 1'b0;
+    end else begin
+      core_flags <= (irq_send ? '0 : core_flags) | event_bits;
+      if (irq_send) begin
+        irq_req <= 1'b1;
+      end else if (irq_ack_sync) begin
+        irq_req <= 1'b0;
+      end
+    end
+  end
+
+  // No reset: the APB side may be taking the word when rst_n arrives, and reads it only on a request.
+  always_ff @(posedge clk) begin
+    if (irq_send) begin
+      irq_data <= core_flags;
+    end
+  end
+
 endmodule
--- a/rtl/sbec_pkg.sv
+++ b/rtl/sbec_pkg.sv
@@ -3,7 +3,7 @@
 
   // SIZES
   localparam int NUM_ENGINES = 3;       // slice engines, 2 to 4
-  localparam logic [7:0] REVISION = 8'h01;  // ID[7:0], set by tie cells
+  localparam logic [7:0] REVISION = 8'h02;  // ID[7:0], set by tie cells
   localparam int STORE_AW = 8;          // row store word address
   localparam int BEAT_W = 15;           // beat count, 0 to 16384
   localparam int ROW_W = 9;             // rows per slice, 1 to 256
