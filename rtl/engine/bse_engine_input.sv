// ============================================================================
// bse_engine_input.sv : input register, framing and pixel back-pressure
// ============================================================================

module bse_engine_input
  import bse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PIX_W*LANES-1:0] pix_data,
  input  logic                   pix_valid,
  input  logic                   pix_sof,
  input  logic                   pix_eol,
  output logic                   pix_ready,
  input  logic                   band_reverse,
  input  logic                   band_edge,
  input  logic [SUM_W-1:0]       cfg_threshold,
  input  logic                   trailer_taken,
  output logic                   reverse,
  output logic                   edge_start,
  output logic [SUM_W-1:0]       frame_threshold,
  output logic                   beat_valid,
  output logic [6:0]             beat_column,
  output logic [2:0]             beat_live,
  output logic [PIX_W*LANES-1:0] beat_data,
  output logic                   beat_read,
  output logic                   beat_row_end,
  output logic                   beat_frame_start,
  output logic                   beat_frame_close,
  output logic                   beat_close_error,
  output logic [15:0]            stat_discards
);

  localparam logic [6:0] LAST_BEAT = 7'(ENG_BEATS - 1);
  localparam logic [8:0] LAST_ROW  = 9'(ROWS - 1);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic                   in_valid;
  logic                   in_sof;
  logic                   in_eol;
  logic [PIX_W*LANES-1:0] in_data;
  logic [SUM_W-1:0]       in_threshold;
  logic                   hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eol <= 1'b0;
      reverse <= 1'b0;
      edge_start <= 1'b0;
    end else begin
      if (!hold) begin
        in_valid <= pix_valid & pix_ready;
        in_sof <= pix_sof;
        in_eol <= pix_eol;
      end
      reverse <= band_reverse;
      edge_start <= band_edge;
    end
  end

  // Pixels and threshold stay with a held frame start
  always_ff @(posedge clk) begin
    if (!hold) begin
      in_data <= pix_data;
      in_threshold <= cfg_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  logic        frame_open;
  logic [6:0]  next_beat;
  logic [8:0]  row;
  logic [2:0]  live;
  logic        frame_error;

  // Frames started and not yet sent. There are at most two, because a frame
  // start waits here while its half still holds the frame before last.
  logic [1:0]  frames_unsent;

  logic        half_busy;
  logic        start;
  logic        accepted;
  logic        discard;
  logic [6:0]  column;
  logic [8:0]  row_now;
  logic [2:0]  live_now;
  logic        last_beat;
  logic        row_end;
  logic        bad_end;
  logic        last_row;
  logic        mid_row;
  logic        close_early;
  logic        close_normal;

  assign half_busy    = frames_unsent[1];
  assign hold         = in_valid & in_sof & half_busy;
  assign start        = in_valid & in_sof & ~half_busy;
  assign accepted     = start | (in_valid & ~in_sof & frame_open);
  assign discard      = in_valid & ~in_sof & ~frame_open;
  assign column       = in_sof ? 7'd0 : next_beat;
  assign row_now      = in_sof ? 9'd0 : row;
  assign live_now     = in_sof ? 3'd0 : live;
  assign last_beat    = (column == LAST_BEAT);
  assign row_end      = in_eol | last_beat;
  assign bad_end      = row_end & ~(in_eol & last_beat);
  assign last_row     = row_end & (row_now == LAST_ROW);
  assign mid_row      = frame_open & (next_beat != 7'd0);
  assign close_early  = start & frame_open;
  assign close_normal = accepted & last_row;

  // Counter updates
  logic        open_after;
  logic [6:0]  beat_after;
  logic [8:0]  row_after;
  logic [2:0]  live_after;
  logic        error_after;
  logic [1:0]  unsent_up;
  logic [1:0]  unsent_down;

  always_comb begin
    open_after = frame_open;
    beat_after = next_beat;
    row_after = row;
    live_after = live;
    error_after = frame_error;
    if (accepted) begin
      open_after = ~last_row;
      beat_after = row_end ? 7'd0 : column + 7'd1;
      row_after = row_end ? row_now + 9'd1 : row_now;
      if (!row_end) begin
        live_after = live_now;
      end else if (live_now == 3'd5) begin
        live_after = 3'd0;
      end else begin
        live_after = live_now + 3'd1;
      end
      error_after = (in_sof ? mid_row : frame_error) | bad_end;
    end
  end

  // Both outcomes are ready before cand_ready arrives
  assign unsent_up   = frames_unsent + {1'b0, start};
  assign unsent_down = frames_unsent - {1'b0, ~start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      next_beat <= 7'd0;
      row <= 9'd0;
      live <= 3'd0;
      frame_error <= 1'b0;
      frames_unsent <= 2'd0;
      stat_discards <= 16'd0;
    end else begin
      frame_open <= open_after;
      next_beat <= beat_after;
      row <= row_after;
      live <= live_after;
      frame_error <= error_after;
      frames_unsent <= trailer_taken ? unsent_down : unsent_up;
      if (discard && stat_discards != 16'hffff) begin
        stat_discards <= stat_discards + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_threshold <= in_threshold;
    end
  end

  // --------------------------------------------------------------------------
  // Back-pressure
  // --------------------------------------------------------------------------
  // Ready falls in the cycle after a frame start is taken into a busy half
  // and rises when the held start enters the next stage. A trailer taken in
  // the cycle of the start is not counted, so that cand_ready stays out of
  // the ready flop's cone.
  logic pin_start;
  logic busy_next;
  logic ready_next;

  assign pin_start  = pix_valid & pix_ready & pix_sof;
  assign busy_next  = frames_unsent[1] | (frames_unsent[0] & start);
  assign ready_next = ~hold & ~(pin_start & busy_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Line buffer stage register
  // --------------------------------------------------------------------------
  // Port A skips a read of the address that port B writes in the same cycle,
  // which only rows cut short by a framing error can cause.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_read <= 1'b0;
      beat_row_end <= 1'b0;
      beat_frame_start <= 1'b0;
      beat_frame_close <= 1'b0;
      beat_close_error <= 1'b0;
    end else begin
      beat_valid <= accepted;
      beat_read <= accepted & ~(beat_valid & (beat_column == column));
      beat_row_end <= accepted & row_end;
      beat_frame_start <= start;
      beat_frame_close <= close_early | close_normal;
      beat_close_error <= close_early | frame_error | bad_end;
    end
  end

  always_ff @(posedge clk) begin
    beat_column <= column;
    beat_live <= live_now;
    beat_data <= in_data;
  end

endmodule
