// ============================================================================
// bse_candidate_store.sv : two-frame candidate store in line-buffer spare words
// ============================================================================

module bse_candidate_store
  import bse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   record_valid,
  input  logic                   record_new,
  input  logic                   record_drop,
  input  logic [RECORD_IDX_W-1:0] record_index,
  input  logic [RECORD_IDX_W:0]  held_floor,
  input  logic [ROW_W-1:0]       record_row,
  input  logic [6:0]             record_column,
  input  logic [SUM_W-1:0]       record_sum,
  input  logic [MOMENT_W-1:0]    record_x,
  input  logic [MOMENT_W-1:0]    record_y,
  input  logic [PIX_W-1:0]       record_pixel,
  input  logic                   record_frame_start,
  input  logic                   record_frame_close,
  input  logic                   record_close_error,
  input  logic [2:0]             write_live,
  input  logic [5:0]             port_free,
  output logic                   record_write,
  output logic [6:0]             record_slot,
  output logic [3:0][31:0]       record_words,
  output logic [5:0]             read_enable,
  output logic [6:0]             read_slot,
  input  logic                   landed_low,
  input  logic                   landed_high,
  input  logic                   rejected,
  input  logic                   trailer_taken,
  input  logic                   link_stalled,
  output logic                   issue_valid,
  output logic                   issue_low,
  output logic                   issue_high,
  output logic                   issue_trailer,
  output logic [2:0]             issue_low_sram,
  output logic [2:0]             issue_high_sram,
  output logic [39:0]            trailer_word
);

  localparam int COUNT_W = RECORD_IDX_W + 1;

  // --------------------------------------------------------------------------
  // Frame queue
  // --------------------------------------------------------------------------
  // Frames leave in number order. The oldest unsent frame is number oldest,
  // and unsent counts the frames started here whose trailer is not yet taken.
  // Frame n keeps its records in half n mod 2. The input holds a frame start
  // until frame n - 2 is sent, so a new frame always finds its half free.
  logic [15:0]              oldest;
  logic [1:0]               unsent;
  logic                     newest_half;
  logic                     newest_open;
  logic [1:0][COUNT_W-1:0]  count;
  logic [1:0][15:0]         drops;
  logic [1:0]               error;
  logic [2:0]               tag [2][MAX_RECORDS];

  logic [15:0] oldest_next;
  logic [1:0]  unsent_up;
  logic [1:0]  unsent_down;

  // The suppression table has chosen the slot: a new one or a held one
  assign record_write = record_valid;
  assign record_slot  = {newest_half, record_index};
  assign oldest_next  = oldest + 16'd1;
  assign unsent_up    = unsent + {1'b0, record_frame_start};
  assign unsent_down  = unsent - {1'b0, ~record_frame_start};

  // Record words
  logic [LINK_W-1:0] word_first;
  logic [LINK_W-1:0] word_second;

  assign word_first  = {8'd0, record_row, 2'd0, record_column, record_sum, record_pixel};
  assign word_second = {18'd0, record_y, record_x};
  assign record_words = {word_second, word_first};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= 16'd0;
      unsent <= 2'd0;
      newest_half <= 1'b1;
      newest_open <= 1'b0;
    end else begin
      oldest <= trailer_taken ? oldest_next : oldest;
      unsent <= trailer_taken ? unsent_down : unsent_up;
      if (record_frame_start) begin
        newest_half <= ~newest_half;
        newest_open <= 1'b1;
      end else if (record_frame_close) begin
        newest_open <= 1'b0;
      end
    end
  end

  // Trailer fields of each half
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      drops <= '0;
      error <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (record_frame_start && 1'(half) != newest_half) begin
          count[half] <= '0;
          drops[half] <= '0;
          error[half] <= 1'b0;
        end else if (1'(half) == newest_half) begin
          if (record_new) begin
            count[half] <= count[half] + COUNT_W'(1);
          end
          if (record_drop && drops[half] != 16'hffff) begin
            drops[half] <= drops[half] + 16'd1;
          end
          if (record_frame_close && record_close_error) begin
            error[half] <= 1'b1;
          end
        end
      end
    end
  end

  // The tag is the live SRAM of the write cycle, so the reader can find the
  // four words at SRAMs tag + 1 to tag + 4.
  always_ff @(posedge clk) begin
    if (record_write) begin
      tag[newest_half][record_index] <= write_live;
    end
  end

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------
  // Positions count record halves in send order: slot in bits 8 to 2, word
  // half in bits 1 to 0. Reads go out ahead of the link. A word that the
  // link cannot take is dropped there, and reading resumes from the first
  // half that was not taken.
  logic [8:0] read_position;
  logic [8:0] landed_position;
  logic       read_done;

  function automatic logic [2:0] sram_of_word(input logic [2:0] base, input logic [1:0] word, input logic [1:0] offset);
    logic [3:0] index;
    index = {1'b0, base} + {2'd0, word} + {2'd0, offset};
    if (index >= 4'd6) begin
      index = index - 4'd6;
    end
    return index[2:0];
  endfunction

  // Six SRAMs, so the two unused index values share the last port
  function automatic logic pick_port(input logic [5:0] port, input logic [2:0] index);
    case (index)
      3'd0:    return port[0];
      3'd1:    return port[1];
      3'd2:    return port[2];
      3'd3:    return port[3];
      3'd4:    return port[4];
      default: return port[5];
    endcase
  endfunction

  logic                    send_half;
  logic                    send_ready;
  logic                    send_closed;
  logic [COUNT_W-1:0]      send_count;
  logic                    slot_held;
  logic [COUNT_W-1:0]      slot;
  logic [1:0]              part;
  logic [2:0]              slot_tag;
  logic                    records_left;
  logic                    trailer_due;
  logic [2:0]              first_sram;
  logic [2:0]              second_sram;
  logic                    first_go;
  logic                    second_go;
  logic                    trailer_go;

  assign send_half    = oldest[0];
  assign send_ready   = (unsent != 2'd0);
  assign send_closed  = (unsent != 2'd1) | ~newest_open;
  assign send_count   = count[send_half];
  assign slot         = read_position[8:2];
  assign part         = read_position[1:0];
  assign slot_tag     = tag[send_half][slot[RECORD_IDX_W-1:0]];
  // A slot of the open frame waits until no table entry can replace it
  assign slot_held    = newest_open & (send_half == newest_half) & (slot >= held_floor);
  assign records_left = send_ready & ~read_done & (slot < send_count) & ~slot_held;
  assign trailer_due  = send_ready & send_closed & ~read_done & (slot == send_count);
  assign first_sram   = sram_of_word(slot_tag, part, 2'd1);
  assign second_sram  = sram_of_word(slot_tag, part, 2'd2);
  assign first_go     = records_left & ~link_stalled & pick_port(port_free, first_sram);
  assign second_go    = first_go & ~part[0] & pick_port(port_free, second_sram);
  assign trailer_go   = trailer_due & ~link_stalled;

  always_comb begin
    for (int sram = 0; sram < 6; sram++) begin
      read_enable[sram] = (first_go & (first_sram == 3'(sram))) | (second_go & (second_sram == 3'(sram)));
    end
  end

  assign read_slot       = {send_half, slot[RECORD_IDX_W-1:0]};
  assign issue_valid     = first_go | trailer_go;
  assign issue_low       = first_go & ~part[0];
  assign issue_high      = second_go | (first_go & part[0]);
  assign issue_trailer   = trailer_go;
  assign issue_low_sram  = first_sram;
  assign issue_high_sram = part[0] ? first_sram : second_sram;

  logic [8:0] landed_next;

  assign landed_next = landed_position + {8'd0, landed_low} + {8'd0, landed_high};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= 9'd0;
      landed_position <= 9'd0;
      read_done <= 1'b0;
    end else if (trailer_taken) begin
      read_position <= 9'd0;
      landed_position <= 9'd0;
      read_done <= 1'b0;
    end else begin
      landed_position <= landed_next;
      if (rejected) begin
        read_position <= landed_next;
        read_done <= 1'b0;
      end else begin
        read_position <= read_position + {8'd0, first_go} + {8'd0, second_go};
        read_done <= read_done | trailer_go;
      end
    end
  end

  assign trailer_word = {error[send_half], oldest, drops[send_half], send_count};

endmodule
