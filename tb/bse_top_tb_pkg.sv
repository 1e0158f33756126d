// ============================================================================
// bse_top_tb_pkg.sv : frames, configurations and jobs of the top testbench
// ============================================================================

package bse_top_tb_pkg;

  import bse_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Configuration sets
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [3:0][21:0] threshold;
    fit_cfg_t         fit;
  } cfg_set_t;

  localparam int RING_BITS = 240;

  function automatic int inverse_term(real value);
    int term;
    term = $rtoi(value * 65536.0);
    return (term > 32767) ? 32767 : (term < -32768) ? -32768 : term;
  endfunction

  function automatic fit_cfg_t make_fit(real ox, real oy, real ax, real ay, real bx, real by);
    fit_cfg_t c;
    real det;
    det = ax * by - bx * ay;
    c.origin_x = 24'($rtoi(ox * 4096.0));
    c.origin_y = 24'($rtoi(oy * 4096.0));
    c.m11      = 16'(inverse_term(by / det));
    c.m12      = 16'(inverse_term(-bx / det));
    c.m21      = 16'(inverse_term(-ay / det));
    c.m22      = 16'(inverse_term(ax / det));
    return c;
  endfunction

  function automatic cfg_set_t make_cfg(int t0, int t1, int t2, int t3, fit_cfg_t fit);
    cfg_set_t c;
    c.threshold[0] = 22'(t0);
    c.threshold[1] = 22'(t1);
    c.threshold[2] = 22'(t2);
    c.threshold[3] = 22'(t3);
    c.fit          = fit;
    return c;
  endfunction

  function automatic cfg_set_t default_cfg();
    fit_cfg_t fit;
    fit.origin_x = 24'd1048576;
    fit.origin_y = 24'd1048576;
    fit.m11      = 16'sd1638;
    fit.m12      = 16'sd0;
    fit.m21      = 16'sd0;
    fit.m22      = 16'sd1638;
    return make_cfg(1500, 1500, 1500, 1500, fit);
  endfunction

  function automatic logic [RING_BITS-1:0] ring_image(cfg_set_t c);
    logic [RING_BITS-1:0] r;
    r          = '0;
    r[61:40]   = c.threshold[0];
    r[83:62]   = c.threshold[1];
    r[105:84]  = c.threshold[2];
    r[127:106] = c.threshold[3];
    r[151:128] = c.fit.origin_x;
    r[175:152] = c.fit.origin_y;
    r[191:176] = c.fit.m11;
    r[207:192] = c.fit.m12;
    r[223:208] = c.fit.m21;
    r[239:224] = c.fit.m22;
    return r;
  endfunction

  function automatic string cfg_string(cfg_set_t c);
    return $sformatf("thr %0d/%0d/%0d/%0d origin %0d,%0d m %0d %0d %0d %0d",
                     c.threshold[0], c.threshold[1], c.threshold[2], c.threshold[3],
                     c.fit.origin_x, c.fit.origin_y, c.fit.m11, c.fit.m12, c.fit.m21, c.fit.m22);
  endfunction

  function automatic void cfg_thresholds(cfg_set_t c, output int t[4]);
    for (int b = 0; b < 4; b++)
      t[b] = int'(c.threshold[b]);
  endfunction

  // ---------------------------------------------------------------------------
  // Result fields
  // ---------------------------------------------------------------------------
  function automatic string result_string(logic [127:0] r);
    return $sformatf("frame %0d peaks %0d no_fit %0b second %0b ferr %0b dropped %0b overflow %0b rsv %h exx %0d eyy %0d exy %0d rot %0d",
                     r[111:96], r[118:112], r[119], r[120], r[121], r[122], r[123], r[127:124],
                     $signed(r[23:0]), $signed(r[47:24]), $signed(r[71:48]), $signed(r[95:72]));
  endfunction

  // ---------------------------------------------------------------------------
  // Frame building
  // ---------------------------------------------------------------------------
  // Static methods keep the simulator from copying these loops into every
  // caller.
  class pattern;

    static function bse_frame blank(int rows);
      bse_frame f;
      f = new(rows);
      return f;
    endfunction

    static function void pixel(bse_frame f, int row, int col, int value);
      f.add(row, col, value);
    endfunction

    // Radius-2 disk of 13 pixels: its 5 x 5 box sum peaks only at the centre.
    static function void disk(bse_frame f, int row, int col, int value);
      for (int dy = -2; dy <= 2; dy++)
        for (int dx = -2; dx <= 2; dx++)
          if (dy * dy + dx * dx <= 4)
            pixel(f, row + dy, col + dx, value);
    endfunction

    // Two equal columns at col and col + 1, peaked on row, so that the box sums
    // tie exactly between col and col + 1 and nowhere else.
    static function void twin(bse_frame f, int row, int col, int value);
      int across[3];
      int down[5];
      across = '{4, 2, 1};
      down   = '{1, 2, 4, 2, 1};
      for (int dy = -2; dy <= 2; dy++)
        for (int k = 0; k < 3; k++) begin
          pixel(f, row + dy, col - k, value * across[k] * down[dy + 2]);
          pixel(f, row + dy, col + 1 + k, value * across[k] * down[dy + 2]);
        end
    endfunction

    static function void noise(bse_frame f, int row_lo, int row_hi, int max_count);
      for (int r = row_lo; r <= row_hi; r++)
        for (int c = 0; c < 512; c++)
          pixel(f, r, c, int'($urandom_range(0, max_count)));
    endfunction

    static function bse_frame lattice(int seed, int rows, real spacing, real strain, real angle,
                                      real ox, real oy, int counts);
      bse_frame f;
      real ax, ay, bx, by;
      f  = blank(rows);
      ax = spacing * (1.0 + strain) * $cos(angle);
      ay = spacing * (1.0 + strain) * $sin(angle);
      bx = -spacing * $sin(angle);
      by = spacing * $cos(angle);
      make_pattern(f, seed, ax, ay, bx, by, ox, oy, 4, counts, 2, rows);
      return f;
    endfunction

    // ---------------------------------------------------------------------------
    // Bus format: band b carries p_b(2j) low and p_b(2j+1) high in beat j
    // ---------------------------------------------------------------------------
    static function logic [127:0] beat(bse_frame f, int row, int j);
      logic [127:0] word;
      for (int b = 0; b < 4; b++)
        for (int h = 0; h < 2; h++) begin
          int i, col;
          i   = 2 * j + h;
          col = (b % 2 == 0) ? 128 * b + i : 128 * b + 127 - i;
          word[32 * b + 16 * h +: 16] = f.pix[row][col];
        end
      return word;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Configuration that a frame may have used
  // ---------------------------------------------------------------------------
  // A set stays open between candidates until a result tells them apart.
  class cfg_var;
    cfg_set_t options[$];
    cfg_var   parent;

    function new(cfg_var parent = null);
      this.parent = parent;
    endfunction

    static function cfg_var fixed(cfg_set_t c);
      cfg_var v;
      v = new;
      v.options.push_back(c);
      return v;
    endfunction

    static function cfg_var either(cfg_var parent, cfg_set_t c);
      cfg_var v;
      v = new(parent);
      v.options.push_back(c);
      return v;
    endfunction

    function void candidates(ref cfg_set_t out[$]);
      if (parent != null)
        parent.candidates(out);
      foreach (options[i]) begin
        bit seen;
        seen = 0;
        foreach (out[k])
          if (out[k] == options[i])
            seen = 1;
        if (!seen)
          out.push_back(options[i]);
      end
    endfunction

    function void resolve(cfg_set_t c);
      options.delete();
      options.push_back(c);
      parent = null;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Frame job and row command
  // ---------------------------------------------------------------------------
  class frame_job;
    bse_frame f;
    int       rows;
    string    name;
    int       eol_error_row;
    int       eol_missing_row;
    int       sof_midrow_row;
    int       want_peaks;
    int       want_no_fit;
    int       want_second;
    int       want_overflow;
    int       want_dropped;

    int       number;
    cfg_var   cv;
    longint   start_cycle;
    real      start_ns;
    bit       started;
    bit       closed;
    bit       early_closed;
    bit       top_error;
    bit       delivered;
    logic [127:0] got;
    int       outcome;

    function new(bse_frame f, string name, int rows = -1);
      this.f          = f;
      this.name       = name;
      this.rows       = (rows < 0) ? f.rows : rows;
      eol_error_row   = -1;
      eol_missing_row = -1;
      sof_midrow_row  = -1;
      want_peaks      = -1;
      want_no_fit     = -1;
      want_second     = -1;
      want_overflow   = -1;
      want_dropped    = -1;
      started         = 0;
      closed          = 0;
      early_closed    = 0;
      top_error       = 0;
      delivered       = 0;
      outcome         = -1;
    endfunction

    function bit framing_error();
      return top_error || early_closed;
    endfunction
  endclass

  class row_cmd;
    frame_job job;
    bse_frame f;
    int       row;
    bit       sof;
    int       beats;
    int       eol_beat;
    int       sof_beat;

    function new(frame_job job, bse_frame f, int row, bit sof, int beats = 64);
      this.job   = job;
      this.f     = f;
      this.row   = row;
      this.sof   = sof;
      this.beats = beats;
      eol_beat   = beats - 1;
      sof_beat   = -1;
    endfunction
  endclass

endpackage
