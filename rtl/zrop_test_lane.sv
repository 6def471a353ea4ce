// Depth and stencil test lane

module zrop_test_lane
  import zrop_pkg::*;
(
  input  logic covered,
  input  logic [23:0] src_depth,
  input  logic [31:0] stored,
  input  logic [7:0] stencil_ref,
  input  logic [7:0] read_mask,
  input  logic [7:0] write_mask,
  input  logic [2:0] func,
  input  logic [2:0] fail_op,
  input  logic [2:0] depth_fail_op,
  input  logic [2:0] pass_op,
  input  logic [6:0] depth_ctrl,
  input  logic [23:0] bounds_min,
  input  logic [23:0] bounds_max,
  output logic [31:0] new_sample,
  output logic [31:0] write_mask_bits,
  output logic pass
);

  logic [23:0] stored_depth;
  logic [7:0] stored_stencil;
  logic [2:0] depth_func;
  logic depth_test_enable;
  logic depth_write_enable;
  logic bounds_enable;
  logic stencil_enable;
  logic below_min;
  logic above_max;
  logic bounds_pass;
  logic [7:0] masked_ref;
  logic [7:0] masked_stored;
  logic stencil_less;
  logic stencil_equal;
  logic stencil_pass;
  logic depth_less;
  logic depth_equal;
  logic depth_pass;
  logic [7:0] incremented;
  logic [7:0] decremented;
  logic [7:0] op_result [8];
  logic [7:0] fail_merged;
  logic [7:0] depth_fail_merged;
  logic [7:0] pass_merged;
  logic stencil_update;
  logic depth_update;
  logic [7:0] new_stencil;
  logic [23:0] new_depth;

  // Pick a compare function's result
  // Bits 0, 1 and 2 of a function code enable less, equal and greater, which
  // makes the select one AND-OR level after the compares.
  function automatic logic compare_result(
    input logic [2:0] code,
    input logic less,
    input logic equal
  );
    return (code[0] && less) || (code[1] && equal) || (code[2] && !less && !equal);
  endfunction

  // Split the stored sample
  assign stored_depth = stored[23:0];
  assign stored_stencil = stored[31:24];

  // Split the depth control
  assign depth_func = depth_ctrl[2:0];
  assign depth_test_enable = depth_ctrl[3];
  assign depth_write_enable = depth_ctrl[4];
  assign bounds_enable = depth_ctrl[5];
  assign stencil_enable = depth_ctrl[6];

  // Check the stored depth bounds
  assign below_min = stored_depth < bounds_min;
  assign above_max = bounds_max < stored_depth;
  assign bounds_pass = !bounds_enable || (!below_min && !above_max);

  // Test the masked stencil
  assign masked_ref = stencil_ref & read_mask;
  assign masked_stored = stored_stencil & read_mask;
  assign stencil_less = masked_ref < masked_stored;
  assign stencil_equal = masked_ref == masked_stored;
  assign stencil_pass = !stencil_enable || compare_result(func, stencil_less, stencil_equal);

  // Test depth
  assign depth_less = src_depth < stored_depth;
  assign depth_equal = src_depth == stored_depth;
  assign depth_pass = !depth_test_enable || compare_result(depth_func, depth_less, depth_equal);

  // Compute every stencil operation
  assign incremented = stored_stencil + 8'd1;
  assign decremented = stored_stencil - 8'd1;
  assign op_result[OP_KEEP] = stored_stencil;
  assign op_result[OP_ZERO] = '0;
  assign op_result[OP_REPLACE] = stencil_ref;
  assign op_result[OP_INCR_CLAMP] = (&stored_stencil) ? stored_stencil : incremented;
  assign op_result[OP_DECR_CLAMP] = (|stored_stencil) ? decremented : stored_stencil;
  assign op_result[OP_INVERT] = ~stored_stencil;
  assign op_result[OP_INCR_WRAP] = incremented;
  assign op_result[OP_DECR_WRAP] = decremented;

  // Merge under the write mask
  // The candidates do not depend on the compares, and only the final select waits for them.
  assign fail_merged = (stored_stencil & ~write_mask) | (op_result[fail_op] & write_mask);
  assign depth_fail_merged = (stored_stencil & ~write_mask) | (op_result[depth_fail_op] & write_mask);
  assign pass_merged = (stored_stencil & ~write_mask) | (op_result[pass_op] & write_mask);

  // Decide the updates
  assign stencil_update = covered && bounds_pass && stencil_enable;
  assign depth_update = covered && bounds_pass && depth_test_enable && depth_write_enable && stencil_pass && depth_pass;

  // Select the new stencil
  always_comb begin
    if (!stencil_update) begin
      new_stencil = stored_stencil;
    end else if (!stencil_pass) begin
      new_stencil = fail_merged;
    end else if (!depth_pass) begin
      new_stencil = depth_fail_merged;
    end else begin
      new_stencil = pass_merged;
    end
  end

  // Select the new depth
  assign new_depth = depth_update ? src_depth : stored_depth;

  // Drive the lane outputs
  assign new_sample = {new_stencil, new_depth};
  assign write_mask_bits = {stencil_update ? write_mask : 8'h00, {24{depth_update}}};
  assign pass = covered && bounds_pass && stencil_pass && depth_pass;

endmodule
