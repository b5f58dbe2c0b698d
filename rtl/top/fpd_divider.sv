// Iterative restoring divider, one quotient bit every three cycles.
module fpd_divider #(
  parameter int NUM_WIDTH = 40,
  parameter int DEN_WIDTH = 34
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 start,
  input  logic [NUM_WIDTH-1:0] numerator,
  input  logic [DEN_WIDTH-1:0] denominator,
  output logic                 done,
  output logic [NUM_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(NUM_WIDTH + 1);
  localparam int LOW_WIDTH = (DEN_WIDTH + 1) / 2;
  localparam int HIGH_WIDTH = DEN_WIDTH + 1 - LOW_WIDTH;

  logic                   busy;
  logic [2:0]             phase;       // one-hot: low half, high half, select
  logic [COUNT_WIDTH-1:0] remaining;
  logic [DEN_WIDTH-1:0]   divisor;
  logic [DEN_WIDTH-1:0]   remainder;
  logic [DEN_WIDTH:0]     trial;
  logic [DEN_WIDTH:0]     extended_divisor;
  logic [LOW_WIDTH:0]     low_difference;     // top bit is the borrow
  logic [HIGH_WIDTH-1:0]  high_difference;
  logic [DEN_WIDTH:0]     difference;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      phase <= '0;
      done <= 1'b0;
      remaining <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        phase <= 3'b001;
        remaining <= COUNT_WIDTH'(NUM_WIDTH);
      end else if (busy) begin
        phase <= {phase[1:0], phase[2]};
        if (phase[2]) begin
          remaining <= remaining - 1'b1;
          if (remaining == COUNT_WIDTH'(1)) begin
            busy <= 1'b0;
            phase <= '0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // SHIFT AND SUBTRACT
  // The quotient register also holds the numerator bits still to be shifted in. The trial difference is
  // formed in two halves, the low half and its borrow in the first cycle of a bit and the high half in the
  // second, and its sign selects the new remainder in the third.
  assign trial = {remainder, quotient[NUM_WIDTH-1]};
  assign extended_divisor = {1'b0, divisor};
  assign difference = {high_difference, low_difference[LOW_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      low_difference <= {1'b0, trial[LOW_WIDTH-1:0]} - {1'b0, extended_divisor[LOW_WIDTH-1:0]};
    end
    if (phase[1]) begin
      high_difference <= trial[DEN_WIDTH:LOW_WIDTH] - extended_divisor[DEN_WIDTH:LOW_WIDTH]
                       - HIGH_WIDTH'(low_difference[LOW_WIDTH]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      divisor <= denominator;
      quotient <= numerator;
    end else if (phase[2]) begin
      if (!difference[DEN_WIDTH]) begin
        remainder <= difference[DEN_WIDTH-1:0];
        quotient <= {quotient[NUM_WIDTH-2:0], 1'b1};
      end else begin
        remainder <= trial[DEN_WIDTH-1:0];
        quotient <= {quotient[NUM_WIDTH-2:0], 1'b0};
      end
    end
  end

endmodule
