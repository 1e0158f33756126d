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
specification* again, and the fix column says where that check found the fix
incomplete. Section numbers refer to that specification.

A bench run is named after its testbench and its ``+test`` argument
(``bse_top_tb +test=dr1_burst``). A flow run is named after the report that
covers it.

2 Findings
==========

The following table gives the findings, their severity, the fix, and the run
that covers each of them.

=====  ========================================  ========  ==============================================  ==================================
ID     Failing case                              Severity  Fix, or reason for none                         Covered by
=====  ========================================  ========  ==============================================  ==================================
DR-1   Maxima at every other column of one row   high      Each engine keeps two frames of records in the  ``bse_engine_tb +test=burst``,
       make one record per cycle for 64 cycles.            spare words 128 to 255 of its line-buffer       ``bse_top_tb +test=dr1_burst``
       The link carries one two-word record                SRAMs, written and read through idle B ports,   (burst in a middle row and in row
       every two cycles, so a candidate FIFO of            so it never stalls its pixels for candidates    508 of all four bands, 34,304
       4 records stops the engine for about 57             within a frame. The key FIFOs of the top are    frame cycles, all 256 records in
       cycles, the shared ``pix_ready`` stops              short and push back on ``cand_ready`` (3.6,     the banks)
       every band, and the frame takes longer              4.2). Still open for a burst in the last
       than 34,304 cycles.                                 centre row (508). At the close of that frame
                                                           each engine still holds its 128 link words and
                                                           the four engines 256 keys, the trailers are
                                                           taken about 130 to 260 cycles later, and the
                                                           row-start check of 3.8 holds ``pix_ready`` at
                                                           0 from the start of row 1 of the next frame
                                                           for about 70 to 200 cycles.
DR-2   The "empty" output of an engine holds 1   high      Gate enables are computed on the ungated clock  ``bse_top_tb +test=dr2_idle``
       once its gate closes. The first beat of             from the top's own state. A gate opens when     (idle, frame, idle, frame, with
       the next frame opens the gate, the stale            its band FIFO holds a beat, a beat is           assertions that no beat reaches a
       1 closes it after one edge, and the                 forwarded only after the gate has been open     stopped engine and no stopped port
       frame is fed to a stopped engine whose              for one cycle, and the gate closes when no      shows valid or ready)
       frozen ``pix_ready`` reads 1. No trailer            beat waits and every forwarded frame's trailer
       arrives and the sorter waits for ever.              has been taken. Gates are open during reset
                                                           and for 4 cycles after. Valid and ready of a
                                                           stopped port are forced to 0 (4.9).
DR-3   An update toggle cleared by               high      Four-phase request and acknowledge. The         ``bse_top_tb +test=dr3_resets``
       ``ring_rst_n`` alone reads as a new                 ``clk`` side copies the shadow into a pending   (each reset alone and both
       update after an odd number of updates,              set on the ungated clock as soon as it sees     together at minimum length, in
       and a core reset alone sees one or not              the request. The ring ignores ``ring_en`` and   mid-traffic and at each cycle of
       depending on history. The shadow can                ``ring_upd`` while the update is pending and    the handshake, with an access in
       change while the core copies it, up to a            ``ring_out`` shows 1. The pending set becomes   the first cycle after each
       frame later. An update between scans                active at the next frame start, and each frame  release),
       reaches the core during frame 0 of the              keeps the set of its start. Each reset's        ``bse_top_tb +test=ring_update``
       next scan, so frame 0 runs with old                 effect and minimum length are given (4.7, 4.8,  (update between scans applies to
       settings and a record can mix two sets.             6.2). Still open for a core reset between the   frame 0)
                                                           acknowledge rising and the ring loading the
                                                           snapshot. The update is then either lost or
                                                           served after release, depending on the phase,
                                                           and the snapshot register can be cleared while
                                                           the ring samples it.
DR-4   A framing error ends frame n+1 after 40   medium    Bank halves, sorter, peak list, frame context   ``bse_top_tb +test=dr4_handover``
       rows (2,680 cycles), and the frame-end              and result register are handed over by          (frames of 1 and 40 rows,
       copy overwrites the peak list while the             explicit release. A stage that needs a held     ``res_ready`` low for three frame
       fit of frame n still reads it. A                    buffer waits, and the wait reaches              times, every record once and in
       serializer that holds ``res_ready`` low             ``pix_ready``. ``res_data`` holds until taken,  order)
       for a frame sees ``res_data`` change                and each record carries its frame number and
       under ``res_valid``, and the host places            flags (4.6, 4.8, 5.3). Still open in one
       every later result one scan position                point: the fit's finished result is not in the
       early.                                              hand-over table of 4.8, so refine may start
                                                           the next frame while the fit waits for a free
                                                           result register.
