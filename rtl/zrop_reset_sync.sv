// Reset synchronizer

module zrop_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic meta_n;
  logic sync_n;

  // Synchronize both edges of the pin
  // Assertion is synchronous too, because no ASAP7 scan flop has an asynchronous reset.
  always_ff @(posedge clk) begin
    meta_n <= rst_n_pin;
    sync_n <= meta_n;
  end

  assign rst = !sync_n;

endmodule
