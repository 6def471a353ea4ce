// Behavioural model of the 128x64 register file

// Operations at the pins of each bank
// The bench reads these to follow the memory test, because it may not look inside the design.
package sram_model_pkg;

  localparam int BANKS = 8;

  int unsigned writes [BANKS];
  int unsigned reads [BANKS];
  logic [6:0] write_row [BANKS];
  logic [63:0] write_data [BANKS];
  logic [63:0] write_mask [BANKS];
  logic [6:0] read_row [BANKS];
  int faulty_bank = -1;

endpackage

module fakeregfile_128x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  typedef enum {
    FAULT_NONE,
    FAULT_STUCK0,
    FAULT_STUCK1,
    FAULT_TRANSITION,
    FAULT_COUPLING,
    FAULT_DECODER,
    FAULT_MASK_NEVER,
    FAULT_MASK_ALWAYS,
    FAULT_READ_STUCK
  } fault_t;

  logic [63:0] mem [0:127];
  int bank = -1;
  fault_t fault = FAULT_NONE;
  int fault_row = 0;
  int fault_row2 = 0;
  int fault_bit = 0;
  int fault_value = 0;

  // Take the bank number from the last index in the instance path
  // The path holds gen_bank[b] in the RTL and in the flat netlists, where it is part of an escaped name.
  function automatic int bank_of(input string path);
    int close;
    int value;
    int scale;
    close = -1;
    for (int index = path.len() - 1; index > 0; index--) begin
      if (path[index] == "]") begin
        close = index;
        break;
      end
    end
    if (close < 2) begin
      return -1;
    end
    value = 0;
    scale = 1;
    for (int index = close - 1; index >= 0; index--) begin
      if (path[index] == "[") begin
        return (index == close - 1) ? -1 : value;
      end
      if (path[index] < "0" || path[index] > "9") begin
        return -1;
      end
      value += scale * (path[index] - "0");
      scale *= 10;
    end
    return -1;
  endfunction

  // Hash a start word, so that random content repeats for a seed
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = (x ^ (x >> 16)) * 32'h045D9F3B;
    x = (x ^ (x >> 16)) * 32'h045D9F3B;
    return x ^ (x >> 16);
  endfunction

  // Read a plusarg that the fault needs, within its range
  function automatic int fault_number(input string name, input int limit);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $fatal(1, "sram model: +sram_fault needs +%s", name);
    end
    if (value < 0 || value > limit) begin
      $fatal(1, "sram model: +%s=%0d is outside 0 to %0d", name, value, limit);
    end
    return value;
  endfunction

  // Fill the memory and install the fault
  initial begin
    string kind;
    string start;
    int seed;
    int fault_bank;
    bank = bank_of($sformatf("%m"));
    start = "zero";
    void'($value$plusargs("sram_start=%s", start));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int row = 0; row < 128; row++) begin
      case (start)
        "zero": mem[row] = '0;
        "ones": mem[row] = '1;
        "random": mem[row] = {mix(32'(seed * 2048 + bank * 256 + row * 2)), mix(32'(seed * 2048 + bank * 256 + row * 2 + 1))};
        default: $fatal(1, "sram model: +sram_start=%s is not zero, ones or random", start);
      endcase
    end
    if ($value$plusargs("sram_fault=%s", kind)) begin
      fault_bank = fault_number("sram_fault_bank", 7);
      if (bank < 0 || bank > 7) begin
        $fatal(1, "sram model: no bank number in the instance path %m");
      end
      if (bank == fault_bank) begin
        case (kind)
          "stuck0": fault = FAULT_STUCK0;
          "stuck1": fault = FAULT_STUCK1;
          "transition": fault = FAULT_TRANSITION;
          "coupling": fault = FAULT_COUPLING;
          "decoder": fault = FAULT_DECODER;
          "mask_never": fault = FAULT_MASK_NEVER;
          "mask_always": fault = FAULT_MASK_ALWAYS;
          "read_stuck": fault = FAULT_READ_STUCK;
          default: $fatal(1, "sram model: unknown fault +sram_fault=%s", kind);
        endcase
        if (fault inside {FAULT_STUCK0, FAULT_STUCK1, FAULT_TRANSITION, FAULT_COUPLING, FAULT_DECODER}) begin
          fault_row = fault_number("sram_fault_row", 127);
        end
        if (fault inside {FAULT_COUPLING, FAULT_DECODER}) begin
          fault_row2 = fault_number("sram_fault_row2", 127);
        end
        if (fault != FAULT_DECODER) begin
          fault_bit = fault_number("sram_fault_bit", 63);
        end
        if (fault == FAULT_READ_STUCK) begin
          fault_value = fault_number("sram_fault_value", 1);
        end
        if (fault == FAULT_COUPLING && fault_row2 != fault_row + 1 && fault_row2 != fault_row - 1) begin
          $fatal(1, "sram model: a coupling fault needs +sram_fault_row2 next to row %0d", fault_row);
        end
        if (fault == FAULT_DECODER && fault_row2 == fault_row) begin
          $fatal(1, "sram model: a decoder fault needs two different rows");
        end
        if (fault == FAULT_STUCK0 || fault == FAULT_STUCK1) begin
          mem[fault_row][fault_bit] = (fault == FAULT_STUCK1);
        end
        sram_model_pkg::faulty_bank = bank;
        $display("progress: sram bank %0d fault %s, row %0d, row2 %0d, bit %0d, value %0d", bank, kind, fault_row,
                 fault_row2, fault_bit, fault_value);
      end
    end
  end

  // Map an address through a decoder fault
  function automatic logic [6:0] decode(input logic [6:0] address);
    if (fault == FAULT_DECODER && address == 7'(fault_row2)) begin
      return 7'(fault_row);
    end
    return address;
  endfunction

  // Read a row
  // The output is unknown after an edge without a read.
  always @(posedge rclk) begin
    logic [63:0] word;
    if (ren_in) begin
      word = mem[decode(raddr_in)];
      if ((fault == FAULT_STUCK0 || fault == FAULT_STUCK1) && decode(raddr_in) == 7'(fault_row)) begin
        word[fault_bit] = (fault == FAULT_STUCK1);
      end
      if (fault == FAULT_READ_STUCK) begin
        word[fault_bit] = 1'(fault_value);
      end
      rdata_out <= word;
    end else begin
      rdata_out <= 'x;
    end
  end

  // Write the bits whose mask bit is set
  // The start content is written at time 0 as well, so this is not an always_ff.
  always @(posedge wclk) begin
    logic [6:0] row;
    logic [63:0] mask;
    logic [63:0] word;
    if (wen_in) begin
      row = decode(waddr_in);
      mask = wmask_in;
      if (fault == FAULT_MASK_NEVER) begin
        mask[fault_bit] = 1'b0;
      end
      if (fault == FAULT_MASK_ALWAYS) begin
        mask[fault_bit] = 1'b1;
      end
      word = (mem[row] & ~mask) | (wdata_in & mask);
      if (row == 7'(fault_row) && mem[row][fault_bit] === 1'b0 && word[fault_bit] === 1'b1) begin
        if (fault == FAULT_TRANSITION) begin
          word[fault_bit] = 1'b0;
        end
        if (fault == FAULT_COUPLING) begin
          mem[fault_row2][fault_bit] <= !mem[fault_row2][fault_bit];
        end
      end
      if ((fault == FAULT_STUCK0 || fault == FAULT_STUCK1) && row == 7'(fault_row)) begin
        word[fault_bit] = (fault == FAULT_STUCK1);
      end
      mem[row] <= word;
    end
  end

  // Log each operation of the bank
  always @(posedge wclk) begin
    if (bank >= 0 && bank < sram_model_pkg::BANKS && wen_in === 1'b1) begin
      sram_model_pkg::writes[bank]++;
      sram_model_pkg::write_row[bank] = waddr_in;
      sram_model_pkg::write_data[bank] = wdata_in;
      sram_model_pkg::write_mask[bank] = wmask_in;
    end
  end

  always @(posedge rclk) begin
    if (bank >= 0 && bank < sram_model_pkg::BANKS && ren_in === 1'b1) begin
      sram_model_pkg::reads[bank]++;
      sram_model_pkg::read_row[bank] = raddr_in;
    end
  end

endmodule
