// Quilt-ZROP shared definitions

package zrop_pkg;

  // Sizing
  localparam int LANES = 16;
  localparam int BANKS = 8;
  localparam int SLOTS = 8;
  localparam int ROW_BITS = 7;
  localparam int SCAN_CHAINS = 8;

  // Quad port
  localparam int COORD_BITS = 13;
  localparam int TILE_COORD_BITS = 11;
  localparam int PAYLOAD_BITS = 102;
  localparam int PLANE_BITS = 34;
  localparam int DEPTH_BITS = 24;
  localparam int STENCIL_BITS = 8;
  localparam int SAMPLE_BITS = 32;
  localparam int SAMPLES = 16;

  // L2 port
  localparam int TILE_ADDR_BITS = 22;
  localparam int BEAT_BITS = 256;
  localparam int BEATS_PER_TILE = 32;

  // Register ring
  localparam int RING_HOP_BITS = 4;
  localparam int RING_ADDR_BITS = 6;
  localparam int RING_DATA_BITS = 32;

  // Ring register addresses
  localparam logic [5:0] REG_STATUS = 6'h00;
  localparam logic [5:0] REG_COMMIT = 6'h01;
  localparam logic [5:0] REG_DEPTH_CTRL = 6'h02;
  localparam logic [5:0] REG_BOUNDS_MIN = 6'h03;
  localparam logic [5:0] REG_BOUNDS_MAX = 6'h04;
  localparam logic [5:0] REG_STENCIL_FRONT = 6'h05;
  localparam logic [5:0] REG_STENCIL_FRONT_OPS = 6'h06;
  localparam logic [5:0] REG_STENCIL_BACK = 6'h07;
  localparam logic [5:0] REG_STENCIL_BACK_OPS = 6'h08;
  localparam logic [5:0] REG_CLEAR_DEPTH = 6'h09;
  localparam logic [5:0] REG_CLEAR_STENCIL = 6'h0A;
  localparam logic [5:0] REG_SAMPLE_PATTERN = 6'h0B;
  localparam logic [5:0] REG_BIST_CTRL = 6'h0C;
  localparam logic [5:0] REG_BIST_RESULT = 6'h0D;

  // Compare functions
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // Stencil operations
  localparam logic [2:0] OP_KEEP = 3'd0;
  localparam logic [2:0] OP_ZERO = 3'd1;
  localparam logic [2:0] OP_REPLACE = 3'd2;
  localparam logic [2:0] OP_INCR_CLAMP = 3'd3;
  localparam logic [2:0] OP_DECR_CLAMP = 3'd4;
  localparam logic [2:0] OP_INVERT = 3'd5;
  localparam logic [2:0] OP_INCR_WRAP = 3'd6;
  localparam logic [2:0] OP_DECR_WRAP = 3'd7;

  // Broadcast operations
  localparam logic [1:0] BCAST_FLUSH = 2'd0;
  localparam logic [1:0] BCAST_CLEAR = 2'd1;
  localparam logic [1:0] BCAST_DISCARD = 2'd2;
  localparam logic [1:0] BCAST_WRITEBACK = 2'd3;

  // Active render state, copied from the staging registers at a commit
  typedef struct packed {
    logic [31:0] sample_pattern;
    logic [7:0] clear_stencil;
    logic [23:0] clear_depth;
    logic [8:0] back_ops;
    logic [26:0] back;
    logic [8:0] front_ops;
    logic [26:0] front;
    logic [23:0] bounds_max;
    logic [23:0] bounds_min;
    logic [6:0] depth_ctrl;
  } render_state_t;

endpackage
