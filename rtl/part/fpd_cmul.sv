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

  // BOOTH DIGITS
  // Operand b is recoded into eight radix-4 digits, so the product stage only selects a or 2a for each digit.
  // The sign of each term is applied to the digit signs here. Operands and digits are registered once for
  // each product that uses them to keep their fanout low.
  logic               negate_ii;
  logic [7:0]         b_re_one;
  logic [7:0]         b_re_two;
  logic [7:0]         b_re_neg;
  logic [7:0]         b_im_one;
  logic [7:0]         b_im_two;
  logic [7:0]         b_im_neg;
  logic signed [15:0] a_re_rr;
  logic signed [15:0] a_re_ri;
  logic signed [15:0] a_im_ii;
  logic signed [15:0] a_im_ir;
  logic [7:0]         rr_one;
  logic [7:0]         rr_two;
  logic [7:0]         rr_neg;
  logic [7:0]         ir_one;
  logic [7:0]         ir_two;
  logic [7:0]         ir_neg;
  logic [7:0]         ii_one;
  logic [7:0]         ii_two;
  logic [7:0]         ii_neg;
  logic [7:0]         ri_one;
  logic [7:0]         ri_two;
  logic [7:0]         ri_neg;

  assign negate_ii = ~(conj_b ^ negate);

  always_comb begin
    {b_re_one, b_re_two, b_re_neg} = booth_digits(b_re);
    {b_im_one, b_im_two, b_im_neg} = booth_digits(b_im);
  end

  always_ff @(posedge clk) begin
    a_re_rr <= a_re;
    a_re_ri <= a_re;
    a_im_ii <= a_im;
    a_im_ir <= a_im;
    rr_one <= b_re_one;
    rr_two <= b_re_two;
    rr_neg <= b_re_neg ^ {8{negate}};
    ir_one <= b_re_one;
    ir_two <= b_re_two;
    ir_neg <= b_re_neg ^ {8{negate}};
    ii_one <= b_im_one;
    ii_two <= b_im_two;
    ii_neg <= b_im_neg ^ {8{negate_ii}};
    ri_one <= b_im_one;
    ri_two <= b_im_two;
    ri_neg <= b_im_neg ^ {8{~negate_ii}};
  end

  // PARTIAL PRODUCTS
  // Each output sums sixteen digit rows and one vector of sign constants in a carry-save tree. The sum and
  // carry are registered, so this stage holds no carry chain.
  localparam logic [33:0] SIGN_CONSTANT = sign_constant();

  logic [16:0][33:0] rows_re;
  logic [16:0][33:0] rows_im;
  logic [3:0][33:0]  four_re;
  logic [3:0][33:0]  four_im;
  logic [33:0]       tree_sum_re;
  logic [33:0]       tree_sum_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0]       tree_carry_re;                          // bit 0 is always 0
  logic [33:0]       tree_carry_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0]       sum_re;
  logic [33:1]       carry_re;
  logic [33:0]       sum_im;
  logic [33:1]       carry_im;

  always_comb begin
    rows_re[7:0] = booth_rows(a_re_rr, rr_one, rr_two, rr_neg);
    rows_re[15:8] = booth_rows(a_im_ii, ii_one, ii_two, ii_neg);
    rows_re[16] = SIGN_CONSTANT + ({33'd0, rr_neg[7]} << 14) + ({33'd0, ii_neg[7]} << 14);
    rows_im[7:0] = booth_rows(a_im_ir, ir_one, ir_two, ir_neg);
    rows_im[15:8] = booth_rows(a_re_ri, ri_one, ri_two, ri_neg);
    rows_im[16] = SIGN_CONSTANT + ({33'd0, ir_neg[7]} << 14) + ({33'd0, ri_neg[7]} << 14);
  end

  assign four_re = reduce_to_four(rows_re);
  assign four_im = reduce_to_four(rows_im);

  fpd_csa4 #(.WIDTH(34)) u_csa_re (
    .in0   (four_re[0]),
    .in1   (four_re[1]),
    .in2   (four_re[2]),
    .in3   (four_re[3]),
    .sum   (tree_sum_re),
    .carry (tree_carry_re)
  );

  fpd_csa4 #(.WIDTH(34)) u_csa_im (
    .in0   (four_im[0]),
    .in1   (four_im[1]),
    .in2   (four_im[2]),
    .in3   (four_im[3]),
    .sum   (tree_sum_im),
    .carry (tree_carry_im)
  );

  always_ff @(posedge clk) begin
    sum_re <= tree_sum_re;
    carry_re <= tree_carry_re[33:1];
    sum_im <= tree_sum_im;
    carry_im <= tree_carry_im[33:1];
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    product_re <= $signed(sum_re + {carry_re, 1'b0});
    product_im <= $signed(sum_im + {carry_im, 1'b0});
  end

  // RECODING AND ROWS
  // A row holds the digit times a with its bits inverted for a negative digit. The missing +1 of that digit
  // is placed under the next row, and the inverted sign bit with SIGN_CONSTANT replaces the sign extension.
  function automatic logic [33:0] sign_constant();
    logic [33:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total - (34'd2 << (17 + 2 * i));
    end
    return total;
  endfunction

  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;
    logic [7:0]  one;
    logic [7:0]  two;
    logic [7:0]  neg;
    bits = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      one[i] = bits[2 * i + 1] ^ bits[2 * i];
      two[i] = (bits[2 * i + 2] ^ bits[2 * i + 1]) & ~(bits[2 * i + 1] ^ bits[2 * i]);
      neg[i] = bits[2 * i + 2];
    end
    return {one, two, neg};
  endfunction

  function automatic logic [7:0][33:0] booth_rows(
    input logic [15:0] a,
    input logic [7:0]  one,
    input logic [7:0]  two,
    input logic [7:0]  neg
  );
    logic [7:0][33:0] rows;
    logic [17:0]      digit_product;
    for (int i = 0; i < 8; i++) begin
      digit_product = ({18{one[i]}} & 18'($signed(a))) | ({18{two[i]}} & {a[15], a, 1'b0});
      digit_product = digit_product ^ {18{neg[i]}};
      rows[i] = 34'({~digit_product[17], digit_product[16:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2 * i - 2] = neg[i - 1];
      end
    end
    return rows;
  endfunction

  // CARRY-SAVE TREE
  // Four full-adder levels take seventeen rows to four (12, 8, 6, 4), and the four-input adder ends the tree.
  function automatic logic [1:0][33:0] add3(input logic [33:0] in0, input logic [33:0] in1, input logic [33:0] in2);
    logic [1:0][33:0] result;
    result[0] = in0 ^ in1 ^ in2;
    result[1] = {(in0[32:0] & in1[32:0]) | (in0[32:0] & in2[32:0]) | (in1[32:0] & in2[32:0]), 1'b0};
    return result;
  endfunction

  function automatic logic [3:0][33:0] reduce_to_four(input logic [16:0][33:0] rows);
    logic [11:0][33:0] first;
    logic [7:0][33:0]  second;
    logic [5:0][33:0]  third;
    logic [3:0][33:0]  fourth;
    for (int g = 0; g < 5; g++) begin
      first[2 * g +: 2] = add3(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    first[11:10] = rows[16:15];
    for (int g = 0; g < 4; g++) begin
      second[2 * g +: 2] = add3(first[3 * g], first[3 * g + 1], first[3 * g + 2]);
    end
    for (int g = 0; g < 2; g++) begin
      third[2 * g +: 2] = add3(second[3 * g], second[3 * g + 1], second[3 * g + 2]);
    end
    third[5:4] = second[7:6];
    for (int g = 0; g < 2; g++) begin
      fourth[2 * g +: 2] = add3(third[3 * g], third[3 * g + 1], third[3 * g + 2]);
    end
    return fourth;
  endfunction

endmodule
