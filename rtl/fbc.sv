// jollytail-fbc frame compressor

module fbc #(
  parameter int LANES = 3,
  parameter int NODE_ID = 0
) (
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // slice links
  input  logic [LANES-1:0]    slice_valid,
  input  logic [LANES-1:0]    slice_sof,
  input  logic [30*LANES-1:0] slice_data,
  output logic [LANES-1:0]    slice_ready,

  // compressed output
  output logic         comp_valid,
  output logic [127:0] comp_data,
  output logic [2:0]   comp_slice,
  output logic         comp_last,
  input  logic         comp_ready,

  // scanout feedthrough
  input  logic [511:0] ft_in_data,
  input  logic [31:0]  ft_in_side,
  output logic [511:0] ft_out_data,
  output logic [31:0]  ft_out_side,

  // configuration ring
  input  logic       ring_in_valid,
  input  logic       ring_in_sop,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic       ring_out_sop,
  output logic [7:0] ring_out_data,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  import fbc_pkg::*;

  // Resets
  logic core_reset;
  logic ring_reset;

  fbc_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  fbc_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  // Settings and status crossing
  logic                      settings_request;
  logic [2:0]                settings_lane;
  lane_settings_t            settings_data;
  logic                      settings_ack;
  logic                      refresh_request;
  logic                      status_request;
  lane_status_t [LANES-1:0]  status_data;
  logic                      status_ack;
  frame_config_t [LANES-1:0] cfg;
  logic [LANES-1:0]          cfg_enable;
  lane_status_t [LANES-1:0]  status;

  fbc_ring #(
    .LANES(LANES),
    .NODE_ID(NODE_ID)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .settings_request(settings_request),
    .settings_lane(settings_lane),
    .settings_data(settings_data),
    .settings_ack(settings_ack),
    .refresh_request(refresh_request),
    .status_request(status_request),
    .status_data(status_data),
    .status_ack(status_ack)
  );

  fbc_cfg_sync #(
    .LANES(LANES)
  ) u_cfg_sync (
    .clk(clk),
    .core_reset(core_reset),
    .settings_request(settings_request),
    .settings_lane(settings_lane),
    .settings_data(settings_data),
    .settings_ack(settings_ack),
    .refresh_request(refresh_request),
    .cfg(cfg),
    .cfg_enable(cfg_enable),
    .status(status),
    .status_request(status_request),
    .status_data(status_data),
    .status_ack(status_ack)
  );

  // Lanes and their rate buffers
  logic [LANES-1:0]        beat_valid;
  logic [LANES-1:0][127:0] beat_data;
  logic [LANES-1:0]        beat_last;
  logic [LANES-1:0]        beat_take;
  logic [LANES-1:0]        line_left;

  // Last beat of a line taken at the output, by lane
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      line_left[lane] = comp_valid & comp_ready & comp_last & (comp_slice == 3'(lane));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0]   push_count;
    logic [255:0] push_words;
    logic         line_open;
    logic [6:0]   line_beats;
    logic         line_close;
    logic [7:0]   line_words;
    logic         line_begin;
    logic         lane_clear;
    logic         space_ok;
    logic         line_ok;
    logic         drained;

    fbc_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk),
      .core_reset(core_reset),
      .scan_en(scan_en),
      .cfg(cfg[lane]),
      .cfg_enable(cfg_enable[lane]),
      .slice_valid(slice_valid[lane]),
      .slice_sof(slice_sof[lane]),
      .slice_data(slice_data[30 * lane +: 30]),
      .slice_ready(slice_ready[lane]),
      .push_count(push_count),
      .push_words(push_words),
      .line_open(line_open),
      .line_beats(line_beats),
      .line_close(line_close),
      .line_words(line_words),
      .line_begin(line_begin),
      .lane_clear(lane_clear),
      .space_ok(space_ok),
      .line_ok(line_ok),
      .drained(drained),
      .line_left(line_left[lane]),
      .status(status[lane])
    );

    fbc_ratebuf u_ratebuf (
      .clk(clk),
      .core_reset(core_reset),
      .lane_clear(lane_clear),
      .push_count(push_count),
      .push_words(push_words),
      .line_open(line_open),
      .line_beats(line_beats),
      .line_close(line_close),
      .line_words(line_words),
      .line_begin(line_begin),
      .space_ok(space_ok),
      .line_ok(line_ok),
      .drained(drained),
      .beat_valid(beat_valid[lane]),
      .beat_data(beat_data[lane]),
      .beat_last(beat_last[lane]),
      .beat_take(beat_take[lane])
    );
  end

  // Merge
  fbc_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk(clk),
    .core_reset(core_reset),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_take(beat_take),
    .comp_valid(comp_valid),
    .comp_data(comp_data),
    .comp_slice(comp_slice),
    .comp_last(comp_last),
    .comp_ready(comp_ready)
  );

  // Feedthrough
  logic [543:0] feedthrough_out;

  fbc_feedthrough u_feedthrough (
    .clk(clk),
    .data_in({ft_in_side, ft_in_data}),
    .data_out(feedthrough_out)
  );

  assign ft_out_data = feedthrough_out[511:0];
  assign ft_out_side = feedthrough_out[543:512];

  // Scan chains are stitched by the flow
  assign scan_out = '0;

endmodule
