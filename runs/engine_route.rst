.. ============================================================================
.. engine_route.rst : engine runs E4 and E5, clock tree to GDS
.. ============================================================================

===================================
Engine to GDS and sign-off, E4, E5
===================================

1 E4: the column of SRAMs does not route
========================================

The first clock tree and global route ran on the repaired placement of E3,
with the six SRAMs in one unturned column. Global routing overflowed on 23%
of the die. The SRAM pins face channels between the SRAMs, and every wire
between a channel and the logic core had to cross an SRAM upright, where
the macros leave only TopMetal1 free.

.. code-block:: text

   [WARNING GRT-1285] 1569 nets must cross the edge of the area from (0.0, 489.6)
   to (880.3, 943.2) um, but at these settings the router counts 746 tracks
   across it, so the route can't finish.

Allowing TopMetal1 for signals raised the count to 982 tracks, not enough.
The SRAMs were then turned by 90 degrees into two rows of three columns on
the west edge (specification 7.2), so that Metal5, which runs east to west
and which no SRAM obstructs, carries the wires across them. Global routing
then overflowed on 0.0% of the die on Metal1 to Metal5, and detailed
routing ended without markers.

2 E5: from the tree to sign-off
===============================

The clock tree takes the SRAM clock pins off the register tree and drives
them from a trunk buffer after the port and one leaf buffer beside each
SRAM (DR-8). Four changes followed from the reports of the routed engine:

* Sign-off read a setup miss of -0.515 ns on a long wire that a weak
  buffer drove with a 1.0 ns edge. A transition limit of 0.75 ns was set in
  the constraints, and a repair on extracted wires was added after detailed
  routing. That repair extracts with the open extractor that sign-off runs,
  because the layout tool's own extraction read 708 ohms on a 755 um net
  where sign-off reads 3,042.
* The flops on the SRAM data pins are put in the row of their pin after
  global placement. An SRAM read takes 5.57 ns of the 6.4 ns period at the
  slow corner, and a capture flop 600 um from its pin missed by 0.085 ns.
* Rows end 2.5 um short of each SRAM, which cleared 372 markers of rule
  NW.b1 at the SRAMs' east edges.
* The fences come off before the clock tree, so that hold buffers stay at
  the SRAM pins, and no repair uses delay cells.

The following table gives the sign-off figures of E5 (``signoff run
signoff/bse_engine.toml --record``): SIGNOFF PASS, 29 checks.

==================================  ======================
Figure                              E5
==================================  ======================
Setup slack, slow corner            +0.536 ns
Hold slack, fast corner             +0.165 ns
Cell area                           427,240 um2
Utilization of the free core        66.6%
Wire length                         1,356,400 um
Power (workload, typical)           64.3 mW
Hold buffers (tree, global route,   1,528, 57, 1,043
repair after routing)
==================================  ======================

The reports of ``make engine-reports`` give the clock arrival at the slow
corner as 0.911 to 1.023 ns at the 3,309 registers and 0.520 to 0.568 ns at
the 12 SRAM clock pins, so the SRAMs are clocked about 0.4 ns ahead. The
SRAM paths are in the following table (worst slack).

==========  ===============  ==============  ==============  ==============
Corner      Inputs, setup    Inputs, hold    Reads, setup    Reads, hold
==========  ===============  ==============  ==============  ==============
slow        +3.66 ns         +0.35 ns        +0.60 ns        +4.54 ns
fast        +5.14 ns         +0.18 ns        +4.16 ns        +1.58 ns
==========  ===============  ==============  ==============  ==============

Not judged by sign-off here: the density of the metal layers (sign-off notes
that it was not checked), and the engine timed inside the top, which ``make
flat-timing`` covers.
