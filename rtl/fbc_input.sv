// Slice input register and frame tracking

module fbc_input (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   status_clear,
  input  fbc_pkg::frame_config_t cfg,
  input  logic                   slice_valid,
  input  logic                   slice_sof,
  input  logic [29:0]            slice_data,
  input  logic                   slice_ready,
  input  logic                   frame_left,
  output logic                   in_frame,
  output logic                   in_frame_next,
  output fbc_pkg::frame_config_t frame_cfg,
  output logic                   pixel_valid,
  output logic [29:0]            pixel,
  output logic                   frame_start,
  output logic                   first_line,
  output logic                   first_column,
  output logic                   last_column,
  output logic                   last_of_set,
  output logic [9:0]             column,
  output logic [8:0]             set_index,
  output logic [7:0]             frames_done,
  output logic [7:0]             misplaced_sof,
  output logic [7:0]             discarded
);

  // Track the position of the next pixel
  logic [9:0]  column_q;
  logic [11:0] line_q;
  logic [8:0]  set_q;
  logic [1:0]  position_q;
  logic        first_line_q;
  logic        last_column_q;
  logic        last_line_q;

  // Classify the accepted pixel
  logic accept;
  logic starting;
  logic enter;
  logic ending;

  assign accept = slice_valid & slice_ready;
  assign starting = accept & ~in_frame & slice_sof;
  assign enter = accept & (in_frame | slice_sof);
  assign ending = enter & last_column_q & last_line_q;
  assign in_frame_next = (in_frame | starting) & ~ending;

  // Count columns, sets and lines
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      column_q <= 10'd0;
      line_q <= 12'd0;
      set_q <= 9'd0;
      position_q <= 2'd0;
      first_line_q <= 1'b1;
      last_column_q <= 1'b0;
      last_line_q <= 1'b0;
    end else if (enter) begin
      in_frame <= in_frame_next;
      if (last_column_q) begin
        column_q <= 10'd0;
        set_q <= 9'd0;
        position_q <= 2'd0;
        last_column_q <= 1'b0;
        if (last_line_q) begin
          line_q <= 12'd0;
          first_line_q <= 1'b1;
          last_line_q <= 1'b0;
        end else begin
          line_q <= line_q + 12'd1;
          first_line_q <= 1'b0;
          last_line_q <= line_q == frame_cfg.height - 12'd2;
        end
      end else begin
        column_q <= column_q + 10'd1;
        last_column_q <= ~starting & (column_q == 10'(frame_cfg.width - 11'd2));
        if (position_q == 2'd2) begin
          position_q <= 2'd0;
          set_q <= set_q + 9'd1;
        end else begin
          position_q <= position_q + 2'd1;
        end
        if (starting) begin
          last_line_q <= cfg.height == 12'd1;
        end
      end
    end
  end

  // Latch the frame's settings
  always_ff @(posedge clk) begin
    if (starting) begin
      frame_cfg <= cfg;
    end
  end

  // Register the pixel and its flags
  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_valid <= 1'b0;
    end else begin
      pixel_valid <= enter;
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      pixel <= slice_data;
      frame_start <= starting;
      first_line <= first_line_q;
      first_column <= column_q == 10'd0;
      last_column <= last_column_q;
      last_of_set <= last_column_q | (position_q == 2'd2);
      column <= column_q;
      set_index <= set_q;
    end
  end

  // Count frames left, misplaced starts and discarded pixels
  always_ff @(posedge clk) begin
    if (status_clear) begin
      frames_done <= 8'd0;
      misplaced_sof <= 8'd0;
      discarded <= 8'd0;
    end else begin
      if (frame_left) begin
        frames_done <= frames_done + 8'd1;
      end
      if (accept & in_frame & slice_sof) begin
        misplaced_sof <= misplaced_sof + 8'd1;
      end
      if (accept & ~in_frame & ~slice_sof & (discarded != 8'hff)) begin
        discarded <= discarded + 8'd1;
      end
    end
  end

endmodule
