// Frame marks of a lane's lines in flight

module fbc_frame_marks (
  input  logic clk,
  input  logic core_reset,
  input  logic status_clear,
  input  logic line_end,
  input  logic frame_end,
  input  logic line_left,
  output logic frame_left
);

  import fbc_pkg::*;

  // One mark per line from its last pixel until its last beat leaves
  logic [LINE_FIFO_ENTRIES-1:0] marks_q;
  logic [2:0]                   write_q;
  logic [2:0]                   read_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_q <= '0;
      read_q <= '0;
    end else begin
      write_q <= write_q + 3'(line_end);
      read_q <= read_q + 3'(line_left);
    end
  end

  // Clear the marks with the counters, so that a frame still leaving when the
  // lane is enabled again is never counted. The pointers keep their places,
  // because that frame's lines still pass the output.
  always_ff @(posedge clk) begin
    if (status_clear) begin
      marks_q <= '0;
    end else if (line_end) begin
      marks_q[write_q] <= frame_end;
    end
  end

  assign frame_left = line_left & marks_q[read_q];

  // Occupancy check
  logic [3:0] held;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      held <= '0;
    end else begin
      held <= held + 4'(line_end) - 4'(line_left);
      assert (held + 4'(line_end) <= 4'(LINE_FIFO_ENTRIES));
      assert (held != 4'd0 || !line_left);
    end
  end

endmodule
