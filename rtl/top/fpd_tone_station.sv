// Tone bus station shared by the two partitions of one channel.
module fpd_tone_station (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  in_valid,
  input  logic [63:0] in_data,
  input  logic [15:0] in_tag,
  output logic [1:0]  out_valid,
  output logic [63:0] out_data,
  output logic [15:0] out_tag
);

  // VALID PER PARTITION
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // DATA AND TAG
  always_ff @(posedge clk) begin
    out_data <= in_data;
    out_tag <= in_tag;
  end

endmodule
