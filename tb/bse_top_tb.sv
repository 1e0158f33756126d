// ============================================================================
// bse_top_tb.sv : self-checking testbench of the strain engine top
// ============================================================================

`timescale 1ns/1ps

module bse_top_tb;

  import bse_model_pkg::*;
  import bse_top_tb_pkg::*;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================
  localparam real    RING_PERIOD_NS = 40.0;
  localparam longint FRAME_CYCLES   = 34304;
  localparam int     RST_CYCLES     = 8;
  localparam real    RING_RST_NS    = 120.0;

  real    clk_period_ns;
  real    ring_phase_ns;
  logic   clk;
  logic   ring_clk;
  longint cycle;

  logic [127:0] pix_data;
  logic         pix_valid;
  logic         pix_sof;
  logic         pix_eol;
  logic         pix_ready;
  logic [127:0] res_data;
  logic         res_valid;
  logic         res_ready;
  logic         rst_n;
  logic         ring_rst_n;
  logic         ring_en;
  logic         ring_upd;
  logic         ring_in;
  logic         ring_out;
  logic         scan_en;
  logic         test_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  bse_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_sof    (pix_sof),
    .pix_eol    (pix_eol),
    .pix_ready  (pix_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_en    (ring_en),
    .ring_upd   (ring_upd),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Bench state
  // ===========================================================================
  int       errors;
  string    test_name;
  int       seed;
  bit       verbose;
  real      time_limit_ns;

  // pixel driver
  row_cmd   row_q[$];
  row_cmd   cur_row;
  int       cur_beat;
  bit       presenting;
  bit       accept_pending;
  int       gap_pct;
  bit       junk_when_idle;
  bit       armed;
  bit       reset_flushed;
  int       quiet_cycles;

  // frames at the top as the bench sees them
  frame_job exp_q[$];
  frame_job open_job;
  int       top_rows;
  int       frames_started;
  int       beats_discarded;
  real      last_beat_ns;

  // results
  int           res_mode;
  int           res_pct;
  bit           take_pending;
  logic [127:0] take_data;
  bit           held;
  logic [127:0] held_data;
  int           results_taken;
  int           results_checked;

  // configuration as the bench sees it
  cfg_var   pending_var;
  bit       update_waiting;
  bit       upd_window;
  bit       sof_waiting;

  // sticky status since the last snapshot
  bit       st_framing;
  bit       st_dropped;
  bit       st_no_fit;
  bit       st_discarded;
  bit       st_unsure;

  // ring
  logic [239:0] ring_known;
  bit           ring_known_ok;
  bit           status_valid;
  bit           status_flags_ok;
  int           status_frames;
  int           status_res_lo;
  int           status_res_hi;
  bit [4:0]     status_flags;

  // ===========================================================================
  // Reporting
  // ===========================================================================
  function automatic void fail(string msg);
    errors++;
    $display("[%0.1f ns] check failed: %s", $realtime, msg);
    if (errors >= 40)
      finish_bench();
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("test %s: %0d results checked", test_name, results_checked);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d checks failed", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ===========================================================================
  // Frame bookkeeping
  // ===========================================================================
  function automatic void flush_core_state();
    exp_q.delete();
    row_q.delete();
    open_job        = null;
    cur_row         = null;
    cur_beat        = 0;
    presenting      = 0;
    accept_pending  = 0;
    take_pending    = 0;
    held            = 0;
    sof_waiting     = 0;
    top_rows        = 0;
    frames_started  = 0;
    results_taken   = 0;
    update_waiting  = 0;
    pending_var     = cfg_var::fixed(default_cfg());
    st_framing      = 0;
    st_dropped      = 0;
    st_no_fit       = 0;
    st_discarded    = 0;
    st_unsure       = 0;
  endfunction

  function automatic void start_frame(frame_job job);
    if (open_job != null) begin
      open_job.closed       = 1;
      open_job.early_closed = 1;
    end
    open_job         = job;
    top_rows         = 0;
    job.started      = 1;
    job.number       = frames_started % 65536;
    job.cv           = pending_var;
    job.start_cycle  = cycle;
    job.start_ns     = $realtime;
    frames_started++;
    update_waiting   = 0;
    exp_q.push_back(job);
    if (verbose)
      $display("[%0.1f ns] start of frame %0d: %s, %0d rows", $realtime, job.number, job.name, job.rows);
  endfunction

  function automatic void beat_accepted();
    row_cmd rc;
    int     j;
    bit     sof;
    bit     eol;
    rc  = cur_row;
    j   = cur_beat;
    sof = (j == 0 && rc.sof) || (j == rc.sof_beat);
    eol = (j == rc.eol_beat);
    last_beat_ns = $realtime;

    if (sof && j == 0) begin
      start_frame(rc.job);
      sof_waiting = 0;
    end else if (open_job == null) begin
      st_discarded = 1;
      beats_discarded++;
    end else if (sof) begin
      open_job.top_error = 1;
    end

    if (open_job != null && (eol != (j == 63)))
      open_job.top_error = 1;

    if (j == rc.beats - 1) begin
      cur_row  = null;
      cur_beat = 0;
      if (open_job != null && j == 63) begin
        top_rows++;
        if (top_rows == 512) begin
          open_job.closed = 1;
          open_job        = null;
        end
      end
    end else begin
      cur_beat++;
    end
  endfunction

  // ===========================================================================
  // Result checking
  // ===========================================================================
  function automatic logic [127:0] expected_for(frame_job job, cfg_set_t c);
    int t[4];
    cfg_thresholds(c, t);
    return top_result(job.f, t, c.fit, job.number, job.framing_error());
  endfunction

  function automatic void check_wants(frame_job job, logic [127:0] r);
    if (job.want_peaks >= 0 && int'(r[118:112]) != job.want_peaks)
      fail($sformatf("%s: peaks %0d, the test expects %0d", job.name, r[118:112], job.want_peaks));
    if (job.want_no_fit >= 0 && r[119] != job.want_no_fit[0])
      fail($sformatf("%s: no_fit %0b, the test expects %0d", job.name, r[119], job.want_no_fit));
    if (job.want_second >= 0 && r[120] != job.want_second[0])
      fail($sformatf("%s: second_singular %0b, the test expects %0d", job.name, r[120], job.want_second));
    if (job.want_overflow >= 0 && r[123] != job.want_overflow[0])
      fail($sformatf("%s: overflow %0b, the test expects %0d", job.name, r[123], job.want_overflow));
    if (job.want_dropped >= 0 && r[122] != job.want_dropped[0])
      fail($sformatf("%s: dropped %0b, the test expects %0d", job.name, r[122], job.want_dropped));
    if (r[119] && r[95:0] != '0)
      fail($sformatf("%s: no_fit with non-zero strain", job.name));
  endfunction

  function automatic void result_taken(logic [127:0] r);
    frame_job     job;
    cfg_set_t     cands[$];
    logic [127:0] want[$];
    int           hits[$];

    results_taken++;
    if (exp_q.size() == 0) begin
      fail($sformatf("result with no frame outstanding: %s", result_string(r)));
      return;
    end
    job = exp_q.pop_front();
    if (!job.closed)
      fail($sformatf("%s: result delivered before its frame closed", job.name));
    job.delivered = 1;
    job.got       = r;

    job.cv.candidates(cands);
    foreach (cands[i]) begin
      want.push_back(expected_for(job, cands[i]));
      if (want[i] === r)
        hits.push_back(i);
    end
    results_checked++;

    if (hits.size() == 0) begin
      fail($sformatf("%s (frame %0d, %0d rows) result differs from the model", job.name, job.number, job.rows));
      $display("    got      %s", result_string(r));
      foreach (cands[i])
        $display("    model %0d  %s   [%s]", i, result_string(want[i]), cfg_string(cands[i]));
      st_unsure = 1;
    end else begin
      if (cands.size() > 1) begin
        if (hits.size() == 1) begin
          job.outcome = (hits[0] == cands.size() - 1) ? 1 : 0;
          job.cv.resolve(cands[hits[0]]);
        end else begin
          fail($sformatf("%s: the result cannot tell the configuration candidates apart", job.name));
        end
      end
      st_framing |= r[121];
      st_dropped |= r[122];
      st_no_fit  |= r[119];
    end
    check_wants(job, r);
    if (verbose)
      $display("[%0.1f ns] %s: %s", $realtime, job.name, result_string(r));
  endfunction

  // ===========================================================================
  // Core-clock driver and monitor, stepped on the falling edge
  // ===========================================================================
  // Inputs change on the falling edge and outputs are read there, where both
  // are stable. Resets are asserted just after a rising edge, so the
  // decisions made on a falling edge hold for the next rising edge.
  function automatic void drive_pixels();
    bit is_sof;
    if (!presenting) begin
      if (cur_row == null && row_q.size() > 0) begin
        cur_row  = row_q.pop_front();
        cur_beat = 0;
      end
      if (cur_row != null) begin
        is_sof = (cur_beat == 0 && cur_row.sof);
        if (!(is_sof && upd_window) && !(gap_pct > 0 && $urandom_range(0, 99) < gap_pct)) begin
          presenting = 1;
          if (is_sof)
            sof_waiting = 1;
        end
      end
    end
    if (presenting) begin
      pix_valid = 1'b1;
      pix_data  = pattern::beat(cur_row.f, cur_row.row, cur_beat);
      pix_sof   = (cur_beat == 0 && cur_row.sof) || (cur_beat == cur_row.sof_beat);
      pix_eol   = (cur_beat == cur_row.eol_beat);
    end else begin
      pix_valid = 1'b0;
      pix_data  = junk_when_idle ? {$urandom, $urandom, $urandom, $urandom} : '0;
      pix_sof   = junk_when_idle ? 1'($urandom) : 1'b0;
      pix_eol   = junk_when_idle ? 1'($urandom) : 1'b0;
    end
    accept_pending = presenting && pix_ready && rst_n;
  endfunction

  function automatic void drive_results();
    bit ready;
    if (held && rst_n) begin
      if (res_valid !== 1'b1)
        fail("res_valid fell before res_ready took the record");
      else if (res_data !== held_data)
        fail($sformatf("res_data changed while held: %h to %h", held_data, res_data));
    end
    case (res_mode)
      0:       ready = 1'b1;
      1:       ready = ($urandom_range(0, 99) < res_pct);
      default: ready = 1'b0;
    endcase
    res_ready    = ready;
    take_pending = rst_n && res_valid && ready;
    take_data    = res_data;
    held         = rst_n && res_valid && !ready;
    held_data    = res_data;
  endfunction

  function automatic void drive_junk();
    pix_valid = 1'($urandom);
    pix_data  = {$urandom, $urandom, $urandom, $urandom};
    pix_sof   = 1'($urandom);
    pix_eol   = 1'($urandom);
    res_ready = 1'($urandom);
  endfunction

  // With no beat offered, every frame delivered and no record waiting, the
  // pixel distribution has stopped its clock, which holds pix_ready at 0.
  // Its FIFOs drain into the engines within a few cycles of the last beat.
  localparam int QUIET_CYCLES = 64;

  function automatic void check_quiet();
    if (rst_n !== 1'b1 || pix_valid !== 1'b0 || res_valid !== 1'b0 || exp_q.size() > 0 ||
        row_q.size() > 0 || cur_row != null) begin
      quiet_cycles = 0;
      return;
    end
    if (quiet_cycles < QUIET_CYCLES) begin
      quiet_cycles++;
      return;
    end
    if (pix_ready !== 1'b0)
      fail($sformatf("pix_ready is %b with no beat offered for %0d cycles and no frame in flight",
                     pix_ready, QUIET_CYCLES));
  endfunction

  always @(negedge clk) begin
    if (!armed) begin
      drive_junk();
      if (!rst_n && cycle > 3 && (pix_ready !== 1'b0 || res_valid !== 1'b0))
        fail("pix_ready or res_valid is 1 while rst_n is asserted");
    end else begin
      if (accept_pending) begin
        beat_accepted();
        presenting = 0;
      end
      accept_pending = 0;
      if (take_pending)
        result_taken(take_data);
      take_pending = 0;

      if (!rst_n) begin
        if (!reset_flushed)
          flush_core_state();
        reset_flushed = 1;
        if (pix_ready !== 1'b0)
          fail("pix_ready is 1 while rst_n is asserted");
        if (res_valid !== 1'b0)
          fail("res_valid is 1 while rst_n is asserted");
        held = 0;
      end else begin
        reset_flushed = 0;
      end

      check_quiet();
      drive_results();
      drive_pixels();
    end
  end

  // Release of the core reset, counted from the first rising edge that
  // samples rst_n high. The synchronizer takes two edges and each unit's
  // reset stage one more, so the registered pix_ready is 0 in cycles 1 to 3
  // and 1 in cycle 4. In test_mode both are bypassed and it is 1 in cycle 1.
  int release_cycle;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      release_cycle <= 0;
    else if (release_cycle < 8)
      release_cycle <= release_cycle + 1;
  end

  always @(negedge clk) begin
    if (armed && !test_mode) begin
      if (release_cycle >= 1 && release_cycle <= 3 && pix_ready !== 1'b0)
        fail($sformatf("pix_ready is %b in cycle %0d after the core reset release", pix_ready, release_cycle));
      if (release_cycle == 4 && pix_ready !== 1'b1)
        fail($sformatf("pix_ready is %b in cycle 4 after the core reset release", pix_ready));
    end
    if (armed && test_mode && release_cycle == 1 && pix_ready !== 1'b1)
      fail($sformatf("pix_ready is %b in cycle 1 after a core reset release in test_mode", pix_ready));
  end

`ifdef DUT_CHECKS
  // ===========================================================================
  // Rules inside the design
  // ===========================================================================
  // These read registers that the specification defines but no port shows.
  // The sign-off bench runs without them, because its mutant runs simulate a
  // flattened netlist in which these names do not exist.

  // Every root gate is closed once the block is quiet (specification 4.9)
  always @(negedge clk) begin
    if (armed && quiet_cycles >= QUIET_CYCLES &&
        (dut.u_clk_rst.engine_on !== 4'b0000 || dut.u_clk_rst.pix_dist_on !== 1'b0 ||
         dut.u_clk_rst.sorter_on !== 1'b0 || dut.u_clk_rst.refine_on !== 1'b0 ||
         dut.u_clk_rst.result_on !== 1'b0))
      fail($sformatf("gates open in a quiet block: engines %b, pix_dist %b, sorter %b, refine %b, result %b",
                     dut.u_clk_rst.engine_on, dut.u_clk_rst.pix_dist_on, dut.u_clk_rst.sorter_on,
                     dut.u_clk_rst.refine_on, dut.u_clk_rst.result_on));
  end

  // An engine's threshold stands for at least four cycles before the engine
  // takes the first beat of a frame (specification 3.8)
  for (genvar b = 0; b < 4; b++) begin : g_threshold_check
    logic [21:0] threshold;
    longint      threshold_cycle;

    always @(negedge clk) begin
      if (dut.g_band[b].u_engine.cfg_threshold !== threshold) begin
        threshold       = dut.g_band[b].u_engine.cfg_threshold;
        threshold_cycle = cycle;
      end
      if (armed && rst_n === 1'b1 && dut.g_band[b].u_engine.pix_valid === 1'b1 &&
          dut.g_band[b].u_engine.pix_ready === 1'b1 && dut.g_band[b].u_engine.pix_sof === 1'b1 &&
          cycle - threshold_cycle + 1 < 4)
        fail($sformatf("engine %0d takes a frame start %0d cycles after its threshold changed to %0d",
                       b, cycle - threshold_cycle + 1, threshold));
    end
  end

  // A sink is ready for the words of its frame n only while the sorter
  // collects frame n, bank half n mod 2 is free of frame n - 2, its key FIFO
  // has room and no refine read goes through its bank. Frames, keys, sorter
  // copies and bank releases are counted from reset.
  logic [3:0] link_valid;
  logic [3:0] link_ready;
  logic [3:0] link_last;
  int         link_frames[4];
  int         link_words[4];
  int         link_keys[4];
  int         sorter_copies;
  int         bank_releases;

  for (genvar b = 0; b < 4; b++) begin : g_link
    assign link_valid[b] = dut.g_band[b].u_engine.cand_valid;
    assign link_ready[b] = dut.g_band[b].u_engine.cand_ready;
    assign link_last[b]  = dut.g_band[b].u_engine.cand_last;
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      link_frames   = '{default: 0};
      link_words    = '{default: 0};
      link_keys     = '{default: 0};
      sorter_copies = 0;
      bank_releases = 0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (armed && link_ready[b] === 1'b1) begin
          if (sorter_copies != link_frames[b])
            fail($sformatf("sink %0d is ready for frame %0d while the sorter collects frame %0d",
                           b, link_frames[b], sorter_copies));
          if (bank_releases < link_frames[b] - 1)
            fail($sformatf("sink %0d is ready for frame %0d while bank half %0d still holds frame %0d",
                           b, link_frames[b], link_frames[b] % 2, link_frames[b] - 2));
          if (link_keys[b] >= 4)
            fail($sformatf("sink %0d is ready with %0d keys in its FIFO", b, link_keys[b]));
          if (dut.bank_request[b] === 1'b1 && dut.read_grant[b] === 1'b1)
            fail($sformatf("sink %0d is ready in a cycle in which refine reads its bank", b));
        end

        // words taken and keys popped in this cycle
        if (link_valid[b] === 1'b1 && link_ready[b] === 1'b1) begin
          if (link_last[b] === 1'b1) begin
            link_frames[b]++;
            link_words[b] = 0;
          end else begin
            if (link_words[b] % 2 == 0)
              link_keys[b]++;
            link_words[b]++;
          end
        end
        if (dut.key_pop[b] === 1'b1 && dut.key_valid[b] === 1'b1)
          link_keys[b]--;
      end
      if (dut.u_sorter.copy === 1'b1)
        sorter_copies++;
      if (dut.u_peak_list.bank_release === 1'b1)
        bank_releases++;
    end
  end
`endif

  // ===========================================================================
  // Sequence helpers on the core clock
  // ===========================================================================
  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic void queue_frame(frame_job job);
    for (int r = 0; r < job.rows; r++) begin
      row_cmd rc;
      rc = new(job, job.f, r, r == 0);
      if (r == job.eol_error_row)
        rc.eol_beat = 30;
      if (r == job.eol_missing_row)
        rc.eol_beat = -1;
      if (r == job.sof_midrow_row)
        rc.sof_beat = 17;
      row_q.push_back(rc);
    end
  endfunction

  // Beats sent while no frame is open: the top must discard them.
  function automatic void queue_loose_rows(bse_frame f, int n, int beats = 64);
    for (int r = 0; r < n; r++) begin
      row_cmd rc;
      rc = new(null, f, r, 1'b0, beats);
      row_q.push_back(rc);
    end
  endfunction

  task automatic wait_pixels_sent();
    while (row_q.size() > 0 || cur_row != null || presenting)
      @(negedge clk);
  endtask

  task automatic wait_rows_left(int n);
    while (row_q.size() > n)
      @(negedge clk);
  endtask

  task automatic wait_started(frame_job job);
    while (!job.started)
      @(negedge clk);
  endtask

  task automatic wait_delivered(frame_job job, int limit = 400000);
    longint t0;
    t0 = cycle;
    while (!job.delivered) begin
      @(negedge clk);
      if (cycle - t0 > longint'(limit)) begin
        fail($sformatf("%s: no result after %0d cycles", job.name, limit));
        return;
      end
    end
  endtask

  // Every closed frame delivered, then a quiet stretch with no extra record.
  task automatic drain(int limit = 100000);
    longint t0;
    int     missing;
    wait_pixels_sent();
    t0 = cycle;
    while (exp_q.size() > 0 && exp_q[0].closed) begin
      @(negedge clk);
      if (cycle - t0 > longint'(limit)) begin
        missing = 0;
        foreach (exp_q[i])
          missing += exp_q[i].closed;
        fail($sformatf("%0d results missing after %0d cycles (next %s)", missing, limit, exp_q[0].name));
        return;
      end
    end
    wait_cycles(300);
  endtask

  task automatic core_reset(int n = RST_CYCLES);
    @(posedge clk);
    #0.5;
    rst_n = 1'b0;
    repeat (n) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real len_ns = RING_RST_NS);
    ring_rst_n = 1'b0;
    #(len_ns);
    ring_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Configuration ring host
  // ===========================================================================
  task automatic check_status(logic [39:0] s);
    if (!status_valid)
      return;
    status_valid = 0;
    if (s[39:38] != 2'b00 || s[0] != 1'b0)
      fail($sformatf("status reserved bits %b, done bit %b", s[39:38], s[0]));
    if (int'(s[16:1]) != status_frames)
      fail($sformatf("status frames %0d, expected %0d", s[16:1], status_frames));
    if (int'(s[32:17]) < status_res_lo || int'(s[32:17]) > status_res_hi)
      fail($sformatf("status results %0d, expected %0d to %0d", s[32:17], status_res_lo, status_res_hi));
    if (status_flags_ok && s[37:33] != status_flags)
      fail($sformatf("status flags %b (waiting, discarded, no_fit, dropped, framing), expected %b",
                     s[37:33], status_flags));
    if (verbose)
      $display("[%0.1f ns] status frames %0d results %0d flags %b", $realtime, s[16:1], s[32:17], s[37:33]);
  endtask

  // Sticky flags are set when their event happens inside the design, which the
  // bench only knows once the frame's result is out. They are compared only
  // when no closed frame is still waiting for its result and the open frame
  // has no framing error at the top.
  function automatic bit flags_settled();
    foreach (exp_q[i])
      if (exp_q[i].closed)
        return 0;
    if (open_job == null)
      return 1;
    return !open_job.top_error;
  endfunction

  // Shifts the image in, bit 0 first, reading the old contents out.
  task automatic ring_load(logic [239:0] image, int pad = 0);
    logic [242:0] rb;
    int           n;
    int           lost;
    n = 240 + pad;
    for (int s = 0; s < n; s++) begin
      @(negedge ring_clk);
      rb[s]   = ring_out;
      ring_in = (s < pad) ? 1'($urandom) : image[s - pad];
      ring_en = 1'b1;
    end
    @(negedge ring_clk);
    ring_en = 1'b0;
    ring_in = 1'b0;

    lost = -1;
    if (ring_known_ok) begin
      for (int k = pad; k >= 0; k--)
        if (rb[239 + k -: 200] == ring_known[239:40])
          lost = k;
      if (lost < 0)
        fail("ring shadow read back differs from what was loaded");
      else if (pad > 0)
        $display("[%0.1f ns] ring: %0d of the first shifts after the ring reset were ignored", $realtime, lost);
    end
    if (pad == 0)
      check_status(rb[39:0]);
    else
      status_valid = 0;
    ring_known    = image;
    ring_known_ok = 1;
  endtask

  // Raises ring_upd for one cycle and returns just after the rising edge
  // that takes it. Frame starts wait while upd_window is set.
  task automatic ring_request(output real edge_ns, input bit with_shift = 0);
    wait (!sof_waiting);
    upd_window = 1;
    @(negedge ring_clk);
    ring_upd = 1'b1;
    ring_en  = with_shift;
    ring_in  = 1'($urandom);
    status_frames   = frames_started % 65536;
    status_res_lo   = results_taken;
    status_flags    = {update_waiting, st_discarded, st_no_fit, st_dropped, st_framing};
    status_flags_ok = !st_unsure && flags_settled();
    @(posedge ring_clk);
    edge_ns = $realtime;
    fork
      begin
        @(negedge ring_clk);
        ring_upd = 1'b0;
        ring_en  = 1'b0;
      end
    join_none
  endtask

  // Every update loads status bit 0 with 0, so ring_out reads 0 once it has
  // ended, which must be within 10 ring cycles of the request.
  task automatic ring_finish(cfg_set_t c);
    int k;
    k = 1;
    @(negedge ring_clk);
    if (ring_out !== 1'b1)
      fail("ring_out is not 1 in the cycle after the update request");
    while (ring_out !== 1'b0 && k <= 64) begin
      @(negedge ring_clk);
      k++;
    end
    if (k > 10)
      fail($sformatf("update still pending %0d ring cycles after the request", k));
    else if (verbose)
      $display("[%0.1f ns] update ended after %0d ring cycles", $realtime, k);
    status_res_hi   = results_taken;
    status_valid    = 1;
    status_flags_ok = status_flags_ok && flags_settled();
    st_unsure       = (status_res_hi != status_res_lo) || !flags_settled();
    st_framing    = 0;
    st_dropped    = 0;
    st_no_fit     = 0;
    st_discarded  = 0;
    pending_var    = cfg_var::fixed(c);
    update_waiting = 1;
    upd_window     = 0;
  endtask

  task automatic ring_update(cfg_set_t c);
    real e0;
    ring_load(ring_image(c));
    ring_request(e0);
    ring_finish(c);
  endtask

  // Status of the last update, with the same set written back.
  task automatic ring_read_status();
    if (ring_known_ok)
      ring_load(ring_known);
  endtask

  // ===========================================================================
  // Frames
  // ===========================================================================
  // Disks of radius 4 and 60 counts a pixel pass the default threshold.
  function automatic frame_job lattice_job(string name, int rows, real spacing = 40.0);
    frame_job job;
    bse_frame f;
    real      strain;
    real      angle;
    strain = (real'($urandom_range(0, 4000)) - 2000.0) / 100000.0;
    angle  = (real'($urandom_range(0, 4000)) - 2000.0) / 100000.0;
    f      = pattern::lattice(int'($urandom_range(1, 1000000)), rows, spacing, strain, angle,
                              255.0 + real'($urandom_range(0, 200)) / 100.0,
                              255.0 + real'($urandom_range(0, 200)) / 100.0, 60);
    job    = new(f, name);
    return job;
  endfunction

  function automatic frame_job disks_job(string name, int rows, int n, int value);
    frame_job job;
    bse_frame f;
    f = pattern::blank(rows);
    pattern::noise(f, 0, rows - 1, 2);
    for (int i = 0; i < n; i++)
      pattern::disk(f, 6 + (i % 4) * 8, 16 + (i * 37) % 480, value + 10 * i);
    job = new(f, name);
    return job;
  endfunction

  // Disks 10 pixels apart, just outside each other's suppression radius, so
  // that each is one record: 13 a row in each band at band-local columns 4
  // to 124, on rows 10 apart from first_row. Each engine makes 64 records
  // where five rows fit and 52 where only four do.
  function automatic frame_job burst_job(string name, int rows, int first_row);
    frame_job job;
    bse_frame f;
    int       last_row;
    f = pattern::blank(rows);
    last_row = first_row;
    for (int b = 0; b < 4; b++) begin
      int made;
      made = 0;
      for (int row = first_row; row <= rows - 4 && made < 64; row += 10)
        for (int k = 0; k < 13 && made < 64; k++) begin
          pattern::disk(f, row, 128 * b + 4 + 10 * k, 300 + 5 * made + b);
          made++;
          if (row > last_row)
            last_row = row;
        end
    end
    if (first_row - 10 >= 0)
      pattern::noise(f, 0, first_row - 10, 3);
    if (last_row + 10 < rows)
      pattern::noise(f, last_row + 10, rows - 1, 3);
    job = new(f, name);
    job.want_peaks    = 64;
    job.want_overflow = 1;
    job.want_dropped  = 0;
    return job;
  endfunction

  // Three disks per band (S 1950, 3900 and 5850) show the band's threshold,
  // six strong disks near the centre show the fit set.
  function automatic frame_job probe_job(string name, int rows = 24);
    frame_job job;
    bse_frame f;
    int       levels[3];
    int       disk_rows[3];
    int       offsets[4][3];
    levels    = '{150, 300, 450};
    disk_rows = '{7, 12, 17};
    offsets   = '{'{20, 50, 80}, '{140, 170, 200}, '{300, 330, 360}, '{400, 430, 460}};
    f = pattern::blank(rows);
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 3; i++)
        pattern::disk(f, disk_rows[i], offsets[b][i], levels[i]);
    pattern::disk(f, 12, 256, 2000);
    pattern::disk(f, 12, 265, 2000);
    pattern::disk(f, 20, 256, 2000);
    pattern::disk(f, 20, 247, 2000);
    pattern::disk(f, 6, 240, 2000);
    pattern::disk(f, 16, 274, 2000);
    job = new(f, name);
    return job;
  endfunction

  function automatic cfg_set_t probe_cfg();
    int  levels[4];
    int  t[4];
    real spacing;
    real angle;
    real ox;
    real oy;
    levels = '{1000, 2900, 4800, 7000};
    foreach (t[b])
      t[b] = levels[$urandom_range(0, 3)];
    spacing = 8.0 + real'($urandom_range(0, 1000)) / 1000.0;
    angle   = (real'($urandom_range(0, 200)) - 100.0) / 1000.0;
    ox      = 254.0 + real'($urandom_range(0, 4000)) / 1000.0;
    oy      = 10.0 + real'($urandom_range(0, 4000)) / 1000.0;
    return make_cfg(t[0], t[1], t[2], t[3],
                    make_fit(ox, oy, spacing * $cos(angle), spacing * $sin(angle),
                             -spacing * $sin(angle), spacing * $cos(angle)));
  endfunction

  // Four strong disks and one of S = 2002 on centre row 35 of 40.
  function automatic frame_job late_disk_job(string name, int want);
    frame_job job;
    bse_frame f;
    f = pattern::blank(40);
    pattern::disk(f, 10, 100, 2000);
    pattern::disk(f, 10, 230, 2000);
    pattern::disk(f, 18, 300, 2000);
    pattern::disk(f, 14, 420, 2000);
    pattern::disk(f, 35, 250, 154);
    job = new(f, name);
    job.want_peaks = want;
    return job;
  endfunction

  function automatic frame_job closing_job();
    frame_job job;
    job = new(pattern::blank(1), "closing frame");
    return job;
  endfunction

  function automatic bit results_differ(frame_job a, cfg_set_t ca, frame_job b, cfg_set_t cb);
    int           ta[4];
    int           tb[4];
    logic [127:0] ra;
    logic [127:0] rb;
    cfg_thresholds(ca, ta);
    cfg_thresholds(cb, tb);
    ra = top_result(a.f, ta, ca.fit, 0, 1'b0);
    rb = top_result(b.f, tb, cb.fit, 0, 1'b0);
    if (verbose)
      $display("compare %s\n     with %s", result_string(ra), result_string(rb));
    return ra !== rb;
  endfunction

  // Loads the set now and requests the update once the given frame started.
  task automatic update_after(cfg_set_t c, frame_job after);
    real e0;
    ring_load(ring_image(c));
    if (after != null)
      wait_started(after);
    ring_request(e0);
    ring_finish(c);
  endtask

  // Waits out a handshake whose outcome a reset left open. Status bit 0 is
  // then unknown, so the end is taken after a fixed time and proven by the
  // next read-back of the shadow.
  task automatic ring_settle();
    repeat (32) @(negedge ring_clk);
    status_valid = 0;
    st_unsure    = 1;
    upd_window   = 0;
  endtask

  function automatic void check_periods(frame_job jobs[$], int first, int last);
    longint gap;
    longint worst;
    worst = 0;
    for (int i = first + 1; i <= last; i++) begin
      gap = jobs[i].start_cycle - jobs[i - 1].start_cycle;
      $display("%s to %s: %0d cycles", jobs[i - 1].name, jobs[i].name, gap);
      if (i == 1 && gap > FRAME_CYCLES)
        fail($sformatf("first frame took %0d cycles", gap));
      if (i > 1 && gap != FRAME_CYCLES)
        fail($sformatf("%s took %0d cycles, expected %0d", jobs[i - 1].name, gap, FRAME_CYCLES));
      if (i > 1 && gap > worst)
        worst = gap;
    end
    $display("FIGURE frame_cycles %0d", worst);
  endfunction

  // ===========================================================================
  // Run workload: full frames at full rate, then an idle window
  // ===========================================================================
  // The bench drives beats of its own making, so they are held against the
  // model's bus format first.
  function automatic void check_bus_format();
    bse_frame f;
    f = pattern::blank(512);
    pattern::noise(f, 0, 511, 65535);
    for (int r = 0; r < 512; r += 73)
      for (int j = 0; j < 64; j++)
        if (pattern::beat(f, r, j) !== top_beat(f, r, j))
          fail($sformatf("beat %0d of row %0d differs from the model's bus format", j, r));
  endfunction

  task automatic run_workload();
    frame_job jobs[$];
    cfg_set_t next;

    check_bus_format();
    junk_when_idle = 0;
    wait_cycles(50);
    for (int i = 0; i < 4; i++)
      jobs.push_back(lattice_job($sformatf("workload frame %0d", i), 512));
    foreach (jobs[i])
      queue_frame(jobs[i]);

    next = make_cfg(1400, 1450, 1500, 1550, make_fit(256.0, 256.0, 40.4, 0.3, -0.3, 40.4));
    update_after(next, jobs[1]);
    drain();
    check_periods(jobs, 0, 3);
    $display("FIGURE load_start_ns %0d", longint'(jobs[1].start_ns));
    $display("FIGURE load_end_ns %0d", longint'(last_beat_ns));

    wait_cycles(300);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(4000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  // ===========================================================================
  // Run dr1_burst: 64 records close together in every engine
  // ===========================================================================
  task automatic run_dr1_burst();
    frame_job jobs[$];

    jobs.push_back(burst_job("burst on centre rows 158 to 198", 512, 158));
    jobs.push_back(burst_job("burst on centre rows 468 to 508", 512, 468));
    jobs.push_back(burst_job("burst on centre rows 6 to 36 while refine reads", 40, 6));
    jobs.push_back(closing_job());
    foreach (jobs[i])
      queue_frame(jobs[i]);
    drain();
    check_periods(jobs, 0, 2);
  endtask

  // ===========================================================================
  // Run dr2_idle: idle, frame, idle, frame
  // ===========================================================================
  task automatic run_dr2_idle();
    frame_job first;
    frame_job second;

    wait_cycles(3000);
    first = lattice_job("frame after reset idle", 512);
    queue_frame(first);
    wait_pixels_sent();

    // the result is held over part of the idle window
    res_mode = 2;
    for (int i = 0; i < 40000 && res_valid !== 1'b1; i++)
      @(negedge clk);
    wait_cycles(3000);
    if (res_valid !== 1'b1)
      fail("no result waiting after the first frame");
    res_mode = 0;
    drain();
    wait_cycles(3000);

    second = lattice_job("frame after idle", 512);
    queue_frame(second);
    drain();
    wait_cycles(3000);
    if (!first.delivered || !second.delivered)
      fail("a frame after idle was not delivered");

    // Twice a short frame overlapped by a full one, then idle. Each engine
    // holds two frames at once, and must keep its clock until the full
    // frame's tail has drained.
    for (int i = 0; i < 2; i++) begin
      queue_frame(lattice_job($sformatf("short frame %0d before a full one", i), 20));
      queue_frame(lattice_job($sformatf("full frame %0d before idle", i), 512));
      drain();
      wait_cycles(3000);
    end
  endtask

  // ===========================================================================
  // Run dr3_resets: each reset alone and both together
  // ===========================================================================
  task automatic run_dr3_resets();
    frame_job probe;
    frame_job victim;
    cfg_set_t c;
    frame_job seen[$];
    real      e0;
    real      d;
    int       taken;
    int       kept;

    res_mode = 1;
    res_pct  = 70;
    gap_pct  = 5;

    // both resets at their minimum lengths, accesses in the first cycle after
    fork
      core_reset();
      ring_reset();
    join_none
    wait_cycles(2);
    probe = probe_job("frame offered during reset");
    queue_frame(probe);
    wait (ring_rst_n === 1'b0);
    wait (ring_rst_n === 1'b1);
    c = probe_cfg();
    ring_load(ring_image(c), 3);
    ring_request(e0);
    ring_finish(c);
    probe = probe_job("first frame with the new set");
    queue_frame(probe);
    queue_frame(closing_job());
    drain();

    // update between scans, then core reset between scans and frame 0
    c = probe_cfg();
    ring_update(c);
    queue_frame(probe_job("first frame of the next scan"));
    queue_frame(closing_job());
    drain();
    ring_read_status();
    core_reset();
    wait_cycles(20);
    c = probe_cfg();
    ring_update(c);
    queue_frame(probe_job("frame 0 after reset and update"));
    queue_frame(closing_job());
    drain();
    ring_read_status();

    // request raised while the core is held in reset, served after release
    c = probe_cfg();
    ring_load(ring_image(c));
    fork
      core_reset(80);
    join_none
    wait_cycles(3);
    ring_request(e0);
    while (rst_n === 1'b0) begin
      @(negedge ring_clk);
      if (rst_n === 1'b0 && ring_out !== 1'b1)
        fail("update no longer pending while the core is in reset");
    end
    ring_finish(c);
    queue_frame(probe_job("frame 0 after a request held through reset"));
    queue_frame(closing_job());
    drain();

    // core reset at each phase of the handshake, frames in flight
    for (d = 0.0; d <= 400.0; d += 10.0) begin
      probe  = probe_job($sformatf("frame after core reset at %0.0f ns", d - 10.0));
      victim = probe_job($sformatf("frame cut by core reset at %0.0f ns", d), 40);
      if (d > 0.0)
        seen.push_back(probe);
      queue_frame(probe);
      queue_frame(victim);
      c = probe_cfg();
      ring_load(ring_image(c));
      wait_delivered(probe);
      wait_started(victim);
      ring_request(e0);
      while ($realtime < e0 + d)
        #1;
      core_reset();
      pending_var = cfg_var::either(pending_var, c);
      ring_settle();
    end
    probe = probe_job("frame after core reset at 400 ns");
    seen.push_back(probe);
    queue_frame(probe);
    wait_started(probe);

    // ring reset at each phase: the old pending set or the complete new one
    for (d = 0.0; d <= 400.0; d += 10.0) begin
      probe = probe_job($sformatf("frame after ring reset at %0.0f ns", d - 10.0));
      if (d > 0.0)
        seen.push_back(probe);
      queue_frame(probe);
      wait_started(probe);
      c = probe_cfg();
      ring_load(ring_image(c));
      ring_request(e0);
      while ($realtime < e0 + d)
        #1;
      ring_reset();
      pending_var = cfg_var::either(pending_var, c);
      ring_settle();
    end
    probe = probe_job("frame after ring reset at 400 ns");
    seen.push_back(probe);
    queue_frame(probe);
    wait_started(probe);

    // both resets together: the core ends with the defaults
    for (d = 0.0; d <= 300.0; d += 30.0) begin
      probe  = probe_job($sformatf("frame after both resets at %0.0f ns", d));
      victim = probe_job($sformatf("frame cut by both resets at %0.0f ns", d), 40);
      queue_frame(probe);
      queue_frame(victim);
      c = probe_cfg();
      ring_load(ring_image(c));
      wait_delivered(probe);
      wait_started(victim);
      ring_request(e0);
      while ($realtime < e0 + d)
        #1;
      fork
        core_reset();
        ring_reset();
      join
      ring_settle();
    end

    // shifts while the ring is held in reset must not move the shadow
    ring_rst_n = 1'b0;
    repeat (20) begin
      @(negedge ring_clk);
      ring_en = 1'b1;
      ring_in = 1'($urandom);
    end
    @(negedge ring_clk);
    ring_en    = 1'b0;
    ring_rst_n = 1'b1;
    c = probe_cfg();
    ring_load(ring_image(c), 3);
    update_after(c, null);
    queue_frame(probe_job("frame after the last reset"));
    queue_frame(closing_job());
    drain();

    // a core reset in test_mode acts from the port, and the core then runs
    // normally with scan_en at 0
    fork
      core_reset();
    join_none
    wait_cycles(2);
    test_mode = 1'b1;
    wait (rst_n === 1'b1);
    queue_frame(probe_job("frame after a core reset in test_mode"));
    queue_frame(closing_job());
    drain();
    fork
      core_reset();
    join_none
    wait_cycles(2);
    test_mode = 1'b0;
    wait (rst_n === 1'b1);

    // both outcomes of each sweep must have been reached
    for (int sweep = 0; sweep < 2; sweep++) begin
      taken = 0;
      kept  = 0;
      for (int i = 41 * sweep; i < 41 * sweep + 41; i++) begin
        if (seen[i].outcome == 1)
          taken++;
        if (seen[i].outcome == 0)
          kept++;
      end
      $display("%s reset sweep: %0d trials took the new set, %0d kept the other", (sweep == 0) ? "core" : "ring",
               taken, kept);
      if (taken == 0 || kept == 0)
        fail("a reset sweep did not reach both outcomes of the handshake");
    end
  endtask

  // ===========================================================================
  // Run dr4_handover: frames of 1 and 40 rows, results held back
  // ===========================================================================
  task automatic run_dr4_handover();
    frame_job jobs[$];
    longint   hold_start;
    int       stalled;
    bit       saw_stall;
    int       lengths[6];

    gap_pct = 10;

    // short frames back to back
    for (int i = 0; i < 4; i++)
      jobs.push_back(lattice_job($sformatf("one-row frame %0d", i), 1));
    jobs.push_back(lattice_job("forty-row frame a", 40));
    jobs.push_back(lattice_job("one-row frame 4", 1));
    jobs.push_back(lattice_job("forty-row frame b", 40));
    jobs.push_back(lattice_job("forty-row frame c", 40));
    jobs.push_back(lattice_job("one-row frame 5", 1));
    foreach (jobs[i]) begin
      if (jobs[i].rows == 1) begin
        jobs[i].want_peaks  = 0;
        jobs[i].want_no_fit = 1;
      end
      queue_frame(jobs[i]);
    end
    queue_frame(closing_job());
    drain();
    jobs.delete();

    // results held from the first record on: frames pile up, the input stalls
    res_mode = 2;
    jobs.push_back(lattice_job("held frame 0", 40));
    jobs.push_back(lattice_job("held frame 1", 40));
    jobs.push_back(disks_job("held frame 2", 40, 11, 300));
    jobs.push_back(disks_job("held frame 3", 40, 6, 420));
    for (int i = 4; i < 8; i++)
      jobs.push_back(lattice_job($sformatf("held frame %0d", i), 40));
    if (!results_differ(jobs[2], default_cfg(), jobs[3], default_cfg()))
      fail("held frames 2 and 3 give the same result, so the run cannot see them mixed");
    foreach (jobs[i])
      queue_frame(jobs[i]);
    queue_frame(closing_job());

    while (res_valid !== 1'b1)
      @(negedge clk);
    hold_start = cycle;
    stalled    = 0;
    saw_stall  = 0;
    while (cycle - hold_start < 3 * FRAME_CYCLES) begin
      @(negedge clk);
      if (presenting && !pix_ready)
        stalled++;
      else
        stalled = 0;
      if (stalled == 2000)
        saw_stall = 1;
    end
    if (!saw_stall)
      fail("pixel input never stalled while res_ready was held low for three frame times");
    $display("results held for %0d cycles, %0d rows still queued", cycle - hold_start, row_q.size());
    res_mode = 1;
    res_pct  = 50;
    drain();
    jobs.delete();

    // random lengths, gaps and result back-pressure
    lengths = '{1, 2, 7, 13, 40, 33};
    gap_pct = 25;
    res_pct = 20;
    for (int i = 0; i < 12; i++)
      queue_frame(lattice_job($sformatf("mixed frame %0d", i), lengths[$urandom_range(0, 5)]));
    queue_frame(closing_job());
    drain();
  endtask

  // ===========================================================================
  // Run dr5_fit: singular and saturating fits
  // ===========================================================================
  function automatic frame_job fit_job(string name, int rows, int peaks, int no_fit, int second);
    frame_job job;
    job             = new(pattern::blank(rows), name);
    job.want_peaks  = peaks;
    job.want_no_fit = no_fit;
    job.want_second = second;
    return job;
  endfunction

  task automatic run_dr5_fit();
    frame_job jobs[$];
    frame_job job;
    fit_cfg_t fs;

    gap_pct = 3;

    // 16-pixel reference lattice, direct beam on row 8
    update_after(make_cfg(1500, 1500, 1500, 1500, make_fit(256.0, 8.0, 16.0, 0.0, 0.0, 16.0)), null);
    job = fit_job("vacuum frame", 30, 1, 1, 0);
    pattern::disk(job.f, 8, 256, 300);
    jobs.push_back(job);
    job = fit_job("direct beam and one disk", 30, 2, 1, 0);
    pattern::disk(job.f, 8, 256, 300);
    pattern::disk(job.f, 8, 272, 300);
    jobs.push_back(job);
    job = fit_job("one disk alone", 30, 1, 1, 0);
    pattern::disk(job.f, 24, 272, 300);
    jobs.push_back(job);
    job = fit_job("systematic row", 30, 3, 1, 0);
    pattern::disk(job.f, 8, 256, 300);
    pattern::disk(job.f, 8, 272, 300);
    pattern::disk(job.f, 8, 240, 300);
    jobs.push_back(job);
    job = fit_job("systematic row of orders 0, 1, 2", 30, 3, 1, 0);
    pattern::disk(job.f, 8, 256, 300);
    pattern::disk(job.f, 8, 272, 300);
    pattern::disk(job.f, 8, 288, 300);
    jobs.push_back(job);
    job = fit_job("two disks", 30, 3, 0, 0);
    pattern::disk(job.f, 8, 256, 300);
    pattern::disk(job.f, 8, 272, 300);
    pattern::disk(job.f, 24, 256, 300);
    jobs.push_back(job);
    job = fit_job("three disks, strained", 30, 4, 0, 0);
    pattern::disk(job.f, 8, 256, 300);
    pattern::disk(job.f, 8, 273, 300);
    pattern::disk(job.f, 24, 257, 300);
    pattern::disk(job.f, 24, 274, 300);
    jobs.push_back(job);
    foreach (jobs[i])
      queue_frame(jobs[i]);

    // 40-pixel basis, disks at (32, 16) and (64, 32): D is 1 and E is 0
    job = fit_job("non-proportional systematic row", 42, 3, 1, 0);
    pattern::disk(job.f, 6, 256, 300);
    pattern::disk(job.f, 22, 288, 300);
    pattern::disk(job.f, 38, 320, 300);
    update_after(make_cfg(1500, 1500, 1500, 1500, make_fit(256.0, 6.0, 40.0, 0.0, 0.0, 40.0)), jobs[$]);
    queue_frame(job);
    jobs.push_back(job);

    // pass 1 truncates a near-degenerate set to E = -4096, below 2^28
    fs.origin_x = 24'sd1048576;
    fs.origin_y = 24'sd81920;
    fs.m11      = 16'sd2028;
    fs.m12      = 16'sd1494;
    fs.m21      = -16'sd1131;
    fs.m22      = -16'sd680;
    job = fit_job("tiny first-pass lattice", 50, 5, 1, 0);
    pattern::disk(job.f, 20, 256, 300);
    pattern::disk(job.f, 46, 325, 300);
    pattern::disk(job.f, 30, 194, 300);
    pattern::disk(job.f, 34, 329, 300);
    pattern::disk(job.f, 5, 284, 300);
    update_after(make_cfg(1500, 1500, 1500, 1500, fs), jobs[$]);
    queue_frame(job);
    jobs.push_back(job);

    // pass 2 fits a lattice of about 15 square pixels: the first pass stands
    fs.origin_x = 24'sd1048576;
    fs.origin_y = 24'sd32768;
    fs.m11      = 16'sd566;
    fs.m12      = -16'sd8881;
    fs.m21      = 16'sd12836;
    fs.m22      = 16'sd0;
    job = fit_job("singular second pass", 20, 4, 0, 1);
    pattern::disk(job.f, 8, 256, 300);
    pattern::disk(job.f, 10, 143, 300);
    pattern::disk(job.f, 5, 177, 300);
    pattern::disk(job.f, 11, 361, 300);
    update_after(make_cfg(1500, 1500, 1500, 1500, fs), jobs[$]);
    queue_frame(job);
    jobs.push_back(job);

    // skewed inverse basis: eyy beyond 24 bits
    fs.origin_x = 24'sd1048576;
    fs.origin_y = 24'sd32768;
    fs.m11      = 16'sd28977;
    fs.m12      = 16'sd0;
    fs.m21      = 16'sd31585;
    fs.m22      = 16'sd6461;
    job = fit_job("saturated strain", 34, 3, 0, 0);
    pattern::disk(job.f, 8, 256, 300);
    pattern::disk(job.f, 28, 201, 300);
    pattern::disk(job.f, 12, 205, 300);
    update_after(make_cfg(1500, 1500, 1500, 1500, fs), jobs[$]);
    queue_frame(job);
    jobs.push_back(job);

    // 2-pixel basis: pass 1 orders saturate and the fitted lattice is tiny
    job = fit_job("saturated orders", 30, 4, 1, 0);
    pattern::disk(job.f, 8, 10, 300);
    pattern::disk(job.f, 8, 400, 300);
    pattern::disk(job.f, 24, 10, 300);
    pattern::disk(job.f, 24, 300, 300);
    update_after(make_cfg(1500, 1500, 1500, 1500, make_fit(10.0, 8.0, 2.0, 0.0, 0.0, 2.0)), jobs[$]);
    queue_frame(job);
    jobs.push_back(job);

    queue_frame(closing_job());
    drain();

    job = jobs[jobs.size() - 2];
    if (job.delivered && job.got[47:24] != 24'h7fffff)
      fail($sformatf("saturated strain frame: eyy %h, expected 7fffff", job.got[47:24]));
    job = jobs[5];
    if (job.delivered && job.got[95:0] != '0)
      fail("two disks on the exact 16-pixel basis: strain is not zero");
  endtask

  // ===========================================================================
  // Run dr6_low_dose: low-dose disks, and a band beyond 64 candidates
  // ===========================================================================
  // Eighty disks in band 2 and three in each other band, all 10 pixels or
  // more apart, so that each is a record: band 2 keeps 64 and drops 16.
  function automatic frame_job drop_job();
    frame_job job;
    bse_frame f;
    f = pattern::blank(72);
    for (int i = 0; i < 80; i++) begin
      int r;
      int c;
      r = 6 + 10 * (i / 13);
      c = 260 + 10 * (i % 13);
      pattern::disk(f, r, c, 200 + c - r);
    end
    for (int b = 0; b < 4; b++)
      if (b != 2)
        for (int i = 0; i < 3; i++)
          pattern::disk(f, 10 + 10 * i, 128 * b + 30 + 30 * i, 250);
    job = new(f, "80 candidates in band 2");
    job.want_peaks    = 64;
    job.want_dropped  = 1;
    job.want_overflow = 1;
    return job;
  endfunction

  // Candidates of the model per disk, each taken by its nearest disk centre.
  function automatic void count_per_disk(frame_job job, int threshold, real cx[$], real cy[$]);
    logic [63:0] words[$];
    logic [63:0] trailer;
    int          per_disk[$];
    int          total;
    int          most;
    foreach (cx[n])
      per_disk.push_back(0);
    total = 0;
    for (int b = 0; b < 4; b++) begin
      words.delete();
      engine_records(job.f, b, threshold, words, trailer);
      for (int k = 0; k < words.size(); k += 2) begin
        real x;
        real y;
        real best;
        int  nearest;
        x    = real'(words[k][46:38]) + 128.0 * b;
        y    = real'(words[k][55:47]);
        best = 1.0e9;
        nearest = 0;
        foreach (cx[n])
          if ((x - cx[n]) * (x - cx[n]) + (y - cy[n]) * (y - cy[n]) < best) begin
            best    = (x - cx[n]) * (x - cx[n]) + (y - cy[n]) * (y - cy[n]);
            nearest = n;
          end
        per_disk[nearest]++;
        total++;
      end
    end
    most = 0;
    foreach (per_disk[n]) begin
      if (per_disk[n] > most)
        most = per_disk[n];
      if (per_disk[n] == 0)
        fail($sformatf("%s: the disk at %0.1f, %0.1f gives no candidate", job.name, cx[n], cy[n]));
    end
    $display("%s: %0d candidates on %0d disks, at most %0d on one disk", job.name, total, cx.size(), most);
    if (total > 64)
      fail($sformatf("%s: %0d candidates, more than the peak count can show", job.name, total));
  endfunction

  function automatic int nearest_disk(real x, real y, real cx[$], real cy[$], output real dist2);
    int nearest;
    dist2   = 1.0e9;
    nearest = 0;
    foreach (cx[n])
      if ((x - cx[n]) * (x - cx[n]) + (y - cy[n]) * (y - cy[n]) < dist2) begin
        dist2   = (x - cx[n]) * (x - cx[n]) + (y - cy[n]) * (y - cy[n]);
        nearest = n;
      end
    return nearest;
  endfunction

  // Candidates and records of the model per disk of a lattice frame, for the
  // disks at least 11 pixels inside the sensor. Each goes to the nearest disk
  // centre, or counts as stray beyond 10 pixels from every centre. Every band
  // must hold its records without a drop, and every disk must keep a record.
  function automatic void lattice_figures(frame_job job, int threshold, real ax, real ay, real bx,
                                          real by, real ox, real oy, int radius);
    real         cx[$];
    real         cy[$];
    int          index_i[$];
    int          index_j[$];
    int          cands[$];
    int          records[$];
    cand_t       found[$];
    logic [63:0] words[$];
    logic [63:0] trailer;
    real         dist2;
    int          n;
    int          stray;
    int          disks;
    int          cand_sum;
    int          cand_most;
    int          record_sum;
    int          record_most;
    int          band_records[4];

    lattice_points(ax, ay, bx, by, ox, oy, radius, job.rows, cx, cy, index_i, index_j);
    foreach (cx[k]) begin
      cands.push_back(0);
      records.push_back(0);
    end
    stray = 0;

    // each band, before and after suppression
    for (int b = 0; b < 4; b++) begin
      band_candidates(job.f, b, threshold, 1'b0, found);
      foreach (found[k]) begin
        n = nearest_disk(128.0 * b + found[k].col, real'(found[k].row), cx, cy, dist2);
        if (dist2 <= 100.0)
          cands[n]++;
      end
      engine_records(job.f, b, threshold, words, trailer);
      band_records[b] = words.size() / 2;
      for (int k = 0; k < words.size(); k += 2) begin
        n = nearest_disk(128.0 * b + real'(words[k][46:38]), real'(words[k][55:47]), cx, cy, dist2);
        if (dist2 <= 100.0)
          records[n]++;
        else
          stray++;
      end
      if (trailer[22:7] != 0)
        fail($sformatf("%s: band %0d keeps %0d records and drops %0d in the model", job.name, b,
                       band_records[b], trailer[22:7]));
    end

    // interior disks
    disks       = 0;
    cand_sum    = 0;
    cand_most   = 0;
    record_sum  = 0;
    record_most = 0;
    foreach (cx[k]) begin
      if (cx[k] < 11.0 || cx[k] > 500.0 || cy[k] < 11.0 || cy[k] > 500.0)
        continue;
      disks++;
      cand_sum   += cands[k];
      record_sum += records[k];
      if (cands[k] > cand_most)
        cand_most = cands[k];
      if (records[k] > record_most)
        record_most = records[k];
      if (records[k] == 0)
        fail($sformatf("%s: the disk at %0.1f, %0.1f keeps no record in the model", job.name, cx[k], cy[k]));
    end
    $display("%s: %0d interior disks, candidates per disk %0.2f (at most %0d), records per disk %0.2f (at most %0d), %0d stray records",
             job.name, disks, real'(cand_sum) / real'(disks), cand_most, real'(record_sum) / real'(disks),
             record_most, stray);
    $display("%s: records by band %0d, %0d, %0d, %0d", job.name, band_records[0], band_records[1],
             band_records[2], band_records[3]);
  endfunction

  task automatic run_dr6_low_dose();
    frame_job sparse;
    frame_job square;
    frame_job hexagonal;
    real      cx[$];
    real      cy[$];
    cfg_set_t low;

    gap_pct = 5;
    low     = make_cfg(490, 490, 490, 490, make_fit(160.0, 20.0, 128.0, 0.0, 0.0, 170.0));
    update_after(low, null);

    // one row of four disks, whose candidates all fit in the peak list
    sparse = new(pattern::blank(48), "low-dose row of disks");
    make_pattern(sparse.f, int'($urandom_range(1, 1000000)), 128.0, 0.0, 0.0, 170.0, 160.0, 20.0, 8, 20, 1, 48);
    for (int i = 0; i < 4; i++) begin
      cx.push_back(32.0 + 128.0 * i);
      cy.push_back(20.0);
    end
    count_per_disk(sparse, 490, cx, cy);
    queue_frame(sparse);

    // Full low-dose frames on a square and a hexagonal 40-pixel lattice. Each
    // band holds its records without a drop, but the frame has far more than
    // 64 records in all, so overflow is set.
    square = new(pattern::blank(512), "low-dose square lattice");
    make_low_dose(square.f, int'($urandom_range(1, 1000000)));
    square.want_dropped  = 0;
    square.want_overflow = 1;
    lattice_figures(square, 490, 40.0, 0.0, 0.0, 40.0, 256.0, 256.0, 8);

    hexagonal = new(pattern::blank(512), "low-dose hexagonal lattice");
    make_pattern(hexagonal.f, int'($urandom_range(1, 1000000)), 40.0, 0.0, 20.0, 34.64, 256.0, 256.0,
                 8, 20, 1, 512);
    hexagonal.want_dropped  = 0;
    hexagonal.want_overflow = 1;
    lattice_figures(hexagonal, 490, 40.0, 0.0, 20.0, 34.64, 256.0, 256.0, 8);

    update_after(make_cfg(490, 490, 490, 490, default_cfg().fit), sparse);
    queue_frame(square);
    update_after(make_cfg(490, 490, 490, 490, make_fit(256.0, 256.0, 40.0, 0.0, 20.0, 34.64)), square);
    queue_frame(hexagonal);
    queue_frame(drop_job());
    queue_frame(closing_job());
    drain();
  endtask

  // ===========================================================================
  // Run dr7_seams: equal maxima across seams, sensor edges
  // ===========================================================================
  function automatic frame_job seam_job();
    frame_job job;
    bse_frame f;
    f = pattern::blank(40);
    pattern::twin(f, 10, 127, 20);
    pattern::twin(f, 20, 255, 20);
    pattern::twin(f, 30, 383, 20);
    pattern::disk(f, 10, 2, 200);
    pattern::disk(f, 20, 3, 200);
    pattern::disk(f, 10, 509, 200);
    pattern::disk(f, 20, 508, 200);
    pattern::disk(f, 30, 1, 200);
    pattern::disk(f, 30, 510, 200);
    pattern::disk(f, 20, 125, 200);
    pattern::disk(f, 30, 130, 200);
    pattern::disk(f, 10, 253, 200);
    // 10 rows above the disk at 36, 256, outside its suppression radius
    pattern::disk(f, 26, 258, 200);
    pattern::disk(f, 10, 381, 200);
    pattern::disk(f, 20, 386, 200);
    pattern::disk(f, 36, 127, 200);
    pattern::disk(f, 36, 256, 200);
    job = new(f, "seams and edges");
    job.want_peaks = 13;
    return job;
  endfunction

  // Square plateaus of equal pixels straddling each seam and one corner.
  function automatic frame_job plateau_job();
    frame_job job;
    bse_frame f;
    f = pattern::blank(40);
    add_plateau(f, 8, 126, 4, 4, 150);
    add_plateau(f, 18, 254, 4, 4, 150);
    add_plateau(f, 28, 382, 4, 4, 150);
    add_plateau(f, 18, 60, 2, 2, 600);
    job = new(f, "plateaus across the seams");
    job.want_peaks = 4;
    return job;
  endfunction

  // Eight uneven spots near full scale, two in each band. Their column sums
  // make the moment trees carry in their upper bits, and with few peaks an
  // error in one X still moves the fit.
  function automatic frame_job bright_job(string name);
    frame_job job;
    bse_frame f;
    f = pattern::blank(48);
    pattern::noise(f, 0, 47, 3);
    for (int i = 0; i < 8; i++) begin
      int row;
      int col;
      row = 6 + (i % 4) * 11;
      col = 30 + i * 64 + $urandom_range(0, 20);
      for (int dy = -3; dy <= 3; dy++)
        for (int dx = -3; dx <= 3; dx++)
          pattern::pixel(f, row + dy, col + dx, $urandom_range(1000, 30000) / (1 + dy * dy + dx * dx));
      pattern::pixel(f, row, col, 60000);
    end
    job = new(f, name);
    return job;
  endfunction

  task automatic run_dr7_seams();
    gap_pct  = 5;
    res_mode = 1;
    res_pct  = 60;
    queue_frame(seam_job());
    queue_frame(plateau_job());
    for (int i = 0; i < 16; i++)
      queue_frame(bright_job($sformatf("bright spots %0d", i)));
    queue_frame(closing_job());
    drain();
  endtask

  // ===========================================================================
  // Run sorter_ties: equal S at the 64th place under several timings
  // ===========================================================================
  // 56 strong disks, then 12 of equal S (six in band 1 late in the frame, six
  // in band 2 early), then 10 weak ones. They lie on a 12-pixel grid, each
  // moved by up to a pixel, so that no two come within the suppression radius
  // and each disk is one record. Favour 1 lifts the six band-2 ties by one
  // count, favour 2 only its last two. The band-2 ties share one row, so
  // their slots follow their columns and those two come last.
  localparam int TIE_GRID = 12;

  function automatic int tie_col(int c);
    return 8 + TIE_GRID * c;
  endfunction

  function automatic int nudge();
    return int'($urandom_range(0, 2)) - 1;
  endfunction

  function automatic frame_job tie_job(int favour);
    frame_job job;
    bse_frame f;
    bit       used[4][42];
    int       placed;
    int       value;
    f = pattern::blank(48);

    // grid column 10 lies on the seam of bands 0 and 1
    foreach (used[r, c])
      used[r][c] = (c == 10);

    // ties
    for (int i = 0; i < 6; i++) begin
      used[3][12 + i] = 1;
      used[0][22 + i] = 1;
      pattern::disk(f, 6 + 3 * TIE_GRID + nudge(), tie_col(12 + i) + nudge(), 600);
      pattern::disk(f, 6, tie_col(22 + i) + nudge(),
                    600 + ((favour == 1 || (favour == 2 && i >= 4)) ? 1 : 0));
    end

    // weak disks in bands 0 and 3
    for (int i = 0; i < 10; i++) begin
      int c;
      c = (i < 5) ? 2 * i + 1 : 33 + 2 * (i - 5);
      used[2][c] = 1;
      pattern::disk(f, 6 + 2 * TIE_GRID + nudge(), tie_col(c) + nudge(), 300);
    end

    // strong disks, 14 a band
    for (int b = 0; b < 4; b++) begin
      placed = 0;
      while (placed < 14) begin
        int r;
        int c;
        r = $urandom_range(0, 3);
        c = $urandom_range(0, 41);
        if (used[r][c] || tie_col(c) / 128 != b)
          continue;
        used[r][c] = 1;
        value = 800 + 50 * (14 * b + placed) + $urandom_range(0, 40);
        pattern::disk(f, 6 + TIE_GRID * r + nudge(), tie_col(c) + nudge(), value);
        placed++;
      end
    end

    job = new(f, "equal S at the 64th place");
    job.want_peaks    = 64;
    job.want_overflow = 1;
    job.want_dropped  = 0;
    return job;
  endfunction

  task automatic run_sorter_ties();
    frame_job ties[$];
    frame_job tie;
    frame_job other;
    cfg_set_t c12;
    int       state;
    int       gaps[4];
    int       readies[4];

    c12   = make_cfg(1500, 1500, 1500, 1500, make_fit(248.0, 18.0, 12.0, 0.0, 0.0, 12.0));
    state = $urandom;
    void'($urandom(state));
    tie   = tie_job(0);
    void'($urandom(state));
    other = tie_job(1);
    if (!results_differ(tie, c12, other, c12))
      fail("the tie frame gives the same result when band 2 wins the tie");
    void'($urandom(state));
    other = tie_job(2);
    if (!results_differ(tie, c12, other, c12))
      fail("the tie frame gives the same result when the higher records of band 2 win");
    void'($urandom(state + 1));
    update_after(c12, null);

    // each copy follows a frame whose refine reads the banks meanwhile
    gaps    = '{0, 30, 0, 60};
    readies = '{100, 40, 100, 15};
    for (int p = 0; p < 4; p++) begin
      frame_job copy;
      copy      = new(tie.f, $sformatf("equal S, pattern %0d", p));
      copy.want_peaks    = 64;
      copy.want_overflow = 1;
      copy.want_dropped  = 0;
      gap_pct   = gaps[p];
      res_mode  = 1;
      res_pct   = readies[p];
      if (p >= 2)
        queue_frame(disks_job($sformatf("busy frame %0d", p), 40, 40, 500));
      queue_frame(copy);
      ties.push_back(copy);
      wait_pixels_sent();
    end
    queue_frame(closing_job());
    drain();
    foreach (ties[i])
      if (ties[i].delivered && ties[i].got[95:0] != ties[0].got[95:0])
        fail($sformatf("%s: strain differs from the first copy", ties[i].name));
  endtask

  // ===========================================================================
  // Run ring_update: shifting, updates and thresholds per frame
  // ===========================================================================
  task automatic run_ring_update();
    frame_job b1;
    frame_job b2;
    frame_job b3;
    cfg_set_t low;
    cfg_set_t high;
    cfg_set_t other;
    real      e0;
    int       levels[4];

    low   = make_cfg(500, 500, 500, 500, default_cfg().fit);
    high  = make_cfg(5000, 5000, 5000, 5000, default_cfg().fit);
    other = make_cfg(700, 900, 1100, 1300, make_fit(256.0, 20.0, 39.0, 1.0, -1.0, 39.5));

    // shifting and read-back, with ring_en high in the request cycle
    ring_load(ring_image(other));
    ring_read_status();
    ring_request(e0, 1'b1);
    ring_finish(other);
    ring_read_status();
    ring_update(low);

    // threshold raised between two frames: the earlier one keeps 500
    b1 = late_disk_job("frame before the raise", 5);
    b2 = late_disk_job("frame after the raise", 4);
    if (!results_differ(b1, low, b2, high))
      fail("the late disk does not change the result, so the run cannot see the threshold");
    queue_frame(b1);
    queue_frame(b2);
    ring_load(ring_image(high));
    wait_started(b1);
    while (row_q.size() > b2.rows || (cur_row != null && cur_row.job == b1 && cur_row.row < b1.rows - 1))
      @(negedge clk);
    ring_request(e0);
    ring_finish(high);

    // update in the last rows of a frame, for the next one
    b3 = late_disk_job("frame after the lowering", 5);
    queue_frame(b3);
    ring_load(ring_image(low));
    wait_started(b2);
    while (row_q.size() > b3.rows + 2)
      @(negedge clk);
    ring_request(e0);
    ring_finish(low);

    // two updates before a frame start: the second one wins
    wait_started(b3);
    ring_update(high);
    ring_update(other);
    queue_frame(late_disk_job("frame after two updates", 5));
    queue_frame(closing_job());
    drain();
    ring_read_status();

    // each frame with its own thresholds
    levels = '{500, 1500, 2100, 5000};
    for (int i = 0; i < 4; i++) begin
      frame_job job;
      job = late_disk_job($sformatf("frame with threshold %0d", levels[i]), (levels[i] <= 2002) ? 5 : 4);
      update_after(make_cfg(levels[i], levels[i], levels[i], levels[i], default_cfg().fit), null);
      queue_frame(job);
      wait_started(job);
    end
    queue_frame(closing_job());
    drain();

    // update between scans: frame 0 of the next scan takes it
    core_reset();
    wait_cycles(10);
    ring_update(low);
    queue_frame(late_disk_job("frame 0 of the next scan", 5));
    queue_frame(closing_job());
    drain();
    ring_read_status();
  endtask

  // ===========================================================================
  // Run framing: top framing errors and beats outside a frame
  // ===========================================================================
  task automatic run_framing();
    frame_job bad;
    frame_job good;


    // beats before the first frame start
    queue_loose_rows(pattern::blank(1), 1, 10);
    wait_pixels_sent();
    ring_update(default_cfg());

    // a full frame with an early pix_eol, a pix_sof inside a row and a
    // missing pix_eol
    bad                 = lattice_job("full frame with top framing errors", 512);
    bad.eol_error_row   = 100;
    bad.sof_midrow_row  = 200;
    bad.eol_missing_row = 300;
    queue_frame(bad);
    drain();
    if (bad.delivered && !bad.got[121])
      fail("framing error at the top not flagged in the result");
    ring_read_status();

    // beats after the frame ended, then a frame start 37 beats into a row
    queue_loose_rows(bad.f, 1, 37);
    good = lattice_job("full frame after loose beats", 512);
    queue_frame(good);
    drain();
    if (good.delivered && good.got[121])
      fail("framing error flagged on a clean frame");
    ring_update(default_cfg());
    ring_read_status();
    if (beats_discarded != 47)
      fail($sformatf("bench counted %0d discarded beats, expected 47", beats_discarded));

    // short frames with errors, then one without
    bad                = lattice_job("short frame with an early pix_eol", 20);
    bad.eol_error_row  = 3;
    queue_frame(bad);
    bad                = lattice_job("short frame with pix_sof inside a row", 20);
    bad.sof_midrow_row = 5;
    queue_frame(bad);
    queue_frame(lattice_job("short frame", 20));
    queue_frame(closing_job());
    drain();
    ring_update(default_cfg());
    ring_read_status();
  endtask

  // ===========================================================================
  // Run random: mixed traffic
  // ===========================================================================
  task automatic run_random();
    frame_job job;
    int       lengths[8];
    int       frames;
    cfg_set_t c;

    lengths = '{1, 3, 9, 24, 40, 40, 57, 64};
    frames  = 30;
    for (int i = 0; i < frames; i++) begin
      gap_pct  = $urandom_range(0, 30);
      res_mode = 1;
      res_pct  = $urandom_range(10, 100);
      if ($urandom_range(0, 1) != 0)
        job = lattice_job($sformatf("random frame %0d", i), lengths[$urandom_range(0, 7)],
                          34.0 + real'($urandom_range(0, 8)));
      else
        job = disks_job($sformatf("random frame %0d", i), lengths[$urandom_range(3, 7)],
                        $urandom_range(0, 40), $urandom_range(100, 1000));
      if ($urandom_range(0, 5) == 0)
        job.eol_error_row = $urandom_range(0, job.rows - 1);
      queue_frame(job);
      if ($urandom_range(0, 3) == 0) begin
        c = make_cfg($urandom_range(800, 4000), $urandom_range(800, 4000),
                     $urandom_range(800, 4000), $urandom_range(800, 4000),
                     make_fit(250.0 + real'($urandom_range(0, 12)), 250.0 + real'($urandom_range(0, 12)),
                              38.0 + real'($urandom_range(0, 4)), real'($urandom_range(0, 2)) - 1.0,
                              real'($urandom_range(0, 2)) - 1.0, 38.0 + real'($urandom_range(0, 4))));
        ring_update(c);
      end
      if (i == frames / 2) begin
        wait_rows_left(job.rows / 2);
        core_reset();
        wait_cycles(5);
      end
      wait_rows_left(40);
    end
    queue_frame(closing_job());
    drain();
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  task automatic init_bench();
    errors          = 0;
    armed           = 0;
    quiet_cycles    = 0;
    presenting      = 0;
    accept_pending  = 0;
    take_pending    = 0;
    held            = 0;
    cur_row         = null;
    cur_beat        = 0;
    open_job        = null;
    gap_pct         = 0;
    junk_when_idle  = 1;
    res_mode        = 0;
    res_pct         = 100;
    upd_window      = 0;
    sof_waiting     = 0;
    ring_known_ok   = 0;
    status_valid    = 0;
    reset_flushed   = 0;
    results_checked = 0;
    beats_discarded = 0;
    last_beat_ns    = 0.0;
    cycle           = 0;
    pix_valid       = 1'b0;
    pix_data        = '0;
    pix_sof         = 1'b0;
    pix_eol         = 1'b0;
    res_ready       = 1'b0;
    ring_en         = 1'b0;
    ring_upd        = 1'b0;
    ring_in         = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    flush_core_state();
  endtask

  // Both resets asserted at once from a random state, with random inputs
  // while they are held, then released no earlier than their minimum lengths.
  task automatic power_up(int junk_cycles);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #0.5;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (junk_cycles / 6 + 1) begin
          @(negedge ring_clk);
          ring_en  = 1'($urandom);
          ring_in  = 1'($urandom);
          ring_upd = 1'($urandom);
        end
        @(negedge ring_clk);
        ring_en  = 1'b0;
        ring_upd = 1'b0;
        ring_in  = 1'b0;
        if ($realtime < RING_RST_NS + 0.5)
          #(RING_RST_NS + 0.5 - $realtime);
        ring_rst_n = 1'b1;
      end
    join_none
    // From a random two-state start, a flop whose reset was already low sees
    // no reset edge and clears only on its first (gated) clock edge, so the
    // outputs are judged from the fourth cycle of this first reset on.
    repeat (junk_cycles + 3) @(posedge clk);
    armed = 1;
    repeat (RST_CYCLES - 3) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
    wait (ring_rst_n === 1'b1);
    @(negedge clk);
  endtask

  initial begin
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    clk_period_ns = 6.4;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    ring_phase_ns = 1.0 + real'($urandom_range(0, 37000)) / 1000.0;
    time_limit_ns = 4.0e6;
    init_bench();
    clk      = 1'b0;
    ring_clk = 1'b0;
    rst_n    = 1'b0;
    ring_rst_n = 1'b0;
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(time_limit_ns);
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, time_limit_ns));
        finish_bench();
      end
    join_none

    $display("test %s seed %0d clk %0.3f ns ring phase %0.3f ns", test_name, seed, clk_period_ns, ring_phase_ns);
    case (test_name)
      "workload":     begin power_up(0);                        run_workload();     end
      "dr1_burst":    begin power_up(0);                        run_dr1_burst();    end
      "dr2_idle":     begin power_up(0);                        run_dr2_idle();     end
      "dr3_resets":   begin power_up($urandom_range(20, 200));  run_dr3_resets();   end
      "dr4_handover": begin power_up(0);                        run_dr4_handover(); end
      "dr5_fit":      begin power_up(0);                        run_dr5_fit();      end
      "dr6_low_dose": begin power_up(0);                        run_dr6_low_dose(); end
      "dr7_seams":    begin power_up(0);                        run_dr7_seams();    end
      "sorter_ties":  begin power_up(0);                        run_sorter_ties();  end
      "ring_update":  begin power_up(0);                        run_ring_update();  end
      "framing":      begin power_up(0);                        run_framing();      end
      "random":       begin power_up($urandom_range(0, 100));   run_random();       end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
