// Iterative restoring divider, one quotient bit every two cycles.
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

  logic                   busy;
  logic                   select;      // second cycle of a quotient bit
  logic [COUNT_WIDTH-1:0] remaining;
  logic [DEN_WIDTH-1:0]   divisor;
  logic [DEN_WIDTH-1:0]   remainder;
  logic [DEN_WIDTH:0]     trial;
  logic [DEN_WIDTH:0]     difference;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      select <= 1'b0;
      done <= 1'b0;
      remaining <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        select <= 1'b0;
        remaining <= COUNT_WIDTH'(NUM_WIDTH);
      end else if (busy) begin
        select <= !select;
        if (select) begin
          remaining <= remaining - 1'b1;
          if (remaining == COUNT_WIDTH'(1)) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      end
    end
  end

  // SHIFT AND SUBTRACT
  // The quotient register also holds the numerator bits still to be shifted in. The trial difference is
  // registered in the first cycle of a bit and selects the new remainder in the second.
  assign trial = {remainder, quotient[NUM_WIDTH-1]};

  always_ff @(posedge clk) begin
    if (busy) begin
      difference <= trial - {1'b0, divisor};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      divisor <= denominator;
      quotient <= numerator;
    end else if (busy && select) begin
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
