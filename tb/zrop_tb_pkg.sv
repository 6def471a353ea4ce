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
  localparam logic [7:0] OP_NO_WRITES = 8'h15;
  localparam logic [7:0] OP_HOLD_QUADS = 8'h16;
  localparam logic [7:0] OP_TIMED = 8'h17;
  localparam logic [7:0] OP_BIST = 8'h18;

  // Name memory test actions
  localparam logic [3:0] BIST_REQUEST = 4'd0;
  localparam logic [3:0] BIST_WAIT = 4'd1;
  localparam logic [3:0] BIST_FORBID = 4'd2;
  localparam logic [3:0] BIST_DURING = 4'd3;
  localparam logic [3:0] BIST_SLOT = 4'd4;
  localparam logic [3:0] BIST_CROSS = 4'd5;
  localparam logic [3:0] BIST_SCAN_START = 4'd6;
  localparam logic [3:0] BIST_READ = 4'd7;
  localparam logic [3:0] BIST_WINDOW = 4'd8;
  localparam logic [3:0] BIST_SWEEP = 4'd9;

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
  localparam logic [2:0] TRIGGER_BIST_SLOT = 3'd7;

  // Name boundary events
  localparam logic [2:0] EVENT_FLUSH = 3'd0;
  localparam logic [2:0] EVENT_CLEAR = 3'd1;
  localparam logic [2:0] EVENT_COMMIT = 3'd2;
  localparam logic [2:0] EVENT_DISCARD = 3'd3;
  localparam logic [2:0] EVENT_WRITEBACK = 3'd4;
  localparam logic [2:0] EVENT_BIST = 3'd5;

  // Name broadcast ops
  localparam logic [1:0] BCAST_FLUSH = 2'd0;
  localparam logic [1:0] BCAST_CLEAR = 2'd1;
  localparam logic [1:0] BCAST_DISCARD = 2'd2;
  localparam logic [1:0] BCAST_WRITEBACK = 2'd3;

  // Name ring addresses
  localparam logic [5:0] ADDR_STATUS = 6'h00;
  localparam logic [5:0] ADDR_COMMIT = 6'h01;
  localparam logic [5:0] ADDR_BIST_CTRL = 6'h0C;
  localparam logic [5:0] ADDR_BIST_RESULT = 6'h0D;

  // Name STATUS fields
  localparam logic [31:0] STATUS_BUSY = 32'h1;
  localparam logic [31:0] STATUS_PENDING = 32'h2;
  localparam logic [31:0] STATUS_REFUSED = 32'h4;
  localparam logic [31:0] STATUS_IN_RESET = 32'h8;

  // Give each reset its minimum length
  localparam int CORE_RESET_LENGTH = 40;
  localparam int RING_RESET_LENGTH = 8;

  // Time the memory test from the boundary edge B
  localparam int BIST_SLOTS = 3072;
  localparam int BIST_FIRST = 2;
  localparam int BIST_DONE = 3077;
  localparam int BIST_READY = 3078;
  localparam int BIST_OPERATIONS = 1408;
  localparam int BIST_BACKGROUND_SLOTS = 1408;
  localparam int BIST_MASK_FIRST = 2816;

  // Name BIST_RESULT fields
  localparam logic [31:0] RESULT_DONE = 32'h1;
  localparam logic [31:0] RESULT_RUNNING = 32'h2;
  localparam logic [31:0] RESULT_DEFINED = 32'h077FFF03;

  // Describe one operation slot of the memory test at the bank pins
  typedef struct packed {
    logic write;
    logic read;
    logic [6:0] row;
    logic [63:0] data;
    logic [63:0] mask;
  } bist_slot_t;

  // Map a boundary event to its broadcast op
  function automatic logic [1:0] event_op(input logic [2:0] event_code);
    case (event_code)
      EVENT_DISCARD: return BCAST_DISCARD;
      EVENT_WRITEBACK: return BCAST_WRITEBACK;
      default: return event_code[1:0];
    endcase
  endfunction

  // Name a boundary event
  function automatic string event_name(input logic [2:0] event_code);
    case (event_code)
      EVENT_FLUSH: return "flush";
      EVENT_CLEAR: return "clear";
      EVENT_COMMIT: return "commit";
      EVENT_DISCARD: return "discard";
      EVENT_BIST: return "memory test";
      default: return "write-back";
    endcase
  endfunction

  // Give the background word of a row, solid or checkerboard
  function automatic logic [63:0] background(input bit checkerboard, input int row);
    if (!checkerboard) begin
      return '0;
    end
    return (row % 2 == 0) ? 64'hAAAA_AAAA_AAAA_AAAA : 64'h5555_5555_5555_5555;
  endfunction

  // Give the operation of slot k: M0 to M5 over the solid and then the checkerboard background, then MK
  function automatic bist_slot_t bist_slot(input int slot);
    bist_slot_t op;
    bit checkerboard;
    int index;
    int element;
    int step;
    op = '0;
    if (slot >= BIST_MASK_FIRST) begin
      index = slot - BIST_MASK_FIRST;
      op.row = 7'(index / 2);
      op.write = (index % 2 == 0);
      op.read = (index % 2 == 1);
      op.data = op.write ? ~background(1'b1, index / 2) : '0;
      return op;
    end
    checkerboard = slot >= BIST_BACKGROUND_SLOTS;
    index = slot % BIST_BACKGROUND_SLOTS;
    if (index < 128) begin
      op.write = 1'b1;
      op.row = 7'(index);
      op.data = background(checkerboard, index);
      op.mask = '1;
    end else if (index >= 1152) begin
      op.row = 7'((index - 1152) / 2);
      op.read = ((index - 1152) % 2 == 0);
    end else begin
      element = (index - 128) / 256 + 1;
      step = (index - 128) % 256;
      op.row = 7'((element <= 2) ? step / 2 : 127 - step / 2);
      op.read = (step % 2 == 0);
      op.write = (step % 2 == 1);
      if (op.write) begin
        op.mask = '1;
        op.data = (element == 1 || element == 3) ? ~background(checkerboard, op.row) : background(checkerboard, op.row);
      end
    end
    return op;
  endfunction

  // Tell whether an op ends only with L2 idle
  function automatic bit empties_l2(input logic [1:0] op);
    return op != BCAST_CLEAR;
  endfunction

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
