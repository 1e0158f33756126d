// ============================================================================
// bse_top.sv : strain engine top with four band engines
// ============================================================================

module bse_top
  import bse_pkg::*;
(
  input  logic [BANDS*2*PIX_W-1:0] pix_data,
  input  logic                     pix_valid,
  input  logic                     pix_sof,
  input  logic                     pix_eol,
  output logic                     pix_ready,

  output logic [RESULT_W-1:0]      res_data,
  output logic                     res_valid,
  input  logic                     res_ready,

  input  logic                     ring_clk,
  input  logic                     ring_rst_n,
  input  logic                     ring_en,
  input  logic                     ring_upd,
  input  logic                     ring_in,
  output logic                     ring_out,

  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     scan_en,
  input  logic                     test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0]    scan_out
);

  localparam int BEAT_W  = LANES * PIX_W;
  localparam int ENTRY_W = KEY_W + POINTER_W;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // The checks below are disabled in reset, which lint counts as a
  // synchronous use of the reset.
  /* verilator lint_off SYNCASYNCNET */
  logic             core_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             ring_sync_rst_n;
  logic [BANDS-1:0] engine_clk;
  logic [BANDS-1:0] engine_on;
  logic             pix_dist_clk;
  logic             pix_dist_on;
  logic             sorter_clk;
  logic             sorter_on;
  logic             refine_clk;
  logic             refine_on;
  logic             result_clk;
  logic             result_on;

  logic [BANDS-1:0] beat_waiting;
  logic [BANDS-1:0] frame_sent;
  logic [BANDS-1:0] frame_done;
  logic             pix_dist_busy;
  logic             sorter_busy;
  logic             list_held;
  logic             fit_started;
  logic             record_taken;
  logic             result_busy;

  bse_clk_rst u_clk_rst (
    .clk               (clk),
    .rst_n             (rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .ring_sync_rst_n   (ring_sync_rst_n),
    .band_beat_waiting (beat_waiting),
    .band_frame_sent   (frame_sent),
    .band_frame_done   (frame_done),
    .pix_dist_busy     (pix_dist_busy),
    .sorter_busy       (sorter_busy),
    .list_held         (list_held),
    .fit_started       (fit_started),
    .record_taken      (record_taken),
    .result_busy       (result_busy),
    .engine_clk        (engine_clk),
    .engine_on         (engine_on),
    .pix_dist_clk      (pix_dist_clk),
    .pix_dist_on       (pix_dist_on),
    .sorter_clk        (sorter_clk),
    .sorter_on         (sorter_on),
    .refine_clk        (refine_clk),
    .refine_on         (refine_on),
    .result_clk        (result_clk),
    .result_on         (result_on)
  );

  // --------------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------------

  logic [BANDS*SUM_W-1:0] threshold;
  logic [FIT_CFG_W-1:0]   fit_cfg;
  logic [15:0]            frame_number;
  logic [15:0]            result_count;
  logic                   event_framing_error;
  logic                   event_dropped;
  logic                   event_no_fit;
  logic                   event_discarded;
  logic                   frame_start;

  bse_cfg_ring u_cfg_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_sync_rst_n),
    .ring_en             (ring_en),
    .ring_upd            (ring_upd),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .frame_start         (frame_start),
    .result_count        (result_count),
    .event_framing_error (event_framing_error),
    .event_dropped       (event_dropped),
    .event_no_fit        (event_no_fit),
    .event_discarded     (event_discarded),
    .threshold           (threshold),
    .fit_cfg             (fit_cfg),
    .frame_number        (frame_number)
  );

  // --------------------------------------------------------------------------
  // Pixel distribution
  // --------------------------------------------------------------------------

  logic                          pix_dist_ready;
  logic                          context_full;
  logic                          pix_dist_start;
  logic                          pix_dist_error;
  logic                          pix_dist_discard;
  logic [BANDS*BEAT_W-1:0]       stream_data;
  logic [BANDS-1:0]              stream_valid;
  logic [BANDS-1:0]              stream_sof;
  logic [BANDS-1:0]              stream_eol;
  logic [BANDS-1:0]              stream_ready;
  logic [BANDS-1:0]              stream_sent;
  logic                          pix_dist_request;

  bse_pix_dist u_pix_dist (
    .clk              (pix_dist_clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .pix_data         (pix_data),
    .pix_valid        (pix_valid),
    .pix_sof          (pix_sof),
    .pix_eol          (pix_eol),
    .pix_ready        (pix_dist_ready),
    .context_full     (context_full),
    .frame_start      (pix_dist_start),
    .frame_error      (pix_dist_error),
    .beat_discarded   (pix_dist_discard),
    .engine_pix_data  (stream_data),
    .engine_pix_valid (stream_valid),
    .engine_pix_sof   (stream_sof),
    .engine_pix_eol   (stream_eol),
    .engine_pix_ready (stream_ready),
    .engine_on        (engine_on),
    .beat_waiting     (beat_waiting),
    .frame_sent       (stream_sent),
    .busy             (pix_dist_request)
  );

  // outputs of a stopped pixel distribution are forced to 0
  logic frame_error;
  logic beat_discarded;

  assign pix_ready      = pix_dist_ready & pix_dist_on;
  assign frame_start    = pix_dist_start & pix_dist_on;
  assign frame_error    = pix_dist_error & pix_dist_on;
  assign beat_discarded = pix_dist_discard & pix_dist_on;
  assign frame_sent     = stream_sent & {BANDS{pix_dist_on}};
  assign pix_dist_busy  = pix_valid | pix_dist_request;

  // --------------------------------------------------------------------------
  // Frame context
  // --------------------------------------------------------------------------

  logic                 context_pop;
  logic                 context_valid;
  logic [15:0]          context_frame;
  logic [FIT_CFG_W-1:0] context_config;
  logic                 context_error;

  bse_frame_ctx u_frame_ctx (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .push        (frame_start),
    .push_frame  (frame_number),
    .push_config (fit_cfg),
    .push_error  (frame_error & frame_start),
    .error_set   (frame_error & ~frame_start),
    .full        (context_full),
    .pop         (context_pop),
    .head_valid  (context_valid),
    .head_frame  (context_frame),
    .head_config (context_config),
    .head_error  (context_error)
  );

  // --------------------------------------------------------------------------
  // Band engines and candidate sinks
  // --------------------------------------------------------------------------

  logic                                   collect_parity;
  logic [BANDS-1:0]                       key_valid;
  logic [BANDS-1:0][ENTRY_W-1:0]          key_data;
  logic [BANDS-1:0]                       key_pop;
  logic [BANDS-1:0]                       sink_parity;
  logic [BANDS-1:0][RECORD_IDX_W:0]       trailer_count;
  logic [BANDS-1:0]                       trailer_dropped;
  logic [BANDS-1:0]                       trailer_error;
  logic [1:0]                             release_count;
  logic [BANDS-1:0]                       read_request;
  logic [7:0]                             read_address;
  logic [BANDS-1:0]                       read_grant;
  logic [BANDS-1:0]                       read_valid;
  logic [BANDS*LINK_W-1:0]                read_data;
  logic [BANDS-1:0]                       discard_bit;
  logic [BANDS-1:0]                       sorter_pop;
  logic [BANDS-1:0]                       bank_request;

  assign key_pop      = sorter_pop & {BANDS{sorter_on}};
  assign bank_request = read_request & {BANDS{refine_on}};

  for (genvar b = 0; b < BANDS; b++) begin : g_band

    localparam logic REVERSE = (b == 1) || (b == 3);
    localparam logic EDGE    = (b == 0) || (b == BANDS - 1);

    logic              engine_ready;
    logic [LINK_W-1:0] cand_data;
    logic              cand_valid;
    logic              cand_last;
    logic              cand_ready;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]       stat_discards;
    /* verilator lint_on UNUSEDSIGNAL */
    logic              sink_key_valid;
    logic              sink_done;
    logic              engine_pix_valid;
    logic              engine_cand_ready;
    logic              sink_cand_valid;

    // ports of a stopped engine and its sink are forced to 0
    assign engine_pix_valid  = stream_valid[b] & pix_dist_on & engine_on[b];
    assign engine_cand_ready = cand_ready & engine_on[b];
    assign sink_cand_valid   = cand_valid & engine_on[b];

    bse_engine u_engine (
      .clk           (engine_clk[b]),
      .rst_n         (core_rst_n),
      .pix_data      (stream_data[b*BEAT_W +: BEAT_W]),
      .pix_valid     (engine_pix_valid),
      .pix_sof       (stream_sof[b]),
      .pix_eol       (stream_eol[b]),
      .pix_ready     (engine_ready),
      .cand_data     (cand_data),
      .cand_valid    (cand_valid),
      .cand_last     (cand_last),
      .cand_ready    (engine_cand_ready),
      .band_reverse  (REVERSE),
      .band_edge     (EDGE),
      .cfg_threshold (threshold[b*SUM_W +: SUM_W]),
      .stat_discards (stat_discards),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[b*ENG_CHAINS +: ENG_CHAINS]),
      .scan_out      (scan_out[b*ENG_CHAINS +: ENG_CHAINS])
    );

    assign stream_ready[b] = engine_ready & engine_on[b];

    // The bank port serves the link and refine's reads, so it runs on the
    // ungated clock.
    bse_cand_sink u_sink (
      .clk             (engine_clk[b]),
      .bank_clk        (clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .band            (2'(b)),
      .cand_data       (cand_data),
      .cand_valid      (sink_cand_valid),
      .cand_last       (cand_last),
      .cand_ready      (cand_ready),
      .sort_parity     (collect_parity),
      .key_valid       (sink_key_valid),
      .key_data        (key_data[b]),
      .key_pop         (key_pop[b]),
      .frame_parity    (sink_parity[b]),
      .trailer_count   (trailer_count[b]),
      .trailer_dropped (trailer_dropped[b]),
      .trailer_error   (trailer_error[b]),
      .trailer_done    (sink_done),
      .release_count   (release_count),
      .read_request    (bank_request[b]),
      .read_address    (read_address),
      .read_grant      (read_grant[b]),
      .read_valid      (read_valid[b]),
      .read_data       (read_data[b*LINK_W +: LINK_W])
    );

    assign key_valid[b]   = sink_key_valid & engine_on[b];
    assign frame_done[b]  = sink_done & engine_on[b];
    assign discard_bit[b] = stat_discards[0];

  end

  assign scan_out[TOP_CHAINS-1:BANDS*ENG_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Sorter and peak list
  // --------------------------------------------------------------------------

  logic                                  sorter_copy;
  logic [MAX_RECORDS-1:0][POINTER_W-1:0] copy_pointers;
  logic [RECORD_IDX_W:0]                 copy_count;
  logic                                  copy_error;
  logic                                  copy_dropped;
  logic                                  copy_overflow;

  bse_sorter u_sorter (
    .clk             (sorter_clk),
    .clock_on        (sorter_on),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .key_pop         (sorter_pop),
    .sink_parity     (sink_parity),
    .trailer_count   (trailer_count),
    .trailer_dropped (trailer_dropped),
    .trailer_error   (trailer_error),
    .collect_parity  (collect_parity),
    .list_held       (list_held),
    .copy            (sorter_copy),
    .copy_pointers   (copy_pointers),
    .copy_count      (copy_count),
    .copy_error      (copy_error),
    .copy_dropped    (copy_dropped),
    .copy_overflow   (copy_overflow),
    .busy            (sorter_busy)
  );

  logic                         list_release;
  logic [RECORD_IDX_W:0]        list_count;
  logic                         list_half;
  logic                         list_error;
  logic                         list_dropped;
  logic                         list_overflow;
  logic [RECORD_IDX_W-1:0]      list_rank;
  logic [POINTER_W-1:0]         list_pointer;
  logic                         list_copy;
  logic                         list_free;

  assign list_copy = sorter_copy & sorter_on;
  assign list_free = list_release & refine_on;

  // The end of pass 2 releases the list and the bank halves together.
  bse_peak_list u_peak_list (
    .clk           (sorter_clk),
    .free_clk      (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .copy          (list_copy),
    .copy_pointers (copy_pointers),
    .copy_count    (copy_count),
    .copy_half     (collect_parity),
    .copy_error    (copy_error),
    .copy_dropped  (copy_dropped),
    .copy_overflow (copy_overflow),
    .list_release  (list_free),
    .bank_release  (list_free),
    .list_held     (list_held),
    .list_count    (list_count),
    .list_half     (list_half),
    .list_error    (list_error),
    .list_dropped  (list_dropped),
    .list_overflow (list_overflow),
    .list_rank     (list_rank),
    .list_pointer  (list_pointer),
    .release_count (release_count)
  );

  // --------------------------------------------------------------------------
  // Refine and fit
  // --------------------------------------------------------------------------

  logic                pass_start;
  logic                pass_release;
  logic                peak_valid;
  logic [POS_W-1:0]    peak_x;
  logic [POS_W-1:0]    peak_y;
  logic                peak_ready;
  logic                fit_pop;
  logic                record_valid;
  logic [RESULT_W-1:0] record_data;
  logic                record_ready;
  logic                record_accept;

  bse_refine u_refine (
    .clk               (refine_clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .pass_start        (pass_start),
    .pass_release      (pass_release),
    .peak_valid        (peak_valid),
    .peak_x            (peak_x),
    .peak_y            (peak_y),
    .peak_ready        (peak_ready),
    .list_count        (list_count),
    .list_rank         (list_rank),
    .list_pointer      (list_pointer),
    .list_release      (list_release),
    .bank_half         (list_half),
    .rd_req            (read_request),
    .rd_addr           (read_address),
    .rd_gnt            (read_grant),
    .rd_valid          (read_valid),
    .rd_data           (read_data)
  );

  bse_fit u_fit (
    .clk                (refine_clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .list_valid         (list_held),
    .list_count         (list_count),
    .list_framing_error (list_error),
    .list_dropped       (list_dropped),
    .list_overflow      (list_overflow),
    .ctx_valid          (context_valid),
    .ctx_frame          (context_frame),
    .ctx_config         (context_config),
    .ctx_error          (context_error),
    .ctx_pop            (fit_pop),
    .pass_start         (pass_start),
    .pass_release       (pass_release),
    .peak_valid         (peak_valid),
    .peak_x             (peak_x),
    .peak_y             (peak_y),
    .peak_ready         (peak_ready),
    .record_valid       (record_valid),
    .record_data        (record_data),
    .record_ready       (record_accept)
  );

  assign context_pop  = fit_pop & refine_on;
  assign record_taken = context_pop;
  assign fit_started  = pass_start & refine_on;

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic record_offered;
  logic result_valid;
  logic stat_no_fit;

  assign record_offered = record_valid & refine_on;

  bse_result_out u_result_out (
    .clk          (result_clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .record_valid (record_offered),
    .record_data  (record_data),
    .record_ready (record_ready),
    .res_data     (res_data),
    .res_valid    (result_valid),
    .res_ready    (res_ready),
    .stat_results (result_count),
    .stat_no_fit  (stat_no_fit)
  );

  assign res_valid     = result_valid & result_on;
  assign record_accept = record_ready & result_on;
  assign result_busy   = record_offered | result_valid;

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------

  // An engine's discard count moves by one, so a change of its low bit marks
  // a discarded beat.
  logic [BANDS-1:0] discard_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n)
      discard_seen <= '0;
    else
      discard_seen <= discard_bit;
  end

  assign event_framing_error = frame_error | ((frame_done & trailer_error) != '0);
  assign event_dropped       = (frame_done & trailer_dropped) != '0;
  assign event_no_fit        = stat_no_fit & result_on;
  assign event_discarded     = beat_discarded | (discard_bit != discard_seen);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Gated units must hold every valid low while their clock is stopped, and
  // a beat may reach an engine only after its gate has been open a cycle.
  // The checks start at the reset release, because a two-state simulation
  // that starts with the synchronizer at 0 sees no reset edge and leaves the
  // gated flops at their start values until their first clock.
  for (genvar b = 0; b < BANDS; b++) begin : g_check
    beat_to_open_engine : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
      stream_valid[b] |-> (engine_on[b] && $past(engine_on[b]) && pix_dist_on));
    link_of_open_engine : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
      g_band[b].cand_valid |-> engine_on[b]);
    key_of_open_sink : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
      g_band[b].sink_key_valid |-> engine_on[b]);
    read_of_open_refine : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
      read_request[b] |-> refine_on);
    stopped_engine_ports : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
      !engine_on[b] |-> !(g_band[b].engine_pix_valid || g_band[b].engine_cand_ready
                          || g_band[b].sink_cand_valid || stream_ready[b] || key_valid[b]
                          || frame_done[b]));
  end

  copy_of_open_sorter : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
    sorter_copy |-> sorter_on);
  record_of_open_fit : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
    record_valid |-> refine_on);
  result_of_open_output : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
    result_valid |-> result_on);
  stopped_pix_dist_ports : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
    !pix_dist_on |-> !(pix_ready || frame_start || (frame_sent != '0)));
  stopped_sorter_ports : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
    !sorter_on |-> !((key_pop != '0) || list_copy));
  stopped_refine_ports : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
    !refine_on |-> !(context_pop || record_offered || list_free || (bank_request != '0)));
  stopped_result_ports : assert property (@(posedge clk) disable iff (test_mode || !core_rst_n)
    !result_on |-> !(res_valid || record_accept));

endmodule
