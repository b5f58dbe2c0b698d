// Cholesky sequencer of one lane group: loading pass, then eight columns, left-looking.
module fpd_whiten_chol (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,

  // COVARIANCE REQUEST
  // The caller registers the request into the bank ports.
  output logic       request,
  output logic       request_write,
  output logic       request_gain,       // write data is the gain, not the rounded result
  output logic [5:0] request_offset,     // r * 8 + c

  // BANK PIPELINE
  output logic       norm_apply,
  output logic       norm_diagonal,
  output logic       max_update,
  output logic       max_first,
  output logic       load_compute,
  output logic       total_compute,
  output logic       shift_compute,

  // LANE DATAPATH
  output logic       op_load,
  output logic [3:0] op_code,
  output logic [3:0] op_index,
  output logic       p1_load,
  output logic [1:0] p1_shift,
  output logic [3:0] p2_kind,
  output logic [3:0] p2_index,
  output logic       rsqrt_exponent,
  output logic       rsqrt_shift,
  output logic       gain_shift,
  output logic       gain_round,

  output logic       done
);

  // OP CODES
  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_RN = 4'd1;
  localparam logic [3:0] OP_CDIAG = 4'd2;
  localparam logic [3:0] OP_CMAC = 4'd3;
  localparam logic [3:0] OP_T1F = 4'd4;
  localparam logic [3:0] OP_T1 = 4'd5;
  localparam logic [3:0] OP_T2 = 4'd6;
  localparam logic [3:0] OP_NY = 4'd7;
  localparam logic [3:0] OP_CSCALE = 4'd8;

  // RESULT KINDS
  localparam logic [3:0] P2_NONE = 4'd0;
  localparam logic [3:0] P2_ROW = 4'd1;
  localparam logic [3:0] P2_DIAG = 4'd2;
  localparam logic [3:0] P2_T1 = 4'd3;
  localparam logic [3:0] P2_T3 = 4'd4;
  localparam logic [3:0] P2_Y = 4'd5;
  localparam logic [3:0] P2_LSCALE = 4'd6;

  // ROUNDING SHIFTS
  localparam logic [1:0] RS9 = 2'd0;
  localparam logic [1:0] RS13 = 2'd1;
  localparam logic [1:0] RS14 = 2'd2;
  localparam logic [1:0] RS15 = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    LOADING,
    COLUMN,
    GAP
  } state_t;

  typedef struct packed {
    logic       valid;
    logic       diagonal_read;   // loading pass
    logic       first;
    logic       final_read;
    logic       pivot_row;       // r == j
    logic       last;            // u == j
    logic [2:0] row;
    logic [2:0] term;            // u: 0 reads Rs(r, j), u > 0 reads L(r, u - 1)
  } token_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] shift;
    logic [3:0] kind;
    logic [3:0] index;
  } tag_t;

  state_t     state;
  logic [6:0] phase;
  logic [2:0] column;
  logic [2:0] read_row;
  logic [2:0] read_term;
  logic       reads_left;

  // READ TOKENS
  token_t token;
  token_t token_pipe [1:6];

  logic [5:0] read_offset;

  always_comb begin
    token = '0;
    read_offset = 6'd0;
    if (state == LOADING && !phase[0] && phase < 7'd16) begin
      token.valid = 1'b1;
      token.diagonal_read = 1'b1;
      token.first = phase == 7'd0;
      token.final_read = phase == 7'd14;
      read_offset = 6'(phase[3:1] * 4'd9);
    end else if (state == COLUMN && !phase[0] && reads_left) begin
      token.valid = 1'b1;
      token.pivot_row = read_row == column;
      token.last = read_term == column;
      token.row = read_row;
      token.term = read_term;
      if (read_term == 3'd0) begin
        read_offset = {read_row, column};
      end else begin
        read_offset = {read_row, read_term - 3'd1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 6; s++) begin
        token_pipe[s] <= '0;
      end
    end else begin
      token_pipe[1] <= token;
      for (int s = 2; s <= 6; s++) begin
        token_pipe[s] <= token_pipe[s - 1];
      end
    end
  end

  // BANK CONTROLS
  logic load_step [1:3];

  assign norm_apply = token_pipe[2].valid && !token_pipe[2].diagonal_read && token_pipe[2].term == 3'd0;
  assign norm_diagonal = token_pipe[2].pivot_row;
  assign max_update = token_pipe[3].valid && token_pipe[3].diagonal_read;
  assign max_first = token_pipe[3].first;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_step[1] <= 1'b0;
      load_step[2] <= 1'b0;
      load_step[3] <= 1'b0;
    end else begin
      load_step[1] <= max_update && token_pipe[3].final_read;
      load_step[2] <= load_step[1];
      load_step[3] <= load_step[2];
    end
  end

  assign load_compute = load_step[1];
  assign total_compute = load_step[2];
  assign shift_compute = load_step[3];

  // RESULT TAGS
  tag_t tag;
  tag_t tag_pipe [1:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 1; s <= 6; s++) begin
        tag_pipe[s] <= '0;
      end
    end else begin
      tag_pipe[1] <= tag;
      for (int s = 2; s <= 6; s++) begin
        tag_pipe[s] <= tag_pipe[s - 1];
      end
    end
  end

  assign p1_load = tag_pipe[5].valid;
  assign p1_shift = tag_pipe[5].shift;
  assign p2_kind = tag_pipe[6].valid ? tag_pipe[6].kind : P2_NONE;
  assign p2_index = tag_pipe[6].index;

  // RECIPROCAL SQUARE ROOT
  logic newton_second;
  logic rsqrt_issue;
  logic gain_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsqrt_exponent <= 1'b0;
      rsqrt_shift <= 1'b0;
      rsqrt_issue <= 1'b0;
      gain_shift <= 1'b0;
      gain_round <= 1'b0;
      gain_ready <= 1'b0;
    end else begin
      rsqrt_exponent <= p2_kind == P2_DIAG;
      rsqrt_shift <= rsqrt_exponent;
      rsqrt_issue <= rsqrt_shift;
      gain_shift <= p2_kind == P2_Y && newton_second;
      gain_round <= gain_shift;
      gain_ready <= gain_round;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      newton_second <= 1'b0;
    end else if (rsqrt_issue) begin
      newton_second <= 1'b0;
    end else if (p2_kind == P2_Y) begin
      newton_second <= 1'b1;
    end
  end

  // COLUMN SCALE
  // Scale ops and all writes go on even phases, the slots of this group at the banks.
  logic       scale_active;
  logic       scale_first;
  logic [2:0] scale_row;
  logic       scale_issue;
  logic       column_end;

  assign scale_issue = scale_active && !phase[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_active <= 1'b0;
      scale_first <= 1'b0;
      scale_row <= 3'd0;
    end else if (gain_ready) begin
      scale_active <= 1'b1;
      scale_first <= 1'b1;
      scale_row <= column + 3'd1;
    end else if (scale_issue) begin
      scale_first <= 1'b0;
      if (scale_row == 3'd7 || column == 3'd7) begin
        scale_active <= 1'b0;
      end
      scale_row <= scale_row + 3'd1;
    end
  end

  // OPS
  logic read_op;

  assign read_op = token_pipe[6].valid && !token_pipe[6].diagonal_read;

  always_comb begin
    op_code = OP_NONE;
    op_index = 4'd0;
    tag = '0;
    if (read_op) begin
      op_index = {1'b0, token_pipe[6].term - 3'd1};
      if (token_pipe[6].term == 3'd0) begin
        op_code = OP_RN;
      end else if (token_pipe[6].pivot_row) begin
        op_code = OP_CDIAG;
      end else begin
        op_code = OP_CMAC;
      end
      if (token_pipe[6].last) begin
        tag.valid = 1'b1;
        tag.shift = RS15;
        tag.kind = token_pipe[6].pivot_row ? P2_DIAG : P2_ROW;
        tag.index = 4'd6 + {1'b0, token_pipe[6].row};
      end
    end else if (rsqrt_issue) begin
      op_code = OP_T1F;
      tag = '{valid: 1'b1, shift: RS15, kind: P2_T1, index: 4'd0};
    end else if (p2_kind == P2_T1) begin
      op_code = OP_T2;
      tag = '{valid: 1'b1, shift: RS13, kind: P2_T3, index: 4'd0};
    end else if (p2_kind == P2_T3) begin
      op_code = OP_NY;
      tag = '{valid: 1'b1, shift: RS14, kind: P2_Y, index: 4'd0};
    end else if (p2_kind == P2_Y && !newton_second) begin
      op_code = OP_T1;
      tag = '{valid: 1'b1, shift: RS15, kind: P2_T1, index: 4'd0};
    end else if (scale_issue && column != 3'd7) begin
      op_code = OP_CSCALE;
      op_index = 4'd6 + {1'b0, scale_row};
      tag = '{valid: 1'b1, shift: RS9, kind: P2_LSCALE, index: {1'b0, scale_row}};
    end
  end

  assign op_load = op_code != OP_NONE;

  // REQUESTS
  always_comb begin
    request = token.valid;
    request_offset = read_offset;
    request_write = 1'b0;
    request_gain = 1'b0;
    column_end = 1'b0;
    if (scale_issue && scale_first) begin
      request = 1'b1;
      request_write = 1'b1;
      request_gain = 1'b1;
      request_offset = {column, column};
      column_end = column == 3'd7;
    end else if (p2_kind == P2_LSCALE) begin
      request = 1'b1;
      request_write = 1'b1;
      request_offset = {p2_index[2:0], column};
      column_end = p2_index[2:0] == 3'd7;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      phase <= 7'd0;
      column <= 3'd0;
      read_row <= 3'd0;
      read_term <= 3'd0;
      reads_left <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      phase <= phase + 7'd1;
      if (token.valid && state == COLUMN) begin
        if (read_term == column) begin
          read_term <= 3'd0;
          read_row <= read_row + 3'd1;
          if (read_row == 3'd7) begin
            reads_left <= 1'b0;
          end
        end else begin
          read_term <= read_term + 3'd1;
        end
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOADING;
            phase <= 7'd0;
          end
        end
        LOADING: begin
          if (phase == 7'd19) begin
            state <= COLUMN;
            phase <= 7'd0;
            column <= 3'd0;
            read_row <= 3'd0;
            read_term <= 3'd0;
            reads_left <= 1'b1;
          end
        end
        COLUMN: begin
          if (column_end) begin
            if (column == 3'd7) begin
              state <= IDLE;
              done <= 1'b1;
            end else begin
              state <= GAP;
            end
          end
        end
        default: begin
          state <= COLUMN;
          phase <= 7'd0;
          column <= column + 3'd1;
          read_row <= column + 3'd1;
          read_term <= 3'd0;
          reads_left <= 1'b1;
        end
      endcase
    end
  end

  // CHECKS
  // The checks start at the first reset, because the registers hold their power-up values before it.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic [3:0] op_sources;

  assign op_sources = 4'(read_op) + 4'(rsqrt_issue) + 4'(p2_kind == P2_T1 || p2_kind == P2_T3 || (p2_kind == P2_Y && !newton_second)) + 4'(scale_issue && column != 3'd7);

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (op_sources <= 4'd1);
      assert (!(token.valid && (request_write || p2_kind == P2_LSCALE || (scale_issue && scale_first))));
      if (request) begin
        assert (!phase[0]);
      end
    end
  end
`endif

endmodule
