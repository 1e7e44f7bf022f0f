// Rate buffer of one lane

module fbc_ratebuf (
  input  logic clk,
  input  logic core_reset,
  input  logic lane_clear,

  // coded words and line marks from the lane
  input  logic [2:0]   push_count,
  input  logic [255:0] push_words,
  input  logic         line_open,
  input  logic [6:0]   line_beats,
  input  logic         line_close,
  input  logic [7:0]   line_words,
  input  logic         line_begin,

  // credit to the lane
  output logic space_ok,
  output logic line_ok,
  output logic drained,

  // beats to the merge
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  input  logic         beat_take
);

  import fbc_pkg::*;

  logic reset;

  assign reset = core_reset | lane_clear;

  // Write queue
  logic [63:0] write_queue_q [WRITE_QUEUE_WORDS];
  logic [2:0]  write_head_q;
  logic [2:0]  write_tail_q;
  logic [3:0]  write_count_q;
  logic        sram_write;
  logic [2:0]  push_slot [WRITE_QUEUE_WORDS];
  logic [63:0] push_word [4];

  assign sram_write = write_count_q != 4'd0;

  // Place word k of the push at the tail plus k
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      push_word[word] = push_words[64 * (3 - word) +: 64];
    end
    for (int entry = 0; entry < WRITE_QUEUE_WORDS; entry++) begin
      push_slot[entry] = 3'(entry) - write_tail_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < WRITE_QUEUE_WORDS; entry++) begin
      if (push_slot[entry] < push_count) begin
        write_queue_q[entry] <= push_word[push_slot[entry][1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_head_q <= '0;
      write_tail_q <= '0;
      write_count_q <= '0;
    end else begin
      write_head_q <= write_head_q + 3'(sram_write);
      write_tail_q <= write_tail_q + push_count;
      write_count_q <= write_count_q + 4'(push_count) - 4'(sram_write);
    end
  end

  // SRAM port: writes first, reads in the free cycles
  logic [7:0]  sram_write_address_q;
  logic [7:0]  sram_read_address_q;
  logic [8:0]  stored_q;
  logic        sram_read;
  logic [63:0] sram_read_data;
  logic        read_in_flight_q;
  logic [2:0]  read_count_q;

  assign sram_read = !sram_write && stored_q != 9'd0 && 3'(read_count_q + 3'(read_in_flight_q)) < 3'(READ_QUEUE_WORDS);

  fbc_sram_256x64 u_ram (
    .clk(clk),
    .chip_enable(sram_write | sram_read),
    .write_enable(sram_write),
    .address(sram_write ? sram_write_address_q : sram_read_address_q),
    .write_data(write_queue_q[write_head_q]),
    .read_data(sram_read_data)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      sram_write_address_q <= '0;
      sram_read_address_q <= '0;
      stored_q <= '0;
      read_in_flight_q <= 1'b0;
    end else begin
      sram_write_address_q <= sram_write_address_q + 8'(sram_write);
      sram_read_address_q <= sram_read_address_q + 8'(sram_read);
      stored_q <= stored_q + 9'(sram_write) - 9'(sram_read);
      read_in_flight_q <= sram_read;
    end
  end

  // Read queue
  logic [63:0] read_queue_q [READ_QUEUE_WORDS];
  logic [1:0]  read_head_q;
  logic [1:0]  read_tail_q;
  logic [1:0]  take_words;
  logic        form;

  always_ff @(posedge clk) begin
    if (read_in_flight_q) begin
      read_queue_q[read_tail_q] <= sram_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_head_q <= '0;
      read_tail_q <= '0;
      read_count_q <= '0;
    end else begin
      read_tail_q <= read_tail_q + 2'(read_in_flight_q);
      read_head_q <= read_head_q + (form ? take_words : 2'd0);
      read_count_q <= read_count_q + 3'(read_in_flight_q) - (form ? 3'(take_words) : 3'd0);
    end
  end

  // Line FIFO
  logic [6:0] line_last_beat_q [LINE_FIFO_ENTRIES];
  logic [7:0] line_words_q [LINE_FIFO_ENTRIES];
  logic [LINE_FIFO_ENTRIES-1:0] line_closed_q;
  logic [2:0] line_head_q;
  logic [2:0] line_tail_q;
  logic [3:0] line_count_q;
  logic [2:0] close_entry;
  logic       line_formed;

  // A line that opens and closes in one cycle closes the entry it opens
  assign close_entry = line_open ? line_tail_q : line_tail_q - 3'd1;

  always_ff @(posedge clk) begin
    if (line_open) begin
      line_last_beat_q[line_tail_q] <= line_beats - 7'd1;
    end
    if (line_close) begin
      line_words_q[close_entry] <= line_words;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      line_closed_q <= '0;
      line_head_q <= '0;
      line_tail_q <= '0;
      line_count_q <= '0;
    end else begin
      if (line_open) begin
        line_closed_q[line_tail_q] <= line_close;
      end else if (line_close) begin
        line_closed_q[close_entry] <= 1'b1;
      end
      line_tail_q <= line_tail_q + 3'(line_open);
      line_head_q <= line_head_q + 3'(line_formed);
      line_count_q <= line_count_q + 4'(line_open) - 4'(line_formed);
    end
  end

  // Form the head line's next beat
  // The word counts are compared for equality against registered copies of
  // words_sent + 1 and + 2, which keeps carry chains out of the path from the
  // merge grant back into this state.
  logic [6:0]   beat_index_q;
  logic [7:0]   words_sent_q;
  logic [7:0]   words_sent_one_q;
  logic [7:0]   words_sent_two_q;
  logic         head_present;
  logic         head_closed;
  logic         head_all_sent;
  logic         head_one_left;
  logic         head_last_beat;
  logic         offer;
  logic [63:0]  first_word;
  logic [63:0]  second_word;
  logic [127:0] formed_data;

  assign head_present = line_count_q != 4'd0;
  assign head_closed = line_closed_q[line_head_q];
  assign head_all_sent = head_closed && line_words_q[line_head_q] == words_sent_q;
  assign head_one_left = head_closed && line_words_q[line_head_q] == words_sent_one_q;
  assign head_last_beat = beat_index_q == line_last_beat_q[line_head_q];
  assign first_word = read_queue_q[read_head_q];
  assign second_word = read_queue_q[read_head_q + 2'd1];

  // An open line never forms its last beat, because its last word is still to come.
  always_comb begin
    offer = 1'b0;
    formed_data = '0;
    take_words = 2'd0;
    if (head_present) begin
      if (head_all_sent) begin
        offer = 1'b1;
      end else if (head_one_left) begin
        offer = read_count_q != 3'd0;
        formed_data = {first_word, 64'd0};
        take_words = 2'd1;
      end else begin
        offer = read_count_q >= 3'd2 && (head_closed || !head_last_beat);
        formed_data = {first_word, second_word};
        take_words = 2'd2;
      end
    end
  end

  // Refill the beat register when it is empty or being taken
  logic beat_valid_q;

  assign form = offer & (~beat_valid_q | beat_take);
  assign line_formed = form & head_last_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid_q <= 1'b0;
    end else if (form) begin
      beat_valid_q <= 1'b1;
    end else if (beat_take) begin
      beat_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      beat_data <= formed_data;
      beat_last <= head_last_beat;
    end
  end

  assign beat_valid = beat_valid_q;

  always_ff @(posedge clk) begin
    if (reset || line_formed) begin
      beat_index_q <= '0;
      words_sent_q <= 8'd0;
      words_sent_one_q <= 8'd1;
      words_sent_two_q <= 8'd2;
    end else if (form) begin
      beat_index_q <= beat_index_q + 7'd1;
      if (take_words == 2'd1) begin
        words_sent_q <= words_sent_one_q;
        words_sent_one_q <= words_sent_two_q;
        words_sent_two_q <= words_sent_two_q + 8'd1;
      end else if (take_words == 2'd2) begin
        words_sent_q <= words_sent_two_q;
        words_sent_one_q <= words_sent_two_q + 8'd1;
        words_sent_two_q <= words_sent_two_q + 8'd2;
      end
    end
  end

  // Credit counters
  logic [8:0] used_q;
  logic [8:0] used_next;
  logic [3:0] open_lines_q;
  logic [3:0] open_lines_next;
  logic       line_taken;

  assign line_taken = beat_take & beat_last;
  assign used_next = used_q + 9'(push_count) - 9'(sram_read);
  assign open_lines_next = open_lines_q + 4'(line_begin) - 4'(line_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      used_q <= '0;
      open_lines_q <= '0;
      space_ok <= 1'b0;
      line_ok <= 1'b0;
      drained <= 1'b0;
    end else begin
      used_q <= used_next;
      open_lines_q <= open_lines_next;
      space_ok <= used_next <= 9'(SPACE_LIMIT);
      line_ok <= open_lines_next < 4'(OPEN_LINE_LIMIT);
      drained <= open_lines_q == 4'd0 && used_q == 9'd0 && read_count_q == 3'd0 && !read_in_flight_q &&
                 !beat_valid_q && push_count == 3'd0 && !line_begin;
    end
  end

  // Overflow checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (5'(write_count_q) + 5'(push_count) - 5'(sram_write) <= 5'(WRITE_QUEUE_WORDS));
      assert (stored_q + 9'(sram_write) <= 9'(RATE_BUFFER_WORDS));
      assert (!sram_read || stored_q != 9'd0);
      assert (read_count_q + 3'(read_in_flight_q) <= 3'(READ_QUEUE_WORDS));
      assert (!line_open || line_count_q != 4'(LINE_FIFO_ENTRIES) || line_formed);
      assert (!line_close || line_open || (line_count_q != 4'd0 && !line_closed_q[close_entry]));
      assert (!(line_begin && open_lines_q == 4'(LINE_FIFO_ENTRIES)));
      assert (!beat_take || beat_valid_q);
      assert (used_q + 9'(push_count) <= 9'(RATE_BUFFER_WORDS));
    end
  end

endmodule
