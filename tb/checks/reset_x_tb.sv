// Known control outputs after reset

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 0.943;
  localparam real RING_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 8;
  localparam int WATCH_RING_CYCLES = 40;
  localparam int CORE_OUTPUTS = 7;

  // Run the clocks, asynchronous to each other
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(RING_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Start with both resets low, every valid input idle and every payload unknown
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  wire [7:0] scan_out;
  wire quad_ready;
  wire res_valid;
  wire [15:0] res_mask;
  wire [12:0] res_x;
  wire [12:0] res_y;
  wire l2_rreq_valid;
  wire [21:0] l2_rreq_addr;
  wire l2_rdata_ready;
  wire l2_wreq_valid;
  wire [21:0] l2_wreq_addr;
  wire l2_wdata_valid;
  wire [255:0] l2_wdata;
  wire l2_wdata_last;
  wire bcast_out_valid;
  wire [1:0] bcast_out_op;
  wire ring_out_valid;
  wire ring_out_write;
  wire ring_out_bcast;
  wire [3:0] ring_out_hop;
  wire [5:0] ring_out_addr;
  wire [31:0] ring_out_data;

  zrop dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_in('x),
    .scan_out(scan_out),
    .quad_valid(1'b0),
    .quad_ready(quad_ready),
    .quad_x('x),
    .quad_y('x),
    .quad_late(1'bx),
    .quad_face(1'bx),
    .quad_cover('x),
    .quad_payload('x),
    .res_valid(res_valid),
    .res_ready(1'b1),
    .res_mask(res_mask),
    .res_x(res_x),
    .res_y(res_y),
    .l2_rreq_valid(l2_rreq_valid),
    .l2_rreq_ready(1'b1),
    .l2_rreq_addr(l2_rreq_addr),
    .l2_rdata_valid(1'b0),
    .l2_rdata_ready(l2_rdata_ready),
    .l2_rdata('x),
    .l2_rdata_last(1'bx),
    .l2_wreq_valid(l2_wreq_valid),
    .l2_wreq_ready(1'b1),
    .l2_wreq_addr(l2_wreq_addr),
    .l2_wdata_valid(l2_wdata_valid),
    .l2_wdata_ready(1'b1),
    .l2_wdata(l2_wdata),
    .l2_wdata_last(l2_wdata_last),
    .bcast_in_valid(1'b0),
    .bcast_in_op('x),
    .bcast_out_valid(bcast_out_valid),
    .bcast_out_op(bcast_out_op),
    .ring_in_valid(1'b0),
    .ring_in_write(1'bx),
    .ring_in_bcast(1'bx),
    .ring_in_hop('x),
    .ring_in_addr('x),
    .ring_in_data('x),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_bcast(ring_out_bcast),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data)
  );

  // Gather the control outputs on core_clk
  wire [CORE_OUTPUTS-1:0] core_controls = {quad_ready, res_valid, l2_rreq_valid, l2_rdata_ready,
                                           l2_wreq_valid, l2_wdata_valid, bcast_out_valid};
  string core_names [CORE_OUTPUTS] = '{"bcast_out_valid", "l2_wdata_valid", "l2_wreq_valid", "l2_rdata_ready",
                                       "l2_rreq_valid", "res_valid", "quad_ready"};
  realtime known_since [CORE_OUTPUTS + 1];
  int early_unknowns [CORE_OUTPUTS];
  bit released = 1'b0;
  int samples = 0;
  int unknowns = 0;

  // Release each reset after its minimum length
  // The power-up order of the interface specification releases core_rst_n no earlier than ring_rst_n.
  initial begin
    $display("reset_x: both resets low from the start, valid inputs 0, ready inputs 1, payloads unknown");
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    wait (ring_rst_n);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("reset_x: core_rst_n released at %.3f ns after %0d core_clk cycles", $realtime, CORE_RESET_CYCLES);
  end

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("reset_x: ring_rst_n released at %.3f ns after %0d ring_clk cycles", $realtime, RING_RESET_CYCLES);
  end

  // Note when each output last turned known, from the start
  initial begin
    for (int index = 0; index <= CORE_OUTPUTS; index++) begin
      known_since[index] = -1.0;
    end
  end

  // Sample the core outputs
  always @(negedge core_clk) begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if ($isunknown(core_controls[index])) begin
        known_since[index] = -1.0;
      end else if (known_since[index] < 0.0) begin
        known_since[index] = $realtime;
      end
    end
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (core_rst_n && !released && $isunknown(core_controls[index])) begin
        early_unknowns[index]++;
      end
    end
    if (released) begin
      samples++;
      for (int index = 0; index < CORE_OUTPUTS; index++) begin
        if ($isunknown(core_controls[index])) begin
          unknowns++;
          $error("reset_x: %s is %b at %.3f ns", core_names[index], core_controls[index], $realtime);
        end
      end
    end
  end

  // Sample the ring output
  always @(negedge ring_clk) begin
    if ($isunknown(ring_out_valid)) begin
      known_since[CORE_OUTPUTS] = -1.0;
    end else if (known_since[CORE_OUTPUTS] < 0.0) begin
      known_since[CORE_OUTPUTS] = $realtime;
    end
    if (released) begin
      samples++;
      if ($isunknown(ring_out_valid)) begin
        unknowns++;
        $error("reset_x: ring_out_valid is %b at %.3f ns", ring_out_valid, $realtime);
      end
    end
  end

  // Watch from the later release, with the north inputs idle all along
  initial begin
    wait (core_rst_n && ring_rst_n);
    released = 1'b1;
    repeat (WATCH_RING_CYCLES) @(posedge ring_clk);
    @(negedge core_clk);
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      $display("reset_x: %-15s known since %8.3f ns, now %b", core_names[index], known_since[index],
               core_controls[index]);
    end
    $display("reset_x: %-15s known since %8.3f ns, now %b", "ring_out_valid", known_since[CORE_OUTPUTS],
             ring_out_valid);
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (early_unknowns[index] > 0) begin
        $display("reset_x: %s unknown in %0d core_clk cycles after core_rst_n released, while ring_rst_n was low",
                 core_names[index], early_unknowns[index]);
      end
    end
    $display("reset_x: %0d samples of the control outputs after both resets, %0d unknown", samples, unknowns);
    if (unknowns == 0) begin
      $display("reset_x: PASS");
    end else begin
      $display("reset_x: FAIL");
    end
    $finish;
  end

endmodule
