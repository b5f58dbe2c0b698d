// Sequence of the partial delay transform over tap blocks, ports and SRS tones.
module fpd_xform
  import fpd_pkg::*;
#(
  parameter int LANE_LATENCY = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,
  input  logic              prepare,
  input  logic              start,
  input  logic [1:0]        comb_offset,
  input  logic [9:0]        window_start,
  input  logic [11:0]       base_tone,
  output logic [5:0]        read_bank,
  output logic [7:0]        read_row,
  input  logic [5:0][127:0] rdata,
  output logic              twiddle_init,
  output logic              twiddle_advance,
  output logic              twiddle_restart,
  output logic              twiddle_next_block,
  output logic              twiddle_active,
  output logic [11:0]       first_tone,
  output logic [11:0]       window_phase,
  output logic [11:0]       block_phase,
  output logic              op_valid,
  output logic              op_clear,
  output logic [15:0]       z_re,
  output logic [15:0]       z_im,
  output logic [7:0]        capture_enable,
  output logic              return_start,
  output logic [3:0]        return_block,
  output logic              return_final
);

  // WINDOW PHASE
  // The phase k0 t0 mod 4096 of the first SRS tone at the first tap is formed by shift and add while the
  // partition waits for the covariance and the whitening.
  logic [11:0] multiplicand;
  logic [9:0]  multiplier;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplier <= '0;
    end else if (prepare) begin
      multiplier <= window_start;
    end else begin
      multiplier <= multiplier >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      first_tone <= base_tone + 12'(comb_offset);
      multiplicand <= base_tone + 12'(comb_offset);
      window_phase <= '0;
    end else if (multiplier != '0) begin
      if (multiplier[0]) begin
        window_phase <= window_phase + multiplicand;
      end
      multiplicand <= multiplicand << 1;
    end
  end

  assign block_phase = 12'(first_tone * LANES);

  // TONE COUNTERS
  // One SRS tone is read a cycle. Tone group g of port p sits in bank (g + p) mod 6 at row 32 p + g / 6.
  logic       running;
  logic [7:0] group;
  logic [2:0] group_phase;
  logic [4:0] group_row;
  logic [2:0] bank;
  logic [2:0] pass_bank;
  logic [2:0] port;
  logic [3:0] block;
  logic       last_tone;
  logic       last_port;
  logic       last_block;

  assign last_tone = group == 8'd191;
  assign last_port = port == 3'd7;
  assign last_block = block == 4'(TAP_BLOCKS - 1);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      running <= 1'b0;
      group <= '0;
      group_phase <= '0;
      group_row <= '0;
      bank <= '0;
      pass_bank <= '0;
      port <= '0;
      block <= '0;
    end else if (start) begin
      running <= 1'b1;
      group <= '0;
      group_phase <= '0;
      group_row <= '0;
      bank <= '0;
      pass_bank <= '0;
      port <= '0;
      block <= '0;
    end else if (running) begin
      if (last_tone) begin
        group <= '0;
        group_phase <= '0;
        group_row <= '0;
        port <= port + 1'b1;
        pass_bank <= pass_bank == 3'd5 ? 3'd0 : pass_bank + 1'b1;
        bank <= pass_bank == 3'd5 ? 3'd0 : pass_bank + 1'b1;
        if (last_port) begin
          block <= block + 1'b1;
          pass_bank <= '0;
          bank <= '0;
          if (last_block) begin
            running <= 1'b0;
          end
        end
      end else begin
        group <= group + 1'b1;
        group_phase <= group_phase == 3'd5 ? 3'd0 : group_phase + 1'b1;
        group_row <= group_phase == 3'd5 ? group_row + 1'b1 : group_row;
        bank <= bank == 3'd5 ? 3'd0 : bank + 1'b1;
      end
    end
  end

  // TWIDDLE CONTROL
  assign twiddle_init = start;
  assign twiddle_advance = running && !last_tone;
  assign twiddle_restart = running && last_tone && !last_port;
  assign twiddle_next_block = running && last_tone && last_port;

  // READ PIPELINE
  // The twiddle takes four cycles from its phase, so the tone memory is read two cycles after the
  // counters and the product enters the lanes in the fourth cycle.
  logic [3:0]       tone_valid;
  logic [3:0]       tone_first;
  logic [3:0]       tone_last;
  logic [5:0]       bank_select;
  logic [7:0]       row_select;
  logic [5:0]       landing_bank;
  logic [127:0]     landing_word;
  logic [31:0]      srs_tone;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      tone_valid <= '0;
      tone_first <= '0;
      tone_last <= '0;
      bank_select <= '0;
      read_bank <= '0;
      landing_bank <= '0;
    end else begin
      tone_valid <= {tone_valid[2:0], running};
      tone_first <= {tone_first[2:0], running && group == '0};
      tone_last <= {tone_last[2:0], running && last_tone};
      bank_select <= running ? 6'(1) << bank : '0;
      read_bank <= bank_select;
      landing_bank <= read_bank;
    end
  end

  always_ff @(posedge clk) begin
    row_select <= {port, group_row};
    read_row <= row_select;
  end

  always_comb begin
    landing_word = '0;
    for (int b = 0; b < 6; b++) begin
      if (landing_bank[b]) begin
        landing_word = landing_word | rdata[b];
      end
    end
  end

  assign srs_tone = landing_word[32 * comb_offset +: 32];

  always_ff @(posedge clk) begin
    if (tone_valid[2]) begin
      z_re <= srs_tone[15:0];
      z_im <= srs_tone[31:16];
    end
  end

  assign op_valid = tone_valid[3];
  assign op_clear = tone_first[3];
  assign twiddle_active = start || running || tone_valid != '0;

  // CAPTURE AND RETURN
  logic [LANE_LATENCY-1:0] pass_done;
  logic [3:0]              pass_block;
  logic                    pass_final;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      pass_done <= '0;
      return_start <= 1'b0;
    end else begin
      pass_done <= {pass_done[LANE_LATENCY-2:0], tone_valid[3] && tone_last[3]};
      return_start <= pass_done[LANE_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (running && last_tone) begin
      pass_block <= block;
      pass_final <= last_port && last_block;
    end
  end

  assign capture_enable = pass_done[LANE_LATENCY-1] ? 8'((9'd1 << LANES) - 9'd1) : '0;
  assign return_block = pass_block;
  assign return_final = pass_final;

endmodule
