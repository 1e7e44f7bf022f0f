// Four-state reset testbench

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int LANES = 3;
  localparam int CORE_PERIOD = 1250;
  localparam int RING_PERIOD = 10000;
  localparam int RESET_RING_CYCLES = 5;
  localparam int AFTER_CYCLES = 300;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;

  logic [LANES-1:0]    slice_valid = '0;
  logic [LANES-1:0]    slice_sof = '0;
  logic [30*LANES-1:0] slice_data = '0;
  logic [LANES-1:0]    slice_ready;
  logic                comp_valid;
  logic [127:0]        comp_data;
  logic [2:0]          comp_slice;
  logic                comp_last;
  logic                comp_ready = 1'b1;
  logic [511:0]        ft_in_data = '0;
  logic [31:0]         ft_in_side = '0;
  logic [511:0]        ft_out_data;
  logic [31:0]         ft_out_side;
  logic                ring_in_valid = 1'b0;
  logic                ring_in_sop = 1'b0;
  logic [7:0]          ring_in_data = '0;
  logic                ring_out_valid;
  logic                ring_out_sop;
  logic [7:0]          ring_out_data;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;

  fbc dut (.*);

  always #(CORE_PERIOD / 2) clk = ~clk;

  // Offset the ring clock so that its edges never meet the core's
  initial begin
    #(CORE_PERIOD / 4);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Count the edges since each reset pin fell
  int core_edges = -1;
  int ring_edges = -1;
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int unknown_count = 0;
  int checked_count = 0;

  always @(posedge clk) if (core_edges >= 0) core_edges <= core_edges + 1;
  always @(posedge ring_clk) if (ring_edges >= 0) ring_edges <= ring_edges + 1;

  // Narrow outputs are widened with zeros, which keeps their unknown bits
  task automatic expect_known(string name, logic [127:0] value, int width);
    string bits = "";
    checked_count++;
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        for (int i = width - 1; i >= 0; i--) begin
          bits = {bits, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
        end
        $display("reset_x: %0t ps  %s is %s", $time, name, bits);
      end
    end
  endtask

  // Check the outputs between edges, once the internal reset has followed the pin
  always @(negedge clk) begin
    if (core_edges >= 3) begin
      core_checked = 1'b1;
      expect_known("slice_ready", 128'(slice_ready), LANES);
      expect_known("comp_valid", 128'(comp_valid), 1);
      expect_known("comp_last", 128'(comp_last), 1);
      expect_known("comp_slice", 128'(comp_slice), 3);
      expect_known("scan_out", 128'(scan_out), 16);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 3) begin
      ring_checked = 1'b1;
      expect_known("ring_out_valid", 128'(ring_out_valid), 1);
      expect_known("ring_out_sop", 128'(ring_out_sop), 1);
    end
  end

  initial begin
    rst_n = 1'bx;
    ring_rst_n = 1'bx;

    // Assert both resets from an unknown start
    #(CORE_PERIOD * 3);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_edges = 0;
    ring_edges = 0;
    $display("reset_x: resets asserted at %0t ps", $time);

    // Release after several cycles of the slower clock
    #(RING_PERIOD * RESET_RING_CYCLES);
    rst_n = 1'b1;
    #(CORE_PERIOD / 3);
    ring_rst_n = 1'b1;
    $display("reset_x: resets released at %0t ps after %0d core and %0d ring edges", $time,
             core_edges, ring_edges);

    // Run on until both domains have seen enough cycles after release
    repeat (AFTER_CYCLES) @(posedge ring_clk);
    $display("reset_x: %0d core and %0d ring edges since the resets were asserted", core_edges, ring_edges);

    if (!core_checked || !ring_checked) begin
      $display("reset_x: no check was made in one of the domains");
      $display("reset_x: FAIL");
    end else if (unknown_count != 0) begin
      $display("reset_x: %0d of %0d output samples unknown", unknown_count, checked_count);
      $display("reset_x: FAIL");
    end else begin
      $display("reset_x: %0d output samples, none unknown", checked_count);
      $display("reset_x: PASS");
    end
    $finish;
  end

endmodule
