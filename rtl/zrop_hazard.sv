// Row hazard compare and bank read skip

module zrop_hazard #(
  parameter int BANKS = zrop_pkg::BANKS
) (
  input  logic [6:0] head_row,
  input  logic [15:0] head_cover,
  input  logic row_flag,
  input  logic front,
  input  logic evict_read,
  input  logic read_valid,
  input  logic [6:0] read_row,
  input  logic [BANKS-1:0] read_held,
  input  logic test_valid,
  input  logic [6:0] test_row,
  input  logic [BANKS-1:0] test_held,
  input  logic write_valid,
  input  logic [6:0] write_row,
  input  logic [BANKS-1:0] write_held,
  output logic match_one_ahead,
  output logic match_two_ahead,
  output logic match_three_ahead,
  output logic [BANKS-1:0] head_held,
  output logic [BANKS-1:0] bank_read
);

  logic [BANKS-1:0] head_covered;
  logic [BANKS-1:0] supplied;

  // Compare the rows ahead
  assign match_one_ahead = read_valid && read_row == head_row;
  assign match_two_ahead = test_valid && test_row == head_row;
  assign match_three_ahead = write_valid && write_row == head_row;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    // Find a source ahead that holds the bank
    assign head_covered[bank] = head_cover[2*bank] || head_cover[2*bank+1];
    assign supplied[bank] = (match_one_ahead && read_held[bank]) || (match_two_ahead && test_held[bank]) || (match_three_ahead && write_held[bank]);

    // Mark the banks that the quad will hold
    assign head_held[bank] = head_covered[bank] || row_flag || supplied[bank];

    // Read a covered bank that no source supplies, and every bank of an evicted row
    // A flagged row is never read, because clear values replace its data.
    assign bank_read[bank] = !row_flag && ((front && head_covered[bank] && !supplied[bank]) || evict_read);
  end

endmodule
