// Probes of the request handshakes

// Filled by the modules of tb/zrop_tb_probes.sv where they are bound, and read by the bench
package zrop_tb_probe_pkg;

  // Ring side copy of the result
  int copy_bound = 0;
  longint copy_edges = 0;
  longint copy_loads = 0;
  int copy_faults = 0;
  realtime copy_load_times [$];

  // Handshake levels with the time of their last change and last rise: the request on the ring side, the acknowledge in the
  // core and the acknowledge as the ring side sees it, of the memory test and then of the commit
  localparam int TEST_REQUEST = 0;
  localparam int TEST_ACK = 1;
  localparam int TEST_ACK_RING = 2;
  localparam int COMMIT_REQUEST = 3;
  localparam int COMMIT_ACK = 4;
  localparam int COMMIT_ACK_RING = 5;
  int levels_bound = 0;
  logic levels [6] = '{default: 1'b0};
  realtime changed [6] = '{default: 0.0};
  realtime rose [6] = '{default: 0.0};

endpackage
