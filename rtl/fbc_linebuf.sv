// Line buffer of reconstructed pixels

module fbc_linebuf (
  input  logic               clk,
  input  logic               reset,
  input  logic               read_valid,
  input  logic [9:0]         read_column,
  input  logic               read_first_line,
  input  logic               neighbour_valid,
  input  logic [1:0]         neighbour_column,
  input  logic               neighbour_first_column,
  input  logic               neighbour_first_line,
  output logic signed [10:0] difference_y,
  output logic signed [10:0] difference_co,
  output logic signed [10:0] difference_cg,
  output logic [9:0]         base_y,
  output logic signed [10:0] base_co,
  output logic signed [10:0] base_cg,
  input  logic               write_valid,
  input  logic [9:0]         write_column,
  input  logic               write_last_column,
  input  logic [9:0]         recon_y,
  input  logic signed [10:0] recon_co,
  input  logic signed [10:0] recon_cg
);

  localparam logic [9:0] MID_Y = 10'd512;

  // Decode the port requests
  logic read_request;
  logic write_request;

  assign read_request = read_valid & ~read_first_line & (read_column[1:0] == 2'd0);
  assign write_request = write_valid & ((write_column[1:0] == 2'd3) | write_last_column);

  // Assemble the current line's word
  logic [31:0]  write_pixel;
  logic [95:0]  assembly_q;
  logic [127:0] write_word;

  assign write_pixel = {recon_y, recon_co, recon_cg};

  always_ff @(posedge clk) begin
    if (write_valid) begin
      case (write_column[1:0])
        2'd0: assembly_q[31:0] <= write_pixel;
        2'd1: assembly_q[63:32] <= write_pixel;
        2'd2: assembly_q[95:64] <= write_pixel;
        default: ;
      endcase
    end
  end

  always_comb begin
    write_word[127:96] = write_pixel;
    write_word[95:64] = (write_column[1:0] == 2'd2) ? write_pixel : assembly_q[95:64];
    write_word[63:32] = (write_column[1:0] == 2'd1) ? write_pixel : assembly_q[63:32];
    write_word[31:0] = (write_column[1:0] == 2'd0) ? write_pixel : assembly_q[31:0];
  end

  // Hold a write that meets a read. Reads take the port first because their data
  // is due in the next stage, and the held write goes in the next free cycle.
  logic         hold_valid_q;
  logic [7:0]   hold_address_q;
  logic [127:0] hold_word_q;
  logic         hold_load;
  logic         write_port;

  assign hold_load = write_request & (read_request | hold_valid_q);
  assign write_port = ~read_request & (hold_valid_q | write_request);

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= hold_load | (hold_valid_q & read_request);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_address_q <= write_column[9:2];
      hold_word_q <= write_word;
    end
  end

  // Check that no write arrives while a held write still waits
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_request && hold_valid_q && write_request));
    end
  end

  // Share the single port
  logic         chip_enable;
  logic [7:0]   address;
  logic [127:0] ram_write_data;
  logic [127:0] ram_read_data;

  assign chip_enable = read_request | write_port;
  assign address = read_request ? read_column[9:2] : (hold_valid_q ? hold_address_q : write_column[9:2]);
  assign ram_write_data = hold_valid_q ? hold_word_q : write_word;

  fbc_sram_256x128 u_ram (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_port),
    .address      (address),
    .write_data   (ram_write_data),
    .read_data    (ram_read_data)
  );

  // Capture the rest of the word in the cycle after the read
  logic        capture;
  logic [95:0] above_word_q;

  assign capture = neighbour_valid & ~neighbour_first_line & (neighbour_column == 2'd0);

  always_ff @(posedge clk) begin
    if (capture) begin
      above_word_q <= ram_read_data[127:32];
    end
  end

  // Select above and above-left
  logic [31:0] above;
  logic [31:0] above_previous_q;
  logic [31:0] above_left;

  always_comb begin
    case (neighbour_column)
      2'd0: above = ram_read_data[31:0];
      2'd1: above = above_word_q[31:0];
      2'd2: above = above_word_q[63:32];
      default: above = above_word_q[95:64];
    endcase
  end

  assign above_left = neighbour_first_column ? above : above_previous_q;

  always_ff @(posedge clk) begin
    if (neighbour_valid) begin
      above_previous_q <= above;
    end
  end

  // Split the neighbours into components
  logic signed [11:0] above_y;
  logic signed [11:0] above_left_y;
  logic signed [10:0] above_co;
  logic signed [10:0] above_left_co;
  logic signed [10:0] above_cg;
  logic signed [10:0] above_left_cg;

  assign above_y = {2'b00, above[31:22]};
  assign above_left_y = {2'b00, above_left[31:22]};
  assign above_co = above[21:11];
  assign above_left_co = above_left[21:11];
  assign above_cg = above[10:0];
  assign above_left_cg = above_left[10:0];

  // Halve the above difference and pick the first column's prediction
  logic signed [11:0] change_y;
  logic signed [11:0] change_co;
  logic signed [11:0] change_cg;

  assign change_y = above_y - above_left_y;
  assign change_co = 12'(above_co) - 12'(above_left_co);
  assign change_cg = 12'(above_cg) - 12'(above_left_cg);

  always_ff @(posedge clk) begin
    if (neighbour_valid) begin
      if (neighbour_first_line) begin
        difference_y <= 11'sd0;
        difference_co <= 11'sd0;
        difference_cg <= 11'sd0;
        base_y <= MID_Y;
        base_co <= 11'sd0;
        base_cg <= 11'sd0;
      end else begin
        difference_y <= 11'(change_y >>> 1);
        difference_co <= 11'(change_co >>> 1);
        difference_cg <= 11'(change_cg >>> 1);
        base_y <= above[31:22];
        base_co <= above_co;
        base_cg <= above_cg;
      end
    end
  end

endmodule
