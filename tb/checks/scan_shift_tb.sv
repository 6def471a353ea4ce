// Scan shift through every chain

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam real PERIOD = 10.0;

  // Run the shift clocks, asynchronous to each other
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(PERIOD / 3);
    forever #(PERIOD / 2) ring_clk = !ring_clk;
  end

  // Hold every functional input still
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] first_qn;
  wire [CHAINS-1:0] last_qn;

  zrop dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .quad_valid(1'b0),
    .quad_ready(),
    .quad_x('0),
    .quad_y('0),
    .quad_late(1'b0),
    .quad_face(1'b0),
    .quad_cover('0),
    .quad_payload('0),
    .res_valid(),
    .res_ready(1'b1),
    .res_mask(),
    .res_x(),
    .res_y(),
    .l2_rreq_valid(),
    .l2_rreq_ready(1'b1),
    .l2_rreq_addr(),
    .l2_rdata_valid(1'b0),
    .l2_rdata_ready(),
    .l2_rdata('0),
    .l2_rdata_last(1'b0),
    .l2_wreq_valid(),
    .l2_wreq_ready(1'b1),
    .l2_wreq_addr(),
    .l2_wdata_valid(),
    .l2_wdata_ready(1'b1),
    .l2_wdata(),
    .l2_wdata_last(),
    .bcast_in_valid(1'b0),
    .bcast_in_op('0),
    .bcast_out_valid(),
    .bcast_out_op(),
    .ring_in_valid(1'b0),
    .ring_in_write(1'b0),
    .ring_in_bcast(1'b0),
    .ring_in_hop('0),
    .ring_in_addr('0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_write(),
    .ring_out_bcast(),
    .ring_out_hop(),
    .ring_out_addr(),
    .ring_out_data()
  );

  // Read the first and last flop of each chain, by the names that the stitch reported
  scan_chain_ends ends (
    .first_qn(first_qn),
    .last_qn(last_qn)
  );

  string sent [CHAINS];
  string seen [CHAINS];
  string first [CHAINS];
  string last [CHAINS];
  int cycles;

  // Shift one chain on its own clock, recording the ends after each rising edge, then driving the next bit
  task automatic shift(input int chain);
    logic [15:0] pattern;
    pattern = 16'hACE1 ^ 16'(chain * 16'h1F35);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (chain == RING_CHAIN) begin
        @(negedge ring_clk);
      end else begin
        @(negedge core_clk);
      end
      if (cycle > 0) begin
        seen[chain] = {seen[chain], $sformatf("%b", scan_out[chain])};
        first[chain] = {first[chain], $sformatf("%b", first_qn[chain])};
        last[chain] = {last[chain], $sformatf("%b", last_qn[chain])};
      end
      if (cycle < cycles) begin
        scan_in[chain] = pattern[0];
        sent[chain] = {sent[chain], $sformatf("%b", pattern[0])};
        pattern = {pattern[0] ^ pattern[2] ^ pattern[3] ^ pattern[5], pattern[15:1]};
      end
    end
  endtask

  // Shift every chain at once, then print what went in and came out
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift: no +cycles given");
    end
    $display("scan_shift: shifting %0d bits into each of %0d chains at %.0f ns", cycles, CHAINS, PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        shift(index);
      join_none
    end
    wait fork;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d sent %s", chain, sent[chain]);
      $display("chain %0d seen %s", chain, seen[chain]);
      $display("chain %0d first %s", chain, first[chain]);
      $display("chain %0d last %s", chain, last[chain]);
    end
    $display("scan_shift: done");
    $finish;
  end

endmodule
