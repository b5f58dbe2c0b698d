// Receiving side of a register image crossing: request synchronizer and capture.
module fpd_image_receive #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             req_async,
  input  logic [WIDTH-1:0] hold_async,
  output logic             ack,
  output logic [WIDTH-1:0] image,
  output logic             image_new
);

  logic req_sync;
  logic req_late;
  logic req_seen;
  logic take;

  // REQUEST
  fpd_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req_async),
    .q   (req_sync)
  );

  // The acknowledge follows the request in reset too, so a transfer in flight always ends
  // and the sender never waits on a receiver in reset. The extra stage lets a reset of the
  // sending domain, synchronized in parallel, be seen before the image that it launched.
  always_ff @(posedge clk) begin
    req_late <= req_sync;
    req_seen <= req_late;
  end

  assign take = req_late != req_seen;
  assign ack = req_seen;

  // CAPTURE
  // A side in reset answers the request without taking the image.
  always_ff @(posedge clk) begin
    if (take && !rst) begin
      image <= hold_async;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      image_new <= 1'b0;
    end else begin
      image_new <= take;
    end
  end

endmodule
