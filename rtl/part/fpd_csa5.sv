// Carry-save reduction of five operands to two.
module fpd_csa5 #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  input  logic [WIDTH-1:0] in4,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] sum_first;
  logic [WIDTH-1:0] carry_first;
  logic [WIDTH-1:0] sum_second;
  logic [WIDTH-1:0] carry_second;

  // FIRST LEVEL
  assign sum_first = in0 ^ in1 ^ in2;
  assign carry_first = {(in0[WIDTH-2:0] & in1[WIDTH-2:0]) | (in0[WIDTH-2:0] & in2[WIDTH-2:0]) | (in1[WIDTH-2:0] & in2[WIDTH-2:0]), 1'b0};

  // SECOND LEVEL
  assign sum_second = sum_first ^ carry_first ^ in3;
  assign carry_second = {(sum_first[WIDTH-2:0] & carry_first[WIDTH-2:0]) | (sum_first[WIDTH-2:0] & in3[WIDTH-2:0]) | (carry_first[WIDTH-2:0] & in3[WIDTH-2:0]), 1'b0};

  // THIRD LEVEL
  assign sum = sum_second ^ carry_second ^ in4;
  assign carry = {(sum_second[WIDTH-2:0] & carry_second[WIDTH-2:0]) | (sum_second[WIDTH-2:0] & in4[WIDTH-2:0]) | (carry_second[WIDTH-2:0] & in4[WIDTH-2:0]), 1'b0};

endmodule
