// ============================================================================
// bse_cand_sink.sv : candidate link sink, bank port and key FIFO
// ============================================================================

module bse_cand_sink
  import bse_pkg::*;
(
  input  logic                         clk,
  input  logic                         bank_clk,
  input  logic                         rst_n,
  input  logic                         test_mode,
  input  logic [1:0]                   band,

  // Engine link
  input  logic [LINK_W-1:0]            cand_data,
  input  logic                         cand_valid,
  input  logic                         cand_last,
  output logic                         cand_ready,

  // Sorter
  input  logic                         sort_parity,
  output logic                         key_valid,
  output logic [KEY_W+POINTER_W-1:0]   key_data,
  input  logic                         key_pop,
  output logic                         frame_parity,
  output logic [RECORD_IDX_W:0]        trailer_count,
  output logic                         trailer_dropped,
  output logic                         trailer_error,
  output logic                         trailer_done,

  // Bank release
  input  logic [1:0]                   release_count,

  // Refine read port
  input  logic                         read_request,
  input  logic [7:0]                   read_address,
  output logic                         read_grant,
  output logic                         read_valid,
  output logic [LINK_W-1:0]            read_data
);

  localparam int KEY_FIFO = 4;
  localparam int ENTRY_W  = KEY_W + POINTER_W;

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------
  // The stage runs on the bank's ungated clock, so that its release does not
  // depend on the engine's gate.
  logic unit_rst_n;

  bse_reset_stage u_reset_stage (
    .clk         (bank_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .stage_rst_n (unit_rst_n)
  );

  // --------------------------------------------------------------------------
  // Link capture
  // --------------------------------------------------------------------------
  logic                    capture;
  logic                    capture_record;
  logic                    capture_trailer;
  logic [RECORD_IDX_W:0]   word_index;
  logic                    first_word;
  logic [1:0]              frame_count;

  assign capture         = cand_valid && cand_ready;
  assign capture_record  = capture && !cand_last;
  assign capture_trailer = capture && cand_last;
  assign first_word      = !word_index[0];

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      word_index <= '0;
    else if (capture_trailer)
      word_index <= '0;
    else if (capture_record)
      word_index <= word_index + 1'b1;
  end

  // --------------------------------------------------------------------------
  // Key FIFO
  // --------------------------------------------------------------------------
  // Entry 0 is the head, so the sorter reads a flop. A pop shifts the
  // entries down and a push fills the first free entry after the shift.
  logic [KEY_FIFO-1:0]  key_live;
  logic [KEY_FIFO-1:0]  shifted_live;
  logic [KEY_FIFO-1:0]  write_here;
  logic [ENTRY_W-1:0]   key_entry [KEY_FIFO];
  logic                 push;
  logic [ENTRY_W-1:0]   push_entry;
  logic                 pop;

  assign push         = capture_record && first_word;
  assign push_entry   = {cand_data[37:16], band, word_index[RECORD_IDX_W:1]};
  assign pop          = key_pop && key_live[0];
  assign shifted_live = pop ? (key_live >> 1) : key_live;
  assign write_here   = {KEY_FIFO{push}} & ~shifted_live & {shifted_live[KEY_FIFO-2:0], 1'b1};

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      key_live <= '0;
    else
      key_live <= shifted_live | write_here;
  end

  for (genvar i = 0; i < KEY_FIFO; i++) begin : g_key
    if (i < KEY_FIFO - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (write_here[i])
          key_entry[i] <= push_entry;
        else if (pop)
          key_entry[i] <= key_entry[i+1];
      end
    end else begin : g_top
      always_ff @(posedge clk) begin
        if (write_here[i])
          key_entry[i] <= push_entry;
      end
    end
  end

  assign key_valid = key_live[0];
  assign key_data  = key_entry[0];

  // --------------------------------------------------------------------------
  // Trailer
  // --------------------------------------------------------------------------
  // The trailer is recorded when it arrives, but the frame is completed only
  // once the sorter has taken every key of it. The engine's gate therefore
  // cannot close on a key FIFO that the sorter still reads.
  logic trailer_pending;

  always_ff @(posedge clk) begin
    if (capture_trailer) begin
      trailer_count   <= cand_data[RECORD_IDX_W:0];
      trailer_dropped <= cand_data[22:7] != 16'd0;
      trailer_error   <= cand_data[39];
    end
  end

  assign trailer_done = trailer_pending && !key_live[0];

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      trailer_pending <= 1'b0;
      frame_count     <= '0;
    end else begin
      if (capture_trailer)
        trailer_pending <= 1'b1;
      else if (trailer_done)
        trailer_pending <= 1'b0;
      if (trailer_done)
        frame_count <= frame_count + 2'd1;
    end
  end

  assign frame_parity = frame_count[0];

  // --------------------------------------------------------------------------
  // Link ready
  // --------------------------------------------------------------------------
  // Ready is registered, so it is computed for the state after this edge.
  // Pops are left out of the FIFO room, which only delays a word by a cycle.
  logic       grant_next;
  logic       pending_next;
  logic [1:0] count_next;
  logic [1:0] release_lead;
  logic       key_room;
  logic       ready_next;

  assign pending_next = capture_trailer || (trailer_pending && !trailer_done);
  assign count_next   = frame_count + 2'(trailer_done);
  assign release_lead = count_next - release_count;
  assign key_room     = !key_live[KEY_FIFO-1] && !(key_live[KEY_FIFO-2] && push);

  assign ready_next = !pending_next
                   && (count_next[0] == sort_parity)
                   && (release_lead != 2'd2)
                   && key_room
                   && !grant_next;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      cand_ready <= 1'b0;
    else
      cand_ready <= ready_next;
  end

  // --------------------------------------------------------------------------
  // Read arbitration
  // --------------------------------------------------------------------------
  // A waiting read takes every other cycle. In a granted cycle cand_ready is
  // 0, so the bank port register is free for the read.
  logic read_accept;

  assign read_accept = read_request && read_grant;
  assign grant_next  = read_request && !read_accept;

  always_ff @(posedge bank_clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      read_grant <= 1'b0;
    else
      read_grant <= grant_next;
  end

  // --------------------------------------------------------------------------
  // Bank port register
  // --------------------------------------------------------------------------
  // Every macro input comes from a flop beside the macro. Word 0 gets the
  // band's column offset added in the column field.
  logic               bank_write;
  logic               bank_read;
  logic [7:0]         bank_address;
  logic [LINK_W-1:0]  bank_wdata;
  logic [LINK_W-1:0]  mapped;
  logic [1:0]         column_band;

  assign column_band = cand_data[46:45] + (first_word ? band : 2'd0);
  assign mapped      = {cand_data[63:47], column_band, cand_data[44:0]};

  always_ff @(posedge bank_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      bank_write <= 1'b0;
      bank_read  <= 1'b0;
    end else begin
      bank_write <= capture_record;
      bank_read  <= read_accept;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (capture_record) begin
      bank_address <= {frame_count[0], word_index};
      bank_wdata   <= mapped;
    end else if (read_accept) begin
      bank_address <= read_address;
    end
  end

  // --------------------------------------------------------------------------
  // Bank
  // --------------------------------------------------------------------------
  logic [LINK_W-1:0] bank_rdata;

  bse_sram_1p u_bank (
    .clk     (bank_clk),
    .write   (bank_write),
    .read    (bank_read),
    .address (bank_address),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  // The macro output goes straight into a flop at its pins, because the
  // access time leaves no room for logic or wire.
  logic read_taken;

  always_ff @(posedge bank_clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      read_taken <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_taken <= bank_read;
      read_valid <= read_taken;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (read_taken)
      read_data <= bank_rdata;
  end

endmodule
