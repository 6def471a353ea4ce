// Probes of the memory test handshake

// Filled by the modules of tb/zrop_tb_probes.sv where they are bound, and read by the bench
package zrop_tb_probe_pkg;

  // Ring side copy of the result
  int copy_bound = 0;
  longint copy_edges = 0;
  longint copy_loads = 0;
  int copy_faults = 0;
  realtime copy_load_times [$];

  // Request on the ring side and acknowledge in the core, with the time of their last change
  int handshake_bound = 0;
  logic request = 1'b0;
  realtime request_changed = 0.0;
  logic ack = 1'b0;
  realtime ack_changed = 0.0;

endpackage
