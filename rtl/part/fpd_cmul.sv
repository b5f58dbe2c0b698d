// Three-stage exact product of 16-bit complex operands with conjugate and negate options.
module fpd_cmul (
  input  logic               clk,
  input  logic signed [15:0] a_re,
  input  logic signed [15:0] a_im,
  input  logic signed [15:0] b_re,
  input  logic signed [15:0] b_im,
  input  logic               conj_b,
  input  logic               negate,
  output logic signed [33:0] product_re,
  output logic signed [33:0] product_im
);

  // OPERANDS
  // Each real product is split at bit 8 of its second operand, so a stage holds a 16 x 9 multiply only.
  // The signs of the terms are applied to these 9-bit halves here, which leaves the sum stage free of
  // sign logic. Operand a is registered once for each product that uses it to keep its fanout low.
  logic               negate_ii;
  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_re_high;
  logic signed [8:0]  b_im_low;
  logic signed [8:0]  b_im_high;
  logic signed [15:0] a_re_rr;
  logic signed [15:0] a_re_ri;
  logic signed [15:0] a_im_ii;
  logic signed [15:0] a_im_ir;
  logic signed [8:0]  rr_low_operand;
  logic signed [8:0]  rr_high_operand;
  logic signed [8:0]  ii_low_operand;
  logic signed [8:0]  ii_high_operand;
  logic signed [8:0]  ri_low_operand;
  logic signed [8:0]  ri_high_operand;
  logic signed [8:0]  ir_low_operand;
  logic signed [8:0]  ir_high_operand;

  assign negate_ii = ~(conj_b ^ negate);
  assign b_re_low = $signed({1'b0, b_re[7:0]});
  assign b_re_high = 9'($signed(b_re[15:8]));
  assign b_im_low = $signed({1'b0, b_im[7:0]});
  assign b_im_high = 9'($signed(b_im[15:8]));

  always_ff @(posedge clk) begin
    a_re_rr <= a_re;
    a_re_ri <= a_re;
    a_im_ii <= a_im;
    a_im_ir <= a_im;
    rr_low_operand <= negate ? -b_re_low : b_re_low;
    rr_high_operand <= negate ? -b_re_high : b_re_high;
    ir_low_operand <= negate ? -b_re_low : b_re_low;
    ir_high_operand <= negate ? -b_re_high : b_re_high;
    ii_low_operand <= negate_ii ? -b_im_low : b_im_low;
    ii_high_operand <= negate_ii ? -b_im_high : b_im_high;
    ri_low_operand <= negate_ii ? b_im_low : -b_im_low;
    ri_high_operand <= negate_ii ? b_im_high : -b_im_high;
  end

  // PARTIAL PRODUCTS
  logic signed [24:0] rr_low;
  logic signed [24:0] rr_high;
  logic signed [24:0] ii_low;
  logic signed [24:0] ii_high;
  logic signed [24:0] ri_low;
  logic signed [24:0] ri_high;
  logic signed [24:0] ir_low;
  logic signed [24:0] ir_high;

  always_ff @(posedge clk) begin
    rr_low <= a_re_rr * rr_low_operand;
    rr_high <= a_re_rr * rr_high_operand;
    ii_low <= a_im_ii * ii_low_operand;
    ii_high <= a_im_ii * ii_high_operand;
    ri_low <= a_re_ri * ri_low_operand;
    ri_high <= a_re_ri * ri_high_operand;
    ir_low <= a_im_ir * ir_low_operand;
    ir_high <= a_im_ir * ir_high_operand;
  end

  // CARRY-SAVE SUM
  logic [33:0] sum_re;
  logic [33:0] carry_re;
  logic [33:0] sum_im;
  logic [33:0] carry_im;

  fpd_csa4 #(.WIDTH(34)) u_csa_re (
    .in0   (34'(rr_low)),
    .in1   ({26'(rr_high), 8'd0}),
    .in2   (34'(ii_low)),
    .in3   ({26'(ii_high), 8'd0}),
    .sum   (sum_re),
    .carry (carry_re)
  );

  fpd_csa4 #(.WIDTH(34)) u_csa_im (
    .in0   (34'(ir_low)),
    .in1   ({26'(ir_high), 8'd0}),
    .in2   (34'(ri_low)),
    .in3   ({26'(ri_high), 8'd0}),
    .sum   (sum_im),
    .carry (carry_im)
  );

  // PRODUCT
  always_ff @(posedge clk) begin
    product_re <= $signed(sum_re + carry_re);
    product_im <= $signed(sum_im + carry_im);
  end

endmodule
