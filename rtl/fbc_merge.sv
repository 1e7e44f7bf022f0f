// Round-robin merge of the lanes' beats

module fbc_merge #(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic core_reset,

  // beats from the rate buffers
  input  logic [LANES-1:0]        beat_valid,
  input  logic [LANES-1:0][127:0] beat_data,
  input  logic [LANES-1:0]        beat_last,
  output logic [LANES-1:0]        beat_take,

  // compressed output
  output logic         comp_valid,
  output logic [127:0] comp_data,
  output logic [2:0]   comp_slice,
  output logic         comp_last,
  input  logic         comp_ready
);

  logic [2:0]       last_grant_q;
  logic [LANES-1:0] grant;
  logic             grant_valid;
  logic [2:0]       grant_lane;
  logic             accept;
  logic [127:0]     grant_data;
  logic             grant_last;

  // Search the lanes after the one granted last
  always_comb begin
    grant = '0;
    for (int offset = 1; offset <= LANES; offset++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant == '0 && beat_valid[lane] && (32'(last_grant_q) + offset) % LANES == lane) begin
          grant[lane] = 1'b1;
        end
      end
    end
  end

  // Select the granted beat
  always_comb begin
    grant_valid = grant != '0;
    grant_lane = '0;
    grant_data = '0;
    grant_last = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        grant_lane = 3'(lane);
      end
      grant_data = grant_data | (beat_data[lane] & {128{grant[lane]}});
      grant_last = grant_last | (beat_last[lane] & grant[lane]);
    end
  end

  assign beat_take = accept ? grant : '0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_grant_q <= 3'(LANES - 1);
    end else if (accept && grant_valid) begin
      last_grant_q <= grant_lane;
    end
  end

  // Two-entry output register
  // The spare entry fills only while the output entry is held, so the merge can
  // take a beat whenever the spare is empty and never looks at comp_ready.
  logic         out_valid_q;
  logic [127:0] out_data_q;
  logic [2:0]   out_slice_q;
  logic         out_last_q;
  logic         spare_valid_q;
  logic [127:0] spare_data_q;
  logic [2:0]   spare_slice_q;
  logic         spare_last_q;
  logic         push;
  logic         pop;
  logic         load_output;

  assign accept = ~spare_valid_q;
  assign push = accept & grant_valid;
  assign pop = out_valid_q & comp_ready;
  assign load_output = pop | ~out_valid_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (load_output) begin
      out_valid_q <= spare_valid_q | push;
      spare_valid_q <= 1'b0;
    end else if (push) begin
      spare_valid_q <= 1'b1;
    end
  end

  // Clear the output's control fields so that they are known from reset on
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_slice_q <= '0;
      out_last_q <= 1'b0;
    end else if (load_output) begin
      out_slice_q <= spare_valid_q ? spare_slice_q : grant_lane;
      out_last_q <= spare_valid_q ? spare_last_q : grant_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load_output) begin
      out_data_q <= spare_valid_q ? spare_data_q : grant_data;
    end
    if (!load_output && push) begin
      spare_data_q <= grant_data;
      spare_slice_q <= grant_lane;
      spare_last_q <= grant_last;
    end
  end

  assign comp_valid = out_valid_q & ~core_reset;
  assign comp_data = out_data_q;
  assign comp_slice = out_slice_q;
  assign comp_last = out_last_q;

  // Overflow check
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(push && spare_valid_q));
      assert (!(spare_valid_q && !out_valid_q));
    end
  end

endmodule
