// ============================================================================
// bse_power_tb.sv : top testbench stopped at the ends of power windows
// ============================================================================

`timescale 1ns/1ps

module bse_power_tb;

  bse_top_tb bench ();

  // ===========================================================================
  // Activity dump
  // ===========================================================================
  // A dump counts from time zero, so a window is the difference of two runs,
  // one stopped at each of its ends.
  initial begin : dump
    string dump_file;
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
    end
  end

  initial begin : stop
    real stop_ns;
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("STOP %0.3f ns", $realtime);
      $finish;
    end
  end

  // ===========================================================================
  // Engine gates held open
  // ===========================================================================
  // Only the failing case of the power check uses this.
  initial begin : gates_open
    if ($test$plusargs("engine_gates_open"))
      force bench.dut.u_clk_rst.engine_on = '1;
  end

endmodule
