// ============================================================================
// bse_div.sv : restoring divider for the lattice fit
// ============================================================================

module bse_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        rounding,
  input  logic [63:0] dividend,
  input  logic [62:0] divisor,
  output logic        busy,
  output logic        done,
  output logic [32:0] quotient
);

  // A plain division takes 33 steps and gives floor(dividend / divisor) in
  // 33 bits. A rounding division takes 9 steps and gives
  // floor(2 * dividend / divisor) in 9 bits. The first step of either tests
  // for overflow, so the top quotient bit is set when the quotient does not
  // fit the remaining bits, and the lower bits are then meaningless.
  localparam logic [5:0] PLAIN_STEPS    = 6'd33;
  localparam logic [5:0] ROUNDING_STEPS = 6'd9;

  logic [62:0] remainder;
  logic [5:0]  steps;
  logic        mode_rounding;

  // --------------------------------------------------------------------------
  // Step
  // --------------------------------------------------------------------------
  logic        next_bit;
  logic [63:0] trial;
  logic        fits;

  // Bit 63 of a difference that fits is always 0, because it is below the
  // divisor.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign next_bit   = mode_rounding ? quotient[8] : quotient[32];
  assign trial      = {remainder, next_bit};
  assign difference = {1'b0, trial} - {2'b00, divisor};
  assign fits       = ~difference[64];

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      done  <= 1'b0;
      steps <= '0;
    end else begin
      done <= busy && (steps == 6'd1);
      if (start) begin
        busy  <= 1'b1;
        steps <= rounding ? ROUNDING_STEPS : PLAIN_STEPS;
      end else if (busy) begin
        busy  <= (steps != 6'd1);
        steps <= steps - 6'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (start) begin
      mode_rounding <= rounding;
      if (rounding) begin
        remainder <= {7'd0, dividend[63:8]};
        quotient  <= {24'd0, dividend[7:0], 1'b0};
      end else begin
        remainder <= {32'd0, dividend[63:33]};
        quotient  <= dividend[32:0];
      end
    end else if (busy) begin
      remainder <= fits ? difference[62:0] : trial[62:0];
      quotient  <= {quotient[31:0], fits};
    end
  end

endmodule
