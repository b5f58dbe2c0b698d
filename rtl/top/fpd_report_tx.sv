// Report transmit: twelve 64-bit beats on the report stream.
module fpd_report_tx (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,       // asserts a cycle ahead of rst, releases with it
  input  logic        start,

  // REPORT FIELDS, STABLE UNTIL DONE
  input  logic [3:0]  symbol,
  input  logic        found,
  input  logic        edge_flag,
  input  logic        unresolved,
  input  logic        error,
  input  logic [19:0] position,
  input  logic [5:0]  up,
  input  logic [8:0]  frac,
  input  logic [31:0] power,
  input  logic [31:0] noise,
  input  logic [35:0] threshold,
  input  logic [9:0]  t0,
  input  logic [25:0] port_re [8],
  input  logic [25:0] port_im [8],

  // REPORT STREAM
  output logic        rpt_tvalid,
  input  logic        rpt_tready,
  output logic [63:0] rpt_tdata,
  output logic        rpt_tlast,

  // STATUS
  output logic        done,
  output logic [31:0] report_count
);

  import fpd_pkg::*;

  logic [3:0]  beat;
  logic [3:0]  next_beat;
  logic [63:0] next_data;
  logic [7:0]  sequence_number;
  logic        accepted;
  logic        final_beat;
  logic        report_accepted;
  logic [2:0]  next_port;

  assign accepted = rpt_tvalid & rpt_tready;
  assign final_beat = beat == 4'(REPORT_BEATS - 1);
  assign next_beat = start ? 4'd0 : beat + 4'd1;
  assign next_port = 3'(next_beat - 4'd4);

  // BEAT CONTENT
  always_comb begin
    case (next_beat)
      4'd0: next_data = {36'd0, 4'(LANES), error, unresolved, edge_flag, found, symbol, sequence_number, 8'hFD};
      4'd1: next_data = {29'd0, frac, up, position};
      4'd2: next_data = {noise, power};
      4'd3: next_data = {18'd0, t0, threshold};
      default: next_data = {{6{port_im[next_port][25]}}, port_im[next_port],
                            {6{port_re[next_port][25]}}, port_re[next_port]};
    endcase
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (port_rst) begin
      rpt_tvalid <= 1'b0;
      rpt_tlast <= 1'b0;
      beat <= '0;
    end else if (start || (accepted && !final_beat)) begin
      rpt_tvalid <= 1'b1;
      rpt_tlast <= next_beat == 4'(REPORT_BEATS - 1);
      beat <= next_beat;
    end else if (accepted) begin
      rpt_tvalid <= 1'b0;
      rpt_tlast <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start || accepted) begin
      rpt_tdata <= next_data;
    end
  end

  // COUNTERS
  // The counters follow the handshake one cycle later, so the ready input drives only the output register.
  always_ff @(posedge clk) begin
    if (rst) begin
      report_accepted <= 1'b0;
      done <= 1'b0;
      sequence_number <= '0;
      report_count <= '0;
    end else begin
      report_accepted <= accepted && final_beat;
      done <= report_accepted;
      if (report_accepted) begin
        sequence_number <= sequence_number + 8'd1;
        report_count <= report_count + 32'd1;
      end
    end
  end

endmodule
