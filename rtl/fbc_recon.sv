// Reconstruction loop of one component

module fbc_recon #(
  parameter int WIDTH = 10,
  parameter int LOW = 0,
  parameter int HIGH = 1023
) (
  input  logic               clk,
  input  logic               load_precompute,
  input  logic [3:0]         step,
  input  logic [WIDTH-1:0]   sample,
  input  logic signed [10:0] difference,
  input  logic [WIDTH-1:0]   base,
  input  logic               first_column,
  input  logic               load_loop,
  output logic [WIDTH-1:0]   recon,
  output logic signed [12:0] quantized,
  output logic [3:0]         size
);

  localparam logic signed [13:0] LOW_VALUE = 14'(LOW);
  localparam logic signed [13:0] HIGH_VALUE = 14'(HIGH);
  localparam bit SIGNED = LOW < 0;

  // Extend a component to 14 bits
  function automatic logic signed [13:0] widen(input logic [WIDTH-1:0] component);
    widen = {{(14 - WIDTH){SIGNED & component[WIDTH-1]}}, component};
  endfunction

  // Find the shortest two's complement field, 0 for 0
  function automatic logic [3:0] field_size(input logic signed [12:0] value);
    field_size = (value == 13'sd0) ? 4'd0 : 4'd1;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (value[bit_index + 1] != value[bit_index]) begin
        field_size = 4'(bit_index + 2);
      end
    end
  endfunction

  // Decode the step
  logic [12:0]        mask;
  logic [13:0]        keep_high;
  logic signed [13:0] half;
  logic signed [13:0] half_less_unit;

  assign mask = (13'd1 << step) - 13'd1;
  assign keep_high = ~{1'b0, mask};
  assign half = (step == 4'd0) ? 14'sd0 : (14'sd1 <<< (step - 4'd1));
  assign half_less_unit = (step == 4'd0) ? -14'sd1 : -half;

  // Split X + h at the step
  logic signed [13:0] sample_wide;
  logic signed [13:0] biased;
  logic signed [13:0] floor_kept;
  logic signed [13:0] floor_borrowed;
  logic [12:0]        remainder;
  logic signed [13:0] adjusted;

  assign sample_wide = widen(sample);
  assign biased = sample_wide + half;
  assign floor_kept = biased & keep_high;
  assign floor_borrowed = (sample_wide + half_less_unit) & keep_high;
  assign remainder = biased[12:0] & mask;
  assign adjusted = biased - 14'(difference);

  // Compare both candidate floors with the clamp limits
  logic signed [13:0] low_floor;
  logic signed [13:0] high_floor;
  logic [1:0]         below_low;
  logic [1:0]         equal_low;
  logic [1:0]         above_high;
  logic [1:0]         equal_high;

  assign low_floor = LOW_VALUE & keep_high;
  assign high_floor = HIGH_VALUE & keep_high;
  assign below_low[0] = floor_kept < low_floor;
  assign below_low[1] = floor_borrowed < low_floor;
  assign equal_low[0] = floor_kept == low_floor;
  assign equal_low[1] = floor_borrowed == low_floor;
  assign above_high[0] = floor_kept > high_floor;
  assign above_high[1] = floor_borrowed > high_floor;
  assign equal_high[0] = floor_kept == high_floor;
  assign equal_high[1] = floor_borrowed == high_floor;

  // Register the pre-loop values
  logic [3:0]         step_q;
  logic [12:0]        mask_q;
  logic signed [13:0] floor_kept_q;
  logic signed [13:0] floor_borrowed_q;
  logic [12:0]        remainder_q;
  logic signed [13:0] adjusted_q;
  logic signed [10:0] difference_q;
  logic [WIDTH-1:0]   base_q;
  logic               first_column_q;
  logic [1:0]         below_low_q;
  logic [1:0]         equal_low_q;
  logic [1:0]         above_high_q;
  logic [1:0]         equal_high_q;

  always_ff @(posedge clk) begin
    if (load_precompute) begin
      step_q <= step;
      mask_q <= mask;
      floor_kept_q <= floor_kept;
      floor_borrowed_q <= floor_borrowed;
      remainder_q <= remainder;
      adjusted_q <= adjusted;
      difference_q <= difference;
      base_q <= base;
      first_column_q <= first_column;
      below_low_q <= below_low;
      equal_low_q <= equal_low;
      above_high_q <= above_high;
      equal_high_q <= equal_high;
    end
  end

  // Close the loop on the low step bits of the prediction. The result is the
  // kept or borrowed floor of X + h with those bits below it, clamped by the
  // limit compares made before the loop.
  logic [WIDTH-1:0]   left;
  logic [12:0]        prediction_low;
  logic               borrow;
  logic [12:0]        high_remainder;
  logic               under_low_bits;
  logic               over_high_bits;
  logic               clamp_low;
  logic               clamp_high;
  logic [WIDTH-1:0]   value;
  logic [WIDTH-1:0]   recon_next;

  assign left = first_column_q ? base_q : recon;
  assign prediction_low = 13'(widen(left) + 14'(difference_q)) & mask_q;
  assign borrow = prediction_low > remainder_q;
  assign high_remainder = HIGH_VALUE[12:0] & mask_q;
  assign over_high_bits = prediction_low > high_remainder;

  // Skip the low-bit compare for a lower limit of zero
  if (LOW == 0) begin : g_low_zero
    assign under_low_bits = 1'b0;
  end else begin : g_low_bits
    logic [12:0] low_remainder;

    assign low_remainder = LOW_VALUE[12:0] & mask_q;
    assign under_low_bits = prediction_low < low_remainder;
  end

  assign clamp_low = below_low_q[borrow] | (equal_low_q[borrow] & under_low_bits);
  assign clamp_high = above_high_q[borrow] | (equal_high_q[borrow] & over_high_bits);
  assign value = WIDTH'((borrow ? floor_borrowed_q : floor_kept_q) | {1'b0, prediction_low});
  assign recon_next = clamp_low ? LOW_VALUE[WIDTH-1:0] : (clamp_high ? HIGH_VALUE[WIDTH-1:0] : value);

  // Quantize beside the loop
  logic signed [13:0] residual_half;
  logic signed [12:0] quantized_next;

  assign residual_half = adjusted_q - widen(left);
  assign quantized_next = 13'(residual_half >>> step_q);

  // Register the result. A bubble must not load it, because it is the next
  // pixel's left neighbour.
  always_ff @(posedge clk) begin
    if (load_loop) begin
      recon <= recon_next;
      quantized <= quantized_next;
      size <= field_size(quantized_next);
    end
  end

  // Check the loop against the long form
  logic signed [13:0] long_biased;
  logic signed [13:0] long_prediction;
  logic signed [13:0] long_quantized;
  logic signed [13:0] long_value;
  logic signed [13:0] long_recon;

  assign long_prediction = widen(left) + 14'(difference_q);
  assign long_biased = floor_kept_q | {1'b0, remainder_q};
  assign long_quantized = (long_biased - long_prediction) >>> step_q;
  assign long_value = long_prediction + (long_quantized <<< step_q);
  assign long_recon = (long_value < LOW_VALUE) ? LOW_VALUE : ((long_value > HIGH_VALUE) ? HIGH_VALUE : long_value);

  always_ff @(posedge clk) begin
    if (load_loop) begin
      assert (widen(recon_next) == long_recon && 14'(quantized_next) == long_quantized);
    end
  end

endmodule
