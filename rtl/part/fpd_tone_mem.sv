// Tone memory of six banks with its access arbitration.
module fpd_tone_mem (
  input  logic              clk,
  input  logic              whiten_select,
  input  logic [5:0]        write_bank,
  input  logic [7:0]        write_row,
  input  logic [127:0]      write_word,
  input  logic [5:0]        read_ce,
  input  logic [5:0][7:0]   read_addr,
  input  logic [5:0]        transform_bank,
  input  logic [7:0]        transform_row,
  input  logic [5:0]        whiten_ce,
  input  logic [5:0]        whiten_we,
  input  logic [5:0][7:0]   whiten_addr,
  input  logic [5:0][127:0] whiten_wdata,
  output logic [5:0][127:0] rdata
);

  for (genvar b = 0; b < 6; b++) begin : g_bank
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;

    // ARBITRATION
    // The tone bus has no ready, so an ingress write always takes the bank and a covariance read retries.
    always_comb begin
      if (whiten_select) begin
        ce = whiten_ce[b];
        we = whiten_we[b];
        addr = whiten_addr[b];
        wdata = whiten_wdata[b];
      end else if (write_bank[b]) begin
        ce = 1'b1;
        we = 1'b1;
        addr = write_row;
        wdata = write_word;
      end else if (read_ce[b]) begin
        ce = 1'b1;
        we = 1'b0;
        addr = read_addr[b];
        wdata = write_word;
      end else begin
        ce = transform_bank[b];
        we = 1'b0;
        addr = transform_row;
        wdata = write_word;
      end
    end

    // MACRO
    fpd_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata[b])
    );
  end

endmodule
