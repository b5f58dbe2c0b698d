// Profile double buffer: four 256 x 64 macros, two per half.
module fpd_profile_mem (
  input  logic        clk,
  input  logic        rst,

  // COMBINER WRITE
  input  logic        wr_valid,
  input  logic [1:0]  wr_macro,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  // BACK-END READ OF BOTH MACROS OF A HALF
  input  logic        rd_valid,
  input  logic        rd_half,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data [4]
);

  // The combiner writes only the half that the back end does not hold.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(wr_valid && rd_valid && (wr_macro[1] == rd_half)));

  // MACROS
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic       write_here;
    logic       read_here;
    logic [7:0] addr;

    assign write_here = wr_valid && (wr_macro == 2'(m));
    assign read_here = rd_valid && (rd_half == m[1]);
    assign addr = write_here ? wr_addr : rd_addr;

    fpd_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (write_here | read_here),
      .we    (write_here),
      .addr  (addr),
      .wdata (wr_data),
      .rdata (rd_data[m])
    );
  end

endmodule
