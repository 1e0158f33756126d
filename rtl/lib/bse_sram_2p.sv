// ============================================================================
// bse_sram_2p.sv : 256 x 32 two-port SRAM macro wrapper
// ============================================================================

module bse_sram_2p (
  input  logic        clk,
  input  logic        a_read,
  input  logic [7:0]  a_address,
  output logic [31:0] a_rdata,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic        b_read,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_wdata,
  output logic [31:0] b_rdata
);

  // --------------------------------------------------------------------------
  // Port B input latches
  // --------------------------------------------------------------------------
  // The macro asks 0.38 ns of hold on port B at the fast corner, and its
  // launch registers stand beside it on the same edge. The latches open while
  // the clock is low, so the pins change half a cycle after the capturing edge
  // and carry the same values at that edge as the registers did.
  logic        b_enable_held;
  logic        b_write_held;
  logic        b_read_held;
  logic [7:0]  b_address_held;
  logic [31:0] b_wdata_held;

  always_latch begin
    if (!clk) begin
      b_enable_held <= b_enable;
      b_write_held <= b_write;
      b_read_held <= b_read;
      b_address_held <= b_address;
      b_wdata_held <= b_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  // Port A only reads and port B writes whole words. The delay inputs must be
  // tied high and the BIST inputs are held inactive.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_read),
    .A_WEN       (1'b0),
    .A_REN       (a_read),
    .A_ADDR      (a_address),
    .A_DIN       (32'h0000_0000),
    .A_DLY       (1'b1),
    .A_DOUT      (a_rdata),
    .A_BM        (32'hffff_ffff),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0000_0000),
    .A_BIST_BM   (32'h0000_0000),
    .B_CLK       (clk),
    .B_MEN       (b_enable_held),
    .B_WEN       (b_write_held),
    .B_REN       (b_read_held),
    .B_ADDR      (b_address_held),
    .B_DIN       (b_wdata_held),
    .B_DLY       (1'b1),
    .B_DOUT      (b_rdata),
    .B_BM        (32'hffff_ffff),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (32'h0000_0000),
    .B_BIST_BM   (32'h0000_0000)
  );

endmodule
