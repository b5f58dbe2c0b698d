// Occasion sequencer of the partition.
module fpd_seq
  import fpd_pkg::*;
#(
  parameter int LANE_LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  occ_cmd,
  input  logic [15:0] occ_param,
  input  logic        covariance_done,
  input  logic        whiten_done,
  input  logic        return_done,
  output logic        occasion_clear,
  output logic        loading,
  output logic        covariance_enable,
  output logic        whiten_start,
  output logic        whiten_active,
  output logic        transform_prepare,
  output logic        transform_start,
  output logic        transform_active,
  output logic [9:0]  window_start,
  output logic [3:0]  load_shift,
  output logic [1:0]  comb_offset,
  output logic [4:0]  ret_shift,
  output logic        busy,
  output logic        error
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT,
    WHITEN,
    TRANSFORM
  } state_t;

  localparam int WAIT_BITS = $clog2(COV_WAIT + 1);

  state_t               state;
  logic [WAIT_BITS-1:0] wait_count;
  logic                 open_command;
  logic                 start_command;
  logic                 abort_command;

  // COMMANDS
  assign open_command = occ_cmd == OCC_OPEN;
  assign start_command = occ_cmd == OCC_START && state == LOAD;
  assign abort_command = occ_cmd == OCC_ABORT;

  assign occasion_clear = open_command || abort_command;
  assign whiten_start = state == WAIT && wait_count == '0 && !open_command && !abort_command;
  assign transform_prepare = start_command;
  assign transform_start = state == WHITEN && whiten_done && !open_command && !abort_command;

  // STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= '0;
    end else if (abort_command) begin
      state <= IDLE;
    end else if (open_command) begin
      state <= LOAD;
    end else begin
      unique case (state)
        IDLE: begin
        end
        LOAD: begin
          if (start_command) begin
            state <= WAIT;
            wait_count <= WAIT_BITS'(COV_WAIT - 1);
          end
        end
        WAIT: begin
          if (wait_count == '0) begin
            state <= WHITEN;
          end else begin
            wait_count <= wait_count - 1'b1;
          end
        end
        WHITEN: begin
          if (whiten_done) begin
            state <= TRANSFORM;
          end
        end
        TRANSFORM: begin
          if (return_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign loading = state == LOAD;
  // The covariance stops issuing products LANE_LATENCY + 1 cycles before the whitening start, so that a late
  // covariance leaves no product in the lanes when the whitening unit takes them.
  assign covariance_enable = state == LOAD || (state == WAIT && wait_count > WAIT_BITS'(LANE_LATENCY));
  assign whiten_active = state == WHITEN;
  assign transform_active = state == TRANSFORM;
  assign busy = state != IDLE;

  // PARAMETERS
  always_ff @(posedge clk) begin
    if (rst) begin
      window_start <= '0;
      load_shift <= '0;
      comb_offset <= '0;
      ret_shift <= '0;
    end else begin
      if (open_command) begin
        window_start <= occ_param[15:6];
        load_shift <= occ_param[5:2];
        comb_offset <= occ_param[1:0];
      end
      if (start_command) begin
        ret_shift <= occ_param[4:0];
      end
    end
  end

  // COVARIANCE-LATE ERROR
  always_ff @(posedge clk) begin
    if (rst) begin
      error <= 1'b0;
    end else if (open_command) begin
      error <= 1'b0;
    end else if (whiten_start && !covariance_done) begin
      error <= 1'b1;
    end
  end

endmodule
