// ============================================================================
// bse_clk_rst.sv : reset synchronizers and root clock gates
// ============================================================================

module bse_clk_rst
  import bse_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // released resets
  output logic             core_rst_n,
  output logic             ring_sync_rst_n,

  // gate requests, from the top's state and forced handshakes
  input  logic [BANDS-1:0] band_beat_waiting,
  input  logic [BANDS-1:0] band_frame_sent,
  input  logic [BANDS-1:0] band_frame_done,
  input  logic             pix_dist_busy,
  input  logic             sorter_busy,
  input  logic             list_held,
  input  logic             fit_started,
  input  logic             record_taken,
  input  logic             result_busy,

  // gated clocks and their enables
  output logic [BANDS-1:0] engine_clk,
  output logic [BANDS-1:0] engine_on,
  output logic             pix_dist_clk,
  output logic             pix_dist_on,
  output logic             sorter_clk,
  output logic             sorter_on,
  output logic             refine_clk,
  output logic             refine_on,
  output logic             result_clk,
  output logic             result_on
);

  // --------------------------------------------------------------------------
  // Reset synchronizers
  // --------------------------------------------------------------------------

  bse_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  bse_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (ring_sync_rst_n)
  );

  // --------------------------------------------------------------------------
  // Settling after reset
  // --------------------------------------------------------------------------

  // Four gated edges follow the release before any gate may close.
  logic [1:0] settle_count;
  logic       settling;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      settle_count <= '0;
    else if (settling)
      settle_count <= settle_count + 2'd1;
  end

  assign settling = settle_count != 2'd3;

  // --------------------------------------------------------------------------
  // Frames outstanding per engine
  // --------------------------------------------------------------------------

  // A frame counts from its first beat into the engine until the sink has
  // its trailer and the sorter has taken the frame's last key.
  logic [1:0] outstanding [BANDS];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int b = 0; b < BANDS; b++)
        outstanding[b] <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++)
        if (band_frame_sent[b] != band_frame_done[b])
          outstanding[b] <= band_frame_sent[b] ? outstanding[b] + 2'd1 : outstanding[b] - 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Result in progress
  // --------------------------------------------------------------------------

  // The fit goes on after the peak list is released, until its record
  // enters the result register.
  logic building;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      building <= 1'b0;
    else if (fit_started)
      building <= 1'b1;
    else if (record_taken)
      building <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Gate enables
  // --------------------------------------------------------------------------

  // Every enable is a flop on the ungated clock, set while in reset. A sink
  // that completes a frame can make the sorter's copy due in the next cycle,
  // so the completion opens the sorter before the copy is seen.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_on   <= '1;
      pix_dist_on <= 1'b1;
      sorter_on   <= 1'b1;
      refine_on   <= 1'b1;
      result_on   <= 1'b1;
    end else begin
      for (int b = 0; b < BANDS; b++)
        engine_on[b] <= settling | band_beat_waiting[b] | (outstanding[b] != 2'd0);
      pix_dist_on <= settling | pix_dist_busy;
      sorter_on   <= settling | sorter_busy | list_held | (band_frame_done != '0);
      refine_on   <= settling | list_held | building;
      result_on   <= settling | result_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANDS; b++) begin : g_check
    frames_bounded : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
      (band_frame_sent[b] && !band_frame_done[b]) |-> (outstanding[b] != 2'd3));
    frames_counted : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
      (band_frame_done[b] && !band_frame_sent[b]) |-> (outstanding[b] != 2'd0));
  end

  // --------------------------------------------------------------------------
  // Root clock gates
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < BANDS; b++) begin : g_engine_gate
    bse_clock_gate u_gate (
      .clk       (clk),
      .enable    (engine_on[b]),
      .scan_en   (scan_en),
      .gated_clk (engine_clk[b])
    );
  end

  bse_clock_gate u_pix_dist_gate (
    .clk       (clk),
    .enable    (pix_dist_on),
    .scan_en   (scan_en),
    .gated_clk (pix_dist_clk)
  );

  bse_clock_gate u_sorter_gate (
    .clk       (clk),
    .enable    (sorter_on),
    .scan_en   (scan_en),
    .gated_clk (sorter_clk)
  );

  bse_clock_gate u_refine_gate (
    .clk       (clk),
    .enable    (refine_on),
    .scan_en   (scan_en),
    .gated_clk (refine_clk)
  );

  bse_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_on),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

endmodule
