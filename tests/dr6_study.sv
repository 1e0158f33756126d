// ============================================================================
// dr6_study.sv : candidates per disk before and after suppression (DR-6)
// ============================================================================
// A model-only run (no design): it builds the low-dose and high-dose frames of
// specification 3.5 and 3.6, runs the peak test and the suppression of the
// reference model on every band, and prints candidates per interior disk for
// each suppression radius given in +radii (0 is no suppression), the records
// of the fullest band, the table's most entries and the candidates it lost.
// tests/dr6_study.sh runs it; doc/specification.rst 3.6 quotes its output.
//
// A disk is interior when its centre lies at least 11 pixels inside the sensor
// (disk radius 8 plus the window's 3). Each candidate is given to the nearest
// disk centre; one farther than 10 pixels from every centre counts as stray.

module dr6_study;
  import bse_model_pkg::*;

  typedef struct {
    string name;
    real   ax, ay, bx, by, ox, oy;
    int    radius;
    int    counts;
    int    background;
  } lattice_t;

  int radii[$];
  int slots;

  // One frame: candidates per interior disk for one radius
  function automatic void measure(bse_frame f, lattice_t l, int radius, int threshold,
                                  output int disks, output int cands, output int most,
                                  output int none, output int fullest, output int peak,
                                  output int lost, output int stray, output int more);
    real   cx[$];
    real   cy[$];
    int    ii[$];
    int    jj[$];
    int    per_disk[$];
    cand_t found[$];
    cand_t kept[$];
    int    band_lost;
    lattice_points(l.ax, l.ay, l.bx, l.by, l.ox, l.oy, l.radius, 512, cx, cy, ii, jj);
    foreach (cx[n])
      per_disk.push_back(0);
    fullest = 0;
    peak    = 0;
    lost    = 0;
    stray   = 0;
    more    = 0;
    for (int b = 0; b < 4; b++) begin
      band_candidates(f, b, threshold, 1'b0, found);
      if (radius > 0) begin
        bse_model::suppress_radius = radius;
        bse_model::suppress_slots  = slots;
        bse_model::suppress_cap    = 100000;
        suppress(found, kept, band_lost);
        more += bse_model::suppress_replaced_more;
        if (bse_model::suppress_peak > peak)
          peak = bse_model::suppress_peak;
        lost += band_lost;
      end else begin
        kept = found;
      end
      if (kept.size() > fullest)
        fullest = kept.size();
      foreach (kept[k]) begin
        real x;
        real y;
        real best;
        int  nearest;
        x = 128.0 * b + kept[k].col;
        y = kept[k].row;
        best = 1.0e9;
        nearest = -1;
        foreach (cx[n])
          if ((x - cx[n]) ** 2 + (y - cy[n]) ** 2 < best) begin
            best = (x - cx[n]) ** 2 + (y - cy[n]) ** 2;
            nearest = n;
          end
        if (best > 100.0)
          stray++;
        else
          per_disk[nearest]++;
      end
    end
    disks = 0;
    cands = 0;
    most  = 0;
    none  = 0;
    foreach (cx[n])
      if (cx[n] >= 11.0 && cx[n] <= 500.0 && cy[n] >= 11.0 && cy[n] <= 500.0) begin
        disks++;
        cands += per_disk[n];
        if (per_disk[n] > most)
          most = per_disk[n];
        if (per_disk[n] == 0)
          none++;
      end
  endfunction

  task automatic study(string title, lattice_t lats[$], int seeds, int threshold);
    bse_frame f;
    $display("== %s (threshold %0d, %0d seeds per lattice)", title, threshold, seeds);
    foreach (lats[li]) begin
      foreach (radii[ri]) begin
        int disks_all;
        int cands_all;
        int most_all;
        int none_all;
        int fullest_all;
        int peak_all;
        int lost_all;
        int stray_all;
        int more_all;
        real mean_lo;
        real mean_hi;
        disks_all = 0; cands_all = 0; most_all = 0; none_all = 0; fullest_all = 0;
        peak_all = 0; lost_all = 0; stray_all = 0; more_all = 0;
        mean_lo = 1.0e9;
        mean_hi = 0.0;
        for (int seed = 1; seed <= seeds; seed++) begin
          int disks, cands, most, none, fullest, peak, lost, stray, more;
          real mean;
          f = new(512);
          make_pattern(f, seed, lats[li].ax, lats[li].ay, lats[li].bx, lats[li].by,
                       lats[li].ox, lats[li].oy, lats[li].radius, lats[li].counts,
                       lats[li].background, 512);
          measure(f, lats[li], radii[ri], threshold, disks, cands, most, none, fullest, peak,
                  lost, stray, more);
          more_all += more;
          mean = real'(cands) / real'(disks);
          if (mean < mean_lo) mean_lo = mean;
          if (mean > mean_hi) mean_hi = mean;
          disks_all += disks;
          cands_all += cands;
          none_all  += none;
          lost_all  += lost;
          stray_all += stray;
          if (most > most_all) most_all = most;
          if (fullest > fullest_all) fullest_all = fullest;
          if (peak > peak_all) peak_all = peak;
        end
        $display("%-24s radius %2d: %5d disks, mean %5.2f (seeds %5.2f to %5.2f), at most %2d, without one %0d, fullest band %3d records, table at most %2d, stray %0d, replacing within two entries %0d",
                 lats[li].name, radii[ri], disks_all, real'(cands_all) / real'(disks_all),
                 mean_lo, mean_hi, most_all, none_all, fullest_all, peak_all, stray_all, more_all);
      end
    end
  endtask

  // Two disks of radius rad at spacing d: candidates of each, over seeds
  task automatic spacing_sweep(int rad, int counts, int background, int threshold, int seeds);
    bse_frame f;
    lattice_t l;
    $display("== spacing sweep: radius %0d, counts %0d, background %0d", rad, counts, background);
    for (int d = 12; d <= 28; d += 2) begin
      foreach (radii[ri]) begin
        int disks_all, cands_all, most_all, none_all, extra;
        if (radii[ri] == 0)
          continue;
        disks_all = 0; cands_all = 0; most_all = 0; none_all = 0; extra = 0;
        for (int seed = 1; seed <= seeds; seed++) begin
          int disks, cands, most, none, fullest, peak, lost, stray, more;
          l = '{name: "", ax: real'(d), ay: 0.0, bx: 0.0, by: real'(d), ox: 256.0, oy: 256.0,
                radius: rad, counts: counts, background: background};
          f = new(512);
          make_pattern(f, seed, l.ax, l.ay, l.bx, l.by, l.ox, l.oy, rad, counts, background, 512);
          measure(f, l, radii[ri], threshold, disks, cands, most, none, fullest, peak, lost,
                  stray, more);
          disks_all += disks;
          cands_all += cands;
          none_all  += none;
          if (most > most_all) most_all = most;
        end
        $display("spacing %2d radius %2d: %5d disks, mean %5.2f, at most %0d, without one %0d",
                 d, radii[ri], disks_all, real'(cands_all) / real'(disks_all), most_all, none_all);
      end
    end
  endtask

  // Distinct disks and rows of the peak list of the last top_result
  function automatic void peak_spread(lattice_t l, output int disks, output int first_row,
                                      output int last_row);
    logic [7:0] pointers[$];
    bit         overflow;
    bit         dropped;
    real        cx[$];
    real        cy[$];
    int         ii[$];
    int         jj[$];
    int         hits[$];
    lattice_points(l.ax, l.ay, l.bx, l.by, l.ox, l.oy, l.radius, 512, cx, cy, ii, jj);
    foreach (cx[n])
      hits.push_back(0);
    bse_model::stored_peaks(pointers, overflow, dropped);
    first_row = 512;
    last_row  = 0;
    foreach (pointers[k]) begin
      logic [63:0] word;
      real         x;
      real         y;
      real         best;
      int          nearest;
      word = bse_model::frame_words[pointers[k][7:6]][2 * pointers[k][5:0]];
      x = 128.0 * pointers[k][7:6] + word[46:38];
      y = word[55:47];
      if (int'(word[55:47]) < first_row) first_row = word[55:47];
      if (int'(word[55:47]) > last_row) last_row = word[55:47];
      best = 1.0e9;
      nearest = 0;
      foreach (cx[n])
        if ((x - cx[n]) ** 2 + (y - cy[n]) ** 2 < best) begin
          best = (x - cx[n]) ** 2 + (y - cy[n]) ** 2;
          nearest = n;
        end
      hits[nearest]++;
    end
    disks = 0;
    foreach (hits[n])
      if (hits[n] > 0)
        disks++;
  endfunction

  // The fit on an unstrained low-dose frame whose reference lattice is the
  // frame's own: the strain and rotation of the result are the fitted
  // lattice's error, without suppression (radius 0, as release 1.1) and with
  task automatic fit_error(lattice_t lats[$], int seeds);
    bse_frame     f;
    fit_cfg_t     cfg;
    int           thresholds[4];
    logic [127:0] result;
    real          det;
    int           disks;
    int           first_row;
    int           last_row;
    thresholds = '{490, 490, 490, 490};
    $display("== fit error on low-dose frames (strain and rotation of an unstrained lattice)");
    foreach (lats[li]) begin
      det = lats[li].ax * lats[li].by - lats[li].bx * lats[li].ay;
      cfg.origin_x = 24'($rtoi(lats[li].ox * 4096.0));
      cfg.origin_y = 24'($rtoi(lats[li].oy * 4096.0));
      cfg.m11      = 16'($rtoi(lats[li].by / det * 65536.0));
      cfg.m12      = 16'($rtoi(-lats[li].bx / det * 65536.0));
      cfg.m21      = 16'($rtoi(-lats[li].ay / det * 65536.0));
      cfg.m22      = 16'($rtoi(lats[li].ax / det * 65536.0));
      for (int seed = 1; seed <= seeds; seed++) begin
        f = new(512);
        make_pattern(f, seed, lats[li].ax, lats[li].ay, lats[li].bx, lats[li].by, lats[li].ox,
                     lats[li].oy, lats[li].radius, lats[li].counts, lats[li].background, 512);
        foreach (radii[ri]) begin
          bse_model::suppress_radius = radii[ri];
          bse_model::suppress_slots  = SUPPRESS_SLOTS;
          bse_model::suppress_cap    = STORE_SLOTS;
          result = top_result(f, thresholds, cfg, 0, 1'b0);
          peak_spread(lats[li], disks, first_row, last_row);
          $display("%-18s seed %0d radius %2d: exx %9.6f eyy %9.6f exy %9.6f rot %9.6f, peaks %2d on %2d disks, rows %3d to %3d, no_fit %0d, dropped %0d, overflow %0d",
                   lats[li].name, seed, radii[ri],
                   real'($signed(result[23:0])) / 1048576.0, real'($signed(result[47:24])) / 1048576.0,
                   real'($signed(result[71:48])) / 1048576.0, real'($signed(result[95:72])) / 1048576.0,
                   result[118:112], disks, first_row, last_row, result[119], result[122],
                   result[123]);
        end
      end
    end
    bse_model::suppress_radius = SUPPRESS_RADIUS;
  endtask

  initial begin
    lattice_t low[$];
    lattice_t high[$];
    string    list;
    int       seeds;
    int       value;
    int       pos;
    if (!$value$plusargs("radii=%s", list))
      list = "0,7";
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 4;
    if ($test$plusargs("anchored"))
      bse_model::suppress_anchored = 1;
    if (!$value$plusargs("slots=%d", slots))
      slots = SUPPRESS_SLOTS;
    // parse a comma list
    value = 0;
    for (pos = 0; pos < list.len(); pos++) begin
      if (list[pos] == ",") begin
        radii.push_back(value);
        value = 0;
      end else begin
        value = value * 10 + (list[pos] - "0");
      end
    end
    radii.push_back(value);

    // Low dose of 3.5: radius 8, mean 20 inside, background 1
    low.push_back('{name: "low square 40", ax: 40.0, ay: 0.0, bx: 0.0, by: 40.0, ox: 256.0,
                    oy: 256.0, radius: 8, counts: 20, background: 1});
    low.push_back('{name: "low hexagonal 40", ax: 40.0, ay: 0.0, bx: 20.0, by: 34.64,
                    ox: 256.0, oy: 256.0, radius: 8, counts: 20, background: 1});
    study("low dose", low, seeds, 490);

    // Doses of the existing benches: the engine bench's lattices (radius 3 to
    // 8, 80 to 600 counts, background up to 4, spacing 24 to 48 at a ratio of
    // 0.8 to 1.2) at their extremes, and the top bench's (radius 4, background 2)
    high.push_back('{name: "radius 8, 80 counts, 24", ax: 24.0, ay: 0.0, bx: 0.0, by: 19.2,
                     ox: 256.0, oy: 256.0, radius: 8, counts: 80, background: 4});
    high.push_back('{name: "radius 8, 600 counts, 24", ax: 24.0, ay: 0.0, bx: 0.0, by: 19.2,
                     ox: 256.0, oy: 256.0, radius: 8, counts: 600, background: 0});
    high.push_back('{name: "radius 3, 80 counts, 24", ax: 24.0, ay: 0.0, bx: 0.0, by: 19.2,
                     ox: 256.0, oy: 256.0, radius: 3, counts: 80, background: 4});
    high.push_back('{name: "radius 4, 300 counts, 40", ax: 40.0, ay: 0.0, bx: 0.0, by: 40.0,
                     ox: 256.0, oy: 256.0, radius: 4, counts: 300, background: 2});
    study("bench doses", high, seeds, 600);

    fit_error(low, seeds);

    if ($test$plusargs("sweep")) begin
      spacing_sweep(8, 20, 1, 490, seeds);
      spacing_sweep(8, 300, 2, 600, seeds);
      spacing_sweep(4, 300, 2, 600, seeds);
    end
    $finish;
  end

endmodule
