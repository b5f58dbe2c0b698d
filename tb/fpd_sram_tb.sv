// Unit bench of the SRAM wrappers with the project's write-replace macro models.
module fpd_sram_tb;

  logic         clk = 1'b0;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata_wide;
  logic [63:0]  rdata_narrow;
  int           errors = 0;

  always #1 clk = ~clk;

  fpd_sram_256x128 u_wide (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata_wide)
  );

  fpd_sram_256x64 u_narrow (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata[63:0]),
    .rdata (rdata_narrow)
  );

  function automatic logic [127:0] pattern(input int address, input int pass);
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      word[32 * part +: 32] = 32'h9e37_79b9 * (address + 1) ^ (32'h5bd1_e995 * (pass + part + 1));
    end
    return word;
  endfunction

  task automatic access(input logic write, input int address, input logic [127:0] data);
    @(negedge clk);
    ce = 1'b1;
    we = write;
    addr = address[7:0];
    wdata = data;
    @(negedge clk);
    ce = 1'b0;
    we = 1'b0;
  endtask

  task automatic expect_word(input int address, input logic [127:0] data, input string what);
    access(1'b0, address, '0);
    if (rdata_wide !== data || rdata_narrow !== data[63:0]) begin
      errors++;
      $display("BENCH FAIL %s at %0d: wide %h narrow %h, expected %h", what, address, rdata_wide, rdata_narrow, data);
    end
  endtask

  initial begin
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;

    // FIRST WRITE
    for (int address = 0; address < 256; address++) begin
      access(1'b1, address, pattern(address, 0));
    end
    for (int address = 0; address < 256; address++) begin
      expect_word(address, pattern(address, 0), "first write");
    end

    // OVERWRITE
    // Each new word clears bits that the old one had set, which an OR-ing model would keep.
    for (int address = 0; address < 256; address++) begin
      access(1'b1, address, ~pattern(address, 0) & pattern(address, 1));
    end
    for (int address = 0; address < 256; address++) begin
      expect_word(address, ~pattern(address, 0) & pattern(address, 1), "overwrite");
    end

    // IDLE OUTPUT
    access(1'b0, 17, '0);
    repeat (3) @(negedge clk);
    if (rdata_wide !== (~pattern(17, 0) & pattern(17, 1))) begin
      errors++;
      $display("BENCH FAIL output did not hold while idle: %h", rdata_wide);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
