// behavioural model of the ASAP7 integrated clock gate ICGx1_ASAP7_75t_R for simulation
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Blocking assignment and a plain assign keep the gated edge in the same time step
  // as the clock edge, so flops behind the gate see the same data as their neighbours.
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
