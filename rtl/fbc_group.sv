// Group set collector
module fbc_group (
  input  logic              clk,
  input  logic              reset,
  input  logic              pixel_valid,
  input  logic signed [12:0] q_y,
  input  logic signed [12:0] q_co,
  input  logic signed [12:0] q_cg,
  input  logic [3:0]        size_y,
  input  logic [3:0]        size_co,
  input  logic [3:0]        size_cg,
  input  logic              first_column,
  input  logic              last_column,
  input  logic              last_of_set,
  input  logic              frame_start,
  input  logic [8:0]        set_index,
  output logic              set_valid,
  output logic [38:0]       set_q_y,
  output logic [38:0]       set_q_co,
  output logic [38:0]       set_q_cg,
  output logic [3:0]        set_size_y,
  output logic [3:0]        set_size_co,
  output logic [3:0]        set_size_cg,
  output logic [4:0]        set_zig_y,
  output logic [4:0]        set_zig_co,
  output logic [4:0]        set_zig_cg,
  output logic [1:0]        set_count,
  output logic              set_first,
  output logic              set_last,
  output logic              set_frame_start,
  output logic [8:0]        set_number,
  output logic [7:0]        set_cost,
  output logic              busy
);

  // pixels of the open set
  logic [1:0]  held;
  logic [12:0] held_q0 [3];
  logic [12:0] held_q1 [3];
  logic [3:0]  held_size [3];
  logic        held_first;
  logic        held_frame_start;
  logic [3:0]  previous_size [3];

  logic [12:0] pixel_q [3];
  logic [3:0]  pixel_size [3];
  logic [1:0]  position;
  logic [3:0]  size [3];
  logic [3:0]  base_size [3];
  logic signed [4:0] delta [3];
  logic [4:0]  zig [3];
  logic [12:0] slot0 [3];
  logic [12:0] slot1 [3];
  logic [12:0] slot2 [3];
  logic        first;
  logic [5:0]  size_sum;
  logic [6:0]  mantissa_bits;
  logic [6:0]  unary_bits;
  logic [7:0]  cost;

  assign pixel_q[0] = q_y;
  assign pixel_q[1] = q_co;
  assign pixel_q[2] = q_cg;
  assign pixel_size[0] = size_y;
  assign pixel_size[1] = size_co;
  assign pixel_size[2] = size_cg;

  // place the pixel in its set
  assign position = held;
  assign first = (position == 2'd0) ? first_column : held_first;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      // take the largest size of the set
      if (position == 2'd0 || pixel_size[c] > held_size[c]) begin
        size[c] = pixel_size[c];
      end else begin
        size[c] = held_size[c];
      end

      // code the size change as a zigzag number
      base_size[c] = first ? 4'd0 : previous_size[c];
      delta[c] = signed'({1'b0, size[c]}) - signed'({1'b0, base_size[c]});
      zig[c] = {delta[c][3:0], 1'b0} ^ {5{delta[c][4]}};

      // zero the slots past the last pixel
      slot0[c] = (position == 2'd0) ? pixel_q[c] : held_q0[c];
      slot1[c] = (position == 2'd1) ? pixel_q[c] : ((position == 2'd2) ? held_q1[c] : 13'd0);
      slot2[c] = (position == 2'd2) ? pixel_q[c] : 13'd0;
    end
  end

  // count the bits of the set
  assign size_sum = 6'(size[0]) + 6'(size[1]) + 6'(size[2]);
  always_comb begin
    case (position)
      2'd0: mantissa_bits = 7'(size_sum);
      2'd1: mantissa_bits = 7'({size_sum, 1'b0});
      default: mantissa_bits = 7'({size_sum, 1'b0}) + 7'(size_sum);
    endcase
  end
  assign unary_bits = 7'(zig[0]) + 7'(zig[1]) + 7'(zig[2]) + 7'd3;
  assign cost = 8'(mantissa_bits) + 8'(unary_bits);

  // hold the first two pixels of a set
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 2'd0;
    end else if (pixel_valid) begin
      if (last_of_set) begin
        held <= 2'd0;
      end else begin
        held <= position + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid && !last_of_set) begin
      for (int c = 0; c < 3; c++) begin
        held_size[c] <= size[c];
        if (position == 2'd0) begin
          held_q0[c] <= pixel_q[c];
        end
        held_q1[c] <= pixel_q[c];
      end
      held_first <= first;
      if (position == 2'd0) begin
        held_frame_start <= frame_start;
      end
    end
  end

  // keep each component's size for the next set
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < 3; c++) begin
        previous_size[c] <= 4'd0;
      end
    end else if (pixel_valid && last_of_set) begin
      for (int c = 0; c < 3; c++) begin
        previous_size[c] <= size[c];
      end
    end
  end

  // register the set record
  always_ff @(posedge clk) begin
    if (reset) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= pixel_valid && last_of_set;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_valid && last_of_set) begin
      set_q_y <= {slot0[0], slot1[0], slot2[0]};
      set_q_co <= {slot0[1], slot1[1], slot2[1]};
      set_q_cg <= {slot0[2], slot1[2], slot2[2]};
      set_size_y <= size[0];
      set_size_co <= size[1];
      set_size_cg <= size[2];
      set_zig_y <= zig[0];
      set_zig_co <= zig[1];
      set_zig_cg <= zig[2];
      set_count <= position + 2'd1;
      set_first <= first;
      set_last <= last_column;
      set_frame_start <= (position == 2'd0) ? frame_start : held_frame_start;
      set_number <= set_index;
      set_cost <= cost;
    end
  end

  assign busy = set_valid || (held != 2'd0);

  // check the set bounds
  always_ff @(posedge clk) begin
    if (!reset && pixel_valid && last_of_set) begin
      a_cost_limit: assert (cost <= 8'd193);
    end
  end

endmodule
