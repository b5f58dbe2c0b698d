// Whitening datapath beside one lane: operand selection, result rounding and local state.
module fpd_whiten_lane
(
  input  logic        clk,
  input  logic        rst,

  // OP REGISTER LOAD
  input  logic        op_load,
  input  logic [3:0]  op_code,
  input  logic [3:0]  op_index,
  input  logic        op_clear,
  input  logic        op_set,
  input  logic [31:0] nrm,              // normalized covariance word, {Q, I}

  // RESULT STAGES
  input  logic        p1_load,
  input  logic [1:0]  p1_shift,
  input  logic        row_prepare,      // a forward row ends next cycle: take y(i) of its set
  input  logic        row_set,
  input  logic [3:0]  p2_kind,
  input  logic [3:0]  p2_index,
  input  logic        p2_set,
  input  logic        p2_keep,          // forward scale result also kept for later rows

  // RECIPROCAL SQUARE ROOT STAGES
  input  logic        rsqrt_exponent,
  input  logic        rsqrt_shift,
  input  logic        gain_shift,
  input  logic        gain_round,

  // OUTPUT SCALING AND TONE WORDS
  input  logic        z_shift,
  input  logic        z_round,
  input  logic        z_set,
  input  logic signed [4:0] z_half,     // subband (sh - 7) / 2
  input  logic signed [4:0] y_half,     // the same for the tone being loaded
  input  logic [15:0] pivot_floor,      // of the subband in the Cholesky
  input  logic        tone_load,
  input  logic        tone_set,
  input  logic [31:0] tone_word,        // SRS tone, {Q, I}

  // LANE
  output logic        lane_op_valid,
  output logic [15:0] lane_a_re,
  output logic [15:0] lane_a_im,
  output logic [15:0] lane_b_re,
  output logic [15:0] lane_b_im,
  output logic        lane_conj_b,
  output logic        lane_subtract,
  output logic        lane_clear,
  output logic        lane_acc_select,
  input  logic [39:0] lane_result_re,
  input  logic [39:0] lane_result_im,

  // RESULTS
  output logic [31:0] result_word,      // rounded result of this cycle, {Q, I}
  output logic [15:0] gain,
  output logic [31:0] z_a,
  output logic [31:0] z_b,
  output logic        clamp
);

  // OP CODES
  localparam logic [3:0] OP_RN = 4'd1;
  localparam logic [3:0] OP_CDIAG = 4'd2;
  localparam logic [3:0] OP_CMAC = 4'd3;
  localparam logic [3:0] OP_T1F = 4'd4;
  localparam logic [3:0] OP_T1 = 4'd5;
  localparam logic [3:0] OP_T2 = 4'd6;
  localparam logic [3:0] OP_NY = 4'd7;
  localparam logic [3:0] OP_CSCALE = 4'd8;
  localparam logic [3:0] OP_FMAC = 4'd9;
  localparam logic [3:0] OP_FSCALE = 4'd10;

  // RESULT KINDS
  localparam logic [3:0] P2_ROW = 4'd1;
  localparam logic [3:0] P2_DIAG = 4'd2;
  localparam logic [3:0] P2_T3 = 4'd4;
  localparam logic [3:0] P2_Y = 4'd5;
  localparam logic [3:0] P2_FROW = 4'd7;
  localparam logic [3:0] P2_FSCALE = 4'd8;

  localparam logic signed [15:0] MINUS_ONE = 16'sh8000;
  localparam logic signed [23:0] THREE = 24'sd24576;  // 3.0 in Q3.13

  function automatic logic signed [15:0] sat16(input logic signed [24:0] x);
    if (x > 25'sd32767) begin
      return 16'sh7fff;
    end
    if (x < -25'sd32768) begin
      return 16'sh8000;
    end
    return x[15:0];
  endfunction

  function automatic logic signed [40:0] round_shift(input logic signed [39:0] x, input logic signed [31:0] y,
                                                     input logic [1:0] code);
    case (code)
      2'd0: return (41'(x) + 41'sd256) >>> 9;
      2'd1: return (41'(x) + 41'sd4096) >>> 13;
      2'd2: return (41'(x) + 41'sd8192) >>> 14;
      default: return (41'(x) + 41'(y)) >>> 15;
    endcase
  endfunction

  // LOCAL STATE
  logic [31:0]        scratch [14];
  logic [31:0]        tone_value [2];
  logic [31:0]        z_value [2];
  logic signed [15:0] pivot;
  logic [3:0]         normalize;
  logic signed [15:0] estimate;
  logic signed [17:0] gain_shifted;
  logic signed [15:0] gain_value;
  logic [31:0]        z_pending;
  logic signed [15:0] z_shifted_re;
  logic signed [15:0] z_shifted_im;

  // FIRST ROUNDING STAGE
  // Sums stay below 2^34 and products below 2^31, so 24 bits hold every rounded result.
  // A forward row adds y(i) here: rs(y * 2^15 - S, 15) is rs(-S, 15) + y, so w needs no other adder.
  // The register holds y, or zero, and the adder input is y * 2^15 + 2^14.
  logic signed [15:0] row_start_re;
  logic signed [15:0] row_start_im;
  logic signed [40:0] rounded_re;
  logic signed [40:0] rounded_im;
  logic signed [23:0] p1_re;
  logic signed [23:0] p1_im;

  logic signed [23:0] p1_re_next;
  logic signed [23:0] p1_im_next;

  always_ff @(posedge clk) begin
    if (row_prepare) begin
      row_start_re <= tone_value[row_set][15:0];
      row_start_im <= tone_value[row_set][31:16];
    end else begin
      row_start_re <= 16'sd0;
      row_start_im <= 16'sd0;
    end
  end

  assign rounded_re = round_shift(lane_result_re, {row_start_re[15], row_start_re, 1'b1, 14'd0}, p1_shift);
  assign rounded_im = round_shift(lane_result_im, {row_start_im[15], row_start_im, 1'b1, 14'd0}, p1_shift);
  assign p1_re_next = rounded_re[23:0];
  assign p1_im_next = rounded_im[23:0];

  always_ff @(posedge clk) begin
    if (p1_load) begin
      p1_re <= p1_re_next;
      p1_im <= p1_im_next;
    end
  end

  // SECOND ROUNDING STAGE
  logic signed [15:0] p2_re;
  logic signed [15:0] p2_im;
  logic signed [15:0] t1_value;
  logic signed [23:0] t3_wide;
  logic signed [15:0] t3_value;
  logic               below_floor;

  assign p2_re = sat16(25'(p1_re));
  assign p2_im = sat16(25'(p1_im));
  assign t1_value = p1_re[15:0];
  assign t3_wide = THREE - p1_re;
  assign t3_value = t3_wide[15:0];
  assign below_floor = 17'(p2_re) < $signed({1'b0, pivot_floor});
  assign result_word = {p2_im, p2_re};

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp <= 1'b0;
    end else begin
      clamp <= (p2_kind == P2_DIAG) && below_floor;
    end
  end

  // RECIPROCAL SQUARE ROOT
  // The pivot register holds d, then dn = d << t.
  logic [15:0] seed;

  fpd_rsqrt_seed u_seed (
    .index(pivot[14:9]),
    .seed (seed)
  );

  always_ff @(posedge clk) begin
    if (p2_kind == P2_DIAG) begin
      pivot <= below_floor ? pivot_floor : p2_re;
    end else if (rsqrt_shift) begin
      pivot <= pivot << normalize;
    end
  end

  logic [3:0] exponent_shift;

  always_comb begin
    casez (pivot[14:3])
      12'b1???????????: exponent_shift = 4'd0;
      12'b01??????????: exponent_shift = 4'd0;
      12'b001?????????: exponent_shift = 4'd2;
      12'b0001????????: exponent_shift = 4'd2;
      12'b00001???????: exponent_shift = 4'd4;
      12'b000001??????: exponent_shift = 4'd4;
      12'b0000001?????: exponent_shift = 4'd6;
      12'b00000001????: exponent_shift = 4'd6;
      12'b000000001???: exponent_shift = 4'd8;
      12'b0000000001??: exponent_shift = 4'd8;
      12'b00000000001?: exponent_shift = 4'd10;
      default: exponent_shift = 4'd10;
    endcase
  end

  // The gain shift 4 - t/2 is kept with t, as a left amount (t/2 of 4 or 5) and a right amount.
  logic [1:0] gain_left;
  logic [1:0] gain_right;

  always_ff @(posedge clk) begin
    if (rsqrt_exponent) begin
      normalize <= exponent_shift;
      gain_left <= (exponent_shift == 4'd10) ? 2'd2 : (exponent_shift == 4'd8) ? 2'd1 : 2'd0;
      gain_right <= 2'd3 - 2'(exponent_shift >> 1);
    end
  end

  always_ff @(posedge clk) begin
    if (op_load && op_code == OP_T1F) begin
      estimate <= seed;
    end else if (p2_kind == P2_Y) begin
      estimate <= p2_re;
    end
  end

  always_ff @(posedge clk) begin
    if (gain_shift) begin
      if (gain_left != 2'd0) begin
        gain_shifted <= 18'(estimate) <<< gain_left;
      end else begin
        gain_shifted <= 18'(estimate) >>> gain_right;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (gain_round) begin
      gain_value <= sat16(25'((25'(gain_shifted) + 25'sd1) >>> 1));
    end
  end

  assign gain = gain_value;

  // SCRATCH
  // Cholesky: entries 0..6 hold row j of L, entries 7..13 the scaled rows w(r).
  // Forward substitution: entries 0..6 hold zw of tone set A, 7..13 of set B.
  always_ff @(posedge clk) begin
    if (op_load && op_code == OP_CDIAG) begin
      scratch[op_index] <= nrm;
    end else if (p2_kind == P2_ROW || (p2_kind == P2_FSCALE && p2_keep)) begin
      scratch[p2_index] <= result_word;
    end
  end

  // TONE WORDS
  // Each entry holds y(i) of its tone set, raised to the subband's scale, then w(i) = sat16(y(i) + rs(acc, 15)).
  logic [3:0]  y_amount;
  logic [31:0] y_scaled;

  function automatic logic signed [15:0] raise16(input logic signed [15:0] x, input logic [3:0] amount);
    logic signed [25:0] wide;
    wide = 26'(x) <<< amount;
    if (wide > 26'sd32767) begin
      return 16'sh7fff;
    end
    if (wide < -26'sd32768) begin
      return 16'sh8000;
    end
    return wide[15:0];
  endfunction

  assign y_amount = y_half[4] ? 4'(-y_half) : 4'd0;
  assign y_scaled = {raise16(tone_word[31:16], y_amount), raise16(tone_word[15:0], y_amount)};

  always_ff @(posedge clk) begin
    if (tone_load) begin
      tone_value[tone_set] <= y_scaled;
    end else if (p2_kind == P2_FROW) begin
      tone_value[p2_set] <= result_word;
    end
  end

  // OUTPUT SCALING
  logic [3:0] z_amount;

  assign z_amount = z_half[4] ? 4'd2 : 4'(z_half) + 4'd2;

  always_ff @(posedge clk) begin
    if (p2_kind == P2_FSCALE) begin
      z_pending <= result_word;
    end
  end

  always_ff @(posedge clk) begin
    if (z_shift) begin
      z_shifted_re <= signed'(z_pending[15:0]) >>> z_amount;
      z_shifted_im <= signed'(z_pending[31:16]) >>> z_amount;
    end
  end

  always_ff @(posedge clk) begin
    if (z_round) begin
      z_value[z_set] <= {sat16((25'(z_shifted_im) + 25'sd1) >>> 1), sat16((25'(z_shifted_re) + 25'sd1) >>> 1)};
    end
  end

  assign z_a = z_value[0];
  assign z_b = z_value[1];

  // OP REGISTER
  logic [31:0] scratch_word;
  logic [31:0] a_next;
  logic [31:0] b_next;
  logic        conj_next;
  logic        subtract_next;
  logic        clear_next;
  logic        select_next;

  assign scratch_word = scratch[op_index];

  always_comb begin
    a_next = nrm;
    b_next = scratch_word;
    conj_next = 1'b0;
    subtract_next = 1'b1;
    clear_next = 1'b1;
    select_next = 1'b1;
    case (op_code)
      OP_RN: begin
        b_next = {16'd0, MINUS_ONE};
        select_next = 1'b0;
      end
      OP_CDIAG: begin
        b_next = nrm;
        conj_next = 1'b1;
        clear_next = 1'b0;
        select_next = 1'b0;
      end
      OP_CMAC: begin
        conj_next = 1'b1;
        clear_next = 1'b0;
        select_next = 1'b0;
      end
      OP_T1F: begin
        a_next = {16'd0, pivot};
        b_next = {16'd0, seed};
        subtract_next = 1'b0;
      end
      OP_T1: begin
        a_next = {16'd0, pivot};
        b_next = {16'd0, p2_re};
        subtract_next = 1'b0;
      end
      OP_T2: begin
        a_next = {16'd0, t1_value};
        b_next = {16'd0, estimate};
        subtract_next = 1'b0;
      end
      OP_NY: begin
        a_next = {16'd0, estimate};
        b_next = {16'd0, t3_value};
        subtract_next = 1'b0;
      end
      OP_CSCALE: begin
        a_next = scratch_word;
        b_next = {16'd0, gain_value};
        subtract_next = 1'b0;
      end
      OP_FMAC: begin
        clear_next = op_clear;
        select_next = op_set;
      end
      OP_FSCALE: begin
        a_next = tone_value[op_set];
        b_next = {16'd0, nrm[15:0]};
        subtract_next = 1'b0;
        select_next = op_set;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_op_valid <= 1'b0;
    end else begin
      lane_op_valid <= op_load;
    end
  end

  always_ff @(posedge clk) begin
    if (op_load) begin
      lane_a_re <= a_next[15:0];
      lane_a_im <= a_next[31:16];
      lane_b_re <= b_next[15:0];
      lane_b_im <= b_next[31:16];
      lane_conj_b <= conj_next;
      lane_subtract <= subtract_next;
      lane_clear <= clear_next;
      lane_acc_select <= select_next;
    end
  end

  // CHECKS
  // The checks start at the first reset, because the registers hold their power-up values before it.
  // Words of an unfinished covariance (the covariance-late error) can be unknown in simulation,
  // so a range fault fails only where it is known to be one.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic p1_fault;
  logic t3_fault;

  assign p1_fault = rounded_re != 41'(p1_re_next) || rounded_im != 41'(p1_im_next);
  assign t3_fault = t3_wide < 24'sd0 || t3_wide >= 24'sd32768;

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(p2_kind == P2_T3) || t3_fault !== 1'b1);
      assert (!p1_load || p1_fault !== 1'b1);
      assert (!(op_load && op_code == OP_CDIAG && (p2_kind == P2_ROW || p2_kind == P2_FSCALE)));
      assert (!(tone_load && p2_kind == P2_FROW));
    end
  end
`endif

endmodule
