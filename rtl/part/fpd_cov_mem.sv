// Covariance memory of four banks shared by the covariance writer and the whitening unit.
module fpd_cov_mem (
  input  logic             clk,
  input  logic             whiten_select,
  input  logic [3:0]       write_bank,
  input  logic [7:0]       write_addr,
  input  logic [63:0]      write_data,
  input  logic [3:0]       whiten_ce,
  input  logic [3:0]       whiten_we,
  input  logic [3:0][7:0]  whiten_addr,
  input  logic [3:0][63:0] whiten_wdata,
  output logic [3:0][63:0] rdata
);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;

    // SELECTION
    assign ce = whiten_select ? whiten_ce[b] : write_bank[b];
    assign we = whiten_select ? whiten_we[b] : write_bank[b];
    assign addr = whiten_select ? whiten_addr[b] : write_addr;
    assign wdata = whiten_select ? whiten_wdata[b] : write_data;

    // MACRO
    fpd_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata[b])
    );
  end

endmodule
