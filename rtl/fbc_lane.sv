// One compression lane

module fbc_lane #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  fbc_pkg::frame_config_t cfg,
  input  logic                   cfg_enable,
  input  logic                   slice_valid,
  input  logic                   slice_sof,
  input  logic [29:0]            slice_data,
  output logic                   slice_ready,
  output logic [2:0]             push_count,
  output logic [255:0]           push_words,
  output logic                   line_open,
  output logic [6:0]             line_beats,
  output logic                   line_close,
  output logic [7:0]             line_words,
  output logic                   line_begin,
  output logic                   lane_clear,
  input  logic                   space_ok,
  input  logic                   line_ok,
  input  logic                   drained,
  input  logic                   line_left,
  output fbc_pkg::lane_status_t  status
);

  // Carry the position flags with the pixel
  typedef struct packed {
    logic       frame_start;
    logic       first_column;
    logic       last_column;
    logic       last_of_set;
    logic [9:0] column;
    logic [8:0] set_index;
  } pixel_tag_t;

  logic lane_clk;
  logic lane_reset;
  logic ready;
  logic enable_clear;
  logic lane_on;
  logic gate_enable;
  logic in_frame;
  logic in_frame_next;
  logic pipeline_busy;

  // Control the lane and its clock gate
  fbc_lane_control u_control (
    .clk           (clk),
    .core_reset    (core_reset),
    .cfg_enable    (cfg_enable),
    .in_frame_next (in_frame_next),
    .space_ok      (space_ok),
    .line_ok       (line_ok),
    .pipeline_busy (pipeline_busy),
    .drained       (drained),
    .ready         (ready),
    .slice_ready   (slice_ready),
    .lane_clear    (lane_clear),
    .enable_clear  (enable_clear),
    .lane_on       (lane_on),
    .gate_enable   (gate_enable)
  );

  fbc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  assign lane_reset = core_reset | lane_clear;

  // Register the input on the free clock
  fbc_pkg::frame_config_t frame_cfg;
  logic                   valid_p1;
  logic [29:0]            pixel_p1;
  logic                   first_line_p1;
  pixel_tag_t             tag_p1;
  logic [7:0]             frames_done;
  logic [7:0]             misplaced_sof;
  logic [7:0]             discarded;
  logic                   status_clear;
  logic                   frame_left;

  assign status_clear = core_reset | enable_clear;

  fbc_input u_input (
    .clk           (clk),
    .reset         (lane_reset),
    .status_clear  (status_clear),
    .cfg           (cfg),
    .slice_valid   (slice_valid),
    .slice_sof     (slice_sof),
    .slice_data    (slice_data),
    .slice_ready   (ready),
    .frame_left    (frame_left),
    .in_frame      (in_frame),
    .in_frame_next (in_frame_next),
    .frame_cfg     (frame_cfg),
    .pixel_valid   (valid_p1),
    .pixel         (pixel_p1),
    .frame_start   (tag_p1.frame_start),
    .first_line    (first_line_p1),
    .first_column  (tag_p1.first_column),
    .last_column   (tag_p1.last_column),
    .last_of_set   (tag_p1.last_of_set),
    .column        (tag_p1.column),
    .set_index     (tag_p1.set_index),
    .frames_done   (frames_done),
    .misplaced_sof (misplaced_sof),
    .discarded     (discarded)
  );

  assign line_begin = valid_p1 & tag_p1.first_column;

  // Mark each line's end until its last beat leaves the block
  fbc_frame_marks u_frame_marks (
    .clk          (clk),
    .core_reset   (core_reset),
    .status_clear (status_clear),
    .line_end     (valid_p1 & tag_p1.last_column),
    .frame_end    (~in_frame),
    .line_left    (line_left),
    .frame_left   (frame_left)
  );

  assign status.lane_on = lane_on;
  assign status.in_frame = in_frame;
  assign status.frames_done = frames_done;
  assign status.misplaced_sof = misplaced_sof;
  assign status.discarded = discarded;

  // Move the valid bits and tags on the lane clock
  logic       valid_p2;
  logic       valid_p3;
  logic       valid_p4;
  logic       valid_p5;
  pixel_tag_t tag_p2;
  pixel_tag_t tag_p3;
  pixel_tag_t tag_p4;
  pixel_tag_t tag_p5;
  logic       first_line_p2;

  always_ff @(posedge lane_clk) begin
    if (lane_reset) begin
      valid_p2 <= 1'b0;
      valid_p3 <= 1'b0;
      valid_p4 <= 1'b0;
      valid_p5 <= 1'b0;
    end else begin
      valid_p2 <= valid_p1;
      valid_p3 <= valid_p2;
      valid_p4 <= valid_p3;
      valid_p5 <= valid_p4;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (valid_p1) begin
      tag_p2 <= tag_p1;
      first_line_p2 <= first_line_p1;
    end
    if (valid_p2) begin
      tag_p3 <= tag_p2;
    end
    if (valid_p3) begin
      tag_p4 <= tag_p3;
    end
    if (valid_p4) begin
      tag_p5 <= tag_p4;
    end
  end

  // Convert the colour
  logic [9:0]         y_p2;
  logic signed [10:0] co_p2;
  logic signed [10:0] cg_p2;

  fbc_color u_color (
    .clk   (lane_clk),
    .load  (valid_p1),
    .pixel (pixel_p1),
    .y     (y_p2),
    .co    (co_p2),
    .cg    (cg_p2)
  );

  // Fetch the neighbours from the line buffer
  logic signed [10:0] difference_y;
  logic signed [10:0] difference_co;
  logic signed [10:0] difference_cg;
  logic [9:0]         base_y;
  logic signed [10:0] base_co;
  logic signed [10:0] base_cg;
  logic [9:0]         recon_y;
  logic signed [10:0] recon_co;
  logic signed [10:0] recon_cg;

  fbc_linebuf u_linebuf (
    .clk                    (lane_clk),
    .reset                  (lane_reset),
    .read_valid             (valid_p1),
    .read_column            (tag_p1.column),
    .read_first_line        (first_line_p1),
    .neighbour_valid        (valid_p2),
    .neighbour_column       (tag_p2.column[1:0]),
    .neighbour_first_column (tag_p2.first_column),
    .neighbour_first_line   (first_line_p2),
    .difference_y           (difference_y),
    .difference_co          (difference_co),
    .difference_cg          (difference_cg),
    .base_y                 (base_y),
    .base_co                (base_co),
    .base_cg                (base_cg),
    .write_valid            (valid_p5),
    .write_column           (tag_p5.column),
    .write_last_column      (tag_p5.last_column),
    .recon_y                (recon_y),
    .recon_co               (recon_co),
    .recon_cg               (recon_cg)
  );

  logic [9:0]         y_p3;
  logic signed [10:0] co_p3;
  logic signed [10:0] cg_p3;

  always_ff @(posedge lane_clk) begin
    if (valid_p2) begin
      y_p3 <= y_p2;
      co_p3 <= co_p2;
      cg_p3 <= cg_p2;
    end
  end

  // Switch the settings when the frame's first pixel enters the pre-loop stage,
  // which is behind the previous frame's last rate decision.
  fbc_pkg::frame_config_t cfg_p4;

  always_ff @(posedge lane_clk) begin
    if (valid_p2 && tag_p2.frame_start) begin
      cfg_p4 <= frame_cfg;
    end
  end

  // Step of the pixel's set, from rate control
  logic [3:0] step;

  // Reconstruct each component
  logic signed [12:0] q_y;
  logic signed [12:0] q_co;
  logic signed [12:0] q_cg;
  logic [3:0]         size_y;
  logic [3:0]         size_co;
  logic [3:0]         size_cg;

  fbc_recon #(
    .WIDTH (10),
    .LOW   (0),
    .HIGH  (1023)
  ) u_recon_y (
    .clk             (lane_clk),
    .load_precompute (valid_p3),
    .step            (step),
    .sample          (y_p3),
    .difference      (difference_y),
    .base            (base_y),
    .first_column    (tag_p3.first_column),
    .load_loop       (valid_p4),
    .recon           (recon_y),
    .quantized       (q_y),
    .size            (size_y)
  );

  fbc_recon #(
    .WIDTH (11),
    .LOW   (-1023),
    .HIGH  (1023)
  ) u_recon_co (
    .clk             (lane_clk),
    .load_precompute (valid_p3),
    .step            (step),
    .sample          (co_p3),
    .difference      (difference_co),
    .base            (base_co),
    .first_column    (tag_p3.first_column),
    .load_loop       (valid_p4),
    .recon           (recon_co),
    .quantized       (q_co),
    .size            (size_co)
  );

  fbc_recon #(
    .WIDTH (11),
    .LOW   (-1023),
    .HIGH  (1023)
  ) u_recon_cg (
    .clk             (lane_clk),
    .load_precompute (valid_p3),
    .step            (step),
    .sample          (cg_p3),
    .difference      (difference_cg),
    .base            (base_cg),
    .first_column    (tag_p3.first_column),
    .load_loop       (valid_p4),
    .recon           (recon_cg),
    .quantized       (q_cg),
    .size            (size_cg)
  );

  // Group the sets
  logic               set_valid;
  logic [38:0]        set_q_y;
  logic [38:0]        set_q_co;
  logic [38:0]        set_q_cg;
  logic [3:0]         set_size_y;
  logic [3:0]         set_size_co;
  logic [3:0]         set_size_cg;
  logic [4:0]         set_zig_y;
  logic [4:0]         set_zig_co;
  logic [4:0]         set_zig_cg;
  logic [1:0]         set_count;
  logic               set_first;
  logic               set_last;
  logic               set_frame_start;
  logic [8:0]         set_number;
  logic [7:0]         set_cost;
  logic               group_busy;
  logic               packer_busy;

  fbc_group u_group (
    .clk             (lane_clk),
    .reset           (lane_reset),
    .pixel_valid     (valid_p5),
    .q_y             (q_y),
    .q_co            (q_co),
    .q_cg            (q_cg),
    .size_y          (size_y),
    .size_co         (size_co),
    .size_cg         (size_cg),
    .first_column    (tag_p5.first_column),
    .last_column     (tag_p5.last_column),
    .last_of_set     (tag_p5.last_of_set),
    .frame_start     (tag_p5.frame_start),
    .set_index       (tag_p5.set_index),
    .set_valid       (set_valid),
    .set_q_y         (set_q_y),
    .set_q_co        (set_q_co),
    .set_q_cg        (set_q_cg),
    .set_size_y      (set_size_y),
    .set_size_co     (set_size_co),
    .set_size_cg     (set_size_cg),
    .set_zig_y       (set_zig_y),
    .set_zig_co      (set_zig_co),
    .set_zig_cg      (set_zig_cg),
    .set_count       (set_count),
    .set_first       (set_first),
    .set_last        (set_last),
    .set_frame_start (set_frame_start),
    .set_number      (set_number),
    .set_cost        (set_cost),
    .busy            (group_busy)
  );

  // Choose the steps
  fbc_ratectl u_ratectl (
    .clk        (lane_clk),
    .reset      (lane_reset),
    .frame_config (cfg_p4),
    .cost_valid (set_valid),
    .cost       (set_cost),
    .cost_set   (set_number),
    .cost_first (set_first),
    .pixel_set  (tag_p3.set_index),
    .pixel_step (step)
  );

  // Pack the coded words
  fbc_packer u_packer (
    .clk             (lane_clk),
    .reset           (lane_reset),
    .frame_config    (cfg_p4),
    .set_valid       (set_valid),
    .set_q_y         (set_q_y),
    .set_q_co        (set_q_co),
    .set_q_cg        (set_q_cg),
    .set_size_y      (set_size_y),
    .set_size_co     (set_size_co),
    .set_size_cg     (set_size_cg),
    .set_zig_y       (set_zig_y),
    .set_zig_co      (set_zig_co),
    .set_zig_cg      (set_zig_cg),
    .set_count       (set_count),
    .set_first       (set_first),
    .set_last        (set_last),
    .set_frame_start (set_frame_start),
    .set_number      (set_number),
    .set_cost        (set_cost),
    .push_count      (push_count),
    .push_words      (push_words),
    .line_open       (line_open),
    .line_beats      (line_beats),
    .line_close      (line_close),
    .line_words      (line_words),
    .busy            (packer_busy)
  );

  assign pipeline_busy = valid_p1 | valid_p2 | valid_p3 | valid_p4 | valid_p5 | group_busy | packer_busy;

endmodule
