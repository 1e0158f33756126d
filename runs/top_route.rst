.. ============================================================================
.. top_route.rst : top runs T5 to T12, clock tree to GDS
.. ============================================================================

===============================
Top to GDS and sign-off, T5, T6
===============================

1 Reset stages
==============

The reset recovery misses of T3 and T4 came from one reset tree across the
die. After the reset stages of specification 6.2, the placement of T5 met
with the reset group at +0.276 ns and the clock group at +0.110 ns. Setup
repair after placement no longer keeps to cells of one footprint at the
top, because that left weak buffers on long reset wires in chains of up to
40 cells.

2 Clock tree
============

The first tree had 1.72 ns of skew and 434 mm of clock wire. It was built
while the unit regions were still fences, and legalization pushed tree
buffers out of the regions, one leaf buffer into the channel between two
engines 130 um below its sinks. With the regions taken off before the tree,
the next run had 0.84 ns of skew and 142 mm of wire, and global routing
went from 44,134 overflowing edges to 4,425. The banks' clock pins are
driven from near the root, as in the engine.

3 Repair after routing
======================

Sign-off first read -1.064 ns and 486 slew violations on the routed top.
The layout tool's own extraction had read far less resistance into long
wires than the open extractor that sign-off runs (708 against 3,042 ohms on
one net of 755 um). The repair after routing now extracts with that
extractor, derates late wires by 1.15 and cells by 1.08 for sign-off's
slow-corner capacitance scale, holds edges to 0.6 ns, and runs up to three
rounds. Output ports got a buffer of their own, and the net of
``test_mode``, which case analysis hides from design repair, is repaired
with the case lifted. The following table gives the steps.

=============================================  ==============  ==========
Change                                         Setup (ns)      Slew pins
=============================================  ==============  ==========
First route                                    -1.064          486
Tree built without regions                     -0.656          27
Extraction as sign-off's, derates              -0.101          11
Three rounds, 0.6 ns edge limit                -0.021          2
Period priced higher in repair, margin 0.15    +0.163          0
=============================================  ==============  ==========

An attempt to leave 1.2 ns of the period for the engines' own reset wire
(the flat miss below) changed synthesis and placement, and that run ended
at -0.295 ns on the pixel strip's broadcast paths; the constraint was
taken back.

4 Sign-off and own checks of T5
===============================

The following table gives the figures of T5.

==================================  ===================================
Figure                              T5
==================================  ===================================
Setup slack, slow corner            +0.163 ns (engines by their views)
Hold slack                          +0.171 ns
Router markers                      0
Flat timing, func slow              -0.081 ns at engine 3's reset
                                    synchronizer, all else met
Idle power                          9.76 mW against 192.8 mW, 5.06%
Equivalence, routed netlist         proved
Scan shift, routed netlists         21 chains, 0 wrong bits
==================================  ===================================

Flat timing times the core reset's release into each engine at the
engine's synchronizer, where the top's one-period bound is applied. The
release to engine 3 runs through about 40 repair buffers across the die
and arrives 0.081 ns late at the slow corner. An engine that catches it
one cycle late leaves reset one cycle after the others; the engine bench
releases reset at every phase of the clock, but the top bench does not
cover a late engine.

Not checked here: the density of the metal layers, which sign-off notes
as not checked at the block level.

5 T6: T5 rebuilt from an empty build folder
===========================================

