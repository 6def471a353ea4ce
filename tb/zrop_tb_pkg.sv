// Testbench script format

package zrop_tb_pkg;

  // Size script words
  localparam int WORD_BITS = 264;
  localparam int SCRIPT_WORDS = 65536;

  // Name script opcodes
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_QUAD = 8'h01;
  localparam logic [7:0] OP_SYNC = 8'h02;
  localparam logic [7:0] OP_RING = 8'h03;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h04;
  localparam logic [7:0] OP_BCAST = 8'h05;
  localparam logic [7:0] OP_POLICY = 8'h06;
  localparam logic [7:0] OP_STALL = 8'h07;
  localparam logic [7:0] OP_MARK = 8'h08;
  localparam logic [7:0] OP_BOUNDARY = 8'h09;
  localparam logic [7:0] OP_ALT = 8'h0A;
  localparam logic [7:0] OP_RESET = 8'h0B;
  localparam logic [7:0] OP_L2_SET = 8'h0C;
  localparam logic [7:0] OP_L2_READ = 8'h0D;
  localparam logic [7:0] OP_L2_WRITE = 8'h0E;
  localparam logic [7:0] OP_BEAT = 8'h0F;
  localparam logic [7:0] OP_NOTE = 8'h10;
  localparam logic [7:0] OP_WAIT = 8'h11;
  localparam logic [7:0] OP_MEASURE = 8'h12;
  localparam logic [7:0] OP_COUNT = 8'h13;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h14;

  // Select resets
  localparam logic [1:0] RESET_CORE = 2'd1;
  localparam logic [1:0] RESET_RING = 2'd2;
  localparam logic [1:0] RESET_BOTH = 2'd3;

  // Name reset triggers
  localparam logic [2:0] TRIGGER_NOW = 3'd0;
  localparam logic [2:0] TRIGGER_QUADS = 3'd1;
  localparam logic [2:0] TRIGGER_WRITE_BEATS = 3'd2;
  localparam logic [2:0] TRIGGER_READ_BEATS = 3'd3;
  localparam logic [2:0] TRIGGER_COMMIT_CORE = 3'd4;
  localparam logic [2:0] TRIGGER_BCAST_CORE = 3'd5;
  localparam logic [2:0] TRIGGER_COMMIT_RING = 3'd6;

  // Name boundary events
  localparam logic [1:0] EVENT_FLUSH = 2'd0;
  localparam logic [1:0] EVENT_CLEAR = 2'd1;
  localparam logic [1:0] EVENT_COMMIT = 2'd2;

  // Name ring addresses
  localparam logic [5:0] ADDR_STATUS = 6'h00;
  localparam logic [5:0] ADDR_COMMIT = 6'h01;

  // Name STATUS fields
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_PENDING = 32'h2;
  localparam logic [31:0] STATUS_IN_RESET = 32'h8;

  // Hash initial L2 content
  function automatic logic [31:0] hash32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = (x ^ (x >> 16)) * 32'h045D9F3B;
    x = (x ^ (x >> 16)) * 32'h045D9F3B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Build a beat of an unwritten tile
  function automatic logic [255:0] initial_beat(input logic [21:0] tile, input int beat);
    logic [255:0] data;
    logic [31:0] key;
    for (int word = 0; word < 8; word++) begin
      key = {10'd0, tile} * 32'd256 + beat * 8 + word;
      data[32 * word +: 32] = hash32(key);
    end
    return data;
  endfunction

endpackage
