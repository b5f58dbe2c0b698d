// Coherent combiner that adds the four return streams into one profile half.
module fpd_combiner (
  input  logic        clk,
  input  logic        rst,

  // RETURN STATIONS
  input  logic [3:0]  ret_valid,
  input  logic [95:0] ret_data [4],
  input  logic [3:0]  part_error,

  // PROFILE WRITE
  input  logic        write_half,
  output logic        wr_valid,
  output logic [1:0]  wr_macro,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,

  // OCCASION CONTROL
  output logic        combine_done,
  output logic        combine_error
);

  import fpd_pkg::*;

  localparam int PAIRS = LANES / 2;
  localparam int DEPTH = 4;
  localparam logic ONE_BLOCK = LANES >= TAPS;   // the first tap block is also the last

  typedef struct packed {
    logic        last;
    logic [2:0]  port;
    logic [4:0]  pair_index;           // tap A / 2
    logic [25:0] a_re;
    logic [25:0] a_im;
    logic [25:0] b_re;
    logic [25:0] b_im;
  } beat_t;

  typedef struct packed {
    logic             last;
    logic [2:0]       port;
    logic [4:0]       pair_index;
    logic [3:0][25:0] sum;             // per 24-bit field of the beat, in carry-save form
    logic [3:0][25:0] carry;
  } partial_t;

  logic        in_valid;
  logic [95:0] in_data [4];
  logic [3:0]  in_error;
  logic [2:0]  port;
  logic [5:0]  tap_base;
  logic [2:0]  pair;
  logic [5:0]  tap_a;
  logic        block_last;           // the tap block holds tap 63
  logic        pair_last;
  logic        beat_last;
  logic [25:0] field [4];
  logic [25:0] first_sum [4];
  logic [25:0] first_carry [4];
  logic [25:0] second_sum [4];
  logic [25:0] second_carry [4];
  partial_t    partial;
  logic        partial_valid;
  beat_t       sum;
  logic        sum_valid;
  beat_t       fifo [DEPTH];
  logic [1:0]  fifo_write;
  logic [1:0]  fifo_read;
  logic [2:0]  fifo_count;
  beat_t       head;
  logic        second;
  logic        pop;

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_error <= '0;
    end else begin
      in_valid <= ret_valid[0];
      in_error <= part_error;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ret_data;
  end

  // The partitions run one fixed schedule, so all four streams carry a beat in the same cycle.
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (ret_valid == 4'b0000) || (ret_valid == 4'b1111));

  // RETURN ORDER
  // Beats run over tap blocks (outer), ports and tap pairs. Pairs past tap 63 are not sent. Tap A and the
  // last-block flag are counted in registers of their own, so that the end tests need no adder.
  assign pair_last = (pair == 3'(PAIRS - 1)) || (tap_a >= 6'(TAPS - 2));
  assign beat_last = pair_last && (port == 3'(PORTS - 1)) && block_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      port <= '0;
      tap_base <= '0;
      pair <= '0;
      tap_a <= '0;
      block_last <= ONE_BLOCK;
    end else if (in_valid) begin
      if (!pair_last) begin
        pair <= pair + 3'd1;
        tap_a <= tap_a + 6'd2;
      end else begin
        pair <= '0;
        if (port != 3'(PORTS - 1)) begin
          port <= port + 3'd1;
          tap_a <= tap_base;
        end else begin
          port <= '0;
          if (block_last) begin
            tap_base <= '0;
            tap_a <= '0;
            block_last <= ONE_BLOCK;
          end else begin
            tap_base <= tap_base + 6'(LANES);
            tap_a <= tap_base + 6'(LANES);
            block_last <= ({1'b0, tap_base} + 7'(2 * LANES)) >= 7'(TAPS);
          end
        end
      end
    end
  end

  // SUM OF FOUR PARTITIONS
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      sum_valid <= partial_valid;
    end
  end

  // The four fields of each beat go through two levels of full adders here, and the two rows left are
  // added in the next stage, ahead of the buffer.
  function automatic logic [25:0] carry_of(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      for (int q = 0; q < 4; q++) begin
        field[q] = 26'(signed'(in_data[q][24 * f +: 24]));
      end
      first_sum[f] = field[0] ^ field[1] ^ field[2];
      first_carry[f] = carry_of(field[0], field[1], field[2]);
      second_sum[f] = first_sum[f] ^ first_carry[f] ^ field[3];
      second_carry[f] = carry_of(first_sum[f], first_carry[f], field[3]);
    end
  end

  always_ff @(posedge clk) begin
    partial.last <= beat_last;
    partial.port <= port;
    partial.pair_index <= tap_a[5:1];
    for (int f = 0; f < 4; f++) begin
      partial.sum[f] <= second_sum[f];
      partial.carry[f] <= second_carry[f];
    end
  end

  always_ff @(posedge clk) begin
    sum.last <= partial.last;
    sum.port <= partial.port;
    sum.pair_index <= partial.pair_index;
    sum.a_re <= partial.sum[0] + partial.carry[0];
    sum.a_im <= partial.sum[1] + partial.carry[1];
    sum.b_re <= partial.sum[2] + partial.carry[2];
    sum.b_im <= partial.sum[3] + partial.carry[3];
  end

  // BEAT BUFFER
  // A beat holds two taps and the macro takes one word a cycle, so bursts of beats wait here.
  assign head = fifo[fifo_read];
  assign pop = (fifo_count != 3'd0) && second;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(sum_valid && !pop && (fifo_count == 3'(DEPTH))));

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      fifo[fifo_write] <= sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
      second <= 1'b0;
    end else begin
      if (sum_valid) begin
        fifo_write <= fifo_write + 2'd1;
      end
      if (fifo_count != 3'd0) begin
        second <= ~second;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'b00, sum_valid} - {2'b00, pop};
    end
  end

  // PROFILE WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      combine_done <= 1'b0;
    end else begin
      wr_valid <= fifo_count != 3'd0;
      combine_done <= pop && head.last;
    end
  end

  always_ff @(posedge clk) begin
    wr_macro <= {write_half, head.port[2]};
    wr_addr <= {head.port[1:0], head.pair_index, second};
    if (second) begin
      wr_data <= {{6{head.b_im[25]}}, head.b_im, {6{head.b_re[25]}}, head.b_re};
    end else begin
      wr_data <= {{6{head.a_im[25]}}, head.a_im, {6{head.a_re[25]}}, head.a_re};
    end
  end

  // ERROR FLAG
  always_ff @(posedge clk) begin
    if (rst) begin
      combine_error <= 1'b0;
    end else begin
      combine_error <= |in_error;
    end
  end

endmodule
