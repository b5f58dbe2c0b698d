`timescale 1ns/1ps

module cell_models_tb;
  localparam int FLOPS = 4;

  int errors = 0;

  // CELLS
  // One scan flop of each threshold flavour and drive, a clock gate and two logic cells.
  logic clk = 1'b0;
  logic d = 1'b0;
  logic se = 1'b0;
  logic si = 1'b0;
  logic enable = 1'b0;
  logic a = 1'b0;
  logic b = 1'b0;
  wire [FLOPS-1:0] qn;
  wire [1:0] gated_clk;
  wire and_out;
  wire inv_out;

  SDFHx1_ASAP7_75t_R u_flop_r (.QN(qn[0]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_L u_flop_l (.QN(qn[1]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_SL u_flop_sl (.QN(qn[2]), .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_L u_flop_x2 (.QN(qn[3]), .D(d), .SE(se), .SI(si), .CLK(clk));
  ICGx1_ASAP7_75t_R u_gate_r (.GCLK(gated_clk[0]), .ENA(enable), .SE(se), .CLK(clk));
  ICGx8DC_ASAP7_75t_SL u_gate_sl (.GCLK(gated_clk[1]), .ENA(enable), .SE(se), .CLK(clk));
  AND2x2_ASAP7_75t_L u_and (.Y(and_out), .A(a), .B(b));
  INVx1_ASAP7_75t_SL u_inv (.Y(inv_out), .A(a));

  task automatic expect_bits(string what, logic [FLOPS-1:0] value, logic [FLOPS-1:0] wanted);
    if (value !== wanted) begin
      errors++;
      $display("CELL ERROR %s: %b, %b expected", what, value, wanted);
    end
  endtask

  task automatic pulse();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    #1;
  endtask

  // CHECKS
  // Flops start unknown, store the complement of the selected input, and keep an unknown D or clock unknown.
  initial begin
    #0.5;
    expect_bits("flops before any edge", qn, 'x);
    d = 1'b1;
    pulse();
    expect_bits("D = 1", qn, '0);
    d = 1'bx;
    pulse();
    expect_bits("D = x", qn, 'x);
    d = 1'b0;
    pulse();
    expect_bits("D = 0", qn, '1);
    se = 1'b1;
    si = 1'b1;
    pulse();
    expect_bits("SE = 1, SI = 1", qn, '0);
    se = 1'bx;
    si = 1'b0;
    pulse();
    expect_bits("SE = x, D = SI = 0", qn, '1);
    d = 1'b1;
    pulse();
    expect_bits("SE = x, D = 1, SI = 0", qn, 'x);
    se = 1'b0;
    pulse();
    expect_bits("D = 1 again", qn, '0);
    d = 1'b0;
    #1 clk = 1'bx;
    #1 clk = 1'b0;
    expect_bits("clock x with D differing", qn, 'x);

    // The gate passes the clock only when enabled, and an unknown enable gives an unknown clock.
    enable = 1'bx;
    #1 clk = 1'b1;
    #0.5 expect_bits("gate enable x", {2'b00, gated_clk}, {2'b00, 2'bxx});
    #0.5 clk = 1'b0;
    enable = 1'b0;
    #1 clk = 1'b1;
    #0.5 expect_bits("gate enable 0", {2'b00, gated_clk}, '0);
    #0.5 clk = 1'b0;
    enable = 1'b1;
    #1 clk = 1'b1;
    #0.5 expect_bits("gate enable 1", {2'b00, gated_clk}, 4'b0011);
    #0.5 clk = 1'b0;

    // Logic cells keep a controlling value and pass an unknown one.
    a = 1'bx;
    b = 1'b0;
    #1 expect_bits("AND with x and 0, INV of x", {2'b00, and_out, inv_out}, 4'b000x);
    b = 1'b1;
    #1 expect_bits("AND with x and 1", {3'b000, and_out}, 4'b000x);

    if (errors == 0) begin
      $display("CELL MODELS PASS");
    end else begin
      $display("CELL MODELS FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