T5 did not repeat. Rebuilt from an empty build folder at the inputs of T5,
the top gave the same placement and tree, and its routed layout met setup
at +0.139 ns before the repair after routing (derated as in section 3).
The repair, aimed a third inside the 0.6 ns edge limit with a hold margin
of 0.15 ns, then added 1,574 cells in its first round (1,010 hold buffers
for 113 endpoints under the margin, the worst before and after being the
output ports scan_out[17] and res_data[41], and 564 slew buffers), resized
811 and sent 4,876 nets back to the router. Incremental global routing
of those nets overflowed near (2160, 1757) um, the rerouted nets detoured,
and the three rounds ended at -0.228, -0.199 and -0.337 ns. Sign-off read
-0.391 ns (a bank read into refine's divider, 77 endpoints) and five edges
over the 0.75 ns limit.

The repair after routing now aims at the limits themselves: no slew margin
inside the 0.6 ns limit, 0.05 ns of setup and hold margin. Its first round
added 85 cells and sent 260 nets back to the router, and the second added 3
cells. That layout is T6.

==================================  ===================================
Figure                              T6
==================================  ===================================
Setup slack, slow corner            +0.024 ns (engines by their views)
Hold slack                          +0.130 ns
Router markers                      0
Global route overflow               5,362 tracks, 4.3% of the die above
                                    capacity; detailed routing clean
Flat timing                         setup +0.022 ns (func slow), hold
                                    +0.121 ns (func fast), all sessions
                                    met
Core reset release into engines     3.36 ns at the slow corner, against
                                    the one-period bound of 6.40 ns
Idle power                          9.99 mW against 194.2 mW, 5.14%
Equivalence, routed netlist         proved
Scan shift, routed netlists         21 chains, 0 wrong bits
Whole sign-off                      29 checks pass, drc fails: 134
                                    markers of TM2.bR (section 6)
==================================  ===================================

Flat timing reads the parasitics of the hand-off views, which the same
open extractor as sign-off's writes with sign-off's capacitance scale for
each corner. The miss of T5 at engine 3's reset synchronizer (-0.081 ns,
read with the layout tool's own parasitics) is gone: the release now takes
3.36 ns.

Slack is thin at both levels of timing (+0.024 ns at sign-off). The setup
repair during placement and after the tree holds 0.15 ns of margin, and
the repair after routing 0.05 ns, so a change upstream of routing can move
the result by more than that.

6 T7 to T9: wide-line spacing and the repair's view of timing
=============================================================

The whole sign-off of T6 (``runs/signoff/bse_top_T6.txt``) passed every
check but drc, which found 134 markers of the kit's rule TM2.bR: a signal
wire on TopMetal2 one 4 um track from a 10 um supply strap, where the rule
asks for 5.0 um beside a line wider than 2.5 um over more than 50 um. The
technology LEF gives TopMetal2 a single spacing of 2.0 um, so the router
cannot see the rule. ``flow/top/wide_spacing.py`` finds such pairs in a
routed DEF; on T6 it finds exactly the 134 pairs of sign-off's markers (105
nets). The stage ``flow/top/wide_spacing.tcl``, after the repair, puts a
3 um routing blockage along both sides of each strap, routes those nets
again and fails if any pair is left.

* T7: T6 with the wide-spacing stage. The stage left 0 pairs; the repair
  read +0.019 ns, sign-off's slack check -0.043 ns (a sink's ``key_live``
  into the sorter's ``key_rank``, through an a21o_2 driving 129 fF).
* The gap is the repair's own derates: its late derates of 1.15 on wires
  and 1.08 on cells replace the constraints' 1.05, on nominal capacitance.
  A standalone timing of the routed database of T7 with the capacitance
  scaled as sign-off scales it (1.12 at the slow corner) and the
  constraints' derates read -0.042 ns, and the extracted net capacitances
  equal sign-off's.
* T8: repair with the scaled capacitance but no derates at all, which also
  dropped the constraints' OCV: the repair read +0.252 ns, sign-off
  -0.087 ns.
* T9: scaled capacitance under the constraints' derates. The rounds read
  +0.014, +0.076, +0.020 and +0.072 ns, the wide-spacing reroute -0.051 ns
  and its repair round -0.622 ns. Its flat timing and the layout check's
  slack failed.
* The hand-off layout is T7 again, rebuilt by the committed flow.

The whole sign-off did not run on T7: its drc alone takes about two hours
on the top, and the session ended first. Its figures are those of sign-off's
slack and electrical checks and of the project's own checks below.

Rebuilt by the committed flow, T7 repeats: sign-off's slack check reads
setup -0.043 ns and hold +0.128 ns and its electrical check passes; flat
timing misses at func slow by -0.042 ns on the same path and meets every
other mode and corner; the layout checks, the equivalence proof of the
routed netlist, the scan shift of all 21 chains and the views check pass.

7 T10: pick stage, one view of timing, strap blockages at the grid
===================================================================

T10 is the first top built with four changes:

