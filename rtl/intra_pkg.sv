// intra_lane shared types and latencies
package intra_pkg;

  // throughput and slot
  localparam int SAMPLES = 4;
  localparam int SLOT_CYCLES = 49152;
  localparam int EVAL_START = 64;
  localparam int DEC_OFFSET = 42000;
  localparam int DEC_WORDS = 65;
  localparam int SCAN_CHAINS = 128;

  // modes in VP9 order
  localparam logic [3:0] MODE_DC = 4'd0;
  localparam logic [3:0] MODE_V = 4'd1;
  localparam logic [3:0] MODE_H = 4'd2;
  localparam logic [3:0] MODE_D45 = 4'd3;
  localparam logic [3:0] MODE_D135 = 4'd4;
  localparam logic [3:0] MODE_D117 = 4'd5;
  localparam logic [3:0] MODE_D153 = 4'd6;
  localparam logic [3:0] MODE_D207 = 4'd7;
  localparam logic [3:0] MODE_D63 = 4'd8;
  localparam logic [3:0] MODE_TM = 4'd9;
  localparam int MODES = 10;

  // one beat of a transform block in flight
  typedef struct packed {
    logic       final_pass;
    logic       above_right;
    logic [1:0] tsize;
    logic [3:0] mode;
    logic [3:0] blk_x;
    logic [3:0] blk_y;
    logic [7:0] beat;
  } beat_tag_t;

  // fixed stage latencies, first beat in to first beat out
  localparam int LAT_PRED = 2;
  localparam int LAT_QNT = 6;

  function automatic int lat_fwd(input logic [1:0] tsize);
    case (tsize)
      2'd0: return 9;
      2'd1: return 20;
      2'd2: return 72;
      default: return 268;
    endcase
  endfunction

  function automatic int lat_inv(input logic [1:0] tsize);
    case (tsize)
      2'd0: return 8;
      2'd1: return 37;
      2'd2: return 105;
      default: return 307;
    endcase
  endfunction

  // beats per transform block
  function automatic int beats(input logic [1:0] tsize);
    return 1 << (2 * tsize + 2);
  endfunction

  // first prediction beat to the first prediction beat of a dependent block
  function automatic int dep_latency(input logic [1:0] tsize);
    return lat_fwd(tsize) + LAT_QNT + lat_inv(tsize) + beats(tsize) + 1;
  endfunction

  // 8x8 number index (Z order) lies inside a coded area of width x height 8x8s
  function automatic logic coded_8x8(input logic [5:0] index, input logic [3:0] width, input logic [3:0] height);
    return {1'b0, index[4], index[2], index[0]} < width && {1'b0, index[5], index[3], index[1]} < height;
  endfunction

endpackage
