// ============================================================================
// bse_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module bse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic released;

  // asynchronous assertion, release after two edges
  bse_sync u_release (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan drives the reset straight from the port
  assign sync_rst_n = test_mode ? rst_n : released;

endmodule