* The sorter registers the chosen key in a pick stage beside the round
  robin and broadcasts it from eight copies in the next cycle (the slack
  report of T7 ended at ``g_band[2].u_sink.key_live[0]`` into
  ``u_sorter.key_rank[229]`` through an a21o_2 driving 129 fF). Synthesis
  keeps 240 copies with loads of their own (``scripts/check_key_copies.py``).
* The repair after routing reads the capacitance scaled as sign-off scales
  it (1.12 slow, 0.88 fast) under the constraints' 5% derates, and undoes a
  round that leaves setup or hold below its margin, TNS or the slew and load
  misses worse.
* The grid stage blocks 3.0 um of TopMetal2 beside every strap wider than
  2.5 um (124 blockages beside 62 straps), so no router can break TM2.bR.
  The post-route finder and its reroute are gone.
* Global routing keeps no capacity back on Metal4 and above and 0.15 on
  Metal3.

The T9 fall to -0.622 ns after the wide-spacing reroute can't be read from
its paths: that layout and its logs were overwritten by the rebuild of T7
before they were kept. What is known is that the reroute of 105 nets beside
the straps moved wires in the crowded east end of the logic band, and that
the repair round after it ran on that layout without a way back; the stage
no longer exists, and a round that leaves timing worse is now undone.

The following table gives the repair rounds of T10 and sign-off's slack
check on the same layout.

========================  ==========  ==========  ==========  =============
State                     Setup (ns)  TNS (ns)    Hold (ns)   Slew/load
                                                              misses (0.6 ns)
========================  ==========  ==========  ==========  =============
Routed, before repair     -0.148      -0.778      +0.049      over 17
Round 1 (236 cells)       +0.130      0           +0.116      104
Round 2 (41 cells)        -0.444      -0.444      +0.080      34
Kept: round 1
Sign-off slack check      +0.130      0           +0.116
========================  ==========  ==========  ==========  =============

The flow's last slack and sign-off's agree to the picosecond at both
setup and hold. Round 2 was undone by the stage itself.

Global routing ends with 118 tracks over the adjusted capacity (Metal3 97,
Metal2 21), against 5,307 on T7's tree database with the old adjustments
(``doc/img/top_congestion_T7.png`` and ``doc/img/top_congestion_T11.png``).
Every such gcell edge still has free tracks. The route stage lets detailed
routing start only because ``top_route_overflow`` lists it.

Sign-off's electrical check fails on T10: 23 pins over the 0.75 ns slew
limit at the slow corner, the worst at ``load_slew125676/A`` (1.45 ns). The
nets are two-pin nets whose pins lie 144 um apart, routed with up to
2,466 um of wire, all at the bottom of the logic band above engine 1's east
end. That is where the engine's 119 north pins stand on Metal2, within
113 um, under the sorter region at 81% utilization. The detours were
already there before the repair (0.9 to 1.0 ns at the same spot).

8 T11: the rows above the engines' north pins kept free
=======================================================

T11 keeps five rows (18.9 um) above each engine's north pin group, 20 um
wider than the group on each side, free of cells (``flow/top/floorplan.tcl``),
so that the wires of those pins spread out before they enter the logic band.

========================  ==========  ==========  ==========  =============
State                     Setup (ns)  TNS (ns)    Hold (ns)   Slew/load
                                                              misses (0.6 ns)
========================  ==========  ==========  ==========  =============
Routed, before repair     +0.052      0           +0.090
Round 1 (182 cells)       +0.051      0           +0.132
Round 2 (39 cells)        +0.066      0           +0.133
Round 3 (10 cells)        +0.096      0           +0.067      10
Kept: round 3
Sign-off slack check      +0.097      0           +0.067
========================  ==========  ==========  ==========  =============

Sign-off's slack and electrical checks pass on T11: setup +0.097 ns and
hold +0.067 ns, 1 ps from the repair's own figures, and no pin over the
slew, load or fanout limits. The detours of T10 are gone.

Global routing ends with 131 tracks over the adjusted capacity (Metal3 105,
Metal2 26), every such gcell edge with free tracks. The router's other
figure, the share of the die above what detailed routing can fill, is 6.3%
(T7: 4.3%): the smaller adjustments let global routing pack more wire into
the band before it reports overflow, so the lower count is partly a change
of measure. The rest lies in the column at the west edges of engine 2 and
bank 2, where the two middle sink channels, the sorter's east end (its
round robin and pick stage take keys from all four sinks) and the clock and
reset region meet. It stands in ``signoff/pending`` as
``top_route_overflow``. Detailed routing ended with 0 violations; it sets
aside 124 markers between the TopMetal2 blockages and the straps that they
abut, which are not shapes of the layout.

