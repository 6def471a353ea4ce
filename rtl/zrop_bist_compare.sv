// Memory test compare

module zrop_bist_compare (
  input  logic [255:0] head,
  input  logic [1:0] expected,
  output logic [3:0] mismatch
);

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    logic [31:0] even_bits;
    logic [31:0] odd_bits;
    logic even_wrong;
    logic odd_wrong;

    // Split the bank word by bit position
    for (genvar position = 0; position < 32; position++) begin : gen_position
      assign even_bits[position] = head[64 * bank + 2 * position];
      assign odd_bits[position] = head[64 * bank + 2 * position + 1];
    end

    // Check each half against its background bit
    assign even_wrong = expected[0] ? !(&even_bits) : |even_bits;
    assign odd_wrong = expected[1] ? !(&odd_bits) : |odd_bits;
    assign mismatch[bank] = even_wrong || odd_wrong;
  end

endmodule
