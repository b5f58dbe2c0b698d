// Fronthaul receive stage with the beat, port, symbol and last checks.
module fpd_fh_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,       // asserts a cycle ahead of rst, releases with it

  // FRONTHAUL
  input  logic        fh_tvalid,
  output logic        fh_tready,
  input  logic [63:0] fh_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  fh_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        fh_tlast,

  // OCCASION CONTROL
  input  logic        allow,          // a new occasion may begin
  output logic        open_request,   // first beat of an occasion in the input register
  output logic [3:0]  open_symbol,
  output logic        malformed,      // first malformed beat of an occasion

  // CHECKED BEATS
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [2:0]  beat_port,
  output logic [10:0] beat_index,     // beat within the port
  output logic        beat_final      // beat 12,287 of the occasion
);

  import fpd_pkg::*;

  logic        ready;
  logic        accept;
  logic        in_progress;
  logic        in_valid;
  logic [63:0] in_data;
  logic [6:0]  in_user;                // reserved bit 7 is not kept
  logic        in_last;
  logic [2:0]  port_count;
  logic [10:0] port_beat;
  logic [3:0]  symbol;
  logic        discarding;
  logic        first;
  logic        final_beat;
  logic        bad;

  // READY
  // Ready drops on the edge that takes a beat with tlast, so the next occasion waits for allow.
  assign accept = fh_tvalid & ready;
  assign fh_tready = ready;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~(accept & fh_tlast) & (accept | in_progress | allow);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_progress <= 1'b0;
    end else if (accept) begin
      in_progress <= ~fh_tlast;
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= fh_tdata;
    in_user <= fh_tuser[6:0];
    in_last <= fh_tlast;
  end

  // CHECKS
  assign first = (port_count == 3'd0) && (port_beat == 11'd0);
  assign final_beat = (port_count == 3'(PORTS - 1)) && (port_beat == 11'(BEATS_PER_PORT - 1));
  assign bad = (in_user[2:0] != port_count)
             || (!first && (in_user[6:3] != symbol))
             || (in_last != final_beat);

  assign open_request = in_valid & first & ~discarding;
  assign open_symbol = in_user[6:3];

  // BEAT COUNT AND DISCARD
  always_ff @(posedge clk) begin
    if (rst) begin
      port_count <= '0;
      port_beat <= '0;
      discarding <= 1'b0;
      malformed <= 1'b0;
      beat_valid <= 1'b0;
      symbol <= '0;
    end else begin
      malformed <= 1'b0;
      beat_valid <= 1'b0;
      if (in_valid) begin
        if (discarding) begin
          discarding <= ~in_last;
        end else if (bad) begin
          malformed <= 1'b1;
          discarding <= ~in_last;
          port_count <= '0;
          port_beat <= '0;
        end else begin
          beat_valid <= 1'b1;
          if (first) begin
            symbol <= in_user[6:3];
          end
          if (final_beat) begin
            port_count <= '0;
            port_beat <= '0;
          end else if (port_beat == 11'(BEATS_PER_PORT - 1)) begin
            port_count <= port_count + 3'd1;
            port_beat <= '0;
          end else begin
            port_beat <= port_beat + 11'd1;
          end
        end
      end
    end
  end

  // CHECKED BEAT
  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_port <= port_count;
    beat_index <= port_beat;
    beat_final <= final_beat;
  end

endmodule
