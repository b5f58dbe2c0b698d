// Read pipeline of one covariance bank: capture, normalization and diagonal loading.
module fpd_whiten_bank #(
  parameter int GROUPS = 2
) (
  input  logic                    clk,
  input  logic [63:0]             rdata,
  input  logic                    capture,        // a read was presented in the previous cycle
  input  logic [3:0]              load_shift,

  // NORMALIZATION, GIVEN WITH CAPTURE
  input  logic                    norm_apply,     // word is Rs: shift by sh and add load on the diagonal
  input  logic                    norm_diagonal,
  input  logic                    norm_group,

  // LOADING, PER LANE GROUP
  input  logic [GROUPS-1:0]       max_update,     // in the cycle after capture of a diagonal word
  input  logic [GROUPS-1:0]       max_first,
  input  logic [GROUPS-1:0]       load_compute,
  input  logic [GROUPS-1:0]       total_compute,
  input  logic [GROUPS-1:0]       shift_compute,

  output logic [31:0]             nrm,            // {Q, I}, three cycles after capture
  output logic signed [5:0]       sh [GROUPS],
  output logic [15:0]             load [GROUPS]
);

  function automatic logic signed [15:0] sat16(input logic signed [17:0] x);
    if (x > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (x < -18'sd32768) begin
      return 16'sh8000;
    end
    return x[15:0];
  endfunction

  // CAPTURE
  // A stored Rs word carries its scale in bit 63: set, both halves hold rs(Racc, 7). Other words
  // (factors and gains) pass with no shift.
  logic [63:0]       word;
  logic              add_load;
  logic              load_group;
  logic signed [5:0] word_shift;

  always_ff @(posedge clk) begin
    if (capture) begin
      word <= rdata;
      add_load <= norm_apply && norm_diagonal;
      load_group <= norm_group;
      word_shift <= !norm_apply ? 6'sd0 : rdata[63] ? sh[norm_group] - 6'sd7 : sh[norm_group];
    end
  end

  // LOADING
  // Rmax from the diagonal words, M = Rmax + floor(Rmax / 2^load_shift), its exponent, then sh, the odd
  // shift that brings M to [2^13, 2^15), and the load at that scale.
  logic [36:0] diagonal;

  assign diagonal = word[63] ? {word[29:0], 7'd0} : {6'd0, word[30:0]};

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [36:0]       peak;
    logic [37:0]       total;
    logic [5:0]        exponent;
    logic [5:0]        total_exponent;
    logic              peak_step;
    logic              load_step;
    logic [37:0]       peak_wide;
    logic [15:0]       peak_scaled;

    always_ff @(posedge clk) begin
      if (max_update[g]) begin
        if (max_first[g] || diagonal > peak) begin
          peak <= diagonal;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load_compute[g]) begin
        total <= {1'b0, peak} + {1'b0, peak >> load_shift};
      end
    end

    always_comb begin
      total_exponent = 6'd0;
      for (int b = 0; b < 38; b++) begin
        if (total[b]) begin
          total_exponent = 6'(b);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (total_compute[g]) begin
        exponent <= total_exponent;
      end
    end

    always_ff @(posedge clk) begin
      if (shift_compute[g]) begin
        sh[g] <= 6'($signed({1'b0, exponent}) - 7'sd14 + $signed({6'd0, !exponent[0]}));
      end
    end

    // rs(Rmax, sh) is below 2^15 + 1, so 16 bits hold it.
    assign peak_wide = (sh[g] > 6'sd0) ? 38'(peak) >> (sh[g] - 6'sd1) : 38'(peak) << (6'sd1 - sh[g]);

    always_ff @(posedge clk) begin
      peak_step <= shift_compute[g];
      load_step <= peak_step;
      if (peak_step) begin
        peak_scaled <= peak_wide[16:1] + 16'(peak_wide[0]);
      end
      if (load_step) begin
        load[g] <= peak_scaled >> load_shift;
      end
    end
  end

  // NORMALIZATION
  // rs(x, s) is taken as ((x >>> (s - 1)) + 1) >>> 1, and s <= 0 as ((x << (1 - s)) + 1) >>> 1. The
  // shifted value is clamped to 17 bits, which leaves sat16 of the rounded, loaded value unchanged.
  logic signed [31:0] value_re;
  logic signed [30:0] value_im;
  logic               value_load;
  logic               value_group;
  logic signed [5:0]  value_shift;
  logic signed [16:0] shifted_re;
  logic signed [16:0] shifted_im;
  logic [15:0]        shifted_amount;
  logic signed [17:0] rounded_re;
  logic signed [17:0] rounded_im;

  function automatic logic signed [16:0] scale17(input logic signed [31:0] x, input logic signed [5:0] s);
    logic signed [53:0] wide;
    if (s > 6'sd0) begin
      wide = 54'(x) >>> (s - 6'sd1);
    end else begin
      wide = 54'(x) <<< (6'sd1 - s);
    end
    if (wide > 54'sd65535) begin
      return 17'sd65535;
    end
    if (wide < -54'sd65536) begin
      return -17'sd65536;
    end
    return wide[16:0];
  endfunction

  always_ff @(posedge clk) begin
    value_re <= word[31:0];
    value_im <= word[62:32];
    value_load <= add_load;
    value_group <= load_group;
    value_shift <= word_shift;
  end

  always_ff @(posedge clk) begin
    shifted_re <= scale17(value_re, value_shift);
    shifted_im <= scale17(32'(value_im), value_shift);
    shifted_amount <= value_load ? load[value_group] : 16'd0;
  end

  assign rounded_re = ((18'(shifted_re) + 18'sd1) >>> 1) + $signed({2'd0, shifted_amount});
  assign rounded_im = (18'(shifted_im) + 18'sd1) >>> 1;

  always_ff @(posedge clk) begin
    nrm <= {sat16(rounded_im), sat16(rounded_re)};
  end

endmodule
