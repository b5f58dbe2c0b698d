// Streaming covariance of each arriving port against the stored ports.
module fpd_cov
  import fpd_pkg::*;
#(
  parameter int LANE_LATENCY = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   clear,
  input  logic                   enable,
  input  logic [1:0]             comb_offset,
  input  logic [10:0]            words_written,
  input  logic [5:0]             next_write_bank,
  output logic [5:0]             read_ce,
  output logic [5:0][7:0]        read_addr,
  input  logic [5:0][127:0]      rdata,
  output logic [LANES-1:0]       op_valid,
  output logic [LANES-1:0][15:0] a_re,
  output logic [LANES-1:0][15:0] a_im,
  output logic [LANES-1:0][15:0] b_re,
  output logic [LANES-1:0][15:0] b_im,
  output logic [LANES-1:0]       op_clear,
  output logic [LANES-1:0]       acc_select,
  output logic [7:0]             capture_enable,
  output logic                   writeout_start,
  output logic [2:0]             writeout_port,
  output logic [3:0]             writeout_subband,
  input  logic                   writeout_busy,
  output logic                   done
);

  // SLOT MAP
  // A group of four tones holds three non-SRS tones, so port p needs 3 (p + 1) products a group.
  // Lane l owns column l + LANES a in accumulator a for three slots each. With six lanes, the two
  // columns left over are split by tone over all lanes in a fourth slot and summed at capture.
  localparam int OWNED = PORTS / LANES;
  localparam int LEFTOVER = PORTS - OWNED * LANES;
  localparam int SLOTS = 3 * OWNED + (LEFTOVER > 0 ? 1 : 0);
  localparam int SLOT_BITS = $clog2(SLOTS);

  function automatic int slot_column(input int lane, input int slot);
    if (slot < 3 * OWNED) begin
      return lane + LANES * (slot / 3);
    end
    return PORTS - LEFTOVER + lane / 3;
  endfunction

  function automatic int slot_tone(input int lane, input int slot);
    if (slot < 3 * OWNED) begin
      return slot % 3;
    end
    return lane % 3;
  endfunction

  function automatic bit slot_used(input int lane, input int slot);
    return slot < 3 * OWNED || lane < 3 * LEFTOVER;
  endfunction

  function automatic bit slot_first(input int slot);
    return slot >= 3 * OWNED || slot % 3 == 0;
  endfunction

  function automatic bit slot_last(input int slot);
    return slot >= 3 * OWNED || slot % 3 == 2;
  endfunction

  function automatic logic [7:0] slot_capture(input int slot);
    logic [7:0] mask;
    mask = '0;
    if (slot < 3 * OWNED && slot % 3 == 2) begin
      for (int l = 0; l < LANES; l++) begin
        mask[LANES * (slot / 3) + l] = 1'b1;
      end
    end else if (slot >= 3 * OWNED) begin
      for (int e = PORTS - LEFTOVER; e < PORTS; e++) begin
        mask[e] = 1'b1;
      end
    end
    return mask;
  endfunction

  function automatic logic [95:0] non_srs_tones(input logic [127:0] word, input logic [1:0] offset);
    unique case (offset)
      2'd0: return word[127:32];
      2'd1: return {word[127:64], word[31:0]};
      2'd2: return {word[127:96], word[63:0]};
      default: return word[95:0];
    endcase
  endfunction

  // NEXT GROUP
  logic [10:0] next_index;
  logic [2:0]  next_port;
  logic [2:0]  next_rotation;
  logic [4:0]  next_row;
  logic [3:0]  next_position;
  logic [3:0]  next_subband;
  logic        next_available;

  // FILL
  // A group is filled into the next buffer while the previous one is computed. Reads are issued in the
  // cycle the group starts. The requests are registered on their way to the tone memory, so they give way to
  // the ingress write of the next cycle, and a read lands two cycles after its issue. The compute loads the
  // group in the cycle its last read lands.
  logic       fill_active;
  logic [2:0] fill_port;
  logic [2:0] fill_rotation;
  logic [4:0] fill_row;
  logic [3:0] fill_position;
  logic [3:0] fill_subband;
  logic [7:0] pending;
  logic [7:0] requested;
  logic       compute_active;
  logic [SLOT_BITS-1:0] compute_slot;
  logic       compute_free;
  logic       load_now;
  logic       new_fill;
  logic [7:0] pending_effective;
  logic [2:0] rotation_effective;
  logic [4:0] row_effective;
  logic [7:0] issue;
  logic [7:0][5:0] port_bank;

  assign compute_free = !compute_active || compute_slot == SLOT_BITS'(SLOTS - 1);
  assign load_now = enable && fill_active && pending == '0 && requested == '0 && compute_free;
  assign new_fill = enable && next_available && (!fill_active || load_now);
  assign pending_effective = new_fill ? 8'((9'd2 << next_port) - 9'd1) : pending;
  assign rotation_effective = new_fill ? next_rotation : fill_rotation;
  assign row_effective = new_fill ? next_row : fill_row;

  always_comb begin
    for (int c = 0; c < PORTS; c++) begin
      port_bank[c] = 6'(1) << ((32'(rotation_effective) + c) % 6);
      issue[c] = enable && pending_effective[c] && (port_bank[c] & next_write_bank) == '0;
      if (c >= 6) begin
        issue[c] = issue[c] && !pending_effective[c - 6];
      end
    end
  end

  logic [5:0]      request_ce;
  logic [5:0][7:0] request_addr;

  always_comb begin
    request_ce = '0;
    request_addr = '0;
    for (int c = 0; c < PORTS; c++) begin
      for (int b = 0; b < 6; b++) begin
        if (issue[c] && port_bank[c][b]) begin
          request_ce[b] = 1'b1;
          request_addr[b] = request_addr[b] | {3'(c), row_effective};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_ce <= '0;
      read_addr <= '0;
    end else begin
      read_ce <= request_ce;
      read_addr <= request_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      next_index <= '0;
      next_port <= '0;
      next_rotation <= '0;
      next_row <= '0;
      next_position <= '0;
      next_subband <= '0;
    end else if (new_fill) begin
      next_index <= next_index + 1'b1;
      if (next_subband == 4'd15 && next_position == 4'd11) begin
        next_port <= next_port + 1'b1;
        next_rotation <= '0;
        next_row <= '0;
        next_position <= '0;
        next_subband <= '0;
      end else begin
        next_rotation <= next_rotation == 3'd5 ? 3'd0 : next_rotation + 1'b1;
        next_row <= next_rotation == 3'd5 ? next_row + 1'b1 : next_row;
        next_position <= next_position == 4'd11 ? 4'd0 : next_position + 1'b1;
        next_subband <= next_position == 4'd11 ? next_subband + 1'b1 : next_subband;
      end
    end
  end

  // AVAILABILITY
  // The compare with the ingress count is registered to keep it off the read request path. The count
  // only grows, so the registered answer is at most one cycle late and never early.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      next_available <= 1'b0;
    end else if (new_fill) begin
      next_available <= next_index + 1'b1 < words_written;
    end else begin
      next_available <= next_index < words_written;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      fill_active <= 1'b0;
      pending <= '0;
    end else begin
      if (new_fill) begin
        fill_active <= 1'b1;
      end else if (load_now) begin
        fill_active <= 1'b0;
      end
      pending <= pending_effective & ~issue;
    end
  end

  always_ff @(posedge clk) begin
    if (new_fill) begin
      fill_port <= next_port;
      fill_rotation <= next_rotation;
      fill_row <= next_row;
      fill_position <= next_position;
      fill_subband <= next_subband;
    end
  end

  // LANDING
  logic [7:0]       inflight;
  logic [2:0]       requested_rotation;
  logic [2:0]       inflight_rotation;
  logic [7:0][95:0] landed;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      requested <= '0;
      inflight <= '0;
    end else begin
      requested <= issue;
      inflight <= requested;
    end
  end

  always_ff @(posedge clk) begin
    requested_rotation <= rotation_effective;
    inflight_rotation <= requested_rotation;
  end

  always_comb begin
    for (int c = 0; c < PORTS; c++) begin
      landed[c] = non_srs_tones(rdata[(32'(inflight_rotation) + c) % 6], comb_offset);
    end
  end

  // GROUP BUFFERS
  logic [7:0][95:0] next_tones;
  logic [7:0][95:0] current_tones;
  logic             current_clk;

  for (genvar c = 0; c < PORTS; c++) begin : g_next
    logic        next_clk;
    logic [95:0] tones;

    fpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (inflight[c]),
      .test_enable (test_enable),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge next_clk) begin
      tones <= landed[c];
    end

    assign next_tones[c] = tones;
  end

  fpd_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (load_now),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    for (int c = 0; c < PORTS; c++) begin
      current_tones[c] <= inflight[c] ? landed[c] : next_tones[c];
    end
  end

  // COMPUTE
  logic [2:0] compute_port;
  logic [3:0] compute_position;
  logic [3:0] compute_subband;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      compute_active <= 1'b0;
      compute_slot <= '0;
    end else if (load_now) begin
      compute_active <= 1'b1;
      compute_slot <= '0;
    end else if (compute_active) begin
      if (compute_slot == SLOT_BITS'(SLOTS - 1)) begin
        compute_active <= 1'b0;
      end else begin
        compute_slot <= compute_slot + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_now) begin
      compute_port <= fill_port;
      compute_position <= fill_position;
      compute_subband <= fill_subband;
    end
  end

  // LANE OPERATIONS
  // Every product is x_p(k) conj(x_c(k)) with the arriving port p broadcast on operand a.
  logic [2:0][31:0] arriving_tone;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      arriving_tone[i] = current_tones[compute_port][32 * i +: 32];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      op_valid[l] = 1'b0;
      a_re[l] = '0;
      a_im[l] = '0;
      b_re[l] = '0;
      b_im[l] = '0;
      op_clear[l] = 1'b0;
      acc_select[l] = 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        if (compute_slot == SLOT_BITS'(k)) begin
          op_valid[l] = enable && compute_active && slot_used(l, k) && 32'(compute_port) >= slot_column(l, k);
          a_re[l] = arriving_tone[slot_tone(l, k)][15:0];
          a_im[l] = arriving_tone[slot_tone(l, k)][31:16];
          b_re[l] = current_tones[slot_column(l, k) % PORTS][32 * slot_tone(l, k) +: 16];
          b_im[l] = current_tones[slot_column(l, k) % PORTS][32 * slot_tone(l, k) + 16 +: 16];
          op_clear[l] = compute_position == 4'd0 && slot_first(k);
          acc_select[l] = k >= 3;
        end
      end
    end
  end

  // CAPTURE
  // The last product of an accumulator in a subband reaches the lane result LANE_LATENCY cycles later.
  logic [LANE_LATENCY-1:0]                capture_valid;
  logic [LANE_LATENCY-1:0][SLOT_BITS-1:0] capture_slot;
  logic                                   final_slot;

  always_comb begin
    final_slot = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      if (compute_slot == SLOT_BITS'(k)) begin
        final_slot = slot_last(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= {capture_valid[LANE_LATENCY-2:0], compute_active && compute_position == 4'd11 && final_slot};
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= {capture_slot[LANE_LATENCY-2:0], compute_slot};
  end

  always_comb begin
    capture_enable = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (capture_valid[LANE_LATENCY-1] && capture_slot[LANE_LATENCY-1] == SLOT_BITS'(k)) begin
        capture_enable = slot_capture(k);
      end
    end
  end

  // WRITE-OUT
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      writeout_start <= 1'b0;
    end else begin
      writeout_start <= capture_valid[LANE_LATENCY-1] && capture_slot[LANE_LATENCY-1] == SLOT_BITS'(SLOTS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (compute_active && compute_position == 4'd11 && compute_slot == SLOT_BITS'(SLOTS - 1)) begin
      writeout_port <= compute_port;
      writeout_subband <= compute_subband;
    end
  end

  // DONE
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      done <= 1'b0;
    end else begin
      done <= next_index == 11'd1536 && !fill_active && !compute_active && capture_valid == '0 && !writeout_start && !writeout_busy;
    end
  end

endmodule
