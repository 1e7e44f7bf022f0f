// Coded word packer
module fbc_packer
  import fbc_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_config_t   frame_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            set_valid,
  input  logic [38:0]     set_q_y,
  input  logic [38:0]     set_q_co,
  input  logic [38:0]     set_q_cg,
  input  logic [3:0]      set_size_y,
  input  logic [3:0]      set_size_co,
  input  logic [3:0]      set_size_cg,
  input  logic [4:0]      set_zig_y,
  input  logic [4:0]      set_zig_co,
  input  logic [4:0]      set_zig_cg,
  input  logic [1:0]      set_count,
  input  logic            set_first,
  input  logic            set_last,
  input  logic            set_frame_start,
  input  logic [8:0]      set_number,
  input  logic [7:0]      set_cost,
  output logic [2:0]      push_count,
  output logic [255:0]    push_words,
  output logic            line_open,
  output logic [6:0]      line_beats,
  output logic            line_close,
  output logic [7:0]      line_words,
  output logic            busy
);

  localparam int SET_BITS = 193;

  logic [6:0]   frame_beats;

  // format stage
  logic [38:0]  q [3];
  logic [3:0]   size [3];
  logic [4:0]   zig [3];
  logic [12:0]  mantissa [3][3];
  logic [39:0]  body [3];
  logic [5:0]   body_bits [3];
  logic [6:0]   co_offset;
  logic [7:0]   cg_offset;
  logic [7:0]   set_bits;

  logic         format_valid;
  logic [39:0]  format_body [3];
  logic [4:0]   format_y_offset;
  logic [6:0]   format_co_offset;
  logic [7:0]   format_cg_offset;
  logic [7:0]   format_bits;
  logic [7:0]   format_cost;
  logic         format_first;
  logic         format_last;

  // concatenation stage
  logic [SET_BITS-1:0] vector;
  logic         concat_valid;
  logic [SET_BITS-1:0] concat_vector;
  logic [7:0]   concat_bits;
  logic         concat_first;
  logic         concat_last;

  // append stage
  logic [63:0]  accumulator;
  logic [5:0]   accumulator_bits;
  logic [7:0]   line_count;
  logic [255:0] buffer;
  logic [6:0]   low_bits;
  logic [2:0]   full_words;
  logic [2:0]   closing_words;
  logic [2:0]   words;
  logic [63:0]  leftover_same;
  logic [63:0]  leftover_next;
  logic [63:0]  leftover;
  logic         append_valid;

  // latch the beat count of a new frame
  always_ff @(posedge clk) begin
    if (set_valid && set_frame_start) begin
      frame_beats <= frame_config.beats;
    end
  end

  assign q[0] = set_q_y;
  assign q[1] = set_q_co;
  assign q[2] = set_q_cg;
  assign size[0] = set_size_y;
  assign size[1] = set_size_co;
  assign size[2] = set_size_cg;
  assign zig[0] = set_zig_y;
  assign zig[1] = set_zig_co;
  assign zig[2] = set_zig_cg;

  // build each group body as a marker bit and three mantissas
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < 3; p++) begin
        mantissa[c][p] = 13'({q[c][38-13*p -: 13], 13'd0} >> size[c]);
      end
      body[c] = {1'b1, mantissa[c][0], 26'd0};
      body[c] = body[c] | ({1'b0, mantissa[c][1], 26'd0} >> size[c]);
      body[c] = body[c] | ({1'b0, mantissa[c][2], 26'd0} >> {size[c], 1'b0});
      case (set_count)
        2'd1: body_bits[c] = 6'(size[c]) + 6'd1;
        2'd2: body_bits[c] = 6'({size[c], 1'b0}) + 6'd1;
        default: body_bits[c] = 6'({size[c], 1'b0}) + 6'(size[c]) + 6'd1;
      endcase
    end
  end

  // place the groups one after another
  assign co_offset = 7'(zig[0]) + 7'(body_bits[0]) + 7'(zig[1]);
  assign cg_offset = 8'(co_offset) + 8'(body_bits[1]) + 8'(zig[2]);
  assign set_bits = cg_offset + 8'(body_bits[2]);

  always_ff @(posedge clk) begin
    if (reset) begin
      format_valid <= 1'b0;
    end else begin
      format_valid <= set_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (set_valid) begin
      for (int c = 0; c < 3; c++) begin
        format_body[c] <= body[c];
      end
      format_y_offset <= zig[0];
      format_co_offset <= co_offset;
      format_cg_offset <= cg_offset;
      format_bits <= set_bits;
      format_cost <= set_cost;
      format_first <= set_first;
      format_last <= set_last;
    end
  end

  // merge the three groups into one left-aligned set
  assign vector = ({format_body[0], 153'd0} >> format_y_offset)
                | ({format_body[1], 153'd0} >> format_co_offset)
                | ({format_body[2], 153'd0} >> format_cg_offset);

  always_ff @(posedge clk) begin
    if (reset) begin
      concat_valid <= 1'b0;
    end else begin
      concat_valid <= format_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (format_valid) begin
      concat_vector <= vector;
      concat_bits <= format_bits;
      concat_first <= format_first;
      concat_last <= format_last;
    end
  end

  // append the set behind the bits already held
  assign buffer = {accumulator, 192'd0} | ({concat_vector, 63'd0} >> accumulator_bits);
  assign low_bits = 7'(accumulator_bits) + 7'(concat_bits[5:0]);
  assign full_words = 3'(concat_bits[7:6]) + 3'(low_bits[6]);
  assign closing_words = full_words + 3'(low_bits[5:0] != 6'd0);
  assign words = concat_last ? closing_words : full_words;

  // Pick the leftover word by the set's own word count first and by the
  // carry of the low bits last, to keep the adder off the wide select.
  always_comb begin
    case (concat_bits[7:6])
      2'd0: begin
        leftover_same = buffer[255:192];
        leftover_next = buffer[191:128];
      end
      2'd1: begin
        leftover_same = buffer[191:128];
        leftover_next = buffer[127:64];
      end
      2'd2: begin
        leftover_same = buffer[127:64];
        leftover_next = buffer[63:0];
      end
      default: begin
        leftover_same = buffer[63:0];
        leftover_next = 64'd0;
      end
    endcase
  end
  assign leftover = low_bits[6] ? leftover_next : leftover_same;

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulator <= 64'd0;
      accumulator_bits <= 6'd0;
    end else if (concat_valid) begin
      if (concat_last) begin
        accumulator <= 64'd0;
        accumulator_bits <= 6'd0;
      end else begin
        accumulator <= leftover;
        accumulator_bits <= low_bits[5:0];
      end
    end
  end

  // count the words of the line
  always_ff @(posedge clk) begin
    if (reset) begin
      line_count <= 8'd0;
    end else if (concat_valid) begin
      if (concat_last) begin
        line_count <= 8'd0;
      end else begin
        line_count <= line_count + 8'(words);
      end
    end
  end

  // register the words and line events for the rate buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      push_count <= 3'd0;
      line_open <= 1'b0;
      line_close <= 1'b0;
      append_valid <= 1'b0;
    end else begin
      push_count <= concat_valid ? words : 3'd0;
      line_open <= concat_valid && concat_first;
      line_close <= concat_valid && concat_last;
      append_valid <= concat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (concat_valid) begin
      push_words <= buffer;
      line_beats <= frame_beats;
      line_words <= line_count + 8'(words);
    end
  end

  assign busy = format_valid || concat_valid || append_valid;

  // check the set format and the accumulator bounds
  always_ff @(posedge clk) begin
    if (!reset && set_valid) begin
      a_first_set: assert (set_first == (set_number == 9'd0));
      a_slots_zero: assert ((set_count == 2'd3) || (set_q_y[12:0] == 13'd0 && set_q_co[12:0] == 13'd0 && set_q_cg[12:0] == 13'd0));
      a_slot_one_zero: assert ((set_count != 2'd1) || (set_q_y[25:13] == 13'd0 && set_q_co[25:13] == 13'd0 && set_q_cg[25:13] == 13'd0));
    end
    if (!reset && format_valid) begin
      a_cost_length: assert (format_bits == format_cost);
      a_set_limit: assert (format_bits <= 8'(SET_BITS));
    end
    if (!reset && concat_valid) begin
      a_set_padding: assert ((concat_vector & ({SET_BITS{1'b1}} >> concat_bits)) == '0);
      a_word_limit: assert (words <= 3'd4);
      a_accumulator_limit: assert (concat_last || 9'(accumulator_bits) + 9'(concat_bits) - {full_words, 6'd0} < 9'd64);
    end
  end

endmodule
