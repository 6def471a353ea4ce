// Tile tags and fast-clear flags

module zrop_lookup (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [10:0] tile_x,
  input  logic [10:0] tile_y,
  output logic hit,
  output logic [2:0] hit_slot,
  input  logic [3:0] head_quad,
  output logic head_flag,
  input  logic [6:0] evict_row,
  output logic evict_flag,
  input  logic [6:0] write_row,
  output logic write_flag,
  input  logic touch,
  input  logic write_clear,
  input  logic write_dirty,
  input  logic fill_done,
  input  logic [2:0] fill_slot,
  input  logic clean,
  input  logic [2:0] clean_slot,
  input  logic invalidate,
  input  logic writeback_end,
  input  logic clear_all,
  input  logic discard,
  input  logic invalidate_all,
  input  logic [2:0] tag_slot,
  output logic [21:0] tag_addr,
  output logic [2:0] victim_slot,
  output logic victim_dirty,
  output logic flush_needed,
  output logic [2:0] flush_slot
);

  localparam int SLOTS = 8;

  logic tag_clk;
  logic [SLOTS-1:0][10:0] tag_x;
  logic [SLOTS-1:0][10:0] tag_y;
  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0] dirty;
  logic [SLOTS-1:0][2:0] rank;
  logic [SLOTS-1:0][15:0] flag;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] quad_flag;
  logic [SLOTS-1:0] owned;
  logic [2:0] recent_slot;
  logic [2:0] recent_rank;
  logic [2:0] invalid_slot;
  logic any_invalid;
  logic [2:0] oldest_slot;

  // Compare all tags
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      match[slot] = valid[slot] && tag_x[slot] == tile_x && tag_y[slot] == tile_y;
    end
  end

  assign hit = |match;

  // Encode the hit slot with OR gates, because at most one tag matches
  always_comb begin
    hit_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit_slot = hit_slot | ({3{match[slot]}} & 3'(slot));
    end
  end

  // Pick the head flag by the match bits, beside the tag compare
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      quad_flag[slot] = flag[slot][head_quad];
    end
  end

  assign head_flag = |(match & quad_flag);

  // Read the evict and write flags
  assign evict_flag = flag[evict_row[6:4]][evict_row[3:0]];
  assign write_flag = flag[write_row[6:4]][write_row[3:0]];

  // Select the victim tag
  assign tag_addr = {tag_y[tag_slot], tag_x[tag_slot]};

  // Choose the victim
  always_comb begin
    invalid_slot = '0;
    any_invalid = 1'b0;
    oldest_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!valid[slot]) begin
        invalid_slot = 3'(slot);
        any_invalid = 1'b1;
      end
      if (rank[slot] == 3'd7) begin
        oldest_slot = 3'(slot);
      end
    end
  end

  assign victim_slot = any_invalid ? invalid_slot : oldest_slot;
  assign victim_dirty = valid[victim_slot] && dirty[victim_slot];

  // Find the next dirty slot
  assign owned = valid & dirty;
  assign flush_needed = |owned;

  always_comb begin
    flush_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (owned[slot]) begin
        flush_slot = 3'(slot);
      end
    end
  end

  // Write the filled tag
  zrop_clock_gate u_tag_gate (
    .clk(clk),
    .enable(fill_done),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_x[fill_slot] <= tile_x;
    tag_y[fill_slot] <= tile_y;
  end

  // Update the LRU ranks
  assign recent_slot = fill_done ? fill_slot : hit_slot;
  assign recent_rank = rank[recent_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        rank[slot] <= 3'(slot);
      end
    end else if (touch || fill_done) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot == int'(recent_slot)) begin
          rank[slot] <= '0;
        end else if (rank[slot] < recent_rank) begin
          rank[slot] <= rank[slot] + 3'd1;
        end
      end
    end
  end

  // Update valid and dirty bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      dirty <= '0;
    end else if (invalidate || discard || invalidate_all) begin
      valid <= writeback_end ? valid : '0;
      dirty <= '0;
    end else if (clear_all) begin
      dirty <= dirty | valid;
    end else if (fill_done) begin
      valid[fill_slot] <= 1'b1;
      dirty[fill_slot] <= 1'b0;
    end else if (clean) begin
      dirty[clean_slot] <= 1'b0;
    end else if (write_dirty) begin
      dirty[write_row[6:4]] <= 1'b1;
    end
  end

  // Update the fast-clear flags
  always_ff @(posedge clk) begin
    if (rst || invalidate_all) begin
      flag <= '0;
    end else if (clear_all) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (valid[slot]) begin
          flag[slot] <= '1;
        end
      end
    end else if (fill_done) begin
      flag[fill_slot] <= '0;
    end else if (write_clear) begin
      flag[write_row[6:4]][write_row[3:0]] <= 1'b0;
    end
  end

endmodule
