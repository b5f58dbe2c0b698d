// Whitening unit of the partition: loading, Cholesky and forward substitution on the lane array.
module fpd_whiten
  import fpd_pkg::LANES;
  import fpd_pkg::SUBBANDS;
  import fpd_pkg::PIVOT_FLOOR;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [1:0]             comb_offset,
  input  logic [3:0]             load_shift,
  input  logic [11:0]            base_tone,
  output logic                   done,
  output logic [7:0]             clamp_count,

  // COVARIANCE MEMORY
  output logic [3:0]             cov_ce,
  output logic [3:0]             cov_we,
  output logic [3:0][7:0]        cov_addr,
  output logic [3:0][63:0]       cov_wdata,       // 16-bit halves, sign-extended
  input  logic [3:0][63:0]       cov_rdata,

  // TONE MEMORY
  output logic [5:0]             tone_ce,
  output logic [5:0]             tone_we,
  output logic [5:0][7:0]        tone_addr,
  output logic [5:0][127:0]      tone_wdata,
  input  logic [5:0][127:0]      tone_rdata,

  // LANES
  output logic [LANES-1:0]       lane_op_valid,
  output logic [LANES-1:0][15:0] lane_a_re,
  output logic [LANES-1:0][15:0] lane_a_im,
  output logic [LANES-1:0][15:0] lane_b_re,
  output logic [LANES-1:0][15:0] lane_b_im,
  output logic [LANES-1:0]       lane_conj_b,
  output logic [LANES-1:0]       lane_subtract,
  output logic [LANES-1:0]       lane_clear,
  output logic [LANES-1:0]       lane_acc_select,
  input  logic [LANES-1:0]       lane_result_valid,
  input  logic [LANES-1:0][39:0] lane_result_re,
  input  logic [LANES-1:0][39:0] lane_result_im,
  input  logic [LANES-1:0]       lane_result_select
);

  localparam int GROUPS = (LANES + 3) / 4;
  localparam int ROUNDS = (SUBBANDS + LANES - 1) / LANES;

  function automatic logic [2:0] mod6(input logic [4:0] x);
    return 3'(x % 5'd6);
  endfunction

  function automatic logic [3:0] subband_of(input logic [7:0] first, input logic [2:0] lane);
    return 4'((first + {5'd0, lane}) / 8'd12);
  endfunction

  function automatic logic [1:0] bank_of(input logic [7:0] first, input logic [2:0] lane);
    return 2'((first + {5'd0, lane}) / 8'd12);
  endfunction

  // SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    CHOL_START,
    CHOL_RUN,
    FWD_START,
    FWD_RUN
  } state_t;

  state_t              state;
  logic [1:0]          round;
  logic [1:0]          comb;
  logic [3:0]          shift_setting;
  logic                fwd_mode;
  logic [GROUPS-1:0]   chol_start;
  logic [GROUPS-1:0]   chol_done;
  logic [GROUPS-1:0]   chol_busy;
  logic                fwd_start;
  logic                fwd_done;
  logic [GROUPS-1:0]   group_used;

  for (genvar g = 0; g < GROUPS; g++) begin : g_used
    assign group_used[g] = 32'(round) * LANES + 4 * g < SUBBANDS;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      round <= 2'd0;
      comb <= 2'd0;
      shift_setting <= 4'd0;
      fwd_mode <= 1'b0;
      fwd_start <= 1'b0;
      done <= 1'b0;
    end else begin
      fwd_start <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= CHOL_START;
            round <= 2'd0;
            comb <= comb_offset;
            shift_setting <= load_shift;
          end
        end
        CHOL_START: begin
          state <= CHOL_RUN;
        end
        CHOL_RUN: begin
          if (chol_busy == '0 && chol_start == '0) begin
            if (32'(round) == ROUNDS - 1) begin
              state <= FWD_START;
              fwd_mode <= 1'b1;
            end else begin
              state <= CHOL_START;
              round <= round + 2'd1;
            end
          end
        end
        FWD_START: begin
          state <= FWD_RUN;
          fwd_start <= 1'b1;
        end
        default: begin
          if (fwd_done) begin
            state <= IDLE;
            fwd_mode <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Group 1 runs one cycle behind group 0, so the two groups take turns at every bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      chol_start <= '0;
      chol_busy <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (g == 0) begin
          chol_start[g] <= state == CHOL_START;
        end else begin
          chol_start[g] <= chol_start[g - 1] && group_used[g];
        end
        if (chol_start[g]) begin
          chol_busy[g] <= 1'b1;
        end else if (chol_done[g]) begin
          chol_busy[g] <= 1'b0;
        end
      end
    end
  end

  // ROUND MAPPING
  // Lane l factors subband round * LANES + l, in bank (round * LANES + l) mod 4.
  logic [LANES-1:0]      lane_used;
  logic [LANES-1:0][1:0] lane_bank;
  logic [3:0][1:0]       bank_lane [GROUPS];  // lane within the group
  logic [3:0]            bank_used [GROUPS];
  logic [3:0][1:0]       bank_base [GROUPS];  // subband / 4
  logic [3:0][3:0]       bank_subband [GROUPS];
  logic [1:0]            rotation;

  assign rotation = 2'(32'(round) * LANES);

  for (genvar l = 0; l < LANES; l++) begin : g_lane_map
    assign lane_used[l] = 32'(round) * LANES + l < SUBBANDS;
    assign lane_bank[l] = rotation + 2'(l);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_bank_map
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [5:0] subband;
      assign bank_lane[g][b] = 2'(b) - rotation;
      assign subband = 6'(32'(round) * LANES + 4 * g) + 6'(bank_lane[g][b]);
      assign bank_used[g][b] = 32'(4 * g) + 32'(bank_lane[g][b]) < LANES && subband < 6'(SUBBANDS);
      assign bank_base[g][b] = subband[3:2];
      assign bank_subband[g][b] = subband[3:0];
    end
  end

  // CHOLESKY SEQUENCERS
  logic [GROUPS-1:0]      chol_request;
  logic [GROUPS-1:0]      chol_request_write;
  logic [GROUPS-1:0]      chol_request_gain;
  logic [GROUPS-1:0][5:0] chol_request_offset;
  logic [GROUPS-1:0]      chol_norm_apply;
  logic [GROUPS-1:0]      chol_norm_diagonal;
  logic [GROUPS-1:0]      chol_max_update;
  logic [GROUPS-1:0]      chol_max_first;
  logic [GROUPS-1:0]      chol_load_compute;
  logic [GROUPS-1:0]      chol_total_compute;
  logic [GROUPS-1:0]      chol_shift_compute;
  logic [GROUPS-1:0]      chol_op_load;
  logic [GROUPS-1:0][3:0] chol_op_code;
  logic [GROUPS-1:0][3:0] chol_op_index;
  logic [GROUPS-1:0]      chol_p1_load;
  logic [GROUPS-1:0][1:0] chol_p1_shift;
  logic [GROUPS-1:0][3:0] chol_p2_kind;
  logic [GROUPS-1:0][3:0] chol_p2_index;
  logic [GROUPS-1:0]      chol_rsqrt_exponent;
  logic [GROUPS-1:0]      chol_rsqrt_shift;
  logic [GROUPS-1:0]      chol_gain_shift;
  logic [GROUPS-1:0]      chol_gain_round;

  for (genvar g = 0; g < GROUPS; g++) begin : g_chol
    fpd_whiten_chol u_chol (
      .clk           (clk),
      .rst           (rst),
      .start         (chol_start[g]),
      .request       (chol_request[g]),
      .request_write (chol_request_write[g]),
      .request_gain  (chol_request_gain[g]),
      .request_offset(chol_request_offset[g]),
      .norm_apply    (chol_norm_apply[g]),
      .norm_diagonal (chol_norm_diagonal[g]),
      .max_update    (chol_max_update[g]),
      .max_first     (chol_max_first[g]),
      .load_compute  (chol_load_compute[g]),
      .total_compute (chol_total_compute[g]),
      .shift_compute (chol_shift_compute[g]),
      .op_load       (chol_op_load[g]),
      .op_code       (chol_op_code[g]),
      .op_index      (chol_op_index[g]),
      .p1_load       (chol_p1_load[g]),
      .p1_shift      (chol_p1_shift[g]),
      .p2_kind       (chol_p2_kind[g]),
      .p2_index      (chol_p2_index[g]),
      .rsqrt_exponent(chol_rsqrt_exponent[g]),
      .rsqrt_shift   (chol_rsqrt_shift[g]),
      .gain_shift    (chol_gain_shift[g]),
      .gain_round    (chol_gain_round[g]),
      .done          (chol_done[g])
    );
  end

  // FORWARD SUBSTITUTION SEQUENCER
  logic       fwd_request;
  logic [5:0] fwd_request_offset;
  logic [7:0] fwd_request_tone;
  logic       fwd_op_load;
  logic [3:0] fwd_op_code;
  logic [3:0] fwd_op_index;
  logic       fwd_op_clear;
  logic       fwd_op_set;
  logic [7:0] fwd_op_tone;
  logic       fwd_p1_load;
  logic [1:0] fwd_p1_shift;
  logic       fwd_p1_set;
  logic       fwd_row_prepare;
  logic       fwd_row_set;
  logic [3:0] fwd_p2_kind;
  logic [3:0] fwd_p2_index;
  logic       fwd_p2_set;
  logic       fwd_p2_keep;
  logic       fwd_z_shift;
  logic       fwd_z_round;
  logic       fwd_z_set;
  logic       tone_request;
  logic       tone_write;
  logic       tone_set;
  logic [2:0] tone_row;
  logic       tone_step;
  logic [7:0] tone_first;
  logic       tone_load;
  logic       tone_load_set;
  logic       tone_load_step;
  logic [2:0] tone_load_rotation;
  logic [7:0] fwd_tone_load_first;
  logic [7:0] fwd_z_tone;

  fpd_whiten_fwd #(
    .LANES(LANES)
  ) u_fwd (
    .clk            (clk),
    .rst            (rst),
    .start          (fwd_start),
    .request        (fwd_request),
    .request_offset (fwd_request_offset),
    .request_tone   (fwd_request_tone),
    .op_load        (fwd_op_load),
    .op_code        (fwd_op_code),
    .op_index       (fwd_op_index),
    .op_clear       (fwd_op_clear),
    .op_set         (fwd_op_set),
    .op_tone        (fwd_op_tone),
    .p1_load        (fwd_p1_load),
    .p1_shift       (fwd_p1_shift),
    .p1_set         (fwd_p1_set),
    .row_prepare    (fwd_row_prepare),
    .row_set        (fwd_row_set),
    .p2_kind        (fwd_p2_kind),
    .p2_index       (fwd_p2_index),
    .p2_set         (fwd_p2_set),
    .p2_keep        (fwd_p2_keep),
    .z_shift        (fwd_z_shift),
    .z_round        (fwd_z_round),
    .z_set          (fwd_z_set),
    .tone_request   (tone_request),
    .tone_write     (tone_write),
    .tone_set       (tone_set),
    .tone_row       (tone_row),
    .tone_step      (tone_step),
    .tone_first     (tone_first),
    .tone_load      (tone_load),
    .tone_load_set  (tone_load_set),
    .tone_load_step (tone_load_step),
    .tone_load_rotation(tone_load_rotation),
    .tone_load_first(fwd_tone_load_first),
    .z_tone         (fwd_z_tone),
    .done           (fwd_done)
  );

  // COVARIANCE BANKS
  logic [3:0]        cov_capture;
  logic [3:0][31:0]  nrm;
  logic signed [5:0] bank_sh [4][GROUPS];
  logic [15:0]       bank_load [4][GROUPS];
  logic              norm_group;
  logic [LANES-1:0][31:0] lane_result_word;
  logic [LANES-1:0][15:0] lane_gain;

  assign norm_group = (GROUPS > 1) && chol_norm_apply[GROUPS-1];

  for (genvar b = 0; b < 4; b++) begin : g_cov
    logic [GROUPS-1:0] max_update;

    for (genvar g = 0; g < GROUPS; g++) begin : g_max
      assign max_update[g] = chol_max_update[g] && bank_used[g][b];
    end

    fpd_whiten_bank #(
      .GROUPS(GROUPS)
    ) u_bank (
      .clk          (clk),
      .rdata        (cov_rdata[b]),
      .capture      (cov_capture[b]),
      .load_shift   (shift_setting),
      .norm_apply   (|chol_norm_apply),
      .norm_diagonal(chol_norm_diagonal[norm_group]),
      .norm_group   (norm_group),
      .max_update   (max_update),
      .max_first    (chol_max_first),
      .load_compute (chol_load_compute),
      .total_compute(chol_total_compute),
      .shift_compute(chol_shift_compute),
      .nrm          (nrm[b]),
      .sh           (bank_sh[b]),
      .load         (bank_load[b])
    );

    // Ports are registered here, so the sequencers' requests reach the bank one cycle later.
    logic [2:0] bank_member [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_member
      assign bank_member[g] = 3'(4 * g) + {1'b0, bank_lane[g][b]};
    end

    logic [3:0] fwd_subband;
    logic [3:0] fwd_remainder;
    logic       fwd_hit;
    logic [1:0] fwd_base;

    assign fwd_subband = subband_of(fwd_request_tone, 3'd0);
    assign fwd_remainder = 4'(fwd_request_tone - 8'(fwd_subband) * 8'd12);

    always_comb begin
      fwd_hit = 1'b0;
      fwd_base = fwd_subband[3:2];
      if (fwd_subband[1:0] == 2'(b)) begin
        fwd_hit = 1'b1;
      end else if (fwd_subband[1:0] + 2'd1 == 2'(b) && 32'(fwd_remainder) + LANES - 1 >= 12) begin
        fwd_hit = 1'b1;
        fwd_base = 2'((fwd_subband + 4'd1) >> 2);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        cov_ce[b] <= 1'b0;
        cov_we[b] <= 1'b0;
        cov_capture[b] <= 1'b0;
      end else begin
        cov_capture[b] <= cov_ce[b] && !cov_we[b];
        cov_ce[b] <= 1'b0;
        cov_we[b] <= 1'b0;
        if (fwd_mode) begin
          cov_ce[b] <= fwd_request && fwd_hit;
        end else begin
          for (int g = 0; g < GROUPS; g++) begin
            if (chol_request[g] && bank_used[g][b]) begin
              cov_ce[b] <= 1'b1;
              cov_we[b] <= chol_request_write[g];
            end
          end
        end
      end
    end

    logic [31:0] write_word;

    always_ff @(posedge clk) begin
      if (fwd_mode) begin
        cov_addr[b] <= {fwd_base, fwd_request_offset};
      end else begin
        for (int g = 0; g < GROUPS; g++) begin
          if (chol_request[g]) begin
            cov_addr[b] <= {bank_base[g][b], chol_request_offset[g]};
            write_word <= chol_request_gain[g] ? {16'd0, lane_gain[bank_member[g]]} : lane_result_word[bank_member[g]];
          end
        end
      end
    end

    assign cov_wdata[b] = {{16{write_word[31]}}, write_word[31:16], {16{write_word[15]}}, write_word[15:0]};
  end

  // SUBBAND SHIFTS
  logic signed [4:0] sh_half [SUBBANDS];      // (sh - 7) / 2
  logic [GROUPS-1:0] sh_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      sh_store <= '0;
    end else begin
      sh_store <= chol_shift_compute;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int b = 0; b < 4; b++) begin
        if (sh_store[g] && bank_used[g][b]) begin
          sh_half[bank_subband[g][b]] <= 5'((bank_sh[b][g] - 6'sd7) >>> 1);
        end
      end
    end
  end

  // TONE BANKS
  // Every word read or written holds one SRS tone, in slot comb_offset. The other three slots
  // are written as zero, because nothing reads the non-SRS tones after the covariance.
  logic [5:0]       tone_capture;
  logic [5:0][31:0] tone_read;
  logic [5:0][31:0] tone_store;
  logic [LANES-1:0][31:0] lane_z_a;
  logic [LANES-1:0][31:0] lane_z_b;

  for (genvar b = 0; b < 6; b++) begin : g_tone
    logic [2:0] offset;
    logic [3:0] member;
    logic [2:0] start_mod;
    logic [4:0] start_div;

    assign start_div = 5'(tone_first / 8'd6);
    assign start_mod = 3'(tone_first - 8'(start_div) * 8'd6);
    assign offset = mod6(5'(b) + 5'd18 - 5'(start_mod) - 5'(tone_row));
    assign member = {tone_step, 3'd0} - {2'd0, tone_step, 1'b0} + {1'b0, offset};

    always_ff @(posedge clk) begin
      if (rst) begin
        tone_ce[b] <= 1'b0;
        tone_we[b] <= 1'b0;
        tone_capture[b] <= 1'b0;
      end else begin
        tone_capture[b] <= tone_ce[b] && !tone_we[b];
        tone_ce[b] <= tone_request && 32'(member) < LANES;
        tone_we[b] <= tone_request && tone_write && 32'(member) < LANES;
      end
    end

    always_ff @(posedge clk) begin
      if (tone_request) begin
        tone_addr[b] <= {tone_row, start_div + 5'(tone_step) + 5'({1'b0, start_mod} + {1'b0, offset} >= 4'd6)};
        tone_store[b] <= tone_set ? lane_z_b[3'(member)] : lane_z_a[3'(member)];
      end
    end

    // The slot select is static during whitening, so it sits before the capture register.
    always_ff @(posedge clk) begin
      if (tone_capture[b]) begin
        tone_read[b] <= tone_rdata[b][32 * comb +: 32];
      end
    end

    assign tone_wdata[b] = {(comb == 2'd3) ? tone_store[b] : 32'd0,
                            (comb == 2'd2) ? tone_store[b] : 32'd0,
                            (comb == 2'd1) ? tone_store[b] : 32'd0,
                            (comb == 2'd0) ? tone_store[b] : 32'd0};
  end

  // LANES
  logic [LANES-1:0] clamp;
  logic [3:0]       clamp_sum;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int GROUP = l / 4;

    logic [2:0]  tone_bank;
    logic        op_load;
    logic [3:0]  op_code;
    logic [3:0]  op_index;
    logic        p1_load;
    logic [1:0]  p1_shift;
    logic [3:0]  p2_kind;
    logic [3:0]  p2_index;

    // Forward ops arrive a cycle early and are registered here, one copy per lane, to keep their fan-out local.
    logic        fwd_load_q;
    logic [3:0]  fwd_code_q;
    logic [3:0]  fwd_index_q;
    logic        fwd_clear_q;
    logic        fwd_set_q;
    logic [1:0]  fwd_bank_q;
    logic [1:0]  op_bank;

    always_ff @(posedge clk) begin
      if (rst) begin
        fwd_load_q <= 1'b0;
        fwd_code_q <= 4'd0;
      end else begin
        fwd_load_q <= fwd_op_load;
        fwd_code_q <= fwd_op_code;
      end
    end

    always_ff @(posedge clk) begin
      if (fwd_op_load) begin
        fwd_index_q <= fwd_op_index;
        fwd_clear_q <= fwd_op_clear;
        fwd_set_q <= fwd_op_set;
        fwd_bank_q <= bank_of(fwd_op_tone, 3'(l));
      end
    end

    logic signed [4:0] z_half;
    logic signed [4:0] y_half;
    logic [15:0]       pivot_floor;

    always_ff @(posedge clk) begin
      z_half <= sh_half[subband_of(fwd_z_tone, 3'(l))];
      y_half <= sh_half[subband_of(fwd_tone_load_first, 3'(l))];
    end

    // The pivot floor is the subband's load where that exceeds the fixed floor, because no pivot of the
    // loaded matrix lies below the load but for rounding.
    always_comb begin
      pivot_floor = 16'(PIVOT_FLOOR);
      if (bank_load[lane_bank[l]][GROUP] > pivot_floor) begin
        pivot_floor = bank_load[lane_bank[l]][GROUP];
      end
    end

    assign op_bank = fwd_mode ? fwd_bank_q : lane_bank[l];
    assign tone_bank = mod6(5'(tone_load_rotation) + 5'(l));

    assign op_load = fwd_mode ? fwd_load_q : chol_op_load[GROUP] && lane_used[l];
    assign op_code = fwd_mode ? fwd_code_q : chol_op_code[GROUP];
    assign op_index = fwd_mode ? fwd_index_q : chol_op_index[GROUP];
    assign p1_load = fwd_mode ? fwd_p1_load : chol_p1_load[GROUP];
    assign p1_shift = fwd_mode ? fwd_p1_shift : chol_p1_shift[GROUP];
    assign p2_kind = fwd_mode ? fwd_p2_kind : chol_p2_kind[GROUP];
    assign p2_index = fwd_mode ? fwd_p2_index : chol_p2_index[GROUP];

    fpd_whiten_lane u_lane (
      .clk            (clk),
      .rst            (rst),
      .op_load        (op_load),
      .op_code        (op_code),
      .op_index       (op_index),
      .op_clear       (fwd_clear_q),
      .op_set         (fwd_set_q),
      .nrm            (nrm[op_bank]),
      .p1_load        (p1_load),
      .p1_shift       (p1_shift),
      .row_prepare    (fwd_row_prepare),
      .row_set        (fwd_row_set),
      .p2_kind        (p2_kind),
      .p2_index       (p2_index),
      .p2_set         (fwd_p2_set),
      .p2_keep        (fwd_p2_keep),
      .rsqrt_exponent (!fwd_mode && chol_rsqrt_exponent[GROUP]),
      .rsqrt_shift    (!fwd_mode && chol_rsqrt_shift[GROUP]),
      .gain_shift     (!fwd_mode && chol_gain_shift[GROUP]),
      .gain_round     (!fwd_mode && chol_gain_round[GROUP]),
      .z_shift        (fwd_z_shift),
      .z_round        (fwd_z_round),
      .z_set          (fwd_z_set),
      .z_half         (z_half),
      .y_half         (y_half),
      .pivot_floor    (pivot_floor),
      .tone_load      (tone_load && 32'(tone_load_step) == l / 6),
      .tone_set       (tone_load_set),
      .tone_word      (tone_read[tone_bank]),
      .lane_op_valid  (lane_op_valid[l]),
      .lane_a_re      (lane_a_re[l]),
      .lane_a_im      (lane_a_im[l]),
      .lane_b_re      (lane_b_re[l]),
      .lane_b_im      (lane_b_im[l]),
      .lane_conj_b    (lane_conj_b[l]),
      .lane_subtract  (lane_subtract[l]),
      .lane_clear     (lane_clear[l]),
      .lane_acc_select(lane_acc_select[l]),
      .lane_result_re (lane_result_re[l]),
      .lane_result_im (lane_result_im[l]),
      .result_word    (lane_result_word[l]),
      .gain           (lane_gain[l]),
      .z_a            (lane_z_a[l]),
      .z_b            (lane_z_b[l]),
      .clamp          (clamp[l])
    );

    // CHECKS
    // The checks start at the first reset, because the registers hold their power-up values before it.
`ifndef SYNTHESIS
    logic lane_reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_reset_seen <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst && lane_reset_seen && p1_load && (fwd_mode || lane_used[l])) begin
        assert (lane_result_valid[l]);
        assert (!fwd_mode || lane_result_select[l] == fwd_p1_set);
      end
    end
`endif
  end

  // PIVOT CLAMPS
  always_comb begin
    clamp_sum = 4'd0;
    for (int l = 0; l < LANES; l++) begin
      clamp_sum = clamp_sum + 4'(clamp[l] && lane_used[l] && !fwd_mode);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clamp_count <= 8'd0;
    end else if (state == IDLE && start) begin
      clamp_count <= 8'd0;
    end else begin
      clamp_count <= clamp_count + 8'(clamp_sum);
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      if (start) begin
        assert (base_tone % 12'd768 == 12'd0);
      end
      assert ($countones(chol_request) <= 1);
      assert ($countones(chol_norm_apply) <= 1);
    end
  end
`endif

endmodule
