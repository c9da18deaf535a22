module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // the latch starts unknown, as the cell does
  reg open_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;

  assign GCLK = CLK & open_latch;

endmodule
