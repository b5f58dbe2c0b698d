// Occasion control: configuration capture, occasion bus commands and profile halves.
module fpd_occ_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        fabric_reset,     // fabric reset seen in the core domain

  // CONFIGURATION IMAGE
  input  logic        image_new,
  input  logic [48:0] image,

  // RECEIVE
  output logic        allow,
  input  logic        open_request,
  input  logic [3:0]  open_symbol,
  input  logic        malformed,
  input  logic        tone_final,

  // OCCASION BUS LAUNCH
  output logic [1:0]  occ_cmd,
  output logic [15:0] occ_param,
  output logic        part_rst_n,

  // COMBINER
  input  logic        combine_done,
  input  logic        combine_error,
  output logic        write_half,

  // BACK END
  input  logic        release_half,
  output logic        profile_ready,
  output logic        read_half,
  output logic [9:0]  be_t0,
  output logic [5:0]  be_pwr_shift,
  output logic [4:0]  be_ref_count,
  output logic [2:0]  be_guard,
  output logic [7:0]  be_factor,
  output logic [5:0]  be_span,
  output logic [3:0]  be_symbol,
  output logic        be_error,

  // STATUS
  input  logic [3:0]  part_busy,
  input  logic [3:0]  part_error,
  output logic        busy,
  output logic        covariance_late,
  output logic [15:0] malformed_count
);

  import fpd_pkg::*;

  logic        config_current;
  logic        tone_busy;
  logic [1:0]  half_full;
  logic [4:0]  ret_shift;
  logic [42:0] meta [2];            // back-end copy per profile half
  logic [42:0] meta_read;

  // CONFIGURATION CURRENT
  // The first image taken after both resets have ended makes the configuration current.
  always_ff @(posedge clk) begin
    if (rst || fabric_reset) begin
      config_current <= 1'b0;
    end else if (image_new) begin
      config_current <= 1'b1;
    end
  end

  // ADMISSION
  always_ff @(posedge clk) begin
    if (rst) begin
      allow <= 1'b0;
    end else begin
      allow <= config_current & ~fabric_reset & ~tone_busy & ~half_full[write_half] & ~open_request;
    end
  end

  // OCCASION BUS COMMANDS
  // Open, abort and start never meet in one cycle: open needs the tone memories free,
  // abort follows its own open, and start comes three stages after the last good beat.
  always_ff @(posedge clk) begin
    if (rst) begin
      occ_cmd <= OCC_ABORT;
      occ_param <= '0;
      tone_busy <= 1'b0;
    end else begin
      occ_cmd <= OCC_IDLE;
      occ_param <= '0;
      if (open_request) begin
        occ_cmd <= OCC_OPEN;
        occ_param <= image[15:0];
        tone_busy <= 1'b1;
      end else if (malformed) begin
        occ_cmd <= OCC_ABORT;
        tone_busy <= 1'b0;
      end else if (tone_final) begin
        occ_cmd <= OCC_START;
        occ_param <= {11'd0, ret_shift};
      end else if (combine_done) begin
        tone_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    part_rst_n <= ~rst;
  end

  // OCCASION COPY
  always_ff @(posedge clk) begin
    if (open_request) begin
      ret_shift <= image[20:16];
      meta[write_half] <= {open_symbol, image[48:21], image[15:6], 1'b0};
    end
    if (combine_done) begin
      meta[write_half][0] <= combine_error;
    end
  end

  // PROFILE HALVES
  always_ff @(posedge clk) begin
    if (rst) begin
      half_full <= '0;
      write_half <= 1'b0;
      read_half <= 1'b0;
    end else begin
      if (combine_done) begin
        half_full[write_half] <= 1'b1;
        write_half <= ~write_half;
      end
      if (release_half) begin
        half_full[read_half] <= 1'b0;
        read_half <= ~read_half;
      end
    end
  end

  // BACK-END COPY
  assign profile_ready = half_full[read_half];
  assign meta_read = meta[read_half];
  assign be_symbol = meta_read[42:39];
  assign be_span = meta_read[38:33];
  assign be_factor = meta_read[32:25];
  assign be_guard = meta_read[24:22];
  assign be_ref_count = meta_read[21:17];
  assign be_pwr_shift = meta_read[16:11];
  assign be_t0 = meta_read[10:1];
  assign be_error = meta_read[0];

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      covariance_late <= 1'b0;
      malformed_count <= '0;
    end else begin
      busy <= tone_busy | (|half_full) | (|part_busy);
      if (|part_error) begin
        covariance_late <= 1'b1;
      end
      if (malformed && (malformed_count != 16'hFFFF)) begin
        malformed_count <= malformed_count + 16'd1;
      end
    end
  end

endmodule
