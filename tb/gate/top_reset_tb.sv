`timescale 1ns/1ps

module top_reset_tb;
  localparam int MAX_ERRORS = 20;
  localparam int PARTITIONS = 4;
  localparam int READY_FABRIC_CYCLES = 16;                    // fh_tready rises within 16 fabric cycles of reset end

  // RUN SETTINGS
  int reset_fabric_cycles = 16;                               // least reset length
  int core_settle_cycles = 8;                                 // synchronizer, clear and output register, with margin
  int part_settle_cycles = 12;                                // two station stages and the partition's own register
  int idle_cycles = 2000;
  real core_period_ns = 0.709;
  real fabric_period_ns = 2.5;
  real fabric_phase_ns = 0.37;                                // the clocks are asynchronous
  int errors = 0;

  initial begin
    void'($value$plusargs("reset_fabric_cycles=%d", reset_fabric_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
  end

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  int core_cycle = 0;
  int fabric_cycle = 0;

  initial begin : core_clock
    forever begin
      #(core_period_ns / 2.0);
      clk_core = 1'b1;
      core_cycle = core_cycle + 1;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin : fabric_clock
    #(fabric_phase_ns);
    forever begin
      #(fabric_period_ns / 2.0);
      clk_fabric = 1'b1;
      fabric_cycle = fabric_cycle + 1;
      #(fabric_period_ns / 2.0);
      clk_fabric = 1'b0;
    end
  end

  // DUT
  // Functional mode with every input idle and rpt_tready high.
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  wire [35:0] scan_out;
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
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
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

  // PARTITION OUTPUTS
  // The partition ports are seen through the hierarchy, so the same bench serves the RTL and the netlist.
  wire [PARTITIONS-1:0] part_ret_valid = {dut.u_part3.ret_valid, dut.u_part2.ret_valid, dut.u_part1.ret_valid,
                                          dut.u_part0.ret_valid};
  wire [PARTITIONS-1:0] part_sts_busy = {dut.u_part3.sts_busy, dut.u_part2.sts_busy, dut.u_part1.sts_busy,
                                         dut.u_part0.sts_busy};
  wire [PARTITIONS-1:0] part_sts_error = {dut.u_part3.sts_error, dut.u_part2.sts_error, dut.u_part1.sts_error,
                                          dut.u_part0.sts_error};

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("RESET ERROR %0.3f ns: %s", $realtime, text);
    end
  endfunction

  task automatic expect_value(string name, logic [31:0] value, logic [31:0] wanted, string phase);
    if (value !== wanted) begin
      fail($sformatf("%s is %0h, %0h expected %s", name, value, wanted, phase));
    end
  endtask

  task automatic expect_known(string name, logic [31:0] value, string phase);
    if ($isunknown(value)) begin
      fail($sformatf("%s is %0h %s", name, value, phase));
    end
  endtask

  // FIRST KNOWN
  string watched [] = '{"fh_tready", "rpt_tvalid", "rpt_tlast", "partition controls", "ahb_hreadyout", "ahb_hresp",
                        "ahb_hrdata"};
  real known_at [string];

  task automatic note_known(string name, logic [31:0] value);
    if (!known_at.exists(name) && !$isunknown(value)) begin
      known_at[name] = $realtime;
    end
  endtask

  always @(negedge clk_core) begin
    note_known("fh_tready", fh_tready);
    note_known("rpt_tvalid", rpt_tvalid);
    note_known("rpt_tlast", rpt_tlast);
    note_known("partition controls", {part_ret_valid, part_sts_busy, part_sts_error});
  end

  always @(negedge clk_fabric) begin
    note_known("ahb_hreadyout", ahb_hreadyout);
    note_known("ahb_hresp", ahb_hresp);
    note_known("ahb_hrdata", ahb_hrdata);
  end

  // CHECKS
  // Core outputs are known and quiet from the settle point in reset on, and fh_tready stays 0 until both resets
  // have ended.
  bit core_released = 1'b0;
  bit fabric_released = 1'b0;
  real released_at = 0.0;
  real ready_at = -1.0;

  always @(negedge clk_core) begin
    string phase;
    phase = core_released ? "after the reset" : "in reset";
    if (core_cycle >= core_settle_cycles) begin
      expect_value("rpt_tvalid", rpt_tvalid, 0, phase);
      expect_known("rpt_tlast", rpt_tlast, phase);
      if (!core_released || !fabric_released) begin
        expect_value("fh_tready", fh_tready, 0, phase);
      end else if ($isunknown(fh_tready)) begin
        expect_known("fh_tready", fh_tready, phase);
      end else if (fh_tready === 1'b1 && ready_at < 0.0) begin
        ready_at = $realtime;
      end else if (fh_tready !== 1'b1 && ready_at >= 0.0) begin
        fail($sformatf("fh_tready fell at idle %s", phase));
      end
    end
    if (core_cycle >= part_settle_cycles) begin
      expect_value("partition ret_valid", part_ret_valid, 0, phase);
      expect_value("partition sts_busy", part_sts_busy, 0, phase);
      expect_value("partition sts_error", part_sts_error, 0, phase);
    end
  end

  // From the first fabric edge in reset on, the slave answers OKAY with zero wait states and reads 0.
  always @(negedge clk_fabric) begin
    string phase;
    phase = fabric_released ? "after the reset" : "in reset";
    if (fabric_cycle >= 1) begin
      expect_value("ahb_hreadyout", ahb_hreadyout, 1, phase);
      expect_value("ahb_hresp", ahb_hresp, 0, phase);
      expect_value("ahb_hrdata", ahb_hrdata, 0, phase);
    end
  end

  // SEQUENCE
  // rst_fabric_n rises just after a fabric edge, rst_core_n at a time of its own.
  initial begin : run
    real ready_fabric_cycles;

    // Registers start unknown, or this run would prove nothing.
    #(core_period_ns / 4.0);
    if (!$isunknown({fh_tready, rpt_tvalid, rpt_tlast})) begin
      fail("fh_tready, rpt_tvalid and rpt_tlast are known before the first clock edge");
    end

    fork
      begin
        repeat (reset_fabric_cycles) @(posedge clk_fabric);
        #(fabric_period_ns / 4.0);
        rst_fabric_n = 1'b1;
        fabric_released = 1'b1;
      end
      begin
        #(reset_fabric_cycles * fabric_period_ns + 0.13);
        rst_core_n = 1'b1;
        @(negedge clk_core);
        core_released = 1'b1;
      end
    join
    released_at = $realtime;

    repeat (idle_cycles) @(negedge clk_core);

    foreach (watched[index]) begin
      if (known_at.exists(watched[index])) begin
        $display("RESET KNOWN %s from %0.3f ns", watched[index], known_at[watched[index]]);
      end else begin
        $display("RESET KNOWN %s never", watched[index]);
      end
    end
    if (ready_at < 0.0) begin
      fail("fh_tready never rose after the reset");
    end else begin
      ready_fabric_cycles = (ready_at - released_at) / fabric_period_ns;
      $display("RESET READY fh_tready rose %0.1f fabric cycles after the end of the resets", ready_fabric_cycles);
      if (ready_fabric_cycles > READY_FABRIC_CYCLES) begin
        fail($sformatf("fh_tready rose %0.1f fabric cycles after the reset, %0d allowed", ready_fabric_cycles,
                       READY_FABRIC_CYCLES));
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
