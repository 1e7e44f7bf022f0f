// Settings and status crossing, core side

module fbc_cfg_sync #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic core_reset,

  // settings from the ring
  input  logic                               settings_request,
  input  logic [2:0]                         settings_lane,
  input  fbc_pkg::lane_settings_t            settings_data,
  output logic                               settings_ack,
  output logic                               refresh_request,

  // settings to the lanes
  output fbc_pkg::frame_config_t [LANES-1:0] cfg,
  output logic [LANES-1:0]                   cfg_enable,

  // status to the ring
  input  fbc_pkg::lane_status_t [LANES-1:0]  status,
  output logic                               status_request,
  output fbc_pkg::lane_status_t [LANES-1:0]  status_data,
  input  logic                               status_ack
);

  import fbc_pkg::*;

  // Capture on the rising edge of the synchronized request
  logic           request_sync;
  logic           request_seen_q;
  logic           capture;
  logic           capture_valid_q;
  logic [2:0]     capture_lane_q;
  lane_settings_t capture_set_q;

  fbc_sync2 u_request_sync (
    .clk(clk),
    .d(settings_request),
    .q(request_sync)
  );

  assign capture = request_sync & ~request_seen_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_seen_q <= 1'b0;
      capture_valid_q <= 1'b0;
    end else begin
      request_seen_q <= request_sync;
      capture_valid_q <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      capture_lane_q <= settings_lane;
      capture_set_q <= settings_data;
    end
  end

  // Acknowledge from the edge that captures the set
  assign settings_ack = request_seen_q;

  // Derive the budget and the set count
  // The later stages read the capture register directly. It cannot change
  // before the ring has seen this acknowledge and raised a new request, which
  // takes far longer than the three cycles used here.
  logic        budget_valid_q;
  logic [13:0] budget_q;
  logic [8:0]  sets_q;
  logic [19:0] sets_product;

  // Divide by 3 through the reciprocal 683/2048, exact below 2048
  assign sets_product = 20'(capture_set_q.width + 11'd2) * 20'd683;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      budget_valid_q <= 1'b0;
    end else begin
      budget_valid_q <= capture_valid_q;
    end
    if (capture_valid_q) begin
      budget_q <= 14'(capture_set_q.bpp * capture_set_q.width);
      sets_q <= 9'(sets_product >> 11);
    end
  end

  // Derive the beat count and the room left for the first two sets
  logic        limit_valid_q;
  logic [6:0]  beats_q;
  logic [13:0] limit_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      limit_valid_q <= 1'b0;
    end else begin
      limit_valid_q <= budget_valid_q;
    end
    if (budget_valid_q) begin
      beats_q <= 7'((budget_q + 14'd127) >> 7);
      limit_q <= budget_q - 14'(sets_q) * 14'd3 - 14'd67;
    end
  end

  // Find the smallest first step whose two worst-case sets and tail fit the budget
  // The room is positive for every legal setting (at least 251 bits), so it is
  // kept unsigned.
  logic [3:0] minimum_step;
  logic [3:0] first_step;

  always_comb begin
    minimum_step = 4'(MAX_STEP);
    for (int step = MAX_STEP; step >= 0; step--) begin
      if ({5'd0, worst_set(4'(step)), 1'b0} <= limit_q) begin
        minimum_step = 4'(step);
      end
    end
    first_step = (capture_set_q.start_step > minimum_step) ? capture_set_q.start_step : minimum_step;
  end

  // Present the whole set to its lane in one cycle
  logic [LANES-1:0] received_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic present;

    assign present = limit_valid_q && capture_lane_q == 3'(lane);

    always_ff @(posedge clk) begin
      if (core_reset) begin
        cfg_enable[lane] <= 1'b0;
        received_q[lane] <= 1'b0;
      end else if (present) begin
        cfg_enable[lane] <= capture_set_q.enable;
        received_q[lane] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (present) begin
        cfg[lane].width <= capture_set_q.width;
        cfg[lane].height <= capture_set_q.height;
        cfg[lane].bpp <= capture_set_q.bpp;
        cfg[lane].start_step <= capture_set_q.start_step;
        cfg[lane].shift <= capture_set_q.shift;
        cfg[lane].budget <= budget_q;
        cfg[lane].sets <= sets_q;
        cfg[lane].beats <= beats_q;
        cfg[lane].first_step <= first_step;
      end
    end
  end

  // Ask for every lane's set after a core reset
  // The request stays low for 32 cycles after the reset so that the ring sees a
  // fresh rising edge even when a second reset arrives while it is still high.
  logic [4:0] refresh_wait_q;
  logic       refresh_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      refresh_wait_q <= '0;
      refresh_q <= 1'b0;
    end else begin
      if (refresh_wait_q != '1) begin
        refresh_wait_q <= refresh_wait_q + 5'd1;
      end
      refresh_q <= refresh_wait_q == '1 && received_q != '1;
    end
  end

  assign refresh_request = refresh_q;

  // Send the status word continuously
  typedef enum logic [1:0] {
    STATUS_LOAD,
    STATUS_RAISE,
    STATUS_WAIT
  } status_state_t;

  status_state_t status_state_q;
  logic          status_request_q;
  logic          status_ack_sync;
  logic [5:0]    status_wait_q;
  logic          status_load;

  fbc_sync2 u_status_ack_sync (
    .clk(clk),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // Hold the status word and the request after a core reset
  // A core reset lowers the request at once, but a request that it cuts short
  // may already be in the ring's synchronizer. The ring then still takes
  // status_data and raises its acknowledge, up to three ring cycles after the
  // request fell. The sender therefore keeps status_data and keeps its request
  // low for 63 core cycles after the reset (nearly eight ring cycles at the
  // nominal clocks), by which time such an acknowledge has risen and reached
  // status_ack_sync. It then waits for the acknowledge to fall, as after any
  // transfer, so no acknowledge of the cut request answers a later one.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_wait_q <= '0;
    end else if (status_wait_q != '1) begin
      status_wait_q <= status_wait_q + 6'd1;
    end
  end

  assign status_load = status_state_q == STATUS_LOAD && status_wait_q == '1 && !status_ack_sync && !core_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      status_state_q <= STATUS_LOAD;
      status_request_q <= 1'b0;
    end else begin
      case (status_state_q)
        STATUS_LOAD: begin
          if (status_load) begin
            status_state_q <= STATUS_RAISE;
          end
        end
        STATUS_RAISE: begin
          status_request_q <= 1'b1;
          status_state_q <= STATUS_WAIT;
        end
        default: begin
          if (status_ack_sync) begin
            status_request_q <= 1'b0;
            status_state_q <= STATUS_LOAD;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_data <= status;
    end
  end

  assign status_request = status_request_q;

endmodule
