// Twiddle generator of one lane for the partial delay transform.
module fpd_twiddle #(
  parameter int LANE = 0,
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        init,
  input  logic [11:0] window_start,
  input  logic [11:0] first_tone,
  input  logic [11:0] window_phase,
  input  logic [11:0] block_phase,
  input  logic        advance,
  input  logic        restart,
  input  logic        next_block,
  output logic [15:0] w_re,
  output logic [15:0] w_im
);

  // PHASE ACCUMULATOR
  // The phase of tone k at tap t is k t mod 4096, so it starts each pass at k0 t and grows by 4 t a tone.
  logic [11:0] start_phase;
  logic [11:0] step;
  logic [11:0] phase;
  logic [11:0] lane_start;
  logic [11:0] block_start;

  assign lane_start = window_phase + 12'(first_tone * LANE);
  assign block_start = start_phase + block_phase;

  always_ff @(posedge clk) begin
    if (init) begin
      start_phase <= lane_start;
      step <= 12'((window_start + 12'(LANE)) << 2);
      phase <= lane_start;
    end else if (next_block) begin
      start_phase <= block_start;
      step <= step + 12'(4 * LANES);
      phase <= block_start;
    end else if (restart) begin
      phase <= start_phase;
    end else if (advance) begin
      phase <= phase + step;
    end
  end

  // TABLES
  logic signed [15:0] coarse_re;
  logic signed [15:0] coarse_im;
  logic signed [15:0] fine_re;
  logic signed [15:0] fine_im;

  fpd_twiddle_table u_table (
    .coarse_index (phase[11:6]),
    .fine_index   (phase[5:0]),
    .coarse_re    (coarse_re),
    .coarse_im    (coarse_im),
    .fine_re      (fine_re),
    .fine_im      (fine_im)
  );

  // PRODUCT
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  fpd_cmul u_cmul (
    .clk        (clk),
    .a_re       (coarse_re),
    .a_im       (coarse_im),
    .b_re       (fine_re),
    .b_im       (fine_im),
    .conj_b     (1'b0),
    .negate     (1'b0),
    .product_re (product_re),
    .product_im (product_im)
  );

  // ROUNDING
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  assign rounded_re = 19'((product_re + 34'sd16384) >>> 15);
  assign rounded_im = 19'((product_im + 34'sd16384) >>> 15);

  always_ff @(posedge clk) begin
    w_re <= saturate16(rounded_re);
    w_im <= saturate16(rounded_im);
  end

  function automatic logic [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
