// Complex multiply-accumulate lane with two 40-bit accumulators.
module fpd_lane (
  input  logic        clk,
  input  logic        op_valid,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [15:0] b_re,
  input  logic [15:0] b_im,
  input  logic        conj_b,
  input  logic        subtract,
  input  logic        clear,
  input  logic        acc_select,
  output logic        result_valid,
  output logic [39:0] result_re,
  output logic [39:0] result_im,
  output logic        result_select
);

  localparam int LANE_LATENCY = 4;
  localparam int PRODUCT_LATENCY = LANE_LATENCY - 1;

  // PRODUCT
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  fpd_cmul u_cmul (
    .clk        (clk),
    .a_re       (a_re),
    .a_im       (a_im),
    .b_re       (b_re),
    .b_im       (b_im),
    .conj_b     (conj_b),
    .negate     (subtract),
    .product_re (product_re),
    .product_im (product_im)
  );

  // CONTROL PIPELINE
  // The valid pipeline has no reset, because the lane has none. The partition clocks it during its reset.
  logic [PRODUCT_LATENCY-1:0] valid_product;
  logic [PRODUCT_LATENCY-1:0] clear_product;
  logic [PRODUCT_LATENCY-1:0] select_product;

  always_ff @(posedge clk) begin
    valid_product <= {valid_product[PRODUCT_LATENCY-2:0], op_valid};
    clear_product <= {clear_product[PRODUCT_LATENCY-2:0], clear};
    select_product <= {select_product[PRODUCT_LATENCY-2:0], acc_select};
  end

  // ACCUMULATE
  logic signed [39:0] acc_re [2];
  logic signed [39:0] acc_im [2];
  logic signed [39:0] base_re;
  logic signed [39:0] base_im;

  assign base_re = clear_product[PRODUCT_LATENCY-1] ? 40'sd0 : acc_re[select_product[PRODUCT_LATENCY-1]];
  assign base_im = clear_product[PRODUCT_LATENCY-1] ? 40'sd0 : acc_im[select_product[PRODUCT_LATENCY-1]];

  always_ff @(posedge clk) begin
    if (valid_product[PRODUCT_LATENCY-1]) begin
      acc_re[select_product[PRODUCT_LATENCY-1]] <= base_re + 40'(product_re);
      acc_im[select_product[PRODUCT_LATENCY-1]] <= base_im + 40'(product_im);
    end
  end

  // RESULT
  logic select_result;

  always_ff @(posedge clk) begin
    result_valid <= valid_product[PRODUCT_LATENCY-1];
    if (valid_product[PRODUCT_LATENCY-1]) begin
      select_result <= select_product[PRODUCT_LATENCY-1];
    end
  end

  assign result_select = select_result;
  assign result_re = acc_re[select_result];
  assign result_im = acc_im[select_result];

endmodule
