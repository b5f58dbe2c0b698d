// Occasion bus station, carrying the partition reset in the same stage.
module fpd_occ_station (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  in_cmd,
  input  logic [15:0] in_param,
  input  logic        in_part_rst_n,
  output logic [1:0]  out_cmd,
  output logic [15:0] out_param,
  output logic        out_part_rst_n
);

  import fpd_pkg::*;

  // COMMAND
  always_ff @(posedge clk) begin
    if (rst) begin
      out_cmd <= OCC_ABORT;
    end else begin
      out_cmd <= in_cmd;
    end
  end

  // PARAMETER AND PARTITION RESET
  // The reset line is a plain register, so that it stays in step with the command.
  always_ff @(posedge clk) begin
    out_param <= in_param;
    out_part_rst_n <= in_part_rst_n;
  end

endmodule
