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

  logic        array_clk;
  logic [31:0] profile [64];
  logic [5:0]  load_count;
  logic        scanning;
  logic [5:0]  scan_index;
  logic [4:0]  n;
  logic [5:0]  guard_n;            // G + N
  logic [36:0] right_init;
  logic        in_right;
  logic [5:0]  valid;
  logic        first0;
  logic [5:0]  index0;
  logic [5:0]  index1;
  logic [5:0]  index2;
  logic [5:0]  index3;
  logic [5:0]  index4;
  logic [31:0] add_left;
  logic [31:0] sub_left;
  logic [31:0] add_right;
  logic [31:0] sub_right;
  logic [31:0] power1;
  logic [31:0] power2;
  logic [31:0] power3;
  logic [31:0] power4;
  logic [31:0] prev1;
  logic [31:0] prev2;
  logic [31:0] prev3;
  logic [31:0] prev4;
  logic [31:0] next1;
  logic [31:0] next2;
  logic [31:0] next3;
  logic [31:0] next4;
  logic [36:0] left_sum;
  logic [36:0] right_sum;
  logic [5:0]  left_count;
  logic [5:0]  right_count;
  logic [5:0]  count2;
  logic [5:0]  count3;
  logic [5:0]  count4;
  logic [37:0] sum2;
  logic [37:0] sum3;
  logic [37:0] sum4;
  logic [37:0] product3;
  logic [37:0] product4;
  logic [45:0] row [8];
  logic [45:0] tree_sum [6];
  logic [45:0] tree_carry [6];
  logic [45:0] reference_sum3;    // factor * S in carry-save form
  logic [45:0] reference_carry3;
  logic [45:0] reference_side4;

  // REFERENCE COUNT
  // A reference count of 0 acts as 1.
  assign n = (ref_count == 5'd0) ? 5'd1 : ref_count;
  assign guard_n = {3'd0, guard} + {1'b0, n};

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

  // RIGHT WINDOW BEFORE TAP 0
  // The right running sum starts from P(G) + ... + P(G + N - 1), gathered while the powers arrive.
  assign in_right = (load_count >= {3'd0, guard}) && (load_count < guard_n);

  always_ff @(posedge gclk) begin
    if (p_valid) begin
      right_init <= ((load_count == 6'd0) ? 37'd0 : right_init) + (in_right ? 37'(p_value) : 37'd0);
    end
  end

  // VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], scanning};
    end
  end

  assign e_valid = valid[5];

  // STAGE 0, REFERENCE TAPS
  always_ff @(posedge gclk) begin
    first0 <= scan_index == 6'd0;
    index0 <= scan_index;
    add_left <= ({1'b0, scan_index} >= {4'd0, guard} + 7'd1) ? profile[6'd63 - {3'd0, guard}] : 32'd0;
    sub_left <= ({1'b0, scan_index} >= {1'b0, guard_n} + 7'd1) ? profile[6'd63 - guard_n] : 32'd0;
    sub_right <= ({1'b0, scan_index} + {4'd0, guard} <= 7'd63) ? profile[{3'd0, guard}] : 32'd0;
    add_right <= ({1'b0, scan_index} + {1'b0, guard_n} <= 7'd63) ? profile[guard_n] : 32'd0;
  end

  // STAGE 1, RUNNING SUMS AND CELL TAPS
  // The cell taps are read one step after the reference taps, from the array rotated once more, so that
  // the reference sum is a stage ahead of the cell and has two stages for its product with the factor.
  // After the last step the array stops with P(63) at position 63.
  always_ff @(posedge gclk) begin
    left_sum <= (first0 ? 37'd0 : left_sum) + 37'(add_left) - 37'(sub_left);
    right_sum <= (first0 ? right_init : right_sum) + 37'(add_right) - 37'(sub_right);
    index1 <= index0;
    power1 <= profile[63];
    prev1 <= (index0 != 6'd0) ? profile[62] : 32'd0;
    next1 <= (index0 != 6'd63) ? profile[0] : 32'd0;
  end

  // STAGE 2, REFERENCE SUM AND COUNT
  always_comb begin
    if (index1 > {3'd0, guard}) begin
      left_count = ((index1 - {3'd0, guard}) > {1'b0, n}) ? {1'b0, n} : index1 - {3'd0, guard};
    end else begin
      left_count = '0;
    end
    if ((6'd63 - index1) > {3'd0, guard}) begin
      right_count = ((6'd63 - index1 - {3'd0, guard}) > {1'b0, n}) ? {1'b0, n} : 6'd63 - index1 - {3'd0, guard};
    end else begin
      right_count = '0;
    end
  end

  always_ff @(posedge gclk) begin
    sum2 <= 38'(left_sum) + 38'(right_sum);
    count2 <= left_count + right_count;
    index2 <= index1;
    power2 <= power1;
    prev2 <= prev1;
    next2 <= next1;
  end

  // STAGE 3, FACTOR PRODUCT IN CARRY-SAVE FORM AND CELL PRODUCT
  // The eight rows of factor * S go through four levels of full adders here, and the last two rows are
  // added in the next stage.
  function automatic logic [45:0] carry_of(input logic [45:0] a, input logic [45:0] b, input logic [45:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      row[k] = factor[k] ? (46'(sum2) << k) : 46'd0;
    end
    tree_sum[0] = row[0] ^ row[1] ^ row[2];
    tree_carry[0] = carry_of(row[0], row[1], row[2]);
    tree_sum[1] = row[3] ^ row[4] ^ row[5];
    tree_carry[1] = carry_of(row[3], row[4], row[5]);
    tree_sum[2] = tree_sum[0] ^ tree_carry[0] ^ tree_sum[1];
    tree_carry[2] = carry_of(tree_sum[0], tree_carry[0], tree_sum[1]);
    tree_sum[3] = tree_carry[1] ^ row[6] ^ row[7];
    tree_carry[3] = carry_of(tree_carry[1], row[6], row[7]);
    tree_sum[4] = tree_sum[2] ^ tree_carry[2] ^ tree_sum[3];
    tree_carry[4] = carry_of(tree_sum[2], tree_carry[2], tree_sum[3]);
    tree_sum[5] = tree_sum[4] ^ tree_carry[4] ^ tree_carry[3];
    tree_carry[5] = carry_of(tree_sum[4], tree_carry[4], tree_carry[3]);
  end

  always_ff @(posedge gclk) begin
    reference_sum3 <= tree_sum[5];
    reference_carry3 <= tree_carry[5];
    sum3 <= sum2;
    product3 <= 38'(power2) * 38'(count2);
    count3 <= count2;
    index3 <= index2;
    power3 <= power2;
    prev3 <= prev2;
    next3 <= next2;
  end

  // STAGE 4, THRESHOLD PRODUCT
  always_ff @(posedge gclk) begin
    reference_side4 <= reference_sum3 + reference_carry3;
    product4 <= product3;
    sum4 <= sum3;
    count4 <= count3;
    index4 <= index3;
    power4 <= power3;
    prev4 <= prev3;
    next4 <= next3;
  end

  // STAGE 5, DETECTION
  always_ff @(posedge gclk) begin
    e_detect <= (count4 != 6'd0) && ({4'd0, product4, 4'd0} > reference_side4);
    e_sum <= sum4;
    e_count <= count4;
    e_index <= index4;
    e_power <= power4;
    e_prev_power <= prev4;
    e_next_power <= next4;
  end

endmodule
