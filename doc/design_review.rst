.. ============================================================================
.. design_review.rst : review findings on the plan and their cover
.. ============================================================================

==================================================
Ipoh-BSE Bragg-disk strain engine: design review
==================================================

1 Review
========

The plan was reviewed before design work began. Each finding below was shown
with a concrete failing case, and the plan was changed as the fix column
states. A second reading of the plan added the cases SR-1 to SR-5. Every row
has since been worked through the *Ipoh-BSE Bragg-disk strain engine
specification* again, which now states each fix in full. DR-6 was fixed only
in part at first, and release 1.2 adds its remedy, the suppression of 3.6.
Section numbers refer to that specification.

A bench run is named after its testbench and its ``+test`` argument
(``bse_top_tb +test=dr1_burst``). A flow run is named after its report. Where
no run covers a finding yet, the table says so.

2 Findings
==========

The following table gives the findings, their severity, the fix, and the run
that covers each of them.

=====  ========================================  ========  ==============================================  ========================================
ID     Failing case                              Severity  Fix, or reason for none                         Covered by
=====  ========================================  ========  ==============================================  ========================================
DR-1   Maxima at every other column of one row   high      Each engine keeps two frames of records in the  ``bse_engine_tb +test=burst`` (maxima at
       make one record per cycle for 64 cycles.            spare words 128 to 255 of its line-buffer       every other column of rows 200, 510 and
       The link carries one two-word record                SRAMs, written and read through idle B ports,   5 and of two rows in one frame, frame
       every two cycles, so a candidate FIFO of            so it never stalls its pixels for candidates    periods of 34,304 cycles, no frame start
       4 records stops the engine for about 57             within a frame. The key FIFOs of the top are    held), ``bse_top_tb +test=dr1_burst``
       cycles, the shared ``pix_ready`` stops              short and push back on ``cand_ready`` (3.6,     (bursts on centre rows 198 and 508 of
       every band, and the frame takes longer              4.2). Only a beat that starts a frame is held,  all four bands and on row 6 of a 40-row
       than 34,304 cycles.                                 in stage 1, while the store half that it needs  frame while refine reads, frame periods
                                                           still holds an unsent frame (3.8). The records  of 34,304 cycles, 64 peaks and no drop)
                                                           of a burst in row 508 leave during the next
                                                           frame, which uses the other half, so no frame
                                                           is stalled.
DR-2   The "empty" output of an engine holds 1   high      Gate enables are registers on the ungated       ``bse_top_tb +test=dr2_idle`` (idle,
       once its gate closes. The first beat of             clock. They are set by events that ungated      frame, result held into the idle window,
       the next frame opens the gate, the stale            logic sees itself and cleared only by events    idle, frame), with the gate assertions
       1 closes it after one edge, and the                 of a unit whose gate is open, so no frozen      of ``bse_top`` in every run in the
       frame is fed to a stopped engine whose              output is read. An engine's gate opens when     simulator (no beat to an engine whose
       frozen ``pix_ready`` reads 1. No trailer            its band FIFO holds a beat, a beat is           gate has not been open a cycle, no valid
       arrives and the sorter waits for ever.              forwarded only after the gate has been open     or ready from a stopped unit)
                                                           for one cycle, and the gate closes when no
                                                           beat waits and every forwarded frame's trailer
                                                           has been taken. A sink with its bank and key
                                                           FIFO runs while its engine or refine and fit
                                                           run. Gates are open during reset and for 4
                                                           cycles after. Valid and ready of a stopped
                                                           port are forced to 0 (4.9).
