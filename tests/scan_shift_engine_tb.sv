// ============================================================================
// scan_shift_engine_tb.sv : shift test of the engine's scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_engine_tb;
  import bse_pkg::*;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  EXTRA_BITS   = 10;
  localparam int  MAX_BITS     = 4096;

  // --------------------------------------------------------------------------
  // Engine in shift mode
  // --------------------------------------------------------------------------
  logic                   clk = 1'b0;
  logic                   scan_en;
  logic                   test_mode;
  logic [ENG_CHAINS-1:0]  scan_in;
  wire  [ENG_CHAINS-1:0]  scan_out;
  wire                    pix_ready;
  wire  [LINK_W-1:0]      cand_data;
  wire                    cand_valid;
  wire                    cand_last;
  wire  [15:0]            stat_discards;

  bse_engine dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .pix_data      ({PIX_W*LANES{1'b0}}),
    .pix_valid     (1'b0),
    .pix_sof       (1'b0),
    .pix_eol       (1'b0),
    .pix_ready     (pix_ready),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .cand_last     (cand_last),
    .cand_ready    (1'b0),
    .band_reverse  (1'b0),
    .band_edge     (1'b0),
    .cfg_threshold ({SUM_W{1'b0}}),
    .stat_discards (stat_discards),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // A bit driven at falling edge n is taken at the next rising edge, so it
  // shows at scan_out at falling edge n + length.
  int length  [ENG_CHAINS];
  int size    [ENG_CHAINS];
  bit pattern [ENG_CHAINS][MAX_BITS];
  int errors  [ENG_CHAINS];
  int checked [ENG_CHAINS];
  int cycles;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    cycles = 0;
    for (int c = 0; c < ENG_CHAINS; c++) begin
      string name;
      int    value;
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL: no +length%0d", c);
        $finish;
      end
      length[c] = value;
      size[c] = length[c] + EXTRA_BITS;
      if (size[c] > MAX_BITS) begin
        $display("SCAN FAIL: chain %0d is longer than %0d bits", c, MAX_BITS - EXTRA_BITS);
        $finish;
      end
      for (int b = 0; b < size[c]; b++)
        pattern[c][b] = 1'($urandom);
      cycles = (2 * length[c] + EXTRA_BITS > cycles) ? 2 * length[c] + EXTRA_BITS : cycles;
      errors[c]  = 0;
      checked[c] = 0;
    end

    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;

    for (int n = 0; n <= cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < ENG_CHAINS; c++) begin
        int bit_index;
        bit_index = n - length[c];
        if (bit_index >= 0 && bit_index < size[c]) begin
          checked[c]++;
          if (scan_out[c] !== pattern[c][bit_index]) begin
            if (errors[c] < 3)
              $display("chain %0d: bit %0d is %b, expected %b", c, bit_index, scan_out[c], pattern[c][bit_index]);
            errors[c]++;
          end
        end
        scan_in[c] = (n < size[c]) ? pattern[c][n] : 1'($urandom);
      end
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    begin
      int failed;
      failed = 0;
      for (int c = 0; c < ENG_CHAINS; c++) begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong", c, length[c], errors[c], checked[c]);
        if (errors[c] != 0 || checked[c] != size[c])
          failed++;
      end
      if (failed == 0)
        $display("SCAN PASS: %0d chains, %0d shift cycles at %.0f ns", ENG_CHAINS, cycles, SHIFT_PERIOD);
      else
        $display("SCAN FAIL: %0d of %0d chains", failed, ENG_CHAINS);
    end
    $finish;
  end

endmodule
