`timescale 1ns/1ps

module part_reset_tb;
  localparam int CONTROLS = 3;
  localparam int MAX_ERRORS = 20;

  // RUN SETTINGS
  int reset_cycles = 55;                                      // least reset the partition sees from the top
  int idle_cycles = 400;
  real period_ns = 0.709;
  int errors = 0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // CLOCK
  logic clk_core = 1'b0;
  int cycle = 0;

  initial begin : clock
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      cycle = cycle + 1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // DUT
  // The top drives rst_core_n from a register and sends abort while the core is in reset.
  logic rst_core_n = 1'b0;
  logic [1:0] occ_cmd = 2'd3;
  wire [7:0] scan_out;
  wire ret_valid;
  wire [95:0] ret_data;
  wire sts_busy;
  wire sts_error;

  fpd_part dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .tone_valid(1'b0),
    .tone_data(64'd0),
    .tone_tag(16'd0),
    .occ_cmd(occ_cmd),
    .occ_param(16'd0),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .sts_busy(sts_busy),
    .sts_error(sts_error)
  );

  // CONTROL OUTPUTS
  // Every one must be known from the end of the reset on, and 0 while the partition is idle.
  wire [CONTROLS-1:0] control = {sts_error, sts_busy, ret_valid};
  string control_name [CONTROLS] = '{"ret_valid", "sts_busy", "sts_error"};
  int first_known [CONTROLS];

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("RESET ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  task automatic check_controls(string phase);
    for (int index = 0; index < CONTROLS; index++) begin
      if (control[index] !== 1'b0) begin
        fail($sformatf("%s is %b %s", control_name[index], control[index], phase));
      end
    end
  endtask

  initial begin : watch
    foreach (first_known[index]) begin
      first_known[index] = -1;
    end
    forever begin
      @(negedge clk_core);
      for (int index = 0; index < CONTROLS; index++) begin
        if (first_known[index] < 0 && !$isunknown(control[index])) begin
          first_known[index] = cycle;
        end
      end
    end
  end

  // SEQUENCE
  initial begin : run
    // Registers start unknown, or this run would prove nothing.
    #(period_ns / 4.0);
    if (!$isunknown(control)) begin
      fail($sformatf("control outputs %b are known before the first clock edge", control));
    end

    repeat (reset_cycles) @(negedge clk_core);
    check_controls("at the end of the reset");
    rst_core_n = 1'b1;
    occ_cmd = 2'd0;

    repeat (idle_cycles) begin
      @(negedge clk_core);
      check_controls("after the reset with inputs idle");
    end

    for (int index = 0; index < CONTROLS; index++) begin
      if (first_known[index] < 0) begin
        $display("RESET KNOWN %s never", control_name[index]);
      end else begin
        $display("RESET KNOWN %s from cycle %0d, reset released after cycle %0d", control_name[index],
                 first_known[index], reset_cycles);
      end
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
