diff -ruN a/rtl/fbc.sv b/rtl/fbc.sv
--- a/rtl/fbc.sv
+++ b/rtl/fbc.sv
@@ -124,6 +124,14 @@
   logic [LANES-1:0][127:0] beat_data;
   logic [LANES-1:0]        beat_last;
   logic [LANES-1:0]        beat_take;
+  logic [LANES-1:0]        line_left;
+
+  // Last beat of a line taken at the output, by lane
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      line_left[lane] = comp_valid & comp_ready & comp_last & (comp_slice == 3'(lane));
+    end
+  end
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic [2:0]   push_count;
@@ -161,6 +169,7 @@
       .space_ok(space_ok),
       .line_ok(line_ok),
       .drained(drained),
+      .line_left(line_left[lane]),
       .status(status[lane])
     );
 
diff -ruN a/rtl/fbc_frame_marks.sv b/rtl/fbc_frame_marks.sv
--- a/rtl/fbc_frame_marks.sv
+++ b/rtl/fbc_frame_marks.sv
@@ -0,0 +1,56 @@
+// Frame marks of a lane's lines in flight
+
+module fbc_frame_marks (
+  input  logic clk,
+  input  logic core_reset,
+  input  logic status_clear,
+  input  logic line_end,
+  input  logic frame_end,
+  input  logic line_left,
+  output logic frame_left
+);
+
+  import fbc_pkg::*;
+
+  // One mark per line from its last pixel until its last beat leaves
+  logic [LINE_FIFO_ENTRIES-1:0] marks_q;
+  logic [2:0]                   write_q;
+  logic [2:0]                   read_q;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      write_q <= '0;
+      read_q <= '0;
+    end else begin
+      write_q <= write_q + 3'(line_end);
+      read_q <= read_q + 3'(line_left);
+    end
+  end
+
+  // Clear the marks with the counters, so that a frame still leaving when the
+  // lane is enabled again is never counted. The pointers keep their places,
+  // because that frame's lines still pass the output.
+  always_ff @(posedge clk) begin
+    if (status_clear) begin
+      marks_q <= '0;
+    end else if (line_end) begin
+      marks_q[write_q] <= frame_end;
+    end
+  end
+
+  assign frame_left = line_left & marks_q[read_q];
+
+  // Occupancy check
+  logic [3:0] held;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      held <= '0;
+    end else begin
+      held <= held + 4'(line_end) - 4'(line_left);
+      assert (held + 4'(line_end) <= 4'(LINE_FIFO_ENTRIES));
+      assert (held != 4'd0 || !line_left);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/fbc_input.sv b/rtl/fbc_input.sv
--- a/rtl/fbc_input.sv
+++ b/rtl/fbc_input.sv
@@ -9,6 +9,7 @@
   input  logic                   slice_sof,
   input  logic [29:0]            slice_data,
   input  logic                   slice_ready,
+  input  logic                   frame_left,
   output logic                   in_frame,
   output logic                   in_frame_next,
   output fbc_pkg::frame_config_t frame_cfg,
@@ -119,14 +120,14 @@
     end
   end
 
-  // Count frames, misplaced starts and discarded pixels
+  // Count frames left, misplaced starts and discarded pixels
   always_ff @(posedge clk) begin
     if (status_clear) begin
       frames_done <= 8'd0;
       misplaced_sof <= 8'd0;
       discarded <= 8'd0;
     end else begin
-      if (ending) begin
+      if (frame_left) begin
         frames_done <= frames_done + 8'd1;
       end
       if (accept & in_frame & slice_sof) begin
diff -ruN a/rtl/fbc_lane.sv b/rtl/fbc_lane.sv
--- a/rtl/fbc_lane.sv
+++ b/rtl/fbc_lane.sv
@@ -25,6 +25,7 @@
   input  logic                   space_ok,
   input  logic                   line_ok,
   input  logic                   drained,
+  input  logic                   line_left,
   output fbc_pkg::lane_status_t  status
 );
 
@@ -84,16 +85,21 @@
   logic [7:0]             frames_done;
   logic [7:0]             misplaced_sof;
   logic [7:0]             discarded;
+  logic                   status_clear;
+  logic                   frame_left;
+
+  assign status_clear = core_reset | enable_clear;
 
   fbc_input u_input (
     .clk           (clk),
     .reset         (lane_reset),
-    .status_clear  (core_reset | enable_clear),
+    .status_clear  (status_clear),
     .cfg           (cfg),
     .slice_valid   (slice_valid),
     .slice_sof     (slice_sof),
     .slice_data    (slice_data),
     .slice_ready   (ready),
+    .frame_left    (frame_left),
     .in_frame      (in_frame),
     .in_frame_next (in_frame_next),
     .frame_cfg     (frame_cfg),
@@ -113,6 +119,17 @@
 
   assign line_begin = valid_p1 & tag_p1.first_column;
 
+  // Mark each line's end until its last beat leaves the block
+  fbc_frame_marks u_frame_marks (
+    .clk          (clk),
+    .core_reset   (core_reset),
+    .status_clear (status_clear),
+    .line_end     (valid_p1 & tag_p1.last_column),
+    .frame_end    (~in_frame),
+    .line_left    (line_left),
+    .frame_left   (frame_left)
+  );
+
   assign status.lane_on = lane_on;
   assign status.in_frame = in_frame;
   assign status.frames_done = frames_done;
