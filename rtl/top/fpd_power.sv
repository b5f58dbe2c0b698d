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

  localparam int SQUARE_ROWS = 14;   // partial product rows of one square
  localparam int PART_ROWS = 5;      // rows of one square after the first three adder levels
  localparam int GROUP_ROWS = 7;     // rows of four squares after three more levels
  localparam int STEP_ROWS = 3;      // rows of four squares entering the accumulator

  logic [7:0]  count;
  logic        reading;
  logic [2:0]  data_valid;           // read issued, read data registered, half selected
  logic [2:0]  data_first;
  logic [2:0]  data_last;
  logic [4:0]  stage_valid;
  logic [4:0]  stage_first;
  logic [4:0]  stage_last;
  logic [1:0]  restart;              // copies of stage_first[3], one for each accumulator row
  logic [4:0]  complete;             // sum, low half, total, coarse shift, fine shift of a finished tap
  logic [25:0] operand [4];
  logic [24:0] magnitude [4];
  logic        negative [4];
  logic [54:0] single_row [4][25];
  logic [54:0] square_tree [4][4][SQUARE_ROWS];
  logic [50:0] part_row [4][PART_ROWS];
  logic [54:0] group_tree [4][4 * PART_ROWS];
  logic [52:0] group_row [GROUP_ROWS];
  logic [54:0] step_tree [4][GROUP_ROWS];
  logic [52:0] step_row [STEP_ROWS];
  logic [54:0] total_tree [4][STEP_ROWS + 2];
  logic [54:0] total_sum;            // running sum of the squares in carry-save form
  logic [54:0] total_carry;
  logic [28:0] low_total;            // bit 28 is the carry into the high half
  logic [26:0] high_sum;
  logic [26:0] high_carry;
  logic [54:0] total;
  logic [54:0] coarse;
  logic [31:0] fine;
  logic        overflow;
  logic [54:0] coarse_high;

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
      restart <= '0;
      complete <= '0;
      p_valid <= 1'b0;
    end else begin
      data_valid <= {data_valid[1:0], reading};
      data_first <= {data_first[1:0], reading && (count[1:0] == 2'd0)};
      data_last <= {data_last[1:0], reading && (count[1:0] == 2'd3)};
      stage_valid <= {stage_valid[3:0], data_valid[2]};
      stage_first <= {stage_first[3:0], data_first[2]};
      stage_last <= {stage_last[3:0], data_last[2]};
      restart <= {2{stage_first[2]}};
      complete <= {complete[3:0], stage_valid[3] && stage_last[3]};
      p_valid <= complete[4];
    end
  end

  // CARRY-SAVE ADDERS
  function automatic logic [54:0] sum_of(input logic [54:0] a, input logic [54:0] b, input logic [54:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [54:0] carry_of(input logic [54:0] a, input logic [54:0] b, input logic [54:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // FOLD
  // A negative operand x is squared through its complement y = -x - 1, as x^2 = y^2 + 2y + 1. Every row is
  // then non-negative, so no row of a carry-save sum ever needs more bits than the sum itself.
  assign operand[0] = word_re[0];
  assign operand[1] = word_im[0];
  assign operand[2] = word_re[1];
  assign operand[3] = word_im[1];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      magnitude[i] <= operand[i][24:0] ^ {25{operand[i][25]}};
      negative[i] <= operand[i][25];
    end
  end

  // SQUARES, ROWS AND THREE ADDER LEVELS
  // Row j of y^2 holds y_j at bit 2j and y_j y_k at bit j + k + 1 for every k > j. Rows j and j + 13 never
  // overlap and share one vector, and the last vector holds 2y + 1 of a negative operand.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 25; j++) begin
        single_row[i][j] = {55{magnitude[i][j]}} & ((55'(magnitude[i] >> (j + 1)) << (2 * j + 2)) | (55'd1 << (2 * j)));
      end
      for (int j = 0; j < 12; j++) begin
        square_tree[i][0][j] = single_row[i][j] | single_row[i][j + 13];
      end
      square_tree[i][0][12] = single_row[i][12];
      square_tree[i][0][13] = negative[i] ? {29'd0, magnitude[i], 1'b1} : 55'd0;

      // Each adder level adds groups of three rows into two, and the rows left over pass to the next level.
      for (int level = 1; level < 4; level++) begin
        for (int r = 0; r < SQUARE_ROWS; r++) begin
          square_tree[i][level][r] = '0;
        end
      end
      for (int g = 0; g < 4; g++) begin
        square_tree[i][1][2 * g] = sum_of(square_tree[i][0][3 * g], square_tree[i][0][3 * g + 1], square_tree[i][0][3 * g + 2]);
        square_tree[i][1][2 * g + 1] = carry_of(square_tree[i][0][3 * g], square_tree[i][0][3 * g + 1], square_tree[i][0][3 * g + 2]);
      end
      square_tree[i][1][8] = square_tree[i][0][12];
      square_tree[i][1][9] = square_tree[i][0][13];
      for (int g = 0; g < 3; g++) begin
        square_tree[i][2][2 * g] = sum_of(square_tree[i][1][3 * g], square_tree[i][1][3 * g + 1], square_tree[i][1][3 * g + 2]);
        square_tree[i][2][2 * g + 1] = carry_of(square_tree[i][1][3 * g], square_tree[i][1][3 * g + 1], square_tree[i][1][3 * g + 2]);
      end
      square_tree[i][2][6] = square_tree[i][1][9];
      for (int g = 0; g < 2; g++) begin
        square_tree[i][3][2 * g] = sum_of(square_tree[i][2][3 * g], square_tree[i][2][3 * g + 1], square_tree[i][2][3 * g + 2]);
        square_tree[i][3][2 * g + 1] = carry_of(square_tree[i][2][3 * g], square_tree[i][2][3 * g + 1], square_tree[i][2][3 * g + 2]);
      end
      square_tree[i][3][4] = square_tree[i][2][6];
    end
  end

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < PART_ROWS; r++) begin
        part_row[i][r] <= square_tree[i][3][r][50:0];
      end
    end
  end

  // FOUR SQUARES, THREE ADDER LEVELS
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int r = 0; r < 4 * PART_ROWS; r++) begin
        group_tree[level][r] = '0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int r = 0; r < PART_ROWS; r++) begin
        group_tree[0][PART_ROWS * i + r] = 55'(part_row[i][r]);
      end
    end
    for (int g = 0; g < 6; g++) begin
      group_tree[1][2 * g] = sum_of(group_tree[0][3 * g], group_tree[0][3 * g + 1], group_tree[0][3 * g + 2]);
      group_tree[1][2 * g + 1] = carry_of(group_tree[0][3 * g], group_tree[0][3 * g + 1], group_tree[0][3 * g + 2]);
    end
    group_tree[1][12] = group_tree[0][18];
    group_tree[1][13] = group_tree[0][19];
    for (int g = 0; g < 4; g++) begin
      group_tree[2][2 * g] = sum_of(group_tree[1][3 * g], group_tree[1][3 * g + 1], group_tree[1][3 * g + 2]);
      group_tree[2][2 * g + 1] = carry_of(group_tree[1][3 * g], group_tree[1][3 * g + 1], group_tree[1][3 * g + 2]);
    end
    group_tree[2][8] = group_tree[1][12];
    group_tree[2][9] = group_tree[1][13];
    for (int g = 0; g < 3; g++) begin
      group_tree[3][2 * g] = sum_of(group_tree[2][3 * g], group_tree[2][3 * g + 1], group_tree[2][3 * g + 2]);
      group_tree[3][2 * g + 1] = carry_of(group_tree[2][3 * g], group_tree[2][3 * g + 1], group_tree[2][3 * g + 2]);
    end
    group_tree[3][6] = group_tree[2][9];
  end

  always_ff @(posedge gclk) begin
    for (int r = 0; r < GROUP_ROWS; r++) begin
      group_row[r] <= group_tree[3][r][52:0];
    end
  end

  // FOUR SQUARES, LAST LEVELS BEFORE THE ACCUMULATOR
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int r = 0; r < GROUP_ROWS; r++) begin
        step_tree[level][r] = '0;
      end
    end
    for (int r = 0; r < GROUP_ROWS; r++) begin
      step_tree[0][r] = 55'(group_row[r]);
    end
    for (int g = 0; g < 2; g++) begin
      step_tree[1][2 * g] = sum_of(step_tree[0][3 * g], step_tree[0][3 * g + 1], step_tree[0][3 * g + 2]);
      step_tree[1][2 * g + 1] = carry_of(step_tree[0][3 * g], step_tree[0][3 * g + 1], step_tree[0][3 * g + 2]);
    end
    step_tree[1][4] = step_tree[0][6];
    step_tree[2][0] = sum_of(step_tree[1][0], step_tree[1][1], step_tree[1][2]);
    step_tree[2][1] = carry_of(step_tree[1][0], step_tree[1][1], step_tree[1][2]);
    step_tree[2][2] = step_tree[1][3];
    step_tree[2][3] = step_tree[1][4];
    step_tree[3][0] = sum_of(step_tree[2][0], step_tree[2][1], step_tree[2][2]);
    step_tree[3][1] = carry_of(step_tree[2][0], step_tree[2][1], step_tree[2][2]);
    step_tree[3][2] = step_tree[2][3];
  end

  always_ff @(posedge gclk) begin
    for (int r = 0; r < STEP_ROWS; r++) begin
      step_row[r] <= step_tree[3][r][52:0];
    end
  end

  // SUM OVER PORTS
  // The running sum stays in carry-save form. The first step of a tap starts it from zero, and between
  // taps it takes whatever the pipeline holds, since only a finished sum is used. The first-step flag is
  // kept in two copies to halve its load.
  always_comb begin
    for (int level = 0; level < 4; level++) begin
      for (int r = 0; r < STEP_ROWS + 2; r++) begin
        total_tree[level][r] = '0;
      end
    end
    total_tree[0][0] = restart[0] ? 55'd0 : total_sum;
    total_tree[0][1] = restart[1] ? 55'd0 : total_carry;
    for (int r = 0; r < STEP_ROWS; r++) begin
      total_tree[0][r + 2] = 55'(step_row[r]);
    end
    total_tree[1][0] = sum_of(total_tree[0][2], total_tree[0][3], total_tree[0][4]);
    total_tree[1][1] = carry_of(total_tree[0][2], total_tree[0][3], total_tree[0][4]);
    total_tree[1][2] = total_tree[0][0];
    total_tree[1][3] = total_tree[0][1];
    total_tree[2][0] = sum_of(total_tree[1][0], total_tree[1][1], total_tree[1][2]);
    total_tree[2][1] = carry_of(total_tree[1][0], total_tree[1][1], total_tree[1][2]);
    total_tree[2][2] = total_tree[1][3];
    total_tree[3][0] = sum_of(total_tree[2][0], total_tree[2][1], total_tree[2][2]);
    total_tree[3][1] = carry_of(total_tree[2][0], total_tree[2][1], total_tree[2][2]);
  end

  always_ff @(posedge gclk) begin
    total_sum <= total_tree[3][0];
    total_carry <= total_tree[3][1];
  end

  // CARRY-SAVE TO BINARY
  // The low 28 bits are added one cycle ahead of the high 27 bits.
  always_ff @(posedge gclk) begin
    low_total <= 29'(total_sum[27:0]) + 29'(total_carry[27:0]);
    high_sum <= total_sum[54:28];
    high_carry <= total_carry[54:28];
  end

  always_ff @(posedge gclk) begin
    total[27:0] <= low_total[27:0];
    total[54:28] <= high_sum + high_carry + 27'(low_total[28]);
  end

  // SHIFT AND SATURATE
  // The shift is split into multiples of 8 and the rest, and the saturation test looks at the bits that
  // the second shift would bring to 32 and above.
  always_ff @(posedge gclk) begin
    coarse <= total >> {pwr_shift[5:3], 3'd0};
  end

  assign coarse_high = coarse >> (7'd32 + 7'(pwr_shift[2:0]));

  always_ff @(posedge gclk) begin
    fine <= 32'(coarse >> pwr_shift[2:0]);
    overflow <= |coarse_high;
  end

  always_ff @(posedge gclk) begin
    p_value <= overflow ? 32'hFFFF_FFFF : fine;
  end

endmodule
