// fbc top-level testbench

module fbc_tb;

  localparam int LANES = 3;
  localparam int NODE_ID = 0;

  // vector memories
  localparam int PIXEL_CAP = 131072;
  localparam int BEAT_CAP = 8192;
  localparam int TABLE_CAP = 32768;
  localparam int FRAME_CAP = 1024;

  // frames file layout, as tests/gen_vectors.py writes it
  localparam int HEADER_WORDS = 16;
  localparam int LANE_WORDS = 8;
  localparam int TABLE_BASE = HEADER_WORDS + LANES * LANE_WORDS;
  localparam int FRAME_WORDS = 20;
  localparam int CORE_RESET_AT = 1;
  localparam int CORE_RESET_CYCLES = 2;
  localparam int RING_RESET_AT = 3;
  localparam int RING_RESET_CYCLES = 4;
  localparam int STALL_AT = 5;
  localparam int STALL_CYCLES = 6;

  // frame record fields
  localparam int F_PIXEL = 0;
  localparam int F_PIXELS = 1;
  localparam int F_BEAT = 2;
  localparam int F_BEATS = 3;
  localparam int F_WIDTH = 4;
  localparam int F_RAW_WIDTH = 6;
  localparam int F_RAW_HEIGHT = 7;
  localparam int F_RAW_BPP = 8;
  localparam int F_RAW_RATE = 9;
  localparam int F_FLAGS = 10;
  localparam int F_DELAY = 11;
  localparam int F_DISABLE_AT = 12;
  localparam int F_HEIGHT = 5;
  localparam int F_LINE_BEATS = 14;
  localparam int F_RATE = 15;
  localparam int F_ALT_BEAT = 16;
  localparam int F_ALT_WIDTH = 17;
  localparam int F_ALT_HEIGHT = 18;
  localparam int F_ALT_RATE = 19;

  // frame flags
  localparam int DISABLE = 1;
  localparam int REENABLE = 2;
  localparam int DELAY_ENABLE = 4;
  localparam int DOUBLE_COMMIT = 8;
  localparam int DISABLE_AT_BEAT = 16;
  localparam int ALTERNATE = 32;

  // register map
  localparam int CTRL = 0;
  localparam int WIDTH = 1;
  localparam int HEIGHT = 2;
  localparam int BPP = 3;
  localparam int RATE = 4;
  localparam int COMMIT = 5;
  localparam int STATUS = 6;
  localparam int ID_ADDR = 'h70;
  localparam int SCRATCH_ADDR = 'h71;
  localparam logic [31:0] ID_VALUE = {16'h0FBC, 8'(LANES), 8'(NODE_ID)};

  // ring clock: 10 ns, slightly off so that its phase sweeps the core clock
  localparam real RING_HALF_NS = 5.007;
  localparam real RING_PERIOD_NS = 2.0 * RING_HALF_NS;
  localparam int NEVER = 32'h3fffffff;

  typedef struct packed {
    logic        enable;
    logic [10:0] width;
    logic [11:0] height;
    logic [3:0]  bpp;
    logic [7:0]  rate;
  } lane_set_t;

  localparam lane_set_t DEFAULT_SET = '{enable: 1'b0, width: 11'd1024, height: 12'd1, bpp: 4'd8,
                                        rate: 8'h62};

  typedef struct packed {
    logic        valid;
    logic        sop;
    logic [7:0]  data;
    logic        last;
    logic [23:0] id;
  } flit_t;

  typedef struct packed {
    logic        valid;
    logic        sop;
    logic [7:0]  data;
    logic        last;
    logic [23:0] id;
    logic        replace;
    logic [7:0]  index;
  } expect_t;

  // ports
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  ring_clk = 1'b0;
  logic                  ring_rst_n = 1'b0;
  logic [LANES-1:0]      slice_valid = '0;
  logic [LANES-1:0]      slice_sof = '0;
  logic [30*LANES-1:0]   slice_data = '0;
  logic [LANES-1:0]      slice_ready;
  logic                  comp_valid;
  logic [127:0]          comp_data;
  logic [2:0]            comp_slice;
  logic                  comp_last;
  logic                  comp_ready = 1'b0;
  logic [511:0]          ft_in_data = '0;
  logic [31:0]           ft_in_side = '0;
  logic [511:0]          ft_out_data;
  logic [31:0]           ft_out_side;
  logic                  ring_in_valid = 1'b0;
  logic                  ring_in_sop = 1'b0;
  logic [7:0]            ring_in_data = '0;
  logic                  ring_out_valid;
  logic                  ring_out_sop;
  logic [7:0]            ring_out_data;
  logic                  scan_en = 1'b0;
  logic                  test_mode = 1'b0;
  logic [15:0]           scan_in = '0;
  logic [15:0]           scan_out;

  fbc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .slice_valid(slice_valid),
    .slice_sof(slice_sof),
    .slice_data(slice_data),
    .slice_ready(slice_ready),
    .comp_valid(comp_valid),
    .comp_data(comp_data),
    .comp_slice(comp_slice),
    .comp_last(comp_last),
    .comp_ready(comp_ready),
    .ft_in_data(ft_in_data),
    .ft_in_side(ft_in_side),
    .ft_out_data(ft_out_data),
    .ft_out_side(ft_out_side),
    .ring_in_valid(ring_in_valid),
    .ring_in_sop(ring_in_sop),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_sop(ring_out_sop),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 1.25;
  bit    probe_off = 1'b1;
  bit    full_rate = 1'b0;
  int    gap_percent = 0;
  int    gap_max = 1;
  int    ready_percent = 100;
  int    burst_permille = 0;
  int    burst_min = 1;
  int    burst_max = 1;

  // vectors
  logic [31:0]  pixel_mem [PIXEL_CAP];
  logic [128:0] beat_mem [BEAT_CAP];
  logic [31:0]  table_mem [TABLE_CAP];

  // progress and verdict
  int misses = 0;
  int clk_edges = 0;
  int ring_edges = 0;
  bit finished = 1'b0;

  // per-lane stream state
  int pixel_base [LANES];
  int pixel_end [LANES];
  int beat_base [LANES];
  int beat_end [LANES];
  int frame_base [LANES];
  int frame_end [LANES];
  int pix_ptr [LANES];
  int scan_frame [LANES];
  bit src_valid [LANES];
  logic [31:0] src_word [LANES];
  int gap [LANES];
  int gate [LANES];
  int beat_ptr [LANES];
  int beat_goal [LANES];
  int open_lines [LANES];
  int accepted [LANES];
  int beats_checked [LANES];
  int frame_start_edge [LANES];
  int most_open [LANES];
  int held_off [LANES];
  bit in_frame [LANES];
  bit lane_off [LANES];
  bit lane_disabling [LANES];
  bit lane_final [LANES];
  bit lane_started [LANES];
  int st_frames [LANES];
  int count_from [LANES];
  int st_misplaced [LANES];
  int st_discarded [LANES];
  bit status_exact [LANES];
  bit src_hold [LANES];
  int line_beats_seen [LANES];

  // per-frame state
  bit sof_seen [FRAME_CAP];
  bit frame_done [FRAME_CAP];
  bit frame_lost [FRAME_CAP];
  int frame_taken [FRAME_CAP];
  bit set_decided [FRAME_CAP];

  // settings as the ring holds them and as the core holds them
  lane_set_t shadow [LANES];
  lane_set_t committed [LANES];
  lane_set_t core_set [LANES];

  // output and feedthrough state
  bit           held_valid = 1'b0;
  logic [131:0] held_beat = '0;
  int           burst_left = 0;
  bit           stall = 1'b0;
  bit           gaps_paused = 1'b0;
  logic [543:0] ft_history [2];
  int           ft_driven = 0;
  int           total_accepted = 0;
  int           first_accept = -1;
  int           last_accept = -1;
  real          first_accept_ns = 0.0;
  real          last_accept_ns = 0.0;

  // reset windows, in edges of each clock
  int  core_fall = 0;
  int  core_rise = NEVER;
  bit  core_boundary_done = 1'b1;
  bit  core_quiet = 1'b1;
  int  ring_fall = 0;
  int  ring_rise = NEVER;
  int  ring_hold_until = 0;
  bit  ring_junk = 1'b0;
  bit  ring_reset_pending = 1'b0;
  int  configuring = 0;
  bit  review_reset_done = 1'b0;
  int  transfer_resets = 0;
  int  new_set_frames = 0;

  // resets with the synchronisers bypassed (test_mode 1)
  bit  core_bypass = 1'b0;
  bit  ring_bypass = 1'b0;

  // grant order after an output stall
  int  beats_taken = 0;
  int  rotation_first = NEVER;
  int  rotation_last = NEVER;
  int  rotation_checked = 0;
  int  previous_lane = -1;

  // output hold at a chosen beat
  int  hold_lane = -1;
  int  hold_beat = 0;
  bit  hold_reached = 1'b0;

  // output hold at the beat that ends a frame, for each lane
  int  end_hold [LANES] = '{default: -1};

  // COMMITs whose transfer may still be under way
  bit  commit_open [LANES];

  // STATUS reads beside moving counters
  bit  watching = 1'b0;
  int  watchers = 0;
  int  watch_reads [LANES];
  int  moving_reads [LANES];

  // ring driver and checker
  flit_t       ring_queue [$];
  int          ring_next_id = 1;
  int          ring_done_id = 0;
  logic [31:0] ring_response [int];
  int          ring_last_flit_edge [int];
  logic [31:0] ring_accumulator = '0;
  expect_t     ring_expect = '0;
  int          ring_index = -1;
  logic [7:0]  ring_node = '0;
  bit          ring_read_here = 1'b0;

  // ring edge that takes flit 1 of a timed read
  real         flit_one_ns [int];
  int          flit_one_edge [int];

  // model STATUS of each lane, with the time at which it took each value
  localparam int HISTORY = 512;
  bit          history_on = 1'b0;
  real         history_ns [LANES][HISTORY];
  logic [31:0] history_word [LANES][HISTORY];
  int          history_size [LANES];
  real         frames_moved_ns [LANES];

  // The ring may still hold a word loaded a few status transfers back, so a read is compared
  // with every value that the model held over this long a window.
  localparam real PRE_RESET_NS = 24.0 * RING_PERIOD_NS;
  localparam real SENT_NS = 40.0 * RING_PERIOD_NS;

  // Frames done read beside a frame end released at a chosen clk edge. The core holds each
  // status word for two ring periods before the ring takes it, and the new count must show
  // within one status transfer (about 6 ring cycles) plus three ring edges for the ring's
  // synchroniser and one more ring cycle for the core's.
  localparam real HELD_NS = 2.0 * RING_PERIOD_NS;
  localparam real SHOWN_NS = 10.0 * RING_PERIOD_NS;
  localparam int  OFFSET_BINS = 10;
  int          frame_ends = 0;
  int          early_reads = 0;
  int          late_reads = 0;
  int          offset_hits [OFFSET_BINS];
  real         earliest_new_ns = 1.0e9;
  real         latest_old_ns = -1.0e9;

  // random numbers, one generator for each clock domain
  longint unsigned core_random_state;
  longint unsigned ring_random_state;

  function automatic int unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[47:16];
  endfunction

  function automatic int unsigned core_random();
    return next_random(core_random_state);
  endfunction

  function automatic int unsigned ring_random();
    return next_random(ring_random_state);
  endfunction

  // misses and the verdict
  function automatic void finish_bench();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", clk_edges);
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d misses)", misses);
    end
    $finish;
  endfunction

  function automatic void miss(string text);
    misses++;
    $display("MISS at %0.3f ns: %s", $realtime, text);
    if (misses >= 40) finish_bench();
  endfunction

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
  end

  // table access
  function automatic int frame_word(int frame, int field);
    return int'(table_mem[TABLE_BASE + FRAME_WORDS * frame + field]);
  endfunction

  function automatic int lane_word(int lane, int field);
    return int'(table_mem[HEADER_WORDS + LANE_WORDS * lane + field]);
  endfunction

  function automatic int header_word(int field);
    return int'(table_mem[field]);
  endfunction

  // register saturation
  function automatic lane_set_t frame_set(int frame);
    lane_set_t set;
    set.enable = 1'b1;
    set.width = saturate_width(frame_word(frame, F_RAW_WIDTH));
    set.height = saturate_height(frame_word(frame, F_RAW_HEIGHT));
    set.bpp = saturate_bpp(frame_word(frame, F_RAW_BPP));
    set.rate = saturate_rate(frame_word(frame, F_RAW_RATE));
    return set;
  endfunction

  // WIDTH, HEIGHT and BPP saturate the whole 32-bit value, RATE its START_STEP field
  function automatic logic [10:0] saturate_width(logic [31:0] raw);
    return 11'(raw < 64 ? 64 : (raw > 1024 ? 1024 : raw));
  endfunction

  function automatic logic [11:0] saturate_height(logic [31:0] raw);
    return 12'(raw < 1 ? 1 : (raw > 4095 ? 4095 : raw));
  endfunction

  function automatic logic [3:0] saturate_bpp(logic [31:0] raw);
    return 4'(raw < 6 ? 6 : (raw > 12 ? 12 : raw));
  endfunction

  function automatic logic [7:0] saturate_rate(logic [31:0] raw);
    return {raw[7:4], raw[3:0] > 13 ? 4'd13 : raw[3:0]};
  endfunction

  // locate a beat for messages
  function automatic string beat_place(int lane, int index);
    for (int frame = frame_base[lane]; frame < frame_end[lane]; frame++) begin
      int start = frame_word(frame, F_BEAT);
      int per_line = frame_word(frame, F_LINE_BEATS);
      if (index >= start && index < start + frame_word(frame, F_BEATS)) begin
        return $sformatf("frame %0d line %0d beat %0d", frame - frame_base[lane],
                         (index - start) / per_line, (index - start) % per_line);
      end
    end
    return "past the last frame";
  endfunction

  // Waits poll a clock edge, because a wait on an expression wakes only one of several
  // processes that wait on it in Verilator.

  // ring packets
  function automatic int ring_send(logic [7:0] node, bit write, int address, logic [31:0] data,
                                   int flits = 6, int extra = 0, int bubble_percent = 0);
    int id = ring_next_id++;
    logic [7:0] bytes [6];
    int total = flits + extra;
    bytes[0] = node;
    bytes[1] = {write, 7'(address)};
    for (int i = 0; i < 4; i++) begin
      bytes[2 + i] = data[8 * i +: 8];
    end
    for (int i = 0; i < total; i++) begin
      flit_t flit;
      if (i > 0 && bubble_percent > 0) begin
        while (ring_random() % 100 < bubble_percent) begin
          flit_t bubble;
          bubble.valid = 1'b0;
          bubble.sop = 1'(ring_random());
          bubble.data = 8'(ring_random());
          bubble.last = 1'b0;
          bubble.id = 24'(id);
          ring_queue.push_back(bubble);
        end
      end
      flit.valid = 1'b1;
      flit.sop = (i == 0);
      flit.data = i < 6 ? bytes[i] : 8'(ring_random());
      flit.last = (i == total - 1);
      flit.id = 24'(id);
      ring_queue.push_back(flit);
    end
    return id;
  endfunction

  task automatic ring_wait(int id, output logic [31:0] value);
    while (ring_done_id < id) @(posedge ring_clk);
    value = ring_response[id];
    ring_response.delete(id);
  endtask

  task automatic ring_read(int address, output logic [31:0] value);
    int id = ring_send(8'(NODE_ID), 1'b0, address, ring_random());
    ring_wait(id, value);
  endtask

  task automatic ring_write(int address, logic [31:0] data);
    logic [31:0] ignored;
    int id = ring_send(8'(NODE_ID), 1'b1, address, data);
    ring_wait(id, ignored);
  endtask

  task automatic check_register(int address, logic [31:0] expected, string name);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      miss($sformatf("register %s (0x%02x) reads 0x%08x, expected 0x%08x", name, address, value,
                     expected));
    end
  endtask

  // shadow register writes, queued without waiting
  function automatic int write_shadow(int lane, int offset, logic [31:0] raw);
    int base = 16 * lane;
    case (offset)
      CTRL: shadow[lane].enable = 1'(raw);
      WIDTH: shadow[lane].width = saturate_width(raw);
      HEIGHT: shadow[lane].height = saturate_height(raw);
      BPP: shadow[lane].bpp = saturate_bpp(raw);
      RATE: shadow[lane].rate = saturate_rate(raw);
      default: ;
    endcase
    return ring_send(8'(NODE_ID), 1'b1, base + offset, raw);
  endfunction

  function automatic logic [31:0] shadow_value(int lane, int offset);
    case (offset)
      CTRL: return {31'b0, shadow[lane].enable};
      WIDTH: return {21'b0, shadow[lane].width};
      HEIGHT: return {20'b0, shadow[lane].height};
      BPP: return {28'b0, shadow[lane].bpp};
      RATE: return {24'b0, shadow[lane].rate};
      default: return 32'b0;
    endcase
  endfunction

  // write only what differs, and every raw value that saturates
  function automatic int write_settings(int lane, int raw_width, int raw_height, int raw_bpp,
                                        int raw_rate);
    int id = 0;
    if (shadow[lane].width != saturate_width(raw_width) || raw_width != int'(saturate_width(raw_width))) begin
      id = write_shadow(lane, WIDTH, raw_width);
    end
    if (shadow[lane].height != saturate_height(raw_height) || raw_height != int'(saturate_height(raw_height))) begin
      id = write_shadow(lane, HEIGHT, raw_height);
    end
    if (shadow[lane].bpp != saturate_bpp(raw_bpp) || raw_bpp != int'(saturate_bpp(raw_bpp))) begin
      id = write_shadow(lane, BPP, raw_bpp);
    end
    if (shadow[lane].rate != saturate_rate(raw_rate) || raw_rate != int'(saturate_rate(raw_rate))) begin
      id = write_shadow(lane, RATE, raw_rate);
    end
    if (!shadow[lane].enable) begin
      id = write_shadow(lane, CTRL, 1);
    end
    return id;
  endfunction

  function automatic void write_frame_settings(int lane, int frame);
    void'(write_settings(lane, frame_word(frame, F_RAW_WIDTH), frame_word(frame, F_RAW_HEIGHT),
                         frame_word(frame, F_RAW_BPP), frame_word(frame, F_RAW_RATE)));
  endfunction

  function automatic int send_commit(int lane);
    committed[lane] = shadow[lane];
    commit_open[lane] = 1'b1;
    return ring_send(8'(NODE_ID), 1'b1, 16 * lane + COMMIT, ring_random());
  endfunction

  task automatic poll_commit(int lane);
    logic [31:0] value;
    for (int attempt = 0; attempt < 100; attempt++) begin
      ring_read(16 * lane + COMMIT, value);
      if (value[31:1] != 0) begin
        miss($sformatf("COMMIT of lane %0d reads 0x%08x, unused bits set", lane, value));
      end
      if (!value[0]) begin
        core_set[lane] = committed[lane];
        commit_open[lane] = 1'b0;
        return;
      end
    end
    miss($sformatf("commit of lane %0d still pending after 100 reads", lane));
  endtask

  // Time an enable of a lane that is off. With no other transfer under way, the core holds the
  // set from the sixth or seventh clk edge after the second ring_clk edge that follows the one
  // taking flit 5 of the COMMIT, and slice_ready is 1 five clk edges after that.
  task automatic enable_latency(int lane, int id);
    int flit_edge;
    real request_ns;
    int edges = 0;
    int rise = 0;

    // ring_clk edge that takes flit 5, then the second edge after it
    do begin
      @(negedge ring_clk);
      #(1.0);
    end while (!ring_last_flit_edge.exists(id));
    flit_edge = ring_last_flit_edge[id] + 1;
    ring_last_flit_edge.delete(id);
    if (ring_edges >= flit_edge + 2) begin
      miss($sformatf("lane %0d: the enable's timing began after ring_clk edge %0d, so it goes unchecked", lane,
                     flit_edge + 2));
      return;
    end
    while (ring_edges < flit_edge + 1) @(negedge ring_clk);
    @(posedge ring_clk);
    request_ns = $realtime;

    // clk edges after that ring_clk edge, slice_ready sampled once it has settled
    while (rise == 0 && edges < 16) begin
      @(posedge clk);
      if ($realtime > request_ns) begin
        edges++;
        #(period_ns * 0.3);
        if (slice_ready[lane]) rise = edges;
      end
    end
    if (rise == 0) begin
      miss($sformatf("lane %0d enabled: slice_ready still 0 at clk edge %0d after the second ring_clk edge that followed flit 5 of the COMMIT, expected 1 from edge 11 or 12",
                     lane, edges));
    end else if (rise < 11 || rise > 12) begin
      miss($sformatf("lane %0d enabled: slice_ready rose at clk edge %0d after the second ring_clk edge that followed flit 5 of the COMMIT, expected 11 or 12",
                     lane, rise));
    end else begin
      $display("lane %0d enabled: slice_ready rose at clk edge %0d after the second ring_clk edge that followed flit 5 of the COMMIT",
               lane, rise);
    end
  endtask

  // COMMIT of an enable for a lane that is off, timed from the ports
  task automatic commit_enable(int lane, output int id);
    foreach (commit_open[other]) begin
      if (commit_open[other]) begin
        miss($sformatf("lane %0d: a COMMIT of lane %0d may still be under way, so the enable's timing goes unchecked",
                       lane, other));
      end
    end
    id = send_commit(lane);
    fork
      enable_latency(lane, id);
    join_none
  endtask

  task automatic poll_lane_off(int lane);
    logic [31:0] value;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ring_read(16 * lane + STATUS, value);
      if (!value[0]) return;
      repeat (10) @(posedge ring_clk);
    end
    miss($sformatf("STATUS of lane %0d still shows the lane on after its last frame left", lane));
  endtask

  // a lane's STATUS counters clear when it is enabled
  function automatic void clear_status(int lane);
    st_frames[lane] = 0;
    st_misplaced[lane] = 0;
    st_discarded[lane] = 0;

    // frames taken before the enable never count, even when their last beat leaves later
    count_from[lane] = frame_end[lane];
    for (int frame = frame_base[lane]; frame < frame_end[lane]; frame++) begin
      if (!sof_seen[frame]) begin
        count_from[lane] = frame;
        break;
      end
    end
  endfunction

  // commit one frame's settings and wait until the core holds them, timing an enable of a lane
  // that is off when asked to
  task automatic configure(int lane, int frame, bit again = 1'b0, bit timed = 1'b0);
    logic [31:0] ignored;
    int id;
    lane_set_t target = frame_set(frame);
    if (!again && core_set[lane] == target && (frame_word(frame, F_FLAGS) & DOUBLE_COMMIT) == 0) return;
    while (ring_reset_pending) @(posedge ring_clk);
    configuring++;
    if ((frame_word(frame, F_FLAGS) & DOUBLE_COMMIT) != 0) begin
      // a first set that must be replaced before the frame starts
      void'(write_shadow(lane, WIDTH, int'(target.width) == 64 ? 100 : 64));
      void'(write_shadow(lane, BPP, int'(target.bpp) == 12 ? 7 : 12));
      void'(write_shadow(lane, CTRL, 1));
      void'(send_commit(lane));
    end
    write_frame_settings(lane, frame);
    if (timed) begin
      commit_enable(lane, id);
    end else begin
      id = send_commit(lane);
    end
    ring_wait(id, ignored);
    if (!core_set[lane].enable) clear_status(lane);
    lane_off[lane] = 1'b0;
    poll_commit(lane);
    configuring--;
  endtask

  // settings of the first frame of every lane, committed back to back
  task automatic initial_configuration();
    logic [31:0] ignored;
    bit chosen [LANES];
    int commit_id [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      chosen[lane] = frame_end[lane] > frame_base[lane] &&
                     (frame_word(frame_base[lane], F_FLAGS) & DELAY_ENABLE) == 0;
      if (chosen[lane]) write_frame_settings(lane, frame_base[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen[lane]) commit_id[lane] = send_commit(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen[lane]) begin
        ring_wait(commit_id[lane], ignored);
        lane_off[lane] = 1'b0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen[lane]) poll_commit(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen[lane]) gate[lane] = 1;
    end
    $display("lanes configured at %0.1f ns", $realtime);
  endtask

  // one lane's frame sequence: settings before each frame, disables during it
  task automatic lane_thread(int lane);
    for (int frame = frame_base[lane]; frame < frame_end[lane]; frame++) begin
      int flags = frame_word(frame, F_FLAGS);
      if (frame == frame_base[lane]) begin
        if ((flags & DELAY_ENABLE) != 0) begin
          int delay = frame_word(frame, F_DELAY);
          while (clk_edges < delay) @(posedge clk);
          $display("lane %0d enabled after idling since reset", lane);
          configure(lane, frame);
          gate[lane] = 1;
        end
      end else begin
        while (gate[lane] < frame - frame_base[lane] || !sof_seen[frame - 1]) @(posedge clk);
        if ((flags & ALTERNATE) != 0) begin
          int previous_end = frame_word(frame - 1, F_BEAT) + frame_word(frame - 1, F_BEATS);
          while (beat_ptr[lane] < previous_end) @(posedge clk);
          transfer_reset(lane, frame);
        end else begin
          configure(lane, frame);
        end
        gate[lane] = frame - frame_base[lane] + 1;
      end
      if ((flags & DISABLE) != 0) begin
        logic [31:0] ignored;
        int id;
        int disable_at = frame_word(frame, F_DISABLE_AT);
        int frame_beats_end = frame_word(frame, F_BEAT) + frame_word(frame, F_BEATS);
        while (!sof_seen[frame]) @(posedge clk);
        if ((flags & DISABLE_AT_BEAT) != 0) begin
          // disable_at counts the frame's beats out when the COMMIT is sent
          int first_beat = frame_word(frame, F_BEAT);
          int line_beats = frame_word(frame, F_LINE_BEATS);
          id = write_shadow(lane, CTRL, 0);
          ring_wait(id, ignored);
          while (beat_ptr[lane] - first_beat < disable_at) @(posedge clk);
          id = send_commit(lane);
          ring_wait(id, ignored);
          $display("lane %0d: COMMIT of ENABLE 0 taken with %0d beats of line %0d out", lane,
                   (beat_ptr[lane] - first_beat) % line_beats, (beat_ptr[lane] - first_beat) / line_beats);
          poll_commit(lane);
          $display("lane %0d: the core holds ENABLE 0 with %0d beats of line %0d out", lane,
                   (beat_ptr[lane] - first_beat) % line_beats, (beat_ptr[lane] - first_beat) / line_beats);
        end else begin
          while (frame_taken[frame] < disable_at) @(posedge clk);
          void'(write_shadow(lane, CTRL, 0));
          id = send_commit(lane);
          ring_wait(id, ignored);
          poll_commit(lane);
        end
        if (frame_done[frame]) begin
          $display("lane %0d: the disable arrived after its frame had ended", lane);
          lane_off[lane] = 1'b1;
        end else begin
          lane_disabling[lane] = 1'b1;
        end
        $display("lane %0d disabled in frame %0d", lane, frame - frame_base[lane]);
        while (beat_ptr[lane] < frame_beats_end) @(posedge clk);
        poll_lane_off(lane);
        if ((flags & REENABLE) == 0) begin
          beat_goal[lane] = frame_beats_end;
          lane_final[lane] = 1'b1;
          return;
        end
        $display("lane %0d enabled again", lane);
      end
    end
  endtask

  // pixel accepted at the coming clk edge
  function automatic void accept_pixel(int lane);
    int frame = scan_frame[lane];
    int index = pix_ptr[lane];
    logic [31:0] word = src_word[lane];
    accepted[lane]++;
    total_accepted++;
    if (first_accept < 0) begin
      first_accept = clk_edges + 1;
      first_accept_ns = $realtime;
    end
    last_accept = clk_edges + 1;
    last_accept_ns = $realtime;
    lane_started[lane] = 1'b1;
    if (lane_off[lane]) begin
      miss($sformatf("lane %0d accepted pixel %0d while it is off", lane, index - pixel_base[lane]));
    end
    if (frame < frame_end[lane] && index >= frame_word(frame, F_PIXEL)) begin
      int position = index - frame_word(frame, F_PIXEL);
      int width = frame_word(frame, F_WIDTH);
      if (frame_lost[frame]) begin
        st_discarded[lane]++;
      end else begin
        if (position == 0) begin
          sof_seen[frame] = 1'b1;
          in_frame[lane] = 1'b1;
          frame_start_edge[lane] = clk_edges + 1;
          core_quiet = 1'b0;
        end else if (word[30]) begin
          st_misplaced[lane]++;
        end
        // Seven lines may be open in the lane, plus one whose last beat waits in the
        // two-entry output register, because every line has at least three beats.
        if (position % width == 0) begin
          open_lines[lane]++;
          if (open_lines[lane] > most_open[lane]) most_open[lane] = open_lines[lane];
          if (open_lines[lane] > 8) begin
            miss($sformatf("lane %0d took the first pixel of a ninth open line", lane));
          end
        end
        frame_taken[frame] = position + 1;
        if (position == frame_word(frame, F_PIXELS) - 1) begin
          frame_done[frame] = 1'b1;
          in_frame[lane] = 1'b0;
          if (lane_disabling[lane]) begin
            lane_disabling[lane] = 1'b0;
            lane_off[lane] = 1'b1;
          end
        end
      end
    end else begin
      st_discarded[lane]++;
    end
    pix_ptr[lane]++;
    if (frame < frame_end[lane] &&
        pix_ptr[lane] >= frame_word(frame, F_PIXEL) + frame_word(frame, F_PIXELS)) begin
      scan_frame[lane]++;
    end
  endfunction

  function automatic int frame_of_beat(int lane, int index);
    for (int frame = frame_base[lane]; frame < frame_end[lane]; frame++) begin
      int start = frame_word(frame, F_BEAT);
      if (index >= start && index < start + frame_word(frame, F_BEATS)) return frame;
    end
    return -1;
  endfunction

  // A frame that follows a ring reset at a settings transfer may be coded with the set before
  // the COMMIT or with the new one, so its first beat picks the expected stream.
  function automatic void choose_set(int lane, int frame);
    int start = frame_word(frame, F_BEAT);
    int other = frame_word(frame, F_ALT_BEAT);
    int count = frame_word(frame, F_BEATS);
    int base = TABLE_BASE + FRAME_WORDS * frame;
    logic [128:0] got = {comp_last, comp_data};
    set_decided[frame] = 1'b1;
    if (got === beat_mem[start]) begin
      $display("lane %0d frame %0d coded with the set held before the COMMIT", lane,
               frame - frame_base[lane]);
    end else if (got === beat_mem[other]) begin
      int old_width = frame_word(frame, F_WIDTH);
      int new_width = frame_word(frame, F_ALT_WIDTH);
      int taken = frame_taken[frame];
      for (int i = 0; i < count; i++) beat_mem[start + i] = beat_mem[other + i];
      table_mem[base + F_WIDTH] = 32'(new_width);
      table_mem[base + F_RAW_WIDTH] = 32'(new_width);
      table_mem[base + F_HEIGHT] = 32'(frame_word(frame, F_ALT_HEIGHT));
      table_mem[base + F_RAW_HEIGHT] = 32'(frame_word(frame, F_ALT_HEIGHT));
      table_mem[base + F_RATE] = 32'(frame_word(frame, F_ALT_RATE));
      table_mem[base + F_RAW_RATE] = 32'(frame_word(frame, F_ALT_RATE));
      table_mem[base + F_LINE_BEATS] = 32'(count / frame_word(frame, F_ALT_HEIGHT));
      // recount the lines begun so far at the new width
      open_lines[lane] += (taken + new_width - 1) / new_width - (taken + old_width - 1) / old_width;
      new_set_frames++;
      $display("lane %0d frame %0d coded with the set of the COMMIT", lane, frame - frame_base[lane]);
    end else begin
      miss($sformatf("lane %0d frame %0d: first beat %032x is neither the old set's nor the new set's",
                     lane, frame - frame_base[lane], got[127:0]));
    end
    core_set[lane] = frame_set(frame);
  endfunction

  // beat leaving at the coming clk edge
  function automatic void take_beat();
    int lane = int'(comp_slice);
    int frame;
    bit closes_frame;
    logic [128:0] expected;
    if (lane >= LANES) begin
      miss($sformatf("beat with comp_slice %0d", lane));
      return;
    end
    if (beat_ptr[lane] >= beat_goal[lane]) begin
      miss($sformatf("extra beat on lane %0d (last %0d data %032x)", lane, comp_last, comp_data));
      return;
    end
    frame = frame_of_beat(lane, beat_ptr[lane]);
    if (frame >= 0 && (frame_word(frame, F_FLAGS) & ALTERNATE) != 0 && !set_decided[frame]) begin
      choose_set(lane, frame);
    end
    expected = beat_mem[beat_ptr[lane]];
    closes_frame = frame >= 0 && beat_ptr[lane] == frame_word(frame, F_BEAT) + frame_word(frame, F_BEATS) - 1;
    if (expected !== {comp_last, comp_data}) begin
      miss($sformatf("lane %0d %s: got last %0d data %032x, expected last %0d data %032x", lane,
                     beat_place(lane, beat_ptr[lane]), comp_last, comp_data, expected[128],
                     expected[127:0]));
    end
    beat_ptr[lane]++;
    beats_checked[lane]++;
    line_beats_seen[lane]++;
    beats_taken++;
    if (beats_taken >= rotation_first && beats_taken <= rotation_last) begin
      rotation_checked++;
      if (lane != (previous_lane + 1) % LANES) begin
        miss($sformatf("beat %0d after the stall came from lane %0d after lane %0d, while every lane had beats waiting",
                       beats_taken - rotation_first + 3, lane, previous_lane));
      end
    end
    previous_lane = lane;
    if (comp_last) begin
      if (frame >= 0 && line_beats_seen[lane] != frame_word(frame, F_LINE_BEATS)) begin
        miss($sformatf("lane %0d ended a line after %0d beats, expected %0d", lane,
                       line_beats_seen[lane], frame_word(frame, F_LINE_BEATS)));
      end
      line_beats_seen[lane] = 0;
      open_lines[lane]--;
      if (open_lines[lane] < 0) begin
        miss($sformatf("lane %0d ended a line that had not begun", lane));
        open_lines[lane] = 0;
      end

      // frames done counts at the edge that takes the last beat of a frame's last line
      if (closes_frame && frame >= count_from[lane]) st_frames[lane]++;
    end
  endfunction

  // core reset takes effect: work in flight is lost
  function automatic void core_boundary();
    for (int lane = 0; lane < LANES; lane++) begin
      int next = frame_end[lane];
      for (int frame = frame_base[lane]; frame < frame_end[lane]; frame++) begin
        if (!sof_seen[frame]) begin
          next = frame;
          break;
        end
        if (!frame_done[frame]) frame_lost[frame] = 1'b1;
      end
      beat_ptr[lane] = next < frame_end[lane] ? frame_word(next, F_BEAT) : beat_end[lane];
      if (lane_final[lane] && beat_ptr[lane] > beat_goal[lane]) beat_ptr[lane] = beat_goal[lane];
      open_lines[lane] = 0;
      line_beats_seen[lane] = 0;
      in_frame[lane] = 1'b0;
      st_frames[lane] = 0;
      st_misplaced[lane] = 0;
      st_discarded[lane] = 0;
      core_set[lane] = committed[lane];
    end
    core_quiet = 1'b1;
    $display("core reset reached the lanes at clk edge %0d", clk_edges);
  endfunction

  // core clock: sample mid-cycle, drive for the next edge
  always @(negedge clk) begin
    int edge_count;
    bit in_window;
    bit hold_now;
    edge_count = clk_edges;
    in_window = edge_count >= core_fall + 2 && edge_count <= core_rise + 2;

    if (!finished) begin
      // core reset window
      if (!core_boundary_done && edge_count >= core_fall + 2) begin
        core_boundary_done = 1'b1;
        core_boundary();
      end
      if (in_window && edge_count >= 3 && slice_ready != '0) begin
        miss($sformatf("slice_ready %b during core reset", slice_ready));
      end
      if (core_bypass && !rst_n && edge_count == core_fall && (slice_ready != '0 || comp_valid)) begin
        miss($sformatf("test mode: slice_ready %b comp_valid %0d in the cycle rst_n fell", slice_ready,
                       comp_valid));
      end
      if (core_quiet && edge_count >= core_fall + 2 && edge_count >= 3 && comp_valid) begin
        miss("comp_valid high after a core reset before any frame began");
      end

      // feedthrough
      if (ft_driven >= 2 && {ft_out_side, ft_out_data} !== ft_history[1]) begin
        miss($sformatf("feedthrough out %0136x, expected %0136x", {ft_out_side, ft_out_data},
                       ft_history[1]));
      end
      ft_history[1] = ft_history[0];
      for (int i = 0; i < 17; i++) begin
        ft_history[0][32 * i +: 32] = core_random();
      end
      {ft_in_side, ft_in_data} = ft_history[0];
      ft_driven++;

      // output beats
      if (held_valid && rst_n && core_rise + 3 < edge_count) begin
        if (!comp_valid) begin
          miss("comp_valid fell before its beat was taken");
        end else if ({comp_slice, comp_last, comp_data} !== held_beat) begin
          miss("comp_data, comp_slice or comp_last changed while comp_ready was low");
        end
      end
      hold_now = hold_lane >= 0 && comp_valid && int'(comp_slice) == hold_lane &&
                 beat_ptr[hold_lane] == hold_beat;
      if (hold_now) hold_reached = 1'b1;
      if (comp_valid && int'(comp_slice) < LANES && end_hold[comp_slice] == beat_ptr[comp_slice]) hold_now = 1'b1;
      if (stall || hold_now) begin
        comp_ready = 1'b0;
      end else if (hold_lane >= 0 && hold_reached && !comp_valid) begin
        // a reset took the held beat, and the sink stays ready through the reset
        comp_ready = 1'b1;
      end else if (burst_left > 0) begin
        comp_ready = 1'b0;
        burst_left--;
      end else if (burst_permille > 0 && core_random() % 1000 < burst_permille) begin
        comp_ready = 1'b0;
        burst_left = burst_min + core_random() % (burst_max - burst_min + 1);
      end else begin
        comp_ready = core_random() % 100 < ready_percent;
      end
      held_valid = comp_valid && !comp_ready && edge_count >= 3;
      held_beat = {comp_slice, comp_last, comp_data};
      if (comp_valid && comp_ready && edge_count >= 3) take_beat();

      // pixel sources
      for (int lane = 0; lane < LANES; lane++) begin
        bit ready;
        ready = slice_ready[lane];
        if (!src_valid[lane]) begin
          if (gap[lane] > 0 && !gaps_paused) begin
            gap[lane]--;
          end else if (pix_ptr[lane] < pixel_end[lane] && !src_hold[lane]) begin
            bit allowed;
            int frame;
            allowed = 1'b1;
            frame = scan_frame[lane];
            if (frame < frame_end[lane] && pix_ptr[lane] == frame_word(frame, F_PIXEL)) begin
              allowed = gate[lane] > frame - frame_base[lane] || (probe_off && lane_off[lane]);
            end
            if (allowed) begin
              src_valid[lane] = 1'b1;
              src_word[lane] = pixel_mem[pix_ptr[lane]];
            end
          end
        end
        if (src_valid[lane]) begin
          slice_valid[lane] = 1'b1;
          slice_sof[lane] = src_word[lane][30];
          slice_data[30 * lane +: 30] = src_word[lane][29:0];
        end else begin
          slice_valid[lane] = 1'b0;
          slice_sof[lane] = 1'(core_random());
          slice_data[30 * lane +: 30] = 30'(core_random());
        end
        if (src_valid[lane] && !ready && !lane_off[lane]) held_off[lane]++;
        if (lane_off[lane] && ready && edge_count >= 3) begin
          miss($sformatf("slice_ready of lane %0d high while the lane is off", lane));
        end
        if (full_rate && src_valid[lane] && !ready && lane_started[lane] && !lane_off[lane] &&
            !lane_final[lane]) begin
          miss($sformatf("lane %0d held off pixel %0d with comp_ready high", lane,
                         pix_ptr[lane] - pixel_base[lane]));
        end
        if (src_valid[lane] && ready && edge_count >= 3) begin
          accept_pixel(lane);
          src_valid[lane] = 1'b0;
          if (gap_percent > 0 && !gaps_paused && core_random() % 100 < gap_percent) begin
            gap[lane] = 1 + core_random() % gap_max;
          end
        end
      end
    end
  end

  // outputs hold between clock edges, whatever the inputs and reset pins do
  always @(posedge clk) begin
    logic [LANES + 677:0] settled;
    #(period_ns * 0.1);
    settled = {slice_ready, comp_valid, comp_data, comp_slice, comp_last, ft_out_side, ft_out_data};
    #(period_ns * 0.8);
    if (!finished && clk_edges >= 3 && !test_mode &&
        settled !== {slice_ready, comp_valid, comp_data, comp_slice, comp_last, ft_out_side, ft_out_data}) begin
      miss("a clk output changed between clock edges");
    end
  end

  always @(posedge ring_clk) begin
    logic [9:0] settled;
    #(RING_PERIOD_NS * 0.1);
    settled = {ring_out_valid, ring_out_sop, ring_out_data};
    #(RING_PERIOD_NS * 0.8);
    if (!finished && ring_edges >= 3 && !test_mode && settled !== {ring_out_valid, ring_out_sop, ring_out_data}) begin
      miss("a ring_clk output changed between clock edges");
    end
  end

  // ring clock: check what left, drive the next flit
  always @(negedge ring_clk) begin
    int edge_count;
    flit_t flit;
    expect_t next;
    edge_count = ring_edges;

    if (!finished) begin
      // forwarded flit
      if (edge_count >= ring_fall + (ring_bypass ? 0 : 1) && edge_count <= ring_rise + (ring_bypass ? 0 : 2)) begin
        if (edge_count >= 3 && ring_out_valid) begin
          miss($sformatf("ring_out_valid high during ring reset (data 0x%02x)", ring_out_data));
        end
        if (ring_expect.last) ring_done_id = int'(ring_expect.id);
      end else begin
        if (ring_out_valid !== ring_expect.valid) begin
          miss($sformatf("ring_out_valid %0d, expected %0d", ring_out_valid, ring_expect.valid));
        end else if (ring_expect.valid) begin
          if (ring_expect.sop) ring_accumulator = '0;
          if (ring_expect.replace) begin
            if (ring_out_sop) miss("ring_out_sop set on a read data flit");
          end else if (ring_out_sop !== ring_expect.sop || ring_out_data !== ring_expect.data) begin
            miss($sformatf("ring flit changed: sop %0d data 0x%02x, expected sop %0d data 0x%02x",
                           ring_out_sop, ring_out_data, ring_expect.sop, ring_expect.data));
          end
          if (ring_expect.index >= 2 && ring_expect.index <= 5) begin
            ring_accumulator[8 * (ring_expect.index - 2) +: 8] = ring_out_data;
          end
        end
        if (ring_expect.last) begin
          ring_response[int'(ring_expect.id)] = ring_accumulator;
          ring_done_id = int'(ring_expect.id);
        end
      end

      // next flit
      flit = '{valid: 1'b0, sop: 1'(ring_random()), data: 8'(ring_random()), last: 1'b0, id: '0};
      next = '0;
      if (!ring_rst_n) begin
        // packets caught by the reset are dropped whole
        while (ring_queue.size() > 0) begin
          flit = ring_queue.pop_front();
          if (flit.last) begin
            ring_response[int'(flit.id)] = 'x;
            ring_done_id = int'(flit.id);
          end
        end
        flit = '{valid: 1'b0, sop: 1'(ring_random()), data: 8'(ring_random()), last: 1'b0, id: '0};
        ring_index = -1;
        if (ring_junk && edge_count >= ring_fall + 2) begin
          flit.valid = 1'(ring_random());
        end
      end else if (edge_count >= ring_hold_until && ring_queue.size() > 0) begin
        flit = ring_queue.pop_front();
        if (flit.valid && flit.last) ring_last_flit_edge[int'(flit.id)] = edge_count;
        if (flit.valid) begin
          if (flit.sop) begin
            ring_index = 0;
            ring_node = flit.data;
            ring_read_here = 1'b0;
          end else if (ring_index >= 0 && ring_index < 200) begin
            ring_index++;
          end
          if (ring_index == 1) ring_read_here = ring_node == 8'(NODE_ID) && !flit.data[7];
          if (ring_index == 1 && flit_one_ns.exists(int'(flit.id))) begin
            flit_one_ns[int'(flit.id)] = $realtime + RING_HALF_NS;
            flit_one_edge[int'(flit.id)] = edge_count + 1;
          end
          next.valid = 1'b1;
          next.sop = flit.sop;
          next.data = flit.data;
          next.index = ring_index < 0 ? 8'd255 : 8'(ring_index);
          next.replace = ring_read_here && ring_index >= 2 && ring_index <= 5;
        end
        next.last = flit.last;
        next.id = flit.id;
      end
      ring_in_valid = flit.valid;
      ring_in_sop = flit.sop;
      ring_in_data = flit.data;
      ring_expect = next;
    end
  end

  // note each change of the model's STATUS, at the clk edge that follows it
  always @(posedge clk) begin
    if (history_on) begin
      for (int lane = 0; lane < LANES; lane++) note_status(lane);
    end
  end

  function automatic void note_status(int lane);
    logic [31:0] word = model_status(lane);
    int newest = (history_size[lane] + HISTORY - 1) % HISTORY;
    if (history_size[lane] > 0 && history_word[lane][newest] === word) return;
    if (history_size[lane] == 0 || history_word[lane][newest][15:8] !== word[15:8]) frames_moved_ns[lane] = $realtime;
    history_ns[lane][history_size[lane] % HISTORY] = $realtime;
    history_word[lane][history_size[lane] % HISTORY] = word;
    history_size[lane]++;
  endfunction

  // the model's STATUS of the lane had this value at some time from low_ns to high_ns
  function automatic bit model_held(int lane, logic [31:0] value, real low_ns, real high_ns);
    real until_ns = 1.0e12;
    for (int k = history_size[lane] - 1; k >= 0 && k >= history_size[lane] - HISTORY; k--) begin
      real from_ns = history_ns[lane][k % HISTORY];
      if (until_ns <= low_ns) return 1'b0;
      if (from_ns <= high_ns && history_word[lane][k % HISTORY] === value) return 1'b1;
      until_ns = from_ns;
    end
    return 1'b0;
  endfunction

  // core reset in mid-traffic
  task automatic core_reset_run();
    int hold = header_word(CORE_RESET_CYCLES);
    logic [31:0] value;
    int id;
    while (accepted[0] < header_word(CORE_RESET_AT)) @(posedge clk);
    // a set written but never committed must not reach the core
    void'(write_shadow(1, WIDTH, int'(shadow[1].width) == 500 ? 600 : 500));
    if (seed >= 2) begin
      stall = 1'b1;
      repeat (150) @(posedge clk);
    end else begin
      // the last lane's unchanged set is still crossing to the core when the reset hits
      id = send_commit(LANES - 1);
      ring_wait(id, value);
      repeat (2) @(posedge ring_clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      $display("core reset with lane %0d at %0d pixels taken and %0d beats out", lane, accepted[lane],
               beat_ptr[lane] - beat_base[lane]);
    end
    if (seed >= 2) begin
      // the first reset with the synchronisers bypassed, then a second one in functional
      // mode while the core is still asking for its settings
      test_mode = 1'b1;
      core_bypass = 1'b1;
      repeat (20) @(posedge clk);
      core_reset_pulse(hold, 1'b0, 1'b1);
      repeat (60) @(posedge clk);
      core_reset_pulse(hold, 1'b1);
      repeat (40) @(posedge clk);
      stall = 1'b0;
    end else begin
      core_reset_pulse(hold, 1'b1);
    end
  endtask

  task automatic core_reset_pulse(int hold, bit wait_back, bit bypass = 1'b0);
    logic [31:0] value;
    int id;
    int waited;
    @(posedge clk);
    #(period_ns * 0.3);
    if (bypass) begin
      $display("test mode: rst_n falls with slice_ready %b and comp_valid %0d", slice_ready, comp_valid);
      if (slice_ready == '0 || !comp_valid) begin
        miss("test mode: no lane ready or no beat offered when rst_n fell, so the bypass goes unchecked");
      end
    end
    rst_n = 1'b0;
    core_fall = clk_edges;
    core_rise = NEVER;
    core_boundary_done = 1'b0;
    $display("rst_n asserted after clk edge %0d", core_fall);
    repeat (hold) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    core_rise = clk_edges;
    $display("rst_n released after clk edge %0d", core_rise);

    // a ring packet in the first cycle after the reset ends
    while (clk_edges < core_rise + 2) @(posedge clk);
    id = ring_send(8'(NODE_ID), 1'b0, ID_ADDR, ring_random());
    ring_wait(id, value);
    if (value !== ID_VALUE) miss($sformatf("ID reads 0x%08x after the core reset", value));

    // back to functional mode, the synchroniser holding the released pin by now
    if (bypass) begin
      test_mode = 1'b0;
      core_bypass = 1'b0;
      $display("test mode left after clk edge %0d", clk_edges);
    end

    // every enabled lane takes pixels again once its settings are back
    if (!wait_back) return;
    waited = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      while (core_set[lane].enable && !slice_ready[lane] && waited < 100) begin
        @(posedge ring_clk);
        waited++;
      end
    end
    if (waited >= 100) begin
      miss("slice_ready still low 100 ring_clk cycles after the core reset");
    end else begin
      $display("settings back %0d ring_clk cycles after the ID read", waited);
    end
  endtask

  // ring reset in mid-traffic
  task automatic ring_reset_run();
    int hold = header_word(RING_RESET_CYCLES);
    logic [31:0] value;
    int id;
    while (accepted[0] < header_word(RING_RESET_AT)) @(posedge clk);
    // every frame's set is committed before the reset, so the frames after it run on the
    // core's own copy and no write disturbs the defaults read back below
    for (int lane = 0; lane < LANES; lane++) begin
      while (gate[lane] < frame_end[lane] - frame_base[lane]) @(posedge clk);
    end
    // no commit may be on its way to the core, or the set the core keeps is unknown
    ring_reset_pending = 1'b1;
    while (configuring > 0 || ring_queue.size() > 0 || ring_done_id != ring_next_id - 1) begin
      @(posedge ring_clk);
    end
    ring_junk = 1'b1;
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.37);
    ring_rst_n = 1'b0;
    ring_fall = ring_edges;
    ring_rise = NEVER;
    $display("ring_rst_n asserted after ring_clk edge %0d", ring_fall);
    for (int lane = 0; lane < LANES; lane++) begin
      shadow[lane] = DEFAULT_SET;
      committed[lane] = DEFAULT_SET;
    end
    repeat (hold) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.41);
    ring_rst_n = 1'b1;
    ring_rise = ring_edges;
    ring_hold_until = ring_rise + 2;
    ring_junk = 1'b0;
    ring_reset_pending = 1'b0;
    $display("ring_rst_n released after ring_clk edge %0d", ring_rise);

    // a packet in the first cycle after the reset ends
    id = ring_send(8'(NODE_ID), 1'b0, ID_ADDR, ring_random());
    ring_wait(id, value);
    if (value !== ID_VALUE) miss($sformatf("ID reads 0x%08x after the ring reset", value));

    // status still comes from the running core
    repeat (150) @(posedge ring_clk);
    check_status_running();

    // registers back at their defaults
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = CTRL; offset <= RATE; offset++) begin
        check_register(16 * lane + offset, shadow_value(lane, offset),
                       $sformatf("lane %0d offset %0d", lane, offset));
      end
      check_register(16 * lane + COMMIT, 32'h0, $sformatf("lane %0d COMMIT", lane));
    end
    check_register(SCRATCH_ADDR, 32'h0, "SCRATCH");
  endtask

  // STATUS of lanes that have been inside one frame for longer than two refreshes
  task automatic check_status_running();
    logic [31:0] value;
    int sent;
    int checked = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      sent = clk_edges;
      ring_read(16 * lane + STATUS, value);
      if (in_frame[lane] && frame_start_edge[lane] + 1300 < sent) begin
        checked++;
        if (value[1:0] !== 2'b11) begin
          miss($sformatf("STATUS of lane %0d reads 0x%08x inside a frame", lane, value));
        end
      end
    end
    $display("STATUS read inside a frame on %0d lanes", checked);
  endtask

  // beats of a lane's wholly accepted lines that have not left yet
  function automatic int waiting_beats(int lane);
    int line_end = beat_ptr[lane];
    for (int frame = frame_base[lane]; frame < frame_end[lane]; frame++) begin
      if (!sof_seen[frame] || frame_lost[frame]) break;
      if (frame_done[frame]) begin
        line_end = frame_word(frame, F_BEAT) + frame_word(frame, F_BEATS);
      end else begin
        line_end = frame_word(frame, F_BEAT) +
                   frame_taken[frame] / frame_word(frame, F_WIDTH) * frame_word(frame, F_LINE_BEATS);
        break;
      end
    end
    return line_end - beat_ptr[lane];
  endfunction

  // output stall at a given point of lane 0's stream
  task automatic stall_run();
    bit all_waiting = 1'b1;
    while (accepted[0] < header_word(STALL_AT)) @(posedge clk);
    $display("comp_ready held low for %0d cycles", header_word(STALL_CYCLES));
    stall = 1'b1;
    gaps_paused = 1'b1;
    repeat (header_word(STALL_CYCLES)) @(posedge clk);

    // The two beats in the output register were granted before the stall. The next three
    // rounds must rotate over the lanes, because every lane still holds beats of whole lines.
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d has %0d beats of whole lines waiting after the stall", lane, waiting_beats(lane));
      if (waiting_beats(lane) < 6) all_waiting = 1'b0;
    end
    if (all_waiting) begin
      rotation_first = beats_taken + 3;
      rotation_last = beats_taken + 2 + 3 * LANES;
    end else begin
      miss("a lane has fewer than 6 beats waiting after the stall, so the grant order goes unchecked");
    end
    stall = 1'b0;
    gaps_paused = 1'b0;
  endtask

  // ring reset with the synchroniser bypassed: ring_out_valid falls with the pin, and the node
  // takes a flit in the first cycle after the pin rises
  task automatic bypass_ring_reset();
    logic [31:0] value;
    int id;
    @(negedge ring_clk);
    test_mode = 1'b1;
    ring_bypass = 1'b1;
    ring_write(SCRATCH_ADDR, 32'h3c5a_96e1);
    check_register(SCRATCH_ADDR, 32'h3c5a_96e1, "SCRATCH in test mode");

    // cut a long packet for another node
    void'(ring_send(8'h5a, 1'b1, SCRATCH_ADDR, 32'h1111_2222, 6, 24));
    do @(negedge ring_clk); while (!ring_out_valid);
    repeat (2) @(negedge ring_clk);
    @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.37);
    if (!ring_out_valid) miss("test mode: no flit on ring_out when ring_rst_n fell");
    ring_rst_n = 1'b0;
    ring_fall = ring_edges;
    ring_rise = NEVER;
    $display("test mode: ring_rst_n asserted after ring_clk edge %0d", ring_fall);
    for (int lane = 0; lane < LANES; lane++) begin
      shadow[lane] = DEFAULT_SET;
      committed[lane] = DEFAULT_SET;
    end
    repeat (3) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.41);
    ring_rst_n = 1'b1;
    ring_rise = ring_edges;
    ring_hold_until = ring_rise;
    $display("test mode: ring_rst_n released after ring_clk edge %0d", ring_rise);

    // a read in the first cycle after the pin rises
    id = ring_send(8'(NODE_ID), 1'b0, SCRATCH_ADDR, ring_random());
    ring_wait(id, value);
    if (value !== 32'h0) miss($sformatf("test mode: SCRATCH reads 0x%08x after the ring reset", value));

    // functional mode again
    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    test_mode = 1'b0;
    ring_bypass = 1'b0;
    ring_write(SCRATCH_ADDR, 32'h0ff0_5aa5);
    check_register(SCRATCH_ADDR, 32'h0ff0_5aa5, "SCRATCH after test mode");
    check_register(ID_ADDR, ID_VALUE, "ID after test mode");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int offset = CTRL; offset <= RATE; offset++) begin
        check_register(16 * lane + offset, shadow_value(lane, offset),
                       $sformatf("lane %0d offset %0d after the test-mode ring reset", lane, offset));
      end
    end
    $display("test-mode ring reset checked");
  endtask

  // core reset at pixel 500 of line 10 of lane 0, with a new width written but not committed
  task automatic review_run();
    int frame = frame_base[0] + 1;
    int width = frame_word(frame, F_WIDTH);
    while (!sof_seen[frame]) @(posedge clk);
    while (frame_taken[frame] < 8 * width) @(posedge clk);
    void'(write_shadow(0, WIDTH, width / 2));
    check_register(WIDTH, 32'(width / 2), "lane 0 WIDTH written without a COMMIT");
    check_register(COMMIT, 32'h0, "lane 0 COMMIT before the core reset");
    while (frame_taken[frame] < 10 * width + 500) @(posedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("core reset with lane %0d in frame %0d at %0d pixels taken", lane,
               scan_frame[lane] - frame_base[lane], accepted[lane]);
    end
    fork
      lane_back(0, frame + 1);
    join_none
    core_reset_pulse(20, 1'b1);
    $display("lane 0 was at line %0d pixel %0d of its frame", frame_taken[frame] / width,
             frame_taken[frame] % width);
    review_reset_done = 1'b1;
  endtask

  // after a core reset the lane stays ready and discards pixels until the next slice_sof
  task automatic lane_back(int lane, int next);
    int back;
    int low = 0;
    int cycles = 0;
    while (rst_n) @(negedge clk);
    while (!rst_n || !slice_ready[lane]) @(negedge clk);
    back = clk_edges;
    fork
      begin
        logic [31:0] value;
        logic [31:0] expected;

        // hold the source to read a still discard count
        while (st_discarded[lane] < 200) @(negedge clk);
        src_hold[lane] = 1'b1;
        repeat (40) @(posedge ring_clk);
        ring_read(16 * lane + STATUS, value);
        expected = {8'(st_discarded[lane]), 8'h0, 8'h0, 8'h01};
        if (value !== expected) begin
          miss($sformatf("STATUS of lane %0d reads 0x%08x while it discards, expected 0x%08x", lane,
                         value, expected));
        end else begin
          $display("lane %0d STATUS 0x%08x after %0d pixels discarded", lane, value, st_discarded[lane]);
        end
        src_hold[lane] = 1'b0;
      end
    join_none
    while (!sof_seen[next]) begin
      @(negedge clk);
      cycles++;
      if (!slice_ready[lane]) low++;
    end
    if (low > 0) begin
      miss($sformatf("slice_ready of lane %0d low in %0d of the %0d cycles from its return at clk edge %0d to its slice_sof",
                     lane, low, cycles, back));
    end else begin
      $display("lane %0d ready for all %0d cycles from clk edge %0d to its next slice_sof", lane, cycles, back);
    end
  endtask

  // Commit a new set, then assert ring_rst_n just before one of the ring_clk edges after the
  // one that takes the COMMIT's flit 5, sweeping the edge from frame to frame.
  task automatic transfer_reset(int lane, int frame);
    logic [31:0] ignored;
    int id;
    int flit_edge;
    int offset = transfer_resets % 6;

    // every other lane committed its last set before these ring resets
    while (!review_reset_done) @(posedge clk);
    for (int other = 0; other < LANES; other++) begin
      if (other != lane) begin
        while (gate[other] < frame_end[other] - frame_base[other]) @(posedge clk);
      end
    end

    // the core holds the frame's own set, the shadow registers the other one
    configure(lane, frame);
    id = write_settings(lane, frame_word(frame, F_ALT_WIDTH), frame_word(frame, F_ALT_HEIGHT),
                        frame_word(frame, F_RAW_BPP), frame_word(frame, F_ALT_RATE));
    if (id > 0) ring_wait(id, ignored);
    ring_reset_pending = 1'b1;
    while (configuring > 0 || ring_queue.size() > 0 || ring_done_id != ring_next_id - 1) begin
      @(posedge ring_clk);
    end

    // find the edge that takes flit 5, then drop the pin 0.7 ns before edge flit_edge + offset
    id = send_commit(lane);
    do begin
      @(negedge ring_clk);
      #(1.0);
    end while (!ring_last_flit_edge.exists(id));
    flit_edge = ring_last_flit_edge[id] + 1;
    ring_last_flit_edge.delete(id);
    while (ring_edges < flit_edge + offset - 1) begin
      @(negedge ring_clk);
      #(1.0);
    end
    #(RING_HALF_NS - 1.7);
    ring_rst_n = 1'b0;
    // ring_out_valid may still carry flit 5 at the first edge after the fall
    ring_fall = ring_edges + 1;
    ring_rise = NEVER;
    $display("ring_rst_n asserted before ring_clk edge %0d, %0d edges after the one that took the COMMIT's flit 5",
             ring_edges + 1, ring_edges + 1 - flit_edge);
    for (int other = 0; other < LANES; other++) begin
      shadow[other] = DEFAULT_SET;
      committed[other] = DEFAULT_SET;
    end
    repeat (10) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.41);
    ring_rst_n = 1'b1;
    ring_rise = ring_edges;
    ring_hold_until = ring_rise + 2;
    ring_reset_pending = 1'b0;
    transfer_resets++;

    // let a transfer that the core saw finish before the frame starts
    repeat (40) @(posedge ring_clk);
  endtask

  // every register through the ring, beside traffic
  task automatic register_run();
    logic [31:0] value;
    int id;
    logic [7:0] nodes [3] = '{8'd1, 8'h80, 8'hff};
    int unused [8] = '{'h07, 'h0f, 'h2f, 'h3f, 'h40, 'h6f, 'h72, 'h7f};

    check_register(ID_ADDR, ID_VALUE, "ID");
    ring_write(ID_ADDR, 32'h1234_5678);
    check_register(ID_ADDR, ID_VALUE, "ID after a write");

    // SCRATCH holds every bit
    ring_write(SCRATCH_ADDR, 32'ha5c3_0ff1);
    check_register(SCRATCH_ADDR, 32'ha5c3_0ff1, "SCRATCH");
    ring_write(SCRATCH_ADDR, 32'hffff_ffff);
    check_register(SCRATCH_ADDR, 32'hffff_ffff, "SCRATCH");

    // packets for other nodes pass unchanged and change nothing
    foreach (nodes[i]) begin
      id = ring_send(nodes[i], 1'b1, SCRATCH_ADDR, 32'h1357_2468);
      ring_wait(id, value);
      if (value !== 32'h1357_2468) begin
        miss($sformatf("write for node %0d came back as 0x%08x", nodes[i], value));
      end
      id = ring_send(nodes[i], 1'b0, SCRATCH_ADDR, 32'hdead_beef);
      ring_wait(id, value);
      if (value !== 32'hdead_beef) begin
        miss($sformatf("read for node %0d came back as 0x%08x", nodes[i], value));
      end
    end
    check_register(SCRATCH_ADDR, 32'hffff_ffff, "SCRATCH after packets for other nodes");

    // packets cut short by a new start have no effect
    id = ring_send(8'(NODE_ID), 1'b1, SCRATCH_ADDR, 32'h0bad_f00d, 4);
    check_register(SCRATCH_ADDR, 32'hffff_ffff, "SCRATCH after a write of four flits");
    id = ring_send(8'(NODE_ID), 1'b1, SCRATCH_ADDR, 32'h0bad_f00d, 5);
    check_register(SCRATCH_ADDR, 32'hffff_ffff, "SCRATCH after a write of five flits");
    id = ring_send(8'(NODE_ID), 1'b0, SCRATCH_ADDR, 32'h0bad_f00d, 3);

    // flits after the sixth pass unchanged
    id = ring_send(8'(NODE_ID), 1'b1, SCRATCH_ADDR, 32'h600d_cafe, 6, 3);
    ring_wait(id, value);
    check_register(SCRATCH_ADDR, 32'h600d_cafe, "SCRATCH after a write with extra flits");
    id = ring_send(8'(NODE_ID), 1'b0, SCRATCH_ADDR, 32'h0, 6, 4);
    ring_wait(id, value);
    if (value !== 32'h600d_cafe) miss($sformatf("read with extra flits returned 0x%08x", value));

    // bubbles inside packets
    id = ring_send(8'(NODE_ID), 1'b1, SCRATCH_ADDR, 32'h8421_1248, 6, 0, 50);
    ring_wait(id, value);
    id = ring_send(8'(NODE_ID), 1'b0, SCRATCH_ADDR, 32'h0, 6, 0, 50);
    ring_wait(id, value);
    if (value !== 32'h8421_1248) miss($sformatf("read with bubbles returned 0x%08x", value));
    ring_write(SCRATCH_ADDR, 32'h0);
    check_register(SCRATCH_ADDR, 32'h0, "SCRATCH");

    // addresses without a register
    foreach (unused[i]) begin
      ring_write(unused[i], 32'hffff_ffff);
      check_register(unused[i], 32'h0, "an unused address");
    end

    // registers of a lane past the last, which must not start it: a beat with its number is a miss
    for (int offset = CTRL; offset <= STATUS; offset++) begin
      check_register(16 * LANES + offset, 32'h0, $sformatf("lane %0d offset %0d", LANES, offset));
    end
    ring_write(16 * LANES + WIDTH, 64);
    ring_write(16 * LANES + HEIGHT, 2);
    ring_write(16 * LANES + BPP, 12);
    ring_write(16 * LANES + RATE, 32'h0000_0050);
    ring_write(16 * LANES + CTRL, 32'hffff_ffff);
    ring_write(16 * LANES + COMMIT, 32'hffff_ffff);
    ring_write(16 * LANES + STATUS, 32'hffff_ffff);
    for (int offset = CTRL; offset <= STATUS; offset++) begin
      check_register(16 * LANES + offset, 32'h0, $sformatf("lane %0d offset %0d after writes", LANES, offset));
    end

    // saturation of every settings register
    for (int lane = 0; lane < LANES; lane++) begin
      lane_set_t keep = shadow[lane];
      logic [31:0] widths [9] = '{0, 63, 64, 1024, 1025, 2047, 'h10000, 'hffff_ffff, 777};
      logic [31:0] heights [6] = '{0, 1, 4095, 4096, 'h8000_0000, 2048};
      logic [31:0] bpps [9] = '{0, 5, 6, 12, 13, 15, 'h100, 'hffff_fff9, 9};
      logic [31:0] rates [5] = '{'hff, 'h0e, 'hd0, 'hffff_ff05, 'h3c};
      foreach (widths[i]) begin
        void'(write_shadow(lane, WIDTH, widths[i]));
        check_register(16 * lane + WIDTH, shadow_value(lane, WIDTH), $sformatf("WIDTH 0x%0x", widths[i]));
      end
      foreach (heights[i]) begin
        void'(write_shadow(lane, HEIGHT, heights[i]));
        check_register(16 * lane + HEIGHT, shadow_value(lane, HEIGHT), $sformatf("HEIGHT 0x%0x", heights[i]));
      end
      foreach (bpps[i]) begin
        void'(write_shadow(lane, BPP, bpps[i]));
        check_register(16 * lane + BPP, shadow_value(lane, BPP), $sformatf("BPP 0x%0x", bpps[i]));
      end
      foreach (rates[i]) begin
        void'(write_shadow(lane, RATE, rates[i]));
        check_register(16 * lane + RATE, shadow_value(lane, RATE), $sformatf("RATE 0x%02x", rates[i]));
      end
      void'(write_shadow(lane, CTRL, 'hffff_fffe));
      check_register(16 * lane + CTRL, shadow_value(lane, CTRL), "CTRL 0xfffffffe");
      void'(write_shadow(lane, CTRL, 'hffff_ffff));
      check_register(16 * lane + CTRL, shadow_value(lane, CTRL), "CTRL 0xffffffff");
      ring_write(16 * lane + STATUS, 32'hffff_ffff);

      // put the committed set back before anything commits it
      void'(write_shadow(lane, WIDTH, int'(keep.width)));
      void'(write_shadow(lane, HEIGHT, int'(keep.height)));
      void'(write_shadow(lane, BPP, int'(keep.bpp)));
      void'(write_shadow(lane, RATE, int'(keep.rate)));
      void'(write_shadow(lane, CTRL, int'(keep.enable)));
      for (int offset = CTRL; offset <= RATE; offset++) begin
        check_register(16 * lane + offset, shadow_value(lane, offset), "restored setting");
      end
    end

    // the same sets committed again, back to back, while frames flow
    for (int lane = 0; lane < LANES; lane++) begin
      id = send_commit(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      poll_commit(lane);
    end
    $display("register checks done at %0.1f ns", $realtime);
  endtask

  // read every lane's STATUS once the traffic has stopped
  task automatic check_status();
    logic [31:0] value;
    repeat (160) @(posedge ring_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      logic on;
      on = !lane_off[lane] && core_set[lane].enable;
      ring_read(16 * lane + STATUS, value);
      $display("lane %0d: %0d pixels taken, %0d beats checked, %0d cycles held off, %0d lines open at most, STATUS 0x%08x",
               lane, accepted[lane], beats_checked[lane], held_off[lane], most_open[lane], value);
      if (value[0] !== on || value[1] !== 1'b0 || value[7:2] !== 6'b0) begin
        miss($sformatf("STATUS of lane %0d reads 0x%08x, expected lane on %0d and not in frame",
                       lane, value, on));
      end
      if (status_exact[lane]) begin
        logic [7:0] frames;
        logic [7:0] misplaced;
        logic [7:0] discarded;
        frames = 8'(st_frames[lane]);
        misplaced = 8'(st_misplaced[lane]);
        discarded = st_discarded[lane] > 255 ? 8'd255 : 8'(st_discarded[lane]);
        if (value[31:8] !== {discarded, misplaced, frames}) begin
          miss($sformatf("STATUS of lane %0d reads 0x%08x, expected %0d frames, %0d misplaced, %0d discarded",
                         lane, value, frames, misplaced, discarded));
        end
      end
    end
  endtask

  // bench-made frames of mid grey
  localparam logic [31:0] GREY = {2'b00, 10'd512, 10'd512, 10'd512};

  typedef struct packed {
    int lane;
    int width;
    int height;
    int bpp;
    int rate;
    int lead;
  } grey_frame_t;

  grey_frame_t grey_plan [$];

  // lead pixels without slice_sof go ahead of each frame
  function automatic void plan_grey(int lane, int width, int height, int bpp, int count = 1, int rate = 'h62,
                                    int lead = 0);
    for (int i = 0; i < count; i++) begin
      grey_plan.push_back('{lane: lane, width: width, height: height, bpp: bpp, rate: rate, lead: lead});
    end
  endfunction

  // A grey pixel equals every prediction, so each set codes as three ones and a line of
  // W pixels as 3 ceil(W / 3) ones ahead of the padding.
  function automatic logic [127:0] grey_beat(int width, int index);
    int ones = 3 * ((width + 2) / 3) - 128 * index;
    if (ones <= 0) return '0;
    if (ones >= 128) return '1;
    return ~({128{1'b1}} >> ones);
  endfunction

  // replace the finished vectors with the planned grey frames
  function automatic void load_grey();
    int pixel = 0;
    int beat = 0;
    int frame = 0;
    foreach (grey_plan[i]) begin
      pixel += grey_plan[i].lead + grey_plan[i].width * grey_plan[i].height;
      beat += (grey_plan[i].bpp * grey_plan[i].width + 127) / 128 * grey_plan[i].height;
    end
    if (pixel > PIXEL_CAP || beat > BEAT_CAP || grey_plan.size() > FRAME_CAP ||
        TABLE_BASE + FRAME_WORDS * grey_plan.size() > TABLE_CAP) begin
      miss("grey frames exceed the testbench memories");
      finish_bench();
    end
    pixel = 0;
    beat = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_base[lane] = pixel;
      beat_base[lane] = beat;
      frame_base[lane] = frame;
      foreach (grey_plan[i]) begin
        if (grey_plan[i].lane == lane) begin
          int width = grey_plan[i].width;
          int height = grey_plan[i].height;
          int line_beats = (grey_plan[i].bpp * width + 127) / 128;
          int base = TABLE_BASE + FRAME_WORDS * frame;
          for (int field = 0; field < FRAME_WORDS; field++) table_mem[base + field] = '0;
          for (int k = 0; k < grey_plan[i].lead; k++) pixel_mem[pixel++] = GREY;
          table_mem[base + F_PIXEL] = 32'(pixel);
          table_mem[base + F_PIXELS] = 32'(width * height);
          table_mem[base + F_BEAT] = 32'(beat);
          table_mem[base + F_BEATS] = 32'(line_beats * height);
          table_mem[base + F_WIDTH] = 32'(width);
          table_mem[base + F_HEIGHT] = 32'(height);
          table_mem[base + F_RAW_WIDTH] = 32'(width);
          table_mem[base + F_RAW_HEIGHT] = 32'(height);
          table_mem[base + F_RAW_BPP] = 32'(grey_plan[i].bpp);
          table_mem[base + F_RAW_RATE] = 32'(grey_plan[i].rate);
          table_mem[base + F_LINE_BEATS] = 32'(line_beats);
          table_mem[base + F_RATE] = 32'(saturate_rate(grey_plan[i].rate));
          for (int position = 0; position < width * height; position++) begin
            pixel_mem[pixel++] = position == 0 ? GREY | 32'h4000_0000 : GREY;
          end
          for (int line = 0; line < height; line++) begin
            for (int index = 0; index < line_beats; index++) begin
              beat_mem[beat++] = {index == line_beats - 1, grey_beat(width, index)};
            end
          end
          sof_seen[frame] = 1'b0;
          frame_done[frame] = 1'b0;
          frame_lost[frame] = 1'b0;
          frame_taken[frame] = 0;
          set_decided[frame] = 1'b0;
          frame++;
        end
      end
      pixel_end[lane] = pixel;
      beat_end[lane] = beat;
      frame_end[lane] = frame;
      pix_ptr[lane] = pixel_base[lane];
      scan_frame[lane] = frame_base[lane];
      beat_ptr[lane] = beat_base[lane];
      beat_goal[lane] = beat_end[lane];
      count_from[lane] = frame_base[lane];
      src_valid[lane] = 1'b0;
      gap[lane] = 0;
      gate[lane] = 0;
      open_lines[lane] = 0;
      line_beats_seen[lane] = 0;
      lane_final[lane] = 1'b0;
      lane_disabling[lane] = 1'b0;
      src_hold[lane] = 1'b0;
    end
    grey_plan.delete();
    $display("grey frames loaded: %0d frames, %0d pixels, %0d beats", frame, pixel, beat);
  endfunction

  function automatic int line_end_beat(int frame, int line);
    return frame_word(frame, F_BEAT) + (line + 1) * frame_word(frame, F_LINE_BEATS) - 1;
  endfunction

  function automatic int frame_end_beat(int frame);
    return frame_word(frame, F_BEAT) + frame_word(frame, F_BEATS) - 1;
  endfunction

  // hold the output once the chosen beat waits at it
  task automatic hold_at(int lane, int index, string what);
    int waited = 0;
    hold_lane = lane;
    hold_beat = index;
    hold_reached = 1'b0;
    while (!hold_reached && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!hold_reached) begin
      miss($sformatf("lane %0d: %s never waited at the output", lane, what));
    end else begin
      $display("lane %0d: %s held at the output from clk edge %0d", lane, what, clk_edges);
    end
  endtask

  function automatic void release_hold();
    hold_lane = -1;
  endfunction

  task automatic wait_taken(int lane, int index);
    int waited = 0;
    while (beat_ptr[lane] <= index && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (beat_ptr[lane] <= index) miss($sformatf("lane %0d: a released beat was never taken", lane));
  endtask

  // let several status transfers pass
  task automatic settle();
    repeat (30) @(posedge ring_clk);
  endtask

  // STATUS of a lane whose counters stand still. A negative on leaves bit 0 unchecked, and
  // whole at 0 compares frames done alone, for a lane whose pixels may still arrive.
  task automatic expect_status(int lane, int on, bit whole, string when);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [7:0] discarded;
    discarded = st_discarded[lane] > 255 ? 8'd255 : 8'(st_discarded[lane]);
    expected = {discarded, 8'(st_misplaced[lane]), 8'(st_frames[lane]), 6'b0, in_frame[lane], on > 0};
    mask = whole ? 32'hffff_fffe : 32'h0000_ff00;
    if (on >= 0) mask[0] = 1'b1;
    ring_read(16 * lane + STATUS, value);
    if ((value & mask) !== (expected & mask)) begin
      miss($sformatf("%s: STATUS of lane %0d reads 0x%08x, expected 0x%08x under mask 0x%08x (%0d frames done)",
                     when, lane, value, expected & mask, mask, st_frames[lane] % 256));
    end else begin
      $display("%s: lane %0d STATUS 0x%08x", when, lane, value);
    end
  endtask

  // ENABLE falls while the lane is inside the frame
  task automatic disable_in_frame(int lane, int frame);
    logic [31:0] ignored;
    int id;
    if (shadow[lane].enable) void'(write_shadow(lane, CTRL, 0));
    id = send_commit(lane);
    ring_wait(id, ignored);
    lane_disabling[lane] = 1'b1;
    poll_commit(lane);
    if (frame_done[frame]) begin
      miss($sformatf("lane %0d: ENABLE 0 arrived after the frame's last pixel, so the disable in mid-frame goes unchecked",
                     lane));
    end else begin
      $display("lane %0d: ENABLE 0 held by the core at pixel %0d of the frame", lane, frame_taken[frame]);
    end
  endtask

  // the count stands while the frame's last beat waits, and moves when it leaves
  task automatic held_frame(int lane, int frame, int on, string name);
    hold_at(lane, frame_end_beat(frame), {name, " last beat"});
    while (!frame_done[frame]) @(posedge clk);
    settle();
    expect_status(lane, on, 1'b1, {name, " last beat waiting"});
    release_hold();
    wait_taken(lane, frame_end_beat(frame));
    settle();
    expect_status(lane, on, 1'b1, {name, " last beat taken"});
  endtask

  // last beats held at the output for many status transfers
  task automatic held_beat_run();
    int frame;
    $display("frames done: last beats held at the output");
    for (int lane = 0; lane < LANES; lane++) plan_grey(lane, 64 + 3 * lane, 2, 12);
    for (int lane = 0; lane < LANES; lane++) plan_grey(lane, 100, 3, 8);
    load_grey();

    for (int lane = 0; lane < LANES; lane++) begin
      frame = frame_base[lane];
      configure(lane, frame, 1'b1);
      gate[lane] = 1;

      // a line that does not end its frame
      hold_at(lane, line_end_beat(frame, 0), "last beat of line 0");
      settle();
      for (int other = 0; other < LANES; other++) begin
        expect_status(other, 1, 1'b0, $sformatf("lane %0d line 0 end waiting", lane));
      end
      release_hold();

      // the frame's last beat, read twice during the hold
      hold_at(lane, frame_end_beat(frame), "last beat of the frame");
      while (!frame_done[frame]) @(posedge clk);
      settle();
      for (int other = 0; other < LANES; other++) begin
        expect_status(other, 1, 1'b1, $sformatf("lane %0d frame end waiting", lane));
      end
      repeat (40) @(posedge ring_clk);
      expect_status(lane, 1, 1'b1, $sformatf("lane %0d frame end still waiting", lane));
      release_hold();
      wait_taken(lane, frame_end_beat(frame));
      settle();
      expect_status(lane, 1, 1'b1, $sformatf("lane %0d frame end taken", lane));
    end

    // every lane busy, lane 1's last beat held
    for (int lane = 0; lane < LANES; lane++) configure(lane, frame_base[lane] + 1);
    for (int lane = 0; lane < LANES; lane++) gate[lane] = 2;
    hold_at(1, frame_end_beat(frame_base[1] + 1), "last beat of the three-lane frame");
    for (int lane = 0; lane < LANES; lane++) begin
      while (!frame_done[frame_base[lane] + 1]) @(posedge clk);
    end
    settle();
    for (int lane = 0; lane < LANES; lane++) expect_status(lane, 1, 1'b1, "three lanes, lane 1 held");
    release_hold();
    while (!traffic_done()) @(posedge clk);
    settle();
    for (int lane = 0; lane < LANES; lane++) expect_status(lane, 1, 1'b1, "three lanes, all out");
  endtask

  // ENABLE cleared in mid-frame, and ENABLE set again while the frame's last beat waits
  task automatic enable_run();
    int rounds = 12;
    int offsets [12] = '{0, 8, 14, 15, 16, 17, 18, 19, 20, 21, 30, -1};
    int frame;
    int base;
    logic [31:0] ignored;
    int id;
    $display("frames done: ENABLE cleared in mid-frame and set again during the drain");
    plan_grey(0, 256, 4, 10);
    plan_grey(2, 64, 4, 6, 2 * rounds + 1);
    load_grey();

    // lane 0 finishes its frame after ENABLE falls, and counts it when the last beat leaves
    frame = frame_base[0];
    configure(0, frame, 1'b1);
    gate[0] = 1;
    while (frame_taken[frame] < 64) @(posedge clk);
    disable_in_frame(0, frame);
    hold_at(0, frame_end_beat(frame), "last beat of the disabled frame");
    poll_lane_off(0);
    settle();
    expect_status(0, 0, 1'b1, "lane 0 off, last beat waiting");
    release_hold();
    wait_taken(0, frame_end_beat(frame));
    settle();
    expect_status(0, 0, 1'b1, "lane 0 off, last beat taken");

    // lane 2: frames X and Y in turn, Y disabled in mid-frame and its drain met by an enable
    base = frame_base[2];
    configure(2, base, 1'b1);
    gate[2] = 1;
    for (int round = 0; round < rounds; round++) begin
      int x = base + 2 * round;
      int y = x + 1;
      int next = x + 2;
      held_frame(2, x, 1, $sformatf("round %0d frame X", round));

      // ENABLE falls inside frame Y
      void'(write_shadow(2, CTRL, 0));
      gate[2] = y - base + 1;
      while (!sof_seen[y]) @(posedge clk);
      disable_in_frame(2, y);
      hold_at(2, frame_end_beat(y), $sformatf("round %0d last beat of frame Y", round));
      poll_lane_off(2);
      settle();
      expect_status(2, 0, 1'b1, $sformatf("round %0d lane 2 off, frame Y waiting", round));

      // ENABLE set again, the held beat released a chosen number of cycles after the COMMIT
      write_frame_settings(2, next);
      commit_enable(2, id);
      ring_wait(id, ignored);
      clear_status(2);
      lane_off[2] = 1'b0;
      if (offsets[round] >= 0) begin
        int ready_after = 0;
        fork
          begin
            repeat (offsets[round]) @(posedge clk);
            release_hold();
          end
          begin
            while (!slice_ready[2] && ready_after < 400) begin
              @(posedge clk);
              ready_after++;
            end
          end
          poll_commit(2);
        join
        $display("round %0d: frame Y's last beat released %0d cycles after the COMMIT, lane 2 ready after %0d",
                 round, offsets[round], ready_after);
      end else begin
        poll_commit(2);
        settle();
        expect_status(2, 1, 1'b0, $sformatf("round %0d lane 2 enabled again, frame Y waiting", round));
        release_hold();
      end
      gate[2] = next - base + 1;
      wait_taken(2, frame_end_beat(y));
    end
    held_frame(2, base + 2 * rounds, 1, "last frame X");
    while (!traffic_done()) @(posedge clk);
  endtask

  // slice_ready from the last pixel of a frame that the lane finishes until the frame's last
  // beat can be in the output register, then the next frame's slice_sof
  task automatic watch_finish(int lane, int frame, string name);
    int last_beat = frame_end_beat(frame);
    int cycles = 0;
    int high = 0;
    int waited = 0;
    if (frame_done[frame]) begin
      miss($sformatf("%s: the frame's last pixel was taken before its watch began", name));
      return;
    end
    do @(posedge clk); while (!frame_done[frame]);

    // Sample once the outputs have settled and before the bench takes the beat at the output.
    // The last beat can enter the output register once the beat ahead of it waits there.
    forever begin
      #(period_ns * 0.3);
      if (comp_valid && int'(comp_slice) == lane && beat_ptr[lane] >= last_beat - 1) break;
      if (slice_ready[lane]) begin
        if (cycles == 0) begin
          miss($sformatf("%s: slice_ready of lane %0d is 1 in the cycle after the frame's last pixel", name, lane));
        end
        high++;
      end
      cycles++;
      @(posedge clk);
    end
    if (high > 0) begin
      miss($sformatf("%s: slice_ready of lane %0d was 1 in %0d of the %0d cycles from the frame's last pixel until its last beat reached the output",
                     name, lane, high, cycles));
    end else begin
      $display("%s: slice_ready of lane %0d low for all %0d cycles from the frame's last pixel until its last beat reached the output",
               name, lane, cycles);
    end
    if (sof_seen[frame + 1]) begin
      miss($sformatf("%s: lane %0d took the next frame's slice_sof before the frame's last beat reached the output",
                     name, lane));
    end

    // off, cleared and seeking
    while (!sof_seen[frame + 1] && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!sof_seen[frame + 1]) begin
      miss($sformatf("%s: lane %0d took no slice_sof in the 400 cycles after the frame's last beat reached the output",
                     name, lane));
    end else begin
      $display("%s: lane %0d took the next frame's slice_sof %0d cycles after the last beat reached the output",
               name, lane, waited);
    end
  endtask

  // ENABLE committed at 0 eight pixels into the frame, then at 1 while the frame still runs
  task automatic toggle_in_frame(int lane, int frame, string name);
    logic [31:0] ignored;
    int id;
    while (frame_taken[frame] < 8) @(posedge clk);
    id = send_commit(lane);
    ring_wait(id, ignored);
    poll_commit(lane);
    $display("%s: ENABLE 0 held by the core at pixel %0d of the frame", name, frame_taken[frame]);

    void'(write_shadow(lane, CTRL, 1));
    id = send_commit(lane);
    ring_wait(id, ignored);
    clear_status(lane);
    poll_commit(lane);
    if (frame_done[frame]) begin
      miss($sformatf("%s: ENABLE 1 arrived after the frame's last pixel, so the finish goes unchecked", name));
    end else begin
      $display("%s: ENABLE 1 held by the core at pixel %0d of the frame", name, frame_taken[frame]);
    end
  endtask

  // the lane finishes the frame, goes off, is cleared and takes the next frame
  task automatic finish_and_enable(int lane, int frame, bit hold_output, string name);
    logic [31:0] ignored;
    int id;
    int pixels = frame_word(frame, F_PIXELS);
    id = write_shadow(lane, CTRL, 0);
    ring_wait(id, ignored);
    gate[lane] = frame + 2 - frame_base[lane];
    fork
      watch_finish(lane, frame, name);
      toggle_in_frame(lane, frame, name);
      if (hold_output) begin
        while (frame_taken[frame] < pixels - 100) @(posedge clk);
        stall = 1'b1;
        $display("%s: comp_ready held low from pixel %0d", name, frame_taken[frame]);
        while (!frame_done[frame]) @(posedge clk);
        repeat (50) @(posedge clk);
        stall = 1'b0;
      end
    join
    wait_taken(lane, frame_end_beat(frame + 1));
    settle();
    expect_status(lane, 1, 1'b1, {name, ", at rest"});
  endtask

  // ENABLE set again while the lane finishes its frame after ENABLE fell, on every lane in turn
  task automatic finish_enable_run();
    $display("frames done: ENABLE set again while the lane finishes its frame");
    ready_percent = 100;
    burst_permille = 0;
    burst_left = 0;
    gap_percent = 0;
    for (int lane = 0; lane < LANES; lane++) finish_enable_lane(lane);
  endtask

  // slice_ready from the cycle after the frame's last pixel until 400 cycles after the frame's
  // last beat has left, with the next frame's slice_sof offered in those 400 cycles
  task automatic watch_off(int lane, int frame, string name);
    int last_beat = frame_end_beat(frame);
    int cycles = 0;
    int high = 0;
    int after = 0;
    int offered = 0;
    if (frame_done[frame]) begin
      miss($sformatf("%s: the frame's last pixel was taken before its watch began", name));
      return;
    end
    do @(posedge clk); while (!frame_done[frame]);

    while (after < 400 && cycles < 20000) begin
      #(period_ns * 0.7);
      if (slice_ready[lane]) high++;
      if (beat_ptr[lane] > last_beat) begin
        if (slice_valid[lane] && slice_sof[lane]) offered++;
        after++;
      end
      cycles++;
      @(posedge clk);
    end
    if (high > 0) begin
      miss($sformatf("%s: slice_ready of lane %0d was 1 in %0d of the %0d cycles from the frame's last pixel until 400 cycles after its last beat left",
                     name, lane, high, cycles));
    end else begin
      $display("%s: slice_ready of lane %0d low for all %0d cycles from the frame's last pixel until 400 cycles after its last beat left",
               name, lane, cycles);
    end
    if (offered < 400 || sof_seen[frame + 1]) begin
      miss($sformatf("%s: lane %0d was offered the next frame's slice_sof in %0d of the last 400 cycles, taken %0d",
                     name, lane, offered, sof_seen[frame + 1]));
    end else begin
      $display("%s: lane %0d offered the next frame's slice_sof for 400 cycles and took none", name, lane);
    end
  endtask

  // ENABLE committed at 1 and then at 0, each held by the core before the next COMMIT
  task automatic enable_and_disable(int lane);
    logic [31:0] ignored;
    int id;
    void'(write_shadow(lane, CTRL, 1));
    id = send_commit(lane);
    ring_wait(id, ignored);
    clear_status(lane);
    poll_commit(lane);

    void'(write_shadow(lane, CTRL, 0));
    id = send_commit(lane);
    ring_wait(id, ignored);
    poll_commit(lane);
  endtask

  // The lane is still on while the held beat keeps the frame's last beat inside, and is off,
  // cleared and idle once that beat has left.
  task automatic finish_then_off(int lane, int frame, string name);
    logic [31:0] value;
    settle();
    ring_read(16 * lane + STATUS, value);
    if (!value[0]) begin
      miss($sformatf("%s: STATUS of lane %0d reads 0x%08x, off while its last beat is still inside", name, lane, value));
    end else begin
      $display("%s: lane %0d on while its last beat is inside, STATUS 0x%08x", name, lane, value);
    end

    release_hold();
    wait_taken(lane, frame_end_beat(frame));
    settle();
    expect_status(lane, 0, 1'b1, {name, ", at rest"});
  endtask

  // two frames finished and met by an enable, then two met by an enable and a disable
  task automatic finish_enable_lane(int lane);
    int base;
    int mid_frame;
    int draining;
    logic [31:0] ignored;
    int id;
    string name;

    // a lane disabled while it seeks keeps its counters
    if (core_set[lane].enable) begin
      void'(write_shadow(lane, CTRL, 0));
      id = send_commit(lane);
      ring_wait(id, ignored);
      poll_commit(lane);
      poll_lane_off(lane);
      lane_off[lane] = 1'b1;
      settle();
      expect_status(lane, 0, 1'b1, $sformatf("lane %0d disabled while it seeks", lane));
    end

    plan_grey(lane, 1024, 2, 8, 1, 'h62, 10);
    plan_grey(lane, 1024, 2, 8, 2);
    plan_grey(lane, 1024, 1, 12, 3, 'hf0);
    plan_grey(lane, 256, 4, 10, 4);
    load_grey();
    base = frame_base[lane];
    mid_frame = base + 6;
    draining = base + 8;

    // ten pixels discarded, then one whole frame
    configure(lane, base, 1'b1, 1'b1);
    gate[lane] = 1;
    wait_taken(lane, frame_end_beat(base));
    settle();
    expect_status(lane, 1, 1'b1, $sformatf("lane %0d enabled, first frame out", lane));

    // comp_ready high throughout
    finish_and_enable(lane, base + 1, 1'b0, $sformatf("lane %0d: ENABLE set again in the frame", lane));

    // comp_ready low from 100 pixels before the frame's end to 50 cycles after it
    configure(lane, base + 3);
    gate[lane] = 4;
    wait_taken(lane, frame_end_beat(base + 3));
    settle();
    expect_status(lane, 1, 1'b1, $sformatf("lane %0d at 12 bits per pixel, first frame out", lane));
    finish_and_enable(lane, base + 4, 1'b1, $sformatf("lane %0d: ENABLE set again in the frame, comp_ready held", lane));

    // ENABLE falls in the frame, then is set and cleared again before the frame's last pixel
    name = $sformatf("lane %0d: ENABLE set and cleared again in the frame", lane);
    configure(lane, mid_frame);
    gate[lane] = mid_frame + 1 - base;
    while (frame_taken[mid_frame] < 8) @(posedge clk);
    disable_in_frame(lane, mid_frame);
    fork
      watch_off(lane, mid_frame, name);
      begin
        enable_and_disable(lane);
        if (frame_done[mid_frame]) begin
          miss($sformatf("%s: ENABLE 0 arrived after the frame's last pixel, so the case goes unchecked", name));
        end else begin
          $display("%s: ENABLE 1 and ENABLE 0 held by the core at pixel %0d of %0d", name, frame_taken[mid_frame],
                   frame_word(mid_frame, F_PIXELS));
        end
        hold_at(lane, frame_end_beat(mid_frame) - 2, "third-last beat of the frame");
        while (!frame_done[mid_frame]) @(posedge clk);
        finish_then_off(lane, mid_frame, name);
      end
    join

    // enabled again, the lane takes the next frame
    configure(lane, mid_frame + 1, 1'b0, 1'b1);
    gate[lane] = mid_frame + 2 - base;
    wait_taken(lane, frame_end_beat(mid_frame + 1));
    settle();
    expect_status(lane, 1, 1'b1, $sformatf("lane %0d enabled again, next frame out", lane));

    // ENABLE falls in the frame, then is set and cleared again after the frame's last pixel
    name = $sformatf("lane %0d: ENABLE set and cleared again while the lane finishes", lane);
    configure(lane, draining);
    gate[lane] = draining + 1 - base;
    while (frame_taken[draining] < 64) @(posedge clk);
    disable_in_frame(lane, draining);
    fork
      watch_off(lane, draining, name);
      begin
        // Hold the third-last beat at the output. The two-entry output register then keeps the
        // frame's last beat inside the lane, so the lane is still finishing.
        hold_at(lane, frame_end_beat(draining) - 2, "third-last beat of the frame");
        while (!frame_done[draining]) @(posedge clk);
        settle();
        expect_status(lane, 1, 1'b1, $sformatf("lane %0d finishing, last beat inside", lane));
        enable_and_disable(lane);
        finish_then_off(lane, draining, name);
      end
    join
    beat_goal[lane] = frame_end_beat(draining) + 1;
    lane_final[lane] = 1'b1;
  endtask

  // core reset while a frame's last line is still inside
  task automatic drain_reset_run();
    int rounds = seed >= 2 ? 1 : 2;
    int victims [2] = '{1, 2};
    $display("frames done: core reset while the last line of a frame drains");
    for (int round = 0; round < rounds; round++) begin
      plan_grey(0, 64, 3, 9);
      plan_grey(0, 64, 2, 9);
      plan_grey(1, 100, 2, 8);
      plan_grey(1, 70, 1, 8);
      plan_grey(2, 66, 2, 6);
      plan_grey(2, 66, 1, 6);
    end
    load_grey();

    for (int round = 0; round < rounds; round++) begin
      int victim = seed >= 2 ? 0 : victims[round];
      int frame = frame_base[victim] + 2 * round;
      int index;
      for (int lane = 0; lane < LANES; lane++) configure(lane, frame_base[lane] + 2 * round, 1'b1);
      for (int lane = 0; lane < LANES; lane++) gate[lane] = 2 * round + 1;

      // the second seed resets with one beat of the last line already sent
      if (seed >= 2) begin
        index = line_end_beat(frame, frame_word(frame, F_HEIGHT) - 2) + 2;
        hold_at(victim, index, "second beat of the last line");
      end else begin
        index = frame_end_beat(frame);
        hold_at(victim, index, "last beat of the frame");
      end
      settle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_status(lane, 1, 1'b0, $sformatf("lane %0d held, before the core reset", victim));
      end
      core_reset_pulse(20, 1'b1);
      release_hold();

      // the lost frames' pixels that still arrive are discarded
      for (int lane = 0; lane < LANES; lane++) begin
        while (pix_ptr[lane] < frame_word(frame_base[lane] + 2 * round + 1, F_PIXEL)) @(posedge clk);
      end
      settle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_status(lane, 1, 1'b1, $sformatf("lane %0d held, after the core reset", victim));
      end

      // the next frame counts from 0
      for (int lane = 0; lane < LANES; lane++) configure(lane, frame_base[lane] + 2 * round + 1);
      for (int lane = 0; lane < LANES; lane++) gate[lane] = 2 * round + 2;
      held_frame(victim, frame + 1, 1, "frame after the core reset");
      for (int lane = 0; lane < LANES; lane++) wait_taken(lane, frame_end_beat(frame_base[lane] + 2 * round + 1));
      settle();
      for (int lane = 0; lane < LANES; lane++) expect_status(lane, 1, 1'b1, "frames after the core reset taken");
    end
    while (!traffic_done()) @(posedge clk);
  endtask

  // STATUS as the model holds it for a lane that is on
  function automatic logic [31:0] model_status(int lane);
    logic [7:0] discarded;
    discarded = st_discarded[lane] > 255 ? 8'd255 : 8'(st_discarded[lane]);
    return {discarded, 8'(st_misplaced[lane]), 8'(st_frames[lane]), 6'b0, in_frame[lane], 1'b1};
  endfunction

  // STATUS read whose flit 1 is timed
  function automatic int send_timed_read(int address, int flits = 6);
    int id = ring_send(8'(NODE_ID), 1'b0, address, ring_random(), flits);
    flit_one_ns[id] = -1.0;
    flit_one_edge[id] = -1;
    return id;
  endfunction

  task automatic wait_timed_read(int id, output logic [31:0] value, output real address_ns, output int address_edge);
    ring_wait(id, value);
    address_ns = flit_one_ns[id];
    address_edge = flit_one_edge[id];
    flit_one_ns.delete(id);
    flit_one_edge.delete(id);
  endtask

  // bubbles ahead of the next packet
  function automatic void queue_bubbles(int count);
    for (int i = 0; i < count; i++) begin
      ring_queue.push_back('{valid: 1'b0, sop: 1'(ring_random()), data: 8'(ring_random()), last: 1'b0, id: '0});
    end
  endfunction

  // hold every lane's last beat of one of its frames once it reaches the output
  function automatic void hold_frame_ends(int offset);
    for (int lane = 0; lane < LANES; lane++) end_hold[lane] = frame_end_beat(frame_base[lane] + offset);
  endfunction

  // Release the held frame ends one at a time, in the order in which they reach the output.
  // The first of each group sweeps the whole window of the old count, and the others its last
  // fifth, where a word taken too soon after its load shows.
  task automatic frame_end_round(int offset);
    bit released [LANES];
    for (int lane = 0; lane < LANES; lane++) released[lane] = 1'b0;
    for (int count = 0; count < LANES; count++) begin
      int lane = -1;
      int waited = 0;

      // wait for a held frame end at the output, sampled once the outputs have settled
      while (lane < 0 && waited < 20000) begin
        @(posedge clk);
        #(period_ns * 0.3);
        for (int other = 0; other < LANES; other++) begin
          if (!released[other] && comp_valid && int'(comp_slice) == other && end_hold[other] == beat_ptr[other]) lane = other;
        end
        waited++;
      end
      if (lane < 0) begin
        miss($sformatf("%0d of %0d held frame ends never reached the output", LANES - count, LANES));
        for (int other = 0; other < LANES; other++) end_hold[other] = -1;
        return;
      end
      released[lane] = 1'b1;
      release_frame_end(lane, frame_base[lane] + offset, count > 0);
    end
  endtask

  // Release a frame's held last beat at a clk edge chosen against the ring edge that takes
  // flit 1 of a STATUS read. Frames done counts at that edge, so reads up to two ring periods
  // later must show the old count. Reads of four flits carry STATUS[15:0] and are 4 ring
  // cycles apart.
  task automatic release_frame_end(int lane, int frame, bit upper);
    int index = frame_end_beat(frame);
    int saved = ready_percent;
    int id [4];
    int old_count;
    int new_count;
    real offset_ns;
    real first_ns;
    real step_ns;
    int bubbles;
    bit shown = 1'b0;

    // let STATUS settle after the lane's last count
    while ($realtime < frames_moved_ns[lane] + 12.0 * RING_PERIOD_NS) @(posedge ring_clk);
    old_count = st_frames[lane];

    // Queue the reads, flit 1 of the first at the third or fourth ring edge from here. A read
    // whose flit 1 meets a take of status returns the word before it, so the edge alternates.
    if (upper) begin
      offset_ns = 16.0 + 3.4 * (real'((13 * frame_ends) % 29) + 0.5) / 29.0;
    end else begin
      offset_ns = 0.7 + 18.7 * (real'((7 * frame_ends) % 31) + 0.5) / 31.0;
    end
    bubbles = 1 + frame_ends % 2;
    frame_ends++;
    @(posedge ring_clk);
    first_ns = $realtime + real'(2 + bubbles) * RING_PERIOD_NS;
    queue_bubbles(bubbles);
    foreach (id[k]) id[k] = send_timed_read(16 * lane + STATUS, 4);

    // release at the clk edge nearest to offset_ns before that ring edge
    ready_percent = 100;
    while ($realtime + 1.5 * period_ns < first_ns - offset_ns) @(posedge clk);
    end_hold[lane] = -1;
    @(posedge clk);
    step_ns = $realtime;
    ready_percent = saved;
    new_count = st_frames[lane];
    if (beat_ptr[lane] <= index || new_count != old_count + 1) begin
      miss($sformatf("lane %0d: the last beat of frame %0d was not counted at the chosen clk edge, so the read timing goes unchecked",
                     lane, frame - frame_base[lane]));
    end

    // check each read against the counts before and after that edge
    foreach (id[k]) begin
      logic [31:0] value;
      real address_ns;
      int address_edge;
      real after_ns;
      wait_timed_read(id[k], value, address_ns, address_edge);
      after_ns = address_ns - step_ns;
      if (k == 0 && (address_ns < first_ns - 0.01 || address_ns > first_ns + 0.01)) begin
        miss($sformatf("lane %0d: flit 1 of a STATUS read passed at %0.3f ns, not at %0.3f ns", lane, address_ns, first_ns));
      end
      if (after_ns >= 0.0 && after_ns < HELD_NS) begin
        early_reads++;
        offset_hits[$rtoi(after_ns / HELD_NS * OFFSET_BINS)]++;
      end else begin
        late_reads++;
      end
      if (value[0] !== 1'b1) begin
        miss($sformatf("lane %0d: STATUS reads 0x%04x %0.2f ns after its frame end, lane off", lane, value[15:0], after_ns));
      end
      if (value[15:8] === 8'(new_count)) begin
        shown = 1'b1;
        if (after_ns < earliest_new_ns) earliest_new_ns = after_ns;
        if (after_ns < HELD_NS) begin
          miss($sformatf("lane %0d: STATUS shows frames done %0d in a read whose flit 1 passed %0.2f ns after the clk edge that counted it, less than two ring periods",
                         lane, new_count % 256, after_ns));
        end
      end else if (value[15:8] === 8'(old_count)) begin
        if (after_ns > latest_old_ns) latest_old_ns = after_ns;
        if (shown) begin
          miss($sformatf("lane %0d: STATUS shows frames done %0d again %0.2f ns after its frame end, after it had shown %0d",
                         lane, old_count % 256, after_ns, new_count % 256));
        end else if (after_ns > SHOWN_NS) begin
          miss($sformatf("lane %0d: STATUS still shows frames done %0d %0.2f ns after its frame end, more than 10 ring periods",
                         lane, old_count % 256, after_ns));
        end
      end else begin
        miss($sformatf("lane %0d: STATUS shows frames done %0d %0.2f ns after its frame end, expected %0d or %0d",
                       lane, value[15:8], after_ns, old_count % 256, new_count % 256));
      end
    end
  endtask

  // frame-end reads so far, and offsets that no read reached
  function automatic void frame_end_summary();
    int empty = 0;
    string hits = "";
    for (int bin = 0; bin < OFFSET_BINS; bin++) begin
      hits = {hits, $sformatf(" %0d", offset_hits[bin])};
      if (offset_hits[bin] == 0) empty++;
    end
    $display("frames done at a released frame end: %0d frame ends, %0d reads inside two ring periods (by tenths:%s), %0d later",
             frame_ends, early_reads, hits, late_reads);
    $display("frames done at a released frame end: new count first seen %0.2f ns after the edge, old count last seen %0.2f ns after it",
             earliest_new_ns, latest_old_ns);
    if (early_reads == 0 || empty > 0) begin
      miss($sformatf("frames done at a released frame end: %0d reads inside two ring periods, %0d tenths of the window never read",
                     early_reads, empty));
    end
  endfunction

  // Drop rst_n at a swept time before a train of STATUS reads, and check every read up to 63
  // clk cycles after the reset against the words sent before it. Then read every lane once the
  // settings are back, and release each lane's next frame end against a read.
  task automatic core_reset_sweep();
    int steps = 52;
    int resets = 2 * steps;
    int window_reads = 0;
    int later_reads = 0;
    $display("status after a core reset: %0d core resets, each before a train of STATUS reads", resets);
    for (int lane = 0; lane < LANES; lane++) plan_grey(lane, 64 + 3 * lane, 2, 6 + 2 * lane, 2 * resets);
    load_grey();
    for (int lane = 0; lane < LANES; lane++) configure(lane, frame_base[lane], 1'b1);
    history_on = 1'b1;

    for (int round = 0; round < resets; round++) begin
      int step = round % steps;
      int hold = 3 + (5 * step + 11 * (round / steps)) % 18;
      int lane = round % LANES;
      real lead_ns = 0.5 + (6.0 * RING_PERIOD_NS - 1.0) * (real'((23 * step) % steps) + 0.5) / real'(steps);
      real phase = 0.2 + 0.6 * real'((7 * round) % 13) / 12.0;
      real first_ns;
      real fall_ns;
      real asserted_ns;
      real window_ns;
      int id [3];
      logic [31:0] value [3];
      real address_ns [3];
      int address_edge [3];
      logic [31:0] after [LANES];
      int read_id [LANES];
      int waited;

      // wait until each lane is inside its frame
      for (int other = 0; other < LANES; other++) gate[other] = 2 * round + 1;
      for (int other = 0; other < LANES; other++) begin
        int frame = frame_base[other] + 2 * round;
        int lead = 4 + (37 * round + 13 * other) % 40;
        while (!sof_seen[frame] || frame_taken[frame] < lead) @(posedge clk);
      end

      // queue three reads, flit 1 of the first at the seventh ring edge from here
      @(posedge ring_clk);
      first_ns = $realtime + 7.0 * RING_PERIOD_NS;
      queue_bubbles(5);
      foreach (id[i]) id[i] = send_timed_read(16 * lane + STATUS);

      // The pin falls between clk edges about lead_ns before that flit. The internal reset
      // rises at the second or third clk edge after the fall and falls at the second or third
      // after the rise, so the window of the old word closes 63 cycles after the second.
      fork
        begin
          #(first_ns - lead_ns - period_ns - $realtime);
          @(posedge clk);
          #(phase * period_ns);
          rst_n = 1'b0;
          fall_ns = $realtime;
          core_fall = clk_edges;
          core_rise = NEVER;
          core_boundary_done = 1'b0;
          repeat (2) @(posedge clk);
          asserted_ns = $realtime;
          repeat (hold - 2) @(posedge clk);
          #(phase * period_ns);
          rst_n = 1'b1;
          core_rise = clk_edges;
          repeat (2) @(posedge clk);
          window_ns = $realtime + 63.0 * period_ns;
        end
        begin
          foreach (id[i]) wait_timed_read(id[i], value[i], address_ns[i], address_edge[i]);
        end
      join

      // every read in the window shows a word that the model held before the reset
      foreach (value[i]) begin
        if (address_ns[i] >= fall_ns && address_ns[i] < window_ns) begin
          window_reads++;
          if (!model_held(lane, value[i], fall_ns - PRE_RESET_NS, asserted_ns)) begin
            miss($sformatf("core reset %0d: STATUS of lane %0d reads 0x%08x %0.1f ns after rst_n fell and %0.1f ns before the window of the old word closed, not a word sent before the reset",
                           round, lane, value[i], address_ns[i] - fall_ns, window_ns - address_ns[i]));
          end
        end else begin
          later_reads++;
        end
      end

      // wait for the settings, then read the cleared counters with the sources held
      waited = 0;
      for (int other = 0; other < LANES; other++) begin
        while (core_set[other].enable && !slice_ready[other] && waited < 100) begin
          @(posedge ring_clk);
          waited++;
        end
      end
      if (waited >= 100) miss($sformatf("core reset %0d: slice_ready still low 100 ring_clk cycles after the reset", round));
      for (int other = 0; other < LANES; other++) src_hold[other] = 1'b1;
      settle();
      for (int other = 0; other < LANES; other++) begin
        read_id[other] = ring_send(8'(NODE_ID), 1'b0, 16 * other + STATUS, ring_random());
      end
      for (int other = 0; other < LANES; other++) begin
        logic [31:0] expected = model_status(other);
        ring_wait(read_id[other], after[other]);
        if (after[other] !== expected) begin
          miss($sformatf("core reset %0d: STATUS of lane %0d reads 0x%08x after the settings returned, expected 0x%08x",
                         round, other, after[other], expected));
        end
      end
      for (int other = 0; other < LANES; other++) src_hold[other] = 1'b0;
      $display("core reset %0d: rst_n low for %0d cycles; lane %0d STATUS 0x%08x 0x%08x 0x%08x at %0.1f %0.1f %0.1f ns after the fall, window %0.1f ns; after it 0x%08x 0x%08x 0x%08x",
               round, hold, lane, value[0], value[1], value[2], address_ns[0] - fall_ns, address_ns[1] - fall_ns,
               address_ns[2] - fall_ns, window_ns - fall_ns, after[0], after[1], after[2]);

      // the next frame's ends, each released against a read
      hold_frame_ends(2 * round + 1);
      for (int other = 0; other < LANES; other++) gate[other] = 2 * round + 2;
      frame_end_round(2 * round + 1);
    end
    while (!traffic_done()) @(posedge clk);
    history_on = 1'b0;
    $display("status after a core reset: %0d reads from the fall to 63 clk cycles after the reset, %0d later", window_reads,
             later_reads);
    if (window_reads == 0) miss("status after a core reset: no read fell between the fall and 63 clk cycles after the reset");
    frame_end_summary();
  endtask

  // Assert ring_rst_n at a swept time, read STATUS with flit 1 at the fourth to sixth ring edge
  // after the pin rises and again six edges later, then once status flows again. Then release
  // each lane's frame end against a read.
  task automatic ring_reset_sweep();
    int positions = 48;
    int resets = 4 * positions;
    int zero_reads = 0;
    int either_reads = 0;
    int whole_reads = 0;
    $display("status after a ring reset: %0d ring resets, each before STATUS reads", resets);
    for (int lane = 0; lane < LANES; lane++) plan_grey(lane, 64 + 3 * lane, 3, 6, resets);
    load_grey();
    for (int lane = 0; lane < LANES; lane++) configure(lane, frame_base[lane], 1'b1);
    history_on = 1'b1;

    for (int round = 0; round < resets; round++) begin
      int position = round % positions;
      int low = 1 + (position + round / positions) % 4;
      int lane = round % LANES;
      int id [2];
      logic [31:0] value [2];
      real address_ns [2];
      int address_edge [2];
      int after_rise [2];
      logic [31:0] later;
      real later_ns;
      int later_edge;

      // hold the frame ends, and wait until each lane is inside its frame
      hold_frame_ends(round);
      for (int other = 0; other < LANES; other++) gate[other] = round + 1;
      for (int other = 0; other < LANES; other++) begin
        while (!sof_seen[frame_base[other] + round]) @(posedge clk);
      end

      // drop the pin from 0.4 to 59 ns after a ring edge, 1.25 ns further each round
      @(posedge ring_clk);
      ring_reset_pending = 1'b1;
      #(0.4 + 1.25 * position);
      ring_junk = 1'b1;
      ring_rst_n = 1'b0;
      ring_fall = ring_edges;
      ring_rise = NEVER;
      for (int other = 0; other < LANES; other++) begin
        shadow[other] = DEFAULT_SET;
        committed[other] = DEFAULT_SET;
      end
      #(low * RING_PERIOD_NS);
      ring_rst_n = 1'b1;
      ring_rise = ring_edges;
      ring_hold_until = ring_rise + 2;
      ring_junk = 1'b0;
      ring_reset_pending = 1'b0;

      // The internal reset falls at the second or third edge after the pin, and the ring takes
      // no status in the four edges after that. The first flit after the reset passes at the
      // third edge, which puts the internal reset at the second, so flit 1 at edges 4 to 6
      // must read 0, and from edge 7 on a read may show the word taken there.
      queue_bubbles(round % 3);
      foreach (id[i]) id[i] = send_timed_read(16 * lane + STATUS);
      foreach (id[i]) begin
        wait_timed_read(id[i], value[i], address_ns[i], address_edge[i]);
        after_rise[i] = address_edge[i] - ring_rise;
        if (after_rise[i] <= 6) begin
          zero_reads++;
          if (value[i] !== 32'h0) begin
            miss($sformatf("ring reset %0d: STATUS of lane %0d reads 0x%08x with flit 1 at ring edge %0d after ring_rst_n rose, before the ring may take status, expected 0",
                           round, lane, value[i], after_rise[i]));
          end
        end else begin
          either_reads++;
          if (value[i] !== 32'h0 && !model_held(lane, value[i], address_ns[i] - SENT_NS, address_ns[i])) begin
            miss($sformatf("ring reset %0d: STATUS of lane %0d reads 0x%08x with flit 1 at ring edge %0d after ring_rst_n rose, neither 0 nor a word that the core sent",
                           round, lane, value[i], after_rise[i]));
          end
        end
      end

      // a whole word once status flows again
      repeat (8) @(posedge ring_clk);
      id[0] = send_timed_read(16 * lane + STATUS);
      wait_timed_read(id[0], later, later_ns, later_edge);
      whole_reads++;
      if (!model_held(lane, later, later_ns - SENT_NS, later_ns)) begin
        miss($sformatf("ring reset %0d: STATUS of lane %0d reads 0x%08x with flit 1 at ring edge %0d after ring_rst_n rose, not a word that the core sent",
                       round, lane, later, later_edge - ring_rise));
      end
      $display("ring reset %0d: ring_rst_n low for %0d cycles; lane %0d STATUS 0x%08x 0x%08x 0x%08x at ring edges %0d %0d %0d after the rise",
               round, low, lane, value[0], value[1], later, after_rise[0], after_rise[1], later_edge - ring_rise);

      // the held frame ends, each released against a read
      frame_end_round(round);
    end
    while (!traffic_done()) @(posedge clk);
    history_on = 1'b0;
    $display("status after a ring reset: %0d reads inside the four edges after the reset, %0d after them, %0d once status flowed again",
             zero_reads, either_reads, whole_reads);
    if (zero_reads == 0) miss("status after a ring reset: no read fell inside the four edges after the reset");
    if (whole_reads == 0) miss("status after a ring reset: no read came once status flowed again");
    frame_end_summary();
  endtask

  // the value read lies between the counts before and after the read's window
  task automatic watch_status(int lane);
    logic [31:0] value;
    int low;
    int high;
    watchers++;
    while (watching) begin
      low = st_frames[lane];
      repeat (24) @(posedge ring_clk);
      ring_read(16 * lane + STATUS, value);
      high = st_frames[lane];
      watch_reads[lane]++;
      if (high != low) moving_reads[lane]++;
      if (((int'(value[15:8]) - low) & 255) > high - low) begin
        miss($sformatf("STATUS of lane %0d reads %0d frames done while the count went from %0d to %0d",
                       lane, value[15:8], low % 256, high % 256));
      end
    end
    watchers--;
  endtask

  // frames of one line back to back on every lane, through the counter's wrap
  task automatic wrap_run();
    int frames = 270;
    int wrap_frame;
    $display("frames done: frames of one line back to back, reads while the counters move");
    full_rate = 1'b0;
    ready_percent = 85;
    plan_grey(0, 64, 1, 6, frames);
    plan_grey(1, 65, 1, 7, frames);
    plan_grey(2, 66, 1, 12, frames);
    load_grey();
    for (int lane = 0; lane < LANES; lane++) configure(lane, frame_base[lane], 1'b1);
    wrap_frame = frame_base[0] + (256 - (st_frames[0] + 1) % 256) % 256;
    watching = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int this_lane = lane;
      watch_reads[lane] = 0;
      moving_reads[lane] = 0;
      fork
        watch_status(this_lane);
      join_none
    end
    for (int lane = 0; lane < LANES; lane++) gate[lane] = frames;

    // lane 0 at 255, then at 0
    for (int step = 0; step < 2; step++) begin
      hold_at(0, frame_end_beat(wrap_frame + step), $sformatf("last beat of frame %0d", wrap_frame + step - frame_base[0]));
      if (st_frames[0] % 256 != (step == 0 ? 255 : 0)) begin
        miss($sformatf("the wrap check holds lane 0 at count %0d", st_frames[0] % 256));
      end
      settle();
      for (int lane = 0; lane < LANES; lane++) begin
        expect_status(lane, 1, 1'b0, step == 0 ? "before the wrap" : "after the wrap");
      end
      release_hold();
    end

    while (!traffic_done()) @(posedge clk);
    watching = 1'b0;
    while (watchers > 0) @(posedge ring_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d STATUS reads beside traffic, %0d while the count moved", lane, watch_reads[lane],
               moving_reads[lane]);
      if (moving_reads[lane] < 10) begin
        miss($sformatf("only %0d STATUS reads of lane %0d met a moving count", moving_reads[lane], lane));
      end
    end
  endtask

  function automatic bit traffic_done();
    for (int lane = 0; lane < LANES; lane++) begin
      if (beat_ptr[lane] < beat_goal[lane]) return 1'b0;
      if (pix_ptr[lane] < pixel_end[lane] && !lane_final[lane]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // clk cycles allowed for the frames-done checks on bench-made frames
  function automatic real phase_cycles();
    case (test_name)
      "review": return 40000.0;
      "lanes": return 130000.0;
      "core_reset": return 230000.0;
      "ring_reset": return 200000.0;
      "registers": return 60000.0;
      default: return 0.0;
    endcase
  endfunction

  // run options by test name
  task automatic choose_options();
    case (test_name)
      "workload": begin
        probe_off = 1'b0;
        full_rate = 1'b1;
      end
      "backpressure": begin
        gap_percent = 15;
        gap_max = 8;
        ready_percent = 65;
        burst_permille = 8;
        burst_min = 20;
        burst_max = 200;
      end
      "core_reset": begin
        gap_percent = 5;
        gap_max = 4;
        ready_percent = 85;
      end
      "config", "lanes": begin
        gap_percent = 5;
        gap_max = 6;
        ready_percent = 80;
        burst_permille = 4;
        burst_min = 10;
        burst_max = 60;
      end
      "review": begin
        ready_percent = 90;
      end
      "ring_reset", "registers", "limits", "content": begin
        full_rate = 1'b1;
      end
      default: begin
        miss($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
  endtask

  task automatic load_vectors();
    string folder = "tests/cases";
    string stem;
    int handle;
    void'($value$plusargs("cases=%s", folder));
    stem = $sformatf("%s/%s", folder, test_name);
    foreach (table_mem[i]) table_mem[i] = '0;
    handle = $fopen({stem, ".frames.hex"}, "r");
    if (handle == 0) begin
      miss($sformatf("cannot open %s.frames.hex", stem));
      finish_bench();
    end
    $fclose(handle);
    $readmemh({stem, ".frames.hex"}, table_mem);
    $readmemh({stem, ".pixels.hex"}, pixel_mem);
    $readmemh({stem, ".beats.hex"}, beat_mem);
    if (header_word(0) != LANES) begin
      miss($sformatf("%s.frames.hex is for %0d lanes", stem, header_word(0)));
      finish_bench();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_base[lane] = lane_word(lane, 0);
      pixel_end[lane] = lane_word(lane, 0) + lane_word(lane, 1);
      beat_base[lane] = lane_word(lane, 2);
      beat_end[lane] = lane_word(lane, 2) + lane_word(lane, 3);
      frame_base[lane] = lane_word(lane, 4);
      frame_end[lane] = lane_word(lane, 4) + lane_word(lane, 5);
      if (pixel_end[lane] > PIXEL_CAP || beat_end[lane] > BEAT_CAP || frame_end[lane] > FRAME_CAP) begin
        miss($sformatf("vectors of lane %0d exceed the testbench memories", lane));
        finish_bench();
      end
      pix_ptr[lane] = pixel_base[lane];
      scan_frame[lane] = frame_base[lane];
      beat_ptr[lane] = beat_base[lane];
      beat_goal[lane] = beat_end[lane];
      src_valid[lane] = 1'b0;
      src_word[lane] = '0;
      gap[lane] = 0;
      gate[lane] = 0;
      open_lines[lane] = 0;
      accepted[lane] = 0;
      beats_checked[lane] = 0;
      most_open[lane] = 0;
      held_off[lane] = 0;
      in_frame[lane] = 1'b0;
      lane_off[lane] = 1'b1;
      lane_disabling[lane] = 1'b0;
      lane_final[lane] = 1'b0;
      lane_started[lane] = 1'b0;
      st_frames[lane] = 0;
      count_from[lane] = frame_base[lane];
      st_misplaced[lane] = 0;
      st_discarded[lane] = 0;
      status_exact[lane] = 1'b1;
      src_hold[lane] = 1'b0;
      line_beats_seen[lane] = 0;
      shadow[lane] = DEFAULT_SET;
      committed[lane] = DEFAULT_SET;
      core_set[lane] = DEFAULT_SET;
    end
    for (int frame = 0; frame < FRAME_CAP; frame++) begin
      sof_seen[frame] = 1'b0;
      frame_done[frame] = 1'b0;
      frame_lost[frame] = 1'b0;
      frame_taken[frame] = 0;
      set_decided[frame] = 1'b0;
    end
    $display("test %s: %0d frames, %0d pixels, %0d beats", test_name, frame_end[LANES - 1],
             pixel_end[LANES - 1], beat_end[LANES - 1]);
  endtask

  initial begin
    int longest;
    real limit_ns;
    logic [31:0] value;
    int id;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    core_random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) << 20);
    ring_random_state = 64'hd1b5_4a32_d192_ed03 ^ (64'(seed) << 24);
    ft_history[0] = '0;
    ft_history[1] = '0;
    choose_options();
    load_vectors();

    // clocks, the ring clock at an offset that no multiple of the core period meets
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(3.137 + 0.611 * (seed % 5));
        forever #(RING_HALF_NS) ring_clk = ~ring_clk;
      end
    join_none

    // watchdog
    longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pixel_end[lane] - pixel_base[lane] > longest) longest = pixel_end[lane] - pixel_base[lane];
    end
    limit_ns = (3.0 * longest + 40000.0 + phase_cycles()) * period_ns;
    fork
      begin
        #(limit_ns);
        for (int lane = 0; lane < LANES; lane++) begin
          $display("lane %0d: pixel %0d of %0d, frame %0d of %0d, gate %0d, beat %0d of %0d, off %0d",
                   lane, pix_ptr[lane] - pixel_base[lane], pixel_end[lane] - pixel_base[lane],
                   scan_frame[lane] - frame_base[lane], frame_end[lane] - frame_base[lane], gate[lane],
                   beat_ptr[lane] - beat_base[lane], beat_goal[lane] - beat_base[lane], lane_off[lane]);
        end
        miss($sformatf("watchdog: the run did not finish in %0.0f ns", limit_ns));
        finish_bench();
      end
    join_none

    // both resets from the start, the ring released first
    repeat (6) @(posedge ring_clk);
    #(RING_PERIOD_NS * 0.37);
    ring_rst_n = 1'b1;
    ring_rise = ring_edges;
    ring_hold_until = ring_rise + 2;
    id = ring_send(8'(NODE_ID), 1'b0, ID_ADDR, ring_random());
    repeat (4) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    core_rise = clk_edges;
    ring_wait(id, value);
    if (value !== ID_VALUE) miss($sformatf("ID reads 0x%08x, expected 0x%08x", value, ID_VALUE));

    // traffic
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int this_lane = lane;
      fork
        lane_thread(this_lane);
      join_none
    end
    if (header_word(CORE_RESET_AT) > 0) fork core_reset_run(); join_none
    if (header_word(RING_RESET_AT) > 0) fork ring_reset_run(); join_none
    if (header_word(STALL_AT) > 0) fork stall_run(); join_none
    if (test_name == "review") fork review_run(); join_none
    initial_configuration();
    if (test_name == "registers") register_run();
    if (test_name == "workload") begin
      // read once the last lane has spent long enough in its second frame
      while (accepted[0] < 3400) @(posedge clk);
      check_status_running();
    end

    while (!traffic_done()) @(posedge clk);
    $display("all beats out at %0.1f ns", $realtime);
    repeat (300) @(posedge clk);
    check_status();

    if (test_name == "core_reset" && seed < 2) bypass_ring_reset();
    if (header_word(STALL_AT) > 0) begin
      $display("grant order checked on %0d beats after the stall", rotation_checked);
      if (rotation_checked != 3 * LANES) begin
        miss($sformatf("grant order checked on %0d beats after the stall, expected %0d", rotation_checked,
                       3 * LANES));
      end
    end

    if (test_name == "review") begin
      $display("%0d ring resets at a transfer, %0d frames coded with the new set", transfer_resets,
               new_set_frames);
      if (transfer_resets != 6) miss($sformatf("%0d ring resets at a transfer, expected 6", transfer_resets));
    end

    // throughput over the whole traffic window
    if (test_name == "workload") begin
      real rate;
      rate = real'(total_accepted) / (real'(LANES) * real'(last_accept - first_accept + 1));
      $display("FIGURE pixels_per_lane_cycle %0.4f", rate);
      $display("FIGURE traffic_start_ns %0.1f", first_accept_ns);
      $display("FIGURE traffic_end_ns %0.1f", last_accept_ns);
      if (rate < 1.0) miss($sformatf("workload reached %0.4f pixels per lane cycle, not 1.0", rate));
    end

    // frames-done checks on bench-made frames
    case (test_name)
      "review": held_beat_run();
      "lanes": begin
        enable_run();
        finish_enable_run();
      end
      "core_reset": begin
        drain_reset_run();
        core_reset_sweep();
      end
      "ring_reset": ring_reset_sweep();
      "registers": wrap_run();
      default: ;
    endcase
    if (phase_cycles() > 0) begin
      $display("frames-done checks ended at %0.1f ns", $realtime);
      repeat (300) @(posedge clk);
      check_status();
    end
    finish_bench();
  end

endmodule