The whole sign-off of T11 (``signoff run signoff/bse_top.toml -j 8
--record``, ``runs/signoff/bse_top_T11.txt``) gives SIGNOFF PASS with 30
checks, drc included (TM2.bR clean, 7,897 s). Setup +0.097 ns, hold
+0.067 ns, static drop VDD 0.691% and VSS 0.477%, with the engines judged
by their own passing run (E6). The figures are recorded in
``runs/signoff.csv``.

9 T12 attempts: the overflow column
===================================

The attempts start from T11 rebuilt on four threads, whose floorplan,
placement and global route equal those of T11: 131 tracks over the adjusted
capacity (Metal3 105, Metal2 26), with the adjustments of
``flow/top/fastroute.tcl`` (Metal2 0.40, Metal3 0.15, none above). Each
attempt was judged at global routing, with ``top_route_overflow`` taken out
of ``signoff/pending`` so that the route stage stops there while overflow is
left. Before each run the congestion report, the route guides and the nets
of every overflowing gcell edge were read. The engines are the same in
every attempt: their views, netlist, DEF and SPEF equal those of T11.

9.1 Cause
---------

The 107 overflowing gcell edges of T11 list 829 nets around x = 1,850 to
2,050 um in the logic band and the sink channels. Most of them carry one
interface: the peak list's 512 pointer registers, which stand beside the
sorter's 64 entries along 1,900 um of the band, and the 64-way mux that
reads them for refine. The floorplan's walk gives every gate the unit of the
nearest register that it feeds, so the mux and the decoder of refine's rank
went to the east block, whose region began at x = 2,032.80 um, and every
pointer wire ran east to that edge. Traced back through their buffers, the
1,041 nets that cross x = 1,950 um inside the band include 260 pointer
wires and 150 slew buffers between the sorter and the east block. Read data
of banks 0 and 1 on their way to refine (58 nets) and the configuration
thresholds (16) cross there too, as the design requires.

The route guides give the horizontal demand across a vertical cut of the
band, about 29 gcell rows of 25 to 30 tracks each. In T11 it peaks at 825
tracks at x = 1,944 um.

9.2 Attempts
------------

* A1 (``6f6528e``): the peak list's read (450 gates: the mux and the part of
  the rank decoder that drives nothing else) joins the sorter beside the
  pointer registers, so that only the 8 pointer bits and the 6 rank bits
  cross to refine. The band's peak demand falls to 481 tracks and the wire
  of the top from 5.65 m to 4.67 m. 7 tracks are left, all on Metal3 and all
  in the pixel strip, one track each at x = 1,346 to 1,375, 2,167, 2,570 and
  3,146 um. The busiest cuts of pixel bands 1 to 3 carry 244 to 263 tracks
  over the strip's 10 gcell rows of 25 to 29 tracks, so the 18 rows of the
  strip are full along most of their length, while the band now uses about
  60% of its capacity.
* A2 (``7d486db``): the strip is 20 rows high, 7.56 um taken from the logic
  band. Global routing ends with 0 tracks of overflow, but the sorter and
  east block rise to 83.8% and 82.7%, and setup at global routing is 86 ps
  below T11.
* A3 (``43e719c``, taken back in ``af10ba1``): a strip of 19 rows leaves 1
  track of Metal2 over capacity in pixel band 1 at (1,354, 29) um.
* A4 (``a2a6f56``), kept as T12: the strip of 20 rows, and the reserve at
  the band's west end cut from 100 to 20 um. In A2 the reserve held 12 cells,
  since the cells of no unit stand in the gaps between the banks. The sorter
  and east block share the 80 um and stand at 82.2% and 81.1%.

The following table gives global routing of each attempt. Setup and hold
are those of the repair at global routing, as the flow prints them before
and after that repair, and the independent timing of the global-routed
database with global-route parasitics (slow corner for setup, fast for
hold).

