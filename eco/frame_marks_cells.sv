// Frame marks of one lane as the ECO connects them

module fbc_eco_frame_marks #(
  parameter int LANE = 0
) (
  input  logic       clk,
  input  logic       core_reset,
  input  logic       status_clear,
  input  logic       pixel_valid_n,
  input  logic       last_column_n,
  input  logic       in_frame_n,
  input  logic       comp_valid,
  input  logic       comp_ready,
  input  logic       comp_last,
  input  logic [2:0] comp_slice,
  output logic       line_left,
  output logic       frame_left
);

  // Take the flops' inverted outputs as the database has them
  assign line_left = comp_valid & comp_ready & comp_last & (comp_slice == 3'(LANE));

  fbc_frame_marks u_frame_marks (
    .clk          (clk),
    .core_reset   (core_reset),
    .status_clear (status_clear),
    .line_end     (~pixel_valid_n & ~last_column_n),
    .frame_end    (in_frame_n),
    .line_left    (line_left),
    .frame_left   (frame_left)
  );

endmodule
