// Two-flop synchronizer for signals that cross into the clock domain of clk.
module fpd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;

  // STAGES
  // No reset here, because the synchronizer of the core reset must work while that reset is asserted.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