==========================  =========  =========  =========  =========  =========
Figure                      T11        A1         A2         A3         T12 (A4)
==========================  =========  =========  =========  =========  =========
Overflow, Metal2 (tracks)   26         0          0          1          0
Overflow, Metal3 (tracks)   105        7          0          0          0
Die over 100% fill          6.3%       3.2%       2.6%       2.7%       2.6%
Wire (m)                    5.65       4.67       4.65       4.63       4.67
Setup, before repair (ns)   +0.195     +0.266     -0.028     +0.003     -0.081
Setup, after repair (ns)    +0.523     +0.266     +0.437     +0.460     +0.519
Setup, database (ns)        +0.493     +0.264     +0.432     +0.428     +0.505
Hold, before repair (ns)    +0.057     -0.015     +0.061     +0.043     -0.011
Hold, after repair (ns)     +0.110     +0.104     +0.101     +0.106     +0.100
Hold, database (ns)         +0.111     +0.105     +0.101     +0.107     +0.095
Cells resized at repair     2,747      0          1,084      2,683      1,075
==========================  =========  =========  =========  =========  =========

The setup figures before the repair count from the margin that the repair
keeps (0.15 ns) and price wires a little worse, so they read lower than the
others. Every worst setup path at global routing is an accumulator of the fit
unit's MAC (``u_fit.u_mac.acc_sum``), about 40 gates with little wire, so
its slack after the repair follows mostly the number of cells that the
repair resizes. A1 met the margin and was not repaired.

The following table gives the placement's utilization of the regions that
the attempts touched.

==========================  =========  =========  =========  =========  =========
Region                      T11        A1         A2         A3         T12 (A4)
==========================  =========  =========  =========  =========  =========
Pixel bands 0 to 3          71.2-81.1  71.3-81.1  64.3-73.7  67.8-77.3  64.3-74.1
Pixel control               72.2%      72.1%      63.9%      68.5%      63.8%
Bank channels               79.3-83.9  78.6-84.4  80.3-86.0  78.8-85.2  80.6-87.8
Sorter                      81.6%      80.9%      83.8%      82.5%      82.2%
East block                  80.9%      79.8%      82.7%      80.9%      81.1%
==========================  =========  =========  =========  =========  =========

9.3 T12 routed
--------------

T12 went on through detailed routing and the repair after routing with
``make top-route``. The row ``top_route_overflow`` was not put back, since
a route without overflow does not read it. A2 was routed in the same way.
The following table compares them with T11 and gives sign-off's slack,
electrical and placement checks (``signoff run signoff/bse_top.toml
--only slack,electrical,placement``).

==========================  ================  ================  ================
Figure                      T11               A2                T12
==========================  ================  ================  ================
Routed, before repair       +0.052 / +0.090   -0.209 / +0.059   +0.155 / +0.118
Kept repair round           3                 1                 1
After the repair            +0.096 / +0.067   +0.068 / +0.084   +0.082 / +0.126
Sign-off setup (ns)         +0.097            +0.068            +0.085
Sign-off hold (ns)          +0.067            +0.110            +0.119
Electrical check            pass              pass              pass
Placement check             pass              pass              pass
Router violations           0                 0                 0
==========================  ================  ================  ================

Slack pairs read setup / hold in ns. Sign-off's worst setup path on T12 runs
from the pixel framing register ``push_second`` in the middle of the strip
to band 3's FIFO (``entries[2][16]``). The repair after routing stops once both margins (0.05 ns) are met,
and its round on T12 took setup from +0.155 to +0.082 ns while it mended
the slew misses. The detailed router again sets aside 124 markers between
the TopMetal2 blockages and their straps.

``doc/img/top_congestion.png`` (``make top-reports``) shows T12 without any
overflowing gcell edge, and ``doc/img/top_congestion_T11.png`` keeps the
picture of T11. ``top_route_overflow`` is closed and leaves
``signoff/pending``.

9.4 Not checked
---------------

The whole sign-off, flat timing, the equivalence proof, the scan shift and
the layout checks have not run on T12. The kit-update ECO, whose result is
the hand-off top, was built on T11 and has not been run on T12. The design
review record keeps the floorplan of its time.

10 Engine outputs buffered at the top
=====================================

