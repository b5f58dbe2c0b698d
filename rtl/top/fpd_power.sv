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
  input  logic [25:0] word_re [2],    // read-data registers of ports p and p + 4
  input  logic [25:0] word_im [2],

  // POWER STREAM, TAPS IN ORDER
  output logic        p_valid,
  output logic [31:0] p_value
);

  logic [7:0]  count;
  logic        reading;
  logic [1:0]  data_valid;           // read issued, read data registered
  logic [3:0]  stage_valid;
  logic [2:0]  stage_first;
  logic [3:0]  stage_last;
  logic [1:0]  data_first;
  logic [1:0]  data_last;
  logic [25:0] operand [4];
  logic [25:0] hh [4];
  logic [26:0] hl [4];
  logic [25:0] ll [4];
  logic [50:0] square [4];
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
      data_valid <= {data_valid[0], reading};
      data_first <= {data_first[0], reading && (count[1:0] == 2'd0)};
      data_last <= {data_last[0], reading && (count[1:0] == 2'd3)};
      stage_valid <= {stage_valid[2:0], data_valid[1]};
      stage_first <= {stage_first[1:0], data_first[1]};
      stage_last <= {stage_last[2:0], data_last[1]};
      p_valid <= stage_valid[3] && stage_last[3];
    end
  end

  // SQUARES, FIRST STAGE
  // A 26-bit square is split at bit 13 into three 13-bit products to keep each stage short.
  assign operand[0] = word_re[0];
  assign operand[1] = word_im[0];
  assign operand[2] = word_re[1];
  assign operand[3] = word_im[1];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      hh[i] <= 26'($signed(operand[i][25:13]) * $signed(operand[i][25:13]));
      hl[i] <= 27'($signed(operand[i][25:13]) * $signed({1'b0, operand[i][12:0]}));
      ll[i] <= operand[i][12:0] * operand[i][12:0];
    end
  end

  // SQUARES, SECOND STAGE
  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      square[i] <= 51'({hh[i], 26'd0} + {{10{hl[i][26]}}, hl[i], 14'd0} + {25'd0, ll[i]});
    end
  end

  // SUM OVER PORTS
  always_ff @(posedge gclk) begin
    sum4 <= 53'(square[0]) + 53'(square[1]) + 53'(square[2]) + 53'(square[3]);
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
