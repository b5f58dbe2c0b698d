// Sending side of a register image crossing: holding register and request toggle.
module fpd_image_send #(
  parameter int WIDTH = 8,
  parameter int SETTLE = 4              // cycles after a reset before the next launch
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             mark,        // send again, also when it meets a launch
  input  logic             change,      // image differs from the last one sent
  input  logic             block,       // the receiving domain is in reset
  input  logic [WIDTH-1:0] image,
  input  logic             ack_async,
  output logic             req,
  output logic [WIDTH-1:0] hold,
  output logic             in_flight    // an image is waiting or on its way
);

  localparam int SETTLE_WIDTH = $clog2(SETTLE + 1);

  logic                    ack;
  logic                    busy;
  logic                    pending;
  logic                    launch;
  logic [SETTLE_WIDTH-1:0] settle;

  // ACKNOWLEDGE
  fpd_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (clk),
    .d   (ack_async),
    .q   (ack)
  );

  assign busy = req != ack;
  assign launch = ~rst & ~block & (settle == '0) & ~busy & (pending | change);
  assign in_flight = pending | busy;

  // SETTLE AFTER A RESET
  // The sender waits after the end of either reset, so the receiving side has seen it end first.
  always_ff @(posedge clk) begin
    if (rst || block) begin
      settle <= SETTLE_WIDTH'(SETTLE);
    end else if (settle != '0) begin
      settle <= settle - 1'b1;
    end
  end

  // REQUEST
  // A reset leaves the holding register alone, so a transfer in flight still reads a stable image.
  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      pending <= 1'b1;
    end else begin
      if (launch) begin
        req <= ~req;
      end
      pending <= mark | (pending & ~launch);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      hold <= image;
    end
  end

endmodule
