// SRAM clock gate wrapper
module dtl_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Drive the 25 fF SRAM clock pin with the delay and slew of a clock tree
  // buffer, so that the SRAM stays clocked ahead of its input registers
  ICGx8DC_ASAP7_75t_SL u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
