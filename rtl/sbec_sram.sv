// Single-port 256x64 memory with its read data registered next to the macro.
module sbec_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        macro_clk;
  logic        read_pending;

  // The macro's clock runs only in a cycle that reads or writes. Its output then holds
  // until the next access, so the read register below still sees the word a cycle later.
  sbec_icg u_icg (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  // Inputs come straight from the caller's flops; the caller keeps them
  // registered so the macro's setup and hold see a flop launch.
  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_data)
  );

  always_ff @(posedge clk) begin
    read_pending <= enable & ~write_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
