// First-path pick: first detection, peak within the span, then climb while the power rises.
module fpd_pick (
  input  logic        clk,
  input  logic        gclk,           // back-end datapath clock
  input  logic        rst,
  input  logic        start,
  input  logic [5:0]  span,

  // CELL STREAM
  input  logic        e_valid,
  input  logic [5:0]  e_index,
  input  logic [31:0] e_power,
  input  logic [31:0] e_prev_power,
  input  logic [31:0] e_next_power,
  input  logic [37:0] e_sum,
  input  logic [5:0]  e_count,
  input  logic        e_detect,

  // RESULT AT THE REPORTED TAP
  output logic        done,
  output logic        found,
  output logic [5:0]  up,
  output logic [31:0] prev_power,
  output logic [31:0] power,
  output logic [31:0] next_power,
  output logic [37:0] sum,
  output logic [5:0]  count
);

  typedef enum logic [1:0] {
    SEARCH,
    WINDOW,
    CLIMB,
    FINISHED
  } state_t;

  state_t      state;
  logic [6:0]  window_end;
  logic        higher;
  logic        capture;

  assign higher = e_power > power;

  // STATE
  always_ff @(posedge clk) begin
    if (rst || start) begin
      state <= SEARCH;
      found <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= e_valid && (e_index == 6'd63);
      if (e_valid) begin
        case (state)
          SEARCH: begin
            if (e_detect) begin
              found <= 1'b1;
              state <= ((span == 6'd0) || (e_index == 6'd63)) ? CLIMB : WINDOW;
            end
          end
          WINDOW: begin
            if ({1'b0, e_index} == window_end) begin
              state <= higher ? CLIMB : FINISHED;
            end
          end
          CLIMB: begin
            if (!higher) begin
              state <= FINISHED;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // CAPTURE
  // Tap 0 is captured by default, since the report shows it when nothing is detected.
  always_comb begin
    capture = 1'b0;
    if (e_valid) begin
      case (state)
        SEARCH: capture = e_detect || (e_index == 6'd0);
        WINDOW: capture = higher;
        CLIMB: capture = higher;
        default: capture = 1'b0;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (e_valid && (state == SEARCH) && e_detect) begin
      window_end <= 7'(e_index) + 7'(span);
    end
    if (capture) begin
      up <= e_index;
      prev_power <= e_prev_power;
      power <= e_power;
      next_power <= e_next_power;
      sum <= e_sum;
      count <= e_count;
    end
  end

endmodule
