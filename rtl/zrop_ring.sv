// Register ring stage and staging registers

module zrop_ring
  import zrop_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic ring_in_valid,
  input  logic ring_in_write,
  input  logic ring_in_bcast,
  input  logic [RING_HOP_BITS-1:0] ring_in_hop,
  input  logic [RING_ADDR_BITS-1:0] ring_in_addr,
  input  logic [RING_DATA_BITS-1:0] ring_in_data,
  output logic ring_out_valid,
  output logic ring_out_write,
  output logic ring_out_bcast,
  output logic [RING_HOP_BITS-1:0] ring_out_hop,
  output logic [RING_ADDR_BITS-1:0] ring_out_addr,
  output logic [RING_DATA_BITS-1:0] ring_out_data,
  output logic commit_req,
  input  logic commit_ack,
  input  logic core_busy,
  input  logic core_in_reset,
  input  logic [3:0] bcast_count_gray,
  output logic bist_start,
  input  logic bist_pending,
  input  logic [RING_DATA_BITS-1:0] bist_result,
  output render_state_t staging
);

  logic read_served;
  logic write_hit;
  logic staging_addr;
  logic commit_pending;
  logic staging_write;
  logic commit_start;
  logic bist_write;
  logic blocked;
  logic write_refused;
  logic refused_clear;
  logic refused;
  logic [3:0] bcast_count;
  logic [7:0] status;
  logic [RING_DATA_BITS-1:0] read_value;

  // Decode the incoming packet
  // A slice in reset forwards packets but never acts on them.
  assign read_served = ring_in_valid && !ring_in_write && !ring_in_bcast && ring_in_hop == '0 && !rst;
  assign write_hit = ring_in_valid && ring_in_write && (ring_in_hop == '0 || ring_in_bcast) && !rst;
  assign staging_addr = ring_in_addr >= REG_DEPTH_CTRL && ring_in_addr <= REG_SAMPLE_PATTERN;

  // Sort writes by pending commit and memory test
  // A write to BIST_CTRL with bit 0 clear has no effect, and is not refused either.
  assign commit_pending = commit_req || commit_ack;
  assign blocked = commit_pending || bist_pending;
  assign bist_write = write_hit && ring_in_addr == REG_BIST_CTRL && ring_in_data[0];
  assign staging_write = write_hit && staging_addr && !blocked;
  assign commit_start = write_hit && ring_in_addr == REG_COMMIT && !blocked;
  assign bist_start = bist_write && !blocked;
  assign write_refused = ((write_hit && (staging_addr || ring_in_addr == REG_COMMIT)) || bist_write) && blocked;
  assign refused_clear = write_hit && ring_in_addr == REG_STATUS && ring_in_data[2];

  // Hold the commit request
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_req <= 1'b0;
    end else if (commit_start) begin
      commit_req <= 1'b1;
    end else if (commit_ack) begin
      commit_req <= 1'b0;
    end
  end

  // Track refused writes
  always_ff @(posedge clk) begin
    if (rst) begin
      refused <= 1'b0;
    end else if (write_refused) begin
      refused <= 1'b1;
    end else if (refused_clear) begin
      refused <= 1'b0;
    end
  end

  // Write the staging registers
  // They have no reset because a ring reset in mid-commit must not change them under the copy.
  always_ff @(posedge clk) begin
    if (staging_write) begin
      case (ring_in_addr)
        REG_DEPTH_CTRL: staging.depth_ctrl <= ring_in_data[6:0];
        REG_BOUNDS_MIN: staging.bounds_min <= ring_in_data[23:0];
        REG_BOUNDS_MAX: staging.bounds_max <= ring_in_data[23:0];
        REG_STENCIL_FRONT: staging.front <= ring_in_data[26:0];
        REG_STENCIL_FRONT_OPS: staging.front_ops <= ring_in_data[8:0];
        REG_STENCIL_BACK: staging.back <= ring_in_data[26:0];
        REG_STENCIL_BACK_OPS: staging.back_ops <= ring_in_data[8:0];
        REG_CLEAR_DEPTH: staging.clear_depth <= ring_in_data[23:0];
        REG_CLEAR_STENCIL: staging.clear_stencil <= ring_in_data[7:0];
        REG_SAMPLE_PATTERN: staging.sample_pattern <= ring_in_data;
        default: ;
      endcase
    end
  end

  // Decode the Gray count
  assign bcast_count[3] = bcast_count_gray[3];
  assign bcast_count[2] = ^bcast_count_gray[3:2];
  assign bcast_count[1] = ^bcast_count_gray[3:1];
  assign bcast_count[0] = ^bcast_count_gray[3:0];

  // Assemble the status register
  assign status = {bcast_count, core_in_reset, refused, commit_pending, core_busy};

  // Read the addressed register
  always_comb begin
    case (ring_in_addr)
      REG_STATUS: read_value = RING_DATA_BITS'(status);
      REG_DEPTH_CTRL: read_value = RING_DATA_BITS'(staging.depth_ctrl);
      REG_BOUNDS_MIN: read_value = RING_DATA_BITS'(staging.bounds_min);
      REG_BOUNDS_MAX: read_value = RING_DATA_BITS'(staging.bounds_max);
      REG_STENCIL_FRONT: read_value = RING_DATA_BITS'(staging.front);
      REG_STENCIL_FRONT_OPS: read_value = RING_DATA_BITS'(staging.front_ops);
      REG_STENCIL_BACK: read_value = RING_DATA_BITS'(staging.back);
      REG_STENCIL_BACK_OPS: read_value = RING_DATA_BITS'(staging.back_ops);
      REG_CLEAR_DEPTH: read_value = RING_DATA_BITS'(staging.clear_depth);
      REG_CLEAR_STENCIL: read_value = RING_DATA_BITS'(staging.clear_stencil);
      REG_SAMPLE_PATTERN: read_value = staging.sample_pattern;
      REG_BIST_RESULT: read_value = bist_result;
      default: read_value = '0;
    endcase
  end

  // Forward the packet south
  // These flops have no reset because a slice in reset must still pass packets along the column.
  always_ff @(posedge clk) begin
    ring_out_valid <= ring_in_valid;
    ring_out_write <= ring_in_write;
    ring_out_bcast <= ring_in_bcast;
    ring_out_hop <= ring_in_hop - RING_HOP_BITS'(1);
    ring_out_addr <= ring_in_addr;
    ring_out_data <= read_served ? read_value : ring_in_data;
  end

endmodule
