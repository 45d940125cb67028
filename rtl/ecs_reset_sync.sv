// Reset synchronizer

module ecs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic reset_stage1;
  logic reset_stage2;

  // Assert and release on two clock edges, so that every register that the
  // synchronized reset reaches is timed from the second flop. These two flops
  // stay out of the scan chains, and test_mode hands the reset to the port
  // directly.
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n_async;
    reset_stage2 <= reset_stage1;
  end

  assign rst_n_sync = test_mode ? rst_n_async : reset_stage2;

endmodule
