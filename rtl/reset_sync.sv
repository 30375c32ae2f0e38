// Reset synchronizer for a synchronous-reset domain
module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n_out,
  output logic synced_rst_n
);

  logic stage1;
  logic stage2;

  // Both edges of the reset are synchronous, so the flops need no reset of their own.
  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  // In test mode the tester drives the reset directly
  assign rst_n_out = test_mode ? raw_rst_n : stage2;

  // Synchronized copy without the bypass, for logic that must come from flops
  assign synced_rst_n = stage2;

endmodule
