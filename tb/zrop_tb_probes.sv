// Probes inside the memory test RTL

module zrop_tb_copy_check (
  input logic clk,
  input logic rst,
  input logic request,
  input logic take,
  input logic copy_valid,
  input logic [7:0] result_copy_fail,
  input logic [6:0] result_copy_row,
  input logic [2:0] result_copy_bank
);
  import zrop_tb_probe_pkg::*;

  bit armed = 1'b0;
  logic request_before;
  logic take_before;
  logic reset_before;
  logic valid_before;
  logic [17:0] fields_before;
  realtime edge_before;

  initial begin
    copy_bound++;
  end

  // Judge the load made at the previous edge against the request level sampled there
  // The values seen in this block are those from before the edge, so the check runs one edge behind. A load
  // is the copy's enable, or a rise of copy_valid or a change of a field, because equal fields hide a load.
  always @(posedge clk) begin
    bit loaded;
    copy_edges++;
    if (armed && reset_before === 1'b0) begin
      loaded = take_before === 1'b1 || (copy_valid === 1'b1 && valid_before !== 1'b1)
               || {result_copy_fail, result_copy_row, result_copy_bank} !== fields_before;
      if (loaded) begin
        copy_loads++;
        copy_load_times.push_back(edge_before);
      end
      assert (!(loaded && request_before !== 1'b0)) else begin
        copy_faults++;
        if (copy_faults <= 5) begin
          $display("BENCH FAIL ring edge at %0.3f ns: copy of the memory test result loaded while the request is 1 (take %b, copy_valid %b to %b, fields %05h to %05h)",
                   edge_before, take_before, valid_before, copy_valid, fields_before,
                   {result_copy_fail, result_copy_row, result_copy_bank});
        end
      end
    end
    armed = 1'b1;
    request_before = request;
    take_before = take;
    reset_before = rst;
    valid_before = copy_valid;
    fields_before = {result_copy_fail, result_copy_row, result_copy_bank};
    edge_before = $realtime;
  end

endmodule

module zrop_tb_level_probe #(
  parameter int INDEX = 0
) (
  input logic level
);

  initial begin
    zrop_tb_probe_pkg::levels_bound++;
  end

  // Publish the level and when it changed and rose
  // Edges, not a bare level, start this block, because Verilator takes a level list without a timing
  // statement as logic and does not keep the time of each change.
  always @(posedge level or negedge level) begin
    zrop_tb_probe_pkg::levels[INDEX] = level;
    zrop_tb_probe_pkg::changed[INDEX] = $realtime;
    if (level === 1'b1) begin
      zrop_tb_probe_pkg::rose[INDEX] = $realtime;
    end
  end

endmodule

// Attach the probes wherever the design holds the RTL's modules
// A netlist has no such modules, so there the binds find no target and the probes are absent.
bind zrop_bist_ring zrop_tb_copy_check u_copy_check (
  .clk(clk),
  .rst(rst),
  .request(request),
  .take(take),
  .copy_valid(copy_valid),
  .result_copy_fail(result_copy_fail),
  .result_copy_row(result_copy_row),
  .result_copy_bank(result_copy_bank)
);

bind zrop_bist_ring zrop_tb_level_probe #(.INDEX(zrop_tb_probe_pkg::TEST_REQUEST)) u_request_probe (
  .level(request)
);

bind zrop_bist_ring zrop_tb_level_probe #(.INDEX(zrop_tb_probe_pkg::TEST_ACK_RING)) u_ack_ring_probe (
  .level(ack)
);

bind zrop_bist_ctrl zrop_tb_level_probe #(.INDEX(zrop_tb_probe_pkg::TEST_ACK)) u_ack_probe (
  .level(ack)
);

bind zrop_ring zrop_tb_level_probe #(.INDEX(zrop_tb_probe_pkg::COMMIT_REQUEST)) u_commit_request_probe (
  .level(commit_req)
);

bind zrop_ring zrop_tb_level_probe #(.INDEX(zrop_tb_probe_pkg::COMMIT_ACK_RING)) u_commit_ack_ring_probe (
  .level(commit_ack)
);

bind zrop_cache_ctrl zrop_tb_level_probe #(.INDEX(zrop_tb_probe_pkg::COMMIT_ACK)) u_commit_ack_probe (
  .level(commit_ack)
);
