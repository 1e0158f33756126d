// ============================================================================
// bse_engine.sv : band engine of one 128-column band
// ============================================================================

module bse_engine
  import bse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PIX_W*LANES-1:0] pix_data,
  input  logic                   pix_valid,
  input  logic                   pix_sof,
  input  logic                   pix_eol,
  output logic                   pix_ready,
  output logic [LINK_W-1:0]      cand_data,
  output logic                   cand_valid,
  output logic                   cand_last,
  input  logic                   cand_ready,
  input  logic                   band_reverse,
  input  logic                   band_edge,
  input  logic [SUM_W-1:0]       cfg_threshold,
  output logic [15:0]            stat_discards,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENG_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ENG_CHAINS-1:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // The released reset is synchronized again next to the port, so that the
  // recovery paths across the block start at a local flop.
  logic engine_rst_n;

  bse_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (engine_rst_n)
  );

  // --------------------------------------------------------------------------
  // Input and framing
  // --------------------------------------------------------------------------
  logic                   reverse;
  logic                   edge_start;
  logic [SUM_W-1:0]       frame_threshold;
  logic                   beat_valid;
  logic [6:0]             beat_column;
  logic [2:0]             beat_live;
  logic [PIX_W*LANES-1:0] beat_data;
  logic                   beat_read;
  logic                   beat_row_end;
  logic                   beat_frame_start;
  logic                   beat_frame_close;
  logic                   beat_close_error;
  logic                   trailer_taken;

  bse_engine_input u_input (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .pix_data         (pix_data),
    .pix_valid        (pix_valid),
    .pix_sof          (pix_sof),
    .pix_eol          (pix_eol),
    .pix_ready        (pix_ready),
    .band_reverse     (band_reverse),
    .band_edge        (band_edge),
    .cfg_threshold    (cfg_threshold),
    .trailer_taken    (trailer_taken),
    .reverse          (reverse),
    .edge_start       (edge_start),
    .frame_threshold  (frame_threshold),
    .beat_valid       (beat_valid),
    .beat_column      (beat_column),
    .beat_live        (beat_live),
    .beat_data        (beat_data),
    .beat_read        (beat_read),
    .beat_row_end     (beat_row_end),
    .beat_frame_start (beat_frame_start),
    .beat_frame_close (beat_frame_close),
    .beat_close_error (beat_close_error),
    .stat_discards    (stat_discards)
  );

  // --------------------------------------------------------------------------
  // Line buffer and read capture
  // --------------------------------------------------------------------------
  logic                   record_write;
  logic [6:0]             record_slot;
  logic [3:0][31:0]       record_words;
  logic [5:0]             read_enable;
  logic [6:0]             read_slot;
  logic [2:0]             write_live;
  logic [5:0]             port_free;
  logic                   capture_valid;
  logic [2:0]             capture_live;
  logic [PIX_W*LANES-1:0] capture_data;
  logic                   capture_row_end;
  logic                   capture_frame_start;
  logic                   capture_frame_close;
  logic                   capture_close_error;
  logic [5:0][31:0]       capture_a;
  logic [5:0][31:0]       capture_b;

  bse_line_buffer u_line_buffer (
    .clk                 (clk),
    .rst_n               (engine_rst_n),
    .beat_valid          (beat_valid),
    .beat_column         (beat_column),
    .beat_live           (beat_live),
    .beat_data           (beat_data),
    .beat_read           (beat_read),
    .beat_row_end        (beat_row_end),
    .beat_frame_start    (beat_frame_start),
    .beat_frame_close    (beat_frame_close),
    .beat_close_error    (beat_close_error),
    .record_write        (record_write),
    .record_slot         (record_slot),
    .record_words        (record_words),
    .read_enable         (read_enable),
    .read_slot           (read_slot),
    .write_live          (write_live),
    .port_free           (port_free),
    .capture_valid       (capture_valid),
    .capture_live        (capture_live),
    .capture_data        (capture_data),
    .capture_row_end     (capture_row_end),
    .capture_frame_start (capture_frame_start),
    .capture_frame_close (capture_frame_close),
    .capture_close_error (capture_close_error),
    .capture_a           (capture_a),
    .capture_b           (capture_b)
  );

  // --------------------------------------------------------------------------
  // Row order
  // --------------------------------------------------------------------------
  logic                        rows_valid;
  logic [6:0][PIX_W*LANES-1:0] rows;
  logic                        rows_row_end;
  logic                        rows_frame_start;
  logic                        rows_frame_close;
  logic                        rows_close_error;

  bse_row_align u_row_align (
    .clk                 (clk),
    .rst_n               (engine_rst_n),
    .capture_valid       (capture_valid),
    .capture_live        (capture_live),
    .capture_data        (capture_data),
    .capture_row_end     (capture_row_end),
    .capture_frame_start (capture_frame_start),
    .capture_frame_close (capture_frame_close),
    .capture_close_error (capture_close_error),
    .capture_a           (capture_a),
    .rows_valid          (rows_valid),
    .rows                (rows),
    .rows_row_end        (rows_row_end),
    .rows_frame_start    (rows_frame_start),
    .rows_frame_close    (rows_frame_close),
    .rows_close_error    (rows_close_error)
  );

  // --------------------------------------------------------------------------
  // Column trees
  // --------------------------------------------------------------------------
  logic                  window_valid;
  logic [7:0][PIX_W+2:0] column_sum;
  logic [7:0][PIX_W+3:0] column_moment;
  logic [4:0][PIX_W+2:0] column_above;
  logic [4:0][PIX_W+2:0] column_centre;
  logic [4:0][PIX_W+2:0] column_below;
  logic [PIX_W-1:0]      pixel_a;
  logic [PIX_W-1:0]      pixel_b;
  logic                  window_row_end;
  logic                  window_frame_start;
  logic                  window_frame_close;
  logic                  window_close_error;

  bse_column_tree u_column_tree (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .rows_valid         (rows_valid),
    .rows               (rows),
    .rows_row_end       (rows_row_end),
    .rows_frame_start   (rows_frame_start),
    .rows_frame_close   (rows_frame_close),
    .rows_close_error   (rows_close_error),
    .window_valid       (window_valid),
    .column_sum         (column_sum),
    .column_moment      (column_moment),
    .column_above       (column_above),
    .column_centre      (column_centre),
    .column_below       (column_below),
    .pixel_a            (pixel_a),
    .pixel_b            (pixel_b),
    .window_row_end     (window_row_end),
    .window_frame_start (window_frame_start),
    .window_frame_close (window_frame_close),
    .window_close_error (window_close_error)
  );

  // --------------------------------------------------------------------------
  // Row trees
  // --------------------------------------------------------------------------
  logic                       moments_valid;
  logic [1:0][MOMENT_W-1:0]   sum_a;
  logic [1:0][MOMENT_W-1:0]   sum_b;
  logic [1:0][MOMENT_W-1:0]   moment_x_a;
  logic [1:0][MOMENT_W-1:0]   moment_x_b;
  logic [1:0][MOMENT_W-1:0]   moment_y_a;
  logic [1:0][MOMENT_W-1:0]   moment_y_b;
  logic [PIX_W-1:0]           centre_pixel_a;
  logic [PIX_W-1:0]           centre_pixel_b;
  logic [2:0][3:0][BOX_W-1:0] box;
  logic                       moments_row_end;
  logic                       moments_frame_start;
  logic                       moments_frame_close;
  logic                       moments_close_error;

  bse_row_tree u_row_tree (
    .clk                 (clk),
    .rst_n               (engine_rst_n),
    .window_valid        (window_valid),
    .column_sum          (column_sum),
    .column_moment       (column_moment),
    .column_above        (column_above),
    .column_centre       (column_centre),
    .column_below        (column_below),
    .pixel_a             (pixel_a),
    .pixel_b             (pixel_b),
    .window_row_end      (window_row_end),
    .window_frame_start  (window_frame_start),
    .window_frame_close  (window_frame_close),
    .window_close_error  (window_close_error),
    .moments_valid       (moments_valid),
    .sum_a               (sum_a),
    .sum_b               (sum_b),
    .moment_x_a          (moment_x_a),
    .moment_x_b          (moment_x_b),
    .moment_y_a          (moment_y_a),
    .moment_y_b          (moment_y_b),
    .centre_pixel_a      (centre_pixel_a),
    .centre_pixel_b      (centre_pixel_b),
    .box                 (box),
    .moments_row_end     (moments_row_end),
    .moments_frame_start (moments_frame_start),
    .moments_frame_close (moments_frame_close),
    .moments_close_error (moments_close_error)
  );

  // --------------------------------------------------------------------------
  // Peak test
  // --------------------------------------------------------------------------
  logic                    next_candidate;
  logic [6:0]              next_column;
  logic [SUM_W-1:0]        next_sum;
  logic                    next_row_step;
  logic                    next_clear;
  logic                    record_take;
  logic                    record_new;
  logic                    record_drop;
  logic [RECORD_IDX_W-1:0] record_index;
  logic [RECORD_IDX_W:0]   held_floor;
  logic [ROW_W-1:0]    record_row;
  logic [6:0]          record_column;
  logic [SUM_W-1:0]    record_sum;
  logic [MOMENT_W-1:0] record_x;
  logic [MOMENT_W-1:0] record_y;
  logic [PIX_W-1:0]    record_pixel;
  logic                record_frame_start;
  logic                record_frame_close;
  logic                record_close_error;

  bse_peak_test u_peak_test (
    .clk                 (clk),
    .rst_n               (engine_rst_n),
    .reverse             (reverse),
    .edge_start          (edge_start),
    .frame_threshold     (frame_threshold),
    .window_valid        (window_valid),
    .window_frame_start  (window_frame_start),
    .moments_valid       (moments_valid),
    .sum_a               (sum_a),
    .sum_b               (sum_b),
    .moment_x_a          (moment_x_a),
    .moment_x_b          (moment_x_b),
    .moment_y_a          (moment_y_a),
    .moment_y_b          (moment_y_b),
    .centre_pixel_a      (centre_pixel_a),
    .centre_pixel_b      (centre_pixel_b),
    .box                 (box),
    .moments_row_end     (moments_row_end),
    .moments_frame_start (moments_frame_start),
    .moments_frame_close (moments_frame_close),
    .moments_close_error (moments_close_error),
    .next_candidate      (next_candidate),
    .next_column         (next_column),
    .next_sum            (next_sum),
    .next_row_step       (next_row_step),
    .next_clear          (next_clear),
    .record_row          (record_row),
    .record_column       (record_column),
    .record_sum          (record_sum),
    .record_x            (record_x),
    .record_y            (record_y),
    .record_pixel        (record_pixel),
    .record_frame_start  (record_frame_start),
    .record_frame_close  (record_frame_close),
    .record_close_error  (record_close_error)
  );

  // --------------------------------------------------------------------------
  // Candidate store
  // --------------------------------------------------------------------------
  logic        landed_low;
  logic        landed_high;
  logic        rejected;
  logic        link_stalled;
  logic        issue_valid;
  logic        issue_low;
  logic        issue_high;
  logic        issue_trailer;
  logic [2:0]  issue_low_sram;
  logic [2:0]  issue_high_sram;
  logic [39:0] trailer_word;

  // Suppression of candidates near a held record
  bse_suppress u_suppress (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .cand_valid   (next_candidate),
    .cand_column  (next_column),
    .cand_sum     (next_sum),
    .row_step     (next_row_step),
    .clear        (next_clear),
    .record_write (record_take),
    .record_new   (record_new),
    .record_drop  (record_drop),
    .record_index (record_index),
    .held_floor   (held_floor)
  );

  bse_candidate_store u_store (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .record_valid       (record_take),
    .record_new         (record_new),
    .record_drop        (record_drop),
    .record_index       (record_index),
    .held_floor         (held_floor),
    .record_row         (record_row),
    .record_column      (record_column),
    .record_sum         (record_sum),
    .record_x           (record_x),
    .record_y           (record_y),
    .record_pixel       (record_pixel),
    .record_frame_start (record_frame_start),
    .record_frame_close (record_frame_close),
    .record_close_error (record_close_error),
    .write_live         (write_live),
    .port_free          (port_free),
    .record_write       (record_write),
    .record_slot        (record_slot),
    .record_words       (record_words),
    .read_enable        (read_enable),
    .read_slot          (read_slot),
    .landed_low         (landed_low),
    .landed_high        (landed_high),
    .rejected           (rejected),
    .trailer_taken      (trailer_taken),
    .link_stalled       (link_stalled),
    .issue_valid        (issue_valid),
    .issue_low          (issue_low),
    .issue_high         (issue_high),
    .issue_trailer      (issue_trailer),
    .issue_low_sram     (issue_low_sram),
    .issue_high_sram    (issue_high_sram),
    .trailer_word       (trailer_word)
  );

  // --------------------------------------------------------------------------
  // Link
  // --------------------------------------------------------------------------
  bse_candidate_link u_link (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .issue_valid     (issue_valid),
    .issue_low       (issue_low),
    .issue_high      (issue_high),
    .issue_trailer   (issue_trailer),
    .issue_low_sram  (issue_low_sram),
    .issue_high_sram (issue_high_sram),
    .capture_b       (capture_b),
    .trailer_word    (trailer_word),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .cand_valid      (cand_valid),
    .cand_last       (cand_last),
    .landed_low      (landed_low),
    .landed_high     (landed_high),
    .rejected        (rejected),
    .trailer_taken   (trailer_taken),
    .link_stalled    (link_stalled)
  );

endmodule