Flat timing of T11 (at ``35021d7``), which reads the views' netlists with
their antenna diodes, failed every mode and corner on fanout. Twenty-four
of the engines' output buffers (sg13g2_buf_4, such as
``g_band[1].u_engine/output4981`` on ``cand_data[22]``) drove 10 or 12 pins
against the Liberty limit of 8. The pre-route step puts a diode beside each
gate that an engine drives, because the engine's abstract has no antenna
figures, so an output net that fed five or six gates of the top also
carried five or six diodes. After the kit-update ECO, 16 pins on
those nets reached 0.754 to 0.781 ns of slew at the slow corner, over the
0.75 ns limit. Neither level could see this, because the top reads the
engine's output as a Liberty pin without a fanout limit, and the engine's
own sign-off loads each output with 10 fF.

The pre-route step (``flow/top/pre_route.tcl``) now gives each engine
output that feeds more than one gate of the top a buffer of its own
(``ENGINE_OUTPUT_BUFFER``, sg13g2_buf_4), set on the pin and legalized,
before the diodes go in. The buffer takes over the gates, and the diode
loop puts a single diode beside the buffer. Every one of the 288 engine
output nets with a load thus holds exactly one gate and one diode. The
nets behind the 138 buffers belong to the top alone. Its design repair sees
the buffer's limits there, and the router's antenna check sees the
buffer's diffusion, so their gates need no diode each. That check found no
violation after global or detailed routing, and no diode went onto those
nets. The engines and the floorplan are unchanged.

Legalization places the buffers 25 to 83 um from their pins (median 49 um),
in the first free rows above the rows kept clear over each pin group. The
repair after routing kept 133 of them as sg13g2_buf_4 and resized 5. Their
loads lie 211 to 826 um from the pins, as before.

The following table compares T11, rebuilt at ``35021d7`` on four threads
(its global-route and routed databases equal those of the build on eight
threads), with the run B1 at ``3746368``. Slack is in ns, and the flat
figures of T11 are those of ``make flat-timing`` on T11 at ``35021d7``.

==========================================  ====================  ====================
Figure                                      T11 (``35021d7``)     B1 (``3746368``)
==========================================  ====================  ====================
Buffers at the engines' outputs             0                     138
Diodes at the engines (pre-route)           790                   556
Antenna cells after routing, all            844                   601
Standard cells, fill left out               57,756                57,640
Standard-cell area                          964,709 um2           965,566 um2
Global route overflow, first / final        131 / 131 tracks      142 / 135 tracks
Global route, setup before its repair       +0.195                +0.209
Global route, hold before its repair        +0.057                +0.070
Routed, before repair (setup / hold)        +0.052 / +0.090       -0.083 / +0.118
Repair after routing, kept round            +0.096 / +0.067       +0.180 / +0.127
Cells added by the repair after routing     231                   222
Pins over 0.6 ns after the repair           10                    1
Sign-off slack check (setup / hold)         +0.097 / +0.067       +0.180 / +0.127
Sign-off electrical and antenna checks      pass                  pass
Flat setup, worst (func slow)               +0.096                +0.180
Flat hold, worst (func fast)                +0.066                +0.103
Flat through engine pins (setup / hold)     +0.736 / +0.066       +0.849 / +0.231
Flat worst slew, func slow                  0.674 ns              0.609 ns
Flat misses: fanout / slew / load           24 / 0 / 0            0 / 0 / 0
Flat timing verdict                         fail (6 sessions)     pass (6 sessions)
==========================================  ====================  ====================

The routed layout of B1 missed setup by 0.083 ns (TNS -0.365 ns) before the
repair after routing, and its first round brought it to +0.180 ns; the
second and third rounds added 32 and 4 cells. The overflow that the route
stage prints (the first final congestion report) went from 131 to 142
tracks on 113 gcell edges, and the incremental routes of the global-route
repair ended at 135 (T11: 131). It lies where T11's does, between x = 1,600
and 2,000 um above the engines, and 40 of those edges carry a buffered
net. Every such edge still has free tracks, and ``top_route_overflow``
still lets detailed routing start.

The kit-update ECO (``make kit-update eco-engine eco-top eco-flat-timing``)
was run on both layouts. The following table gives its figures, those of
the top's ECO from its own last kept step and the rest from flat timing.

