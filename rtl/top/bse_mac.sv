// ============================================================================
// bse_mac.sv : radix-4 Booth multiply-accumulate in carry-save form
// ============================================================================

module bse_mac (
  input  logic               clk,
  input  logic               first,
  input  logic               shift,
  input  logic               negate,
  input  logic signed [37:0] multiplicand,
  input  logic [4:0]         window,
  input  logic [63:0]        preload,
  output logic [63:0]        acc_sum,
  output logic [63:0]        acc_carry
);

  localparam int ACC_W   = 64;
  localparam int MCAND_W = 38;
  localparam int ROW_W   = MCAND_W + 1;
  localparam int DIGITS  = 2;

  // Each row carries its sign bit inverted, so this constant (minus the
  // weights 2^38 and 2^40 of those sign bits) replaces the sign extension of
  // both rows.
  localparam logic [ACC_W-1:0] SIGN_FIX = 64'hFFFF_FEC0_0000_0000;

  // --------------------------------------------------------------------------
  // Booth rows
  // --------------------------------------------------------------------------
  logic [ACC_W-1:0] rows [DIGITS];
  logic [ACC_W-1:0] negatives;

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic             negative;
    logic             single;
    logic             double;
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] term;

    assign negative  = window[2*i+2] ^ negate;
    assign single    = window[2*i+1] ^ window[2*i];
    assign double    = (window[2*i+2] & ~window[2*i+1] & ~window[2*i])
                     | (~window[2*i+2] & window[2*i+1] & window[2*i]);

    always_comb begin
      if (single) begin
        magnitude = {multiplicand[MCAND_W-1], multiplicand};
      end else if (double) begin
        magnitude = {multiplicand, 1'b0};
      end else begin
        magnitude = '0;
      end
    end

    assign term    = magnitude ^ {ROW_W{negative}};
    assign rows[i] = ACC_W'({~term[ROW_W-1], term[ROW_W-2:0]}) << (2 * i);

    assign negatives[2*i]   = negative;
    assign negatives[2*i+1] = 1'b0;
  end

  assign negatives[ACC_W-1:2*DIGITS] = '0;

  // --------------------------------------------------------------------------
  // Accumulator feedback
  // --------------------------------------------------------------------------
  logic [ACC_W-1:0] feedback_sum;
  logic [ACC_W-1:0] feedback_carry;

  always_comb begin
    if (first) begin
      feedback_sum   = preload;
      feedback_carry = '0;
    end else if (shift) begin
      feedback_sum   = acc_sum << 4;
      feedback_carry = acc_carry << 4;
    end else begin
      feedback_sum   = acc_sum;
      feedback_carry = acc_carry;
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save tree, five rows to two
  // --------------------------------------------------------------------------
  logic [ACC_W-1:0] fixes;
  logic [ACC_W-1:0] sum1;
  logic [ACC_W-1:0] carry1;
  logic [ACC_W-1:0] sum2;
  logic [ACC_W-1:0] carry2;
  logic [ACC_W-1:0] sum3;
  logic [ACC_W-1:0] carry3;

  assign fixes = SIGN_FIX | negatives;

  assign sum1   = rows[0] ^ rows[1] ^ feedback_sum;
  assign carry1 = ((rows[0] & rows[1]) | (rows[0] & feedback_sum) | (rows[1] & feedback_sum)) << 1;

  assign sum2   = sum1 ^ carry1 ^ fixes;
  assign carry2 = ((sum1 & carry1) | (sum1 & fixes) | (carry1 & fixes)) << 1;

  assign sum3   = sum2 ^ carry2 ^ feedback_carry;
  assign carry3 = ((sum2 & carry2) | (sum2 & feedback_carry) | (carry2 & feedback_carry)) << 1;

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    acc_sum   <= sum3;
    acc_carry <= carry3;
  end

endmodule
