// Kit cells that the RTL instantiates

// Flop with inverted output. The stored value changes in the NBA region, so a
// flop that feeds the next one in a chain is sampled before it changes.
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D;
  input CLK;

  reg stored;

  always @(posedge CLK)
    stored <= ~D;

  assign QN = stored;

endmodule

// Clock gate, a latch open while the clock is low
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule

// SRAM clock gate, the same latch and gate as above
module ICGx8DC_ASAP7_75t_SL (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;

  reg enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule
