// Carry-save reduction of four operands to two.
module fpd_csa4 #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] sum_first;
  logic [WIDTH-1:0] carry_first;

  // FIRST LEVEL
  assign sum_first = in0 ^ in1 ^ in2;
  assign carry_first = {(in0[WIDTH-2:0] & in1[WIDTH-2:0]) | (in0[WIDTH-2:0] & in2[WIDTH-2:0]) | (in1[WIDTH-2:0] & in2[WIDTH-2:0]), 1'b0};

  // SECOND LEVEL
  assign sum = sum_first ^ carry_first ^ in3;
  assign carry = {(sum_first[WIDTH-2:0] & carry_first[WIDTH-2:0]) | (sum_first[WIDTH-2:0] & in3[WIDTH-2:0]) | (carry_first[WIDTH-2:0] & in3[WIDTH-2:0]), 1'b0};

endmodule
