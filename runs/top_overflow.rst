.. ============================================================================
.. top_overflow.rst : global-route overflow in the pixel strip of T14
.. ============================================================================

==============================================
Global-route overflow in the pixel strip, T14
==============================================

1 Overflow
==========

T14 ends global routing with 11 tracks over the adjusted capacity on 11
gcell edges, 9 on Metal3 (horizontal) and 2 on Metal2, all in the pixel
strip under engine 1 between x = 1,425.6 and 1,620.0 um. Six of the edges
lie in the two gcell rows next to the engine (y = 64.8 to 79.2 um), and five
lie in the gcell column from x = 1,490.4 um, which holds the TopMetal1 strap
at x = 1,494.8 um. The horizontal edges there have 25 to 30 tracks, where
edges clear of the straps have up to 33, because the strap's via stacks
reach down to every other cell rail. The grid is the same as in T13, which
routed without overflow on the same floorplan.

T14 was rebuilt in a private build folder on four threads from its own
synthesis. Its placement came out identical, and global routing again ended
at 11 tracks. Every run below starts from that build. Wire counts are taken
from the global router's guides, where a Metal3 or Metal5 guide counts once
at every gcell edge that it crosses.

The following table gives the router's progress on T13 and T14.

==========================================  ==============  ==============
Global route                                T13             T14
==========================================  ==============  ==============
Overflow of the first routes (tracks)       11,536          16,348
After one extra iteration, whole die        67              138
After one extra iteration, band 1's strip   1               51
Final (tracks)                              0               11
==========================================  ==============  ==============

2 Cause
=======

2.1 The strip under engine 1
----------------------------

Band 1's region runs 860 um along the strip, and its inputs and outputs
meet at its east end. The band's 32 pixel pins lie at x = 1,602 to
1,766 um and the engine's pixel pins at 1,669 to 1,752 um.
The FIFO is laid out in bit slices along the whole band (the eight entries
of a bit spread 13 to 35 um in x), so the nets that feed the slices run the
length of the band: the band's own input and halo registers, the halo of
bands 0 and 2, and the write enables and read selects. Bands 1 and 2
exchange halo columns with two neighbours, bands 0 and 3 with one.

The following table gives the horizontal wire per um of strip at the first
global route, which is the mean number of wires across the strip.

========  ==========  ==========  =========================
Band      T13         T14         Region full after global
                                  placement (T14)
========  ==========  ==========  =========================
0         193         201         61.8%
1         267         293         67.3%
2         272         278         67.2%
3         221         223         61.3%
========  ==========  ==========  =========================

At 293 wires per um across 11 gcell rows, band 1's strip carries about 27
wires per gcell edge on average, against 25 to 33 tracks, so a crowding of a
few percent overflows. Band 1's own nets account for 127 mm of its 252 mm of
horizontal wire in T14 (T13: 104 of 230 mm). Of the 22 mm more, 9 mm feed
the FIFO entries and 8 mm lead to the output registers. The halo between the
bands is 68 mm in both.

2.2 What placement put there
----------------------------

The following table compares the strip between x = 1,425.6 and 1,620.0 um in
the clock-tree database that global routing starts from.

==========================================  ==============  ==============
Figure                                      T13             T14
==========================================  ==============  ==============
Cells                                       649             775
Combinational gates                         401             503
Cell density                                72.5%           76.4%
Pins per 100 um2                            15.6            18.6
Horizontal wire at the first route (um)     54,374          66,067
Wires crossing x = 1,490.4 um               233             277
==========================================  ==============  ==============

The extra wires at x = 1,490.4 um are nets shorter than 400 um, most of them
band 1's own, while the longer ones are as many as in T13 (115 and 119). The
gates are mainly the FIFO's read and write muxes. In T14 the density of this
part of the strip grows from 67.6% after global placement to 71.2% after
detailed placement and 76.5% after the repair, whose slew buffers settle on
the band's long nets. Spare cells are not a cause: taking the 18 clusters
out of the strip changes the overflow after one extra iteration from 51 to
50 tracks.

