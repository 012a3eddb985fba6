`timescale 1ns/1ps
// Scan shift through every chain of the routed netlist.
module sbec_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_SHIFTS = 4096;
  localparam int EXTRA_SHIFTS = 64;
  localparam real PERIOD_NS = 10.0;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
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

  // SHIFT CLOCKS
  // Both clocks run at the shift period in phase, since no chain crosses between them.
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  // CHAIN TABLE
  // One word a chain from the netlist's own trace: bit 16 the parity, bits 15:0 the length.
  logic [31:0] table_words [CHAINS];
  int length [CHAINS];
  bit parity [CHAINS];
  int shifts;

  logic pattern [CHAINS][MAX_SHIFTS];
  logic sampled [CHAINS][MAX_SHIFTS];

  int errors;
  int unsigned seed;

  initial begin
    string table_path;
    if (!$value$plusargs("chains=%s", table_path))
      $fatal(1, "BENCH FAIL no +chains=FILE");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++)
      table_words[chain] = 'x;
    $readmemh(table_path, table_words);

    shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain]) || table_words[chain][15:0] == 0)
        $fatal(1, "BENCH FAIL chain %0d has no length in %s", chain, table_path);
      length[chain] = table_words[chain][15:0];
      parity[chain] = table_words[chain][16];
      if (2 * length[chain] + EXTRA_SHIFTS > shifts)
        shifts = 2 * length[chain] + EXTRA_SHIFTS;
    end
    if (shifts > MAX_SHIFTS)
      $fatal(1, "BENCH FAIL %0d shifts exceed the bench's %0d", shifts, MAX_SHIFTS);

    // PATTERN
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < shifts; bit_index++)
        pattern[chain][bit_index] = $urandom_range(1, 0);

    // SHIFT
    // The pattern is twice the longest chain, so every flop is seen to pass more than a chain's worth of bits.
    // Inputs change and outputs are read at the falling edge, so sample n follows rising edge n.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sampled[chain][cycle] = scan_out[chain];
        if (cycle + 1 < shifts)
          scan_in[chain] = pattern[chain][cycle + 1];
      end
    end

    // COMPARE
    // The bit taken at rising edge m leaves the last flop after edge m + length - 1.
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first_bad;
      mismatches = 0;
      first_bad = -1;
      for (int cycle = length[chain] - 1; cycle < shifts; cycle++) begin
        logic expected;
        expected = pattern[chain][cycle - length[chain] + 1] ^ parity[chain];
        if (sampled[chain][cycle] !== expected) begin
          mismatches++;
          if (first_bad < 0)
            first_bad = cycle;
        end
      end
      if (mismatches == 0) begin
        $display("CHAIN %0d length %0d parity %0d: %0d bits delivered", chain, length[chain], parity[chain],
                 shifts - length[chain] + 1);
      end else begin
        errors++;
        $display("BENCH FAIL chain %0d length %0d parity %0d: %0d of %0d bits wrong, first at shift %0d (got %b)",
                 chain, length[chain], parity[chain], mismatches, shifts - length[chain] + 1, first_bad,
                 sampled[chain][first_bad]);
        report_latency(chain);
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %0d of %0d chains", errors, CHAINS);
    $finish;
  end

  // The length and parity at which a failing chain does deliver the pattern, if any.
  task automatic report_latency(int chain);
    for (int latency = 1; latency < shifts - EXTRA_SHIFTS / 2; latency++)
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit match;
        match = 1'b1;
        for (int cycle = latency - 1; cycle < shifts && match; cycle++)
          if (sampled[chain][cycle] !== (pattern[chain][cycle - latency + 1] ^ inverted[0]))
            match = 1'b0;
        if (match) begin
          $display("BENCH FAIL chain %0d delivers the pattern at length %0d parity %0d", chain, latency, inverted);
          return;
        end
      end
    $display("BENCH FAIL chain %0d delivers the pattern at no length", chain);
  endtask

endmodule
