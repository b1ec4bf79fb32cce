// Lane bank wrapper. Each clock pin of the bank takes an edge only in a cycle
// with its access: the read and write enables are registers, and each gates
// its own pin. scan_enable opens both gates while the chains shift.
module dtl_bank_ram (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  dtl_sram_clock_gate u_read_clock_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_enable),
    .gated_clk(read_clk)
  );

  dtl_sram_clock_gate u_write_clock_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_enable),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