The suppressing engine's view gives ``pix_ready`` a clock-to-output delay
about 0.55 ns longer than E6's at every load of its table. After global
placement, on unbuffered nets, the strip's worst path in T14 runs from
engine 1's ``pix_ready`` through the pop logic to ``out_live`` at -5.67 ns
(T13: -3.76 ns to ``read_ptr[2]``). Timing-driven placement in T14 moved
band 1's output registers to the engine's pixel pins (median x = 1,701 um,
T13: 1,453 um), and the read muxes of all slices then lead east through the
same columns.

2.3 Placement draws
-------------------

T14's flow run again with global placement seeds 2 and 3 gave 4 and 0
tracks. The following table gives band 1's wire across its strip, from the
guides that global routing leaves after its repairs, and the overflow of
each draw.

==========  ================  ================  ===========
Draw        Mean wires per    95th percentile   Overflow
            gcell column      (band 1)          (tracks)
==========  ================  ================  ===========
Seed 1      296               351               11
Seed 2      288               350               4
Seed 3      282               316               0
T13         268               312               0
==========  ================  ================  ===========

The strip under engine 1 is full in every draw, and the draw decides whether
global routing can clear it. In six of the eight draws that overflowed, the
attempts below included, band 1's read pointer and output flags stood mostly
in the middle of the band (median x = 1,246 to 1,324 um). In all four that
did not, they stood beside the engine's ``pix_ready`` (median x = 1,746 to
1,761 um). A3 below tested whether this is a cause.

3 Attempts
==========

Three changes of the strip's regions (``flow/top/floorplan.tcl``) were each
run through global routing, with the default seed and, for the first two,
seeds 2 and 3.

* A1: the regions at equal utilization. Bands 1 and 2 take 40 um from
  bands 0 and 3, and the middle region is 100 um wide, so that all five
  stood at 63.5% to 66.4% after global placement.
* A2: band 1 reaches the middle of the channel east of engine 1, about
  150 um past its engine's pixel pins as bands 0 and 3 do. The middle region
  starts at the control pins, and band 2 takes its width back from band 3.
* A3: A2, and each band's read state (read pointer, count and output
  flags) in a region 100 um wide in the top five rows, centred on its
  engine's ``pix_ready``.

Two probes preceded them. A partial blockage of 55% over x = 1,380 to
1,670 um stopped detailed placement 1,926 sites short, since band 1's region
cannot give up the room. The 40 um of A1 alone, without the narrower middle
region, gave 2 tracks.

The following table gives the attempts. Slacks are those of the global-route
database with global-route parasitics, setup at the slow corner and hold at
both corners, in ns.

===================  ===============  ============  =========  =========
Layout               Overflow, seeds  Band 1 mean   Setup      Hold
                     1 / 2 / 3        (seed 1)
===================  ===============  ============  =========  =========
T14                  11 / 4 / 0       296           +0.366     +0.122
A1                   22 / 14 / 0      302           +0.379     +0.104
A2                   3 / 28 / 1       286           +0.497     +0.111
A3                   32               304           +0.424     +0.101
===================  ===============  ============  =========  =========

None reaches 0 with the default seed, and none lowers band 1's wire beyond
the spread of the draws. No change is kept, and the flow is as at T14.

4 Conclusion
============

The overflow is not a local crowding that a density setting, a blockage or a
region can move, because band 1's region is full and its wire hardly depends
on where its edges stand. Band 1's strip carries about as much horizontal
wire as global routing has tracks, in every draw, and T14's draw was on the
wrong side. A lasting margin needs more rows in the strip, fewer nets that
span a band (the FIFO's slot sources and enables), or more horizontal
capacity in the strip, where the router's region adjustment can only take
capacity away.

Global placement without timing-driven mode gave 0 tracks with the default
seed (band 1 mean 284, setup +0.344 ns, hold +0.110 ns). That is a setting
of the whole top and a single draw. On T15's inputs (release 1.3, E8's
views) the same setting left 1 track, with setup +0.068 ns and hold
+0.102 ns after routing, against T15's 3 tracks, +0.083 ns and +0.095 ns,
so it was not kept either.

5 Not run
=========

Detailed routing, the repair after routing, sign-off and the top's reports
did not run on any attempt, and no new congestion picture was made. Seeds 2
and 3 did not run for A3. The attempts were judged at global routing alone.