DR-3   An update toggle cleared by               high      Four-phase request and acknowledge. The         ``bse_top_tb +test=dr3_resets`` (both
       ``ring_rst_n`` alone reads as a new                 ``clk`` side copies the shadow into a pending   resets at minimum length from a random
       update after an odd number of updates,              set on the ungated clock as soon as it sees     start with a frame offered during reset,
       and a core reset alone sees one or not              the request. The ring ignores ``ring_en`` and   a request held through a core reset,
       depending on history. The shadow can                ``ring_upd`` while the update is pending and    core-reset and ring-reset sweeps in 10
       change while the core copies it, up to a            ``ring_out`` shows 1. Every update loads        ns steps over 400 ns of the handshake,
       frame later. An update between scans                status bit 0 with 0, so ``ring_out`` reads 0    each reaching both outcomes, both resets
       reaches the core during frame 0 of the              once the update has ended, within 10            together),
       next scan, so frame 0 runs with old                 ``ring_clk`` cycles. The pending set becomes    ``bse_top_tb +test=ring_update`` (an
       settings and a record can mix two sets.             active at the next frame start, and each frame  update between scans applies to frame 0)
                                                           keeps the set of its start. A core reset
                                                           during an update restores the default sets.
                                                           The request is served after release unless the
                                                           ring side had already seen the acknowledge, in
                                                           which case the update is lost and the host
                                                           repeats it. The snapshot register is not
                                                           reset, so the ring never loads a changing
                                                           value (4.7, 5.5, 6.2).
DR-4   A framing error ends frame n+1 after 40   medium    Bank halves, sorter, peak list, frame context   ``bse_top_tb +test=dr4_handover``
       rows (2,680 cycles), and the frame-end              and result register are handed over by          (frames of 1 and 40 rows back to back,
       copy overwrites the peak list while the             explicit release. A stage that needs a held     ``res_ready`` at 0 for three frame times
       fit of frame n still reads it. A                    buffer waits, and the wait reaches              until the input stalls, random lengths,
       serializer that holds ``res_ready`` low             ``pix_ready``. The fit starts a frame only      gaps and result back-pressure, every
       for a frame sees ``res_data`` change                after its previous record has entered the       record once and in order),
       under ``res_valid``, and the host places            result register, so a held result also holds    ``bse_top_tb +test=random``
       every later result one scan position                the peak list and the bank half behind it.
       early.                                              ``res_data`` holds until taken, and each
                                                           record carries its frame number and flags
                                                           (4.5, 4.6, 4.8, 5.3).
DR-5   A vacuum position shows only the direct   high      The normal-matrix determinant D is exact. At    ``bse_top_tb +test=dr5_fit`` (vacuum,
       beam at index (0,0), one disk gives rank            D = 0 the solve is skipped and the record       one disk, systematic rows, two disks, a
       1, and a systematic row at (1,0) and                carries zero strain and rotation with           tiny first-pass lattice, a singular
       (-1,0) gives the normal matrix                      ``no_fit``. A fitted lattice with               second pass, saturated strain and
       [[2,0],[0,0]]. The determinant is 0 and             ``|E| < 2^28`` (below 16 square pixels) is      orders)
       the 2 x 2 solve divides by it. Vacuum               singular as well. After pass 1 it gives
       frames occur in most scans.                         ``no_fit``, and after pass 2 the first
                                                           solution is kept with ``second_singular``
                                                           (4.5).
DR-6   Inside a disk of mean 20 counts,          high      Fixed in release 1.2. The 3 x 3 maximum test    ``bse_engine_tb +test=lowdose`` (1 to 3
       independent Poisson pixels pass a raw 3             runs on the 5 x 5 box sums (3.5), which still   records per disk, at most 1.2 per disk
       x 3 maximum test about one time in nine,            gives 8.1 to 8.3 candidates per low-dose disk.  and no drop on a low-dose lattice,
       about 25 candidates per disk. With six              A table of 7 held records ahead of the store    the smallest spacings, the cap and the
       disks in a band the 64-record cap is                (3.6) discards a candidate that a held record   drop count), ``bse_top_tb
       reached halfway down the frame, later               within 9 pixels beats, and writes one that      +test=dr6_low_dose`` (two low-dose
       disks are lost, and the sorter fills                beats them over the held record. The model's    lattice frames with no drop and
       with copies of the brightest disks.                 study gives 1.04 to 1.08 records per low-dose   results against the model, a band with
       A low-dose lattice frame of the engine              disk, at most 3, and at most 53 records in a    80 candidates sets ``dropped`` and
       bench kept 64 records and dropped 299.              band of a 40-pixel lattice, from 8.05 to 8.27   ``overflow``), ``tests/dr6_study.sh``
                                                           (``runs/dr6_study.txt``). It is an RTL change   (``runs/dr6_study.txt``)
                                                           after the freeze (7.7). The test on S over a
                                                           wider window was not adopted, because it needs
                                                           more rows of S than the idle ports can read
                                                           beside the candidate store of DR-1.
