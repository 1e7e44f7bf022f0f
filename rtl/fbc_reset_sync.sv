// Reset synchronizer

module fbc_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic meta_q;
  logic sync_q;

  // Sample the pin so that assertion and release both land on an edge
  always_ff @(posedge clk) begin
    meta_q <= reset_n;
    sync_q <= meta_q;
  end

  // Hand the pin to the tester in test mode
  assign reset = test_mode ? ~reset_n : ~sync_q;

endmodule
