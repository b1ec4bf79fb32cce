// Staging SRAM wrapper. The SRAM's clock takes an edge only in a cycle with an
// access; scan_enable opens the gate while the chains shift.
module dtl_stage_ram (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic ram_clk;

  dtl_sram_clock_gate u_clock_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_enable),
    .gated_clk(ram_clk)
  );

  fakeram_256x128 u_ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
