// Lane enable, clear and drain control

module fbc_lane_control (
  input  logic clk,
  input  logic core_reset,
  input  logic cfg_enable,
  input  logic in_frame_next,
  input  logic space_ok,
  input  logic line_ok,
  input  logic pipeline_busy,
  input  logic drained,
  output logic ready,
  output logic slice_ready,
  output logic lane_clear,
  output logic enable_clear,
  output logic lane_on,
  output logic gate_enable
);

  typedef enum logic [1:0] {
    OFF,
    CLEAR,
    ACTIVE,
    DRAIN
  } lane_state_t;

  lane_state_t state_q;
  lane_state_t state_next;
  logic        clear_last_q;
  logic        release_q;
  // ENABLE changes that the lane has seen but not yet acted on: a fall while it
  // codes a frame, and a rise while it finishes after such a fall. Each holds
  // until the lane acts on it, so a change undone before then still takes effect.
  logic        disable_seen_q;
  logic        enable_seen_q;

  // Decode the next state
  always_comb begin
    state_next = state_q;
    case (state_q)
      OFF: begin
        if (cfg_enable || enable_seen_q) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (clear_last_q && cfg_enable) begin
          state_next = ACTIVE;
        end else if (clear_last_q) begin
          state_next = OFF;
        end
      end
      ACTIVE: begin
        if ((!cfg_enable || disable_seen_q) && !in_frame_next) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (!pipeline_busy && drained) begin
          state_next = OFF;
        end
      end
    endcase
  end

  // Register the state and the ready. Ready follows the next state, so it falls
  // in the cycle after the last pixel of a frame during which ENABLE fell.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state_q <= OFF;
      clear_last_q <= 1'b0;
      release_q <= 1'b0;
      disable_seen_q <= 1'b0;
      enable_seen_q <= 1'b0;
      ready <= 1'b0;
    end else begin
      state_q <= state_next;
      clear_last_q <= (state_q == CLEAR) & ~clear_last_q;
      release_q <= (state_q == DRAIN) & (state_next == OFF);
      disable_seen_q <= (state_next == ACTIVE) & (disable_seen_q | ((state_q == ACTIVE) & ~cfg_enable));
      enable_seen_q <= (state_next != CLEAR) & (enable_seen_q | (cfg_enable & (disable_seen_q | (state_q == DRAIN))));
      ready <= (state_next == ACTIVE) & space_ok & line_ok;
    end
  end

  assign enable_clear = state_q == CLEAR;
  assign lane_clear = enable_clear | release_q;
  assign lane_on = state_q != OFF;
  assign gate_enable = lane_on | release_q | core_reset;
  assign slice_ready = ready & ~core_reset;

endmodule
