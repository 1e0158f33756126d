// ============================================================================
// bse_peak_list.sv : ranked peak pointers of the frame in refinement
// ============================================================================

module bse_peak_list
  import bse_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   free_clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,

  // Sorter copy
  input  logic                                   copy,
  input  logic [MAX_RECORDS-1:0][POINTER_W-1:0]  copy_pointers,
  input  logic [RECORD_IDX_W:0]                  copy_count,
  input  logic                                   copy_half,
  input  logic                                   copy_error,
  input  logic                                   copy_dropped,
  input  logic                                   copy_overflow,

  // Refine
  input  logic                                   list_release,
  input  logic                                   bank_release,
  output logic                                   list_held,
  output logic [RECORD_IDX_W:0]                  list_count,
  output logic                                   list_half,
  output logic                                   list_error,
  output logic                                   list_dropped,
  output logic                                   list_overflow,
  input  logic [RECORD_IDX_W-1:0]                list_rank,
  output logic [POINTER_W-1:0]                   list_pointer,

  // Bank halves
  output logic [1:0]                             release_count
);

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------
  logic unit_rst_n;

  bse_reset_stage u_reset_stage (
    .clk         (free_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .stage_rst_n (unit_rst_n)
  );

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // Written only by the copy, so it runs on the sorter's clock and holds
  // while that clock is stopped.
  logic [POINTER_W-1:0] pointers [MAX_RECORDS];

  always_ff @(posedge clk) begin
    if (copy) begin
      for (int i = 0; i < MAX_RECORDS; i++)
        pointers[i] <= copy_pointers[i];
      list_count    <= copy_count;
      list_half     <= copy_half;
      list_error    <= copy_error;
      list_dropped  <= copy_dropped;
      list_overflow <= copy_overflow;
    end
  end

  assign list_pointer = pointers[list_rank];

  // --------------------------------------------------------------------------
  // Hand-over
  // --------------------------------------------------------------------------
  // The copy and the release come from two gated units, so the state that
  // both of them change runs on the ungated clock.
  always_ff @(posedge free_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      list_held     <= 1'b0;
      release_count <= '0;
    end else begin
      if (copy)
        list_held <= 1'b1;
      else if (list_release)
        list_held <= 1'b0;
      if (bank_release)
        release_count <= release_count + 2'd1;
    end
  end

endmodule
