`timescale 1ns/1ps

module top_scan_tb;
  localparam int CHAINS = 36;

  // RUN SETTINGS
  int flush_cycles = 2600;                                    // first pattern, long enough to fill every chain
  int check_cycles = 2600;                                    // second pattern
  real period_ns = 10.0;
  string stream_name = "scan_stream.txt";

  initial begin
    void'($value$plusargs("flush_cycles=%d", flush_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("stream=%s", stream_name));
  end

  // CLOCKS
  // Both clocks shift at the same period and phase.
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin : clock
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_fabric = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      clk_fabric = 1'b0;
    end
  end

  // DUT
  // Shift mode holds test_mode and scan_en high, rst_fabric_n high, and the functional inputs idle.
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire fh_tready;
  wire rpt_tvalid;
  wire [63:0] rpt_tdata;
  wire rpt_tlast;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  fpd_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(1'b1),
    .rst_fabric_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fh_tvalid(1'b0),
    .fh_tready(fh_tready),
    .fh_tdata(64'd0),
    .fh_tuser(8'd0),
    .fh_tlast(1'b0),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tready(1'b1),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // PATTERN
  function automatic logic [31:0] next_state(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // SHIFT
  // Each line gives the cycle, the bits seen and the bits driven, chain 0 first. Line k is written at the
  // falling edge after k rising edges (at time 0 for k = 0), and scan_out is taken there before the new
  // scan_in is driven.
  initial begin : shift
    logic [31:0] state [CHAINS];
    string driven;
    string seen;
    int stream;

    #0;
    stream = $fopen(stream_name, "w");
    if (stream == 0) begin
      $display("SHIFT ERROR cannot write %s", stream_name);
      $finish;
    end
    $fdisplay(stream, "chains %0d flush %0d check %0d period_ns %0.3f", CHAINS, flush_cycles, check_cycles,
              period_ns);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h2545_F491 ^ (32'h9E37_79B9 * (chain + 1));
    end

    for (int cycle = 0; cycle < flush_cycles + check_cycles; cycle++) begin
      if (cycle == flush_cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          state[chain] = 32'h6A09_E667 ^ (32'h85EB_CA6B * (chain + 1));
        end
      end
      if (cycle > 0) begin
        @(negedge clk_core);
      end
      driven = "";
      seen = "";
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen = {seen, scan_out[chain] === 1'b1 ? "1" : scan_out[chain] === 1'b0 ? "0" : "x"};
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
        driven = {driven, scan_in[chain] ? "1" : "0"};
      end
      $fdisplay(stream, "%0d %s %s", cycle, seen, driven);
    end

    $fdisplay(stream, "end");
    $fclose(stream);
    $display("SHIFT DONE %0d cycles at %0.3f ns", flush_cycles + check_cycles, period_ns);
    $finish;
  end

endmodule
