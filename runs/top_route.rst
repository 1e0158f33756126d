.. ============================================================================
.. top_route.rst : top run T5, clock tree to GDS
.. ============================================================================

==========================
Top to GDS and sign-off, T5
==========================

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
