// ============================================================================
// bse_result_out.sv : result register and its status counter
// ============================================================================

module bse_result_out
  import bse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Fit
  input  logic                record_valid,
  input  logic [RESULT_W-1:0] record_data,
  output logic                record_ready,

  // Result port
  output logic [RESULT_W-1:0] res_data,
  output logic                res_valid,
  input  logic                res_ready,

  // Status
  output logic [15:0]         stat_results,
  output logic                stat_no_fit
);

  localparam int NO_FIT_BIT = 119;

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------
  logic unit_rst_n;

  bse_reset_stage u_reset_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .stage_rst_n (unit_rst_n)
  );

  logic take;
  logic taken;

  assign record_ready = !res_valid;
  assign take         = record_valid && !res_valid;

  // The count follows a registered pulse, because res_ready arrives late
  // from its pin and the 16-bit increment does not fit behind it.
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      res_valid    <= 1'b0;
      taken        <= 1'b0;
      stat_results <= '0;
      stat_no_fit  <= 1'b0;
    end else begin
      stat_no_fit <= take && record_data[NO_FIT_BIT];
      taken       <= res_valid && res_ready;
      if (take) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
      if (taken) begin
        stat_results <= stat_results + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      res_data <= record_data;
    end
  end

endmodule
