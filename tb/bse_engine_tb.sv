// ============================================================================
// bse_engine_tb.sv : self-checking testbench of the band engine
// ============================================================================

`timescale 1ns/1ps

// The clock period and reset offsets are run-time values
/* verilator lint_off ZERODLY */

module bse_engine_tb;
  import bse_model_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int ROW_BEATS    = 67;
  localparam longint FRAME_CYCLES = 512 * ROW_BEATS;
  localparam longint STALL_LIMIT  = 150000;
  localparam int PRINT_LIMIT  = 40;
  localparam int RISE_LIMIT   = 1000;
  localparam int RADIUS       = 9;
  localparam int ENTRIES      = 7;

  // ==========================================================================
  // Bench types
  // ==========================================================================
  typedef struct {
    logic [31:0] data;
    bit          sof;
    bit          eol;
    int          job;
    int          threshold;
    int          threshold_delay;
    int          gap;
  } beat_t;

  // Candidate of a record by centre row, band-local column and S
  typedef struct {
    int row;
    int col;
    int s;
  } spot_t;

  class tb_job;
    bse_frame    frame;
    int          band;
    int          threshold;
    bit          records_known;
    bit          expect_error;
    logic [63:0] words[$];
    logic [63:0] trailer_fields;
    int          release_rows[$];
  endclass

  // One frame as started at the engine
  class tb_frame;
    int          number;
    int          job;
    int          band;
    bit          records_known;
    bit          closed;
    bit          error;
    int          rows_done;
    int          received;
    logic [63:0] got[$];
    int          word_positions[$];
    logic [63:0] trailer;
    int          mismatches;
  endclass

  // The store rules as class methods, which the simulator compiles once
  // rather than into every job
  class store_rules;

    // Entry e beats candidate c on a larger S, or on equal S when e comes
    // first in sensor raster order
    static function bit beats(cand_t e, cand_t c);
      if (e.s != c.s)
        return e.s > c.s;
      return e.row < c.row || (e.row == c.row && e.col < c.col);
    endfunction

    // Records of a band's candidates in slot order, whether an entry held
    // each slot, and the drop count. Entries are numbered; a new record takes
    // the lowest free one, and a replacement goes to the lowest-numbered
    // entry within the radius.
    static function void run(ref cand_t found[$], ref cand_t slots[$], ref bit held[$],
                             output int drops);
      int    slot_of[ENTRIES];
      bit    used[ENTRIES];
      int    lowest;
      int    free;
      bit    beaten;
      cand_t c;
      cand_t e;
      slots.delete();
      held.delete();
      drops = 0;
      used  = '{default: 1'b0};
      foreach (found[n]) begin
        c = found[n];

        // entries that the scan has passed
        for (int k = 0; k < ENTRIES; k++)
          if (used[k] && c.row > slots[slot_of[k]].row + RADIUS)
            used[k] = 1'b0;

        // entries within the radius
        lowest = -1;
        free   = -1;
        beaten = 1'b0;
        for (int k = 0; k < ENTRIES; k++) begin
          if (!used[k]) begin
            if (free < 0)
              free = k;
            continue;
          end
          e = slots[slot_of[k]];
          if (c.row <= e.row + RADIUS && c.col <= e.col + RADIUS && e.col <= c.col + RADIUS) begin
            if (beats(e, c))
              beaten = 1'b1;
            if (lowest < 0)
              lowest = k;
          end
        end

        // discard, replace, new slot or drop
        if (beaten)
          continue;
        if (lowest >= 0)
          slots[slot_of[lowest]] = c;
        else if (slots.size() == STORE_SLOTS)
          drops++;
        else begin
          slots.push_back(c);
          held.push_back(free >= 0);
          if (free >= 0) begin
            used[free]    = 1'b1;
            slot_of[free] = slots.size() - 1;
          end
        end
      end
    endfunction

    // The model's records of a job against the rules, and the row of each
    // held slot's last candidate
    static function bit agree(tb_job job, output int count, output int drops);
      cand_t found[$];
      cand_t slots[$];
      bit    held[$];
      bit    same;
      band_candidates(job.frame, job.band, job.threshold, 1'b0, found);
      run(found, slots, held, drops);
      count = slots.size();
      same  = job.words.size() == 2 * count && job.trailer_fields[6:0] == 7'(count) &&
              job.trailer_fields[22:7] == 16'(drops);
      job.release_rows.delete();
      foreach (slots[k]) begin
        if (same && (job.words[2 * k] !== record_word0(slots[k]) ||
                     job.words[2 * k + 1] !== record_word1(slots[k])))
          same = 1'b0;
        job.release_rows.push_back(held[k] ? slots[k].row : -1);
      end
      // a slot is read only after every lower held slot (3.6)
      for (int k = 1; k < job.release_rows.size(); k++)
        if (job.release_rows[k - 1] > job.release_rows[k])
          job.release_rows[k] = job.release_rows[k - 1];
      return same;
    endfunction

  endclass

  // ==========================================================================
  // Clock, reset and the engine
  // ==========================================================================
  real         period_ns;
  logic        clk;
  logic        rst_n;
  logic [31:0] pix_data;
  logic        pix_valid;
  logic        pix_sof;
  logic        pix_eol;
  wire         pix_ready;
  wire  [63:0] cand_data;
  wire         cand_valid;
  wire         cand_last;
  logic        cand_ready;
  logic        band_reverse;
  logic        band_edge;
  logic [21:0] cfg_threshold;
  wire  [15:0] stat_discards;
  logic        scan_en;
  logic        test_mode;
  logic [3:0]  scan_in;
  wire  [3:0]  scan_out;

  bse_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_eol       (pix_eol),
    .pix_ready     (pix_ready),
    .cand_data     (cand_data),
    .cand_valid    (cand_valid),
    .cand_last     (cand_last),
    .cand_ready    (cand_ready),
    .band_reverse  (band_reverse),
    .band_edge     (band_edge),
    .cfg_threshold (cfg_threshold),
    .stat_discards (stat_discards),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string   test_name;
  int      seed;
  bit      trace;
  bse_rng  rng;
  bse_rng  drive_rng;
  int      errors;
  int      quiet_errors;
  longint  cycle;
  longint  max_cycles;
  longint  last_progress;

  // stimulus
  beat_t   tx_q[$];
  tb_job   jobs[$];
  int      queued_threshold;
  int      cfg_value;
  longint  cfg_change_cycle;
  int      pending_threshold;
  int      pending_delay;
  real     bubble_rate;
  int      ready_mode;
  bit      ready_force_low;
  int      ready_segment;
  int      ready_kind;
  bit      offering;

  // engine as seen from its ports
  bit      reset_seen;
  int      after_release;
  longint  release_cycle;
  bit      ready_risen;
  int      ready_rise_edge;
  bit      frame_open;
  int      row;
  int      beat_in_row;
  int      started;
  int      sent;
  longint  discards;
  tb_frame current;
  tb_frame frames_q[$];
  tb_frame done_q[$];
  longint  sof_cycles[$];
  bit      hold_pending;
  logic [63:0] hold_data;
  logic    hold_last;
  int      last_discards;
  longint  ready_low_cycles;
  longint  ready_falls;
  bit      ready_was_low;
  longint  first_fall_cycle;
  longint  words_taken;

  // input position before each edge, for the release of held slots
  tb_frame link_frame;
  int      link_row;
  int      link_beat;
  longint  release_checks;
  int      least_margin;

  // frame starts held in stage 1 while their store half is busy
  bit      hold_active;
  int      hold_until_sent;
  longint  hold_start_cycle;
  longint  holds;
  longint  holds_mid_row;
  longint  holds_empty;
  longint  hold_cycles;
  longint  longest_hold;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string message, bit quiet = 1'b0);
    errors++;
    if (quiet)
      quiet_errors++;
    else if (errors - quiet_errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic string describe(logic [63:0] word, int index);
    if (index % 2 == 0)
      return $sformatf("%h (row %0d col %0d S %0d centre %0d)", word, word[55:47], word[46:38],
                       word[37:16], word[15:0]);
    return $sformatf("%h (X %0d Y %0d)", word, $signed(word[22:0]), $signed(word[45:23]));
  endfunction

  function automatic string describe_trailer(logic [63:0] word);
    return $sformatf("%h (count %0d drops %0d frame %0d error %0d)", word, word[6:0], word[22:7],
                     word[38:23], word[39]);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors, %0d record word errors beyond four a frame not shown)",
               errors, quiet_errors);
    $finish;
  endtask

  // ==========================================================================
  // Frame tracking from the accepted beats
  // ==========================================================================
  function automatic void clear_tracking();
    frame_open   = 1'b0;
    row          = 0;
    beat_in_row  = 0;
    started      = 0;
    sent         = 0;
    discards     = 0;
    current      = null;
    hold_pending = 1'b0;
    hold_active  = 1'b0;
    frames_q.delete();
    sof_cycles.delete();
    last_discards = 0;
  endfunction

  function automatic void close_frame(bit forced);
    tb_job job;
    current.closed = 1'b1;
    if (forced)
      current.error = 1'b1;
    if (current.records_known) begin
      job = jobs[current.job];
      if (current.rows_done != job.frame.rows || current.error != job.expect_error)
        fail($sformatf("bench plan: frame %0d closed after %0d rows, error %0d", current.number,
                       current.rows_done, current.error));
    end
    frame_open = 1'b0;
  endfunction

  function automatic void start_frame(int job_index, bit mid_row);
    tb_frame frame;
    tb_job   job;
    frame               = new();
    frame.number        = started & 32'hFFFF;
    frame.job           = job_index;
    frame.band          = -1;
    frame.error         = mid_row;
    frame.closed        = 1'b0;
    frame.rows_done     = 0;
    frame.received      = 0;
    frame.mismatches    = 0;
    frame.records_known = 1'b0;
    if (job_index >= 0) begin
      job                 = jobs[job_index];
      frame.band          = job.band;
      frame.records_known = job.records_known && !mid_row;
      if (cfg_threshold !== job.threshold[21:0] || cycle - cfg_change_cycle < 4)
        fail($sformatf("bench plan: threshold %0d set %0d cycles before frame %0d", cfg_threshold,
                       cycle - cfg_change_cycle, frame.number));
    end
    started++;
    frames_q.push_back(frame);
    current     = frame;
    frame_open  = 1'b1;
    row         = 0;
    beat_in_row = 0;
    sof_cycles.push_back(cycle);
  endfunction

  function automatic void accept_beat(beat_t beat);
    bit mid_row;
    if (beat.sof) begin
      mid_row = frame_open && beat_in_row != 0;
      if (frame_open)
        close_frame(1'b1);
      start_frame(beat.job, mid_row);
    end else if (!frame_open) begin
      discards++;
      return;
    end
    if (beat.eol || beat_in_row == ROW_BEATS - 1) begin
      if (!(beat.eol && beat_in_row == ROW_BEATS - 1))
        current.error = 1'b1;
      current.rows_done++;
      row++;
      beat_in_row = 0;
      if (row == 512)
        close_frame(1'b0);
    end else
      beat_in_row++;
  endfunction

  // ==========================================================================
  // Link words
  // ==========================================================================
  // A slot that an entry of row R held is read only once the scan's centre
  // row has passed R + 9, which needs a beat of input row R + 13. position
  // counts the frame's beats taken before the word, and is -1 once the
  // frame's last beat has gone in.
  function automatic void check_release(tb_frame frame, tb_job job, int slot, int position);
    int due;
    if (position < 0 || slot >= job.release_rows.size() || job.release_rows[slot] < 0)
      return;
    due = (job.release_rows[slot] + RADIUS + 4) * ROW_BEATS + 1;
    release_checks++;
    if (position < due)
      fail($sformatf("frame %0d: record %0d of row %0d sent at input row %0d beat %0d, before %0d",
                     frame.number, slot, job.release_rows[slot], position / ROW_BEATS,
                     position % ROW_BEATS, job.release_rows[slot] + RADIUS + 4));
    else if (least_margin < 0 || position - due < least_margin)
      least_margin = position - due;
  endfunction

  function automatic void accept_word(logic [63:0] data, logic last);
    tb_frame     frame;
    tb_job       job;
    logic [63:0] expected;
    int          position;
    words_taken++;
    if (frames_q.size() == 0) begin
      fail($sformatf("link word %h with no frame started", data));
      return;
    end
    frame = frames_q[0];
    if (frame.records_known)
      job = jobs[frame.job];
    if (last !== 1'b1) begin
      if (last !== 1'b0)
        fail("cand_last unknown");
      if (frame.records_known) begin
        if (frame.received >= job.words.size()) begin
          fail($sformatf("frame %0d: extra record word %s", frame.number,
                         describe(data, frame.received)), frame.mismatches >= 4);
          frame.mismatches++;
        end else if (data !== job.words[frame.received]) begin
          fail($sformatf("frame %0d word %0d: got %s, expected %s", frame.number, frame.received,
                         describe(data, frame.received),
                         describe(job.words[frame.received], frame.received)),
               frame.mismatches >= 4);
          frame.mismatches++;
        end
      end else if (frame.received >= 2 * STORE_SLOTS)
        fail($sformatf("frame %0d: more than 64 records", frame.number));
      if (frame.received % 2 == 0) begin
        position = (frame == link_frame) ? link_row * ROW_BEATS + link_beat : -1;
        frame.word_positions.push_back(position);
        if (frame.records_known)
          check_release(frame, job, frame.received / 2, position);
      end
      frame.got.push_back(data);
      frame.received++;
      return;
    end

    // trailer
    frame.trailer = data;
    if (!frame.closed)
      fail($sformatf("frame %0d: trailer %s before the frame closed", frame.number,
                     describe_trailer(data)));
    if (frame.received % 2 != 0)
      fail($sformatf("frame %0d: odd number of record words", frame.number));
    if (frame.records_known) begin
      expected        = job.trailer_fields;
      expected[38:23] = frame.number[15:0];
      expected[39]    = frame.error;
      if (frame.received != job.words.size())
        fail($sformatf("frame %0d: %0d record words, expected %0d", frame.number, frame.received,
                       job.words.size()));
      if (data !== expected)
        fail($sformatf("frame %0d: trailer %s, expected %s", frame.number, describe_trailer(data),
                       describe_trailer(expected)));
    end else if (data[63:40] !== '0 || data[39] !== frame.error ||
                 data[38:23] !== frame.number[15:0])
      fail($sformatf("frame %0d: trailer %s, expected frame %0d error %0d", frame.number,
                     describe_trailer(data), frame.number, frame.error));
    void'(frames_q.pop_front());
    done_q.push_back(frame);
    sent++;
  endfunction

  // ==========================================================================
  // Drive and check at every edge
  // ==========================================================================
  // A frame-start beat taken while frame n - 2 is unsent holds stage 1 until
  // that frame's trailer has been taken
  function automatic void note_frame_start(bit mid_row);
    if (started < 2 || sent >= started - 1)
      return;
    hold_active      = 1'b1;
    hold_until_sent  = started - 1;
    hold_start_cycle = cycle;
    holds++;
    if (mid_row)
      holds_mid_row++;
  endfunction

  // A trailer taken in cycle u frees the half for a held start in cycle u + 2,
  // so the hold ends one call after the trailer is seen
  bit hold_freed;

  function automatic void note_hold_end();
    if (!hold_active || sent < hold_until_sent)
      return;
    if (!hold_freed) begin
      hold_freed = 1'b1;
      return;
    end
    hold_freed  = 1'b0;
    hold_active = 1'b0;
    if (cycle == hold_start_cycle)
      holds_empty++;
    hold_cycles += cycle - hold_start_cycle;
    if (cycle - hold_start_cycle > longest_hold)
      longest_hold = cycle - hold_start_cycle;
  endfunction

  function automatic bit next_ready_level();
    if (ready_force_low)
      return 1'b0;
    if (ready_mode == 0)
      return 1'b1;
    if (ready_segment <= 0) begin
      ready_kind = drive_rng.range(0, 3);
      case (ready_kind)
        0, 1:    ready_segment = drive_rng.range(200, 3000);
        2:       ready_segment = drive_rng.range(2000, 40000);
        default: ready_segment = drive_rng.range(500, 5000);
      endcase
    end
    ready_segment--;
    case (ready_kind)
      0, 1:    return drive_rng.uniform() < 0.6;
      2:       return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  always @(posedge clk) begin : edge_process
    bit   expected_ready;
    bit   taken;
    cycle = cycle + 1;

    // watchdog
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (%0d beats waiting, %0d frames unsent)",
                     STALL_LIMIT, tx_q.size(), frames_q.size()));
      finish_run();
    end

    if (rst_n !== 1'b1) begin
      if (reset_seen) begin
        check(pix_ready === 1'b0, "pix_ready not 0 during reset");
        check(cand_valid === 1'b0, "cand_valid not 0 during reset");
      end
      reset_seen    = 1'b1;
      after_release = 0;
      ready_risen   = 1'b0;
      clear_tracking();
      last_progress = cycle;
    end else if (reset_seen) begin
      after_release++;
      if (after_release == 1)
        release_cycle = cycle;

      // ready from edge 3 after release, except while a frame start is held.
      // In test mode ready is judged from its first rise on, and the edge of
      // that rise is only reported.
      if (!ready_risen && pix_ready === 1'b1) begin
        ready_risen     = 1'b1;
        ready_rise_edge = after_release - 1;
      end
      if (test_mode === 1'b1) begin
        if (!ready_risen && after_release > RISE_LIMIT) begin
          fail($sformatf("test mode: pix_ready still 0 %0d cycles after release", RISE_LIMIT));
          finish_run();
        end
        expected_ready = ready_risen && !hold_active;
      end else
        expected_ready = after_release >= 4 && !hold_active;
      if (pix_ready !== expected_ready)
        fail($sformatf("pix_ready %b, expected %b (cycle %0d after release, %s)", pix_ready,
                       expected_ready, after_release,
                       hold_active ? $sformatf("start held since cycle %0d for frame %0d",
                                               hold_start_cycle, hold_until_sent - 1)
                                   : "no start held"));
      // no link word in the two cycles of the reset synchronizer
      if (test_mode !== 1'b1 && after_release <= 2 && cand_valid !== 1'b0)
        fail($sformatf("cand_valid %b in cycle %0d after release", cand_valid, after_release));
      if (pix_ready === 1'b0) begin
        ready_low_cycles++;
        if (!ready_was_low && after_release >= 3) begin
          ready_falls++;
          if (first_fall_cycle < 0)
            first_fall_cycle = cycle;
        end
      end
      if (trace && ready_was_low != (pix_ready === 1'b0))
        $display("TRACE cycle %0d: pix_ready %b", cycle, pix_ready);
      ready_was_low = pix_ready === 1'b0;

      // threshold change due some cycles after its beat
      if (pending_delay > 0) begin
        pending_delay--;
        if (pending_delay == 0) begin
          cfg_value        = pending_threshold;
          cfg_change_cycle = cycle;
        end
      end

      // input position before this edge
      link_frame = frame_open ? current : null;
      link_row   = row;
      link_beat  = beat_in_row;

      // input transfer
      taken = offering && pix_ready === 1'b1;
      if (taken) begin
        if (tx_q[0].threshold >= 0 && tx_q[0].threshold_delay > 0) begin
          pending_threshold = tx_q[0].threshold;
          pending_delay     = tx_q[0].threshold_delay;
        end else if (tx_q[0].threshold >= 0) begin
          cfg_value        = tx_q[0].threshold;
          cfg_change_cycle = cycle;
        end
        if (tx_q[0].sof) begin
          note_frame_start(frame_open && beat_in_row != 0);
          if (trace)
            $display("TRACE cycle %0d: frame %0d start taken, %0d sent, held %0d", cycle,
                     started, sent, hold_active && hold_start_cycle == cycle);
        end
        accept_beat(tx_q.pop_front());
        last_progress = cycle;
        offering      = 1'b0;
      end

      // link
      if ($isunknown(cand_valid))
        fail("cand_valid unknown");
      if (hold_pending && cand_valid === 1'b1 &&
          (cand_data !== hold_data || cand_last !== hold_last))
        fail($sformatf("link word changed while waiting: %h to %h", hold_data, cand_data));
      if (cand_valid === 1'b1 && cand_ready) begin
        if (trace && cand_last === 1'b1)
          $display("TRACE cycle %0d: trailer of frame %0d taken", cycle, sent);
        accept_word(cand_data, cand_last);
        last_progress = cycle;
      end
      hold_pending = cand_valid === 1'b1 && !cand_ready;
      hold_data    = cand_data;
      hold_last    = cand_last;
      note_hold_end();

      // discard counter
      if ($isunknown(stat_discards))
        fail("stat_discards unknown");
      else begin
        if (int'(stat_discards) < last_discards)
          fail($sformatf("stat_discards fell from %0d to %0d", last_discards, stat_discards));
        if (longint'(stat_discards) > discards)
          fail($sformatf("stat_discards %0d above the %0d beats discarded", stat_discards,
                         discards));
        last_discards = int'(stat_discards);
      end
      if (tx_q.size() == 0 && frames_q.size() <= 1)
        last_progress = cycle;
    end

    // next input beat, after its gap, with random sideband on idle cycles
    if (!offering && tx_q.size() > 0 && tx_q[0].gap > 0)
      tx_q[0].gap--;
    else if (!offering && tx_q.size() > 0 &&
             !(bubble_rate > 0.0 && drive_rng.uniform() < bubble_rate))
      offering = 1'b1;
    if (offering && tx_q.size() == 0)
      offering = 1'b0;
    if (offering) begin
      pix_valid <= 1'b1;
      pix_data  <= tx_q[0].data;
      pix_sof   <= tx_q[0].sof;
      pix_eol   <= tx_q[0].eol;
    end else begin
      pix_valid <= 1'b0;
      pix_data  <= 32'(drive_rng.next());
      pix_sof   <= 1'(drive_rng.range(0, 1));
      pix_eol   <= 1'(drive_rng.range(0, 1));
    end
    cand_ready    <= next_ready_level();
    cfg_threshold <= 22'(cfg_value);
  end

`ifdef DUT_CHECKS
  // ==========================================================================
  // Line buffer schedule at the SRAM pins
  // ==========================================================================
  // These read the macro pins, which no port shows. The sign-off bench runs
  // without them, because its mutant runs simulate a flattened netlist in
  // which these names do not exist. Pins are read on the falling edge and act
  // on the next rising one.
  logic [5:0]      line_read;
  logic [5:0][7:0] read_address;
  logic [5:0]      port_write;
  logic [5:0][7:0] write_address;

  for (genvar i = 0; i < 6; i++) begin : g_sram_pins
    assign line_read[i]     = dut.u_line_buffer.g_sram[i].u_sram.u_macro.A_MEN &
                              dut.u_line_buffer.g_sram[i].u_sram.u_macro.A_REN;
    assign read_address[i]  = dut.u_line_buffer.g_sram[i].u_sram.u_macro.A_ADDR;
    assign port_write[i]    = dut.u_line_buffer.g_sram[i].u_sram.u_macro.B_MEN &
                              dut.u_line_buffer.g_sram[i].u_sram.u_macro.B_WEN;
    assign write_address[i] = dut.u_line_buffer.g_sram[i].u_sram.u_macro.B_ADDR;
  end

  // Each beat of a frame, as SRAM and address of its line write
  int line_q[$];
  bit line_open;
  int line_row;
  int line_beat;

  always @(negedge clk) begin : line_check
    int want;
    if (rst_n !== 1'b1) begin
      line_q.delete();
      line_open = 1'b0;
    end else begin
      // port A never reads the word that port B writes in the same cycle
      for (int i = 0; i < 6; i++)
        if (line_read[i] === 1'b1 && port_write[i] === 1'b1 && read_address[i] == write_address[i])
          fail($sformatf("SRAM %0d: port A reads address %0d while port B writes it", i,
                         read_address[i]));

      // row r of a frame goes to SRAM r mod 6, beat k to address k
      for (int i = 0; i < 6; i++)
        if (port_write[i] === 1'b1 && write_address[i] < 8'd128) begin
          if (line_q.size() == 0)
            fail($sformatf("SRAM %0d: line write to address %0d with no beat taken", i,
                           write_address[i]));
          else begin
            want = line_q.pop_front();
            if (i != want / 128 || int'(write_address[i]) != want % 128)
              fail($sformatf("beat %0d of a row of SRAM %0d written to SRAM %0d address %0d",
                             want % 128, want / 128, i, write_address[i]));
          end
        end

      if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
        if (pix_sof === 1'b1) begin
          line_open = 1'b1;
          line_row  = 0;
          line_beat = 0;
        end
        if (line_open) begin
          line_q.push_back((line_row % 6) * 128 + line_beat);
          if (pix_eol === 1'b1 || line_beat == ROW_BEATS - 1) begin
            line_row++;
            line_beat = 0;
            line_open = line_row < 512;
          end else
            line_beat++;
        end
      end
    end
  end
`endif

  // ==========================================================================
  // Directed maxima
  // ==========================================================================
  // Frame builders as class methods, which the simulator compiles once rather
  // than at every call
  class maxima;

    static function spot_t at(int row, int col, int s);
      spot_t spot;
      spot.row = row;
      spot.col = col;
      spot.s   = s;
      return spot;
    endfunction

    // A single pixel gives a flat 5 x 5 plateau of box sums, and sensor-order
    // ties put its candidate two rows above and two columns left of it
    static function void add(bse_frame f, int band, spot_t spot);
      f.add(spot.row + 2, 128 * band + spot.col + 2, spot.s);
    endfunction

    static function void from_words(ref logic [63:0] words[$], ref spot_t spots[$]);
      spots.delete();
      for (int k = 0; k + 1 < words.size(); k += 2)
        spots.push_back(at(int'(words[k][55:47]), int'(words[k][46:38]), int'(words[k][37:16])));
    endfunction

    static function bit same(ref spot_t a[$], ref spot_t b[$]);
      if (a.size() != b.size())
        return 1'b0;
      foreach (a[k])
        if (a[k].row != b[k].row || a[k].col != b[k].col || a[k].s != b[k].s)
          return 1'b0;
      return 1'b1;
    endfunction

    static function string text(ref spot_t spots[$]);
      string line;
      line = "";
      foreach (spots[k])
        line = {line, $sformatf(" %0d/%0d/%0d", spots[k].row, spots[k].col, spots[k].s)};
      return line;
    endfunction

    // Stream order: by row, then by column in the band's scan direction
    static function bit stream_before(int band, spot_t a, spot_t b);
      if (a.row != b.row)
        return a.row < b.row;
      return band_reverse_of(band) ? a.col > b.col : a.col < b.col;
    endfunction

    static function void stream_order(int band, ref spot_t spots[$]);
      spot_t spot;
      int    k;
      for (int n = 1; n < spots.size(); n++) begin
        spot = spots[n];
        k    = n;
        while (k > 0 && stream_before(band, spot, spots[k - 1])) begin
          spots[k] = spots[k - 1];
          k--;
        end
        spots[k] = spot;
      end
    endfunction

    // Maxima 10 pixels apart, twelve a row from centre row 10 and band-local
    // column 5, in stream order
    static function void grid(bse_frame f, int band, int count, ref spot_t spots[$]);
      spots.delete();
      for (int n = 0; n < count; n++)
        spots.push_back(at(10 + 10 * (n / 12), 5 + 10 * (n % 12), 1000));
      foreach (spots[k])
        add(f, band, spots[k]);
      stream_order(band, spots);
    endfunction

    // 64 maxima take every slot. Then a stronger maximum 9 columns from the
    // entry of the last row replaces its record, one apart from every entry is
    // dropped, and a weaker one within the radius of two entries is discarded.
    static function void cap(bse_frame f, int band, ref spot_t expected[$]);
      spot_t stronger;
      grid(f, band, 64, expected);
      stronger = at(65, 44, 1500);
      add(f, band, stronger);
      add(f, band, at(65, 100, 1000));
      add(f, band, at(69, 10, 900));
      foreach (expected[k])
        if (expected[k].row == 60 && expected[k].col == 35)
          expected[k] = stronger;
    endfunction

    // Pixel maxima of the suppression rules in a frame of 140 rows, and the
    // records that the rules give in slot order
    static function void suppression(bse_frame f, int band, ref spot_t expected[$]);
      spot_t spots[$];
      spot_t row_120[$];
      bit    reverse;
      reverse = band_reverse_of(band);

      // 9 and 10 columns apart, and equal S in one row
      spots.push_back(at(10, 20, 1000));
      spots.push_back(at(10, 29, 1200));
      spots.push_back(at(10, 50, 1000));
      spots.push_back(at(10, 60, 1200));
      spots.push_back(at(10, 80, 1100));
      spots.push_back(at(10, 89, 1100));

      // 9 and 10 rows apart, equal S across rows, 9 rows and 9 columns
      spots.push_back(at(30, 20, 1000));
      spots.push_back(at(39, 20, 1200));
      spots.push_back(at(30, 50, 1000));
      spots.push_back(at(40, 50, 1200));
      spots.push_back(at(30, 80, 1100));
      spots.push_back(at(39, 71, 1100));
      spots.push_back(at(30, 100, 1000));
      spots.push_back(at(39, 109, 1200));

      // 9 rows and 10 columns, 10 rows and 9 columns, a later weaker maximum
      spots.push_back(at(60, 20, 1000));
      spots.push_back(at(69, 30, 1200));
      spots.push_back(at(60, 50, 1000));
      spots.push_back(at(70, 59, 1200));
      spots.push_back(at(60, 90, 1000));
      spots.push_back(at(69, 81, 1200));
      spots.push_back(at(60, 110, 1200));
      spots.push_back(at(69, 110, 1000));

      // within the radius of two entries, then a weaker maximum near each
      spots.push_back(at(90, 30, 1000));
      spots.push_back(at(90, 48, 1000));
      spots.push_back(at(95, 39, 1500));
      spots.push_back(at(98, 57, 900));
      spots.push_back(at(98, 21, 900));

      // nine in one row, the last in stream order without an entry, and a
      // stronger maximum 9 columns past it
      for (int k = 0; k < 9; k++)
        row_120.push_back(at(120, 14 + 11 * k, 1000));
      stream_order(band, row_120);
      foreach (row_120[k])
        spots.push_back(row_120[k]);
      spots.push_back(reverse ? at(125, 5, 1500) : at(125, 111, 1500));
      foreach (spots[k])
        add(f, band, spots[k]);

      expected.delete();
      if (!reverse) begin
        expected.push_back(at(10, 29, 1200));
        expected.push_back(at(10, 50, 1000));
        expected.push_back(at(10, 60, 1200));
        expected.push_back(at(10, 80, 1100));
        expected.push_back(at(39, 20, 1200));
        expected.push_back(at(30, 50, 1000));
        expected.push_back(at(30, 80, 1100));
        expected.push_back(at(39, 109, 1200));
        expected.push_back(at(40, 50, 1200));
        expected.push_back(at(60, 20, 1000));
        expected.push_back(at(60, 50, 1000));
        expected.push_back(at(69, 81, 1200));
        expected.push_back(at(60, 110, 1200));
        expected.push_back(at(69, 30, 1200));
        expected.push_back(at(70, 59, 1200));
        expected.push_back(at(95, 39, 1500));
        expected.push_back(at(90, 48, 1000));
        expected.push_back(at(98, 21, 900));
      end else begin
        expected.push_back(at(10, 80, 1100));
        expected.push_back(at(10, 60, 1200));
        expected.push_back(at(10, 50, 1000));
        expected.push_back(at(10, 29, 1200));
        expected.push_back(at(39, 109, 1200));
        expected.push_back(at(30, 80, 1100));
        expected.push_back(at(30, 50, 1000));
        expected.push_back(at(39, 20, 1200));
        expected.push_back(at(40, 50, 1200));
        expected.push_back(at(60, 110, 1200));
        expected.push_back(at(69, 81, 1200));
        expected.push_back(at(60, 50, 1000));
        expected.push_back(at(60, 20, 1000));
        expected.push_back(at(69, 30, 1200));
        expected.push_back(at(70, 59, 1200));
        expected.push_back(at(95, 39, 1500));
        expected.push_back(at(90, 30, 1000));
        expected.push_back(at(98, 57, 900));
      end
      foreach (row_120[k])
        expected.push_back(row_120[k]);
      expected.push_back(spots[$]);
    endfunction

    // One pixel every ten columns of a row: maxima at sensor columns 8 to 508.
    // The pixel at column 0 makes none, because the box sum left of column 0
    // holds it too.
    static function void spaced_row(bse_frame f, int row);
      for (int c = 0; c <= 511; c += 10)
        f.add(row, c, 2000);
    endfunction

    static function int spaced_row_records(int band);
      int counts[4];
      counts = '{12, 13, 13, 13};
      return counts[band];
    endfunction

    // Maxima at every other column of a row, all of equal S. A forward band
    // keeps one in ten columns until the 7 entries are taken and then every
    // one. A reversed band meets each maximum after its right neighbour,
    // which it beats on the tie, so one record moves down to the band's first
    // maximum.
    static function int dense_row_records(int band);
      int counts[4];
      counts = '{34, 1, 36, 1};
      return counts[band];
    endfunction

  endclass

  // Records of a received frame against spots in slot order
  function automatic void check_spots(tb_frame frame, ref spot_t expected[$], input int drops,
                                      string label);
    spot_t got[$];
    if (frame == null) begin
      fail($sformatf("%s: frame not received", label));
      return;
    end
    maxima::from_words(frame.got, got);
    check(maxima::same(got, expected) && frame.trailer[6:0] == 7'(expected.size()) &&
          frame.trailer[22:7] == 16'(drops),
          $sformatf("%s: records (row/col/S)%s, %0d drops; expected%s, %0d drops", label,
                    maxima::text(got), frame.trailer[22:7], maxima::text(expected), drops));
  endfunction

  // The model's records of a frame against spots in slot order
  function automatic void check_model_spots(bse_frame f, int band, int threshold,
                                            ref spot_t expected[$], input int drops,
                                            string label);
    logic [63:0] words[$];
    logic [63:0] trailer;
    spot_t       got[$];
    engine_records(f, band, threshold, words, trailer);
    maxima::from_words(words, got);
    check(maxima::same(got, expected) && trailer[6:0] == 7'(expected.size()) &&
          trailer[22:7] == 16'(drops),
          $sformatf("%s: records (row/col/S)%s, %0d drops; expected%s, %0d drops", label,
                    maxima::text(got), trailer[22:7], maxima::text(expected), drops));
  endfunction

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Asynchronous assertion at a random point of a cycle; the queue is emptied at once
  task automatic reset_assert(int band);
    real offset;
    offset = period_ns * (0.1 + 0.8 * rng.uniform());
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    tx_q.delete();
    offering         = 1'b0;
    pending_delay    = 0;
    queued_threshold = cfg_value;
    band_reverse     = band_reverse_of(band);
    band_edge        = band_edge_of(band);
    #(period_ns / 20.0);
    check(pix_ready === 1'b0, "pix_ready not 0 just after asynchronous reset");
    check(cand_valid === 1'b0, "cand_valid not 0 just after asynchronous reset");
  endtask

  // Synchronous release a tenth of a cycle after an edge, as from a flop. The
  // bench's own steps run on the falling edge, so that none races the edge process.
  task automatic reset_release(int edges);
    repeat (edges) @(posedge clk);
    #(period_ns / 10.0);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic reset_engine(int band, int edges);
    reset_assert(band);
    reset_release(edges);
  endtask

  // Waits past edge 3 after release and checks that the first beat went in then
  task automatic check_first_beat(string label);
    while (after_release < 5)
      @(negedge clk);
    check(sof_cycles.size() > 0 && sof_cycles[0] == release_cycle + 3,
          $sformatf("%s: first beat not taken at edge 4 after release", label));
  endtask

  function automatic int add_job(bse_frame frame, int band, int threshold, bit records_known,
                                 bit expect_error);
    tb_job       job;
    logic [63:0] words[$];
    logic [63:0] trailer;
    int          count;
    int          drops;
    job               = new();
    job.frame         = frame;
    job.band          = band;
    job.threshold     = threshold;
    job.records_known = records_known;
    job.expect_error  = expect_error;
    if (records_known) begin
      engine_records(frame, band, threshold, words, trailer);
      job.words          = words;
      job.trailer_fields = trailer;
      if (!store_rules::agree(job, count, drops))
        fail($sformatf("job %0d: store rules give %0d records and %0d drops, the model %0d and %0d",
                       jobs.size(), count, drops, trailer[6:0], trailer[22:7]));
    end
    jobs.push_back(job);
    return jobs.size() - 1;
  endfunction

  // A new threshold goes on the fourth-last queued beat, or straight to the input when idle
  task automatic plan_threshold(int threshold);
    if (threshold == queued_threshold)
      return;
    queued_threshold = threshold;
    if (tx_q.size() >= 4) begin
      tx_q[tx_q.size() - 4].threshold = threshold;
      return;
    end
    while (tx_q.size() > 0 || offering)
      @(negedge clk);
    cfg_value        = threshold;
    cfg_change_cycle = cycle;
    wait_cycles(6);
  endtask

  // Beats of a frame. cut_row stops the frame after cut_beat beats of that row;
  // short_row ends that row early with pix_eol; no_eol_row drops pix_eol on beat 66.
  task automatic send_frame(int job_index, int cut_row = -1, int cut_beat = 0,
                            int short_row = -1, int short_beat = 0, int no_eol_row = -1);
    tb_job job;
    beat_t beat;
    int    last_beat;
    job = jobs[job_index];
    plan_threshold(job.threshold);
    for (int r = 0; r < job.frame.rows; r++) begin
      last_beat = (r == short_row) ? short_beat : ROW_BEATS - 1;
      for (int k = 0; k <= last_beat; k++) begin
        if (r == cut_row && k == cut_beat)
          return;
        beat.data            = engine_beat(job.frame, job.band, r, k);
        beat.sof             = (r == 0 && k == 0);
        beat.eol             = (k == last_beat) && (r != no_eol_row);
        beat.job             = job_index;
        beat.threshold       = -1;
        beat.threshold_delay = 0;
        beat.gap             = 0;
        tx_q.push_back(beat);
      end
    end
  endtask

  task automatic send_strays(int count);
    beat_t beat;
    for (int i = 0; i < count; i++) begin
      beat.data            = 32'(rng.next());
      beat.sof             = 1'b0;
      beat.eol             = 1'(rng.range(0, 1));
      beat.job             = -1;
      beat.threshold       = -1;
      beat.threshold_delay = 0;
      beat.gap             = 0;
      tx_q.push_back(beat);
    end
  endtask

  // Waits until every beat is taken and every closed frame has been sent
  task automatic wait_drained(int limit = 400000);
    int waited;
    bit busy;
    waited = 0;
    busy   = 1'b1;
    while (busy) begin
      @(negedge clk);
      waited++;
      busy = tx_q.size() > 0 || offering;
      foreach (frames_q[i])
        if (frames_q[i].closed)
          busy = 1'b1;
      if (waited > limit) begin
        fail($sformatf("time-out: %0d beats waiting, %0d frames unsent", tx_q.size(),
                       frames_q.size()));
        return;
      end
    end
    wait_cycles(40);
  endtask

  function automatic void check_discard_count();
    longint expected;
    expected = (discards > 65535) ? 65535 : discards;
    check(longint'(stat_discards) == expected,
          $sformatf("stat_discards %0d, expected %0d", stat_discards, expected));
  endfunction

  function automatic tb_frame find_done(int job_index);
    foreach (done_q[i])
      if (done_q[i].job == job_index)
        return done_q[i];
    return null;
  endfunction

  function automatic void check_periods(int first, int last, string label);
    for (int n = first; n < last && n + 1 < sof_cycles.size(); n++)
      check(sof_cycles[n + 1] - sof_cycles[n] == FRAME_CYCLES,
            $sformatf("%s: frame %0d took %0d cycles, expected %0d", label, n,
                      sof_cycles[n + 1] - sof_cycles[n], FRAME_CYCLES));
  endfunction

  // Random lattice of disks with counting noise, drawn in a fixed order
  function automatic void random_pattern(bse_frame frame, int rows = 512);
    real spacing;
    real angle;
    real ratio;
    real ox;
    real oy;
    int  pattern_seed;
    int  radius;
    int  counts;
    int  background;
    spacing      = 24.0 + 24.0 * rng.uniform();
    ratio        = 0.8 + 0.4 * rng.uniform();
    angle        = 3.14159265 * rng.uniform();
    ox           = 150.0 + 200.0 * rng.uniform();
    oy           = 150.0 + 200.0 * rng.uniform();
    pattern_seed = rng.range(1, 1000000);
    radius       = rng.range(3, 8);
    counts       = rng.range(80, 600);
    background   = rng.range(0, 4);
    make_pattern(frame, pattern_seed, spacing * $cos(angle), spacing * $sin(angle),
                 -ratio * spacing * $sin(angle), ratio * spacing * $cos(angle), ox, oy, radius,
                 counts, background, rows);
  endfunction

  function automatic bse_frame new_frame(int rows = 512);
    bse_frame frame;
    frame = new(rows);
    return frame;
  endfunction

  // Records of a received frame as sensor positions
  function automatic void record_positions(tb_frame frame, ref int rows_q[$], ref int cols_q[$],
                                           ref int sums_q[$]);
    rows_q.delete();
    cols_q.delete();
    sums_q.delete();
    for (int k = 0; k + 1 < frame.got.size(); k += 2) begin
      rows_q.push_back(int'(frame.got[k][55:47]));
      cols_q.push_back(128 * frame.band + int'(frame.got[k][46:38]));
      sums_q.push_back(int'(frame.got[k][37:16]));
    end
  endfunction

  // ==========================================================================
  // Test: model self-check on directed cases
  // ==========================================================================
  // Sensor column of stream column s, -1 outside the sensor
  function automatic int stream_sensor_col(int band, int s);
    int col;
    col = band_reverse_of(band) ? 128 * band + 130 - s : 128 * band + s - 3;
    return (col < 0 || col > 511) ? -1 : col;
  endfunction

  function automatic int box_sum(bse_frame f, int r, int c);
    int sum;
    sum = 0;
    for (int dy = -2; dy <= 2; dy++)
      for (int dx = -2; dx <= 2; dx++)
        if (c + dx >= 0 && c + dx <= 511)
          sum += int'(f.pix[r + dy][c + dx]);
    return sum;
  endfunction

  // Peak test in sensor coordinates, written apart from the model
  function automatic void sensor_peaks(bse_frame f, int threshold, ref int rows_q[$],
                                       ref int cols_q[$], ref int sums_q[$]);
    int  centre;
    int  sum;
    bit  peak;
    rows_q.delete();
    cols_q.delete();
    sums_q.delete();
    for (int r = 3; r <= f.rows - 4; r++)
      for (int c = 3; c <= 508; c++) begin
        centre = box_sum(f, r, c);
        peak   = 1'b1;
        for (int ex = -1; ex <= 1; ex++) begin
          if (!(centre > box_sum(f, r - 1, c + ex)))
            peak = 1'b0;
          if (!(centre >= box_sum(f, r + 1, c + ex)))
            peak = 1'b0;
        end
        if (!(centre > box_sum(f, r, c - 1)) || !(centre >= box_sum(f, r, c + 1)))
          peak = 1'b0;
        if (!peak)
          continue;
        sum = 0;
        for (int dy = -3; dy <= 3; dy++)
          for (int dx = -3; dx <= 3; dx++)
            if (c + dx >= 0 && c + dx <= 511)
              sum += int'(f.pix[r + dy][c + dx]);
        if (sum < threshold)
          continue;
        rows_q.push_back(r);
        cols_q.push_back(c);
        sums_q.push_back(sum);
      end
  endfunction

  function automatic void check_fit(logic signed [22:0] px[$], logic signed [22:0] py[$],
                                    fit_cfg_t cfg, int exx, int eyy, int exy, int rot,
                                    bit no_fit, bit second_singular, string label);
    logic [95:0] strain;
    bit          got_no_fit;
    bit          got_second;
    fit(px, py, cfg, strain, got_no_fit, got_second);
    check(got_no_fit == no_fit && got_second == second_singular &&
          int'($signed(strain[23:0])) == exx && int'($signed(strain[47:24])) == eyy &&
          int'($signed(strain[71:48])) == exy && int'($signed(strain[95:72])) == rot,
          $sformatf("model fit %s: %0d %0d %0d %0d flags %0d %0d", label, $signed(strain[23:0]),
                    $signed(strain[47:24]), $signed(strain[71:48]), $signed(strain[95:72]),
                    got_no_fit, got_second));
  endfunction

  // E of the first pass, from the model's solve
  function automatic longint first_determinant(logic signed [22:0] px[$],
                                               logic signed [22:0] py[$], fit_cfg_t cfg);
    wide_t h[$];
    wide_t k[$];
    wide_t u[$];
    wide_t v[$];
    wide_t ax;
    wide_t bx;
    wide_t ay;
    wide_t by;
    wide_t half;
    bit    singular;
    half = wide_t'(1) <<< 27;
    foreach (px[i]) begin
      u.push_back(wide_t'(px[i]) - wide_t'(signed'(cfg.origin_x)));
      v.push_back(wide_t'(py[i]) - wide_t'(signed'(cfg.origin_y)));
      h.push_back(clamp_signed((wide_t'(signed'(cfg.m11)) * u[i] +
                                wide_t'(signed'(cfg.m12)) * v[i] + half) >>> 28, 8));
      k.push_back(clamp_signed((wide_t'(signed'(cfg.m21)) * u[i] +
                                wide_t'(signed'(cfg.m22)) * v[i] + half) >>> 28, 8));
    end
    fit_solve(h, k, u, v, singular, ax, bx, ay, by);
    if (singular)
      return 0;
    return longint'(determinant(ax, bx, ay, by));
  endfunction

  task automatic test_model();
    bse_frame           f;
    logic [31:0]        beat;
    logic [127:0]       wide_beat;
    logic [31:0]        expected;
    logic [63:0]        words[$];
    logic [63:0]        trailer;
    logic signed [22:0] px[$];
    logic signed [22:0] py[$];
    logic signed [22:0] x;
    logic signed [22:0] y;
    fit_cfg_t           cfg;
    cand_t              found[$];
    spot_t              spots[$];
    int                 rows_q[$];
    int                 cols_q[$];
    int                 sums_q[$];
    int                 col;
    int                 lo;
    int                 hi;
    int                 matched;
    int                 total;
    longint             ax;
    longint             by;

    f = new_frame(24);
    foreach (f.pix[r, c])
      f.pix[r][c] = pix_t'(r * 7 + c * 13 + 1);

    // engine beats against the geometric column map
    for (int b = 0; b < 4; b++)
      for (int k = 0; k < ROW_BEATS; k++) begin
        beat = engine_beat(f, b, 5, k);
        lo   = stream_sensor_col(b, 2 * k);
        hi   = stream_sensor_col(b, 2 * k + 1);
        expected[15:0]  = (lo < 0) ? 16'h0 : f.pix[5][lo];
        expected[31:16] = (hi < 0) ? 16'h0 : f.pix[5][hi];
        check(beat == expected, $sformatf("model engine beat band %0d beat %0d: %h, expected %h",
                                          b, k, beat, expected));
      end

    // a few beats spelled out from the halo table
    check(engine_beat(f, 1, 5, 0) == {f.pix[5][257], f.pix[5][258]}, "model band 1 beat 0");
    check(engine_beat(f, 1, 5, 1) == {f.pix[5][255], f.pix[5][256]}, "model band 1 beat 1");
    check(engine_beat(f, 1, 5, 65) == {f.pix[5][127], f.pix[5][128]}, "model band 1 beat 65");
    check(engine_beat(f, 2, 5, 66) == {f.pix[5][386], f.pix[5][385]}, "model band 2 beat 66");
    check(engine_beat(f, 3, 5, 1) == {f.pix[5][511], 16'h0}, "model band 3 beat 1");
    check(engine_beat(f, 0, 5, 65) == {f.pix[5][128], f.pix[5][127]}, "model band 0 beat 65");

    // top beats
    for (int j = 0; j < 64; j++) begin
      wide_beat = top_beat(f, 9, j);
      for (int b = 0; b < 4; b++) begin
        lo = band_reverse_of(b) ? 128 * b + 127 - 2 * j : 128 * b + 2 * j;
        hi = band_reverse_of(b) ? lo - 1 : lo + 1;
        check(wide_beat[32 * b +: 32] == {f.pix[9][hi], f.pix[9][lo]},
              $sformatf("model top beat %0d band %0d", j, b));
      end
    end

    // peak test against a sensor-coordinate search
    for (int trial = 0; trial < 3; trial++) begin
      f = new_frame(trial == 2 ? 30 : 24);
      case (trial)
        0: make_pattern(f, 17, 23.1, 4.0, -3.0, 21.7, 100.0, 12.0, 6, 300, 5, 24);
        1: begin
          add_seam_pair(f, 8, 127, 900);
          add_seam_pair(f, 14, 255, 900);
          add_seam_pair(f, 10, 384, 900);
          add_plateau(f, 8, 382, 3, 3, 500);
          add_plateau(f, 13, 126, 2, 4, 400);
          add_disk(f, 1.0, 10.0, 4, 100);
          add_disk(f, 510.0, 12.0, 4, 100);
          add_peak_row(f, 18, 0, 511, 700);
        end
        default: make_low_dose(f, 3, 40.0, 30);
      endcase
      sensor_peaks(f, 600, rows_q, cols_q, sums_q);
      matched = 0;
      total   = 0;
      for (int b = 0; b < 4; b++) begin
        band_candidates(f, b, 600, 1'b0, found);
        foreach (found[n]) begin
          total++;
          col = 128 * b + found[n].col;
          foreach (rows_q[i])
            if (rows_q[i] == found[n].row && cols_q[i] == col && sums_q[i] == found[n].s)
              matched++;
        end
      end
      check(matched == total && total == rows_q.size() && total > 0,
            $sformatf("model peaks trial %0d: %0d from the model, %0d from the search, %0d matched",
                      trial, total, rows_q.size(), matched));
    end

    // record of one bright pixel, reversed band
    f = new_frame();
    f.add(200, 200, 1000);
    engine_records(f, 1, 100, words, trailer);
    check(words.size() == 2 && words[0] == {8'h0, 9'd198, 9'd70, 22'd1000, 16'd0} &&
          words[1] == {18'h0, 23'sd2000, 23'sd2000} && trailer == 64'd1,
          "model record of one pixel in band 1");
    centroid(words[0], words[1], 1, x, y);
    check(x == 23'(200 * 4096) && y == 23'(200 * 4096), "model centroid of one pixel");
    f.add(203, 202, 1000);
    engine_records(f, 2, 100, words, trailer);
    check(words.size() == 0 && trailer == 64'd0, "model band 2 sees no pixel of band 1");

    // cap of 64 and the drop count: six rows of 13 maxima 10 columns apart
    f = new_frame();
    for (int n = 0; n < 6; n++)
      maxima::spaced_row(f, 100 + 10 * n);
    engine_records(f, 2, 1500, words, trailer);
    check(words.size() == 128 && trailer == {41'h0, 16'd14, 7'd64}, "model cap and drop count");

    // suppression rules and the cap with a replacement, in every band
    for (int b = 0; b < 4; b++) begin
      f = new_frame(140);
      maxima::suppression(f, b, spots);
      check_model_spots(f, b, 500, spots, 0, $sformatf("model suppression band %0d", b));
      f = new_frame();
      maxima::cap(f, b, spots);
      check_model_spots(f, b, 500, spots, 1, $sformatf("model cap with a replacement band %0d", b));
    end

    // fit: exact 40-pixel square lattice, default settings
    cfg.origin_x = 24'sd1048576;
    cfg.origin_y = 24'sd1048576;
    cfg.m11      = 16'sd1638;
    cfg.m12      = 16'sd0;
    cfg.m21      = 16'sd0;
    cfg.m22      = 16'sd1638;
    px.delete();
    py.delete();
    for (int i = -3; i <= 3; i++)
      for (int j = -3; j <= 3; j++) begin
        px.push_back(23'((256 + 40 * i) * 4096));
        py.push_back(23'((256 + 40 * j) * 4096));
      end
    check_fit(px, py, cfg, -256, -256, 0, 0, 1'b0, 1'b0, "square lattice");

    // stretched and rotated lattices, expected values from L times the inverse basis
    ax = 165478;
    by = 163021;
    px.delete();
    py.delete();
    for (int i = -3; i <= 3; i++)
      for (int j = -3; j <= 3; j++) begin
        px.push_back(23'(256 * 4096 + i * ax));
        py.push_back(23'(256 * 4096 + j * by));
      end
    check_fit(px, py, cfg, int'((ax * 1638 - 268435456) >>> 8), int'((by * 1638 - 268435456) >>> 8),
              0, 0, 1'b0, 1'b0, "stretched lattice");
    px.delete();
    py.delete();
    for (int i = -2; i <= 2; i++)
      for (int j = -2; j <= 2; j++) begin
        px.push_back(23'(256 * 4096 + i * 163800 - j * 3277));
        py.push_back(23'(256 * 4096 + i * 3277 + j * 163800));
      end
    check_fit(px, py, cfg, int'((163800 * 1638 - 268435456) >>> 8),
              int'((163800 * 1638 - 268435456) >>> 8), 0, int'((2 * 3277 * 1638) >>> 9),
              1'b0, 1'b0, "rotated lattice");

    // singular cases
    px = '{23'(256 * 4096)};
    py = '{23'(256 * 4096)};
    check_fit(px, py, cfg, 0, 0, 0, 0, 1'b1, 1'b0, "direct beam only");
    px = '{23'(256 * 4096), 23'(296 * 4096)};
    py = '{23'(256 * 4096), 23'(256 * 4096)};
    check_fit(px, py, cfg, 0, 0, 0, 0, 1'b1, 1'b0, "one disk");
    px = '{23'(216 * 4096), 23'(256 * 4096), 23'(296 * 4096)};
    py = '{23'(256 * 4096), 23'(256 * 4096), 23'(256 * 4096)};
    check_fit(px, py, cfg, 0, 0, 0, 0, 1'b1, 1'b0, "systematic row");
    px = '{23'(256 * 4096), 23'(296 * 4096), 23'(256 * 4096)};
    py = '{23'(256 * 4096), 23'(256 * 4096), 23'(296 * 4096)};
    check_fit(px, py, cfg, -256, -256, 0, 0, 1'b0, 1'b0, "two disks");

    // one row whose indices are not proportional: D is not 0 but E is
    cfg.m21 = 16'sd492;
    px = '{23'(256 * 4096), 23'(296 * 4096), 23'(336 * 4096), 23'(376 * 4096)};
    py = '{23'(256 * 4096), 23'(256 * 4096), 23'(256 * 4096), 23'(256 * 4096)};
    check_fit(px, py, cfg, 0, 0, 0, 0, 1'b1, 1'b0, "row with unproportional indices");

    // first lattice of 2^-12 square pixels (E = 4,096)
    cfg.m11 = 16'sd1905;
    cfg.m12 = 16'sd2414;
    cfg.m21 = -16'sd1020;
    cfg.m22 = -16'sd2329;
    px = '{23'(271 * 4096), 23'(302 * 4096), 23'(271 * 4096)};
    py = '{23'(287 * 4096), 23'(348 * 4096), 23'(285 * 4096)};
    check(first_determinant(px, py, cfg) == 4096,
          $sformatf("model fit: tiny first lattice gives E = %0d, expected 4096",
                    first_determinant(px, py, cfg)));
    check_fit(px, py, cfg, 0, 0, 0, 0, 1'b1, 1'b0, "tiny first lattice");

    // peaks exactly in line with the origin: truncation leaves E = 52,422
    cfg.m11 = 16'sd1638;
    cfg.m12 = 16'sd0;
    cfg.m21 = 16'sd0;
    cfg.m22 = 16'sd1638;
    px.delete();
    py.delete();
    for (int t = 1; t <= 3; t++) begin
      px.push_back(23'(256 * 4096 + t * 109103));
      py.push_back(23'(256 * 4096 - t * 131056));
    end
    check(first_determinant(px, py, cfg) == 52422,
          $sformatf("model fit: collinear peaks give E = %0d, expected 52422",
                    first_determinant(px, py, cfg)));
    check_fit(px, py, cfg, 0, 0, 0, 0, 1'b1, 1'b0, "peaks in line with the origin");

    // singular bound: exact 4-pixel lattices with E = +-2^28 fit, +-(2^28 - 1) do not
    cfg.m11 = 16'sd16384;
    for (int n = 0; n < 4; n++) begin
      ax = (n % 2 == 0) ? 16384 : 16383;
      by = (n % 2 == 0) ? 16384 : 16385;
      if (n >= 2)
        by = -by;
      cfg.m22 = (n >= 2) ? -16'sd16384 : 16'sd16384;
      px.delete();
      py.delete();
      for (int i = 0; i <= 2; i++)
        for (int j = 0; j <= 1; j++) begin
          px.push_back(23'(256 * 4096 + i * ax));
          py.push_back(23'(256 * 4096 + j * by));
        end
      check(first_determinant(px, py, cfg) == ax * by,
            $sformatf("model fit: E %0d of the %0d by %0d lattice", first_determinant(px, py, cfg),
                      ax, by));
      check_fit(px, py, cfg, 0, 0, 0, 0, 1'(n % 2), 1'b0,
                $sformatf("lattice with E = %0d", ax * by));
    end

    // second pass singular, values from a separate exact-integer computation:
    // D = 0 in pass 2, then a second lattice of 14.8 square pixels
    cfg.m11 = 16'sd2980;
    cfg.m12 = 16'sd2282;
    cfg.m21 = 16'sd358;
    cfg.m22 = 16'sd2404;
    px = '{23'(184 * 4096), 23'(280 * 4096), 23'(190 * 4096)};
    py = '{23'(206 * 4096), 23'(272 * 4096), 23'(207 * 4096)};
    check_fit(px, py, cfg, -150400, -1140432, 399984, 325584, 1'b0, 1'b1,
              "second pass with D = 0");
    cfg.m11 = -16'sd2170;
    cfg.m12 = 16'sd238;
    cfg.m21 = 16'sd2439;
    cfg.m22 = 16'sd1506;
    px = '{23'(310 * 4096), 23'(311 * 4096), 23'(230 * 4096)};
    py = '{23'(198 * 4096), 23'(198 * 4096), 23'(284 * 4096)};
    check_fit(px, py, cfg, -48296, -990144, -544488, -505720, 1'b0, 1'b1,
              "second lattice below 16 square pixels");

    // rounding helpers
    check(rdiv(7, 2) == 4 && rdiv(-7, 2) == -4 && rdiv(7, -2) == -4 && rdiv(5, 2) == 3 &&
          rdiv(-5, 2) == -3 && rdiv(1, 3) == 0 && rdiv(2, 3) == 1 && rdiv(0, -5) == 0,
          "model rdiv");
    check(clamp_signed(300, 8) == 127 && clamp_signed(-300, 8) == -128 &&
          clamp_signed(wide_t'(1) <<< 40, 32) == 2147483647, "model clamp");

    // result record of a lattice of 5 x 5 squares, one centred candidate each
    f = new_frame();
    for (int i = -6; i <= 5; i++)
      for (int j = -6; j <= 5; j++)
        add_plateau(f, 254 + 40 * j, 254 + 40 * i, 5, 5, 200);
    cfg.m11 = 16'sd1638;
    cfg.m12 = 16'sd0;
    cfg.m21 = 16'sd0;
    cfg.m22 = 16'sd1638;
    begin
      logic [127:0] result;
      int           thresholds[4];
      logic [7:0]   pointers[$];
      bit           overflow;
      bit           dropped;
      thresholds = '{1500, 1500, 1500, 1500};
      top_peaks(f, thresholds, pointers, overflow, dropped);
      result = top_result(f, thresholds, cfg, 7, 1'b1);
      check(pointers.size() == 64 && pointers[0] == 8'h00 && pointers[63][7:6] == 2'd1 &&
            overflow && !dropped && result == {4'h0, 5'b10100, 7'd64, 16'd7, 24'd0, 24'd0,
                                               -24'sd256, -24'sd256},
            $sformatf("model result record %h", result));

      // four squares in line with the origin: D = 1, E = -4,096, no fit
      f = new_frame();
      for (int t = 0; t < 4; t++)
        add_plateau(f, 254 - 32 * t, 254 + 27 * t, 5, 5, 200);
      result = top_result(f, thresholds, cfg, 9, 1'b0);
      check(result == {4'h0, 5'b00001, 7'd4, 16'd9, 96'd0},
            $sformatf("model result record of collinear peaks %h", result));
    end
  endtask

  // ==========================================================================
  // Test: full-rate workload
  // ==========================================================================
  task automatic test_workload(int band);
    longint worst;
    bse_frame f;
    reset_engine(band, 4);
    for (int n = 0; n < 4; n++) begin
      f = new_frame();
      random_pattern(f);
      send_frame(add_job(f, band, 1500, 1'b1, 1'b0));
    end
    wait_drained();
    check(sof_cycles.size() == 4, "workload: four frames started");
    check_periods(0, 3, "workload");
    worst = 0;
    for (int n = 1; n + 1 < sof_cycles.size(); n++)
      if (sof_cycles[n + 1] - sof_cycles[n] > worst)
        worst = sof_cycles[n + 1] - sof_cycles[n];
    $display("FIGURE frame_cycles %0d", worst);
  endtask

  // ==========================================================================
  // Test: one record a cycle (DR-1)
  // ==========================================================================
  // Rows of maxima 10 columns apart: one row, six rows that overflow the
  // store, and four rows ending on centre row 508. The row of maxima at every
  // other column still makes a candidate each cycle, most of them suppressed.
  task automatic test_burst(int band);
    bse_frame f;
    int       job_index[6];
    int       per_row;
    int       due;
    tb_frame  frame;
    per_row = maxima::spaced_row_records(band);
    reset_engine(band, 4);
    for (int n = 0; n < 6; n++) begin
      f = new_frame();
      case (n)
        0: maxima::spaced_row(f, 200);
        1: begin
          for (int k = 0; k < 3; k++) begin
            maxima::spaced_row(f, 100 + 10 * k);
            maxima::spaced_row(f, 300 + 10 * k);
          end
        end
        2: begin
          for (int k = 0; k < 4; k++)
            maxima::spaced_row(f, 480 + 10 * k);
        end
        3: add_peak_row(f, 5, 0, 511, 1000);
        default: random_pattern(f);
      endcase
      job_index[n] = add_job(f, band, 1500, 1'b1, 1'b0);
      send_frame(job_index[n]);
    end
    wait_drained();

    // the records of row 508 go out while the next frame runs at full rate
    check(sof_cycles.size() == 6, "burst: six frames started");
    check_periods(0, 5, "burst");
    check(holds == 0 && ready_falls == 0,
          $sformatf("burst: %0d frame starts held, pix_ready fell %0d times", holds, ready_falls));
    if (sof_cycles.size() == 6)
      $display("burst: frame after the last-row burst took %0d cycles",
               sof_cycles[4] - sof_cycles[3]);
    frame = find_done(job_index[0]);
    check(frame != null && frame.trailer[6:0] == 7'(per_row) && frame.trailer[22:7] == 16'd0,
          "burst: records of one row");

    // with the link idle, the first record of row 198 leaves while the frame
    // is open, once a beat of input row 211 has gone in
    due = (198 + RADIUS + 4) * ROW_BEATS + 1;
    if (frame == null || frame.word_positions.size() == 0)
      fail("burst: no record of row 198 sent");
    else if (frame.word_positions[0] < 0)
      fail("burst: first record of row 198 sent after the last beat of its frame");
    else begin
      check(frame.word_positions[0] >= due,
            $sformatf("burst: first record of row 198 sent at input row %0d beat %0d",
                      frame.word_positions[0] / ROW_BEATS, frame.word_positions[0] % ROW_BEATS));
      $display("burst: first record of row 198 sent at input row %0d beat %0d, %0d beats after due",
               frame.word_positions[0] / ROW_BEATS, frame.word_positions[0] % ROW_BEATS,
               frame.word_positions[0] - due);
    end
    frame = find_done(job_index[2]);
    check(frame != null && frame.trailer[6:0] == 7'(4 * per_row) &&
          frame.trailer[22:7] == 16'd0 && count_row(frame, 508) == per_row,
          "burst: records of row 508");
    frame = find_done(job_index[1]);
    check(frame != null && frame.trailer[6:0] == 7'd64 &&
          frame.trailer[22:7] == 16'(6 * per_row - 64),
          "burst: six rows give 64 records and drops");
  endtask

  // ==========================================================================
  // Test: low dose (DR-6) and the record cap
  // ==========================================================================
  // Records of a frame given to their nearest disk centre. A record farther
  // than 10 pixels from every centre fails.
  function automatic void records_per_disk(tb_frame frame, ref real cx[$], ref real cy[$],
                                           ref int per_disk[$], input string label);
    int  rows_q[$];
    int  cols_q[$];
    int  sums_q[$];
    int  nearest;
    real best;
    real distance;
    per_disk.delete();
    foreach (cx[n])
      per_disk.push_back(0);
    record_positions(frame, rows_q, cols_q, sums_q);
    foreach (rows_q[k]) begin
      best    = 1.0e9;
      nearest = -1;
      foreach (cx[n]) begin
        distance = (cols_q[k] - cx[n]) ** 2 + (rows_q[k] - cy[n]) ** 2;
        if (distance < best) begin
          best    = distance;
          nearest = n;
        end
      end
      check(best <= 100.0, $sformatf("%s: record at row %0d col %0d far from a disk", label,
                                     rows_q[k], cols_q[k]));
      if (best <= 100.0)
        per_disk[nearest]++;
    end
  endfunction

  // Square lattice: fewer than 64 records and no drop, 1 to most records on
  // each disk whose window stays inside the band and the frame, and when
  // mean_limit is above 0, at most that many records a disk over the disks
  // whose window stays inside the sensor and that reach into the band
  function automatic void check_lattice(tb_frame frame, int band, real spacing, real ox, real oy,
                                        int radius, int most, real mean_limit, string label);
    real cx[$];
    real cy[$];
    int  index_i[$];
    int  index_j[$];
    int  per_disk[$];
    int  rows;
    int  enclosed;
    int  fewest;
    int  largest;
    int  reaching;
    int  records;
    real low;
    real high;
    real mean;
    if (frame == null) begin
      fail($sformatf("%s: frame not received", label));
      return;
    end
    check(frame.trailer[6:0] < 7'd64 && frame.trailer[22:7] == 16'd0,
          $sformatf("%s: %0d records and %0d drops, expected fewer than 64 and none", label,
                    frame.trailer[6:0], frame.trailer[22:7]));
    rows = jobs[frame.job].frame.rows;
    lattice_points(spacing, 0.0, 0.0, spacing, ox, oy, radius, rows, cx, cy, index_i, index_j);
    records_per_disk(frame, cx, cy, per_disk, label);
    low      = 128.0 * band;
    high     = low + 127.0;
    enclosed = 0;
    fewest   = 1000;
    largest  = 0;
    reaching = 0;
    records  = 0;
    foreach (cx[n]) begin
      if (cx[n] >= low + radius + 3 && cx[n] <= high - radius - 3 && cy[n] >= radius + 3 &&
          cy[n] <= rows - radius - 4) begin
        enclosed++;
        check(per_disk[n] >= 1 && per_disk[n] <= most,
              $sformatf("%s: disk at col %0.1f row %0.1f has %0d records, outside 1 to %0d", label,
                        cx[n], cy[n], per_disk[n], most));
        if (per_disk[n] < fewest)
          fewest = per_disk[n];
        if (per_disk[n] > largest)
          largest = per_disk[n];
      end
      if (cx[n] + radius >= low && cx[n] - radius <= high && cx[n] >= radius + 3 &&
          cx[n] <= 508 - radius && cy[n] >= radius + 3 && cy[n] <= rows - radius - 4) begin
        reaching++;
        records += per_disk[n];
      end
    end
    mean = (reaching > 0) ? real'(records) / reaching : 0.0;
    check(enclosed > 0 && reaching > 0, $sformatf("%s: no disk inside the band", label));
    if (mean_limit > 0.0)
      check(mean <= mean_limit, $sformatf("%s: %0d records on %0d disks, above %0.2f a disk",
                                          label, records, reaching, mean_limit));
    $display("%s: %0d records, %0d to %0d on each of %0d disks in the band, %0.3f a disk on %0d",
             label, frame.trailer[6:0], fewest, largest, enclosed, mean, reaching);
  endfunction

  task automatic test_lowdose(int band);
    bse_frame f;
    int       job_index[7];
    tb_frame  frame;
    spot_t    grid_64[$];
    spot_t    grid_65[$];
    spot_t    capped[$];
    int       rows_q[$];
    int       cols_q[$];
    int       sums_q[$];
    real      cx[$];
    real      cy[$];
    int       index_i[$];
    int       index_j[$];
    int       per_disk[$];
    int       disks;
    real      base;
    reset_engine(band, 4);
    base = 128.0 * band;

    // sparse lattice and the 40-pixel lattice of the study
    f = new_frame();
    make_pattern(f, seed, 64.0, 0.0, 0.0, 170.0, 160.0, 100.0, 8, 20, 1);
    job_index[0] = add_job(f, band, 490, 1'b1, 1'b0);
    send_frame(job_index[0]);
    f = new_frame();
    make_low_dose(f, seed);
    job_index[1] = add_job(f, band, 490, 1'b1, 1'b0);
    send_frame(job_index[1]);

    // Smallest spacings: radius-8 disks 20 pixels apart at low dose, radius-4
    // disks 12 apart at 300 counts. The lattice origins lie off the frame, so
    // that no disk is the brighter direct beam.
    f = new_frame(100);
    make_pattern(f, seed + 1, 20.0, 0.0, 0.0, 20.0, base - 386.0, -385.0, 8, 20, 1, 100);
    job_index[2] = add_job(f, band, 490, 1'b1, 1'b1);
    send_frame(job_index[2]);
    f = new_frame(50);
    make_pattern(f, seed + 2, 12.0, 0.0, 0.0, 12.0, base - 352.0, -352.0, 4, 300, 2, 50);
    job_index[3] = add_job(f, band, 600, 1'b1, 1'b1);
    send_frame(job_index[3]);

    // exactly 64 and 65 maxima 10 pixels apart, and the cap with a replacement
    f = new_frame();
    maxima::grid(f, band, 64, grid_64);
    job_index[4] = add_job(f, band, 490, 1'b1, 1'b0);
    send_frame(job_index[4]);
    f = new_frame();
    maxima::grid(f, band, 65, grid_65);
    job_index[5] = add_job(f, band, 490, 1'b1, 1'b0);
    send_frame(job_index[5]);
    f = new_frame();
    maxima::cap(f, band, capped);
    job_index[6] = add_job(f, band, 490, 1'b1, 1'b0);
    send_frame(job_index[6]);
    wait_drained();

    // records per disk in the sparse frame
    frame = find_done(job_index[0]);
    check(frame != null, "lowdose: sparse frame received");
    if (frame != null) begin
      lattice_points(64.0, 0.0, 0.0, 170.0, 160.0, 100.0, 8, 512, cx, cy, index_i, index_j);
      records_per_disk(frame, cx, cy, per_disk, "lowdose");
      disks = 0;
      foreach (cx[n])
        if (cx[n] >= 128 * band + 8 && cx[n] <= 128 * band + 119 && cy[n] > 0.0 &&
            cy[n] < 512.0) begin
          disks++;
          check(per_disk[n] >= 1 && per_disk[n] <= 3,
                $sformatf("lowdose: disk at %0.1f, %0.1f has %0d records, outside 1 to 3",
                          cx[n], cy[n], per_disk[n]));
          $display("lowdose: disk at col %0.1f row %0.1f: %0d records", cx[n], cy[n],
                   per_disk[n]);
        end
      check(disks == 6, $sformatf("lowdose: %0d disks in the band, expected 6", disks));
      check(frame.trailer[22:7] == 16'd0, "lowdose: sparse frame dropped records");
    end

    // lattices and the cap
    check_lattice(find_done(job_index[1]), band, 40.0, 256.0, 256.0, 8, 2, 1.2,
                  "lowdose: lattice frame");
    check_lattice(find_done(job_index[2]), band, 20.0, base - 386.0, -385.0, 8, 2, 0.0,
                  "lowdose: radius 8 at 20 pixels");

    // Ten disks a row overfill the table of 7 entries, so a disk whose
    // candidates all find it full can keep two records
    check_lattice(find_done(job_index[3]), band, 12.0, base - 352.0, -352.0, 4, 2, 0.0,
                  "lowdose: radius 4 at 12 pixels");
    check_spots(find_done(job_index[4]), grid_64, 0, "lowdose: exactly 64 candidates");
    void'(grid_65.pop_back());
    check_spots(find_done(job_index[5]), grid_65, 1, "lowdose: 65 candidates drop one");
    check_spots(find_done(job_index[6]), capped, 1, "lowdose: a replacement with 64 slots taken");
  endtask

  // ==========================================================================
  // Test: link back-pressure and input bubbles
  // ==========================================================================
  task automatic test_backpressure(int band);
    bse_frame f;
    reset_engine(band, 4);

    // link held off from row 100 of frame 0: frame 1 runs at full rate, and the
    // start of frame 2 is held until frame 0 has been sent
    for (int n = 0; n < 3; n++) begin
      f = new_frame();
      random_pattern(f);
      send_frame(add_job(f, band, 1500, 1'b1, 1'b0));
    end
    while (!(started == 1 && row >= 100))
      @(negedge clk);
    ready_force_low = 1'b1;
    while (started < 3)
      @(negedge clk);
    wait_cycles(500);
    check(sof_cycles.size() == 3 && first_fall_cycle == sof_cycles[2] + 1 && holds == 1 &&
          hold_active,
          $sformatf("backpressure: pix_ready first fell in cycle %0d, frame 2 started in %0d",
                    first_fall_cycle, sof_cycles.size() == 3 ? sof_cycles[2] : -1));
    check_periods(0, 2, "backpressure with the link held off");
    ready_force_low = 1'b0;
    while (hold_active)
      @(negedge clk);
    check(longest_hold >= 500, "backpressure: start of frame 2 held fewer than 500 cycles");

    // random link and input bubbles
    ready_mode  = 1;
    bubble_rate = 0.1;
    for (int n = 0; n < 16; n++) begin
      if (n == 2) begin
        f = new_frame();
        make_low_dose(f, seed + n);
        send_frame(add_job(f, band, 490, 1'b1, 1'b0));
      end else if (n == 5) begin
        f = new_frame();
        add_peak_row(f, 300, 0, 511, 1000);
        add_peak_row(f, 510, 0, 511, 1000);
        send_frame(add_job(f, band, 1500, 1'b1, 1'b0));
      end else if (n % 3 == 1 && n < 15) begin
        f = new_frame(40);
        random_pattern(f, 40);
        add_peak_row(f, 30, 0, 511, 1000);
        send_frame(add_job(f, band, 1500, 1'b1, 1'b1));
      end else if (n % 3 == 2 && n < 15) begin
        f = new_frame(1);
        send_frame(add_job(f, band, 1500, 1'b1, 1'b1));
      end else begin
        f = new_frame();
        random_pattern(f);
        send_frame(add_job(f, band, 1500, 1'b1, 1'b0));
      end
    end
    wait_drained(1000000);
    check(started == 19 && sent == 19, $sformatf("backpressure: %0d frames started, %0d sent",
                                               started, sent));
    $display("backpressure: pix_ready fell %0d times, low for %0d cycles", ready_falls,
             ready_low_cycles);
    check(ready_falls >= 3, "backpressure: the link held the input back fewer than three times");
  endtask

  // ==========================================================================
  // Test: framing errors, early starts and discards
  // ==========================================================================
  task automatic test_framing(int band);
    bse_frame f;
    int       job_index[11];
    int       first;
    longint   held;
    reset_engine(band, 4);
    bubble_rate = 0.02;

    // beats outside a frame
    send_strays(5);
    wait_drained();
    check_discard_count();

    // frames of 1 and 40 rows, then a full one
    f = new_frame(1);
    job_index[0] = add_job(f, band, 1500, 1'b1, 1'b1);
    send_frame(job_index[0]);
    f = new_frame(40);
    random_pattern(f, 40);
    add_disk(f, 128.0 * band + 60.0, 34.0, 4, 300);
    job_index[1] = add_job(f, band, 1500, 1'b1, 1'b1);
    send_frame(job_index[1]);
    f = new_frame();
    random_pattern(f);
    job_index[2] = add_job(f, band, 1500, 1'b1, 1'b0);
    send_frame(job_index[2]);
    send_strays(3);

    // a short row, a missing pix_eol, a frame cut mid-row and the one that cut it
    f = new_frame();
    random_pattern(f);
    job_index[3] = add_job(f, band, 1500, 1'b0, 1'b1);
    send_frame(job_index[3], -1, 0, 200, 40);
    f = new_frame();
    random_pattern(f);
    job_index[4] = add_job(f, band, 1500, 1'b0, 1'b1);
    send_frame(job_index[4], -1, 0, -1, 0, 300);
    f = new_frame();
    random_pattern(f);
    job_index[5] = add_job(f, band, 1500, 1'b0, 1'b1);
    send_frame(job_index[5], 100, 30);
    f = new_frame();
    random_pattern(f);
    job_index[6] = add_job(f, band, 1500, 1'b0, 1'b1);
    send_frame(job_index[6]);
    wait_drained();
    check_discard_count();

    // a start in the first row of a frame while the older half is unsent
    first = started;
    f = new_frame();
    random_pattern(f);
    job_index[7] = add_job(f, band, 1500, 1'b1, 1'b0);
    send_frame(job_index[7]);
    f = new_frame();
    random_pattern(f);
    job_index[8] = add_job(f, band, 1500, 1'b0, 1'b1);
    send_frame(job_index[8], 0, 20);
    f = new_frame();
    random_pattern(f);
    job_index[9] = add_job(f, band, 1500, 1'b0, 1'b1);
    send_frame(job_index[9]);
    f = new_frame();
    random_pattern(f);
    job_index[10] = add_job(f, band, 1500, 1'b1, 1'b0);
    send_frame(job_index[10]);
    while (!(started == first + 1 && row >= 500))
      @(negedge clk);
    ready_force_low = 1'b1;
    held = holds_mid_row;
    while (started < first + 3)
      @(negedge clk);
    wait_cycles(300);
    check(hold_active && holds_mid_row == held + 1 && cycle - hold_start_cycle >= 300,
          "framing: the mid-row start into the unsent half is not held");
    ready_force_low = 1'b0;
    wait_drained();
    check(find_done(job_index[7]) != null && find_done(job_index[8]) != null &&
          find_done(job_index[9]) != null && find_done(job_index[10]) != null,
          "framing: frames around the start in a first row");

    // discard counter saturates
    send_strays(65540);
    wait_drained();
    check_discard_count();
    check(stat_discards == 16'hFFFF, "framing: stat_discards saturates at 65535");
  endtask

  // ==========================================================================
  // Test: threshold change between adjacent frames
  // ==========================================================================
  task automatic threshold_pattern(bse_frame f, int band, int last_row, int low, int high);
    int values[5];
    int base;
    values = '{low - 1, low, (low + high) / 2, high - 1, high};
    base   = 128 * band;
    for (int i = 0; i < 5; i++) begin
      f.add(last_row, base + 2 + 10 * i, values[i]);
      f.add(5, base + 60 + 10 * i, values[i]);
      f.add(last_row, base + 80 + 11 * i, values[i]);
    end
    add_disk(f, base + 64.0, 200.0, 3, 200);
    add_disk(f, base + 70.0, last_row - 4.0, 3, 100);
  endtask

  // Records of a frame inside a window of rows and band-local columns
  function automatic int count_near(tb_frame frame, int row_low, int row_high, int col_low,
                                    int col_high);
    int count;
    int r;
    int c;
    count = 0;
    if (frame == null)
      return -1;
    for (int k = 0; k + 1 < frame.got.size(); k += 2) begin
      r = int'(frame.got[k][55:47]);
      c = int'(frame.got[k][46:38]);
      if (r >= row_low && r <= row_high && c >= col_low && c <= col_high)
        count++;
    end
    return count;
  endfunction

  function automatic int count_row(tb_frame frame, int row_index);
    int count;
    count = 0;
    if (frame == null)
      return -1;
    for (int k = 0; k + 1 < frame.got.size(); k += 2)
      if (int'(frame.got[k][55:47]) == row_index)
        count++;
    return count;
  endfunction

  task automatic test_threshold(int band);
    localparam int LOW  = 1500;
    localparam int HIGH = 4000;
    bse_frame    f;
    int          job_index[5];
    int          thresholds[5];
    int          late_job[9];
    int          first;
    int          own;
    int          base;
    int          change;
    tb_frame     frame;
    logic [63:0] words[$];
    logic [63:0] trailer;
    thresholds = '{LOW, HIGH, LOW, HIGH, LOW};
    reset_engine(band, 4);
    for (int n = 0; n < 5; n++) begin
      f = new_frame(n == 3 ? 40 : 512);
      threshold_pattern(f, band, n == 3 ? 38 : 510, LOW, HIGH);
      job_index[n] = add_job(f, band, thresholds[n], 1'b1, n == 3);
      send_frame(job_index[n]);
    end
    wait_drained();
    check(count_row(find_done(job_index[0]), 508) == 8, "threshold: last row of the first frame");
    check(count_row(find_done(job_index[1]), 508) == 2, "threshold: last row of the second frame");
    check(count_row(find_done(job_index[2]), 508) == 8, "threshold: last row of the third frame");
    check(count_row(find_done(job_index[3]), 36) == 2, "threshold: last row of the short frame");
    check(count_row(find_done(job_index[1]), 3) == 1, "threshold: first row of the second frame");
    for (int n = 0; n < 5; n++)
      check((count_near(find_done(job_index[n]), (n == 3) ? 26 : 498, (n == 3) ? 36 : 508, 64, 76)
             > 0) == (thresholds[n] == LOW),
            $sformatf("threshold: disk in the last rows of frame %0d (threshold %0d)", n,
                      thresholds[n]));

    // Late frames: each changes the threshold for the next one a few beats
    // after its start, in a stall after its start, in a stall within the frame
    // or while its start is held. No change may act before the next start.
    first = started;
    for (int n = 0; n < 9; n++) begin
      own = (n % 2 == 0) ? HIGH : LOW;
      f   = new_frame((n == 8) ? 1 : 40);
      threshold_pattern(f, band, 38, LOW, HIGH);
      late_job[n] = add_job(f, band, own, 1'b1, 1'b1);
      send_frame(late_job[n]);
      if (n == 8)
        break;
      base = tx_q.size() - 40 * ROW_BEATS;
      case (n)
        3, 4: begin
          tx_q[base + 1].gap = 30;
          change = base;
          tx_q[change].threshold_delay = (n == 3) ? 2 : 9;
        end
        5: begin
          tx_q[base + 20 * ROW_BEATS + 10].gap = 40;
          change = base + 20 * ROW_BEATS + 9;
          tx_q[change].threshold_delay = 5;
        end
        6: begin
          change = base;
          tx_q[change].threshold_delay = 20;
        end
        default: change = base + 1 + n + n / 2;
      endcase
      tx_q[change].threshold = LOW + HIGH - own;
      queued_threshold       = LOW + HIGH - own;
    end

    // the link holds late frame 4 unsent, so that the start of late frame 6 waits
    // in stage 1
    while (started < first + 6)
      @(negedge clk);
    ready_force_low = 1'b1;
    while (started < first + 7)
      @(negedge clk);
    wait_cycles(200);
    check(hold_active && cycle - hold_start_cycle >= 200,
          "threshold: the start of late frame 6 into the unsent half is not held");
    ready_force_low = 1'b0;
    wait_drained();

    for (int n = 0; n < 8; n++) begin
      own = (n % 2 == 0) ? HIGH : LOW;
      engine_records(jobs[late_job[n]].frame, band, LOW + HIGH - own, words, trailer);
      frame = find_done(late_job[n]);
      check(frame != null && frame.trailer[6:0] == jobs[late_job[n]].trailer_fields[6:0] &&
            jobs[late_job[n]].trailer_fields[6:0] != trailer[6:0],
            $sformatf("threshold: late frame %0d kept %0d records, %0d at %0d", n,
                      (frame == null) ? -1 : int'(frame.trailer[6:0]),
                      jobs[late_job[n]].trailer_fields[6:0], own));
    end
  endtask

  // ==========================================================================
  // Test: reset in traffic
  // ==========================================================================
  task automatic test_reset(int band);
    bse_frame f;
    int       wait_rows;
    ready_mode = 1;

    // random start, shortest reset, a beat offered throughout
    wait_cycles(5);
    f = new_frame();
    random_pattern(f);
    reset_assert(band);
    send_frame(add_job(f, band, 1500, 1'b1, 1'b0));
    reset_release(2);
    check_first_beat("reset");
    f = new_frame();
    random_pattern(f);
    send_frame(add_job(f, band, 1500, 1'b1, 1'b0));
    send_strays(3);

    // in the second frame, in the first row of the second frame while the first
    // is being sent, and in the first frame
    for (int n = 0; n < 3; n++) begin
      wait_rows = (n == 1) ? 0 : rng.range(5, 400);
      while (!(started == ((n == 2) ? 1 : 2) && row >= wait_rows))
        @(negedge clk);
      if (n == 1)
        wait_cycles(rng.range(0, 60));
      f = new_frame();
      random_pattern(f);
      reset_assert(band);
      send_frame(add_job(f, band, 1500, 1'b1, 1'b0));
      f = new_frame();
      random_pattern(f);
      send_frame(add_job(f, band, 1500, 1'b1, 1'b0));
      reset_release(2);
      check(stat_discards == 16'd0, "reset: stat_discards not cleared");
      check_first_beat("reset in traffic");
    end
    wait_drained();
  endtask

  // ==========================================================================
  // Test: band direction, tie rule and edge rule
  // ==========================================================================
  // Pairs of equal pixels around every seam, plateaus across them, single
  // pixels at the sensor edges and beside each seam. Candidates of
  // neighbouring structures lie at least 10 rows apart, so that no record
  // suppresses another. A 2 x 4 plateau's candidate lies a row above it,
  // hence the 11 rows after each 3 x 3 plateau.
  task automatic seam_pattern(bse_frame f);
    int seams[3];
    int r;
    seams = '{128, 256, 384};
    r     = 20;
    foreach (seams[i])
      for (int p = seams[i] - 2; p <= seams[i] + 1; p++) begin
        add_seam_pair(f, r, p, 900);
        r += 10;
      end
    foreach (seams[i]) begin
      add_plateau(f, r, seams[i] - 1, 3, 3, 600);
      r += 11;
      add_plateau(f, r, seams[i] - 2, 2, 4, 600);
      r += 10;
    end
    for (int c = 0; c <= 5; c++) begin
      f.add(r, c, 800);
      f.add(r, 511 - c, 800);
      r += 10;
    end
    for (int c = -5; c <= 4; c++) begin
      foreach (seams[i])
        f.add(r, seams[i] + c, 800);
      r += 10;
    end
    add_disk(f, 1.0, 480.0, 4, 300);
    add_disk(f, 510.0, 480.0, 4, 300);
    add_disk(f, 300.0, 505.0, 4, 300);
    add_disk(f, 60.0, 4.0, 4, 300);
  endtask

  function automatic int count_at(ref int rows_q[$], ref int cols_q[$], input int r, int c_low,
                                  int c_high);
    return count_in(rows_q, cols_q, r, r, c_low, c_high);
  endfunction

  function automatic int count_in(ref int rows_q[$], ref int cols_q[$], input int r_low,
                                  int r_high, int c_low, int c_high);
    int count;
    count = 0;
    foreach (rows_q[k])
      if (rows_q[k] >= r_low && rows_q[k] <= r_high && cols_q[k] >= c_low && cols_q[k] <= c_high)
        count++;
    return count;
  endfunction

  task automatic test_bands();
    bse_frame seam_frame;
    bse_frame row_frame;
    bse_frame one_row;
    bse_frame directed;
    spot_t    expected[$];
    int       seam_job[4];
    int       row_job[4];
    int       directed_job[4];
    tb_frame  frame;
    int       rows_q[$];
    int       cols_q[$];
    int       sums_q[$];
    int       all_rows[$];
    int       all_cols[$];
    int       seams[3];
    int       r;
    int       dense;
    int       spaced;
    seams = '{128, 256, 384};
    bubble_rate = 0.05;
    seam_frame = new_frame();
    seam_pattern(seam_frame);
    row_frame = new_frame(40);
    add_peak_row(row_frame, 20, 0, 511, 1000);
    maxima::spaced_row(row_frame, 32);
    one_row = new_frame(1);

    for (int b = 0; b < 4; b++) begin
      directed = new_frame(140);
      maxima::suppression(directed, b, expected);
      reset_engine(b, 2 + b);
      seam_job[b] = add_job(seam_frame, b, 500, 1'b1, 1'b0);
      send_frame(seam_job[b]);
      row_job[b] = add_job(row_frame, b, 1500, 1'b1, 1'b1);
      send_frame(row_job[b]);
      directed_job[b] = add_job(directed, b, 500, 1'b1, 1'b1);
      send_frame(directed_job[b]);
      send_frame(add_job(one_row, b, 1500, 1'b1, 1'b1));
      wait_drained();

      // rows of maxima at every other column and 10 columns apart
      frame = find_done(row_job[b]);
      dense  = maxima::dense_row_records(b);
      spaced = maxima::spaced_row_records(b);
      check(frame != null && count_row(frame, 18) == dense && count_row(frame, 30) == spaced &&
            int'(frame.trailer[6:0]) == dense + spaced && frame.trailer[22:7] == 16'd0,
            $sformatf("bands: band %0d rows of maxima gave %0d and %0d records, expected %0d, %0d",
                      b, count_row(frame, 18), count_row(frame, 30), dense, spaced));

      // suppression rules, in slot order
      check_spots(find_done(directed_job[b]), expected, 0,
                  $sformatf("bands: suppression in band %0d", b));

      frame = find_done(seam_job[b]);
      if (frame != null) begin
        record_positions(frame, rows_q, cols_q, sums_q);
        foreach (rows_q[k]) begin
          all_rows.push_back(rows_q[k]);
          all_cols.push_back(cols_q[k]);
        end
      end
    end

    // one candidate for each pair across the seams, none at the sensor edges
    r = 20;
    foreach (seams[i])
      for (int p = seams[i] - 2; p <= seams[i] + 1; p++) begin
        check(count_at(all_rows, all_cols, r - 2, p - 1, p - 1) == 1 &&
              count_in(all_rows, all_cols, r - 2, r + 2, 0, 511) == 1,
              $sformatf("bands: pair at row %0d columns %0d, %0d gave %0d candidates", r, p, p + 1,
                        count_in(all_rows, all_cols, r - 2, r + 2, 0, 511)));
        r += 10;
      end
    foreach (seams[i]) begin
      check(count_at(all_rows, all_cols, r, seams[i] - 1, seams[i] - 1) == 1 &&
            count_in(all_rows, all_cols, r - 2, r + 4, 0, 511) == 1,
            $sformatf("bands: 3 x 3 plateau across seam %0d gave %0d candidates", seams[i],
                      count_in(all_rows, all_cols, r - 2, r + 4, 0, 511)));
      r += 11;
      check(count_at(all_rows, all_cols, r - 1, seams[i] - 1, seams[i] - 1) == 1 &&
            count_in(all_rows, all_cols, r - 2, r + 3, 0, 511) == 1,
            $sformatf("bands: 2 x 4 plateau across seam %0d gave %0d candidates", seams[i],
                      count_in(all_rows, all_cols, r - 2, r + 3, 0, 511)));
      r += 10;
    end
    foreach (all_cols[k])
      check(all_cols[k] >= 3 && all_cols[k] <= 508,
            $sformatf("bands: candidate at sensor edge column %0d", all_cols[k]));
    for (int c = 0; c <= 5; c++) begin
      check(count_in(all_rows, all_cols, r - 2, r + 2, 0, 63) == int'(c == 5) &&
            count_at(all_rows, all_cols, r - 2, 3, 3) == int'(c == 5) &&
            count_in(all_rows, all_cols, r - 2, r + 2, 448, 511) == int'(c >= 1) &&
            count_at(all_rows, all_cols, r - 2, 509 - c, 509 - c) == int'(c >= 1),
            $sformatf("bands: edge pixels at columns %0d and %0d", c, 511 - c));
      r += 10;
    end
    for (int c = -5; c <= 4; c++) begin
      foreach (seams[i])
        check(count_at(all_rows, all_cols, r - 2, seams[i] + c - 2, seams[i] + c - 2) == 1,
              $sformatf("bands: pixel at column %0d near seam %0d", seams[i] + c, seams[i]));
      check(count_in(all_rows, all_cols, r - 2, r + 2, 0, 511) == 3,
            $sformatf("bands: pixels at offset %0d from the seams gave %0d candidates", c,
                      count_in(all_rows, all_cols, r - 2, r + 2, 0, 511)));
      r += 10;
    end
  endtask

  // ==========================================================================
  // Test: bright and saturated disks
  // ==========================================================================
  typedef struct {
    int job;
    int row;
    int col;
    int centre;
    int sum;
  } planted_t;

  // 7 x 7 cone that falls from its peak by step for each squared pixel of distance
  function automatic void add_cone(bse_frame f, int r, int c, int peak, int step);
    int value;
    for (int dy = -3; dy <= 3; dy++)
      for (int dx = -3; dx <= 3; dx++) begin
        value = peak - step * (dy * dy + dx * dx);
        f.add(r + dy, c + dx, (value > 0) ? value : 0);
      end
  endfunction

  // Disk of radius 3 with pixels drawn between low and 65,535
  function automatic void add_bright_disk(bse_frame f, int r, int c, int low);
    for (int dy = -3; dy <= 3; dy++)
      for (int dx = -3; dx <= 3; dx++)
        if (dy * dy + dx * dx <= 9)
          f.add(r + dy, c + dx, rng.range(low, 65535));
  endfunction

  function automatic int window_sum(bse_frame f, int r, int c);
    int sum;
    sum = 0;
    for (int dy = -3; dy <= 3; dy++)
      for (int dx = -3; dx <= 3; dx++)
        if (c + dx >= 0 && c + dx <= 511)
          sum += int'(f.pix[r + dy][c + dx]);
    return sum;
  endfunction

  // Centre pixel, S, X and Y of every record against the frame itself, in
  // sensor coordinates. Counts records whose centre pixel has bit 15 set by lane.
  function automatic void check_fields(tb_frame frame, string label, ref int bright_lanes[2]);
    bse_frame    f;
    logic [63:0] first;
    logic [63:0] second;
    int          r;
    int          local_col;
    int          c;
    int          value;
    int          sum;
    int          x;
    int          y;
    int          stream;
    if (frame == null || frame.job < 0)
      return;
    f = jobs[frame.job].frame;
    for (int k = 0; k + 1 < frame.got.size(); k += 2) begin
      first     = frame.got[k];
      second    = frame.got[k + 1];
      r         = int'(first[55:47]);
      local_col = int'(first[46:38]);
      c         = 128 * frame.band + local_col;
      if (r < 3 || r > f.rows - 4 || local_col > 127) begin
        fail($sformatf("%s: record outside the frame: %s", label, describe(first, 0)));
        continue;
      end
      sum = 0;
      x   = 0;
      y   = 0;
      for (int dy = -3; dy <= 3; dy++)
        for (int dx = -3; dx <= 3; dx++)
          if (c + dx >= 0 && c + dx <= 511) begin
            value = int'(f.pix[r + dy][c + dx]);
            sum += value;
            x += dx * value;
            y += dy * value;
          end
      check(first[15:0] == f.pix[r][c] && first[37:16] == 22'(sum) && second[22:0] == 23'(x) &&
            second[45:23] == 23'(y),
            $sformatf({"%s: record at row %0d col %0d: centre %0d S %0d X %0d Y %0d, ",
                       "expected %0d %0d %0d %0d"}, label, r, c, first[15:0], first[37:16],
                      $signed(second[22:0]), $signed(second[45:23]), f.pix[r][c], sum, x, y));
      stream = band_reverse_of(frame.band) ? 130 - local_col : local_col + 3;
      if (first[15])
        bright_lanes[stream % 2]++;
    end
  endfunction

  function automatic void check_planted(ref planted_t planted[$], input string label);
    tb_frame frame;
    int      found;
    foreach (planted[i]) begin
      frame = find_done(planted[i].job);
      found = -1;
      if (frame != null)
        for (int k = 0; k + 1 < frame.got.size(); k += 2)
          if (int'(frame.got[k][55:47]) == planted[i].row &&
              128 * frame.band + int'(frame.got[k][46:38]) == planted[i].col)
            found = k;
      check(found >= 0 && int'(frame.got[found][15:0]) == planted[i].centre &&
            int'(frame.got[found][37:16]) == planted[i].sum,
            $sformatf("%s: peak at row %0d col %0d: %s, expected centre %0d S %0d", label,
                      planted[i].row, planted[i].col,
                      (found < 0) ? "no record" : describe(frame.got[found], 0),
                      planted[i].centre, planted[i].sum));
    end
  endfunction

  function automatic void plant(ref planted_t planted[$], input bse_frame f, int job, int r,
                                int c);
    planted_t peak;
    peak.job    = job;
    peak.row    = r;
    peak.col    = c;
    peak.centre = int'(f.pix[r][c]);
    peak.sum    = window_sum(f, r, c);
    planted.push_back(peak);
  endfunction

  task automatic test_bright();
    int       bands[2];
    bse_frame f;
    int       job_index[4];
    int       cones[$];
    int       peak;
    int       r;
    int       c;
    int       bright_lanes[2];
    planted_t planted[$];
    bands = '{0, 1};
    foreach (bands[n]) begin
      reset_engine(bands[n], 4);
      bubble_rate = 0.1;
      bright_lanes = '{0, 0};
      planted.delete();

      // cones in 50-row frames, five rows of ten 10 rows apart, every row
      // position and both lanes
      for (int m = 0; m < 2; m++) begin
        f = new_frame(50);
        cones.delete();
        for (int j = 0; j < 5; j++)
          for (int i = 0; i < 10; i++) begin
            r    = 3 + m + 10 * j;
            c    = 128 * bands[n] + 8 + 5 * m + 11 * i;
            peak = ((i + j + m) % 3 == 0) ? 65535 : rng.range(32768, 65535);
            add_cone(f, r, c, peak, rng.range(60, peak / 18));
            cones.push_back(r);
            cones.push_back(c);
          end
        job_index[m] = add_job(f, bands[n], 1500, 1'b1, 1'b1);
        for (int k = 0; k + 1 < cones.size(); k += 2)
          plant(planted, f, job_index[m], cones[k], cones[k + 1]);
        send_frame(job_index[m]);
      end

      // saturated squares and near-saturated disks
      f = new_frame(40);
      c = 128 * bands[n] + 10;
      add_plateau(f, 6, c, 5, 5, 65535);
      add_plateau(f, 6, c + 14, 7, 7, 65535);
      add_plateau(f, 7, c + 30, 1, 1, 65535);
      add_plateau(f, 7, c + 42, 2, 2, 65535);
      add_plateau(f, 6, c + 56, 3, 3, 65535);
      add_plateau(f, 6, c + 70, 3, 5, 65535);
      add_plateau(f, 6, c + 86, 4, 6, 65534);
      for (int i = 0; i < 8; i++)
        add_bright_disk(f, 20 + 8 * (i % 2), c + 6 + 13 * i, (i % 2 == 0) ? 49152 : 32768);
      job_index[2] = add_job(f, bands[n], 1500, 1'b1, 1'b1);
      plant(planted, f, job_index[2], 8, c + 2);
      plant(planted, f, job_index[2], 8, c + 16);
      send_frame(job_index[2]);

      // a full frame with cones on the first and last centre rows
      f = new_frame();
      cones.delete();
      for (int j = 0; j < 6; j++)
        for (int i = 0; i < 10; i++) begin
          r    = (j == 0) ? 3 : (j == 5) ? 508 : 100 * j + i % 6;
          c    = 128 * bands[n] + 9 + 11 * i;
          peak = (i % 4 == j % 4) ? 65535 : rng.range(32768, 65535);
          add_cone(f, r, c, peak, rng.range(60, peak / 18));
          cones.push_back(r);
          cones.push_back(c);
        end
      job_index[3] = add_job(f, bands[n], 1500, 1'b1, 1'b0);
      for (int k = 0; k + 1 < cones.size(); k += 2)
        plant(planted, f, job_index[3], cones[k], cones[k + 1]);
      send_frame(job_index[3]);
      wait_drained();

      for (int m = 0; m < 4; m++)
        check_fields(find_done(job_index[m]), $sformatf("bright band %0d frame %0d", bands[n], m),
                     bright_lanes);
      check(count_near(find_done(job_index[0]), 0, 511, 0, 127) == 50 &&
            count_near(find_done(job_index[1]), 0, 511, 0, 127) == 50 &&
            count_near(find_done(job_index[3]), 0, 511, 0, 127) == 60,
            $sformatf("bright band %0d: one record for every cone", bands[n]));
      check_planted(planted, $sformatf("bright band %0d", bands[n]));
      $display("bright: band %0d, %0d and %0d centres of 32,768 or more in lanes 0 and 1",
               bands[n], bright_lanes[0], bright_lanes[1]);
      check(bright_lanes[0] >= 40 && bright_lanes[1] >= 40,
            $sformatf("bright band %0d: too few bright centres in a lane", bands[n]));
    end
  endtask

  // ==========================================================================
  // Test: reset in test mode
  // ==========================================================================
  // The synchronizer is bypassed, so the reset acts through the port. The edge
  // at which pix_ready first rises is reported, not judged, and every later
  // cycle is checked as in functional mode.
  task automatic test_testmode(int band);
    bse_frame f;
    int       wait_rows;
    int       rise_edges[$];

    for (int n = 0; n < 3; n++) begin
      if (n > 0) begin
        wait_rows = rng.range(5, 300);
        while (!(started >= 1 && row >= wait_rows))
          @(negedge clk);
      end
      f = new_frame(40);
      random_pattern(f, 40);
      add_cone(f, 20, 128 * band + 64, 40000, 900);
      reset_assert(band);
      check(n == 0 || stat_discards == 16'd0, "test mode: stat_discards not cleared");
      send_strays(3);
      send_frame(add_job(f, band, 1500, 1'b1, 1'b1));
      f = new_frame();
      random_pattern(f);
      send_frame(add_job(f, band, 1500, 1'b1, 1'b0));
      reset_release(2 + n);
      while (!ready_risen)
        @(negedge clk);
      rise_edges.push_back(ready_rise_edge);
    end
    wait_drained();
    check_discard_count();
    $display("testmode: pix_ready first seen at 1 on edge %0d, %0d and %0d after release",
             rise_edges[0], rise_edges[1], rise_edges[2]);
  endtask

  // ==========================================================================
  // Test: frame starts at row offsets, back-to-back starts, many frames
  // ==========================================================================
  task automatic test_starts(int band);
    bse_frame f;
    int       first;
    int       clean[$];
    int       offsets[7];
    int       job_index;
    int       last_job;
    longint   held;
    tb_frame  frame;
    reset_engine(band, 4);

    // early starts at a row boundary after 1 to 13 complete rows
    for (int n = 1; n <= 13; n++) begin
      f = new_frame(n);
      if (n >= 7)
        add_cone(f, n - 4, 128 * band + 20 + 7 * n, 30000 + 2000 * n, 500);
      clean.push_back(add_job(f, band, 1500, 1'b1, 1'b1));
      send_frame(clean[$]);
    end

    // starts within a row, each followed by a frame that starts at a row boundary
    offsets = '{1, 2, 3, 31, 64, 65, 66};
    foreach (offsets[i]) begin
      f = new_frame(20);
      random_pattern(f, 20);
      send_frame(add_job(f, band, 1500, 1'b0, 1'b1), 1 + i % 4, offsets[i]);
      f = new_frame(9);
      random_pattern(f, 9);
      send_frame(add_job(f, band, 1500, 1'b0, 1'b1));
      f = new_frame(9);
      add_cone(f, 4, 128 * band + 30 + 9 * i, 50000, 1000);
      clean.push_back(add_job(f, band, 1500, 1'b1, 1'b1));
      send_frame(clean[$]);
    end
    wait_drained();

    // back-to-back starts of one-beat frames behind an open frame: the second
    // goes to the half of the open one. A one-row frame ends each group, so
    // that the next frame starts at a row boundary.
    for (int n = 0; n < 4; n++) begin
      held = holds;
      f = new_frame(1);
      for (int k = 0; k < 2 + n % 2; k++)
        send_frame(add_job(f, band, 1500, 1'b0, 1'b1), 0, 1);
      send_frame(add_job(f, band, 1500, 1'b0, 1'b1));
      if (n >= 2)
        tx_q[tx_q.size() - ROW_BEATS].gap = n - 1;
      f = new_frame(9);
      add_cone(f, 4, 128 * band + 40 + 11 * n, 45000, 800);
      clean.push_back(add_job(f, band, 1500, 1'b1, 1'b1));
      send_frame(clean[$]);
      f = new_frame(1);
      send_frame(add_job(f, band, 1500, 1'b1, 1'b1));
      wait_drained();
      check(holds > held, $sformatf("starts: back-to-back starts %0d held no start", n));
    end

    // a start into the half of a frame that the link holds unsent
    ready_force_low = 1'b1;
    held = holds;
    f = new_frame(1);
    send_frame(add_job(f, band, 1500, 1'b1, 1'b1));
    send_frame(add_job(f, band, 1500, 1'b0, 1'b1), 0, 1);
    send_frame(add_job(f, band, 1500, 1'b0, 1'b1));
    f = new_frame(9);
    add_cone(f, 5, 128 * band + 90, 60000, 1200);
    clean.push_back(add_job(f, band, 1500, 1'b1, 1'b1));
    send_frame(clean[$]);
    wait_cycles(400);
    check(hold_active && holds == held + 1 && cycle - hold_start_cycle >= 300,
          "starts: a start into the half of an unsent frame is not held");
    ready_force_low = 1'b0;
    wait_drained();

    // 150 short frames at full rate carry frame numbers beyond 128
    first = started;
    for (int n = 0; n < 150; n++) begin
      f = new_frame((n % 10 == 9) ? 7 : 1);
      if (n % 10 == 9)
        add_cone(f, 3, 128 * band + 10 + 7 * (n / 10), 20000 + 3000 * (n / 10), 300);
      job_index = add_job(f, band, 1500, 1'b1, 1'b1);
      if (n % 10 == 9)
        clean.push_back(job_index);
      send_frame(job_index);
    end
    f = new_frame();
    random_pattern(f);
    last_job = add_job(f, band, 1500, 1'b1, 1'b0);
    send_frame(last_job);
    wait_drained();

    foreach (clean[i]) begin
      frame = find_done(clean[i]);
      check(frame != null && frame.received == jobs[clean[i]].words.size(),
            $sformatf("starts: frame of job %0d not received whole", clean[i]));
    end
    frame = find_done(last_job);
    check(frame != null && int'(frame.trailer[38:23]) == first + 150 && started == sent,
          $sformatf("starts: last frame number %0d, %0d frames started, %0d sent",
                    (frame == null) ? -1 : int'(frame.trailer[38:23]), started, sent));
    check_discard_count();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : main
    string period_text;
    int    band;

    // bench state first, so that a random start leaves none of it
    errors           = 0;
    quiet_errors     = 0;
    cycle            = 0;
    last_progress    = 0;
    max_cycles       = 3000000;
    cfg_value        = 1500;
    queued_threshold = cfg_value;
    cfg_change_cycle = -100;
    pending_threshold = 0;
    pending_delay    = 0;
    ready_risen      = 1'b0;
    ready_rise_edge  = -1;
    bubble_rate      = 0.0;
    ready_mode       = 0;
    ready_force_low  = 1'b0;
    ready_segment    = 0;
    ready_kind       = 0;
    offering         = 1'b0;
    reset_seen       = 1'b0;
    after_release    = 0;
    release_cycle    = 0;
    ready_low_cycles = 0;
    ready_falls      = 0;
    ready_was_low    = 1'b0;
    first_fall_cycle = -1;
    words_taken      = 0;
    holds            = 0;
    holds_mid_row    = 0;
    holds_empty      = 0;
    hold_cycles      = 0;
    longest_hold     = 0;
    link_frame       = null;
    link_row         = 0;
    link_beat        = 0;
    release_checks   = 0;
    least_margin     = -1;
    clear_tracking();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("band=%d", band))
      band = -1;
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%s", period_text))
      period_ns = period_text.atoreal();
    else
      period_ns = 6.4;
    rng       = new(seed);
    drive_rng = new(seed + 1000);

    clk           = 1'b0;
    rst_n         = (test_name == "reset") ? 1'b1 : 1'b0;
    pix_valid     = 1'b0;
    pix_data      = '0;
    pix_sof       = 1'b0;
    pix_eol       = 1'b0;
    cand_ready    = 1'b1;
    cfg_threshold = 22'(cfg_value);
    band_reverse  = 1'b0;
    band_edge     = 1'b0;
    scan_en       = 1'b0;
    test_mode     = (test_name == "testmode") ? 1'b1 : 1'b0;
    scan_in       = '0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    case (test_name)
      "model":        begin
        test_model();
        reset_engine(0, 4);
        wait_cycles(20);
      end
      "workload":     test_workload(band < 0 ? 2 : band);
      "burst":        test_burst(band < 0 ? 1 : band);
      "lowdose":      test_lowdose(band < 0 ? 2 : band);
      "backpressure": test_backpressure(band < 0 ? 3 : band);
      "framing":      test_framing(band < 0 ? 0 : band);
      "threshold":    test_threshold(band < 0 ? 1 : band);
      "reset":        test_reset(band < 0 ? 3 : band);
      "bands":        test_bands();
      "bright":       test_bright();
      "testmode":     test_testmode(band < 0 ? 2 : band);
      "starts":       test_starts(band < 0 ? 1 : band);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d frames sent, %0d link words, %0d cycles", test_name, done_q.size(),
             words_taken, cycle);
    $display("%s: %0d frame starts held (%0d mid-row, %0d freed at once), %0d cycles, longest %0d",
             test_name, holds, holds_mid_row, holds_empty, hold_cycles, longest_hold);
    if (release_checks > 0)
      $display("%s: %0d held records sent in their open frame, the earliest %0d beats after due",
               test_name, release_checks, least_margin);
    finish_run();
  end

endmodule
