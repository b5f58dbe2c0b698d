// CA-CFAR over the 64-tap window, with the power profile held in a rotating register array.
module fpd_cfar (
  input  logic        clk,
  input  logic        gclk,           // back-end datapath clock
  input  logic        rst,
  input  logic        test_enable,
  input  logic [4:0]  ref_count,
  input  logic [2:0]  guard,
  input  logic [7:0]  factor,

  // POWER STREAM
  input  logic        p_valid,
  input  logic [31:0] p_value,

  // CELL STREAM, TAPS IN ORDER
  output logic        e_valid,
  output logic [5:0]  e_index,
  output logic [31:0] e_power,
  output logic [31:0] e_prev_power,   // P(u - 1), 0 at u = 0
  output logic [31:0] e_next_power,   // P(u + 1), 0 at u = 63
  output logic [37:0] e_sum,
  output logic [5:0]  e_count,
  output logic        e_detect
);

  localparam int LAST = 10;          // stage of the cell stream outputs

  logic        array_clk;
  logic [31:0] profile [64];
  logic [5:0]  load_count;
  logic        scanning;
  logic [5:0]  scan_index;
  logic [4:0]  n;
  logic [5:0]  guard_n;            // G + N
  logic [5:0]  far_guard;          // 63 - G
  logic [5:0]  far_guard_n;        // 63 - G - N
  logic        in_right;
  logic        right_first;
  logic [31:0] right_addend;
  logic [37:0] right_init_sum;     // running sums in carry-save form, modulo 2^38
  logic [37:0] right_init_carry;
  logic [LAST:0] valid;
  logic        first0;
  logic [5:0]  index0;
  logic [5:0]  index [LAST:1];
  logic [31:0] add_left;
  logic [31:0] sub_left;
  logic [31:0] add_right;
  logic [31:0] sub_right;
  logic [5:0]  next_index;
  logic        add_left_on;
  logic        sub_left_on;
  logic        add_right_on;
  logic        sub_right_on;
  logic [6:0]  left_gap;
  logic [6:0]  right_gap;
  logic [5:0]  left_count;
  logic [5:0]  right_count;
  logic [5:0]  count [LAST:2];
  logic [31:0] power [LAST:1];
  logic [31:0] prev [LAST:1];
  logic [31:0] next [LAST:1];
  logic [37:0] left_row [2];
  logic [37:0] right_row [2];
  logic [37:0] left_first [2];
  logic [37:0] right_first_rows [2];
  logic [37:0] left_step [2];
  logic [37:0] right_step [2];
  logic [37:0] window_row [2];
  logic [19:0] window_low;         // low 19 bits of S and the carry out
  logic [18:0] window_high_sum;
  logic [18:0] window_high_carry;
  logic [37:0] sum [LAST:4];
  logic [45:0] reference_tree [3][8];
  logic [45:0] reference_part [4];
  logic [45:0] reference_row [2];
  logic [37:0] product_tree [3][6];
  logic [37:0] product_part [3];
  logic [37:0] product_row [2];
  logic [23:0] cell_low;           // 16 P(u) cnt(u), low 23 bits and the carry out
  logic [23:0] reference_low;      // factor * S, the same
  logic [22:0] cell_high_sum;
  logic [22:0] cell_high_carry;
  logic [22:0] reference_high_sum;
  logic [22:0] reference_high_carry;
  logic [45:0] cell_side;
  logic [45:0] reference_side;
  logic        high_above;
  logic        high_equal;
  logic        low_above;

  // OCCASION SETTINGS
  // A reference count of 0 acts as 1. The derived values are registered, and they settle long before the
  // first power arrives.
  always_ff @(posedge gclk) begin
    n <= (ref_count == 5'd0) ? 5'd1 : ref_count;
    guard_n <= {3'd0, guard} + {1'b0, n};
    far_guard <= 6'd63 - {3'd0, guard};
    far_guard_n <= 6'd63 - guard_n;
  end

  // PROFILE ARRAY
  // The array shifts in the 64 powers, then rotates once per scan step so that
  // position 0 holds P(u) and every reference tap sits at a fixed position.
  fpd_clock_gate u_array_gate (
    .clk         (clk),
    .enable      (p_valid | scanning),
    .test_enable (test_enable),
    .gated_clk   (array_clk)
  );

  always_ff @(posedge array_clk) begin
    for (int i = 0; i < 63; i++) begin
      profile[i] <= profile[i + 1];
    end
    profile[63] <= scanning ? profile[0] : p_value;
  end

  // LOAD AND SCAN CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      load_count <= '0;
      scanning <= 1'b0;
      scan_index <= '0;
    end else begin
      if (p_valid) begin
        load_count <= load_count + 6'd1;
      end
      if (p_valid && (load_count == 6'd63)) begin
        scanning <= 1'b1;
        scan_index <= '0;
      end else if (scanning) begin
        scan_index <= scan_index + 6'd1;
        if (scan_index == 6'd63) begin
          scanning <= 1'b0;
        end
      end
    end
  end

  // CARRY-SAVE ADDERS
  function automatic logic [45:0] sum_of(input logic [45:0] a, input logic [45:0] b, input logic [45:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [45:0] carry_of(input logic [45:0] a, input logic [45:0] b, input logic [45:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // RIGHT WINDOW BEFORE TAP 0
  // The right running sum starts from P(G) + ... + P(G + N - 1), gathered while the powers arrive. Powers
  // come at most every fourth cycle, so the sum can trail the array by a cycle.
  assign in_right = (load_count >= {3'd0, guard}) && (load_count < guard_n);

  always_ff @(posedge gclk) begin
    right_first <= p_valid && (load_count == 6'd0);
    right_addend <= (p_valid && in_right) ? p_value : 32'd0;
    right_init_sum <= 38'(sum_of(right_first ? 46'd0 : 46'(right_init_sum), right_first ? 46'd0 : 46'(right_init_carry), 46'(right_addend)));
    right_init_carry <= 38'(carry_of(right_first ? 46'd0 : 46'(right_init_sum), right_first ? 46'd0 : 46'(right_init_carry), 46'(right_addend)));
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:0], scanning};
    end
  end

  assign e_valid = valid[LAST];

  // TAP TESTS
  // Whether each reference tap lies inside the window is tested a cycle ahead, on the index of the next step.
  assign next_index = scanning ? scan_index + 6'd1 : 6'd0;

  always_ff @(posedge gclk) begin
    add_left_on <= next_index > {3'd0, guard};
    sub_left_on <= next_index > guard_n;
    sub_right_on <= next_index <= far_guard;
    add_right_on <= next_index <= far_guard_n;
  end

  // STAGE 0, REFERENCE TAPS
  // The taps at 63 - G and G are read with 3-bit indexes, so that each is an 8-way multiplexer.
  always_ff @(posedge gclk) begin
    first0 <= scan_index == 6'd0;
    index0 <= scan_index;
    add_left <= add_left_on ? profile[{3'b111, far_guard[2:0]}] : 32'd0;
    sub_left <= sub_left_on ? profile[far_guard_n] : 32'd0;
    sub_right <= sub_right_on ? profile[{3'd0, guard}] : 32'd0;
    add_right <= add_right_on ? profile[guard_n] : 32'd0;
  end

  // STAGE 1, CELL COUNTS
  // cnt(u) = min(N, max(0, u - G)) on the left and min(N, max(0, 63 - u - G)) on the right.
  assign left_gap = {1'b0, index0} - {4'd0, guard};
  assign right_gap = {1'b0, far_guard} - {1'b0, index0};

  always_ff @(posedge gclk) begin
    if (left_gap[6] || (left_gap == 7'd0)) begin
      left_count <= '0;
    end else begin
      left_count <= (left_gap[5:0] > {1'b0, n}) ? {1'b0, n} : left_gap[5:0];
    end
    if (right_gap[6] || (right_gap == 7'd0)) begin
      right_count <= '0;
    end else begin
      right_count <= (right_gap[5:0] > {1'b0, n}) ? {1'b0, n} : right_gap[5:0];
    end
  end

  // STAGE 1, RUNNING SUMS
  // Each window sum stays in carry-save form and takes its added tap and the complement of its dropped tap
  // through two adder levels, with the +1 of the complement in the free low bit of the carry. The sums are
  // exact modulo 2^38, which holds every window sum.
  always_comb begin
    left_first[0] = first0 ? 38'd0 : left_row[0];
    left_first[1] = first0 ? 38'd0 : left_row[1];
    right_first_rows[0] = first0 ? right_init_sum : right_row[0];
    right_first_rows[1] = first0 ? right_init_carry : right_row[1];
    left_step[0] = 38'(sum_of(46'(left_first[0]), 46'(left_first[1]), 46'(add_left)));
    left_step[1] = 38'(carry_of(46'(left_first[0]), 46'(left_first[1]), 46'(add_left)));
    right_step[0] = 38'(sum_of(46'(right_first_rows[0]), 46'(right_first_rows[1]), 46'(add_right)));
    right_step[1] = 38'(carry_of(46'(right_first_rows[0]), 46'(right_first_rows[1]), 46'(add_right)));
  end

  always_ff @(posedge gclk) begin
    left_row[0] <= 38'(sum_of(46'(left_step[0]), 46'(left_step[1]), 46'(~{6'd0, sub_left})));
    left_row[1] <= 38'(carry_of(46'(left_step[0]), 46'(left_step[1]), 46'(~{6'd0, sub_left}))) | 38'd1;
    right_row[0] <= 38'(sum_of(46'(right_step[0]), 46'(right_step[1]), 46'(~{6'd0, sub_right})));
    right_row[1] <= 38'(carry_of(46'(right_step[0]), 46'(right_step[1]), 46'(~{6'd0, sub_right}))) | 38'd1;
  end

  // STAGES 2 TO 4, REFERENCE SUM
  // S = left + right, two adder levels, then the low 19 bits a cycle ahead of the high 19.
  always_ff @(posedge gclk) begin
    window_row[0] <= 38'(sum_of(sum_of(46'(left_row[0]), 46'(left_row[1]), 46'(right_row[0])),
                                carry_of(46'(left_row[0]), 46'(left_row[1]), 46'(right_row[0])), 46'(right_row[1])));
    window_row[1] <= 38'(carry_of(sum_of(46'(left_row[0]), 46'(left_row[1]), 46'(right_row[0])),
                                  carry_of(46'(left_row[0]), 46'(left_row[1]), 46'(right_row[0])), 46'(right_row[1])));
  end

  always_ff @(posedge gclk) begin
    window_low <= 20'(window_row[0][18:0]) + 20'(window_row[1][18:0]);
    window_high_sum <= window_row[0][37:19];
    window_high_carry <= window_row[1][37:19];
  end

  // STAGE 5, PRODUCT ROWS AND TWO ADDER LEVELS
  // factor * S has eight rows and P(u) * cnt(u) six. Both products are non-negative, so every row fits the
  // width of its product.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      reference_tree[0][k] = factor[k] ? (46'(sum[4]) << k) : 46'd0;
      reference_tree[1][k] = '0;
      reference_tree[2][k] = '0;
    end
    for (int g = 0; g < 2; g++) begin
      reference_tree[1][2 * g] = sum_of(reference_tree[0][3 * g], reference_tree[0][3 * g + 1], reference_tree[0][3 * g + 2]);
      reference_tree[1][2 * g + 1] = carry_of(reference_tree[0][3 * g], reference_tree[0][3 * g + 1], reference_tree[0][3 * g + 2]);
    end
    reference_tree[1][4] = reference_tree[0][6];
    reference_tree[1][5] = reference_tree[0][7];
    for (int g = 0; g < 2; g++) begin
      reference_tree[2][2 * g] = sum_of(reference_tree[1][3 * g], reference_tree[1][3 * g + 1], reference_tree[1][3 * g + 2]);
      reference_tree[2][2 * g + 1] = carry_of(reference_tree[1][3 * g], reference_tree[1][3 * g + 1], reference_tree[1][3 * g + 2]);
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      product_tree[0][k] = count[4][k] ? (38'(power[4]) << k) : 38'd0;
      product_tree[1][k] = '0;
      product_tree[2][k] = '0;
    end
    for (int g = 0; g < 2; g++) begin
      product_tree[1][2 * g] = 38'(sum_of(46'(product_tree[0][3 * g]), 46'(product_tree[0][3 * g + 1]), 46'(product_tree[0][3 * g + 2])));
      product_tree[1][2 * g + 1] = 38'(carry_of(46'(product_tree[0][3 * g]), 46'(product_tree[0][3 * g + 1]), 46'(product_tree[0][3 * g + 2])));
    end
    product_tree[2][0] = 38'(sum_of(46'(product_tree[1][0]), 46'(product_tree[1][1]), 46'(product_tree[1][2])));
    product_tree[2][1] = 38'(carry_of(46'(product_tree[1][0]), 46'(product_tree[1][1]), 46'(product_tree[1][2])));
    product_tree[2][2] = product_tree[1][3];
  end

  always_ff @(posedge gclk) begin
    for (int r = 0; r < 4; r++) begin
      reference_part[r] <= reference_tree[2][r];
    end
    for (int r = 0; r < 3; r++) begin
      product_part[r] <= product_tree[2][r];
    end
  end

  // STAGE 6, LAST ADDER LEVELS
  always_ff @(posedge gclk) begin
    reference_row[0] <= sum_of(sum_of(reference_part[0], reference_part[1], reference_part[2]),
                               carry_of(reference_part[0], reference_part[1], reference_part[2]), reference_part[3]);
    reference_row[1] <= carry_of(sum_of(reference_part[0], reference_part[1], reference_part[2]),
                                 carry_of(reference_part[0], reference_part[1], reference_part[2]), reference_part[3]);
    product_row[0] <= 38'(sum_of(46'(product_part[0]), 46'(product_part[1]), 46'(product_part[2])));
    product_row[1] <= 38'(carry_of(46'(product_part[0]), 46'(product_part[1]), 46'(product_part[2])));
  end

  // STAGES 7 AND 8, CARRY-SAVE TO BINARY
  // The cell side is 16 P(u) cnt(u). The low 23 bits of both sides are added one cycle ahead of the rest.
  always_ff @(posedge gclk) begin
    cell_low <= 24'({product_row[0][18:0], 4'd0}) + 24'({product_row[1][18:0], 4'd0});
    reference_low <= 24'(reference_row[0][22:0]) + 24'(reference_row[1][22:0]);
    cell_high_sum <= {4'd0, product_row[0][37:19]};
    cell_high_carry <= {4'd0, product_row[1][37:19]};
    reference_high_sum <= reference_row[0][45:23];
    reference_high_carry <= reference_row[1][45:23];
  end

  always_ff @(posedge gclk) begin
    cell_side <= {cell_high_sum + cell_high_carry + 23'(cell_low[23]), cell_low[22:0]};
    reference_side <= {reference_high_sum + reference_high_carry + 23'(reference_low[23]), reference_low[22:0]};
  end

  // STAGES 9 AND 10, DETECTION
  always_ff @(posedge gclk) begin
    high_above <= cell_side[45:23] > reference_side[45:23];
    high_equal <= cell_side[45:23] == reference_side[45:23];
    low_above <= cell_side[22:0] > reference_side[22:0];
  end

  always_ff @(posedge gclk) begin
    e_detect <= (count[LAST-1] != 6'd0) && (high_above || (high_equal && low_above));
  end

  // CELL VALUES BESIDE THE DETECTION
  // The cell taps are read in stage 1, one step after the reference taps, from the array rotated once more.
  // After the last step the array stops with P(63) at position 63. The reference sum S is complete in stage 4.
  always_ff @(posedge gclk) begin
    index[1] <= index0;
    count[2] <= left_count + right_count;
    power[1] <= profile[63];
    prev[1] <= (index0 != 6'd0) ? profile[62] : 32'd0;
    next[1] <= (index0 != 6'd63) ? profile[0] : 32'd0;
    sum[4] <= {window_high_sum + window_high_carry + 19'(window_low[19]), window_low[18:0]};
    for (int s = 2; s < LAST; s++) begin
      count[s + 1] <= count[s];
    end
    for (int s = 1; s < LAST; s++) begin
      index[s + 1] <= index[s];
      power[s + 1] <= power[s];
      prev[s + 1] <= prev[s];
      next[s + 1] <= next[s];
    end
    for (int s = 4; s < LAST; s++) begin
      sum[s + 1] <= sum[s];
    end
  end

  assign e_index = index[LAST];
  assign e_power = power[LAST];
  assign e_prev_power = prev[LAST];
  assign e_next_power = next[LAST];
  assign e_sum = sum[LAST];
  assign e_count = count[LAST];

endmodule
