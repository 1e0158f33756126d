// ============================================================================
// bse_reset_stage.sv : local reset stage of a unit with test bypass
// ============================================================================

module bse_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic stage_rst_n
);

  // The incoming reset is already synchronized. One more flop starts the
  // unit's own reset tree inside its region, so that no recovery path has to
  // cross the die.
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      released <= 1'b0;
    else
      released <= 1'b1;
  end

  // scan drives the reset straight from the port
  assign stage_rst_n = test_mode ? rst_n : released;

endmodule
