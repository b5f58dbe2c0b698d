// Top of the first-path detector: fronthaul, four partitions, combiner, back end and registers.
module fpd_top (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,          // top chains 32 to 35 are stitched in the layout flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out,

  // FRONTHAUL
  input  logic        fh_tvalid,
  output logic        fh_tready,
  input  logic [63:0] fh_tdata,
  input  logic [7:0]  fh_tuser,
  input  logic        fh_tlast,

  // REPORT
  output logic        rpt_tvalid,
  input  logic        rpt_tready,
  output logic [63:0] rpt_tdata,
  output logic        rpt_tlast,

  // REGISTERS
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp
);

  // CORE RESETS
  logic        core_reset_sync_n;
  logic        fabric_reset_sync_n;
  logic        fabric_reset_flop_n;             // rst_fabric_n as the fabric clock takes it
  logic        core_reset_late_n;
  logic        core_rst;
  logic        port_rst;                        // fh_tready and rpt_tvalid, a cycle ahead of core_rst
  logic        fabric_reset_seen;

  // FABRIC RESETS
  logic        fabric_rst;
  logic        core_reset_fabric_n;
  logic        core_reset_seen;

  // RECEIVE AND ROUTER
  logic        allow;
  logic        open_request;
  logic [3:0]  open_symbol;
  logic        malformed;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [2:0]  beat_port;
  logic [10:0] beat_index;
  logic        beat_final;
  logic [3:0]  tone_valid;
  logic [63:0] tone_data;
  logic [15:0] tone_tag;
  logic        tone_final;

  // TONE AND OCCASION BUSES AT THE PARTITIONS
  logic [3:0]  part_tone_valid;
  logic [63:0] part_tone_data [4];
  logic [15:0] part_tone_tag [4];
  logic [1:0]  occ_cmd;
  logic [15:0] occ_param;
  logic        part_rst_n;
  logic [1:0]  part_occ_cmd [4];
  logic [15:0] part_occ_param [4];
  logic [3:0]  part_rst_n_at;

  // RETURN BUSES
  logic [3:0]  part_ret_valid;
  logic [95:0] part_ret_data [4];
  logic [3:0]  part_busy;
  logic [3:0]  part_error;
  logic [3:0]  ret_valid;
  logic [95:0] ret_data [4];
  logic [3:0]  ret_busy;
  logic [3:0]  ret_error;

  // COMBINER AND PROFILE HALVES
  logic        write_half;
  logic        wr_valid;
  logic [1:0]  wr_macro;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;
  logic        combine_done;
  logic        combine_error;
  logic        rd_valid;
  logic        rd_half;
  logic [7:0]  rd_addr;
  logic [63:0] rd_data [4];

  // BACK END
  logic        release_half;
  logic        profile_ready;
  logic        read_half;
  logic [9:0]  be_t0;
  logic [5:0]  be_pwr_shift;
  logic [4:0]  be_ref_count;
  logic [2:0]  be_guard;
  logic [7:0]  be_factor;
  logic [5:0]  be_span;
  logic [3:0]  be_symbol;
  logic        be_error;
  logic [31:0] report_count;

  // CROSSINGS
  logic [48:0] config_fabric;
  logic        config_write;
  logic        config_req;
  logic [48:0] config_hold;
  logic        config_in_flight;
  logic        config_ack;
  logic [48:0] config_core;
  logic        config_new;
  logic        core_busy;
  logic        covariance_late;
  logic [15:0] malformed_count;
  logic [49:0] status_core;
  logic        status_req;
  logic [49:0] status_hold;
  logic        status_unused;
  logic        status_ack;
  logic [49:0] status_fabric;
  logic        status_new;

  // CORE RESET
  // The core reset asserts and releases through plain synchronizer flops, and test mode holds it off.
  fpd_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_reset_sync_n)
  );

  // The AHB reset is timed to clk_fabric at the port, so the core samples it from a fabric flop, whose
  // path into the synchronizer can be bounded within one core period.
  always_ff @(posedge clk_fabric) begin
    fabric_reset_flop_n <= rst_fabric_n;
  end

  fpd_sync #(
    .WIDTH (1)
  ) u_fabric_reset_sync (
    .clk (clk_core),
    .d   (fabric_reset_flop_n),
    .q   (fabric_reset_sync_n)
  );

  // The logic takes the reset a cycle after the port registers, so that no port hands over a beat on
  // an edge at which the logic behind it is in reset. Both release together.
  always_ff @(posedge clk_core) begin
    core_reset_late_n <= core_reset_sync_n;
  end

  assign core_rst = ~core_reset_late_n & ~test_mode;
  assign port_rst = ~(core_reset_sync_n & core_reset_late_n) & ~test_mode;
  assign fabric_reset_seen = ~fabric_reset_sync_n & ~test_mode;

  // FABRIC RESET
  // The AHB reset is released synchronously by the fabric, so it is used directly.
  assign fabric_rst = ~rst_fabric_n;

  fpd_sync #(
    .WIDTH (1)
  ) u_core_reset_fabric_sync (
    .clk (clk_fabric),
    .d   (rst_core_n),
    .q   (core_reset_fabric_n)
  );

  assign core_reset_seen = ~core_reset_fabric_n & ~test_mode;

  // FRONTHAUL RECEIVE
  fpd_fh_rx u_fh_rx (
    .clk          (clk_core),
    .rst          (core_rst),
    .port_rst     (port_rst),
    .fh_tvalid    (fh_tvalid),
    .fh_tready    (fh_tready),
    .fh_tdata     (fh_tdata),
    .fh_tuser     (fh_tuser),
    .fh_tlast     (fh_tlast),
    .allow        (allow),
    .open_request (open_request),
    .open_symbol  (open_symbol),
    .malformed    (malformed),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_port    (beat_port),
    .beat_index   (beat_index),
    .beat_final   (beat_final)
  );

  fpd_tone_router u_tone_router (
    .clk        (clk_core),
    .rst        (core_rst),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_port  (beat_port),
    .beat_index (beat_index),
    .beat_final (beat_final),
    .tone_valid (tone_valid),
    .tone_data  (tone_data),
    .tone_tag   (tone_tag),
    .tone_final (tone_final)
  );

  // OCCASION CONTROL
  fpd_occ_ctrl u_occ_ctrl (
    .clk             (clk_core),
    .rst             (core_rst),
    .fabric_reset    (fabric_reset_seen),
    .image_new       (config_new),
    .image           (config_core),
    .allow           (allow),
    .open_request    (open_request),
    .open_symbol     (open_symbol),
    .malformed       (malformed),
    .tone_final      (tone_final),
    .occ_cmd         (occ_cmd),
    .occ_param       (occ_param),
    .part_rst_n      (part_rst_n),
    .combine_done    (combine_done),
    .combine_error   (combine_error),
    .write_half      (write_half),
    .release_half    (release_half),
    .profile_ready   (profile_ready),
    .read_half       (read_half),
    .be_t0           (be_t0),
    .be_pwr_shift    (be_pwr_shift),
    .be_ref_count    (be_ref_count),
    .be_guard        (be_guard),
    .be_factor       (be_factor),
    .be_span         (be_span),
    .be_symbol       (be_symbol),
    .be_error        (be_error),
    .part_busy       (ret_busy),
    .part_error      (ret_error),
    .busy            (core_busy),
    .covariance_late (covariance_late),
    .malformed_count (malformed_count)
  );

  // TONE STATIONS
  fpd_tone_station u_tone_station_a (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (tone_valid[1:0]),
    .in_data   (tone_data),
    .in_tag    (tone_tag),
    .out_valid (part_tone_valid[1:0]),
    .out_data  (part_tone_data[0]),
    .out_tag   (part_tone_tag[0])
  );

  fpd_tone_station u_tone_station_b (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (tone_valid[3:2]),
    .in_data   (tone_data),
    .in_tag    (tone_tag),
    .out_valid (part_tone_valid[3:2]),
    .out_data  (part_tone_data[2]),
    .out_tag   (part_tone_tag[2])
  );

  assign part_tone_data[1] = part_tone_data[0];
  assign part_tone_tag[1] = part_tone_tag[0];
  assign part_tone_data[3] = part_tone_data[2];
  assign part_tone_tag[3] = part_tone_tag[2];

  // OCCASION STATIONS
  fpd_occ_station u_occ_station_a (
    .clk            (clk_core),
    .rst            (core_rst),
    .in_cmd         (occ_cmd),
    .in_param       (occ_param),
    .in_part_rst_n  (part_rst_n),
    .out_cmd        (part_occ_cmd[0]),
    .out_param      (part_occ_param[0]),
    .out_part_rst_n (part_rst_n_at[0])
  );

  fpd_occ_station u_occ_station_b (
    .clk            (clk_core),
    .rst            (core_rst),
    .in_cmd         (occ_cmd),
    .in_param       (occ_param),
    .in_part_rst_n  (part_rst_n),
    .out_cmd        (part_occ_cmd[2]),
    .out_param      (part_occ_param[2]),
    .out_part_rst_n (part_rst_n_at[2])
  );

  assign part_occ_cmd[1] = part_occ_cmd[0];
  assign part_occ_param[1] = part_occ_param[0];
  assign part_rst_n_at[1] = part_rst_n_at[0];
  assign part_occ_cmd[3] = part_occ_cmd[2];
  assign part_occ_param[3] = part_occ_param[2];
  assign part_rst_n_at[3] = part_rst_n_at[2];

  // PARTITIONS
  fpd_part u_part0 (
    .clk_core   (clk_core),
    .rst_core_n (part_rst_n_at[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0]),
    .tone_valid (part_tone_valid[0]),
    .tone_data  (part_tone_data[0]),
    .tone_tag   (part_tone_tag[0]),
    .occ_cmd    (part_occ_cmd[0]),
    .occ_param  (part_occ_param[0]),
    .ret_valid  (part_ret_valid[0]),
    .ret_data   (part_ret_data[0]),
    .sts_busy   (part_busy[0]),
    .sts_error  (part_error[0])
  );

  fpd_part u_part1 (
    .clk_core   (clk_core),
    .rst_core_n (part_rst_n_at[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8]),
    .tone_valid (part_tone_valid[1]),
    .tone_data  (part_tone_data[1]),
    .tone_tag   (part_tone_tag[1]),
    .occ_cmd    (part_occ_cmd[1]),
    .occ_param  (part_occ_param[1]),
    .ret_valid  (part_ret_valid[1]),
    .ret_data   (part_ret_data[1]),
    .sts_busy   (part_busy[1]),
    .sts_error  (part_error[1])
  );

  fpd_part u_part2 (
    .clk_core   (clk_core),
    .rst_core_n (part_rst_n_at[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16]),
    .tone_valid (part_tone_valid[2]),
    .tone_data  (part_tone_data[2]),
    .tone_tag   (part_tone_tag[2]),
    .occ_cmd    (part_occ_cmd[2]),
    .occ_param  (part_occ_param[2]),
    .ret_valid  (part_ret_valid[2]),
    .ret_data   (part_ret_data[2]),
    .sts_busy   (part_busy[2]),
    .sts_error  (part_error[2])
  );

  fpd_part u_part3 (
    .clk_core   (clk_core),
    .rst_core_n (part_rst_n_at[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24]),
    .tone_valid (part_tone_valid[3]),
    .tone_data  (part_tone_data[3]),
    .tone_tag   (part_tone_tag[3]),
    .occ_cmd    (part_occ_cmd[3]),
    .occ_param  (part_occ_param[3]),
    .ret_valid  (part_ret_valid[3]),
    .ret_data   (part_ret_data[3]),
    .sts_busy   (part_busy[3]),
    .sts_error  (part_error[3])
  );

  // Top chains are stitched in the layout flow.
  assign scan_out[35:32] = 4'd0;

  // RETURN STATIONS
  fpd_ret_station u_ret_station0 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (part_ret_valid[0]),
    .in_data   (part_ret_data[0]),
    .in_busy   (part_busy[0]),
    .in_error  (part_error[0]),
    .out_valid (ret_valid[0]),
    .out_data  (ret_data[0]),
    .out_busy  (ret_busy[0]),
    .out_error (ret_error[0])
  );

  fpd_ret_station u_ret_station1 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (part_ret_valid[1]),
    .in_data   (part_ret_data[1]),
    .in_busy   (part_busy[1]),
    .in_error  (part_error[1]),
    .out_valid (ret_valid[1]),
    .out_data  (ret_data[1]),
    .out_busy  (ret_busy[1]),
    .out_error (ret_error[1])
  );

  fpd_ret_station u_ret_station2 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (part_ret_valid[2]),
    .in_data   (part_ret_data[2]),
    .in_busy   (part_busy[2]),
    .in_error  (part_error[2]),
    .out_valid (ret_valid[2]),
    .out_data  (ret_data[2]),
    .out_busy  (ret_busy[2]),
    .out_error (ret_error[2])
  );

  fpd_ret_station u_ret_station3 (
    .clk       (clk_core),
    .rst       (core_rst),
    .in_valid  (part_ret_valid[3]),
    .in_data   (part_ret_data[3]),
    .in_busy   (part_busy[3]),
    .in_error  (part_error[3]),
    .out_valid (ret_valid[3]),
    .out_data  (ret_data[3]),
    .out_busy  (ret_busy[3]),
    .out_error (ret_error[3])
  );

  // COMBINER AND PROFILE HALVES
  fpd_combiner u_combiner (
    .clk           (clk_core),
    .rst           (core_rst),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .part_error    (ret_error),
    .write_half    (write_half),
    .wr_valid      (wr_valid),
    .wr_macro      (wr_macro),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .combine_done  (combine_done),
    .combine_error (combine_error)
  );

  fpd_profile_mem u_profile_mem (
    .clk      (clk_core),
    .rst      (core_rst),
    .wr_valid (wr_valid),
    .wr_macro (wr_macro),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_half  (rd_half),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data)
  );

  // BACK END
  fpd_backend u_backend (
    .clk            (clk_core),
    .rst            (core_rst),
    .port_rst       (port_rst),
    .test_enable    (scan_en),
    .profile_ready  (profile_ready),
    .read_half      (read_half),
    .half_t0        (be_t0),
    .half_pwr_shift (be_pwr_shift),
    .half_ref_count (be_ref_count),
    .half_guard     (be_guard),
    .half_factor    (be_factor),
    .half_span      (be_span),
    .half_symbol    (be_symbol),
    .half_error     (be_error),
    .release_half   (release_half),
    .rd_valid       (rd_valid),
    .rd_half        (rd_half),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tready     (rpt_tready),
    .rpt_tdata      (rpt_tdata),
    .rpt_tlast      (rpt_tlast),
    .report_count   (report_count)
  );

  // REGISTERS
  fpd_ahb_regs u_ahb_regs (
    .clk              (clk_fabric),
    .rst              (fabric_rst),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .config_image     (config_fabric),
    .config_write     (config_write),
    .config_in_flight (config_in_flight),
    .core_reset_seen  (core_reset_seen),
    .status_image     (status_fabric),
    .status_new       (status_new)
  );

  // CONFIGURATION IMAGE, FABRIC TO CORE
  // The image goes again after every write and after either reset, so the core never runs on
  // a configuration that the registers do not show.
  fpd_image_send #(
    .WIDTH (49)
  ) u_config_send (
    .clk       (clk_fabric),
    .rst       (fabric_rst),
    .mark      (config_write | core_reset_seen),
    .change    (1'b0),
    .block     (core_reset_seen),
    .image     (config_fabric),
    .ack_async (config_ack),
    .req       (config_req),
    .hold      (config_hold),
    .in_flight (config_in_flight)
  );

  fpd_image_receive #(
    .WIDTH (49)
  ) u_config_receive (
    .clk        (clk_core),
    .rst        (core_rst),
    .req_async  (config_req),
    .hold_async (config_hold),
    .ack        (config_ack),
    .image      (config_core),
    .image_new  (config_new)
  );

  // STATUS IMAGE, CORE TO FABRIC
  assign status_core = {malformed_count, report_count, covariance_late, core_busy};

  fpd_image_send #(
    .WIDTH (50)
  ) u_status_send (
    .clk       (clk_core),
    .rst       (core_rst),
    .mark      (fabric_reset_seen),
    .change    (status_core != status_hold),
    .block     (fabric_reset_seen),
    .image     (status_core),
    .ack_async (status_ack),
    .req       (status_req),
    .hold      (status_hold),
    .in_flight (status_unused)
  );

  fpd_image_receive #(
    .WIDTH (50)
  ) u_status_receive (
    .clk        (clk_fabric),
    .rst        (fabric_rst),
    .req_async  (status_req),
    .hold_async (status_hold),
    .ack        (status_ack),
    .image      (status_fabric),
    .image_new  (status_new)
  );

  // CHECKS
  // The check starts once a first core reset has ended, because the ports hold their power-up values before it.
`ifndef SYNTHESIS
  logic core_rst_before = 1'b0;
  logic core_reset_ended = 1'b0;

  always_ff @(posedge clk_core) begin
    core_rst_before <= core_rst;
    if (core_rst_before && !core_rst) begin
      core_reset_ended <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset_ended && core_rst) begin
      assert (!fh_tready) else $error("fh_tready is 1 while the fronthaul logic is in reset");
      assert (!rpt_tvalid) else $error("rpt_tvalid is 1 while the report logic is in reset");
    end
  end
`endif

endmodule
