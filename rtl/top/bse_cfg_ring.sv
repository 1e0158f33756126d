// ============================================================================
// bse_cfg_ring.sv : configuration ring, update handshake and status
// ============================================================================

module bse_cfg_ring
  import bse_pkg::*;
(
  // ring side
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      ring_en,
  input  logic                      ring_upd,
  input  logic                      ring_in,
  output logic                      ring_out,

  // core side, ungated clock
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic                      frame_start,
  input  logic [15:0]               result_count,
  input  logic                      event_framing_error,
  input  logic                      event_dropped,
  input  logic                      event_no_fit,
  input  logic                      event_discarded,

  // configuration of the frames
  output logic [BANDS*SUM_W-1:0]    threshold,
  output logic [FIT_CFG_W-1:0]      fit_cfg,
  output logic [15:0]               frame_number
);

  localparam int SET_W       = RING_LEN - STATUS_W;
  localparam int ORIGIN_W    = 24;
  localparam int STATUS_USED = 38;

  localparam logic [SUM_W-1:0]    THRESHOLD_RESET = 22'd1500;
  localparam logic [ORIGIN_W-1:0] ORIGIN_RESET    = 24'd1048576;
  localparam logic [INV_W-1:0]    UNIT_RESET      = 16'd1638;
  localparam logic [INV_W-1:0]    ZERO_RESET      = 16'd0;
  localparam logic [SET_W-1:0]    SET_RESET       = {UNIT_RESET,
                                                     ZERO_RESET,
                                                     ZERO_RESET,
                                                     UNIT_RESET,
                                                     ORIGIN_RESET,
                                                     ORIGIN_RESET,
                                                     {BANDS{THRESHOLD_RESET}}};

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  logic [RING_LEN-1:0]    ring;
  logic                   request;
  logic                   acknowledge;
  logic                   acknowledge_seen;
  logic                   pending;
  logic                   shift;
  logic                   load_status;
  logic [STATUS_USED-1:1] snapshot;

  bse_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign pending     = request | acknowledge_seen;
  assign shift       = ring_rst_n & ring_en & ~ring_upd & ~pending;
  assign load_status = request & acknowledge_seen;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      request <= 1'b0;
    else if (load_status)
      request <= 1'b0;
    else if (ring_upd & ~pending)
      request <= 1'b1;
  end

  // The shadow has no reset, so that a ring reset keeps it for the core.
  // Status bit 0 is loaded with 0, so ring_out falls when the update ends.
  always_ff @(posedge ring_clk) begin
    if (shift)
      ring <= {ring_in, ring[RING_LEN-1:1]};
    else if (load_status)
      ring[STATUS_W-1:0] <= {{(STATUS_W-STATUS_USED){1'b0}}, snapshot, 1'b0};
  end

  assign ring_out = pending | ring[0];

  // --------------------------------------------------------------------------
  // Core reset stage
  // --------------------------------------------------------------------------
  logic unit_rst_n;

  bse_reset_stage u_reset_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .stage_rst_n (unit_rst_n)
  );

  // --------------------------------------------------------------------------
  // Core side of the handshake
  // --------------------------------------------------------------------------

  logic request_seen;
  logic capture;

  bse_sync u_request_sync (
    .clk   (clk),
    .rst_n (unit_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign capture = request_seen & ~acknowledge;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_seen;
  end

  // --------------------------------------------------------------------------
  // Pending and active sets
  // --------------------------------------------------------------------------

  // The fit part is read only by the frame-context push at a frame start,
  // which is the cycle in which the pending set becomes active, so the
  // active set keeps only the thresholds.
  logic [SET_W-1:0]         pending_set;
  logic [BANDS*SUM_W-1:0]   active_threshold;
  logic                     waiting;

  // The shadow is stable while the request is up.
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      pending_set <= SET_RESET;
    else if (capture)
      pending_set <= ring[RING_LEN-1:STATUS_W];
  end

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      active_threshold <= SET_RESET[BANDS*SUM_W-1:0];
    else if (frame_start)
      active_threshold <= pending_set[BANDS*SUM_W-1:0];
  end

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      waiting <= 1'b0;
    else if (capture)
      waiting <= 1'b1;
    else if (frame_start)
      waiting <= 1'b0;
  end

  assign threshold = active_threshold;
  assign fit_cfg   = pending_set[SET_W-1:BANDS*SUM_W];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic [15:0] frames;
  logic        framing_error;
  logic        dropped;
  logic        no_fit;
  logic        discarded;

  // frames started, also the number of the frame starting now
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      frames <= '0;
    else if (frame_start)
      frames <= frames + 16'd1;
  end

  assign frame_number = frames;

  // sticky flags, cleared by the snapshot
  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      framing_error <= 1'b0;
      dropped       <= 1'b0;
      no_fit        <= 1'b0;
      discarded     <= 1'b0;
    end else begin
      framing_error <= event_framing_error | (framing_error & ~capture);
      dropped       <= event_dropped       | (dropped & ~capture);
      no_fit        <= event_no_fit        | (no_fit & ~capture);
      discarded     <= event_discarded     | (discarded & ~capture);
    end
  end

  // The snapshot has no reset, so that a core reset during the handshake
  // never changes it under the ring's load.
  always_ff @(posedge clk) begin
    if (capture)
      snapshot <= {waiting, discarded, no_fit, dropped, framing_error, result_count, frames};
  end

endmodule
