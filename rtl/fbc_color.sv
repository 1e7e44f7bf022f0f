// RGB to YCoCg-R

module fbc_color (
  input  logic               clk,
  input  logic               load,
  input  logic [29:0]        pixel,
  output logic [9:0]         y,
  output logic signed [10:0] co,
  output logic signed [10:0] cg
);

  logic signed [10:0] red;
  logic signed [10:0] green;
  logic signed [10:0] blue;
  logic signed [10:0] co_next;
  logic signed [10:0] temporary;
  logic signed [10:0] cg_next;
  logic [9:0]         y_next;

  assign red = {1'b0, pixel[29:20]};
  assign green = {1'b0, pixel[19:10]};
  assign blue = {1'b0, pixel[9:0]};

  // Apply the lifting steps
  assign co_next = red - blue;
  assign temporary = blue + (co_next >>> 1);
  assign cg_next = green - temporary;
  assign y_next = 10'(temporary + (cg_next >>> 1));

  always_ff @(posedge clk) begin
    if (load) begin
      y <= y_next;
      co <= co_next;
      cg <= cg_next;
    end
  end

endmodule
