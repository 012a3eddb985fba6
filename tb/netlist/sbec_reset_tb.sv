`timescale 1ns/1ps
// Both resets at their minimum length on the routed netlist, from an unknown start state.
module sbec_reset_tb;

  localparam real CLK_PERIOD_NS = 1.25;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 3.7;  // no fixed phase to clk
  localparam int SYNC_EDGES = 2;  // a reset is seen from the third edge with its input low
  localparam int SETTLE_EDGES = 2;  // and is left 2 edges after its input rises

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic lv_valid = 1'b0;
  logic [127:0] lv_data = '0;
  wire lv_ready;
  wire qp_valid;
  logic qp_ready = 1'b1;
  wire [1:0] qp_slice;
  wire [7:0] qp_value;
  wire rq_valid;
  logic rq_ready = 1'b1;
  wire [63:0] rq_data;
  wire [1:0] rq_slice;
  wire rq_last;
  wire bs_tvalid;
  logic bs_tready = 1'b1;
  wire [63:0] bs_tdata;
  wire [7:0] bs_tkeep;
  wire bs_tlast;
  wire [1:0] bs_tid;
  wire [1:0] bs_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;

  sbec dut (.*);

  // CLOCKS
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2) pclk = ~pclk;
  end

  // RUN LENGTHS
  int rst_cycles;
  int presetn_cycles;
  int idle_cycles;
  real rst_start_ns;
  real presetn_start_ns;

  // A reset that starts later leaves its domain unknown until then.
  initial begin
    if (!$value$plusargs("rst_start_ns=%f", rst_start_ns))
      rst_start_ns = 0.0;
    if (!$value$plusargs("presetn_start_ns=%f", presetn_start_ns))
      presetn_start_ns = 0.0;
    if (!$value$plusargs("rst_cycles=%d", rst_cycles))
      rst_cycles = 8;
    if (!$value$plusargs("presetn_cycles=%d", presetn_cycles))
      presetn_cycles = 4;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 3200;
    $display("RESET rst_n low from %0.2f ns for %0d clk cycles, presetn low from %0.2f ns for %0d pclk cycles, then %0d clk cycles idle",
             rst_start_ns, rst_cycles, presetn_start_ns, presetn_cycles, idle_cycles);
    if (rst_start_ns > 0.0) begin
      rst_n = 1'b1;
      #(rst_start_ns) rst_n = 1'b0;
    end
  end

  initial begin
    #0;
    if (presetn_start_ns > 0.0) begin
      presetn = 1'b1;
      #(presetn_start_ns) presetn = 1'b0;
    end
  end

  // RESET PULSES
  // Each input rises at a falling edge of its own clock after the given number of rising edges.
  bit core_released;
  bit apb_released;
  int core_edges_low;
  int apb_edges_low;
  int core_edges_high;
  int apb_edges_high;

  always @(posedge clk)
    if (!rst_n)
      core_edges_low <= core_edges_low + 1;
    else
      core_edges_high <= core_edges_high + 1;

  always @(negedge clk)
    if (!rst_n && core_edges_low >= rst_cycles) begin
      rst_n <= 1'b1;
      core_released <= 1'b1;
    end

  always @(posedge pclk)
    if (!presetn)
      apb_edges_low <= apb_edges_low + 1;
    else
      apb_edges_high <= apb_edges_high + 1;

  always @(negedge pclk)
    if (!presetn && apb_edges_low >= presetn_cycles) begin
      presetn <= 1'b1;
      apb_released <= 1'b1;
    end

  // CHECKS
  // In reset the valid and ready outputs must be low; after it every control output must be known.
  int errors;
  int checked;

  function automatic string control_values();
    return $sformatf("lv_ready=%b qp_valid=%b rq_valid=%b bs_tvalid=%b apb_pready=%b apb_pslverr=%b apb_irq=%b",
                     lv_ready, qp_valid, rq_valid, bs_tvalid, apb_pready, apb_pslverr, apb_irq);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("BENCH FAIL at %0.3f ns: %s (%s)", $realtime, message, control_values());
  endfunction

  always @(negedge clk) begin
    bit core_in_reset;
    bit apb_in_reset;
    bit core_out;
    bit apb_out;
    core_in_reset = core_edges_low > SYNC_EDGES && !(core_released && core_edges_high >= SETTLE_EDGES);
    apb_in_reset = apb_edges_low > SYNC_EDGES && !(apb_released && apb_edges_high >= SETTLE_EDGES);
    core_out = core_released && core_edges_high >= SETTLE_EDGES;
    apb_out = apb_released && apb_edges_high >= SETTLE_EDGES;

    if (core_in_reset && {lv_ready, qp_valid, rq_valid, bs_tvalid} !== 4'b0)
      fail("core output not low in reset");
    if (apb_in_reset && apb_pready !== 1'b0)
      fail("apb_pready not low in reset");
    if (core_out && apb_out) begin
      if ($isunknown({lv_ready, qp_valid, rq_valid, bs_tvalid, apb_pready, apb_pslverr, apb_irq}))
        fail("control output unknown after reset");
      checked++;
    end
  end

  // FIRST SETTINGS
  // The time at which the core first takes a settings set after its reset, for comparison with the APB reset.
  realtime ready_time = -1.0;

  always @(posedge lv_ready)
    if (ready_time < 0.0 && core_released)
      ready_time = $realtime;

  // END
  initial begin
    wait (core_released && apb_released);
    wait (checked >= idle_cycles);
    $display("RESET lv_ready first high at %0.3f ns", ready_time);
    $display("RESET checked %0d clk cycles after both resets ended (%s)", checked, control_values());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %0d cycles with a fault", errors);
    $finish;
  end

endmodule
