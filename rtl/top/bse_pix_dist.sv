// ============================================================================
// bse_pix_dist.sv : pixel input, halo exchange and band FIFOs
// ============================================================================

module bse_pix_dist
  import bse_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  // Pixel input
  input  logic [BANDS*2*PIX_W-1:0]         pix_data,
  input  logic                             pix_valid,
  input  logic                             pix_sof,
  input  logic                             pix_eol,
  output logic                             pix_ready,

  // Frame events
  input  logic                             context_full,
  output logic                             frame_start,
  output logic                             frame_error,
  output logic                             beat_discarded,

  // Engines
  output logic [BANDS*LANES*PIX_W-1:0]     engine_pix_data,
  output logic [BANDS-1:0]                 engine_pix_valid,
  output logic [BANDS-1:0]                 engine_pix_sof,
  output logic [BANDS-1:0]                 engine_pix_eol,
  input  logic [BANDS-1:0]                 engine_pix_ready,

  // Clock gating
  input  logic [BANDS-1:0]                 engine_on,
  output logic [BANDS-1:0]                 beat_waiting,
  output logic [BANDS-1:0]                 frame_sent,
  output logic                             busy
);

  localparam int SLICE_W = 2 * PIX_W;
  localparam int BEAT_W  = LANES * PIX_W;
  localparam int ENTRY_W = BEAT_W + 2;
  localparam int DEPTH   = 8;
  localparam int LAST    = TOP_BEATS - 1;

  // --------------------------------------------------------------------------
  // Reset stage
  // --------------------------------------------------------------------------
  logic unit_rst_n;

  bse_reset_stage u_reset_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .stage_rst_n (unit_rst_n)
  );

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  // The beat is classified as it is accepted, so that the band FIFOs are
  // written from flops in the next cycle. beat is the position in the row of
  // the next beat of the open frame, and stays 0 while no frame is open, so a
  // beat with pix_sof always starts one.
  logic       ready_q;
  logic       accept;
  logic [5:0] beat;
  logic [8:0] row;
  logic       frame_open;
  logic       first_row;
  logic       start;
  logic       forward;
  logic       row_end;
  logic       frame_end;

  assign accept    = pix_valid && ready_q;
  assign start     = accept && pix_sof && (beat == 6'd0);
  assign forward   = start || (accept && frame_open);
  assign row_end   = forward && (beat == 6'(LAST));
  assign frame_end = row_end && (row == 9'(ROWS - 1));

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      beat       <= '0;
      row        <= '0;
      frame_open <= 1'b0;
      first_row  <= 1'b0;
    end else if (forward) begin
      beat       <= beat + 6'd1;
      frame_open <= !frame_end;
      if (start) begin
        row       <= '0;
        first_row <= 1'b1;
      end else if (row_end) begin
        row       <= row + 9'd1;
        first_row <= 1'b0;
      end
    end
  end

  assign pix_ready = ready_q;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  // The slices are captured every cycle and used only with a push, so that
  // no enable has to travel from the control pins to the far bands.
  // Beat 0 writes engine beat 1 one slot ahead, beat 1 fills engine beats 0
  // and 2 around it, and beat 63 writes engine beats 64 to 66.
  logic [BANDS-1:0][SLICE_W-1:0] in_data;
  logic                          in_valid;
  logic                          push_first;
  logic                          push_second;
  logic                          push_middle;
  logic                          push_last;
  logic                          push_any;
  logic                          first_frame_beat;

  always_ff @(posedge clk) begin
    in_data <= pix_data;
  end

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n) begin
      in_valid         <= 1'b0;
      push_first       <= 1'b0;
      push_second      <= 1'b0;
      push_middle      <= 1'b0;
      push_last        <= 1'b0;
      first_frame_beat <= 1'b0;
      frame_start      <= 1'b0;
      frame_error      <= 1'b0;
      beat_discarded   <= 1'b0;
    end else begin
      in_valid         <= accept;
      push_first       <= forward && (beat == 6'd0);
      push_second      <= forward && (beat == 6'd1);
      push_middle      <= forward && (beat > 6'd1) && (beat < 6'(LAST));
      push_last        <= row_end;
      first_frame_beat <= first_row;
      frame_start      <= start;
      frame_error      <= forward && ((pix_eol != (beat == 6'(LAST))) || (pix_sof && (beat != 6'd0)));
      beat_discarded   <= accept && !forward;
    end
  end

  assign push_any = push_first || push_second || push_middle || push_last;

  // --------------------------------------------------------------------------
  // Frame start wait
  // --------------------------------------------------------------------------
  // The first beat of a frame is held back so that an engine takes it no
  // earlier than four cycles after the frame start, when the threshold of
  // the new configuration set has reached the engine.
  logic [1:0] start_wait;

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      start_wait <= '0;
    else if (frame_start)
      start_wait <= 2'd2;
    else if (start_wait != 2'd0)
      start_wait <= start_wait - 2'd1;
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // A credit counter per band counts the FIFO slots written or reserved.
  // Slots come back one cycle after the band moves an entry to its output
  // register.
  logic [BANDS-1:0]      popped;
  logic [BANDS-1:0][3:0] credit;
  logic [BANDS-1:0][3:0] credit_next;
  logic [3:0]            credit_add;

  always_comb begin
    credit_add = 4'd0;
    if (push_first)
      credit_add = 4'd2;
    else if (push_second || push_middle)
      credit_add = 4'd1;
    else if (push_last)
      credit_add = 4'd3;
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_credit
    assign credit_next[b] = credit[b] + credit_add - 4'(popped[b]);
  end

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      credit <= '0;
    else
      credit <= credit_next;
  end

  // --------------------------------------------------------------------------
  // Input ready
  // --------------------------------------------------------------------------
  // Ready is registered, so it leaves room for a beat taken in this cycle,
  // which the credits do not hold yet, and for the beat after it. The room
  // is what the next one or two beats can need from their position in the
  // row. pix_valid only selects between the two cases, to keep the input
  // pin path short.
  logic [3:0] room_single;
  logic [3:0] room_pair;
  logic       fit_single;
  logic       fit_pair;
  logic       ready_idle;
  logic       ready_accept;

  always_comb begin
    if (beat == 6'd0) begin
      room_single = 4'd2;
      room_pair   = 4'd3;
    end else if (beat == 6'(LAST - 1)) begin
      room_single = 4'd1;
      room_pair   = 4'd4;
    end else if (beat == 6'(LAST)) begin
      room_single = 4'd3;
      room_pair   = 4'd5;
    end else begin
      room_single = 4'd1;
      room_pair   = 4'd2;
    end
  end

  always_comb begin
    fit_single = 1'b1;
    fit_pair   = 1'b1;
    for (int b = 0; b < BANDS; b++) begin
      if (credit_next[b] > 4'(DEPTH) - room_single)
        fit_single = 1'b0;
      if (credit_next[b] > 4'(DEPTH) - room_pair)
        fit_pair = 1'b0;
    end
  end

  // No row start is taken while the frame context FIFO is full.
  assign ready_idle   = fit_single && !((beat == 6'd0) && context_full);
  assign ready_accept = fit_pair && !(((beat == 6'(LAST)) || !frame_open) && context_full);

  always_ff @(posedge clk or negedge unit_rst_n) begin
    if (!unit_rst_n)
      ready_q <= 1'b0;
    else if (accept)
      ready_q <= ready_accept;
    else
      ready_q <= ready_idle;
  end

  // --------------------------------------------------------------------------
  // Band FIFOs
  // --------------------------------------------------------------------------
  // An entry is {sof, eol, upper pixel, lower pixel}. The first halo comes
  // from the neighbour whose first columns border the band, the last halo
  // from the neighbour whose last columns do.
  logic [BANDS-1:0][PIX_W-1:0] prev_hi;
  logic [BANDS-1:0]            out_valid;
  logic [BANDS-1:0]            out_sof;
  logic [BANDS-1:0]            engine_valid;

  for (genvar b = 0; b < BANDS; b++) begin : g_band

    localparam int FIRST_NB = (b == 1) ? 2 : 1;
    localparam int LAST_NB  = b ^ 1;

    // Stream pieces
    logic [PIX_W-1:0]   own_lo;
    logic [PIX_W-1:0]   own_hi;
    logic [PIX_W-1:0]   first_lo;
    logic [PIX_W-1:0]   first_prev_hi;
    logic [PIX_W-1:0]   last_lo;
    logic [PIX_W-1:0]   last_hi;
    logic [PIX_W-1:0]   last_prev_hi;
    logic [ENTRY_W-1:0] slot0;
    logic [ENTRY_W-1:0] slot1;
    logic [ENTRY_W-1:0] slot2;

    assign own_lo       = in_data[b][PIX_W-1:0];
    assign own_hi       = in_data[b][SLICE_W-1:PIX_W];
    assign last_lo      = in_data[LAST_NB][PIX_W-1:0];
    assign last_hi      = in_data[LAST_NB][SLICE_W-1:PIX_W];
    assign last_prev_hi = prev_hi[LAST_NB];

    if ((b == 0) || (b == BANDS - 1)) begin : g_edge
      assign first_lo      = '0;
      assign first_prev_hi = '0;
    end else begin : g_inner
      assign first_lo      = in_data[FIRST_NB][PIX_W-1:0];
      assign first_prev_hi = prev_hi[FIRST_NB];
    end

    logic [PIX_W-1:0] held_hi;

    always_ff @(posedge clk) begin
      if (push_any)
        held_hi <= own_hi;
    end

    assign prev_hi[b] = held_hi;

    assign slot0 = push_second ? {first_frame_beat, 1'b0, first_prev_hi, first_lo} : {2'b00, own_lo, prev_hi[b]};
    assign slot1 = push_first ? {2'b00, own_lo, first_lo} : {2'b00, last_hi, own_hi};
    assign slot2 = push_second ? {2'b00, own_lo, prev_hi[b]} : {2'b01, last_prev_hi, last_lo};

    // Storage
    logic [ENTRY_W-1:0] entries [DEPTH];
    logic [2:0]         write_ptr;
    logic [2:0]         read_ptr;
    logic [3:0]         count;
    logic [2:0]         commit;
    logic               write0;
    logic               write1;
    logic               write2;
    logic               pop;
    logic               fire;
    logic [ENTRY_W-1:0] head;

    assign write0 = push_second || push_middle || push_last;
    assign write1 = push_first || push_last;
    assign write2 = push_second || push_last;
    assign commit = (push_second || push_last) ? 3'd3 : {2'b00, push_middle};

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write0 && (write_ptr == 3'(i)))
          entries[i] <= slot0;
        else if (write1 && (write_ptr + 3'd1 == 3'(i)))
          entries[i] <= slot1;
        else if (write2 && (write_ptr + 3'd2 == 3'(i)))
          entries[i] <= slot2;
      end
    end

    assign head = entries[read_ptr];
    assign fire = engine_valid[b] && engine_pix_ready[b];
    assign pop  = (count != 4'd0) && (!out_valid[b] || fire) && !(head[ENTRY_W-1] && (start_wait != 2'd0));

    logic pop_q;

    always_ff @(posedge clk or negedge unit_rst_n) begin
      if (!unit_rst_n) begin
        write_ptr <= '0;
        read_ptr  <= '0;
        count     <= '0;
        pop_q     <= 1'b0;
      end else begin
        write_ptr <= write_ptr + commit;
        read_ptr  <= read_ptr + 3'(pop);
        count     <= count + 4'(commit) - 4'(pop);
        pop_q     <= pop;
      end
    end

    assign popped[b] = pop_q;

    // Output register
    // The engine sees a beat only when its gate was open in the previous
    // cycle too, so that its registered pix_ready is current.
    logic              out_valid_next;
    logic              out_full;
    logic              out_live;
    logic              out_first;
    logic              out_last;
    logic [BEAT_W-1:0] out_data;

    assign out_valid_next = pop || (out_full && !fire);

    always_ff @(posedge clk) begin
      if (pop)
        out_data <= head[BEAT_W-1:0];
    end

    always_ff @(posedge clk or negedge unit_rst_n) begin
      if (!unit_rst_n) begin
        out_full  <= 1'b0;
        out_live  <= 1'b0;
        out_first <= 1'b0;
        out_last  <= 1'b0;
      end else begin
        out_full <= out_valid_next;
        out_live <= out_valid_next && engine_on[b];
        if (pop) begin
          out_first <= head[ENTRY_W-1];
          out_last  <= head[ENTRY_W-2];
        end
      end
    end

    assign out_valid[b]                        = out_full;
    assign engine_valid[b]                     = out_live;
    assign out_sof[b]                          = out_first;
    assign engine_pix_eol[b]                   = out_last;
    assign engine_pix_data[b*BEAT_W +: BEAT_W] = out_data;

    assign beat_waiting[b] = (count != 4'd0) || out_valid[b];
    assign frame_sent[b]   = fire && out_sof[b];

  end

  assign engine_pix_valid = engine_valid;
  assign engine_pix_sof   = out_sof;

  // --------------------------------------------------------------------------
  // Gate request
  // --------------------------------------------------------------------------
  logic credit_held;

  always_comb begin
    credit_held = 1'b0;
    for (int b = 0; b < BANDS; b++)
      if (credit[b] != 4'd0)
        credit_held = 1'b1;
  end

  assign busy = in_valid || credit_held || (out_valid != '0);

endmodule
