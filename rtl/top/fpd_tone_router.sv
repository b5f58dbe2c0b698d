// Tone router that sends beat n of a port to partition n / 384 with its tag.
module fpd_tone_router (
  input  logic        clk,
  input  logic        rst,

  // CHECKED BEATS
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic [2:0]  beat_port,
  input  logic [10:0] beat_index,
  input  logic        beat_final,

  // TONE BUS LAUNCH
  output logic [3:0]  tone_valid,     // one per partition
  output logic [63:0] tone_data,
  output logic [15:0] tone_tag,
  output logic        tone_final      // the launched beat ends the occasion
);

  import fpd_pkg::*;

  logic [1:0]  partition;
  logic [8:0]  partition_beat;
  logic        first_here;
  logic        last_here;

  // PARTITION SELECT
  always_comb begin
    if (beat_index >= 11'(3 * PART_BEATS_PER_PORT)) begin
      partition = 2'd3;
      partition_beat = 9'(beat_index - 11'(3 * PART_BEATS_PER_PORT));
    end else if (beat_index >= 11'(2 * PART_BEATS_PER_PORT)) begin
      partition = 2'd2;
      partition_beat = 9'(beat_index - 11'(2 * PART_BEATS_PER_PORT));
    end else if (beat_index >= 11'(PART_BEATS_PER_PORT)) begin
      partition = 2'd1;
      partition_beat = 9'(beat_index - 11'(PART_BEATS_PER_PORT));
    end else begin
      partition = 2'd0;
      partition_beat = beat_index[8:0];
    end
  end

  // FIRST AND LAST AT THE PARTITION
  assign first_here = (beat_port == 3'd0) && (partition_beat == 9'd0);
  assign last_here = (beat_port == 3'(PORTS - 1)) && (partition_beat == 9'(PART_BEATS_PER_PORT - 1));

  // LAUNCH REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= '0;
      tone_final <= 1'b0;
    end else begin
      tone_valid <= beat_valid ? (4'b0001 << partition) : 4'b0000;
      tone_final <= beat_valid & beat_final;
    end
  end

  always_ff @(posedge clk) begin
    tone_data <= beat_data;
    tone_tag <= {last_here, first_here, beat_index, beat_port};
  end

endmodule
