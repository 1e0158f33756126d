// ============================================================================
// bse_top_xcheck_tb.sv : control outputs known after reset
// ============================================================================

`timescale 1ns/1ps

module bse_top_xcheck_tb;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk        = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic [127:0] pix_data   = '0;
  logic         pix_valid  = 1'b0;
  logic         pix_sof    = 1'b0;
  logic         pix_eol    = 1'b0;
  wire          pix_ready;
  wire  [127:0] res_data;
  wire          res_valid;
  logic         res_ready  = 1'b1;
  logic         ring_en    = 1'b0;
  logic         ring_upd   = 1'b0;
  logic         ring_in    = 1'b0;
  wire          ring_out;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [20:0]  scan_in    = '0;
  wire  [20:0]  scan_out;
  int           errors     = 0;

  always #3.2 clk = ~clk;

  initial begin
    #11.1;
    forever #20 ring_clk = ~ring_clk;
  end

  bse_top dut (.*);

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      $display("ERROR %s is %b at %0t", name, value, $realtime);
    end
  endtask

  // --------------------------------------------------------------------------
  // Both resets at their minimum length, a beat offered at once
  // --------------------------------------------------------------------------
  initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    #0.5;
    ring_rst_n = 1'b1;
    pix_valid  = 1'b1;
    pix_sof    = 1'b1;

    repeat (200) begin
      @(posedge clk);
      expect_known("pix_ready", pix_ready);
      expect_known("res_valid", res_valid);
      if ($isunknown(scan_out)) begin
        errors++;
        $display("ERROR scan_out is %b at %0t", scan_out, $realtime);
      end
      if (pix_ready === 1'b1)
        pix_sof = 1'b0;
    end
    pix_valid = 1'b0;

    // The ring is not reset, so ring_out is data until the ring is shifted
    for (int i = 0; i < 240; i++) begin
      @(negedge ring_clk);
      ring_en = 1'b1;
      ring_in = i[0];
    end
    @(negedge ring_clk);
    ring_en = 1'b0;
    expect_known("ring_out", ring_out);

    // Update and its end
    ring_upd = 1'b1;
    @(negedge ring_clk);
    ring_upd = 1'b0;
    repeat (20) begin
      @(negedge ring_clk);
      expect_known("ring_out", ring_out);
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", errors);
    $finish;
  end

endmodule
