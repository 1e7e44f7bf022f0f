// Configuration ring node

module fbc_ring #(
  parameter int LANES = 4,
  parameter int NODE_ID = 0
) (
  input  logic ring_clk,
  input  logic ring_reset,

  // ring links
  input  logic       ring_in_valid,
  input  logic       ring_in_sop,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic       ring_out_sop,
  output logic [7:0] ring_out_data,

  // settings to the core
  output logic                              settings_request,
  output logic [2:0]                        settings_lane,
  output fbc_pkg::lane_settings_t           settings_data,
  input  logic                              settings_ack,
  input  logic                              refresh_request,

  // status from the core
  input  logic                              status_request,
  input  fbc_pkg::lane_status_t [LANES-1:0] status_data,
  output logic                              status_ack
);

  import fbc_pkg::*;

  localparam logic [6:0] ID_ADDRESS = 7'h70;
  localparam logic [6:0] SCRATCH_ADDRESS = 7'h71;
  localparam logic [31:0] ID_VALUE = {16'h0FBC, 8'(LANES), 8'(NODE_ID)};
  localparam logic [2:0] NO_PACKET = 3'd6;

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] WIDTH = 4'd1;
  localparam logic [3:0] HEIGHT = 4'd2;
  localparam logic [3:0] BPP = 4'd3;
  localparam logic [3:0] RATE = 4'd4;
  localparam logic [3:0] COMMIT = 4'd5;
  localparam logic [3:0] STATUS = 4'd6;

  // Register map reset values: enable, width, height, bpp, start step, shift
  localparam lane_settings_t DEFAULT_SETTINGS = {1'b0, 11'd1024, 12'd1, 4'd8, 4'd2, 4'd6};

  // Clamp a written value to a legal range
  function automatic logic [11:0] saturate(input logic [31:0] value, input logic [11:0] low, input logic [11:0] high);
    if (value < 32'(low)) begin
      saturate = low;
    end else if (value > 32'(high)) begin
      saturate = high;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // Flit position within the packet
  logic        flit;
  logic [2:0]  position;
  logic [2:0]  position_q;
  logic        hit_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [23:0] write_data_q;
  logic [31:0] read_value_q;
  logic [31:0] read_word;
  logic        replace;
  logic [1:0]  byte_index;
  logic [7:0]  read_byte;
  logic        write_strobe;
  logic [31:0] write_value;

  assign flit = ring_in_valid & ~ring_reset;
  assign position = ring_in_sop ? 3'd0 : position_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      position_q <= NO_PACKET;
    end else if (flit && position != NO_PACKET) begin
      position_q <= position + 3'd1;
    end
  end

  // Decode the header flits
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      hit_q <= 1'b0;
      write_q <= 1'b0;
    end else if (flit && position == 3'd0) begin
      hit_q <= ring_in_data == 8'(NODE_ID);
    end else if (flit && position == 3'd1) begin
      write_q <= ring_in_data[7];
    end
  end

  // Take the address, the read value and the write bytes
  always_ff @(posedge ring_clk) begin
    if (flit && position == 3'd1) begin
      address_q <= ring_in_data[6:0];
      read_value_q <= read_word;
    end
    if (flit && position == 3'd2) begin
      write_data_q[7:0] <= ring_in_data;
    end
    if (flit && position == 3'd3) begin
      write_data_q[15:8] <= ring_in_data;
    end
    if (flit && position == 3'd4) begin
      write_data_q[23:16] <= ring_in_data;
    end
  end

  assign write_strobe = flit & hit_q & write_q & (position == 3'd5);
  assign write_value = {ring_in_data, write_data_q};

  // Replace the data flits of a read
  assign replace = hit_q & ~write_q & (position >= 3'd2) & (position <= 3'd5);
  assign byte_index = position[1:0] - 2'd2;
  // byte select by case: a computed part-select base was read differently by the synthesis front end
  always_comb begin
    case (byte_index)
      2'd0: read_byte = read_value_q[7:0];
      2'd1: read_byte = read_value_q[15:8];
      2'd2: read_byte = read_value_q[23:16];
      default: read_byte = read_value_q[31:24];
    endcase
  end

  logic       out_valid_q;
  logic       out_sop_q;
  logic [7:0] out_data_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
    end
    out_sop_q <= ring_in_sop;
    out_data_q <= (flit && replace) ? read_byte : ring_in_data;
  end

  assign ring_out_valid = out_valid_q & ~ring_reset;
  assign ring_out_sop = out_sop_q;
  assign ring_out_data = out_data_q;

  // Registers
  lane_settings_t           committed_q [LANES];
  lane_status_t [LANES-1:0] status_q;
  logic [LANES-1:0]         pending_q;
  logic [LANES-1:0]         in_flight;
  logic [31:0]              scratch_q;
  logic [31:0]              lane_read_word [LANES];

  logic [2:0]       write_lane;
  logic [3:0]       write_offset;
  logic             lane_write;
  logic [LANES-1:0] commit_write;

  assign write_lane = address_q[6:4];
  assign write_offset = address_q[3:0];
  assign lane_write = write_strobe & (32'(write_lane) < LANES);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_settings_t shadow_q;
    logic           selected;
    logic [31:0]    read_value;

    assign selected = lane_write && write_lane == 3'(lane);
    assign commit_write[lane] = selected && write_offset == COMMIT;

    // Write the shadow set with saturation
    always_ff @(posedge ring_clk) begin
      if (ring_reset) begin
        shadow_q <= DEFAULT_SETTINGS;
      end else if (selected) begin
        case (write_offset)
          CTRL: shadow_q.enable <= write_value[0];
          WIDTH: shadow_q.width <= 11'(saturate(write_value, 12'(WIDTH_MIN), 12'(WIDTH_MAX)));
          HEIGHT: shadow_q.height <= saturate(write_value, 12'(HEIGHT_MIN), 12'(HEIGHT_MAX));
          BPP: shadow_q.bpp <= 4'(saturate(write_value, 12'(BPP_MIN), 12'(BPP_MAX)));
          RATE: begin
            shadow_q.start_step <= (write_value[3:0] > 4'(MAX_STEP)) ? 4'(MAX_STEP) : write_value[3:0];
            shadow_q.shift <= write_value[7:4];
          end
          default: ;
        endcase
      end
    end

    // Copy the shadow set on a commit
    always_ff @(posedge ring_clk) begin
      if (ring_reset) begin
        committed_q[lane] <= DEFAULT_SETTINGS;
      end else if (commit_write[lane]) begin
        committed_q[lane] <= shadow_q;
      end
    end

    // Select the lane register addressed by the read
    always_comb begin
      read_value = '0;
      case (ring_in_data[3:0])
        CTRL: read_value = {31'd0, shadow_q.enable};
        WIDTH: read_value = {21'd0, shadow_q.width};
        HEIGHT: read_value = {20'd0, shadow_q.height};
        BPP: read_value = {28'd0, shadow_q.bpp};
        RATE: read_value = {24'd0, shadow_q.shift, shadow_q.start_step};
        COMMIT: read_value = {31'd0, pending_q[lane] | in_flight[lane]};
        STATUS: read_value = {status_q[lane].discarded, status_q[lane].misplaced_sof, status_q[lane].frames_done,
                              6'd0, status_q[lane].in_frame, status_q[lane].lane_on};
        default: ;
      endcase
    end

    assign lane_read_word[lane] = read_value;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      scratch_q <= '0;
    end else if (write_strobe && address_q == SCRATCH_ADDRESS) begin
      scratch_q <= write_value;
    end
  end

  // Settings transfer
  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_LOAD,
    TRANSFER_REQUEST,
    TRANSFER_RELEASE
  } transfer_state_t;

  transfer_state_t  transfer_state_q;
  logic             request_q;
  logic [2:0]       transfer_lane_q;
  lane_settings_t   transfer_set_q;
  logic [2:0]       start_wait_q;
  logic             ack_sync;
  logic             refresh_sync;
  logic             refresh_seen_q;
  logic             refresh_edge;
  logic             start_ready;
  logic [2:0]       next_lane;
  lane_settings_t   next_set;
  logic [LANES-1:0] load_mask;

  fbc_sync2 u_ack_sync (
    .clk(ring_clk),
    .d(settings_ack),
    .q(ack_sync)
  );

  fbc_sync2 u_refresh_sync (
    .clk(ring_clk),
    .d(refresh_request),
    .q(refresh_sync)
  );

  // Hold off transfers and status capture after a ring reset until the
  // acknowledge and request synchronizers hold the core's real state
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      start_wait_q <= 3'd0;
    end else if (start_wait_q != 3'd4) begin
      start_wait_q <= start_wait_q + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      refresh_seen_q <= 1'b0;
    end else begin
      refresh_seen_q <= refresh_sync;
    end
  end

  assign refresh_edge = refresh_sync & ~refresh_seen_q;
  assign start_ready = transfer_state_q == TRANSFER_IDLE && start_wait_q == 3'd4 && !ack_sync && pending_q != '0;

  // Pick the lowest pending lane
  always_comb begin
    next_lane = '0;
    next_set = committed_q[0];
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (pending_q[lane]) begin
        next_lane = 3'(lane);
        next_set = committed_q[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      load_mask[lane] = start_ready && next_lane == 3'(lane);
      in_flight[lane] = transfer_lane_q == 3'(lane) &&
                        (transfer_state_q == TRANSFER_LOAD || transfer_state_q == TRANSFER_REQUEST);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending_q <= '0;
    end else if (refresh_edge) begin
      pending_q <= '1;
    end else begin
      pending_q <= (pending_q & ~load_mask) | commit_write;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      transfer_state_q <= TRANSFER_IDLE;
      request_q <= 1'b0;
    end else begin
      case (transfer_state_q)
        TRANSFER_IDLE: begin
          if (start_ready) begin
            transfer_state_q <= TRANSFER_LOAD;
          end
        end
        TRANSFER_LOAD: begin
          request_q <= 1'b1;
          transfer_state_q <= TRANSFER_REQUEST;
        end
        TRANSFER_REQUEST: begin
          if (ack_sync) begin
            request_q <= 1'b0;
            transfer_state_q <= TRANSFER_RELEASE;
          end
        end
        default: begin
          if (!ack_sync) begin
            transfer_state_q <= TRANSFER_IDLE;
          end
        end
      endcase
    end
  end

  // Load the transfer register one cycle ahead of the request
  always_ff @(posedge ring_clk) begin
    if (start_ready) begin
      transfer_lane_q <= next_lane;
      transfer_set_q <= next_set;
    end
  end

  assign settings_request = request_q;
  assign settings_lane = transfer_lane_q;
  assign settings_data = transfer_set_q;

  // Status capture
  logic status_sync;
  logic status_seen_q;

  fbc_sync2 u_status_sync (
    .clk(ring_clk),
    .d(status_request),
    .q(status_sync)
  );

  // A ring reset lowers the acknowledge at once, and the core may still answer
  // the acknowledge that it cut short by lowering its request and raising the
  // next one. status_sync can meanwhile still show the earlier request. The
  // capture therefore waits, with the acknowledge low, until start_wait_q has
  // counted four ring cycles, so that it takes only a request that the core
  // raised after its data were loaded.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_seen_q <= 1'b0;
      status_q <= '0;
    end else if (start_wait_q == 3'd4) begin
      status_seen_q <= status_sync;
      if (status_sync && !status_seen_q) begin
        status_q <= status_data;
      end
    end
  end

  assign status_ack = status_seen_q;

  // Read the addressed register
  always_comb begin
    read_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (ring_in_data[6:4] == 3'(lane)) begin
        read_word = lane_read_word[lane];
      end
    end
    if (ring_in_data[6:0] == ID_ADDRESS) begin
      read_word = ID_VALUE;
    end
    if (ring_in_data[6:0] == SCRATCH_ADDRESS) begin
      read_word = scratch_q;
    end
  end

endmodule
