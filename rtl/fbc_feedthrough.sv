// Scanout feedthrough

module fbc_feedthrough (
  input  logic         clk,
  input  logic [543:0] data_in,
  output logic [543:0] data_out
);

  logic [543:0] stage1_q;
  logic [543:0] stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= data_in;
    stage2_q <= stage1_q;
  end

  assign data_out = stage2_q;

endmodule
