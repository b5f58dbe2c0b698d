// Per-port power of one profile half: P(u) = usat32((sum of |c(p,u)|^2) >> pwr_shift).
module fpd_power (
  input  logic        clk,
  input  logic        gclk,           // back-end datapath clock
  input  logic        rst,
  input  logic        start,
  input  logic [5:0]  pwr_shift,

  // PROFILE READ
  output logic        rd_valid,
  output logic [7:0]  rd_addr,
  input  logic [25:0] word_re [2],    // registered words of ports p and p + 4
  input  logic [25:0] word_im [2],

  // POWER STREAM, TAPS IN ORDER
  output logic        p_valid,
  output logic [31:0] p_value
);

  logic [7:0]  count;
  logic        reading;
  logic [2:0]  data_valid;           // read issued, read data registered, half selected
  logic [3:0]  stage_valid;
  logic [2:0]  stage_first;
  logic [3:0]  stage_last;
  logic [2:0]  data_first;
  logic [2:0]  data_last;
  logic [25:0] operand [4];
  logic [15:0] high_high_full [4];
  logic [17:0] mid_mid_full [4];
  logic [17:0] low_low_full [4];
  logic [14:0] high_high [4];
  logic [16:0] high_mid [4];
  logic [16:0] high_low [4];
  logic [16:0] mid_mid [4];
  logic [17:0] mid_low [4];
  logic [16:0] low_low [4];
  logic [50:0] square_full [4];
  logic [49:0] square [4];
  logic [52:0] sum4;
  logic [54:0] total;
  logic [54:0] shifted;

  // READ ORDER
  // Both macros of the half are read together: word (p mod 4) * 64 + u gives ports p and p + 4.
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      count <= '0;
    end else if (start) begin
      reading <= 1'b1;
      count <= '0;
    end else if (reading) begin
      count <= count + 8'd1;
      if (count == 8'd255) begin
        reading <= 1'b0;
      end
    end
  end

  assign rd_valid = reading;
  assign rd_addr = {count[1:0], count[7:2]};

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= '0;
      data_first <= '0;
      data_last <= '0;
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
      p_valid <= 1'b0;
    end else begin
      data_valid <= {data_valid[1:0], reading};
      data_first <= {data_first[1:0], reading && (count[1:0] == 2'd0)};
      data_last <= {data_last[1:0], reading && (count[1:0] == 2'd3)};
      stage_valid <= {stage_valid[2:0], data_valid[2]};
      stage_first <= {stage_first[1:0], data_first[2]};
      stage_last <= {stage_last[2:0], data_last[2]};
      p_valid <= stage_valid[3] && stage_last[3];
    end
  end

  // SQUARES, FIRST STAGE
  // A 26-bit square is split into a signed 8-bit top and two 9-bit pieces, so that each stage
  // holds either six small products or one sum of them. Bit 1 of a square is always 0 and is not stored.
  assign operand[0] = word_re[0];
  assign operand[1] = word_im[0];
  assign operand[2] = word_re[1];
  assign operand[3] = word_im[1];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      high_high_full[i] = 16'($signed(operand[i][25:18]) * $signed(operand[i][25:18]));
      mid_mid_full[i] = operand[i][17:9] * operand[i][17:9];
      low_low_full[i] = operand[i][8:0] * operand[i][8:0];
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      high_high[i] <= {high_high_full[i][15:2], high_high_full[i][0]};
      high_mid[i] <= 17'($signed(operand[i][25:18]) * $signed({1'b0, operand[i][17:9]}));
      high_low[i] <= 17'($signed(operand[i][25:18]) * $signed({1'b0, operand[i][8:0]}));
      mid_mid[i] <= {mid_mid_full[i][17:2], mid_mid_full[i][0]};
      mid_low[i] <= operand[i][17:9] * operand[i][8:0];
      low_low[i] <= {low_low_full[i][17:2], low_low_full[i][0]};
    end
  end

  // SQUARES, SECOND STAGE
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      square_full[i] = 51'({high_high[i][14:1], 1'b0, high_high[i][0], 36'd0})
                 + 51'({{6{high_mid[i][16]}}, high_mid[i], 28'd0})
                 + 51'({{15{high_low[i][16]}}, high_low[i], 19'd0})
                 + 51'({mid_mid[i][16:1], 1'b0, mid_mid[i][0], 18'd0})
                 + 51'({mid_low[i], 10'd0})
                 + 51'({low_low[i][16:1], 1'b0, low_low[i][0]});
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      square[i] <= {square_full[i][50:2], square_full[i][0]};
    end
  end

  // SUM OVER PORTS
  always_ff @(posedge gclk) begin
    sum4 <= 53'({square[0][49:1], 1'b0, square[0][0]}) + 53'({square[1][49:1], 1'b0, square[1][0]})
          + 53'({square[2][49:1], 1'b0, square[2][0]}) + 53'({square[3][49:1], 1'b0, square[3][0]});
  end

  always_ff @(posedge gclk) begin
    if (stage_valid[2]) begin
      total <= (stage_first[2] ? 55'd0 : total) + 55'(sum4);
    end
  end

  // SHIFT AND SATURATE
  assign shifted = total >> pwr_shift;

  always_ff @(posedge gclk) begin
    p_value <= (|shifted[54:32]) ? 32'hFFFF_FFFF : shifted[31:0];
  end

endmodule
