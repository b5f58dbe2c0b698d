// Capture of lane results, covariance write-out and return beats.
module fpd_collect
  import fpd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   clear,
  input  logic [LANES-1:0][39:0] result_re,
  input  logic [LANES-1:0][39:0] result_im,
  input  logic [7:0]             capture_enable,
  input  logic                   writeout_start,
  input  logic [2:0]             writeout_port,
  input  logic [3:0]             writeout_subband,
  output logic                   writeout_busy,
  output logic [3:0]             cov_write_bank,
  output logic [7:0]             cov_write_addr,
  output logic [63:0]            cov_write_data,
  input  logic                   return_start,
  input  logic [3:0]             return_block,
  input  logic                   return_final,
  input  logic [4:0]             ret_shift,
  output logic                   beat_valid,
  output logic [95:0]            beat_data,
  output logic                   beat_last
);

  localparam int OWNED = PORTS / LANES;
  localparam int LEFTOVER = PORTS - OWNED * LANES;
  localparam int BEATS = LANES / 2;
  localparam int BEAT_BITS = $clog2(BEATS);

  // CAPTURE
  // Entry e takes lane e mod LANES. With six lanes, entries 6 and 7 take the sum of three lanes each.
  logic [7:0][39:0] entry_re;
  logic [7:0][39:0] entry_im;

  for (genvar e = 0; e < PORTS; e++) begin : g_entry
    logic        entry_clk;
    logic [39:0] source_re;
    logic [39:0] source_im;
    logic [39:0] value_re;
    logic [39:0] value_im;

    if (LEFTOVER > 0 && e >= PORTS - LEFTOVER) begin : g_sum
      localparam int FIRST = 3 * (e - (PORTS - LEFTOVER));

      assign source_re = result_re[FIRST] + result_re[FIRST + 1] + result_re[FIRST + 2];
      assign source_im = result_im[FIRST] + result_im[FIRST + 1] + result_im[FIRST + 2];
    end else begin : g_direct
      assign source_re = result_re[e % LANES];
      assign source_im = result_im[e % LANES];
    end

    fpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_enable[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_re <= source_re;
      value_im <= source_im;
    end

    assign entry_re[e] = value_re;
    assign entry_im[e] = value_im;
  end

  // COVARIANCE WRITE-OUT
  // Entries 0 to p go to the subband's bank exact while both parts fit 31 bits, else as rs(Racc, 7) with
  // bit 63 set. The sums are below 2^37, so the rounded value always fits.
  logic        writeout_active;
  logic [2:0]  writeout_column;
  logic [2:0]  writeout_last;
  logic [3:0]  writeout_band;
  logic [39:0] column_re;
  logic [39:0] column_im;
  logic        column_exact;
  logic [30:0] rounded_re;
  logic [30:0] rounded_im;

  function automatic logic fits31(input logic [39:0] x);
    return x[39:30] == '0 || x[39:30] == '1;
  endfunction

  assign column_re = entry_re[writeout_column];
  assign column_im = entry_im[writeout_column];
  assign column_exact = fits31(column_re) && fits31(column_im);
  assign rounded_re = column_re[37:7] + 31'(column_re[6]);
  assign rounded_im = column_im[37:7] + 31'(column_im[6]);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      writeout_active <= 1'b0;
      writeout_column <= '0;
      cov_write_bank <= '0;
    end else begin
      if (writeout_start) begin
        writeout_active <= 1'b1;
        writeout_column <= '0;
      end else if (writeout_active) begin
        if (writeout_column == writeout_last) begin
          writeout_active <= 1'b0;
        end
        writeout_column <= writeout_column + 1'b1;
      end
      cov_write_bank <= writeout_active ? 4'(1) << writeout_band[1:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (writeout_start) begin
      writeout_last <= writeout_port;
      writeout_band <= writeout_subband;
    end
  end

  always_ff @(posedge clk) begin
    if (writeout_active) begin
      cov_write_addr <= {writeout_band[3:2], writeout_last, writeout_column};
      if (column_exact) begin
        cov_write_data <= {1'b0, column_im[30:0], column_re[31:0]};
      end else begin
        cov_write_data <= {1'b1, rounded_im, rounded_re[30], rounded_re};
      end
    end
  end

  assign writeout_busy = writeout_active;

  // RETURN SEQUENCE
  // The taps of a pass go out in pairs, and a pair at tap 64 or above is dropped at the end of the window.
  localparam int LAST_BLOCK_BEATS = (TAPS - (TAP_BLOCKS - 1) * LANES) / 2 < BEATS ? (TAPS - (TAP_BLOCKS - 1) * LANES) / 2 : BEATS;

  logic                 return_active;
  logic [BEAT_BITS-1:0] return_pair;
  logic [3:0]           return_tap_block;
  logic                 return_final_pass;
  logic [6:0]           pair_tap;

  assign pair_tap = 7'(return_tap_block * LANES) + 7'({return_pair, 1'b0});

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      return_active <= 1'b0;
      return_pair <= '0;
    end else if (return_start) begin
      return_active <= 1'b1;
      return_pair <= '0;
    end else if (return_active) begin
      if (return_pair == BEAT_BITS'(BEATS - 1)) begin
        return_active <= 1'b0;
      end
      return_pair <= return_pair + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (return_start) begin
      return_tap_block <= return_block;
      return_final_pass <= return_final;
    end
  end

  // ROUNDING
  // rs(x, s) adds 2^(s-1) before the arithmetic shift, and s = 0 passes the value.
  logic [40:0]      round_constant;
  logic [3:0][40:0] biased;
  logic             biased_valid;
  logic             biased_last;
  logic [3:0][39:0] pair_value;

  assign round_constant = 41'((42'd1 << ret_shift) >> 1);
  assign pair_value[0] = entry_re[2 * return_pair];
  assign pair_value[1] = entry_im[2 * return_pair];
  assign pair_value[2] = entry_re[2 * return_pair + 1];
  assign pair_value[3] = entry_im[2 * return_pair + 1];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      biased_valid <= 1'b0;
      biased_last <= 1'b0;
    end else begin
      biased_valid <= return_active && pair_tap < 7'(TAPS);
      biased_last <= return_active && return_final_pass && return_pair == BEAT_BITS'(LAST_BLOCK_BEATS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (return_active) begin
      for (int n = 0; n < 4; n++) begin
        biased[n] <= {pair_value[n][39], pair_value[n]} + round_constant;
      end
    end
  end

  // SHIFT AND SATURATION
  logic [3:0][23:0] saturated;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      saturated[n] = saturate24($signed(biased[n]) >>> ret_shift);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= biased_valid;
      beat_last <= biased_last;
    end
  end

  always_ff @(posedge clk) begin
    if (biased_valid) begin
      beat_data <= {saturated[3], saturated[2], saturated[1], saturated[0]};
    end
  end

  function automatic logic [23:0] saturate24(input logic signed [40:0] value);
    if (value > 41'sd8388607) begin
      return 24'h7fffff;
    end
    if (value < -41'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

endmodule
