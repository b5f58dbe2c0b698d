// Back end of one profile half: power, CA-CFAR, first-path pick, interpolation and report.
module fpd_backend (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,       // report stream output register
  input  logic        test_enable,

  // PROFILE HALF AND ITS OCCASION COPY
  input  logic        profile_ready,
  input  logic        read_half,
  input  logic [9:0]  half_t0,
  input  logic [5:0]  half_pwr_shift,
  input  logic [4:0]  half_ref_count,
  input  logic [2:0]  half_guard,
  input  logic [7:0]  half_factor,
  input  logic [5:0]  half_span,
  input  logic [3:0]  half_symbol,
  input  logic        half_error,
  output logic        release_half,

  // PROFILE READ
  output logic        rd_valid,
  output logic        rd_half,
  output logic [7:0]  rd_addr,
  input  logic [63:0] rd_data [4],

  // REPORT STREAM
  output logic        rpt_tvalid,
  input  logic        rpt_tready,
  output logic [63:0] rpt_tdata,
  output logic        rpt_tlast,
  output logic [31:0] report_count
);

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    NEIGHBOURS,
    CURVATURE,
    INTERPOLATE,
    DIVIDE_FRAC,
    DIVIDE_NOISE,
    THRESHOLD,
    READ_PORTS,
    SEND
  } state_t;

  state_t      state;
  logic        begin_half;
  logic [9:0]  t0;
  logic [5:0]  pwr_shift;
  logic [4:0]  ref_count;
  logic [2:0]  guard;
  logic [7:0]  factor;
  logic [5:0]  span;
  logic [3:0]  symbol;
  logic        error;
  logic        gclk;
  logic        scan_start;
  logic        power_rd_valid;
  logic [7:0]  power_rd_addr;
  logic [25:0] data_re [4];
  logic [25:0] data_im [4];
  logic [25:0] word_re [2];
  logic [25:0] word_im [2];
  logic        p_valid;
  logic [31:0] p_value;
  logic        e_valid;
  logic [5:0]  e_index;
  logic [31:0] e_power;
  logic [31:0] e_prev_power;
  logic [31:0] e_next_power;
  logic [37:0] e_sum;
  logic [5:0]  e_count;
  logic        e_detect;
  logic        pick_done;
  logic        found;
  logic [5:0]  up;
  logic [31:0] prev_power;
  logic [31:0] power;
  logic [31:0] next_power;
  logic [37:0] sum;
  logic [5:0]  count;
  logic        edge_flag;
  logic        unresolved;
  logic        below_neighbour;         // P(up) < P(up - 1) or P(up) < P(up + 1)
  logic        rising;
  logic        falling;
  logic [32:0] neighbour_sum;           // P(up - 1) + P(up + 1)
  logic [31:0] rise;                    // P(up + 1) - P(up - 1)
  logic [31:0] fall;                    // P(up - 1) - P(up + 1)
  logic [34:0] curvature;
  logic [31:0] slope;
  logic [10:0] window_tap;              // t0 + up
  logic [7:0]  factor_bits;
  logic        noise_operands;
  logic        divide_start;
  logic [39:0] divide_numerator;
  logic [33:0] divide_denominator;
  logic        divide_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] quotient;                // both quotients fit 32 bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  frac;
  logic [31:0] noise;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [39:0] threshold_product;      // noise * factor, bits 3:0 dropped by the scale
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] threshold_addend;
  logic [35:0] threshold;
  logic [19:0] position;
  logic [2:0]  read_count;
  logic        port_reading;
  logic [2:0]  port_valid;
  logic [1:0]  port_index [3];
  logic [25:0] port_re [8];
  logic [25:0] port_im [8];
  logic        report_start;
  logic        report_done;

  // DATAPATH CLOCK
  // The back end runs a few hundred cycles per occasion, so its datapath clock is stopped while idle.
  fpd_clock_gate u_gate (
    .clk         (clk),
    .enable      (state != IDLE),
    .test_enable (test_enable),
    .gated_clk   (gclk)
  );

  // SEQUENCE
  // A released half stays ready for one more cycle, until the occasion control clears it.
  assign begin_half = (state == IDLE) && profile_ready && !release_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      scan_start <= 1'b0;
      divide_start <= 1'b0;
      report_start <= 1'b0;
      release_half <= 1'b0;
      rd_half <= 1'b0;
      read_count <= '0;
    end else begin
      scan_start <= 1'b0;
      divide_start <= 1'b0;
      report_start <= 1'b0;
      release_half <= 1'b0;
      case (state)
        IDLE: begin
          if (begin_half) begin
            state <= SCAN;
            scan_start <= 1'b1;
            rd_half <= read_half;
          end
        end
        SCAN: begin
          if (pick_done) begin
            state <= NEIGHBOURS;
          end
        end
        NEIGHBOURS: begin
          state <= CURVATURE;
        end
        CURVATURE: begin
          state <= INTERPOLATE;
        end
        INTERPOLATE: begin
          state <= DIVIDE_FRAC;
          divide_start <= 1'b1;
        end
        DIVIDE_FRAC: begin
          if (divide_done) begin
            state <= DIVIDE_NOISE;
            divide_start <= 1'b1;
          end
        end
        DIVIDE_NOISE: begin
          if (divide_done) begin
            state <= THRESHOLD;
          end
        end
        THRESHOLD: begin
          state <= READ_PORTS;
          read_count <= '0;
        end
        READ_PORTS: begin
          read_count <= read_count + 3'd1;
          if (read_count == 3'd7) begin
            state <= SEND;
            report_start <= 1'b1;
          end
        end
        SEND: begin
          if (report_done) begin
            state <= IDLE;
            release_half <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // OCCASION COPY
  always_ff @(posedge clk) begin
    if (begin_half) begin
      t0 <= half_t0;
      pwr_shift <= half_pwr_shift;
      ref_count <= half_ref_count;
      guard <= half_guard;
      factor <= half_factor;
      span <= half_span;
      symbol <= half_symbol;
      error <= half_error;
    end
  end

  // PROFILE READ
  // Power reads every word of the half, then the report reads the eight words at the reported tap.
  assign port_reading = (state == READ_PORTS) && (read_count < 3'd4);
  assign rd_valid = power_rd_valid | port_reading;
  assign rd_addr = power_rd_valid ? power_rd_addr : {read_count[1:0], up};

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 4; m++) begin
      data_re[m] <= rd_data[m][25:0];
      data_im[m] <= rd_data[m][57:32];
    end
  end

  // HALF SELECT
  always_ff @(posedge gclk) begin
    word_re[0] <= data_re[{rd_half, 1'b0}];
    word_im[0] <= data_im[{rd_half, 1'b0}];
    word_re[1] <= data_re[{rd_half, 1'b1}];
    word_im[1] <= data_im[{rd_half, 1'b1}];
  end

  // POWER, CFAR AND PICK
  fpd_power u_power (
    .clk       (clk),
    .gclk      (gclk),
    .rst       (rst),
    .start     (scan_start),
    .pwr_shift (pwr_shift),
    .rd_valid  (power_rd_valid),
    .rd_addr   (power_rd_addr),
    .word_re   (word_re),
    .word_im   (word_im),
    .p_valid   (p_valid),
    .p_value   (p_value)
  );

  fpd_cfar u_cfar (
    .clk         (clk),
    .gclk        (gclk),
    .rst         (rst),
    .test_enable (test_enable),
    .ref_count   (ref_count),
    .guard       (guard),
    .factor      (factor),
    .p_valid     (p_valid),
    .p_value     (p_value),
    .e_valid     (e_valid),
    .e_index     (e_index),
    .e_power     (e_power),
    .e_prev_power    (e_prev_power),
    .e_next_power     (e_next_power),
    .e_sum       (e_sum),
    .e_count     (e_count),
    .e_detect    (e_detect)
  );

  fpd_pick u_pick (
    .clk      (clk),
    .gclk     (gclk),
    .rst      (rst),
    .start    (scan_start),
    .span     (span),
    .e_valid  (e_valid),
    .e_index  (e_index),
    .e_power  (e_power),
    .e_prev_power (e_prev_power),
    .e_next_power  (e_next_power),
    .e_sum    (e_sum),
    .e_count  (e_count),
    .e_detect (e_detect),
    .done     (pick_done),
    .found    (found),
    .up       (up),
    .prev_power   (prev_power),
    .power    (power),
    .next_power    (next_power),
    .sum      (sum),
    .count    (count)
  );

  // INTERPOLATION TERMS
  // The pick result holds from the end of the scan until the next half starts, so the terms run freely
  // without enables. The neighbour tests and sums are ready in CURVATURE, the curvature and slope in
  // INTERPOLATE, so that no adder follows another in one cycle.
  always_ff @(posedge gclk) begin
    below_neighbour <= (power < prev_power) || (power < next_power);
    rising <= next_power > prev_power;
    falling <= next_power < prev_power;
    neighbour_sum <= {1'b0, prev_power} + {1'b0, next_power};
    rise <= next_power - prev_power;
    fall <= prev_power - next_power;
    edge_flag <= found && ((up == 6'd0) || (up == 6'd63));
    window_tap <= {1'b0, t0} + {5'd0, up};
    curvature <= {2'b00, power, 1'b0} - {2'b00, neighbour_sum};
    slope <= rising ? rise : fall;
    unresolved <= found && !edge_flag && (below_neighbour || (curvature == 35'd0));
  end

  // DIVIDER
  // One divider serves the interpolation, 128 |c - a| / (2b - a - c), and the noise, S / cnt. The divider
  // takes its operands only at its start, so the noise operands replace the interpolation ones once the
  // first division runs.
  always_ff @(posedge gclk) begin
    noise_operands <= (state == DIVIDE_FRAC) || (state == DIVIDE_NOISE);
    divide_numerator <= noise_operands ? {2'b00, sum} : {1'b0, slope, 7'd0};
    divide_denominator <= noise_operands ? {28'd0, count} : curvature[33:0];
  end

  fpd_divider #(
    .NUM_WIDTH (40),
    .DEN_WIDTH (34)
  ) u_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (divide_denominator),
    .done        (divide_done),
    .quotient    (quotient)
  );

  always_ff @(posedge gclk) begin
    if (state == DIVIDE_FRAC && divide_done) begin
      if (!found || edge_flag || unresolved || !(rising || falling)) begin
        frac <= '0;
      end else if (rising) begin
        frac <= quotient[8:0];
      end else begin
        frac <= 9'(-quotient[8:0]);
      end
    end
    if (state == DIVIDE_NOISE && divide_done) begin
      noise <= (count == 6'd0) ? 32'd0 : quotient[31:0];
    end
    if (state == THRESHOLD) begin
      position <= found ? {1'b0, window_tap, 8'd0} + {{11{frac[8]}}, frac} : 20'd0;
    end
  end

  // THRESHOLD
  // The product noise * factor is built during the eight port reads, one factor bit a cycle from the top,
  // so that no cycle holds a multiplier. The report reads it only after the last step.
  always_ff @(posedge gclk) begin
    if (state == THRESHOLD) begin
      threshold_product <= '0;
      threshold_addend <= factor[7] ? noise : 32'd0;
      factor_bits <= {factor[6:0], 1'b0};
    end
    if (state == READ_PORTS) begin
      threshold_product <= {threshold_product[38:0], 1'b0} + 40'(threshold_addend);
      threshold_addend <= factor_bits[7] ? noise : 32'd0;
      factor_bits <= {factor_bits[6:0], 1'b0};
    end
  end

  assign threshold = threshold_product[39:4];

  // PORT VALUES AT THE REPORTED TAP
  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
    end else begin
      port_valid <= {port_valid[1:0], port_reading};
    end
  end

  always_ff @(posedge gclk) begin
    port_index[0] <= read_count[1:0];
    port_index[1] <= port_index[0];
    port_index[2] <= port_index[1];
    if (port_valid[2]) begin
      port_re[{1'b0, port_index[2]}] <= word_re[0];
      port_im[{1'b0, port_index[2]}] <= word_im[0];
      port_re[{1'b1, port_index[2]}] <= word_re[1];
      port_im[{1'b1, port_index[2]}] <= word_im[1];
    end
  end

  // REPORT
  fpd_report_tx u_report (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .start        (report_start),
    .symbol       (symbol),
    .found        (found),
    .edge_flag    (edge_flag),
    .unresolved   (unresolved),
    .error        (error),
    .position     (position),
    .up           (up),
    .frac         (frac),
    .power        (power),
    .noise        (noise),
    .threshold    (threshold),
    .t0           (t0),
    .port_re      (port_re),
    .port_im      (port_im),
    .rpt_tvalid   (rpt_tvalid),
    .rpt_tready   (rpt_tready),
    .rpt_tdata    (rpt_tdata),
    .rpt_tlast    (rpt_tlast),
    .done         (report_done),
    .report_count (report_count)
  );

endmodule
