// Two-flop synchronizer for an active-low reset, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic first;
  logic second;

  // Both edges of the reset are sampled, so it takes effect and ends on a clock edge
  always_ff @(posedge clk) begin
    first <= rst_n;
    second <= first;
  end

  assign rst_n_sync = test_mode ? rst_n : second;

endmodule
