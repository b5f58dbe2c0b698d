// Seed table of the reciprocal square root, computed from its formula at elaboration.
module fpd_rsqrt_seed (
  input  logic [5:0]  index,
  output logic [15:0] seed
);

  // SEED[i] = round(8192 / sqrt((i + 0.5) / 64)), half up, for i = 16..63.
  // It is the largest n with (2n - 1)^2 * (2i + 1) <= 2^35.
  function automatic logic [15:0] seed_value(input int i);
    longint low;
    longint high;
    longint mid;
    longint odd;
    if (i < 16) begin
      return 16'd0;
    end
    low = 1;
    high = 32767;
    while (low < high) begin
      mid = (low + high + 1) / 2;
      odd = 2 * mid - 1;
      if (odd * odd * longint'(2 * i + 1) <= (longint'(1) << 35)) begin
        low = mid;
      end else begin
        high = mid - 1;
      end
    end
    return 16'(low);
  endfunction

  // TABLE
  logic [15:0] table_value [64];

  for (genvar i = 0; i < 64; i++) begin : g_entry
    localparam logic [15:0] VALUE = seed_value(i);
    assign table_value[i] = VALUE;
  end

  assign seed = table_value[index];

endmodule
