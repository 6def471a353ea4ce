// L2 fill and evict port

module zrop_l2_port (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic l2_rreq_valid,
  input  logic l2_rreq_ready,
  output logic [21:0] l2_rreq_addr,
  input  logic l2_rdata_valid,
  output logic l2_rdata_ready,
  input  logic [255:0] l2_rdata,
  input  logic l2_rdata_last,
  output logic l2_wreq_valid,
  input  logic l2_wreq_ready,
  output logic [21:0] l2_wreq_addr,
  output logic l2_wdata_valid,
  input  logic l2_wdata_ready,
  output logic [255:0] l2_wdata,
  output logic l2_wdata_last,
  input  logic fill_start,
  input  logic [21:0] fill_addr,
  output logic fill_beat_valid,
  output logic [4:0] fill_beat_index,
  output logic fill_beat_last,
  output logic [255:0] fill_beat_data,
  input  logic evict_start,
  input  logic [21:0] evict_addr,
  input  logic evict_push,
  input  logic evict_last,
  input  logic [255:0] evict_data,
  output logic evict_queue_full,
  output logic evict_busy,
  input  logic pattern_load,
  input  logic [1:0] pattern,
  input  logic [3:0] pattern_row,
  input  logic head_load
);

  logic request_clk;
  logic fill_accept;
  logic [4:0] fill_count;
  logic beat_clk;
  logic [1:0] evict_filled;

  // Hold the request addresses
  zrop_clock_gate u_request_gate (
    .clk(clk),
    .enable(fill_start || evict_start),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (fill_start) begin
      l2_rreq_addr <= fill_addr;
    end
    if (evict_start) begin
      l2_wreq_addr <= evict_addr;
    end
  end

  // Raise and drop requests
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_rreq_valid <= 1'b0;
      l2_wreq_valid <= 1'b0;
    end else begin
      l2_rreq_valid <= fill_start || (l2_rreq_valid && !l2_rreq_ready);
      l2_wreq_valid <= evict_start || (l2_wreq_valid && !l2_wreq_ready);
    end
  end

  // Accept fill beats until the last one
  assign fill_accept = l2_rdata_valid && l2_rdata_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_rdata_ready <= 1'b0;
      fill_beat_valid <= 1'b0;
      fill_count <= '0;
    end else begin
      l2_rdata_ready <= fill_start || (l2_rdata_ready && !(fill_accept && l2_rdata_last));
      fill_beat_valid <= fill_accept;
      if (fill_start) begin
        fill_count <= '0;
      end else if (fill_accept) begin
        fill_count <= fill_count + 5'd1;
      end
    end
  end

  // Capture the fill beat, or the memory test's pattern and row
  // The pattern bits are 0 when pattern_load is 0.
  zrop_clock_gate u_beat_gate (
    .clk(clk),
    .enable(fill_accept || pattern_load),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    fill_beat_data <= (l2_rdata & {256{!pattern_load}}) | {128{pattern}};
    fill_beat_last <= l2_rdata_last;
    fill_beat_index <= pattern_load ? {pattern_row, 1'b0} : fill_count;
  end

  // Queue the evict beats
  zrop_output_buffer #(
    .DEPTH(2),
    .WIDTH(257)
  ) u_write_data (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push(evict_push),
    .push_data({evict_last, evict_data}),
    .head_load(head_load),
    .out_valid(l2_wdata_valid),
    .out_ready(l2_wdata_ready),
    .out_data({l2_wdata_last, l2_wdata}),
    .filled(evict_filled)
  );

  // Report the write queue state
  assign evict_queue_full = evict_filled[1];
  assign evict_busy = l2_wreq_valid || evict_filled[0];

endmodule
