// Partition of the first-path detector for one quarter of the band.
module fpd_part
  import fpd_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        tone_valid,
  input  logic [63:0] tone_data,
  input  logic [15:0] tone_tag,
  input  logic [1:0]  occ_cmd,
  input  logic [15:0] occ_param,
  output logic        ret_valid,
  output logic [95:0] ret_data,
  output logic        sts_busy,
  output logic        sts_error
);

  localparam int LANE_LATENCY = 4;

  // SCAN
  // The chains are stitched in the layout flow.
  assign scan_out = '0;

  // INPUT PORT REGISTERS
  logic        reset_port_n;
  logic        rst;
  logic        tone_valid_port;
  logic [63:0] tone_data_port;
  logic [15:0] tone_tag_port;
  logic [1:0]  occ_cmd_port;
  logic [15:0] occ_param_port;

  always_ff @(posedge clk_core) begin
    reset_port_n <= rst_core_n;
  end

  assign rst = !reset_port_n;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      tone_valid_port <= 1'b0;
      occ_cmd_port <= OCC_IDLE;
    end else begin
      tone_valid_port <= tone_valid;
      occ_cmd_port <= occ_cmd;
    end
  end

  always_ff @(posedge clk_core) begin
    tone_data_port <= tone_data;
    tone_tag_port <= tone_tag;
    occ_param_port <= occ_param;
  end

  // SEQUENCER
  logic       occasion_clear;
  logic       loading;
  logic       covariance_enable;
  logic       whiten_start;
  logic       whiten_active;
  logic       whiten_done;
  logic       transform_prepare;
  logic       transform_start;
  logic       transform_active;
  logic [9:0] window_start;
  logic [3:0] load_shift;
  logic [1:0] comb_offset;
  logic [4:0] ret_shift;
  logic       covariance_done;
  logic       busy;
  logic       error;
  logic       beat_valid;
  logic       beat_last;
  logic [95:0] beat_data;

  fpd_seq #(
    .LANE_LATENCY (LANE_LATENCY)
  ) u_seq (
    .clk               (clk_core),
    .rst               (rst),
    .occ_cmd           (occ_cmd_port),
    .occ_param         (occ_param_port),
    .covariance_done   (covariance_done),
    .whiten_done       (whiten_done),
    .return_done       (beat_valid && beat_last),
    .occasion_clear    (occasion_clear),
    .loading           (loading),
    .covariance_enable (covariance_enable),
    .whiten_start      (whiten_start),
    .whiten_active     (whiten_active),
    .transform_prepare (transform_prepare),
    .transform_start   (transform_start),
    .transform_active  (transform_active),
    .window_start      (window_start),
    .load_shift        (load_shift),
    .comb_offset       (comb_offset),
    .ret_shift         (ret_shift),
    .busy              (busy),
    .error             (error)
  );

  // TONE INGRESS
  logic [5:0]   write_bank;
  logic [5:0]   next_write_bank;
  logic [7:0]   write_row;
  logic [127:0] write_word;
  logic [10:0]  words_written;
  logic [11:0]  base_tone;
  logic         framing_fault;

  fpd_ingress u_ingress (
    .clk             (clk_core),
    .rst             (rst),
    .clear           (occasion_clear),
    .enable          (loading),
    .tone_valid      (tone_valid_port),
    .tone_data       (tone_data_port),
    .tone_tag        (tone_tag_port),
    .start           (occ_cmd_port == OCC_START),
    .write_bank      (write_bank),
    .next_write_bank (next_write_bank),
    .write_row       (write_row),
    .write_word      (write_word),
    .words_written   (words_written),
    .base_tone       (base_tone),
    .framing_fault   (framing_fault)
  );

  // FRAMING ERROR
  // The flag is set and cleared as the sequencer's covariance-late error, and both drive sts_error.
  logic framing_error;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      framing_error <= 1'b0;
    end else if (occ_cmd_port == OCC_OPEN) begin
      framing_error <= 1'b0;
    end else if (framing_fault) begin
      framing_error <= 1'b1;
    end
  end

  // TONE MEMORY
  logic [5:0]        covariance_read_ce;
  logic [5:0][7:0]   covariance_read_addr;
  logic [5:0]        transform_read_bank;
  logic [7:0]        transform_read_row;
  logic [5:0]        whiten_tone_ce;
  logic [5:0]        whiten_tone_we;
  logic [5:0][7:0]   whiten_tone_addr;
  logic [5:0][127:0] whiten_tone_wdata;
  logic [5:0][127:0] tone_rdata;

  fpd_tone_mem u_tone_mem (
    .clk            (clk_core),
    .whiten_select  (whiten_active),
    .write_bank     (write_bank),
    .write_row      (write_row),
    .write_word     (write_word),
    .read_ce        (covariance_read_ce),
    .read_addr      (covariance_read_addr),
    .transform_bank (transform_read_bank),
    .transform_row  (transform_read_row),
    .whiten_ce      (whiten_tone_ce),
    .whiten_we      (whiten_tone_we),
    .whiten_addr    (whiten_tone_addr),
    .whiten_wdata   (whiten_tone_wdata),
    .rdata          (tone_rdata)
  );

  // COVARIANCE
  logic [LANES-1:0]       covariance_op_valid;
  logic [LANES-1:0][15:0] covariance_a_re;
  logic [LANES-1:0][15:0] covariance_a_im;
  logic [LANES-1:0][15:0] covariance_b_re;
  logic [LANES-1:0][15:0] covariance_b_im;
  logic [LANES-1:0]       covariance_clear;
  logic [LANES-1:0]       covariance_select;
  logic [7:0]             covariance_capture;
  logic                   writeout_start;
  logic [2:0]             writeout_port;
  logic [3:0]             writeout_subband;
  logic                   writeout_busy;

  fpd_cov #(
    .LANE_LATENCY (LANE_LATENCY)
  ) u_cov (
    .clk              (clk_core),
    .rst              (rst),
    .test_enable      (scan_en),
    .clear            (occasion_clear),
    .enable           (covariance_enable),
    .comb_offset      (comb_offset),
    .words_written    (words_written),
    .next_write_bank  (next_write_bank),
    .read_ce          (covariance_read_ce),
    .read_addr        (covariance_read_addr),
    .rdata            (tone_rdata),
    .op_valid         (covariance_op_valid),
    .a_re             (covariance_a_re),
    .a_im             (covariance_a_im),
    .b_re             (covariance_b_re),
    .b_im             (covariance_b_im),
    .op_clear         (covariance_clear),
    .acc_select       (covariance_select),
    .capture_enable   (covariance_capture),
    .writeout_start   (writeout_start),
    .writeout_port    (writeout_port),
    .writeout_subband (writeout_subband),
    .writeout_busy    (writeout_busy),
    .done             (covariance_done)
  );

  // COVARIANCE MEMORY
  logic [3:0]       cov_write_bank;
  logic [7:0]       cov_write_addr;
  logic [63:0]      cov_write_data;
  logic [3:0]       whiten_cov_ce;
  logic [3:0]       whiten_cov_we;
  logic [3:0][7:0]  whiten_cov_addr;
  logic [3:0][63:0] whiten_cov_wdata;
  logic [3:0][63:0] cov_rdata;

  fpd_cov_mem u_cov_mem (
    .clk           (clk_core),
    .whiten_select (whiten_active),
    .write_bank    (cov_write_bank),
    .write_addr    (cov_write_addr),
    .write_data    (cov_write_data),
    .whiten_ce     (whiten_cov_ce),
    .whiten_we     (whiten_cov_we),
    .whiten_addr   (whiten_cov_addr),
    .whiten_wdata  (whiten_cov_wdata),
    .rdata         (cov_rdata)
  );

  // WHITENING
  logic [LANES-1:0]       whiten_op_valid;
  logic [LANES-1:0][15:0] whiten_a_re;
  logic [LANES-1:0][15:0] whiten_a_im;
  logic [LANES-1:0][15:0] whiten_b_re;
  logic [LANES-1:0][15:0] whiten_b_im;
  logic [LANES-1:0]       whiten_conj_b;
  logic [LANES-1:0]       whiten_subtract;
  logic [LANES-1:0]       whiten_clear;
  logic [LANES-1:0]       whiten_acc_select;
  logic [LANES-1:0]       lane_result_valid;
  logic [LANES-1:0][39:0] lane_result_re;
  logic [LANES-1:0][39:0] lane_result_im;
  logic [LANES-1:0]       lane_result_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]             clamp_count;                        // debug only
  /* verilator lint_on UNUSEDSIGNAL */

  fpd_whiten u_whiten (
    .clk                (clk_core),
    .rst                (rst || occasion_clear),
    .start              (whiten_start),
    .comb_offset        (comb_offset),
    .load_shift         (load_shift),
    .base_tone          (base_tone),
    .done               (whiten_done),
    .cov_ce             (whiten_cov_ce),
    .cov_we             (whiten_cov_we),
    .cov_addr           (whiten_cov_addr),
    .cov_wdata          (whiten_cov_wdata),
    .cov_rdata          (cov_rdata),
    .tone_ce            (whiten_tone_ce),
    .tone_we            (whiten_tone_we),
    .tone_addr          (whiten_tone_addr),
    .tone_wdata         (whiten_tone_wdata),
    .tone_rdata         (tone_rdata),
    .lane_op_valid      (whiten_op_valid),
    .lane_a_re          (whiten_a_re),
    .lane_a_im          (whiten_a_im),
    .lane_b_re          (whiten_b_re),
    .lane_b_im          (whiten_b_im),
    .lane_conj_b        (whiten_conj_b),
    .lane_subtract      (whiten_subtract),
    .lane_clear         (whiten_clear),
    .lane_acc_select    (whiten_acc_select),
    .lane_result_valid  (lane_result_valid),
    .lane_result_re     (lane_result_re),
    .lane_result_im     (lane_result_im),
    .lane_result_select (lane_result_select),
    .clamp_count        (clamp_count)
  );

  // DELAY TRANSFORM SEQUENCE
  logic              twiddle_init;
  logic              twiddle_advance;
  logic              twiddle_restart;
  logic              twiddle_next_block;
  logic              twiddle_active;
  logic [11:0]       first_tone;
  logic [11:0]       window_phase;
  logic [11:0]       block_phase;
  logic              transform_op_valid;
  logic              transform_clear;
  logic [15:0]       z_re;
  logic [15:0]       z_im;
  logic [7:0]        transform_capture;
  logic              return_start;
  logic [3:0]        return_block;
  logic              return_final;

  fpd_xform #(
    .LANE_LATENCY (LANE_LATENCY)
  ) u_xform (
    .clk                (clk_core),
    .rst                (rst),
    .clear              (occasion_clear),
    .prepare            (transform_prepare),
    .start              (transform_start),
    .comb_offset        (comb_offset),
    .window_start       (window_start),
    .base_tone          (base_tone),
    .read_bank          (transform_read_bank),
    .read_row           (transform_read_row),
    .rdata              (tone_rdata),
    .twiddle_init       (twiddle_init),
    .twiddle_advance    (twiddle_advance),
    .twiddle_restart    (twiddle_restart),
    .twiddle_next_block (twiddle_next_block),
    .twiddle_active     (twiddle_active),
    .first_tone         (first_tone),
    .window_phase       (window_phase),
    .block_phase        (block_phase),
    .op_valid           (transform_op_valid),
    .op_clear           (transform_clear),
    .z_re               (z_re),
    .z_im               (z_im),
    .capture_enable     (transform_capture),
    .return_start       (return_start),
    .return_block       (return_block),
    .return_final       (return_final)
  );

  // LANE ARRAY
  // Each lane and its twiddle generator have their own clock gate. A lane runs for LANE_LATENCY cycles
  // after its last operation so that its valid pipeline empties, and during reset for the same reason.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                    lane_clk;
    logic                    twiddle_clk;
    logic                    op_valid;
    logic [15:0]             a_re;
    logic [15:0]             a_im;
    logic [15:0]             b_re;
    logic [15:0]             b_im;
    logic                    conj_b;
    logic                    subtract;
    logic                    op_clear;
    logic                    acc_select;
    logic [LANE_LATENCY-1:0] drain;
    logic [15:0]             w_re;
    logic [15:0]             w_im;

    fpd_clock_gate u_twiddle_gate (
      .clk         (clk_core),
      .enable      (twiddle_active),
      .test_enable (scan_en),
      .gated_clk   (twiddle_clk)
    );

    fpd_twiddle #(
      .LANE  (l),
      .LANES (LANES)
    ) u_twiddle (
      .clk          (twiddle_clk),
      .init         (twiddle_init),
      .window_start ({2'b00, window_start}),
      .first_tone   (first_tone),
      .window_phase (window_phase),
      .block_phase  (block_phase),
      .advance      (twiddle_advance),
      .restart      (twiddle_restart),
      .next_block   (twiddle_next_block),
      .w_re         (w_re),
      .w_im         (w_im)
    );

    // OPERAND SELECTION
    always_comb begin
      if (whiten_active) begin
        op_valid = whiten_op_valid[l];
        a_re = whiten_a_re[l];
        a_im = whiten_a_im[l];
        b_re = whiten_b_re[l];
        b_im = whiten_b_im[l];
        conj_b = whiten_conj_b[l];
        subtract = whiten_subtract[l];
        op_clear = whiten_clear[l];
        acc_select = whiten_acc_select[l];
      end else if (transform_active) begin
        op_valid = transform_op_valid;
        a_re = z_re;
        a_im = z_im;
        b_re = w_re;
        b_im = w_im;
        conj_b = 1'b0;
        subtract = 1'b0;
        op_clear = transform_clear;
        acc_select = 1'b0;
      end else begin
        op_valid = covariance_op_valid[l];
        a_re = covariance_a_re[l];
        a_im = covariance_a_im[l];
        b_re = covariance_b_re[l];
        b_im = covariance_b_im[l];
        conj_b = 1'b1;
        subtract = 1'b0;
        op_clear = covariance_clear[l];
        acc_select = covariance_select[l];
      end
    end

    always_ff @(posedge clk_core) begin
      if (rst) begin
        drain <= '0;
      end else begin
        drain <= {drain[LANE_LATENCY-2:0], op_valid};
      end
    end

    fpd_clock_gate u_lane_gate (
      .clk         (clk_core),
      .enable      (rst || op_valid || drain != '0),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    fpd_lane u_lane (
      .clk           (lane_clk),
      .op_valid      (op_valid && !rst),
      .a_re          (a_re),
      .a_im          (a_im),
      .b_re          (b_re),
      .b_im          (b_im),
      .conj_b        (conj_b),
      .subtract      (subtract),
      .clear         (op_clear),
      .acc_select    (acc_select),
      .result_valid  (lane_result_valid[l]),
      .result_re     (lane_result_re[l]),
      .result_im     (lane_result_im[l]),
      .result_select (lane_result_select[l])
    );
  end

  // RESULT COLLECTION
  fpd_collect u_collect (
    .clk              (clk_core),
    .rst              (rst),
    .test_enable      (scan_en),
    .clear            (occasion_clear),
    .result_re        (lane_result_re),
    .result_im        (lane_result_im),
    .capture_enable   (covariance_capture | transform_capture),
    .writeout_start   (writeout_start),
    .writeout_port    (writeout_port),
    .writeout_subband (writeout_subband),
    .writeout_busy    (writeout_busy),
    .cov_write_bank   (cov_write_bank),
    .cov_write_addr   (cov_write_addr),
    .cov_write_data   (cov_write_data),
    .return_start     (return_start),
    .return_block     (return_block),
    .return_final     (return_final),
    .ret_shift        (ret_shift),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last)
  );

  // OUTPUT PORT REGISTERS
  always_ff @(posedge clk_core) begin
    if (rst) begin
      ret_valid <= 1'b0;
      sts_busy <= 1'b0;
      sts_error <= 1'b0;
    end else begin
      ret_valid <= beat_valid;
      sts_busy <= busy;
      sts_error <= error || framing_error;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_valid) begin
      ret_data <= beat_data;
    end
  end

  // CHECKS
  // The checks start at the first reset, because the registers hold their power-up values before it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A covariance still running when the whitening starts must show on the error port.
  late_covariance_flagged: assert property (@(posedge clk_core) disable iff (rst || !reset_seen)
    $past(whiten_start && !covariance_done, 2) && !$past(occasion_clear) |-> sts_error);

  // A fault seen while the reset or an open clears the flag raises no error.
  framing_fault_flagged: assert property (@(posedge clk_core) disable iff (rst || !reset_seen)
    $past(framing_fault, 2) && !$past(rst, 2) && !$past(rst, 1) && $past(occ_cmd_port, 2) != OCC_OPEN
    |-> sts_error);

  no_ingress_during_whitening: assert property (@(posedge clk_core) disable iff (rst || !reset_seen)
    whiten_active |-> write_bank == '0);
`endif

endmodule
