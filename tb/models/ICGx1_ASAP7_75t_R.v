// Simulation model of the integrated clock gating cell without timing checks.
module ICGx1_ASAP7_75t_R (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // LATCH
  // The enable is taken at the falling edge, which equals the transparent-low latch when the enable only
  // changes after a rising edge, as in zero-delay simulation.
  always @(negedge CLK) begin
    enable_latch <= ENA | SE;
  end

  // GATE
  assign GCLK = CLK & enable_latch;

endmodule
