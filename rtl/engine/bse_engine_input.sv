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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_eol <= 1'b0;
      reverse <= 1'b0;
      edge_start <= 1'b0;
    end else begin
      in_valid <= pix_valid & pix_ready;
      in_sof <= pix_sof;
      in_eol <= pix_eol;
      reverse <= band_reverse;
      edge_start <= band_edge;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= pix_data;
    in_threshold <= cfg_threshold;
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  logic        frame_open;
  logic [6:0]  next_beat;
  logic [8:0]  row;
  logic [2:0]  live;
  logic        frame_error;
  logic [15:0] frames_unsent;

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

  assign start        = in_valid & in_sof;
  assign accepted     = in_valid & (in_sof | frame_open);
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
  logic [15:0] unsent_up;
  logic [15:0] unsent_down;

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
  assign unsent_up   = frames_unsent + {15'd0, start};
  assign unsent_down = frames_unsent - {15'd0, ~start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      next_beat <= 7'd0;
      row <= 9'd0;
      live <= 3'd0;
      frame_error <= 1'b0;
      frames_unsent <= 16'd0;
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
  // The ready flop looks one beat ahead: the beat on the pins in this cycle
  // decides whether the beat after it starts a row. Only pix_valid, pix_sof,
  // pix_eol and cand_ready reach it, each through a few gates.
  logic pin_accept;
  logic row_start_hold;
  logic row_start_pin;
  logic row_start_next;
  logic unsent_ge1;
  logic unsent_ge2;
  logic unsent_ge3;
  logic half_busy;
  logic ready_next;

  assign pin_accept     = pix_valid & pix_ready;
  assign row_start_hold = ~open_after | (beat_after == 7'd0);
  assign row_start_pin  = pix_sof ? pix_eol : (~open_after | pix_eol | (beat_after == LAST_BEAT));
  assign row_start_next = pin_accept ? row_start_pin : row_start_hold;

  // Frames started and not yet sent, counting a start in the input register
  logic frames_ge1;
  logic frames_ge2;
  logic frames_ge3;

  assign frames_ge1 = (frames_unsent != 16'd0);
  assign frames_ge2 = (frames_unsent[15:1] != 15'd0);
  assign frames_ge3 = (frames_unsent[15:2] != 14'd0) | (frames_unsent[1:0] == 2'd3);
  assign unsent_ge1 = frames_ge1 | start;
  assign unsent_ge2 = frames_ge2 | (start & frames_ge1);
  assign unsent_ge3 = frames_ge3 | (start & frames_ge2);

  always_comb begin
    case ({trailer_taken, pin_accept & pix_sof})
      2'b00:   half_busy = unsent_ge2;
      2'b01:   half_busy = unsent_ge1;
      2'b10:   half_busy = unsent_ge3;
      default: half_busy = unsent_ge2;
    endcase
  end

  assign ready_next = ~(row_start_next & half_busy);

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
