// Forward substitution sequencer: two tone sets per lane, interleaved row by row.
module fpd_whiten_fwd #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,

  // COVARIANCE REQUEST
  // The caller registers the request into the bank ports.
  output logic       request,
  output logic [5:0] request_offset,
  output logic [7:0] request_tone,       // first tone of the set, selects the subbands

  // LANE DATAPATH
  // Ops come a cycle ahead of the op register load, because the caller registers them once per lane.
  output logic       op_load,
  output logic [3:0] op_code,
  output logic [3:0] op_index,
  output logic       op_clear,
  output logic       op_set,
  output logic [7:0] op_tone,
  output logic       p1_load,
  output logic [1:0] p1_shift,
  output logic       p1_set,
  output logic       row_prepare,
  output logic       row_set,
  output logic [3:0] p2_kind,
  output logic [3:0] p2_index,
  output logic       p2_set,
  output logic       p2_keep,
  output logic       z_shift,
  output logic       z_round,
  output logic       z_set,
  output logic [7:0] z_tone,             // a cycle ahead of z_shift

  // TONE MEMORY REQUEST
  output logic       tone_request,
  output logic       tone_write,
  output logic       tone_set,
  output logic [2:0] tone_row,
  output logic       tone_step,          // second group of six tones of the set
  output logic [7:0] tone_first,

  // TONE WORDS
  // Lanes take the words two cycles after the read is presented.
  output logic       tone_load,
  output logic       tone_load_set,
  output logic       tone_load_step,
  output logic [2:0] tone_load_rotation, // bank of lane 0, (first + row) mod 6
  output logic [7:0] tone_load_first,    // a cycle ahead of tone_load

  output logic       done
);

  // OP CODES
  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_FMAC = 4'd9;
  localparam logic [3:0] OP_FSCALE = 4'd10;

  // RESULT KINDS
  localparam logic [3:0] P2_NONE = 4'd0;
  localparam logic [3:0] P2_FROW = 4'd7;
  localparam logic [3:0] P2_FSCALE = 4'd8;

  localparam logic [1:0] RS9 = 2'd0;
  localparam logic [1:0] RS15 = 2'd3;

  localparam int PASSES = 192 / (2 * LANES);
  localparam logic [8:0] PASS_TONES = 9'(2 * LANES);
  localparam int LEAD = 6;

  typedef struct packed {
    logic       valid;
    logic [3:0] code;
    logic [3:0] index;
    logic       clear;
    logic       set;
    logic       last;
    logic [2:0] row;
    logic [7:0] first;
  } op_token_t;

  typedef struct packed {
    logic       valid;
    logic       write;
    logic       set;
    logic [2:0] row;
    logic       step;
    logic [7:0] first;
  } tone_token_t;

  typedef struct packed {
    logic       valid;
    logic       add;              // forward row: y(i) joins the first rounding
    logic [1:0] shift;
    logic [3:0] kind;
    logic [3:0] index;
    logic       set;
    logic       keep;
    logic [7:0] first;
  } tag_t;

  // WINDOW COUNTERS
  // Slots count op cycles. Window w ends with the scale of row w of both sets.
  logic       running;
  logic [4:0] pass;             // 0 is the lead-in of pass 0, PASSES + 1 the tail of the last pass
  logic [2:0] window;
  logic [4:0] slot;
  logic [8:0] pass_first;       // first tone of set A in the current pass
  logic [4:0] extra;            // E
  logic [4:0] width;            // W = 2E + 4
  logic       tail_end;

  assign extra = (window == 3'd6) ? 5'd6 : 5'd5;
  assign width = (window == 3'd6) ? 5'd16 : 5'd14;
  assign tail_end = pass == 5'(PASSES + 1) && slot == 5'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      pass <= 5'd0;
      window <= 3'd7;
      slot <= 5'd0;
      pass_first <= 9'd0;
    end else if (start) begin
      running <= 1'b1;
      pass <= 5'd0;
      window <= 3'd7;
      slot <= 5'd0;
      pass_first <= -PASS_TONES;
    end else if (running) begin
      if (tail_end) begin
        running <= 1'b0;
      end else if (slot == width - 5'd1) begin
        slot <= 5'd0;
        window <= window + 3'd1;
        if (window == 3'd7) begin
          pass <= pass + 5'd1;
          pass_first <= pass_first + PASS_TONES;
        end
      end else begin
        slot <= slot + 5'd1;
      end
    end
  end

  // OPS
  logic      pass_valid;
  op_token_t op_now;
  logic [2:0] op_term;

  assign pass_valid = running && pass >= 5'd1 && pass <= 5'(PASSES);

  always_comb begin
    op_now = '0;
    op_term = 3'd0;
    op_now.row = window;
    if (slot == 5'd0) begin
      op_now.valid = 1'b1;
      op_now.code = OP_FSCALE;
    end else if (window != 3'd7 && slot >= 5'd2 && slot <= 5'(window) + 5'd1) begin
      op_now.valid = 1'b1;
      op_now.code = OP_FMAC;
      op_now.row = window + 3'd1;
      op_now.index = 4'(slot - 5'd2);
      op_now.clear = slot == 5'd2;
    end else if (window != 3'd7 && slot == extra + 5'd2) begin
      op_now.valid = 1'b1;
      op_now.code = OP_FMAC;
      op_now.row = window + 3'd1;
      op_now.index = {1'b0, window};
      op_now.clear = window == 3'd0;
      op_now.last = 1'b1;
    end else if (slot == extra + 5'd3) begin
      op_now.valid = 1'b1;
      op_now.code = OP_FSCALE;
      op_now.set = 1'b1;
    end else if (window != 3'd7 && slot >= extra + 5'd4 && slot <= extra + 5'd3 + 5'(window)) begin
      op_now.valid = 1'b1;
      op_now.code = OP_FMAC;
      op_now.set = 1'b1;
      op_now.row = window + 3'd1;
      op_now.index = 4'(slot - extra - 5'd4);
      op_now.clear = slot == extra + 5'd4;
    end else if (window != 3'd0 && slot == 5'd1) begin
      op_now.valid = 1'b1;
      op_now.code = OP_FMAC;
      op_now.set = 1'b1;
      op_now.index = {1'b0, window - 3'd1};
      op_now.clear = window == 3'd1;
      op_now.last = 1'b1;
    end
    op_now.valid = op_now.valid && pass_valid;
    op_term = op_now.index[2:0];
    op_now.index = (op_now.set ? 4'd7 : 4'd0) + op_now.index;
    op_now.first = op_now.set ? 8'(pass_first + 9'(LANES)) : pass_first[7:0];
  end

  assign request = op_now.valid;
  assign request_offset = (op_now.code == OP_FSCALE) ? 6'(op_now.row * 4'd9) : {op_now.row, op_term};
  assign request_tone = op_now.first;

  op_token_t op_pipe [1:LEAD - 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s < LEAD; s++) begin
        op_pipe[s] <= '0;
      end
    end else begin
      op_pipe[1] <= op_now;
      for (int s = 2; s < LEAD; s++) begin
        op_pipe[s] <= op_pipe[s - 1];
      end
    end
  end

  assign op_load = op_pipe[LEAD - 1].valid;
  assign op_code = op_pipe[LEAD - 1].valid ? op_pipe[LEAD - 1].code : OP_NONE;
  assign op_index = op_pipe[LEAD - 1].index;
  assign op_clear = op_pipe[LEAD - 1].clear;
  assign op_set = op_pipe[LEAD - 1].set;
  assign op_tone = op_pipe[LEAD - 1].first;

  // RESULT TAGS
  // Tags start with the op a cycle before its register load, so the first rounding is at stage 6.
  tag_t tag;
  tag_t tag_pipe [1:7];

  always_comb begin
    tag = '0;
    tag.set = op_pipe[LEAD - 1].set;
    tag.first = op_pipe[LEAD - 1].first;
    tag.index = (op_pipe[LEAD - 1].set ? 4'd7 : 4'd0) + {1'b0, op_pipe[LEAD - 1].row};
    tag.keep = op_pipe[LEAD - 1].row != 3'd7;
    if (op_pipe[LEAD - 1].valid && op_pipe[LEAD - 1].code == OP_FSCALE) begin
      tag.valid = 1'b1;
      tag.shift = RS9;
      tag.kind = P2_FSCALE;
    end else if (op_pipe[LEAD - 1].valid && op_pipe[LEAD - 1].last) begin
      tag.valid = 1'b1;
      tag.add = 1'b1;
      tag.shift = RS15;
      tag.kind = P2_FROW;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 7; s++) begin
        tag_pipe[s] <= '0;
      end
    end else begin
      tag_pipe[1] <= tag;
      for (int s = 2; s <= 7; s++) begin
        tag_pipe[s] <= tag_pipe[s - 1];
      end
    end
  end

  assign p1_load = tag_pipe[6].valid;
  assign p1_shift = tag_pipe[6].shift;
  assign p1_set = tag_pipe[6].set;
  assign row_prepare = tag_pipe[5].add;
  assign row_set = tag_pipe[5].set;
  assign p2_kind = tag_pipe[7].valid ? tag_pipe[7].kind : P2_NONE;
  assign p2_index = tag_pipe[7].index;
  assign p2_set = tag_pipe[7].set;
  assign p2_keep = tag_pipe[7].keep;

  // OUTPUT SCALING
  tag_t z_pipe [1:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      z_pipe[1] <= '0;
      z_pipe[2] <= '0;
    end else begin
      z_pipe[1] <= (p2_kind == P2_FSCALE) ? tag_pipe[7] : '0;
      z_pipe[2] <= z_pipe[1];
    end
  end

  assign z_shift = z_pipe[1].valid;
  assign z_round = z_pipe[2].valid;
  assign z_set = z_pipe[2].set;
  assign z_tone = tag_pipe[7].first;

  // TONE MEMORY
  // In each window set A reads row w + 1 in slots 0 and 1, set B writes row w - 1 in slots 3 and 4,
  // set B reads row w + 1 in slots 7 and 8, and set A writes row w in slots 9 and 10.
  // Window 7 reads row 0 of the next pass, and window 0 writes row 7 of set B of the previous one.
  tone_token_t tone_now;
  logic [4:0]  tone_pass;
  logic [8:0]  tone_pass_first;

  always_comb begin
    tone_now = '0;
    tone_pass = pass;
    tone_pass_first = pass_first;
    if (slot == 5'd0 || slot == 5'd1 || slot == 5'd7 || slot == 5'd8) begin
      tone_now.valid = 1'b1;
      tone_now.set = slot >= 5'd7;
      tone_now.step = slot[0] ^ tone_now.set;
      tone_now.row = window + 3'd1;
      if (window == 3'd7) begin
        tone_pass = pass + 5'd1;
        tone_pass_first = pass_first + PASS_TONES;
      end
    end else if (slot == 5'd3 || slot == 5'd4) begin
      tone_now.valid = 1'b1;
      tone_now.write = 1'b1;
      tone_now.set = 1'b1;
      tone_now.step = slot == 5'd4;
      tone_now.row = window - 3'd1;
      if (window == 3'd0) begin
        tone_pass = pass - 5'd1;
        tone_pass_first = pass_first - PASS_TONES;
      end
    end else if (slot == 5'd9 || slot == 5'd10) begin
      tone_now.valid = 1'b1;
      tone_now.write = 1'b1;
      tone_now.step = slot == 5'd10;
      tone_now.row = window;
    end
    tone_now.valid = tone_now.valid && running && tone_pass >= 5'd1 && tone_pass <= 5'(PASSES);
    tone_now.first = tone_now.set ? 8'(tone_pass_first + 9'(LANES)) : tone_pass_first[7:0];
  end

  tone_token_t tone_pipe [1:LEAD + 3];
  logic [2:0]  rotation;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= LEAD + 3; s++) begin
        tone_pipe[s] <= '0;
      end
    end else begin
      tone_pipe[1] <= tone_now;
      for (int s = 2; s <= LEAD + 3; s++) begin
        tone_pipe[s] <= tone_pipe[s - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    rotation <= 3'((9'(tone_pipe[LEAD + 2].first) + 9'(tone_pipe[LEAD + 2].row)) % 9'd6);
  end

  assign tone_request = tone_pipe[LEAD].valid;
  assign tone_write = tone_pipe[LEAD].write;
  assign tone_set = tone_pipe[LEAD].set;
  assign tone_row = tone_pipe[LEAD].row;
  assign tone_step = tone_pipe[LEAD].step;
  assign tone_first = tone_pipe[LEAD].first;

  assign tone_load = tone_pipe[LEAD + 3].valid && !tone_pipe[LEAD + 3].write;
  assign tone_load_set = tone_pipe[LEAD + 3].set;
  assign tone_load_step = tone_pipe[LEAD + 3].step;
  assign tone_load_rotation = rotation;
  assign tone_load_first = tone_pipe[LEAD + 2].first;

  // FINISH
  logic [3:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= drain == 4'd1;
      if (running && tail_end) begin
        drain <= 4'd10;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
    end
  end

endmodule
