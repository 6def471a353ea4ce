// Row hazard compare

module zrop_hazard (
  input  logic [6:0] head_row,
  input  logic read_valid,
  input  logic [6:0] read_row,
  input  logic test_valid,
  input  logic [6:0] test_row,
  input  logic write_valid,
  input  logic [6:0] write_row,
  output logic match_one_ahead,
  output logic match_two_ahead,
  output logic match_three_ahead
);

  // Compare the rows ahead
  assign match_one_ahead = read_valid && read_row == head_row;
  assign match_two_ahead = test_valid && test_row == head_row;
  assign match_three_ahead = write_valid && write_row == head_row;

endmodule
