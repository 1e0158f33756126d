// ============================================================================
// bse_sram_1p.sv : 256 x 64 single-port SRAM macro wrapper
// ============================================================================

module bse_sram_1p (
  input  logic        clk,
  input  logic        write,
  input  logic        read,
  input  logic [7:0]  address,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  // A write never reads, so the output keeps the last read word. The delay
  // input must be tied high and the BIST inputs are held inactive.
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write | read),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (64'h0),
    .A_BIST_BM   (64'h0)
  );

endmodule
