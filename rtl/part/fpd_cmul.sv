// Two-stage exact product of 16-bit complex operands.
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

  // PARTIAL PRODUCTS
  // Each real product is split at bit 8 of its second operand, so a stage holds a 16 x 9 multiply only.
  logic signed [24:0] rr_low;
  logic signed [23:0] rr_high;
  logic signed [24:0] ii_low;
  logic signed [23:0] ii_high;
  logic signed [24:0] ri_low;
  logic signed [23:0] ri_high;
  logic signed [24:0] ir_low;
  logic signed [23:0] ir_high;
  logic               negate_rr;
  logic               negate_ii;
  logic               negate_ir;
  logic               negate_ri;

  always_ff @(posedge clk) begin
    rr_low <= a_re * $signed({1'b0, b_re[7:0]});
    rr_high <= a_re * $signed(b_re[15:8]);
    ii_low <= a_im * $signed({1'b0, b_im[7:0]});
    ii_high <= a_im * $signed(b_im[15:8]);
    ri_low <= a_re * $signed({1'b0, b_im[7:0]});
    ri_high <= a_re * $signed(b_im[15:8]);
    ir_low <= a_im * $signed({1'b0, b_re[7:0]});
    ir_high <= a_im * $signed(b_re[15:8]);
    negate_rr <= negate;
    negate_ii <= ~(conj_b ^ negate);
    negate_ir <= negate;
    negate_ri <= conj_b ^ negate;
  end

  // SIGNED TERMS
  // A negated term is its complement here, and the missing ones go in as a constant.
  logic [33:0] term_rr_low;
  logic [33:0] term_rr_high;
  logic [33:0] term_ii_low;
  logic [33:0] term_ii_high;
  logic [33:0] term_ri_low;
  logic [33:0] term_ri_high;
  logic [33:0] term_ir_low;
  logic [33:0] term_ir_high;
  logic [33:0] ones_re;
  logic [33:0] ones_im;

  assign term_rr_low = 34'(rr_low) ^ {34{negate_rr}};
  assign term_rr_high = {26'(rr_high), 8'd0} ^ {34{negate_rr}};
  assign term_ii_low = 34'(ii_low) ^ {34{negate_ii}};
  assign term_ii_high = {26'(ii_high), 8'd0} ^ {34{negate_ii}};
  assign term_ri_low = 34'(ri_low) ^ {34{negate_ri}};
  assign term_ri_high = {26'(ri_high), 8'd0} ^ {34{negate_ri}};
  assign term_ir_low = 34'(ir_low) ^ {34{negate_ir}};
  assign term_ir_high = {26'(ir_high), 8'd0} ^ {34{negate_ir}};
  assign ones_re = {31'd0, negate_rr & negate_ii, negate_rr ^ negate_ii, 1'b0};
  assign ones_im = {31'd0, negate_ir & negate_ri, negate_ir ^ negate_ri, 1'b0};

  // CARRY-SAVE SUM
  logic [33:0] sum_re;
  logic [33:0] carry_re;
  logic [33:0] sum_im;
  logic [33:0] carry_im;

  fpd_csa5 #(.WIDTH(34)) u_csa_re (
    .in0   (term_rr_low),
    .in1   (term_rr_high),
    .in2   (term_ii_low),
    .in3   (term_ii_high),
    .in4   (ones_re),
    .sum   (sum_re),
    .carry (carry_re)
  );

  fpd_csa5 #(.WIDTH(34)) u_csa_im (
    .in0   (term_ir_low),
    .in1   (term_ir_high),
    .in2   (term_ri_low),
    .in3   (term_ri_high),
    .in4   (ones_im),
    .sum   (sum_im),
    .carry (carry_im)
  );

  // PRODUCT
  always_ff @(posedge clk) begin
    product_re <= $signed(sum_re + carry_re);
    product_im <= $signed(sum_im + carry_im);
  end

endmodule
