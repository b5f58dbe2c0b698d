// Tone ingress and corner turn into the tone memory.
module fpd_ingress (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         enable,
  input  logic         tone_valid,
  input  logic [63:0]  tone_data,
  input  logic [15:0]  tone_tag,
  input  logic         start,
  output logic [5:0]   write_bank,
  output logic [5:0]   next_write_bank,
  output logic [7:0]   write_row,
  output logic [127:0] write_word,
  output logic [10:0]  words_written,
  output logic [11:0]  base_tone,
  output logic         framing_fault
);

  // BEAT DECODE
  // Groups of four tones are counted from the absolute beat index. The partition's 192 groups start at a
  // multiple of 192, so the bank and row follow from the absolute group alone.
  logic       beat_valid;
  logic       beat_odd;
  logic [2:0] beat_port;
  logic [2:0] beat_group;
  logic [4:0] beat_quotient;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tone_valid && enable;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      beat_odd <= tone_tag[3];
      beat_port <= tone_tag[2:0];
      beat_group <= tone_tag[6:4];
      beat_quotient <= 5'((19'(tone_tag[13:4]) * 19'd683) >> 12);
      beat_data <= tone_data;
    end
  end

  // BASE TONE
  // The first beat of the occasion carries the partition's lowest absolute beat index.
  logic [1:0] quarter;
  logic [1:0] base_quarter;

  assign quarter = tone_tag[13:4] >= 10'd576 ? 2'd3 : tone_tag[13:4] >= 10'd384 ? 2'd2 : tone_tag[13:4] >= 10'd192 ? 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      base_quarter <= '0;
    end else if (tone_valid && enable && tone_tag[14]) begin
      base_quarter <= quarter;
    end
  end

  assign base_tone = 12'(base_quarter) * 12'd768;

  // WORD PACKING
  logic [63:0] even_data;
  logic [2:0]  remainder;
  logic [3:0]  bank_sum;
  logic [2:0]  bank;
  logic        write_valid;

  assign remainder = beat_group - {beat_quotient[0], 2'b00} - {beat_quotient[1:0], 1'b0};
  assign bank_sum = 4'(remainder) + 4'(beat_port);
  assign bank = bank_sum >= 4'd12 ? 3'(bank_sum - 4'd12) : bank_sum >= 4'd6 ? 3'(bank_sum - 4'd6) : bank_sum[2:0];

  always_ff @(posedge clk) begin
    if (beat_valid && !beat_odd) begin
      even_data <= beat_data;
    end
  end

  assign next_write_bank = (beat_valid && beat_odd) ? 6'(1) << bank : '0;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_valid <= 1'b0;
      write_bank <= '0;
    end else begin
      write_valid <= beat_valid && beat_odd;
      write_bank <= next_write_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_odd) begin
      write_row <= {beat_port, beat_quotient};
      write_word <= {beat_data, even_data};
    end
  end

  // PROGRESS
  // The count moves one cycle after the write request, so a reader never meets the word in its write cycle.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      words_written <= '0;
    end else if (write_valid) begin
      words_written <= words_written + 1'b1;
    end
  end

  // FRAMING CHECK
  // The final beat is the last of its own quarter, and that quarter must be the one taken from the first
  // beat, which is this beat when it carries both flags.
  logic tone_taken;
  logic tone_last;
  logic final_beat;
  logic last_taken;

  assign tone_taken = tone_valid && enable && !clear;
  assign tone_last = tone_taken && tone_tag[15];
  assign final_beat = tone_tag[2:0] == 3'd7 && tone_tag[13:3] == 11'(quarter) * 11'd384 + 11'd383
                   && (tone_tag[14] || quarter == base_quarter);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      last_taken <= 1'b0;
    end else if (tone_last) begin
      last_taken <= 1'b1;
    end
  end

  assign framing_fault = (tone_taken && last_taken) || (tone_last && !final_beat)
                      || (start && enable && !last_taken && !tone_last);

endmodule
