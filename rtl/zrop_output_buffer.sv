// Output skid buffer

module zrop_output_buffer #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 42
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic head_load,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [DEPTH-1:0] filled
);

  logic pop;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] shift_in;
  logic [DEPTH-1:0] push_here;
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] filled_next;
  logic [WIDTH-1:0] entry [DEPTH];

  // Use the ready input for the pop alone, so that no stall depends on it
  assign pop = filled[0] && out_ready;

  // Count entries after the pop
  assign kept = pop ? {1'b0, filled[DEPTH-1:1]} : filled;

  // Shift and append
  for (genvar index = 0; index < DEPTH; index++) begin : gen_entry
    logic entry_clk;
    logic [WIDTH-1:0] value;

    if (index == 0) begin : gen_head
      assign push_here[index] = push && !kept[index];
    end else begin : gen_tail
      assign push_here[index] = push && !kept[index] && kept[index-1];
    end

    // A head load takes the push data without making it valid.
    assign load[index] = shift_in[index] || push_here[index] || (index == 0 && head_load);
    assign filled_next[index] = kept[index] || push_here[index];

    zrop_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load[index]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    assign entry[index] = value;

    if (index == DEPTH - 1) begin : gen_last
      assign shift_in[index] = 1'b0;

      always_ff @(posedge entry_clk) begin
        value <= push_data;
      end
    end else begin : gen_inner
      assign shift_in[index] = pop && filled[index+1];

      always_ff @(posedge entry_clk) begin
        value <= shift_in[index] ? entry[index+1] : push_data;
      end
    end
  end

  // Track the fill state
  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
    end else begin
      filled <= filled_next;
    end
  end

  // Present the head register
  assign out_valid = filled[0];
  assign out_data = entry[0];

endmodule
