// Quad input buffer

module zrop_quad_buffer (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic quad_valid,
  output logic quad_ready,
  input  logic [12:0] quad_x,
  input  logic [12:0] quad_y,
  input  logic quad_late,
  input  logic quad_face,
  input  logic [15:0] quad_cover,
  input  logic [101:0] quad_payload,
  input  logic accept_open,
  input  logic pop,
  output logic head_valid,
  output logic [12:0] head_x,
  output logic [12:0] head_y,
  output logic head_late,
  output logic head_face,
  output logic [15:0] head_cover,
  output logic [101:0] head_payload
);

  localparam int QUAD_BITS = 146;

  logic skid_valid;
  logic accept;
  logic head_free;
  logic head_load;
  logic skid_load;
  logic head_valid_next;
  logic skid_valid_next;
  logic [QUAD_BITS-1:0] incoming;
  logic [QUAD_BITS-1:0] skid;
  logic [QUAD_BITS-1:0] head;
  logic head_clk;
  logic skid_clk;

  // Pack the port fields
  assign incoming = {quad_x, quad_y, quad_late, quad_face, quad_cover, quad_payload};

  // Decide the loads
  assign accept = quad_valid && quad_ready;
  assign head_free = !head_valid || pop;
  assign head_load = head_free && (skid_valid || accept);
  assign skid_load = accept && head_valid && !pop;

  // Count the next occupancy
  assign head_valid_next = (head_valid && !pop) || skid_valid || accept;
  assign skid_valid_next = (skid_valid && !pop) || skid_load;

  // Update valid bits and ready
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      quad_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      quad_ready <= !skid_valid_next && accept_open;
    end
  end

  // Gate the entry clocks
  zrop_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  zrop_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  // Load the entries
  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // Unpack the head
  assign head_x = head[145:133];
  assign head_y = head[132:120];
  assign head_late = head[119];
  assign head_face = head[118];
  assign head_cover = head[117:102];
  assign head_payload = head[101:0];

endmodule
