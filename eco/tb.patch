diff --git a/tb/fbc_tb.sv b/tb/fbc_tb.sv
index f4d3fb8..079221c 100644
--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -8,8 +8,8 @@ module fbc_tb;
   // vector memories
   localparam int PIXEL_CAP = 131072;
   localparam int BEAT_CAP = 8192;
-  localparam int TABLE_CAP = 8192;
-  localparam int FRAME_CAP = 512;
+  localparam int TABLE_CAP = 32768;
+  localparam int FRAME_CAP = 1024;
 
   // frames file layout, as tests/gen_vectors.py writes it
   localparam int HEADER_WORDS = 16;
@@ -208,6 +208,7 @@ module fbc_tb;
   bit lane_final [LANES];
   bit lane_started [LANES];
   int st_frames [LANES];
+  int count_from [LANES];
   int st_misplaced [LANES];
   int st_discarded [LANES];
   bit status_exact [LANES];
@@ -266,6 +267,17 @@ module fbc_tb;
   int  rotation_checked = 0;
   int  previous_lane = -1;
 
+  // output hold at a chosen beat
+  int  hold_lane = -1;
+  int  hold_beat = 0;
+  bit  hold_reached = 1'b0;
+
+  // STATUS reads beside moving counters
+  bit  watching = 1'b0;
+  int  watchers = 0;
+  int  watch_reads [LANES];
+  int  moving_reads [LANES];
+
   // ring driver and checker
   flit_t       ring_queue [$];
   int          ring_next_id = 1;
@@ -528,14 +540,23 @@ module fbc_tb;
     st_frames[lane] = 0;
     st_misplaced[lane] = 0;
     st_discarded[lane] = 0;
+
+    // frames taken before the enable never count, even when their last beat leaves later
+    count_from[lane] = frame_end[lane];
+    for (int frame = frame_base[lane]; frame < frame_end[lane]; frame++) begin
+      if (!sof_seen[frame]) begin
+        count_from[lane] = frame;
+        break;
+      end
+    end
   endfunction
 
   // commit one frame's settings and wait until the core holds them
