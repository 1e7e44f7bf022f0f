// Rate control
module fbc_ratectl
  import fbc_pkg::*;
(
  input  logic            clk,
  input  logic            reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  frame_config_t   frame_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic            cost_valid,
  input  logic [7:0]      cost,
  input  logic [8:0]      cost_set,
  input  logic            cost_first,
  input  logic [8:0]      pixel_set,
  output logic [3:0]      pixel_step
);

  logic [3:0] step_even;
  logic [3:0] step_odd;

  // frame constants
  logic [5:0]         bpp_share;
  logic [7:0]         first_pending;
  logic [10:0]        head_tail;
  logic [10:0]        tail_top;
  logic [8:0]         decide_limit;
  logic [8:0]         tail_limit;
  logic signed [14:0] line_fbase;
  logic signed [14:0] line_sbase;

  // line state after the last cost
  logic [13:0]        used;
  logic [13:0]        share;
  logic [8:0]         last_set;
  logic [10:0]        tail;

  // bases of the next decision
  logic [10:0]        reserve;
  logic signed [14:0] room;
  logic signed [14:0] fbase;
  logic signed [14:0] sbase;

  // decision path
  logic signed [14:0] line_fullness;
  logic signed [14:0] line_slack;
  logic signed [14:0] set_fullness;
  logic signed [14:0] set_slack;
  logic signed [14:0] fullness;
  logic signed [14:0] slack;
  logic signed [14:0] shifted;
  logic signed [5:0]  offset_step;
  logic [3:0]         full_step;
  logic [3:0]         min_step;
  logic [3:0]         step;
  logic               decide;

  logic [3:0]         step_next;
  logic [3:0]         step_current;
  logic [7:0]         pending;

  // derive the frame constants in two stages
  always_ff @(posedge clk) begin
    bpp_share <= 6'({frame_config.bpp, 1'b0}) + 6'(frame_config.bpp);
    first_pending <= (frame_config.first_step == 4'd13) ? 8'(FLAT_SET_COST) : worst_set(frame_config.first_step);
    head_tail <= 11'({frame_config.sets, 1'b0}) + 11'(frame_config.sets) + 11'd64;
    tail_top <= 11'({frame_config.sets, 1'b0}) + 11'(frame_config.sets) + 11'd61;
    decide_limit <= frame_config.sets - 9'd2;
    tail_limit <= frame_config.sets - 9'd4;
  end

  always_ff @(posedge clk) begin
    line_fbase <= -15'(bpp_share);
    line_sbase <= signed'({1'b0, frame_config.budget}) - 15'(first_pending) - 15'(head_tail);
  end

  // account the cost of the set
  always_ff @(posedge clk) begin
    if (cost_valid) begin
      used <= (cost_first ? 14'd0 : used) + 14'(cost);
      share <= cost_first ? 14'({bpp_share, 1'b0}) : share + 14'(bpp_share);
      last_set <= cost_set;
      if (cost_set < tail_limit) begin
        tail <= tail_top - 11'({cost_set, 1'b0}) - 11'(cost_set);
      end else begin
        tail <= 11'd0;
      end
    end
  end

  // prepare the bases of the next decision
  assign step_next = last_set[0] ? step_odd : step_even;
  assign step_current = (last_set == 9'd0) ? frame_config.first_step : (last_set[0] ? step_even : step_odd);
  assign pending = (step_next == 4'd13 && step_current == 4'd13) ? 8'(FLAT_SET_COST) : worst_set(step_next);

  always_ff @(posedge clk) begin
    reserve <= tail + 11'(pending);
    room <= signed'({1'b0, frame_config.budget}) - signed'({1'b0, used});
    fbase <= signed'({1'b0, used}) - signed'({1'b0, share});
  end

  always_ff @(posedge clk) begin
    sbase <= room - signed'({4'd0, reserve});
  end

  // decide the step two sets ahead
  // Add the cost to both bases and select afterwards, so that the select
  // fans out while the adders settle.
  assign line_fullness = line_fbase + signed'({7'd0, cost});
  assign line_slack = line_sbase - signed'({7'd0, cost});
  assign set_fullness = fbase + signed'({7'd0, cost});
  assign set_slack = sbase - signed'({7'd0, cost});
  assign fullness = cost_first ? line_fullness : set_fullness;
  assign slack = cost_first ? line_slack : set_slack;
  assign shifted = fullness >>> frame_config.shift;

  // saturate before the start step is added
  assign offset_step = signed'(shifted[5:0]) + signed'({2'b00, frame_config.start_step});
  always_comb begin
    if (shifted > 15'sd13) begin
      full_step = 4'd13;
    end else if (shifted < -15'sd13) begin
      full_step = 4'd0;
    end else if (offset_step < 6'sd0) begin
      full_step = 4'd0;
    end else if (offset_step > 6'sd13) begin
      full_step = 4'd13;
    end else begin
      full_step = offset_step[3:0];
    end
  end

  always_comb begin
    min_step = 4'd13;
    for (int s = 12; s >= 0; s--) begin
      if (slack >= signed'({7'd0, worst_set(4'(s))})) begin
        min_step = 4'(s);
      end
    end
  end

  assign step = (full_step > min_step) ? full_step : min_step;
  assign decide = cost_valid && (cost_set < decide_limit);

  always_ff @(posedge clk) begin
    if (reset) begin
      step_even <= 4'd0;
      step_odd <= 4'd0;
    end else if (decide) begin
      if (cost_set[0]) begin
        step_odd <= step;
      end else begin
        step_even <= step;
      end
    end
  end

  // Select the step of the pixel's set. The step of set g is written one cycle
  // before set g's first pixel reaches the lane's reconstruction.
  always_comb begin
    if (pixel_set[8:1] == 8'd0) begin
      pixel_step = frame_config.first_step;
    end else if (pixel_set[0]) begin
      pixel_step = step_odd;
    end else begin
      pixel_step = step_even;
    end
  end

endmodule