DR-5   A vacuum position shows only the direct   high      The determinant D is exact. At D = 0 the solve  ``bse_top_tb +test=dr5_fit``
       beam at index (0,0), one disk gives rank            is skipped and the record carries zero strain   (vacuum, one disk, systematic row,
       1, and a systematic row at (1,0) and                and rotation with ``no_fit``. A singular        two disks)
       (-1,0) gives the normal matrix                      second pass keeps the first solution and sets
       [[2,0],[0,0]]. The determinant is 0 and             ``second_singular`` (4.5).
       the 2 x 2 solve divides by it. Vacuum
       frames occur in most scans.
DR-6   Inside a disk of mean 20 counts,          high      The 3 x 3 maximum test runs on the 5 x 5 box    ``bse_engine_tb +test=low_dose``,
       independent Poisson pixels pass a raw 3             sums, whose nine values come from the seven     ``bse_top_tb +test=dr6_low_dose``
       x 3 maximum test about one time in nine,            rows already in the window, and the threshold   (candidates per disk, a band with
       about 25 candidates per disk. With six              applies to S (3.5). Not adopted: the test on S  more than 64 candidates shows its
       disks in a band the 64-record cap is                itself, which needs two more rows of S in the   drop count),
       reached halfway down the frame, later               idle ports and leaves none for the candidate    ``bse_engine_tb +test=overflow``
       disks are lost, and the sorter fills                store of DR-1. Still open: the specification
       with copies of the brightest disks.                 does not yet state the figure of candidates
                                                           per disk that the test needs.
DR-7   With ties broken in stream order, equal   medium    Static inputs ``band_reverse`` and              ``bse_top_tb +test=dr7_seams``
       maxima at columns 127 and 128 are                   ``band_edge``, tied in the top. Ties are        (equal maxima across each seam
       reported by engines 0 and 1 both, and               broken in sensor raster order, and the edge     give one candidate, peaks at the
       equal maxima at 255 and 256 by neither.             rule drops stream columns 3 to 5 only at the    sensor edges are dropped and those
       An engine that does not know its band               sensor edge (2.3, 3.5).                         at the seams kept),
       cannot tell whether its stream starts at                                                            ``bse_engine_tb +test=ties``
       the sensor edge.
DR-8   The SRAM's input hold is about 0.40 ns    medium    The macro clock pins are taken from a point     Flow run ``cts_sram_paths``: SRAM
       plus 0.05 ns of uncertainty at the fast             higher in the tree, about 0.4 ns early at the   read and write paths after the
       corner, against 0.12 to 0.15 ns of flop             slow corner, which helps both the read path     clock tree, slow and fast corners,
       clock-to-output, so every write and                 and input hold. The rest is repaired with       both levels
       address bit misses by about 0.3 ns with             buffers of drive 2 or more, never delay cells
       balanced clocks. Skew buffers at the                (7.6). Not adopted: a macro clock later than
       macro clock pin would delay it and make             its launch flops, which makes input hold
       the read path worse.                                worse.
DR-9   The sorter is 1,920 scan flops of 63.5    medium    Regions are sized from scan-flop area. The      Flow run ``floorplan_check``:
       um2 with muxes and comparators, about               sorter region is about 0.29 mm2 and the pixel   utilization by region on the trial
       0.20 mm2 of cells against a region of               strip about 80 um. The outline then only just   placement
       0.15 mm2. The pixel strip's FIFOs and               fits 7 mm2 at the cell estimates, so the trial
       registers, about 1,150 flops, fill 80%              netlist sets it before RTL freeze (7.1, 7.3).
       of a 50 um strip before routing.
DR-10  The clock enters at the middle of the     medium    The engine's ``clk`` pin is on its north edge   Flow run ``cts_report``: insertion
       north edge, while each engine took its              beside the link. Port budgets are measured      delay and skew of the trial tree,
       clock on its south edge. The branch to              from the mean clock arrival at the registers,   both levels
       an outer engine runs about 1.8 mm down a            and the result registers stay within 300 ps of
       channel and 1.4 mm along the strip,                 it (7.4, 7.6). Not adopted: clocking the
       about 5 mm from the root to the far                 result registers from an early tap, which
       sinks, and 2 to 3 ns of insertion delay             sign-off fails for port registers away from
       make skew at the engine boundary and at             the mean arrival.
       the result registers hard to hold.