-  task automatic configure(int lane, int frame);
+  task automatic configure(int lane, int frame, bit again = 1'b0);
     logic [31:0] ignored;
     int id;
     lane_set_t target = frame_set(frame);
-    if (core_set[lane] == target && (frame_word(frame, F_FLAGS) & DOUBLE_COMMIT) == 0) return;
+    if (!again && core_set[lane] == target && (frame_word(frame, F_FLAGS) & DOUBLE_COMMIT) == 0) return;
     while (ring_reset_pending) @(posedge ring_clk);
     configuring++;
     if ((frame_word(frame, F_FLAGS) & DOUBLE_COMMIT) != 0) begin
@@ -695,7 +716,6 @@ module fbc_tb;
         if (position == frame_word(frame, F_PIXELS) - 1) begin
           frame_done[frame] = 1'b1;
           in_frame[lane] = 1'b0;
-          st_frames[lane]++;
           if (lane_disabling[lane]) begin
             lane_disabling[lane] = 1'b0;
             lane_off[lane] = 1'b1;
@@ -759,6 +779,7 @@ module fbc_tb;
   function automatic void take_beat();
     int lane = int'(comp_slice);
     int frame;
+    bit closes_frame;
     logic [128:0] expected;
     if (lane >= LANES) begin
       miss($sformatf("beat with comp_slice %0d", lane));
@@ -773,6 +794,7 @@ module fbc_tb;
       choose_set(lane, frame);
     end
     expected = beat_mem[beat_ptr[lane]];
+    closes_frame = frame >= 0 && beat_ptr[lane] == frame_word(frame, F_BEAT) + frame_word(frame, F_BEATS) - 1;
     if (expected !== {comp_last, comp_data}) begin
       miss($sformatf("lane %0d %s: got last %0d data %032x, expected last %0d data %032x", lane,
                      beat_place(lane, beat_ptr[lane]), comp_last, comp_data, expected[128],
@@ -801,6 +823,9 @@ module fbc_tb;
         miss($sformatf("lane %0d ended a line that had not begun", lane));
         open_lines[lane] = 0;
       end
+
+      // frames done counts at the edge that takes the last beat of a frame's last line
+      if (closes_frame && frame >= count_from[lane]) st_frames[lane]++;
     end
   endfunction
 
@@ -833,6 +858,7 @@ module fbc_tb;
   always @(negedge clk) begin
     int edge_count;
     bit in_window;
+    bit hold_now;
     edge_count = clk_edges;
     in_window = edge_count >= core_fall + 2 && edge_count <= core_rise + 2;
 
@@ -873,8 +899,14 @@ module fbc_tb;
           miss("comp_data, comp_slice or comp_last changed while comp_ready was low");
         end
       end
-      if (stall) begin
+      hold_now = hold_lane >= 0 && comp_valid && int'(comp_slice) == hold_lane &&
+                 beat_ptr[hold_lane] == hold_beat;
+      if (hold_now) hold_reached = 1'b1;
+      if (stall || hold_now) begin
         comp_ready = 1'b0;
+      end else if (hold_lane >= 0 && hold_reached && !comp_valid) begin
+        // a reset took the held beat, and the sink stays ready through the reset
+        comp_ready = 1'b1;
       end else if (burst_left > 0) begin
         comp_ready = 1'b0;
         burst_left--;
@@ -1580,6 +1612,463 @@ module fbc_tb;
     end
   endtask
 
+  // bench-made frames of mid grey
+  localparam logic [31:0] GREY = {2'b00, 10'd512, 10'd512, 10'd512};
+
+  typedef struct packed {
+    int lane;
+    int width;
+    int height;
+    int bpp;
+  } grey_frame_t;
+
+  grey_frame_t grey_plan [$];
+
+  function automatic void plan_grey(int lane, int width, int height, int bpp, int count = 1);
+    for (int i = 0; i < count; i++) begin
+      grey_plan.push_back('{lane: lane, width: width, height: height, bpp: bpp});
+    end
+  endfunction
+
+  // A grey pixel equals every prediction, so each set codes as three ones and a line of
+  // W pixels as 3 ceil(W / 3) ones ahead of the padding.
+  function automatic logic [127:0] grey_beat(int width, int index);
+    int ones = 3 * ((width + 2) / 3) - 128 * index;
+    if (ones <= 0) return '0;
+    if (ones >= 128) return '1;
+    return ~({128{1'b1}} >> ones);
+  endfunction
+
+  // replace the finished vectors with the planned grey frames
+  function automatic void load_grey();
+    int pixel = 0;
+    int beat = 0;
+    int frame = 0;
+    foreach (grey_plan[i]) begin
+      pixel += grey_plan[i].width * grey_plan[i].height;
+      beat += (grey_plan[i].bpp * grey_plan[i].width + 127) / 128 * grey_plan[i].height;
+    end
+    if (pixel > PIXEL_CAP || beat > BEAT_CAP || grey_plan.size() > FRAME_CAP ||
+        TABLE_BASE + FRAME_WORDS * grey_plan.size() > TABLE_CAP) begin
+      miss("grey frames exceed the testbench memories");
+      finish_bench();
+    end
+    pixel = 0;
+    beat = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      pixel_base[lane] = pixel;
+      beat_base[lane] = beat;
+      frame_base[lane] = frame;
+      foreach (grey_plan[i]) begin
+        if (grey_plan[i].lane == lane) begin
+          int width = grey_plan[i].width;
+          int height = grey_plan[i].height;
+          int line_beats = (grey_plan[i].bpp * width + 127) / 128;
+          int base = TABLE_BASE + FRAME_WORDS * frame;
+          for (int field = 0; field < FRAME_WORDS; field++) table_mem[base + field] = '0;
+          table_mem[base + F_PIXEL] = 32'(pixel);
+          table_mem[base + F_PIXELS] = 32'(width * height);
+          table_mem[base + F_BEAT] = 32'(beat);
+          table_mem[base + F_BEATS] = 32'(line_beats * height);
+          table_mem[base + F_WIDTH] = 32'(width);
+          table_mem[base + F_HEIGHT] = 32'(height);
+          table_mem[base + F_RAW_WIDTH] = 32'(width);
+          table_mem[base + F_RAW_HEIGHT] = 32'(height);
+          table_mem[base + F_RAW_BPP] = 32'(grey_plan[i].bpp);
+          table_mem[base + F_RAW_RATE] = 32'h62;
+          table_mem[base + F_LINE_BEATS] = 32'(line_beats);
+          table_mem[base + F_RATE] = 32'h62;
+          for (int position = 0; position < width * height; position++) begin
+            pixel_mem[pixel++] = position == 0 ? GREY | 32'h4000_0000 : GREY;
+          end
+          for (int line = 0; line < height; line++) begin
+            for (int index = 0; index < line_beats; index++) begin
+              beat_mem[beat++] = {index == line_beats - 1, grey_beat(width, index)};
+            end
+          end
+          sof_seen[frame] = 1'b0;
+          frame_done[frame] = 1'b0;
+          frame_lost[frame] = 1'b0;
+          frame_taken[frame] = 0;
+          set_decided[frame] = 1'b0;
+          frame++;
+        end
+      end
+      pixel_end[lane] = pixel;
+      beat_end[lane] = beat;
+      frame_end[lane] = frame;
+      pix_ptr[lane] = pixel_base[lane];
+      scan_frame[lane] = frame_base[lane];
+      beat_ptr[lane] = beat_base[lane];
+      beat_goal[lane] = beat_end[lane];
+      count_from[lane] = frame_base[lane];
+      src_valid[lane] = 1'b0;
+      gap[lane] = 0;
+      gate[lane] = 0;
+      open_lines[lane] = 0;
+      line_beats_seen[lane] = 0;
+      lane_final[lane] = 1'b0;
+      lane_disabling[lane] = 1'b0;
+      src_hold[lane] = 1'b0;
+    end
+    grey_plan.delete();
+    $display("grey frames loaded: %0d frames, %0d pixels, %0d beats", frame, pixel, beat);
+  endfunction
+
+  function automatic int line_end_beat(int frame, int line);
+    return frame_word(frame, F_BEAT) + (line + 1) * frame_word(frame, F_LINE_BEATS) - 1;
+  endfunction
+
+  function automatic int frame_end_beat(int frame);
+    return frame_word(frame, F_BEAT) + frame_word(frame, F_BEATS) - 1;
+  endfunction
+
+  // hold the output once the chosen beat waits at it
+  task automatic hold_at(int lane, int index, string what);
+    int waited = 0;
+    hold_lane = lane;
+    hold_beat = index;
+    hold_reached = 1'b0;
+    while (!hold_reached && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!hold_reached) begin
+      miss($sformatf("lane %0d: %s never waited at the output", lane, what));
+    end else begin
+      $display("lane %0d: %s held at the output from clk edge %0d", lane, what, clk_edges);
+    end
+  endtask
+
+  function automatic void release_hold();
+    hold_lane = -1;
+  endfunction
+
+  task automatic wait_taken(int lane, int index);
+    int waited = 0;
+    while (beat_ptr[lane] <= index && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (beat_ptr[lane] <= index) miss($sformatf("lane %0d: a released beat was never taken", lane));
+  endtask
+
+  // let several status transfers pass
+  task automatic settle();
+    repeat (30) @(posedge ring_clk);
+  endtask
+
+  // STATUS of a lane whose counters stand still. A negative on leaves bit 0 unchecked, and
+  // whole at 0 compares frames done alone, for a lane whose pixels may still arrive.
+  task automatic expect_status(int lane, int on, bit whole, string when);
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] mask;
+    logic [7:0] discarded;
+    discarded = st_discarded[lane] > 255 ? 8'd255 : 8'(st_discarded[lane]);
+    expected = {discarded, 8'(st_misplaced[lane]), 8'(st_frames[lane]), 6'b0, in_frame[lane], on > 0};
+    mask = whole ? 32'hffff_fffe : 32'h0000_ff00;
+    if (on >= 0) mask[0] = 1'b1;
+    ring_read(16 * lane + STATUS, value);
+    if ((value & mask) !== (expected & mask)) begin
+      miss($sformatf("%s: STATUS of lane %0d reads 0x%08x, expected 0x%08x under mask 0x%08x (%0d frames done)",
+                     when, lane, value, expected & mask, mask, st_frames[lane] % 256));
+    end else begin
+      $display("%s: lane %0d STATUS 0x%08x", when, lane, value);
+    end
+  endtask
+
+  // ENABLE falls while the lane is inside the frame
+  task automatic disable_in_frame(int lane, int frame);
+    logic [31:0] ignored;
+    int id;
+    if (shadow[lane].enable) void'(write_shadow(lane, CTRL, 0));
+    id = send_commit(lane);
+    ring_wait(id, ignored);
+    lane_disabling[lane] = 1'b1;
+    poll_commit(lane);
+    if (frame_done[frame]) begin
+      miss($sformatf("lane %0d: ENABLE 0 arrived after the frame's last pixel, so the disable in mid-frame goes unchecked",
+                     lane));
+    end else begin
+      $display("lane %0d: ENABLE 0 held by the core at pixel %0d of the frame", lane, frame_taken[frame]);
+    end
+  endtask
+
+  // the count stands while the frame's last beat waits, and moves when it leaves
+  task automatic held_frame(int lane, int frame, int on, string name);
+    hold_at(lane, frame_end_beat(frame), {name, " last beat"});
+    while (!frame_done[frame]) @(posedge clk);
+    settle();
+    expect_status(lane, on, 1'b1, {name, " last beat waiting"});
+    release_hold();
+    wait_taken(lane, frame_end_beat(frame));
+    settle();
+    expect_status(lane, on, 1'b1, {name, " last beat taken"});
+  endtask
+
+  // last beats held at the output for many status transfers
+  task automatic held_beat_run();
+    int frame;
+    $display("frames done: last beats held at the output");
+    for (int lane = 0; lane < LANES; lane++) plan_grey(lane, 64 + 3 * lane, 2, 12);
+    for (int lane = 0; lane < LANES; lane++) plan_grey(lane, 100, 3, 8);
+    load_grey();
+
+    for (int lane = 0; lane < LANES; lane++) begin
+      frame = frame_base[lane];
+      configure(lane, frame, 1'b1);
+      gate[lane] = 1;
+
+      // a line that does not end its frame
+      hold_at(lane, line_end_beat(frame, 0), "last beat of line 0");
+      settle();
+      for (int other = 0; other < LANES; other++) begin
+        expect_status(other, 1, 1'b0, $sformatf("lane %0d line 0 end waiting", lane));
+      end
+      release_hold();
+
+      // the frame's last beat, read twice during the hold
+      hold_at(lane, frame_end_beat(frame), "last beat of the frame");
+      while (!frame_done[frame]) @(posedge clk);
+      settle();
+      for (int other = 0; other < LANES; other++) begin
+        expect_status(other, 1, 1'b1, $sformatf("lane %0d frame end waiting", lane));
+      end
+      repeat (40) @(posedge ring_clk);
+      expect_status(lane, 1, 1'b1, $sformatf("lane %0d frame end still waiting", lane));
+      release_hold();
+      wait_taken(lane, frame_end_beat(frame));
+      settle();
+      expect_status(lane, 1, 1'b1, $sformatf("lane %0d frame end taken", lane));
+    end
+
+    // every lane busy, lane 1's last beat held
+    for (int lane = 0; lane < LANES; lane++) configure(lane, frame_base[lane] + 1);
+    for (int lane = 0; lane < LANES; lane++) gate[lane] = 2;
+    hold_at(1, frame_end_beat(frame_base[1] + 1), "last beat of the three-lane frame");
+    for (int lane = 0; lane < LANES; lane++) begin
+      while (!frame_done[frame_base[lane] + 1]) @(posedge clk);
+    end
+    settle();
+    for (int lane = 0; lane < LANES; lane++) expect_status(lane, 1, 1'b1, "three lanes, lane 1 held");
+    release_hold();
+    while (!traffic_done()) @(posedge clk);
+    settle();
+    for (int lane = 0; lane < LANES; lane++) expect_status(lane, 1, 1'b1, "three lanes, all out");
+  endtask
+
+  // ENABLE cleared in mid-frame, and ENABLE set again while the frame's last beat waits
+  task automatic enable_run();
+    int rounds = 12;
+    int offsets [12] = '{0, 8, 14, 15, 16, 17, 18, 19, 20, 21, 30, -1};
+    int frame;
+    int base;
+    logic [31:0] ignored;
+    int id;
+    $display("frames done: ENABLE cleared in mid-frame and set again during the drain");
+    plan_grey(0, 256, 4, 10);
+    plan_grey(2, 64, 4, 6, 2 * rounds + 1);
+    load_grey();
+
+    // lane 0 finishes its frame after ENABLE falls, and counts it when the last beat leaves
+    frame = frame_base[0];
+    configure(0, frame, 1'b1);
+    gate[0] = 1;
+    while (frame_taken[frame] < 64) @(posedge clk);
+    disable_in_frame(0, frame);
+    hold_at(0, frame_end_beat(frame), "last beat of the disabled frame");
+    poll_lane_off(0);
+    settle();
+    expect_status(0, 0, 1'b1, "lane 0 off, last beat waiting");
+    release_hold();
+    wait_taken(0, frame_end_beat(frame));
+    settle();
+    expect_status(0, 0, 1'b1, "lane 0 off, last beat taken");
+
+    // lane 2: frames X and Y in turn, Y disabled in mid-frame and its drain met by an enable
+    base = frame_base[2];
+    configure(2, base, 1'b1);
+    gate[2] = 1;
+    for (int round = 0; round < rounds; round++) begin
+      int x = base + 2 * round;
+      int y = x + 1;
+      int next = x + 2;
+      held_frame(2, x, 1, $sformatf("round %0d frame X", round));
+
+      // ENABLE falls inside frame Y
+      void'(write_shadow(2, CTRL, 0));
+      gate[2] = y - base + 1;
+      while (!sof_seen[y]) @(posedge clk);
+      disable_in_frame(2, y);
+      hold_at(2, frame_end_beat(y), $sformatf("round %0d last beat of frame Y", round));
+      poll_lane_off(2);
+      settle();
+      expect_status(2, 0, 1'b1, $sformatf("round %0d lane 2 off, frame Y waiting", round));
+
+      // ENABLE set again, the held beat released a chosen number of cycles after the COMMIT
+      write_frame_settings(2, next);
+      id = send_commit(2);
+      ring_wait(id, ignored);
+      clear_status(2);
+      lane_off[2] = 1'b0;
+      if (offsets[round] >= 0) begin
+        int ready_after = 0;
+        fork
+          begin
+            repeat (offsets[round]) @(posedge clk);
+            release_hold();
+          end
+          begin
+            while (!slice_ready[2] && ready_after < 400) begin
+              @(posedge clk);
+              ready_after++;
+            end
+          end
+          poll_commit(2);
+        join
+        $display("round %0d: frame Y's last beat released %0d cycles after the COMMIT, lane 2 ready after %0d",
+                 round, offsets[round], ready_after);
+      end else begin
+        poll_commit(2);
+        settle();
+        expect_status(2, 1, 1'b0, $sformatf("round %0d lane 2 enabled again, frame Y waiting", round));
+        release_hold();
+      end
+      gate[2] = next - base + 1;
+      wait_taken(2, frame_end_beat(y));
+    end
+    held_frame(2, base + 2 * rounds, 1, "last frame X");
+    while (!traffic_done()) @(posedge clk);
+  endtask
+
+  // core reset while a frame's last line is still inside
+  task automatic drain_reset_run();
+    int rounds = seed >= 2 ? 1 : 2;
+    int victims [2] = '{1, 2};
+    $display("frames done: core reset while the last line of a frame drains");
+    for (int round = 0; round < rounds; round++) begin
+      plan_grey(0, 64, 3, 9);
+      plan_grey(0, 64, 2, 9);
+      plan_grey(1, 100, 2, 8);
+      plan_grey(1, 70, 1, 8);
+      plan_grey(2, 66, 2, 6);
+      plan_grey(2, 66, 1, 6);
+    end
+    load_grey();
+
+    for (int round = 0; round < rounds; round++) begin
+      int victim = seed >= 2 ? 0 : victims[round];
+      int frame = frame_base[victim] + 2 * round;
+      int index;
+      for (int lane = 0; lane < LANES; lane++) configure(lane, frame_base[lane] + 2 * round, 1'b1);
+      for (int lane = 0; lane < LANES; lane++) gate[lane] = 2 * round + 1;
+
+      // the second seed resets with one beat of the last line already sent
+      if (seed >= 2) begin
+        index = line_end_beat(frame, frame_word(frame, F_HEIGHT) - 2) + 2;
+        hold_at(victim, index, "second beat of the last line");
+      end else begin
+        index = frame_end_beat(frame);
+        hold_at(victim, index, "last beat of the frame");
+      end
+      settle();
+      for (int lane = 0; lane < LANES; lane++) begin
+        expect_status(lane, 1, 1'b0, $sformatf("lane %0d held, before the core reset", victim));
+      end
+      core_reset_pulse(20, 1'b1);
+      release_hold();
+
+      // the lost frames' pixels that still arrive are discarded
+      for (int lane = 0; lane < LANES; lane++) begin
+        while (pix_ptr[lane] < frame_word(frame_base[lane] + 2 * round + 1, F_PIXEL)) @(posedge clk);
+      end
+      settle();
+      for (int lane = 0; lane < LANES; lane++) begin
+        expect_status(lane, 1, 1'b1, $sformatf("lane %0d held, after the core reset", victim));
+      end
+
+      // the next frame counts from 0
+      for (int lane = 0; lane < LANES; lane++) configure(lane, frame_base[lane] + 2 * round + 1);
+      for (int lane = 0; lane < LANES; lane++) gate[lane] = 2 * round + 2;
+      held_frame(victim, frame + 1, 1, "frame after the core reset");
+      for (int lane = 0; lane < LANES; lane++) wait_taken(lane, frame_end_beat(frame_base[lane] + 2 * round + 1));
+      settle();
+      for (int lane = 0; lane < LANES; lane++) expect_status(lane, 1, 1'b1, "frames after the core reset taken");
+    end
+    while (!traffic_done()) @(posedge clk);
+  endtask
+
+  // the value read lies between the counts before and after the read's window
+  task automatic watch_status(int lane);
+    logic [31:0] value;
+    int low;
+    int high;
+    watchers++;
+    while (watching) begin
+      low = st_frames[lane];
+      repeat (24) @(posedge ring_clk);
+      ring_read(16 * lane + STATUS, value);
+      high = st_frames[lane];
+      watch_reads[lane]++;
+      if (high != low) moving_reads[lane]++;
+      if (((int'(value[15:8]) - low) & 255) > high - low) begin
+        miss($sformatf("STATUS of lane %0d reads %0d frames done while the count went from %0d to %0d",
+                       lane, value[15:8], low % 256, high % 256));
+      end
+    end
+    watchers--;
+  endtask
+
+  // frames of one line back to back on every lane, through the counter's wrap
+  task automatic wrap_run();
+    int frames = 270;
+    int wrap_frame;
+    $display("frames done: frames of one line back to back, reads while the counters move");
+    full_rate = 1'b0;
+    ready_percent = 85;
+    plan_grey(0, 64, 1, 6, frames);
+    plan_grey(1, 65, 1, 7, frames);
+    plan_grey(2, 66, 1, 12, frames);
+    load_grey();
+    for (int lane = 0; lane < LANES; lane++) configure(lane, frame_base[lane], 1'b1);
+    wrap_frame = frame_base[0] + (256 - (st_frames[0] + 1) % 256) % 256;
+    watching = 1'b1;
+    for (int lane = 0; lane < LANES; lane++) begin
+      automatic int this_lane = lane;
+      watch_reads[lane] = 0;
+      moving_reads[lane] = 0;
+      fork
+        watch_status(this_lane);
+      join_none
+    end
+    for (int lane = 0; lane < LANES; lane++) gate[lane] = frames;
+
+    // lane 0 at 255, then at 0
+    for (int step = 0; step < 2; step++) begin
+      hold_at(0, frame_end_beat(wrap_frame + step), $sformatf("last beat of frame %0d", wrap_frame + step - frame_base[0]));
+      if (st_frames[0] % 256 != (step == 0 ? 255 : 0)) begin
+        miss($sformatf("the wrap check holds lane 0 at count %0d", st_frames[0] % 256));
+      end
+      settle();
+      for (int lane = 0; lane < LANES; lane++) begin
+        expect_status(lane, 1, 1'b0, step == 0 ? "before the wrap" : "after the wrap");
+      end
+      release_hold();
+    end
+
+    while (!traffic_done()) @(posedge clk);
+    watching = 1'b0;
+    while (watchers > 0) @(posedge ring_clk);
+    for (int lane = 0; lane < LANES; lane++) begin
+      $display("lane %0d: %0d STATUS reads beside traffic, %0d while the count moved", lane, watch_reads[lane],
+               moving_reads[lane]);
+      if (moving_reads[lane] < 10) begin
+        miss($sformatf("only %0d STATUS reads of lane %0d met a moving count", moving_reads[lane], lane));
+      end
+    end
+  endtask
+
   function automatic bit traffic_done();
     for (int lane = 0; lane < LANES; lane++) begin
       if (beat_ptr[lane] < beat_goal[lane]) return 1'b0;
@@ -1588,6 +2077,17 @@ module fbc_tb;
     return 1'b1;
   endfunction
 
+  // clk cycles allowed for the frames-done checks on bench-made frames
+  function automatic real phase_cycles();
+    case (test_name)
+      "review": return 40000.0;
+      "lanes": return 80000.0;
+      "core_reset": return 30000.0;
+      "registers": return 60000.0;
+      default: return 0.0;
+    endcase
+  endfunction
+
   // run options by test name
   task automatic choose_options();
     case (test_name)
@@ -1679,6 +2179,7 @@ module fbc_tb;
       lane_final[lane] = 1'b0;
       lane_started[lane] = 1'b0;
       st_frames[lane] = 0;
+      count_from[lane] = frame_base[lane];
       st_misplaced[lane] = 0;
       st_discarded[lane] = 0;
       status_exact[lane] = 1'b1;
@@ -1729,7 +2230,7 @@ module fbc_tb;
     for (int lane = 0; lane < LANES; lane++) begin
       if (pixel_end[lane] - pixel_base[lane] > longest) longest = pixel_end[lane] - pixel_base[lane];
     end
-    limit_ns = (3.0 * longest + 40000.0) * period_ns;
+    limit_ns = (3.0 * longest + 40000.0 + phase_cycles()) * period_ns;
     fork
       begin
         #(limit_ns);
@@ -1806,6 +2307,20 @@ module fbc_tb;
       $display("FIGURE traffic_end_ns %0.1f", last_accept_ns);
       if (rate < 1.0) miss($sformatf("workload reached %0.4f pixels per lane cycle, not 1.0", rate));
     end
+
+    // frames-done checks on bench-made frames
+    case (test_name)
+      "review": held_beat_run();
+      "lanes": enable_run();
+      "core_reset": drain_reset_run();
+      "registers": wrap_run();
+      default: ;
+    endcase
+    if (phase_cycles() > 0) begin
+      $display("frames-done checks ended at %0.1f ns", $realtime);
+      repeat (300) @(posedge clk);
+      check_status();
+    end
     finish_bench();
   end
 
