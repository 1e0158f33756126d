// ============================================================================
// bse_model_pkg.sv : bit-accurate reference model of the strain engine
// ============================================================================

package bse_model_pkg;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef logic [15:0] pix_t;

  typedef struct packed {
    logic signed [23:0] origin_x;
    logic signed [23:0] origin_y;
    logic signed [15:0] m11;
    logic signed [15:0] m12;
    logic signed [15:0] m21;
    logic signed [15:0] m22;
  } fit_cfg_t;

  // Fit arithmetic is carried in 96 bits, well above the 66 bits it needs
  typedef logic signed [95:0] wide_t;

  // One candidate of a band, in stream order
  typedef struct {
    int row;
    int stream_col;
    int col;
    int centre;
    int s;
    int x;
    int y;
  } cand_t;

  localparam int STREAM_WIDTH = 134;
  localparam int STORE_SLOTS  = 64;

  // Candidate suppression (specification 3.6): radius in pixels (Chebyshev
  // distance) and entries of the table of held candidates
  localparam int SUPPRESS_RADIUS = 9;
  localparam int SUPPRESS_SLOTS  = 7;

  // ==========================================================================
  // Frame
  // ==========================================================================
  class bse_frame;
    pix_t pix [512][512];
    int   rows;

    function new(int rows = 512);
      clear(rows);
    endfunction

    function void clear(int rows = 512);
      this.rows = rows;
      foreach (pix[r, c])
        pix[r][c] = '0;
    endfunction

    function void copy_from(bse_frame other);
      rows = other.rows;
      foreach (pix[r, c])
        pix[r][c] = other.pix[r][c];
    endfunction

    // Saturating add of counts to one pixel, outside pixels ignored
    function void add(int row, int col, int counts);
      int sum;
      if (row < 0 || row >= 512 || col < 0 || col >= 512)
        return;
      sum = int'(pix[row][col]) + counts;
      if (sum > 65535)
        sum = 65535;
      if (sum < 0)
        sum = 0;
      pix[row][col] = pix_t'(sum);
    endfunction
  endclass

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Deterministic generator (splitmix64), the same on every simulator
  class bse_rng;
    logic [63:0] state;

    function new(int seed = 1);
      state = 64'h2545_F491_4F6C_DD1D ^ {32'h0, seed};
    endfunction

    function logic [63:0] next();
      logic [63:0] z;
      state = state + 64'h9E37_79B9_7F4A_7C15;
      z = state;
      z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      return z ^ (z >> 31);
    endfunction

    // Uniform in [0, 1)
    function real uniform();
      logic [63:0] z;
      z = next() >> 11;
      return real'(longint'(z)) / 9007199254740992.0;
    endfunction

    // Uniform integer in [low, high]
    function int range(int low, int high);
      logic [63:0] z;
      z = next();
      return low + int'(z[31:0] % (high - low + 1));
    endfunction

    // Poisson sample, exact, in pieces of mean 30 or less
    function int poisson(real mean);
      real rest;
      real piece;
      real limit;
      real product;
      int  total;
      int  count;
      total = 0;
      rest  = mean;
      while (rest > 0.0) begin
        piece   = (rest > 30.0) ? 30.0 : rest;
        rest    = rest - piece;
        limit   = $exp(-piece);
        product = uniform();
        count   = 0;
        while (product > limit) begin
          product = product * uniform();
          count++;
        end
        total += count;
      end
      return total;
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================
  class bse_model;

    // ------------------------------------------------------------------------
    // Band geometry
    // ------------------------------------------------------------------------
    static function bit band_reverse_of(int band);
      return band == 1 || band == 3;
    endfunction

    static function bit band_edge_of(int band);
      return band == 0 || band == 3;
    endfunction

    // Pixel p_b(i) of a row: scan position i of band b
    static function pix_t scan_pixel(bse_frame f, int band, int row, int i);
      if (band_reverse_of(band))
        return f.pix[row][128 * band + 127 - i];
      return f.pix[row][128 * band + i];
    endfunction

    // Stream column s of band b, halo sources by band
    static function pix_t stream_pixel(bse_frame f, int band, int row, int s);
      int m;
      if (s >= 3 && s <= 130)
        return scan_pixel(f, band, row, s - 3);
      if (s < 3) begin
        m = s;
        case (band)
          1:       return scan_pixel(f, 2, row, 2 - m);
          2:       return scan_pixel(f, 1, row, 2 - m);
          default: return '0;
        endcase
      end
      m = s - 131;
      case (band)
        0:       return scan_pixel(f, 1, row, 127 - m);
        1:       return scan_pixel(f, 0, row, 127 - m);
        2:       return scan_pixel(f, 3, row, 127 - m);
        default: return scan_pixel(f, 2, row, 127 - m);
      endcase
    endfunction

    // Band-local sensor column of stream column s
    static function int local_col(bit reverse, int s);
      return reverse ? 130 - s : s - 3;
    endfunction

    // Stream column of band-local sensor column c
    static function int stream_col_of(bit reverse, int c);
      return reverse ? 130 - c : c + 3;
    endfunction

    // ------------------------------------------------------------------------
    // Pixel streams
    // ------------------------------------------------------------------------
    static function logic [127:0] top_beat(bse_frame f, int row, int j);
      logic [127:0] beat;
      for (int b = 0; b < 4; b++)
        beat[32 * b +: 32] = {scan_pixel(f, b, row, 2 * j + 1), scan_pixel(f, b, row, 2 * j)};
      return beat;
    endfunction

    static function logic [31:0] engine_beat(bse_frame f, int band, int row, int k);
      return {stream_pixel(f, band, row, 2 * k + 1), stream_pixel(f, band, row, 2 * k)};
    endfunction

    // ------------------------------------------------------------------------
    // Moments and peak test
    // ------------------------------------------------------------------------
    // Work planes of one band stream, shared by the functions below
    static int plane_pix  [512][134];
    static int plane_col7 [512][134];
    static int plane_coly [512][134];
    static int plane_col5 [512][134];
    static int plane_box5 [512][134];

    static function void load_stream(bse_frame f, int band);
      for (int r = 0; r < f.rows; r++)
        for (int s = 0; s < STREAM_WIDTH; s++)
          plane_pix[r][s] = int'(stream_pixel(f, band, r, s));
    endfunction

    // Candidates of the loaded stream in stream order, all of them (no cap).
    // raw_test replaces the 5 x 5 box-sum test by the same test on raw pixels.
    static function void stream_candidates(int rows, bit reverse, bit edge_rule, int threshold,
                                           bit raw_test, ref cand_t found[$]);
      int left_ex;
      int right_ex;
      int centre_value;
      int value;
      int s;
      int x;
      int y;
      bit peak;
      cand_t c;

      found.delete();
      if (rows < 7)
        return;

      // column sums
      for (int r = 2; r <= rows - 3; r++)
        for (int col = 0; col < STREAM_WIDTH; col++) begin
          plane_col5[r][col] = 0;
          for (int dy = -2; dy <= 2; dy++)
            plane_col5[r][col] += plane_pix[r + dy][col];
        end
      for (int r = 3; r <= rows - 4; r++)
        for (int col = 0; col < STREAM_WIDTH; col++) begin
          plane_col7[r][col] = 0;
          plane_coly[r][col] = 0;
          for (int dy = -3; dy <= 3; dy++) begin
            plane_col7[r][col] += plane_pix[r + dy][col];
            plane_coly[r][col] += dy * plane_pix[r + dy][col];
          end
        end

      // 5 x 5 box sums
      for (int r = 2; r <= rows - 3; r++)
        for (int col = 2; col <= STREAM_WIDTH - 3; col++) begin
          plane_box5[r][col] = 0;
          for (int dx = -2; dx <= 2; dx++)
            plane_box5[r][col] += plane_col5[r][col + dx];
        end

      left_ex  = reverse ? 1 : -1;
      right_ex = -left_ex;

      for (int r = 3; r <= rows - 4; r++)
        for (int col = 3; col <= 130; col++) begin
          if (edge_rule && col <= 5)
            continue;

          // sensor-order 3 x 3 maximum
          centre_value = raw_test ? plane_pix[r][col] : plane_box5[r][col];
          peak = 1'b1;
          for (int ex = -1; ex <= 1; ex++) begin
            value = raw_test ? plane_pix[r - 1][col + ex] : plane_box5[r - 1][col + ex];
            if (!(centre_value > value))
              peak = 1'b0;
            value = raw_test ? plane_pix[r + 1][col + ex] : plane_box5[r + 1][col + ex];
            if (!(centre_value >= value))
              peak = 1'b0;
          end
          value = raw_test ? plane_pix[r][col + left_ex] : plane_box5[r][col + left_ex];
          if (!(centre_value > value))
            peak = 1'b0;
          value = raw_test ? plane_pix[r][col + right_ex] : plane_box5[r][col + right_ex];
          if (!(centre_value >= value))
            peak = 1'b0;
          if (!peak)
            continue;

          // moments
          s = 0;
          x = 0;
          y = 0;
          for (int dx = -3; dx <= 3; dx++) begin
            s += plane_col7[r][col + dx];
            x += dx * plane_col7[r][col + dx];
            y += plane_coly[r][col + dx];
          end
          if (reverse)
            x = -x;
          if (s < threshold)
            continue;

          c.row        = r;
          c.stream_col = col;
          c.col        = local_col(reverse, col);
          c.centre     = plane_pix[r][col];
          c.s          = s;
          c.x          = x;
          c.y          = y;
          found.push_back(c);
        end
    endfunction

    static function void band_candidates(bse_frame f, int band, int threshold, bit raw_test,
                                         ref cand_t found[$]);
      load_stream(f, band);
      stream_candidates(f.rows, band_reverse_of(band), band_edge_of(band), threshold, raw_test,
                        found);
    endfunction

    // ------------------------------------------------------------------------
    // Records
    // ------------------------------------------------------------------------
    static function logic [63:0] record_word0(cand_t c);
      logic [63:0] word;
      word        = '0;
      word[15:0]  = c.centre[15:0];
      word[37:16] = c.s[21:0];
      word[46:38] = c.col[8:0];
      word[55:47] = c.row[8:0];
      return word;
    endfunction

    static function logic [63:0] record_word1(cand_t c);
      logic [63:0] word;
      word        = '0;
      word[22:0]  = c.x[22:0];
      word[45:23] = c.y[22:0];
      return word;
    endfunction

    static function logic [63:0] trailer_word(int count, int drops, int frame_number,
                                              bit framing_error);
      logic [63:0] word;
      word        = '0;
      word[6:0]   = count[6:0];
      word[22:7]  = (drops > 65535) ? 16'hFFFF : drops[15:0];
      word[38:23] = frame_number[15:0];
      word[39]    = framing_error;
      return word;
    endfunction

    // Link words of one band from its candidate list, and the count and drop
    // fields. lost counts the candidates that the suppression table had no
    // room for; they are drops as well.
    static function void candidate_records(ref cand_t found[$], ref logic [63:0] words[$],
                                           output logic [63:0] trailer_fields, input int lost = 0);
      int kept;
      words.delete();
      kept = (found.size() > STORE_SLOTS) ? STORE_SLOTS : found.size();
      for (int k = 0; k < kept; k++) begin
        words.push_back(record_word0(found[k]));
        words.push_back(record_word1(found[k]));
      end
      trailer_fields = trailer_word(kept, found.size() - kept + lost, 0, 1'b0);
    endfunction

    // ------------------------------------------------------------------------
    // Suppression (specification 3.6)
    // ------------------------------------------------------------------------
    // Radius and table size are variables here so that a study can sweep
    // them; the design's values are SUPPRESS_RADIUS and SUPPRESS_SLOTS.
    static int suppress_radius = SUPPRESS_RADIUS;
    static int suppress_slots  = SUPPRESS_SLOTS;
    // Slots of a store half; a study may lift it
    static int suppress_cap    = STORE_SLOTS;
    // Most entries that the table held at once in the last call
    static int suppress_peak;

    // Entry e is beaten by the later candidate c: larger S, or equal S and c
    // first in sensor raster order (same row, lower sensor column)
    // A study variant: an entry keeps the position of the first candidate of
    // its slot, and equal S never replaces it
    static bit suppress_anchored = 0;

    static function bit suppress_beats(cand_t c, cand_t e);
      if (suppress_anchored)
        return c.s > e.s;
      return (c.s > e.s) || (c.s == e.s && c.row == e.row && c.col < e.col);
    endfunction

    // Candidates in stream order in, the store's records in slot order out.
    // The table has suppress_slots numbered entries, each the row, column, S
    // and slot of a record that a later candidate may still replace. A
    // candidate is compared with the live entries within the radius
    // (Chebyshev distance, rows and band-local columns). If one of them beats
    // it, it is discarded. If it beats every one of them, it replaces the
    // record and the entry of the lowest-numbered one, and the others stay.
    // With none within the radius it takes the next slot and the lowest free
    // entry, or only the slot when no entry is free, or is dropped and
    // counted when the 64 slots are taken. An entry is free once the scan has
    // passed its row plus the radius; the table starts empty in each frame.
    static int suppress_replaced_more;   // candidates within the radius of two or more entries

    static function void suppress(ref cand_t found[$], ref cand_t kept[$], output int lost);
      cand_t entry[];
      bit    used[];
      int    slot_of[];
      int    r;
      int    first;
      int    free;
      int    in_range;
      int    held;
      bit    beaten;
      cand_t c;
      r = suppress_radius;
      entry   = new[suppress_slots];
      used    = new[suppress_slots];
      slot_of = new[suppress_slots];
      lost = 0;
      suppress_peak = 0;
      suppress_replaced_more = 0;
      kept.delete();
      foreach (found[n]) begin
        c = found[n];
        beaten   = 1'b0;
        in_range = 0;
        first    = -1;
        free     = -1;
        held     = 0;
        for (int k = 0; k < suppress_slots; k++) begin
          if (used[k] && c.row > entry[k].row + r)
            used[k] = 1'b0;
          if (!used[k]) begin
            if (free < 0)
              free = k;
            continue;
          end
          held++;
          if (c.row - entry[k].row <= r && c.col - entry[k].col <= r &&
              entry[k].col - c.col <= r) begin
            in_range++;
            if (!suppress_beats(c, entry[k]))
              beaten = 1'b1;
            if (first < 0)
              first = k;
          end
        end
        if (beaten)
          continue;
        if (first >= 0) begin
          if (in_range > 1)
            suppress_replaced_more++;
          kept[slot_of[first]] = c;
          if (suppress_anchored)
            entry[first].s = c.s;
          else
            entry[first] = c;
          continue;
        end
        if (kept.size() >= suppress_cap) begin
          lost++;
          continue;
        end
        kept.push_back(c);
        if (free >= 0) begin
          entry[free]   = c;
          used[free]    = 1'b1;
          slot_of[free] = kept.size() - 1;
          held++;
        end
        if (held > suppress_peak)
          suppress_peak = held;
      end
    endfunction

    static function void engine_records(bse_frame f, int band, int threshold,
                                        ref logic [63:0] words[$],
                                        output logic [63:0] trailer_fields);
      cand_t found[$];
      cand_t kept[$];
      int    lost;
      band_candidates(f, band, threshold, 1'b0, found);
      suppress(found, kept, lost);
      candidate_records(kept, words, trailer_fields, lost);
    endfunction

    // ------------------------------------------------------------------------
    // Sorter
    // ------------------------------------------------------------------------
    static logic [63:0] frame_words [4][$];
    static logic [63:0] frame_trailers [4];

    static function void frame_all_records(bse_frame f, int thresholds[4]);
      logic [63:0] words[$];
      logic [63:0] trailer;
      for (int b = 0; b < 4; b++) begin
        engine_records(f, b, thresholds[b], words, trailer);
        frame_words[b]    = words;
        frame_trailers[b] = trailer;
      end
    endfunction

    // Peak list from frame_words and frame_trailers
    static function void stored_peaks(ref logic [7:0] pointers[$], output bit overflow,
                                      output bit dropped);
      logic [29:0] keys[$];
      logic [29:0] key;
      logic [7:0]  pointer;
      int          total;
      int          place;

      keys.delete();
      total   = 0;
      dropped = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (frame_trailers[b][22:7] != 0)
          dropped = 1'b1;
        for (int k = 0; k < frame_words[b].size() / 2; k++) begin
          pointer = {b[1:0], k[5:0]};
          key     = {frame_words[b][2 * k][37:16], ~pointer};
          place   = keys.size();
          while (place > 0 && keys[place - 1] < key)
            place--;
          keys.insert(place, key);
          total++;
        end
      end
      overflow = total > STORE_SLOTS;
      pointers.delete();
      for (int i = 0; i < keys.size() && i < STORE_SLOTS; i++)
        pointers.push_back(~keys[i][7:0]);
    endfunction

    static function void top_peaks(bse_frame f, int thresholds[4], ref logic [7:0] pointers[$],
                                   output bit overflow, output bit dropped);
      frame_all_records(f, thresholds);
      stored_peaks(pointers, overflow, dropped);
    endfunction

    // ------------------------------------------------------------------------
    // Refine
    // ------------------------------------------------------------------------
    static function void centroid(logic [63:0] word0, logic [63:0] word1, int band,
                                  output logic signed [22:0] px, output logic signed [22:0] py);
      longint s;
      longint x;
      longint y;
      longint col;
      longint row;
      longint qx;
      longint qy;
      s   = longint'(word0[37:16]);
      col = longint'(word0[46:38]) + 128 * band;
      row = longint'(word0[55:47]);
      x   = longint'(signed'(word1[22:0]));
      y   = longint'(signed'(word1[45:23]));
      qx  = (x * 4096) / s;
      qy  = (y * 4096) / s;
      px  = 23'(col * 4096 + qx);
      py  = 23'(row * 4096 + qy);
    endfunction

    // ------------------------------------------------------------------------
    // Fit
    // ------------------------------------------------------------------------
    static function wide_t clamp_signed(wide_t value, int bits);
      wide_t high;
      wide_t low;
      high = (wide_t'(1) <<< (bits - 1)) - 1;
      low  = -(wide_t'(1) <<< (bits - 1));
      if (value > high)
        return high;
      if (value < low)
        return low;
      return value;
    endfunction

    // Round half away from zero
    static function wide_t rdiv(wide_t n, wide_t d);
      wide_t an;
      wide_t ad;
      wide_t q;
      an = (n < 0) ? -n : n;
      ad = (d < 0) ? -d : d;
      q  = (2 * an + ad) / (2 * ad);
      if ((n < 0) != (d < 0))
        q = -q;
      return q;
    endfunction

    // Normal equations and solve; singular when D is 0
    static function void fit_solve(ref wide_t h[$], ref wide_t k[$], ref wide_t u[$],
                                   ref wide_t v[$], output bit singular, output wide_t ax,
                                   output wide_t bx, output wide_t ay, output wide_t by);
      wide_t shh;
      wide_t shk;
      wide_t skk;
      wide_t shu;
      wide_t sku;
      wide_t shv;
      wide_t skv;
      wide_t d;
      shh = 0;
      shk = 0;
      skk = 0;
      shu = 0;
      sku = 0;
      shv = 0;
      skv = 0;
      for (int i = 0; i < h.size(); i++) begin
        shh += h[i] * h[i];
        shk += h[i] * k[i];
        skk += k[i] * k[i];
        shu += h[i] * u[i];
        sku += k[i] * u[i];
        shv += h[i] * v[i];
        skv += k[i] * v[i];
      end
      d  = shh * skk - shk * shk;
      ax = 0;
      bx = 0;
      ay = 0;
      by = 0;
      singular = (d == 0);
      if (singular)
        return;
      ax = clamp_signed((skk * shu - shk * sku) / d, 32);
      bx = clamp_signed((shh * sku - shk * shu) / d, 32);
      ay = clamp_signed((skk * shv - shk * skv) / d, 32);
      by = clamp_signed((shh * skv - shk * shv) / d, 32);
    endfunction

    // Lattice determinant E, 24 fraction bits
    static function wide_t determinant(wide_t ax, wide_t bx, wide_t ay, wide_t by);
      return ax * by - bx * ay;
    endfunction

    // Singular below 16 square pixels, so that in-line peaks with a truncated E count too
    static function bit lattice_singular(wide_t e);
      wide_t area;
      area = (e < 0) ? -e : e;
      return area < (wide_t'(1) <<< 28);
    endfunction

    static function void fit(input logic signed [22:0] px[$], input logic signed [22:0] py[$],
                             fit_cfg_t cfg, output logic [95:0] strain, output bit no_fit,
                             output bit second_singular);
      wide_t ox;
      wide_t oy;
      wide_t m11;
      wide_t m12;
      wide_t m21;
      wide_t m22;
      wide_t u[$];
      wide_t v[$];
      wide_t h[$];
      wide_t k[$];
      wide_t ax;
      wide_t bx;
      wide_t ay;
      wide_t by;
      wide_t ax2;
      wide_t bx2;
      wide_t ay2;
      wide_t by2;
      wide_t e;
      wide_t f11;
      wide_t f12;
      wide_t f21;
      wide_t f22;
      wide_t exx;
      wide_t eyy;
      wide_t exy;
      wide_t rot;
      wide_t value;
      bit    singular;

      ox  = wide_t'(signed'(cfg.origin_x));
      oy  = wide_t'(signed'(cfg.origin_y));
      m11 = wide_t'(signed'(cfg.m11));
      m12 = wide_t'(signed'(cfg.m12));
      m21 = wide_t'(signed'(cfg.m21));
      m22 = wide_t'(signed'(cfg.m22));
      strain          = '0;
      no_fit          = 1'b0;
      second_singular = 1'b0;

      // pass 1 against the reference lattice
      for (int i = 0; i < px.size(); i++) begin
        value = wide_t'(px[i]);
        u.push_back(value - ox);
        value = wide_t'(py[i]);
        v.push_back(value - oy);
        h.push_back(clamp_signed((m11 * u[i] + m12 * v[i] + (wide_t'(1) <<< 27)) >>> 28, 8));
        k.push_back(clamp_signed((m21 * u[i] + m22 * v[i] + (wide_t'(1) <<< 27)) >>> 28, 8));
      end
      fit_solve(h, k, u, v, singular, ax, bx, ay, by);
      if (singular) begin
        no_fit = 1'b1;
        return;
      end
      e = determinant(ax, bx, ay, by);
      if (lattice_singular(e)) begin
        no_fit = 1'b1;
        return;
      end

      // pass 2 against the fitted lattice
      for (int i = 0; i < px.size(); i++) begin
        h[i] = clamp_signed(rdiv(by * u[i] - bx * v[i], e), 8);
        k[i] = clamp_signed(rdiv(ax * v[i] - ay * u[i], e), 8);
      end
      fit_solve(h, k, u, v, singular, ax2, bx2, ay2, by2);
      if (singular || lattice_singular(determinant(ax2, bx2, ay2, by2)))
        second_singular = 1'b1;
      else begin
        ax = ax2;
        bx = bx2;
        ay = ay2;
        by = by2;
      end

      // strain and rotation
      f11 = ax * m11 + bx * m21;
      f12 = ax * m12 + bx * m22;
      f21 = ay * m11 + by * m21;
      f22 = ay * m12 + by * m22;
      exx = clamp_signed((f11 - (wide_t'(1) <<< 28)) >>> 8, 24);
      eyy = clamp_signed((f22 - (wide_t'(1) <<< 28)) >>> 8, 24);
      exy = clamp_signed((f12 + f21) >>> 9, 24);
      rot = clamp_signed((f21 - f12) >>> 9, 24);
      strain = {rot[23:0], exy[23:0], eyy[23:0], exx[23:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Result record
    // ------------------------------------------------------------------------
    static function logic [127:0] top_result(bse_frame f, int thresholds[4], fit_cfg_t cfg,
                                             int frame_number, bit framing_error);
      logic [7:0]         pointers[$];
      logic signed [22:0] px[$];
      logic signed [22:0] py[$];
      logic signed [22:0] x;
      logic signed [22:0] y;
      logic [95:0]        strain;
      logic [127:0]       result;
      bit                 overflow;
      bit                 dropped;
      bit                 no_fit;
      bit                 second_singular;
      int                 b;
      int                 k;

      frame_all_records(f, thresholds);
      stored_peaks(pointers, overflow, dropped);
      foreach (pointers[i]) begin
        b = int'(pointers[i][7:6]);
        k = int'(pointers[i][5:0]);
        centroid(frame_words[b][2 * k], frame_words[b][2 * k + 1], b, x, y);
        px.push_back(x);
        py.push_back(y);
      end
      fit(px, py, cfg, strain, no_fit, second_singular);

      result          = '0;
      result[95:0]    = strain;
      result[111:96]  = frame_number[15:0];
      result[118:112] = 7'(pointers.size());
      result[119]     = no_fit;
      result[120]     = second_singular;
      result[121]     = framing_error;
      result[122]     = dropped;
      result[123]     = overflow;
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Pattern generator
    // ------------------------------------------------------------------------

    static real plane_mean [512][512];

    // Lattice points whose disk can touch a frame of the given rows
    static function void lattice_points(real ax, real ay, real bx, real by, real ox, real oy,
                                        int radius, int rows, ref real cx[$], ref real cy[$],
                                        ref int index_i[$], ref int index_j[$]);
      real det;
      real x;
      real y;
      real fi;
      real fj;
      real i_low;
      real i_high;
      real j_low;
      real j_high;
      real corner_x[4];
      real corner_y[4];
      cx.delete();
      cy.delete();
      index_i.delete();
      index_j.delete();
      det = ax * by - bx * ay;
      if (det < 1.0e-9 && det > -1.0e-9) begin
        cx.push_back(ox);
        cy.push_back(oy);
        index_i.push_back(0);
        index_j.push_back(0);
        return;
      end

      // index range from the frame corners
      corner_x = '{-radius - 1.0, 512.0 + radius, -radius - 1.0, 512.0 + radius};
      corner_y = '{-radius - 1.0, -radius - 1.0, rows + radius + 0.0, rows + radius + 0.0};
      i_low  = 1.0e9;
      i_high = -1.0e9;
      j_low  = 1.0e9;
      j_high = -1.0e9;
      for (int c = 0; c < 4; c++) begin
        fi = ((corner_x[c] - ox) * by - (corner_y[c] - oy) * bx) / det;
        fj = ((corner_y[c] - oy) * ax - (corner_x[c] - ox) * ay) / det;
        if (fi < i_low)  i_low  = fi;
        if (fi > i_high) i_high = fi;
        if (fj < j_low)  j_low  = fj;
        if (fj > j_high) j_high = fj;
      end
      for (int i = $rtoi(i_low) - 1; i <= $rtoi(i_high) + 1; i++)
        for (int j = $rtoi(j_low) - 1; j <= $rtoi(j_high) + 1; j++) begin
          x = ox + i * ax + j * bx;
          y = oy + i * ay + j * by;
          if (x < -radius - 1.0 || x > 512.0 + radius || y < -radius - 1.0 || y > rows + radius)
            continue;
          cx.push_back(x);
          cy.push_back(y);
          index_i.push_back(i);
          index_j.push_back(j);
        end
    endfunction

    static function void add_mean_disk(real cx, real cy, int radius, real counts);
      int   row_low;
      int   row_high;
      int   col_low;
      int   col_high;
      real  dx;
      real  dy;
      row_low  = $rtoi(cy) - radius - 1;
      row_high = $rtoi(cy) + radius + 1;
      col_low  = $rtoi(cx) - radius - 1;
      col_high = $rtoi(cx) + radius + 1;
      for (int r = row_low; r <= row_high; r++)
        for (int c = col_low; c <= col_high; c++) begin
          if (r < 0 || r >= 512 || c < 0 || c >= 512)
            continue;
          dx = c - cx;
          dy = r - cy;
          if (dx * dx + dy * dy <= radius * radius)
            plane_mean[r][c] += counts;
        end
    endfunction

    // Disks on the lattice, the direct beam at the origin four times brighter,
    // and Poisson counts on every pixel
    static function void make_pattern(bse_frame f, int seed, real ax, real ay, real bx,
                                      real by, real ox, real oy, int radius, int peak_counts,
                                      int background, int rows = 512);
      bse_rng rng;
      real    cx[$];
      real    cy[$];
      int     index_i[$];
      int     index_j[$];
      int     counts;
      rng = new(seed);
      f.rows = rows;
      foreach (plane_mean[r, c])
        plane_mean[r][c] = background;
      lattice_points(ax, ay, bx, by, ox, oy, radius, rows, cx, cy, index_i, index_j);
      foreach (cx[n]) begin
        if (index_i[n] == 0 && index_j[n] == 0)
          add_mean_disk(cx[n], cy[n], radius, 4.0 * peak_counts);
        else
          add_mean_disk(cx[n], cy[n], radius, peak_counts);
      end
      for (int r = 0; r < 512; r++)
        for (int c = 0; c < 512; c++) begin
          counts = (r < rows) ? rng.poisson(plane_mean[r][c]) : 0;
          f.pix[r][c] = (counts > 65535) ? 16'hFFFF : pix_t'(counts);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Directed patterns
    // ------------------------------------------------------------------------
    static function void clear_frame(bse_frame f, int rows = 512);
      f.clear(rows);
    endfunction

    // Flat disk, noiseless
    static function void add_disk(bse_frame f, real cx, real cy, int radius, int counts);
      real dx;
      real dy;
      for (int r = $rtoi(cy) - radius - 1; r <= $rtoi(cy) + radius + 1; r++)
        for (int c = $rtoi(cx) - radius - 1; c <= $rtoi(cx) + radius + 1; c++) begin
          dx = c - cx;
          dy = r - cy;
          if (dx * dx + dy * dy <= radius * radius)
            f.add(r, c, counts);
        end
    endfunction

    // Flat disk with Poisson counts of the given mean
    static function void add_noisy_disk(bse_frame f, int seed, real cx, real cy, int radius,
                                        real mean);
      bse_rng rng;
      real    dx;
      real    dy;
      rng = new(seed);
      for (int r = $rtoi(cy) - radius - 1; r <= $rtoi(cy) + radius + 1; r++)
        for (int c = $rtoi(cx) - radius - 1; c <= $rtoi(cx) + radius + 1; c++) begin
          dx = c - cx;
          dy = r - cy;
          if (dx * dx + dy * dy <= radius * radius)
            f.add(r, c, rng.poisson(mean));
        end
    endfunction

    // Rectangle of equal pixels
    static function void add_plateau(bse_frame f, int row, int col, int height, int width,
                                     int value);
      for (int r = row; r < row + height; r++)
        for (int c = col; c < col + width; c++)
          f.add(r, c, value);
    endfunction

    // One pixel at every other column of a row: box-sum maxima at those columns
    static function void add_peak_row(bse_frame f, int row, int col_first, int col_last,
                                      int value);
      for (int c = col_first; c <= col_last; c += 2)
        f.add(row, c, value);
    endfunction

    // Equal pixels at columns col and col + 1 of one row
    static function void add_seam_pair(bse_frame f, int row, int col, int value);
      f.add(row, col, value);
      f.add(row, col + 1, value);
    endfunction

    // Low-dose lattice of the DR-6 study: radius 8, mean 20 in a disk, 1 outside
    static function void make_low_dose(bse_frame f, int seed, real spacing = 40.0,
                                       int rows = 512);
      make_pattern(f, seed, spacing, 0.0, 0.0, spacing, 256.0, 256.0, 8, 20, 1, rows);
    endfunction

  endclass

  // ==========================================================================
  // Model interface
  // ==========================================================================
  function automatic bit band_reverse_of(int band);
    return bse_model::band_reverse_of(band);
  endfunction

  function automatic bit band_edge_of(int band);
    return bse_model::band_edge_of(band);
  endfunction

  function automatic pix_t scan_pixel(bse_frame f, int band, int row, int i);
    return bse_model::scan_pixel(f, band, row, i);
  endfunction

  function automatic pix_t stream_pixel(bse_frame f, int band, int row, int s);
    return bse_model::stream_pixel(f, band, row, s);
  endfunction

  function automatic int local_col(bit reverse, int s);
    return bse_model::local_col(reverse, s);
  endfunction

  function automatic int stream_col_of(bit reverse, int c);
    return bse_model::stream_col_of(reverse, c);
  endfunction

  function automatic logic [127:0] top_beat(bse_frame f, int row, int j);
    return bse_model::top_beat(f, row, j);
  endfunction

  function automatic logic [31:0] engine_beat(bse_frame f, int band, int row, int k);
    return bse_model::engine_beat(f, band, row, k);
  endfunction

  function automatic void load_stream(bse_frame f, int band);
    bse_model::load_stream(f, band);
  endfunction

  function automatic void stream_candidates(int rows, bit reverse, bit edge_rule, int threshold,
                                            bit raw_test, ref cand_t found[$]);
    bse_model::stream_candidates(rows, reverse, edge_rule, threshold, raw_test, found);
  endfunction

  function automatic void band_candidates(bse_frame f, int band, int threshold, bit raw_test,
                                          ref cand_t found[$]);
    bse_model::band_candidates(f, band, threshold, raw_test, found);
  endfunction

  function automatic logic [63:0] record_word0(cand_t c);
    return bse_model::record_word0(c);
  endfunction

  function automatic logic [63:0] record_word1(cand_t c);
    return bse_model::record_word1(c);
  endfunction

  function automatic logic [63:0] trailer_word(int count, int drops, int frame_number,
                                               bit framing_error);
    return bse_model::trailer_word(count, drops, frame_number, framing_error);
  endfunction

  function automatic void candidate_records(ref cand_t found[$], ref logic [63:0] words[$],
                                            output logic [63:0] trailer_fields,
                                            input int lost = 0);
    bse_model::candidate_records(found, words, trailer_fields, lost);
  endfunction

  function automatic void suppress(ref cand_t found[$], ref cand_t kept[$], output int lost);
    bse_model::suppress(found, kept, lost);
  endfunction

  function automatic void engine_records(bse_frame f, int band, int threshold,
                                         ref logic [63:0] words[$],
                                         output logic [63:0] trailer_fields);
    bse_model::engine_records(f, band, threshold, words, trailer_fields);
  endfunction

  function automatic void frame_all_records(bse_frame f, int thresholds[4]);
    bse_model::frame_all_records(f, thresholds);
  endfunction

  function automatic void stored_peaks(ref logic [7:0] pointers[$], output bit overflow,
                                       output bit dropped);
    bse_model::stored_peaks(pointers, overflow, dropped);
  endfunction

  function automatic void top_peaks(bse_frame f, int thresholds[4], ref logic [7:0] pointers[$],
                                    output bit overflow, output bit dropped);
    bse_model::top_peaks(f, thresholds, pointers, overflow, dropped);
  endfunction

  function automatic void centroid(logic [63:0] word0, logic [63:0] word1, int band,
                                   output logic signed [22:0] px, output logic signed [22:0] py);
    bse_model::centroid(word0, word1, band, px, py);
  endfunction

  function automatic wide_t clamp_signed(wide_t value, int bits);
    return bse_model::clamp_signed(value, bits);
  endfunction

  function automatic wide_t rdiv(wide_t n, wide_t d);
    return bse_model::rdiv(n, d);
  endfunction

  function automatic void fit_solve(ref wide_t h[$], ref wide_t k[$], ref wide_t u[$],
                                    ref wide_t v[$], output bit singular, output wide_t ax,
                                    output wide_t bx, output wide_t ay, output wide_t by);
    bse_model::fit_solve(h, k, u, v, singular, ax, bx, ay, by);
  endfunction

  function automatic wide_t determinant(wide_t ax, wide_t bx, wide_t ay, wide_t by);
    return bse_model::determinant(ax, bx, ay, by);
  endfunction

  function automatic bit lattice_singular(wide_t e);
    return bse_model::lattice_singular(e);
  endfunction

  function automatic void fit(input logic signed [22:0] px[$], input logic signed [22:0] py[$],
                              fit_cfg_t cfg, output logic [95:0] strain, output bit no_fit,
                              output bit second_singular);
    bse_model::fit(px, py, cfg, strain, no_fit, second_singular);
  endfunction

  function automatic logic [127:0] top_result(bse_frame f, int thresholds[4], fit_cfg_t cfg,
                                              int frame_number, bit framing_error);
    return bse_model::top_result(f, thresholds, cfg, frame_number, framing_error);
  endfunction

  function automatic void lattice_points(real ax, real ay, real bx, real by, real ox, real oy,
                                         int radius, int rows, ref real cx[$], ref real cy[$],
                                         ref int index_i[$], ref int index_j[$]);
    bse_model::lattice_points(ax, ay, bx, by, ox, oy, radius, rows, cx, cy, index_i, index_j);
  endfunction

  function automatic void add_mean_disk(real cx, real cy, int radius, real counts);
    bse_model::add_mean_disk(cx, cy, radius, counts);
  endfunction

  function automatic void make_pattern(bse_frame f, int seed, real ax, real ay, real bx,
                                       real by, real ox, real oy, int radius, int peak_counts,
                                       int background, int rows = 512);
    bse_model::make_pattern(f, seed, ax, ay, bx, by, ox, oy, radius, peak_counts, background, rows);
  endfunction

  function automatic void clear_frame(bse_frame f, int rows = 512);
    bse_model::clear_frame(f, rows);
  endfunction

  function automatic void add_disk(bse_frame f, real cx, real cy, int radius, int counts);
    bse_model::add_disk(f, cx, cy, radius, counts);
  endfunction

  function automatic void add_noisy_disk(bse_frame f, int seed, real cx, real cy, int radius,
                                         real mean);
    bse_model::add_noisy_disk(f, seed, cx, cy, radius, mean);
  endfunction

  function automatic void add_plateau(bse_frame f, int row, int col, int height, int width,
                                      int value);
    bse_model::add_plateau(f, row, col, height, width, value);
  endfunction

  function automatic void add_peak_row(bse_frame f, int row, int col_first, int col_last,
                                       int value);
    bse_model::add_peak_row(f, row, col_first, col_last, value);
  endfunction

  function automatic void add_seam_pair(bse_frame f, int row, int col, int value);
    bse_model::add_seam_pair(f, row, col, value);
  endfunction

  function automatic void make_low_dose(bse_frame f, int seed, real spacing = 40.0,
                                        int rows = 512);
    bse_model::make_low_dose(f, seed, spacing, rows);
  endfunction

endpackage
