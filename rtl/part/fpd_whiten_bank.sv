// Read pipeline of one covariance bank: capture, diagonal loading and normalization.
module fpd_whiten_bank #(
  parameter int GROUPS = 2
) (
  input  logic              clk,
  input  logic [63:0]       rdata,
  input  logic              capture,        // a read was presented in the previous cycle
  input  logic [3:0]        load_shift,

  // NORMALIZATION, GIVEN WITH CAPTURE
  input  logic              norm_apply,     // word is Rs: add load on the diagonal and shift by sh
  input  logic              norm_diagonal,
  input  logic              norm_group,

  // LOADING, PER LANE GROUP
  input  logic [GROUPS-1:0] max_update,     // in the cycle after capture of a diagonal word
  input  logic [GROUPS-1:0] max_first,
  input  logic [GROUPS-1:0] load_compute,
  input  logic [GROUPS-1:0] total_compute,
  input  logic [GROUPS-1:0] shift_compute,

  output logic [31:0]       nrm,            // {Q, I}, three cycles after capture
  output logic [4:0]        sh [GROUPS]
);

  function automatic logic signed [15:0] sat16(input logic signed [34:0] x);
    if (x > 35'sd32767) begin
      return 16'sh7fff;
    end
    if (x < -35'sd32768) begin
      return 16'sh8000;
    end
    return x[15:0];
  endfunction

  // CAPTURE
  // The controls of the next two stages are taken with the word.
  logic [63:0] word;
  logic        add_load;
  logic        load_group;
  logic        shift_left;
  logic [4:0]  shift_right;
  logic [31:0] load [GROUPS];

  always_ff @(posedge clk) begin
    if (capture) begin
      word <= rdata;
      add_load <= norm_apply && norm_diagonal;
      load_group <= norm_group;
      shift_left <= !norm_apply || sh[norm_group] == 5'd0;
      shift_right <= sh[norm_group] - 5'd1;
    end
  end

  // LOADING
  // Rmax, then M = Rmax + load in the same register.
  logic [32:0] peak [GROUPS];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [5:0] exponent;
    logic [5:0] excess;

    always_ff @(posedge clk) begin
      if (max_update[g]) begin
        if (max_first[g] || $signed(word[31:0]) > $signed(peak[g][31:0])) begin
          peak[g] <= {1'b0, word[31:0]};
        end
      end else if (total_compute[g]) begin
        peak[g] <= peak[g] + {1'b0, load[g]};
      end
    end

    always_ff @(posedge clk) begin
      if (load_compute[g]) begin
        load[g] <= peak[g][31:0] >> load_shift;
      end
    end

    always_comb begin
      exponent = 6'd0;
      for (int b = 0; b < 33; b++) begin
        if (peak[g][b]) begin
          exponent = 6'(b);
        end
      end
    end

    assign excess = (exponent > 6'd14) ? exponent - 6'd14 : 6'd0;

    always_ff @(posedge clk) begin
      if (shift_compute[g]) begin
        sh[g] <= 5'(excess + {5'd0, excess[0]});
      end
    end
  end

  // NORMALIZATION
  // rs(x, s) is taken as ((x >>> (s - 1)) + 1) >>> 1, and s = 0 as ((x << 1) + 1) >>> 1.
  // The shifted value is clamped to 17 bits, which leaves sat16 of the rounded value unchanged.
  logic signed [32:0] loaded_re;
  logic signed [32:0] loaded_im;
  logic               loaded_left;
  logic [4:0]         loaded_right;
  logic signed [33:0] wide_re;
  logic signed [33:0] wide_im;
  logic signed [16:0] shifted_re;
  logic signed [16:0] shifted_im;

  function automatic logic signed [16:0] clamp17(input logic signed [33:0] x);
    if (x > 34'sd65535) begin
      return 17'sd65535;
    end
    if (x < -34'sd65536) begin
      return -17'sd65536;
    end
    return x[16:0];
  endfunction

  always_ff @(posedge clk) begin
    loaded_re <= 33'($signed(word[31:0])) + (add_load ? {1'b0, load[load_group]} : 33'd0);
    loaded_im <= 33'($signed(word[63:32]));
    loaded_left <= shift_left;
    loaded_right <= shift_right;
  end

  assign wide_re = loaded_left ? 34'(loaded_re) <<< 1 : 34'(loaded_re) >>> loaded_right;
  assign wide_im = loaded_left ? 34'(loaded_im) <<< 1 : 34'(loaded_im) >>> loaded_right;

  always_ff @(posedge clk) begin
    shifted_re <= clamp17(wide_re);
    shifted_im <= clamp17(wide_im);
  end

  always_ff @(posedge clk) begin
    nrm <= {sat16((35'(shifted_im) + 35'sd1) >>> 1), sat16((35'(shifted_re) + 35'sd1) >>> 1)};
  end

endmodule
