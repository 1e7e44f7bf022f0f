// jollytail-fbc shared types and constants
package fbc_pkg;

  // settings limits
  localparam int WIDTH_MIN = 64;
  localparam int WIDTH_MAX = 1024;
  localparam int HEIGHT_MIN = 1;
  localparam int HEIGHT_MAX = 4095;
  localparam int BPP_MIN = 6;
  localparam int BPP_MAX = 12;
  localparam int MAX_STEP = 13;

  // rate buffer and line-count FIFO
  localparam int RATE_BUFFER_WORDS = 256;
  localparam int SPACE_LIMIT = 224;
  localparam int WRITE_QUEUE_WORDS = 8;
  localparam int READ_QUEUE_WORDS = 4;
  localparam int LINE_FIFO_ENTRIES = 8;
  localparam int OPEN_LINE_LIMIT = 7;

  // set cost bounds
  localparam int RETURN_COST = 76;
  localparam int FLAT_SET_COST = 3;

  // worst-case bits of one group set at each step
  function automatic logic [7:0] worst_set(input logic [3:0] step);
    case (step)
      4'd0: worst_set = 8'd193;
      4'd1: worst_set = 8'd178;
      4'd2: worst_set = 8'd163;
      4'd3: worst_set = 8'd148;
      4'd4: worst_set = 8'd133;
      4'd5: worst_set = 8'd118;
      4'd6: worst_set = 8'd103;
      4'd7: worst_set = 8'd93;
      4'd8: worst_set = 8'd90;
      4'd9: worst_set = 8'd87;
      4'd10: worst_set = 8'd84;
      4'd11: worst_set = 8'd82;
      4'd12: worst_set = 8'd80;
      default: worst_set = 8'd76;
    endcase
  endfunction

  // one lane's committed settings as the ring sends them
  typedef struct packed {
    logic        enable;
    logic [10:0] width;
    logic [11:0] height;
    logic [3:0]  bpp;
    logic [3:0]  start_step;
    logic [3:0]  shift;
  } lane_settings_t;

  // settings of one frame with the values derived from them
  typedef struct packed {
    logic [10:0] width;
    logic [11:0] height;
    logic [3:0]  bpp;
    logic [3:0]  start_step;
    logic [3:0]  shift;
    logic [13:0] budget;
    logic [8:0]  sets;
    logic [6:0]  beats;
    logic [3:0]  first_step;
  } frame_config_t;

  // lane status for the STATUS register
  typedef struct packed {
    logic       lane_on;
    logic       in_frame;
    logic [7:0] frames_done;
    logic [7:0] misplaced_sof;
    logic [7:0] discarded;
  } lane_status_t;

endpackage