SR-1   With ``res_ready`` held low, keys of      high      The sorter is a handed-over buffer, held from   ``bse_top_tb +test=dr4_handover``
       frame n+1 enter the sorter while it                 the first key of its frame until the copy, and
       still holds frame n, so the copied list             a sink takes the words of frame n only while
       mixes two frames.                                   the sorter collects frame n (4.2, 4.3). Worked
                                                           through: with the result register holding
                                                           frame n, the sorter copies frame n+2 once
                                                           refine ends pass 2 of frame n+1, then holds
                                                           frame n+3, and the sinks hold frame n+4 in the
                                                           engines. The frame-context FIFO, holding
                                                           frames n+1 to n+4, then stops the input at the
                                                           start of frame n+5. No key of a later frame
                                                           enters the sorter. The fix holds, given that
                                                           refine waits while the fit holds a finished
                                                           result (see DR-4).
SR-2   A new threshold applied at the frame      medium    The threshold travels with the frame. The       ``bse_engine_tb +test=threshold``,
       start also tests the last centres of the            engine takes it with the ``pix_sof`` beat, and  ``bse_top_tb +test=ring_update``
       previous frame, which are still in                  the peak test switches when that beat arrives
       stages 2 to 6.                                      there. The top changes ``cfg_threshold`` only
                                                           at its own frame start, at least four cycles
                                                           before the engine takes that frame's first
                                                           beat (3.8). Worked through: the last centres
                                                           of a frame (row 508, stream columns up to 130)
                                                           come from beats up to beat 66 of row 511,
                                                           which precede the ``pix_sof`` beat in the
                                                           pipeline, and centres of rows 0 to 2 of the
                                                           new frame are not made. The fix holds.
SR-3   Equal keys make the choice of the 64      medium    Keys rank by S and then by the lower pointer,   ``bse_top_tb +test=sorter_ties``
       strongest depend on arrival order, which            a total order (4.3). Worked through: the        (one frame of equal keys under
       follows the round robin and the                     pointer ``{b, k}`` is unique within a frame,    several back-pressure patterns
       back-pressure of the four links.                    so no two keys of a frame compare equal, and    gives the same result)
                                                           an insertion list keeps the 64 largest of a
                                                           totally ordered set in the same order whatever
                                                           the order of insertion. The fix holds.
SR-4   Reference basis (40,0), (0,40) and disks  high      E is tested after pass 1 and a zero E gives     ``bse_top_tb +test=dr5_fit``
       at (32,16) and (64,32) from the origin              ``no_fit`` (4.5). Worked through with m11 =
       give indices (1,0) and (2,1), D = 1 and             m22 = 1,638: Shh = 5, Shk = 2, Skk = 1, D = 1,
       E = 0. The fitted lattice is singular               a = (131,072, 65,536) and b = (0, 0) in units
       although the normal equations are not,              of 1/4096 pixel, E = 0, so the record has
       and pass 2 divides by E.                            ``no_fit`` and zero strain. The fix holds for
                                                           this case. Still open for collinear disks
                                                           whose truncated quotients break the
                                                           proportion. Disks at t x (109,103,
                                                           -131,056)/4096 pixels for t = 1, 2, 3 give
                                                           indices (1,-1), (1,-2) and (2,-2), D = 5 and E
                                                           = 52,422 (0.003 square pixels), and pass 2
                                                           reports exx of about -0.60 with no flag.
SR-5   A ring reset during an update loads a     high      The shadow is not reset. ``ring_rst_n`` clears  ``bse_top_tb +test=dr3_resets``
       cleared or mixed configuration into the             only the request, the acknowledge synchronizer
       core.                                               and the shift control, and its minimum length
                                                           of 3 ``ring_clk`` cycles covers the handshake
                                                           (6.2). Worked through: the request falls at
                                                           assertion. If the core never saw it, nothing
                                                           is copied. If it did, it copies the whole
                                                           shadow within about 3 ``clk`` cycles and
                                                           lowers its acknowledge within about 6, well
                                                           inside 120 ns, and the shadow cannot shift
                                                           before the reset is released. The core holds
                                                           the previous pending set or the complete new
                                                           one. The fix holds. The snapshot of that
                                                           update is lost, and its sticky flags were
                                                           already cleared.
=====  ========================================  ========  ==============================================  ==================================
