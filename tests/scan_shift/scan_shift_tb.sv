// Scan shift testbench for a flow netlist

`timescale 1ps / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int PERIOD = 10000;
  localparam int WALK = 64;
  localparam int EXTRA = 256;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Hold the functional inputs at 0 and both resets inactive
  fbc dut (
    .clk(clk),
    .rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .slice_valid('0),
    .slice_sof('0),
    .slice_data('0),
    .slice_ready(),
    .comp_valid(),
    .comp_data(),
    .comp_slice(),
    .comp_last(),
    .comp_ready(1'b0),
    .ft_in_data('0),
    .ft_in_side('0),
    .ft_out_data(),
    .ft_out_side(),
    .ring_in_valid(1'b0),
    .ring_in_sop(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_sop(),
    .ring_out_data(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run both clocks at 10 ns, the ring clock a quarter period later, so that a
  // chain that mixes the clocks shifts by a different length
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  int longest = 0;
  int errors [16];
  int compared [16];
  int done = 0;
  bit start = 1'b0;

  // Walking one in the first bits, offset by the chain number, then random bits
  function automatic bit pattern(int chain, int index);
    logic [31:0] hash;
    if (index < WALK) begin
      return (index % 16) == chain;
    end
    hash = 32'(chain * 4096 + index) * 32'h9e3779b1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85ebca6b;
    return hash[23];
  endfunction

  // Drive each chain between edges of its own clock and compare its output
  // with the input of one chain length before
  task automatic shift(int chain, int cycles);
    for (int index = 0; index < cycles; index++) begin
      if (chain == 15) @(negedge ring_clk); else @(negedge clk);
      if (index >= chain_length(chain)) begin
        compared[chain]++;
        if (scan_out[chain] !== (pattern(chain, index - chain_length(chain)) ^ chain_inverts(chain))) begin
          errors[chain]++;
          if (errors[chain] <= 3) begin
            $display("scan_shift: chain %0d bit %0d out %b, expected %b", chain, index - chain_length(chain),
                     scan_out[chain], pattern(chain, index - chain_length(chain)) ^ chain_inverts(chain));
          end
        end
      end
      scan_in[chain] = pattern(chain, index);
    end
    done++;
  endtask

  for (genvar chain = 0; chain < 16; chain++) begin : g_chain
    initial begin
      wait (start);
      shift(chain, longest + EXTRA);
    end
  end

  int failed = 0;

  initial begin
    for (int chain = 0; chain < 16; chain++) begin
      longest = chain_length(chain) > longest ? chain_length(chain) : longest;
    end
    $display("scan_shift: shifting %0d cycles into 16 chains, longest %0d", longest + EXTRA, longest);
    start = 1'b1;
    wait (done == 16);

    for (int chain = 0; chain < 16; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0s, %0d bits compared, %0d wrong", chain,
               chain_length(chain), chain_inverts(chain) ? "inverting" : "not inverting",
               compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < EXTRA) failed++;
    end
    if (failed != 0) begin
      $display("scan_shift: %0d chains failed", failed);
      $display("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
