// Shared constants of Pembroke-DSC
package dsc_pkg;

  // bank command codes, carried by dsc_lane_feed
  localparam logic [1:0] CMD_UPDATE = 2'd0;
  localparam logic [1:0] CMD_READ = 2'd1;
  localparam logic [1:0] CMD_READ_CLEAR = 2'd2;
  localparam logic [1:0] CMD_CLEAR = 2'd3;

  // cycles from the feed head register to the edge at which the memory captures the command
  localparam int FEED_LATENCY = 2;

  // cycles from the feed head register to the column merge output register
  localparam int SWEEP_DATA_LATENCY = FEED_LATENCY + 2;

  // pass-2 latency, west port register to east port register
  localparam int PASS2_LATENCY = 5;

  // response latency, request eof at the west port register to the first response beat at the east port register
  localparam int RESPONSE_LATENCY = 6;
  localparam int RESPONSE_BEATS = 3;

  // cycles after the first edge that samples rst_n high before a pass-1 beat is accepted
  localparam int CLEAR_WINDOW = 530;

  // px_in_pass codes
  localparam logic [1:0] PASS_PACKET = 2'b00;
  localparam logic [1:0] PASS_ONE = 2'b01;
  localparam logic [1:0] PASS_TWO = 2'b10;

  // packet opcodes and response codes
  localparam logic [7:0] OP_READ = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] RSP_FLAG = 8'h80;
  localparam logic [7:0] ERR_NONE = 8'h00;
  localparam logic [7:0] ERR_OPCODE = 8'h01;
  localparam logic [7:0] ERR_INDEX = 8'h02;
  localparam logic [7:0] ERR_READ_ONLY = 8'h03;
  localparam logic [7:0] ERR_LENGTH = 8'h04;

  // register indices
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_MODE = 8'h01;
  localparam logic [7:0] REG_K = 8'h02;
  localparam logic [7:0] REG_SEG_CTRL = 8'h03;
  localparam logic [7:0] REG_MIN_COUNT = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h06;
  localparam logic [7:0] REG_DROP_COUNT = 8'h07;
  localparam logic [7:0] REG_PACKET_DROP_COUNT = 8'h08;
  localparam logic [7:0] REG_TURNAROUND = 8'h09;
  localparam logic [7:0] REG_FULL_SCALE_COUNT = 8'h0A;
  localparam logic [7:0] REG_STATE = 8'h0B;
  localparam logic [7:0] REG_SEG_COUNT = 8'h0C;

  // iteration limit clamp per sweep width
  localparam int ITERATION_CLAMP_W8 = 11;
  localparam int ITERATION_CLAMP_W4 = 6;
  localparam logic [7:0] REG_BOUNDARY_BASE = 8'h10;
  localparam logic [7:0] REG_LOWER_BASE = 8'h20;
  localparam logic [7:0] REG_UPPER_BASE = 8'h28;
  localparam logic [7:0] REG_MEAN_BASE = 8'h30;
  localparam logic [7:0] REG_SIGMA_BASE = 8'h38;

  localparam logic [31:0] ID_VALUE = 32'h4453_4301;

  // register reset values
  localparam logic [2:0] MODE_RESET = 3'b011;
  localparam logic [7:0] K_RESET = 8'h30;
  localparam logic [3:0] MAX_SEGMENTS_RESET = 4'd8;
  localparam logic [3:0] MAX_ITERATIONS_RESET = 4'd6;
  localparam logic [29:0] MIN_COUNT_RESET = 30'd16;

  // STATUS bits
  localparam int ST_PASS1_DROPPED = 0;
  localparam int ST_PASS2_UNCLASSIFIED = 1;
  localparam int ST_PASS1_RESTART = 2;
  localparam int ST_PACKET_DROPPED = 3;
  localparam int ST_SATURATED = 4;
  localparam int ST_PASS1_ORPHAN = 5;

endpackage
