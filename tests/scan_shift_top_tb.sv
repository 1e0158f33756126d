// ============================================================================
// scan_shift_top_tb.sv : shift test of every scan chain of the top
// ============================================================================

`timescale 1ns/1ps

module scan_shift_top_tb;
  import bse_pkg::*;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  EXTRA_BITS   = 10;
  localparam int  MAX_BITS     = 4096;
  localparam int  RING_CHAIN   = TOP_CHAINS - 1;

  localparam int  BOTH         = 0;
  localparam int  CORE_ALONE   = 1;
  localparam int  RING_ALONE   = 2;
  localparam int  PHASES       = 3;

  // --------------------------------------------------------------------------
  // Top in shift mode
  // --------------------------------------------------------------------------
  logic                    clk      = 1'b0;
  logic                    ring_clk = 1'b0;
  logic                    scan_en;
  logic                    test_mode;
  logic [TOP_CHAINS-1:0]   scan_in;
  wire  [TOP_CHAINS-1:0]   scan_out;
  wire                     pix_ready;
  wire  [RESULT_W-1:0]     res_data;
  wire                     res_valid;
  wire                     ring_out;

  bse_top dut (
    .pix_data   ({BANDS*2*PIX_W{1'b0}}),
    .pix_valid  (1'b0),
    .pix_sof    (1'b0),
    .pix_eol    (1'b0),
    .pix_ready  (pix_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (1'b0),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .ring_en    (1'b0),
    .ring_upd   (1'b0),
    .ring_in    (1'b0),
    .ring_out   (ring_out),
    .clk        (clk),
    .rst_n      (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------
  int length   [TOP_CHAINS];
  int size     [TOP_CHAINS];
  bit pattern  [TOP_CHAINS][MAX_BITS];
  int errors   [PHASES][TOP_CHAINS];
  int checked  [PHASES][TOP_CHAINS];
  int moved    [PHASES][TOP_CHAINS];
  int expected [PHASES][TOP_CHAINS];
  int total_cycles;
  int seed;
  bit ready;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    ready = 1'b1;
    for (int c = 0; c < TOP_CHAINS; c++) begin
      string name;
      int    value;
      name = $sformatf("length%0d=%%d", c);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN FAIL: no +length%0d", c);
        ready = 1'b0;
      end
      length[c] = value;
      size[c] = length[c] + EXTRA_BITS;
      if (size[c] > MAX_BITS) begin
        $display("SCAN FAIL: chain %0d is longer than %0d bits", c, MAX_BITS - EXTRA_BITS);
        ready = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift phase
  // --------------------------------------------------------------------------
  // Each clock pulses only when its domain is on. A bit driven while the
  // clocks are low is taken at the next rising edge, so it shows at scan_out
  // n + length cycles after it was driven. A chain whose clock is stopped
  // must hold a known output for the whole phase.
  task automatic shift(input int phase, input bit core_on, input bit ring_on);
    bit   active [TOP_CHAINS];
    logic held   [TOP_CHAINS];
    int cycles;
    cycles = 0;
    for (int c = 0; c < TOP_CHAINS; c++) begin
      active[c] = (c == RING_CHAIN) ? ring_on : core_on;
      errors[phase][c]   = 0;
      checked[phase][c]  = 0;
      moved[phase][c]    = 0;
      expected[phase][c] = active[c] ? size[c] : 0;
      if (active[c]) begin
        for (int b = 0; b < size[c]; b++)
          pattern[c][b] = 1'($urandom);
        cycles = (2 * length[c] + EXTRA_BITS > cycles) ? 2 * length[c] + EXTRA_BITS : cycles;
      end
    end

    for (int n = 0; n <= cycles; n++) begin
      #(SHIFT_PERIOD / 2);
      clk      = 1'b0;
      ring_clk = 1'b0;
      for (int c = 0; c < TOP_CHAINS; c++) begin
        int bit_index;
        bit_index = n - length[c];
        if (!active[c]) begin
          if (n == 0)
            held[c] = scan_out[c];
          if ($isunknown(scan_out[c]) || scan_out[c] !== held[c])
            moved[phase][c]++;
        end else if (bit_index >= 0 && bit_index < size[c]) begin
          checked[phase][c]++;
          if (scan_out[c] !== pattern[c][bit_index]) begin
            if (errors[phase][c] < 3)
              $display("chain %0d: phase %0d bit %0d is %b, expected %b",
                       c, phase, bit_index, scan_out[c], pattern[c][bit_index]);
            errors[phase][c]++;
          end
        end
        if (active[c])
          scan_in[c] = (n < size[c]) ? pattern[c][n] : 1'($urandom);
      end
      #(SHIFT_PERIOD / 2);
      clk      = core_on;
      ring_clk = ring_on;
    end
    total_cycles += cycles + 1;
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Both clocks together fill every chain with known bits first, so that the
  // phases with one clock stopped can see the other domain hold.
  initial begin
    scan_en      = 1'b1;
    test_mode    = 1'b1;
    scan_in      = '0;
    total_cycles = 0;
    #1;
    if (ready) begin
      shift(BOTH, 1'b1, 1'b1);
      shift(CORE_ALONE, 1'b1, 1'b0);
      shift(RING_ALONE, 1'b0, 1'b1);
    end

    // ------------------------------------------------------------------------
    // Verdict
    // ------------------------------------------------------------------------
    begin
      int failed;
      failed = 0;
      for (int c = 0; c < TOP_CHAINS; c++) begin
        int own;
        int other;
        own   = (c == RING_CHAIN) ? RING_ALONE : CORE_ALONE;
        other = (c == RING_CHAIN) ? CORE_ALONE : RING_ALONE;
        $display("chain %0d: %0d flops on %s, %0d of %0d bits wrong together, %0d of %0d alone, moved %0d times while stopped",
                 c, length[c], (c == RING_CHAIN) ? "ring_clk" : "clk",
                 errors[BOTH][c], checked[BOTH][c], errors[own][c], checked[own][c], moved[other][c]);
        if (!ready
            || errors[BOTH][c] != 0 || checked[BOTH][c] != expected[BOTH][c]
            || errors[own][c] != 0 || checked[own][c] != expected[own][c]
            || moved[other][c] != 0)
          failed++;
      end
      if (failed == 0)
        $display("SCAN PASS: %0d chains, %0d shift cycles at %.0f ns", TOP_CHAINS, total_cycles, SHIFT_PERIOD);
      else
        $display("SCAN FAIL: %0d of %0d chains", failed, TOP_CHAINS);
    end
    $finish;
  end

endmodule
