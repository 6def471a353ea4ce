// Cache and state control

module zrop_cache_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic head_valid,
  input  logic hit,
  input  logic quad_ready,
  input  logic stages_empty,
  input  logic result_valid,
  output logic run,
  output logic accept_open,
  input  logic [2:0] victim_slot,
  input  logic victim_dirty,
  input  logic flush_needed,
  input  logic [2:0] flush_slot,
  output logic [2:0] chosen_slot,
  output logic [2:0] slot,
  output logic fill_done,
  output logic clean,
  output logic invalidate,
  output logic writeback_end,
  output logic clear_all,
  output logic discard,
  output logic evict_start,
  output logic evict_read,
  output logic [6:0] evict_row,
  output logic evict_capture,
  output logic evict_push,
  output logic evict_high,
  output logic evict_last,
  input  logic evict_queue_full,
  input  logic evict_busy,
  output logic fill_start,
  input  logic fill_beat_valid,
  input  logic fill_beat_last,
  input  logic [4:0] fill_beat_index,
  output logic fill_write_low,
  output logic fill_write_high,
  output logic fill_full_low,
  output logic fill_full_high,
  output logic [6:0] fill_row,
  input  logic bcast_valid,
  input  logic [1:0] bcast_op,
  input  logic commit_req,
  output logic commit_ack,
  output logic copy,
  output logic busy,
  output logic [3:0] bcast_count_gray,
  input  logic bist_waiting,
  output logic bist_start,
  input  logic bist_finish,
  input  logic bist_read,
  input  logic bist_write,
  input  logic bist_full_mask,
  input  logic bist_row_load,
  input  logic [6:0] bist_row,
  input  logic bist_head_load
);

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    EVICT,
    FILL,
    FLUSH,
    TEST
  } state_t;

  state_t state;
  state_t state_next;
  logic bcast_seen;
  logic [1:0] bcast_seen_op;
  logic flush_pending;
  logic clear_pending;
  logic discard_pending;
  logic writeback_pending;
  logic writeback_mode;
  logic writeback_start;
  logic flushing;
  logic commit_wait;
  logic drained;
  logic miss;
  logic flush_done;
  logic [4:0] read_count;
  logic evict_row_read;
  logic fill_beat_low;
  logic fill_beat_high;
  logic row_full;
  logic [3:0] push_row;
  logic pushed_all;
  logic push_high;
  logic evict_done;
  logic [3:0] count_now;
  logic [3:0] count_next;

  assign run = state == RUN;

  // Register the broadcast
  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_seen <= 1'b0;
      bcast_seen_op <= '0;
    end else begin
      bcast_seen <= bcast_valid;
      bcast_seen_op <= bcast_op;
    end
  end

  // Close the quad port
  assign commit_wait = commit_req && !commit_ack;
  assign accept_open = !flush_pending && !clear_pending && !discard_pending && !writeback_pending && !writeback_mode && !commit_wait && !bist_waiting && state != TEST;

  // Wait for a drained pipeline
  // Act only after quad_ready has been low and every accepted quad has left, so that the
  // change falls on a quad boundary.
  assign drained = run && !head_valid && !quad_ready && stages_empty;

  // Detect a miss
  assign miss = run && head_valid && !hit;

  // Order the actions
  assign copy = drained && commit_wait;
  assign clear_all = drained && !commit_wait && !flush_pending && clear_pending;
  assign discard = drained && !commit_wait && !flush_pending && !clear_pending && discard_pending;
  assign writeback_start = drained && !commit_wait && !flush_pending && !clear_pending && !discard_pending && writeback_pending;
  assign bist_start = drained && !commit_wait && !flush_pending && !clear_pending && !discard_pending && !writeback_pending && bist_waiting;

  // Pick the slot
  assign chosen_slot = state == FLUSH ? flush_slot : victim_slot;

  // Push each row as two beats
  assign evict_push = state == EVICT && row_full && !evict_queue_full;
  assign push_high = evict_push && evict_high;
  assign evict_last = evict_high && push_row == 4'd15;

  // Read a row only when the S3 row registers are free at the next edge, because
  // the bank output is taken there and not held.
  assign evict_row_read = state == EVICT && !read_count[4] && !evict_capture && (!row_full || push_high);
  assign evict_row = {slot, read_count[3:0]};

  // Add the memory test's reads to the evict path
  assign evict_read = evict_row_read || bist_read;

  // Finish once the last beat and the request are taken
  assign evict_done = state == EVICT && pushed_all && !evict_busy;

  // Route the fill beats and the memory test's writes
  // A test write goes to all eight banks, and the mask element's writes leave the full-mask term at 0.
  assign fill_beat_low = fill_beat_valid && !fill_beat_index[0];
  assign fill_beat_high = fill_beat_valid && fill_beat_index[0];
  assign fill_write_low = fill_beat_low || bist_write;
  assign fill_write_high = fill_beat_high || bist_write;
  assign fill_full_low = fill_beat_low || bist_full_mask;
  assign fill_full_high = fill_beat_high || bist_full_mask;
  assign fill_row = {slot, fill_beat_index[4:1]};
  assign fill_done = state == FILL && fill_beat_valid && fill_beat_last;

  // Step the state machine
  always_comb begin
    state_next = state;
    evict_start = 1'b0;
    fill_start = 1'b0;
    clean = 1'b0;
    invalidate = 1'b0;
    flush_done = 1'b0;
    unique case (state)
      RUN: begin
        if (miss) begin
          state_next = DRAIN;
        end else if (drained && !commit_wait && (flush_pending || writeback_start)) begin
          state_next = FLUSH;
        end else if (bist_start) begin
          state_next = TEST;
        end
      end
      DRAIN: begin
        if (stages_empty) begin
          evict_start = victim_dirty;
          fill_start = !victim_dirty;
          state_next = victim_dirty ? EVICT : FILL;
        end
      end
      EVICT: begin
        if (evict_done) begin
          clean = flushing;
          fill_start = !flushing;
          state_next = flushing ? FLUSH : FILL;
        end
      end
      FILL: begin
        if (fill_done) begin
          state_next = RUN;
        end
      end
      FLUSH: begin
        if (flush_needed) begin
          evict_start = 1'b1;
          state_next = EVICT;
        end else begin
          invalidate = 1'b1;
          flush_done = 1'b1;
          state_next = RUN;
        end
      end
      TEST: begin
        if (bist_finish) begin
          state_next = RUN;
        end
      end
    endcase
  end

  // Keep the slots valid at the end of a write-back
  assign writeback_end = flush_done && writeback_mode;

  // Register the state, slot and flush mode
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RUN;
      slot <= '0;
      flushing <= 1'b0;
    end else begin
      state <= state_next;
      if (evict_start || (state == DRAIN && fill_start)) begin
        slot <= chosen_slot;
      end else if (bist_row_load) begin
        slot <= bist_row[6:4];
      end
      if (state == RUN && state_next == FLUSH) begin
        flushing <= 1'b1;
      end else if (flush_done) begin
        flushing <= 1'b0;
      end
    end
  end

  // Count rows and beats
  always_ff @(posedge clk) begin
    if (rst) begin
      read_count <= '0;
      evict_capture <= 1'b0;
      row_full <= 1'b0;
      evict_high <= 1'b0;
      push_row <= '0;
      pushed_all <= 1'b0;
    end else if (evict_start) begin
      read_count <= '0;
      evict_capture <= 1'b0;
      row_full <= 1'b0;
      evict_high <= 1'b0;
      push_row <= '0;
      pushed_all <= 1'b0;
    end else begin
      evict_capture <= evict_read;
      row_full <= evict_capture || (row_full && !push_high);
      if (bist_row_load) begin
        read_count <= {1'b0, bist_row[3:0]};
      end else if (evict_row_read) begin
        read_count <= read_count + 5'd1;
      end
      if (evict_push || bist_head_load) begin
        evict_high <= !evict_high;
      end
      if (push_high) begin
        push_row <= push_row + 4'd1;
      end
      if (push_high && push_row == 4'd15) begin
        pushed_all <= 1'b1;
      end
    end
  end

  // Hold pending broadcasts, merging a repeat that arrives before the end
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      clear_pending <= 1'b0;
      discard_pending <= 1'b0;
    end else begin
      if (flush_done && !writeback_mode) begin
        flush_pending <= 1'b0;
      end else if (bcast_seen && bcast_seen_op == zrop_pkg::BCAST_FLUSH) begin
        flush_pending <= 1'b1;
      end
      if (clear_all) begin
        clear_pending <= 1'b0;
      end else if (bcast_seen && bcast_seen_op == zrop_pkg::BCAST_CLEAR) begin
        clear_pending <= 1'b1;
      end
      if (discard) begin
        discard_pending <= 1'b0;
      end else if (bcast_seen && bcast_seen_op == zrop_pkg::BCAST_DISCARD) begin
        discard_pending <= 1'b1;
      end
    end
  end

  // Hold a write-back until its sequence starts
  // A write-back sampled after the start is a new one, so that it waits behind a clear or discard
  // that came before it.
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_pending <= 1'b0;
    end else if (writeback_start) begin
      writeback_pending <= 1'b0;
    end else if (bcast_seen && bcast_seen_op == zrop_pkg::BCAST_WRITEBACK) begin
      writeback_pending <= 1'b1;
    end
  end

  // Mark a flush sequence as a write-back to its end
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_mode <= 1'b0;
    end else if (writeback_start) begin
      writeback_mode <= 1'b1;
    end else if (flush_done) begin
      writeback_mode <= 1'b0;
    end
  end

  // Count broadcasts in Gray code
  always_comb begin
    for (int position = 0; position < 4; position++) begin
      count_now[position] = ^(bcast_count_gray >> position);
    end
  end

  assign count_next = count_now + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      bcast_count_gray <= '0;
    end else if (flush_done || clear_all || discard) begin
      bcast_count_gray <= count_next ^ (count_next >> 1);
    end
  end

  // Handshake the commit
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack <= 1'b0;
    end else if (copy) begin
      commit_ack <= 1'b1;
    end else if (!commit_req) begin
      commit_ack <= 1'b0;
    end
  end

  // Register the busy level
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= head_valid || !stages_empty || result_valid || !run || flush_pending || clear_pending || discard_pending || writeback_pending || commit_wait || bist_waiting || bcast_seen;
    end
  end

endmodule