==========================================  ====================  ====================
Figure after the ECO                        T11 (``35021d7``)     B1 (``3746368``)
==========================================  ====================  ====================
Top ECO repair rounds, last kept            2 of 3, clean         3 of 3, 1 slew pin
Top ECO setup (slow) / hold (fast)          +0.052 / +0.022       +0.037 / +0.108
Flat setup, worst (func slow)               +0.052                +0.037
Flat hold, worst (func fast)                +0.022                +0.119
Flat through engine pins (setup / hold)     +0.417 / +0.065       +0.686 / +0.241
Flat misses: fanout / slew / load           24 / 16 / 0           0 / 1 / 0
Flat timing verdict                         fail (6 sessions)     fail (2 sessions)
==========================================  ====================  ====================

No engine output net misses a limit after the ECO. The one slew miss of B1
(``rebuffer100603/A``, 0.754 ns at the slow corner in func and shift mode)
lies on a two-pin net of the logic band above engine 1 with 693 um of wire,
driven by a sg13g2_buf_2 that the repair after routing left at that size
(T11 has a sg13g2_buf_4 on the same net and wire). Before the ECO its edge
was inside the 0.6 ns limit of that repair. The top's ECO still counted it
after its third and last round, so the ECO of B1 is not clean. Run again
with a fourth round (``ECO_ROUNDS=4`` on the command line, not committed),
the top's ECO changed one more cell and ended clean, and flat timing after
it passes all six sessions with setup +0.037 ns, hold +0.094 ns, a worst
slew of 0.738 ns and no miss.

Sign-off's placement, antenna, electrical and slack checks pass on B1
(``signoff run signoff/bse_top.toml --only slack,electrical,antenna,placement``,
partial run). The whole sign-off did not run on B1, so drc, lvs, the grid,
power and the other checks are not judged. The routed netlist of B1 is
proved equivalent to the RTL (``make equiv-top`` on ``build/top/final``,
1,555 compare points). The scan shift of the routed netlists, idle power
and sign-off of the post-ECO layout did not run.

11 T13: T12's floorplan with the engine outputs buffered
========================================================

T13 joins the two fixes above: the floorplan of T12 (the peak list's read
beside its pointers, a pixel strip of 20 rows, 20 um of reserve) and a
buffer at each engine output that feeds more than one gate (141 buffers,
556 diodes at the engines). It was built from an empty build folder at
commit d8c84a1; the engines are E6, unchanged. The following table gives
it beside T11.

==================================  ==================  ==================
Figure                              T11                 T13
==================================  ==================  ==================
Global-route overflow (tracks)      131                 0
Wire (sign-off, m)                  4.27                3.58
Cell area (sign-off)                964,709 um2         949,456 um2
Routed, before repair (ns)          +0.052 / +0.090     -0.045 / +0.115
Repair rounds kept (cells)          3 (182, 39, 10)     2 (47, 6)
Flow's last setup / hold (ns)       +0.096 / +0.067     +0.139 / +0.117
Sign-off setup / hold (ns)          +0.097 / +0.067     +0.138 / +0.117
Flat setup / hold (ns)              +0.096 / +0.065     +0.139 / +0.117
Flat slew / fanout misses           0 / 24              0 / 0
Static drop VDD / VSS               0.691% / 0.477%     0.668% / 0.476%
Whole sign-off                      PASS, 30 checks     PASS, 30 checks
==================================  ==================  ==================

The whole sign-off of T13 (``signoff run signoff/bse_top.toml -j 8
--record``, ``runs/signoff/bse_top_T13.txt``) gives SIGNOFF PASS with 30
checks, drc included (3,205 s), with the engines judged by their own run
on the same build (E6, SIGNOFF PASS, 29 checks, setup +0.478 ns and hold
+0.167 ns again). Flat timing (``make flat-timing``) passes every mode and
corner with no slew, load, fanout or diode-pin miss. The project's own
checks pass on T13: idle power 9.607 mW of 191.2 mW (5.02%), the views'
check, scan shift of both levels, the key copy check, equivalence of both
routed netlists, the floorplan check and the bad-input tests of flat
timing and the floorplan.

A first whole run of T13 was stopped by lack of memory while another top
run shared the machine (the kernel ended its main process), and a second
run of the top's post-ECO configuration on T13 failed only its frozen
check, whose list of clock-tree buffers was written for T11
(``runs/eco.rst``, section 7).
