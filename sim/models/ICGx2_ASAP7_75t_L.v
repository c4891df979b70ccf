// Behavioural model of the kit's integrated clock gate
module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