DR-7   With ties broken in stream order, equal   medium    Static inputs ``band_reverse`` and              ``bse_top_tb +test=dr7_seams`` (twin
       maxima at columns 127 and 128 are                   ``band_edge``, tied in the top. Ties are        maxima and plateaus across each seam,
       reported by engines 0 and 1 both, and               broken in sensor raster order, so a             disks at and near both sensor edges),
       equal maxima at 255 and 256 by neither.             rectangular plateau of equal box sums gives     ``bse_engine_tb +test=bands`` (each
       An engine that does not know its band               exactly one candidate, and the edge rule drops  band's static inputs, one candidate for
       cannot tell whether its stream starts at            stream columns 3 to 5 only at the sensor edge   each pair and plateau across a seam,
       the sensor edge.                                    (2.3, 3.5).                                     none in the outermost three columns)
DR-8   The SRAM's input hold is about 0.40 ns    medium    The macro clock pins are taken from a point     ``make engine-reports`` and ``make
       plus 0.05 ns of uncertainty at the fast             higher in the tree, about 0.4 ns early at the   top-reports`` (``sram_timing``,
       corner, against 0.12 to 0.15 ns of flop             slow corner, which helps both the read path     ``clock``) on the routed runs E5 and T6:
       clock-to-output, so every write and                 and input hold. The rest is repaired with       at the slow corner the engine's SRAM
       address bit misses by about 0.3 ns with             buffers of drive 2 or more, never delay cells   clock pins arrive at 0.52 to 0.57 ns
       balanced clocks. Skew buffers at the                (7.6). Not adopted: a macro clock later than    against 0.91 to 1.02 ns at its
       macro clock pin would delay it and make             its launch flops, which makes input hold        registers, and the banks at 0.48 to 0.51
       the read path worse.                                worse.                                          ns against 2.30 to 2.61 ns at the top's
                                                                                                           registers. Worst SRAM input hold +0.18
                                                                                                           ns (engine) and +0.41 ns (banks) at the
                                                                                                           fast corner, worst read setup +0.60 ns
                                                                                                           and +1.45 ns at the slow corner. No
                                                                                                           repair uses delay cells.
                                                           From release 1.3 port B's inputs pass latches   E9: 0 hold buffers on SRAM inputs, 56 in
                                                           open while the clock is low (3.3), so they      all (scripts/hold_buffers.py on the
                                                           change half a period after the macro's edge     routed DEF).
                                                           and need no buffer; E5 and E7 had carried
                                                           2,114 and 1,904 buffers there.
DR-9   The sorter is 1,920 scan flops of 63.5    medium    Regions are sized from scan-flop area and from  Top placement report (utilization by
       um2 with muxes and comparators, about               the cells of the first placements. The die is   region: sorter 82.2%, east block 81.1%,
       0.20 mm2 of cells against a region of               6.984 mm2 with a pixel strip of 75.60 um and a  pixel bands 64.3% to 74.1%, run T12), engine
       0.15 mm2. The pixel strip's FIFOs and               logic band of 201.70 um, in which the sorter    placement report with its floorplan
       registers, about 1,150 flops, fill 80%              region has 0.398 mm2 (7.1, 7.3).                check
       of a 50 um strip before routing.
DR-10  The clock enters at the middle of the     medium    The engine's ``clk`` pin is on its north edge   ``make top-reports``
       north edge, while each engine took its              beside the link. Port budgets are measured      (``clock_slow.rpt``, run T6) and the
       clock on its south edge. The branch to              from the mean clock arrival at the registers,   sign-off ``clocks`` check of both levels
       an outer engine runs about 1.8 mm down a            and the result registers stay within 300 ps of  (port skew, clock slew): the engines'
       channel and 1.4 mm along the strip,                 it (7.4, 7.6). Not adopted: clocking the        ``clk`` pins arrive at 1.37 to 1.41 ns
       about 5 mm from the root to the far                 result registers from an early tap, which       and their registers about 0.96 ns later,
       sinks, and 2 to 3 ns of insertion delay             sign-off fails for port registers away from     against 2.30 to 2.46 ns at the top's
       make skew at the engine boundary and at             the mean arrival.                               registers; the result registers arrive
       the result registers hard to hold.                                                                  at 2.37 to 2.43 ns.
SR-1   With ``res_ready`` held low, keys of      high      The sorter is a handed-over buffer, held from   ``bse_top_tb +test=dr4_handover``
       frame n+1 enter the sorter while it                 the first key of its frame until the copy, and  (results held over eight 40-row frames,
       still holds frame n, so the copied list             a sink takes the words of frame n only while    two of which give different results if
       mixes two frames.                                   the sorter collects frame n (4.2, 4.3). Worked  mixed)
                                                           through: with the result register holding
                                                           frame n, the sorter copies frame n+2 once
                                                           refine ends pass 2 of frame n+1, then holds
                                                           frame n+3, and the sinks hold frame n+4 in the
                                                           engines. The frame-context FIFO, holding
                                                           frames n+1 to n+4, then stops the input at the
                                                           start of frame n+5. No key of a later frame
                                                           enters the sorter. The fix holds, because the
                                                           fit starts frame n+2 only after the record of
                                                           frame n+1 has entered the result register
                                                           (4.5).
SR-2   A new threshold applied at the frame      medium    The threshold travels with the frame. The       ``bse_engine_tb +test=threshold``
       start also tests the last centres of the            engine takes it with the ``pix_sof`` beat, and  (thresholds of 1,500 and 4,000
       previous frame, which are still in                  the peak test switches when that beat arrives   alternating at frame starts, values
       stages 2 to 6.                                      there. The top changes ``cfg_threshold`` only   around each in the last centre row),
                                                           at its own frame start, at least four cycles    ``bse_top_tb +test=ring_update`` (a
                                                           before the engine takes that frame's first      threshold raised in the last rows of a
                                                           beat (3.8). Worked through: the last centres    frame applies from the next)
                                                           of a frame (row 508, stream columns up to 130)
                                                           come from beats up to beat 66 of row 511,
                                                           which precede the ``pix_sof`` beat in the
                                                           pipeline, and centres of rows 0 to 2 of the
                                                           new frame are not made. The fix holds.
SR-3   Equal keys make the choice of the 64      medium    Keys rank by S and then by the lower pointer,   ``bse_top_tb +test=sorter_ties`` (equal
       strongest depend on arrival order, which            a total order (4.3). Worked through: the        S at the 64th place under four patterns
       follows the round robin and the                     pointer ``{b, k}`` is unique within a frame,    of gaps and ``res_ready``, after frames
       back-pressure of the four links.                    so no two keys of a frame compare equal, and    whose refine reads the banks, the same
                                                           an insertion list keeps the 64 largest of a     result every time)
                                                           totally ordered set in the same order whatever
                                                           the order of insertion. The fix holds.
SR-4   Reference basis (40,0), (0,40) and disks  high      E is tested after each pass against the         ``bse_top_tb +test=dr5_fit`` (this case
       at (32,16) and (64,32) from the origin              singular bound ``|E| < 2^28`` (4.5). Worked     and a tiny first-pass lattice with
       give indices (1,0) and (2,1), D = 1 and             through with m11 = m22 = 1,638: Shh = 5,        E = -4,096),
       E = 0. The fitted lattice is singular               Shk = 2, Skk = 1, D = 1, a = (131,072, 65,536)  ``bse_engine_tb +test=model`` (the
       although the normal equations are not,              and b = (0, 0) in units of 1/4096 pixel,        collinear case and both sides of the
       and pass 2 divides by E.                            E = 0, so the record has ``no_fit`` and zero    bound in the reference model)
                                                           strain. Collinear disks whose truncated
                                                           quotients break the proportion, at t x
                                                           (109,103, -131,056)/4096 pixels for t = 1, 2,
                                                           3, give indices (1,-1), (1,-2) and (2,-2),
                                                           D = 5 and E = 52,422 (0.003 square pixels).
                                                           That is below the bound and also gives
                                                           ``no_fit``. The fix holds.
SR-5   A ring reset during an update loads a     high      The shadow is not reset. ``ring_rst_n`` clears  ``bse_top_tb +test=dr3_resets``
       cleared or mixed configuration into the             only the request, the acknowledge synchronizer  (ring-reset sweep over the handshake,
       core.                                               and the shift control, and its minimum length   both outcomes reached, shifts during a
                                                           of 3 ``ring_clk`` cycles covers the handshake   ring reset)
                                                           (6.2). Worked through: the request falls at
                                                           assertion. If the core never saw it, nothing
                                                           is copied. If it did, it copies the whole
                                                           shadow within about 3 ``clk`` cycles and
                                                           lowers its acknowledge within about 6, well
                                                           inside 120 ns, and the shadow cannot shift
                                                           before the reset is released. The core holds
                                                           the previous pending set or the complete new
                                                           one. The fix holds. The snapshot of that
                                                           update is lost with the sticky flags that it
                                                           cleared, as 5.5 states.
=====  ========================================  ========  ==============================================  ========================================

3 Review of the suppression
===========================

The suppression table of specification 3.6, added for DR-6 in release 1.2,
changes the engine's architecture, so it was reviewed in the same way by a
reader who had no part in it. The reader worked frame boundaries (a
candidate in the close cycle, early and held frame starts, one-row and
40-row frames, back-to-back frames, a reset in mid-frame), the reader's
floor against the store's count, its rewind under ``cand_ready``
back-pressure, the slot counter at the cap, the row count-down under input
gaps, reversed bands and ties, and a random stress of tied S and capped
frames, and found the RTL and the reference model in agreement throughout.
The findings below concern the rule as the specification first stated it.
The following table gives them.

=====  ========================================  ========  ==============================================  ========================================
ID     Failing case                              Severity  Fix, or reason for none                         Covered by
=====  ========================================  ========  ==============================================  ========================================
RS-1   A row of equal maxima at every other      medium    The rule is kept and 3.6 now states it: in a    ``bse_engine_tb +test=bands`` (34, 1, 36
       column gives 34, 1, 36 and 1 records in             forward band the 7 entries fill within 70       and 1 records from the dense row, 12,
       bands 0 to 3, against the "one record               columns and later maxima keep their records,    13, 13 and 13 from a row 10 apart)
       per 10 columns" that 3.6 first claimed.             and in a reversed band each later maximum wins
                                                           the tie and moves the entry. The runs that
                                                           fill the store space maxima 10 apart.
RS-2   56 maxima down one column, 8 rows apart   medium    Kept, and stated in 3.6. An entry that stays    ``tests/dr6_study.sh +anchored`` (the
       with rising S, give one record: a                   at the first candidate of its slot bounds the   variant's figures),
       replacing candidate moves its entry, so             merged region, but gives 1.30 to 1.35 records   ``bse_engine_tb +test=lowdose`` (disks
       suppression follows a chain.                        per low-dose disk, above the 1.2 that DR-6      at the smallest spacings keep their
                                                           needs. Disks at 20 pixels or more for radius    records). No bench run holds a streak.
                                                           8 are not affected, since each entry stays on
                                                           its own disk's candidates.
RS-3   A record in slot 1 far from a held slot   low       3.6 now says that a slot is read once no entry  Every run of ``bse_engine_tb`` (no held
       0 leaves at input row 461 rather than               holds it or any lower slot. Nothing is lost,    record, nor one behind a lower held
       about 24, behind the held slot: reads go            and the records wait at most until their        slot, reaches the link before the input
       in slot order.                                      frame closes.                                   reaches its row plus 13)
=====  ========================================  ========  ==============================================  ========================================

4 Review of release 1.2
=======================

Release 1.2 was read and rebuilt by a reader who had no part in it. The
following table gives the findings.

=====  ========================================  ========  ==============================================  ========================================
ID     Failing case                              Severity  Fix, or reason for none                         Covered by
=====  ========================================  ========  ==============================================  ========================================
R2-1   The floorplan check read the              medium    The check now holds the placed engine to at     tests/check_floorplan_bad.sh (a denser
       requirements' 62% as 56 to 68% placed,              most 62.0%, and 7.2 gives the routed figure     copy fails), E7's placement fails the
       so E7 passed at 66.9%.                              beside it. Release 1.3 recovers the area        check (66.91%), E9 passes.
                                                           (7.2).
R2-2   make lint failed: 19 warnings at the      low       The kit's models are read as library files and  make lint and tests/lint_bad.sh, both CI
       engine, and the top read no SRAM or                 each waiver is named with its reason in         steps.
       clock-gate model.                                   rtl/lint.vlt.
R2-3   The top's release run first failed        low       The README's release procedure records the      The release procedure of the README,
       record against release 1.1's figures,               whole run's figures with --record and commits   followed for release 1.3.
       and the passing run read figures written            runs/signoff.csv before --release runs.
       by hand into the clone's
       runs/signoff.csv.
R2-4   Release 1.2 rebuilt from a clean          none      Nothing to change: 26 of 26 steps passed and    make signoff.
       checkout on another machine of the same             every figure equalled the README's.
       kind.
=====  ========================================  ========  ==============================================  ========================================

5 Review of the area and hold recovery
======================================

The latches of 3.3 and the clock gates of 6.1, added in release 1.3, were
read by a reviewer who had no part in them. The reviewer worked the
simulators at the latches' edge, reset and power-up through an open latch,
shift and capture through the gates, hold from register to latch and from
latch to macro at both corners, gate enable timing, chains across gate
branches and the equivalence of latches and gates, on a placed trial
engine. The following table gives the findings.

=====  ========================================  ========  ==============================================  ========================================
ID     Failing case                              Severity  Fix, or reason for none                         Covered by
=====  ========================================  ========  ==============================================  ========================================
RV-1   The locked engine bench's SRAM check      high      Not fixed in this release, since the benches    tests/run_engine_bench.sh other (starts
       samples the macros' pins at the falling             are locked. Verilator, which sign-off runs,     fails at cycle 7,517);
       edge, where port B's latched pins now               orders the latch first and passes. The check    tests/run_engine_bench.sh verilator
       change. The four-state simulator reads              must sample at the rising edge, which the next  passes 12 of 12.
       them before the latches, pairs port B of            functional release adds. Listed as a miss.
       the last cycle with port A, and reports
       a false collision in the starts run; a
       real collision on one edge then goes
       unseen there.
RV-2   The scan chain trace took every latch on  high      A lockup latch is one that the stitch named     tests/scan_shift.sh on E9 passes,
       a chain net for a lockup latch and                  (scan_lockup_*).                                tests/scan_shift_bad.sh.
       stopped at the port B latches.
RV-3   The bench scripts' own waivers did not    medium    The scripts waive COMBDLY for the SRAM          tests/run_engine_bench.sh and
       cover the latches' nonblocking                      wrapper, as rtl/lint.vlt does.                  tests/run_top_bench.sh in Verilator.
       assignments, so the Verilator builds
       stopped.
RV-4   The idle power check took every clock-    medium    Root gates are the wrapper's cells only; the    make idle-power on T16.
       gate cell for a root gate that needs                inferred gates take the activity of their
       activity from the RTL, which the                    enables.
       engines' 295 inferred gates each have
       none of.
RV-5   No proof compares release 1.2's RTL with  low       The locked benches and the proofs of each       Sign-off's bench and equiv on E9 and
       the new netlist: the SRAMs' box pins                netlist against its own RTL carry the claim; a  T16.
       differ by half a cycle on port B.                   proof with the SRAM's behaviour in place of
                                                           its box was not run.
=====  ========================================  ========  ==============================================  ========================================
