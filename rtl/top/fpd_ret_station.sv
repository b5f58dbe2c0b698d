// Return bus station of one partition, with its status flags.
module fpd_ret_station (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [95:0] in_data,
  input  logic        in_busy,
  input  logic        in_error,
  output logic        out_valid,
  output logic [95:0] out_data,
  output logic        out_busy,
  output logic        out_error
);

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_busy <= 1'b0;
      out_error <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_busy <= in_busy;
      out_error <= in_error;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
