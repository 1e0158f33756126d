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

3 Hold buffers of E5
====================

The routed engine of E5 holds 2,628 hold buffers for its 3,309 registers
(and 29 spare flops). They are the cells that the hold repair names
``hold<N>``, 2,462 of them ``sg13g2_buf_2`` and 166 ``sg13g2_buf_4``, with
no delay cells. The repair after the tree added 1,528 and the global route
and the repair after routing the other 1,100. ``scripts/hold_buffers.py``
finds them by name in the routed DEF (the DEF that sign-off checked for E5)
and follows each one's fanout through buffers and logic to the register,
SRAM or port pins that it reaches. A buffer whose fanout reaches pins of
two classes is counted apart. The following table gives the split.

========================================  =======  ===========  ===========
Endpoint class                            Buffers  After tree   Later
========================================  =======  ===========  ===========
SRAM inputs, most of them port B          2,114    1,498        616
Scan shift paths (SCD, SCE)               277      4            273
Functional paths (D of flops)             193      26           167
Output ports                              27       0            27
Two classes at once                       17       0            17
All                                       2,628    1,528        1,100
========================================  =======  ===========  ===========

The split between the tree stage and the later stages was read against a
tree stage rebuilt from the placement of E5. Its 1,528 buffers are all
found in E5 by name, as many as section 2 gives for the tree. The output
ports reached are ``cand_data``, ``stat_discards`` and one ``scan_out``.

The SRAM inputs are the cause. The kit's SRAM asks for a long hold time at
its port B pins, 0.38 ns for data and 0.33 ns for address at the fast
corner, and the flops that drive these pins stand in the SRAM's fence
within a few microns of their pin. Clocking the SRAMs early gives back only
about 0.1 ns, so every one of the 192 data and 48 address pins of port B
would miss hold by 0.01 to 0.21 ns without its buffers. The budget of the
specification (section 7.6) counted on 0.2 ns back from the early clock and
about 0.1 ns to repair. The repair also aims 0.1 to 0.15 ns above zero, so
each data pin carries about nine buffers in a chain. One path at the fast
corner reads:

.. code-block:: text

   port_data[13]/CLK 0.37, Q 0.50, 10 hold buffers   arrival    0.92
   B_CLK 0.27 + uncertainty 0.05 + library hold 0.38  required   0.70
   slack +0.22 (about -0.20 without the buffers)

The buffers on scan shift and functional paths correct no miss. Removing
the buffers' delay from each path leaves the worst scan shift endpoint at
+0.030 ns and the worst functional endpoint at +0.079 ns (medians +0.17
and +0.16 ns). They come from the repair's hold margins, 0.1 ns after the
tree and 0.15 ns after routing, and 440 of these 470 buffers came after the
tree stage.

These slacks were read at the fast corner on the routed DEF of E5 and its
extracted parasitics, with the flow's constraints (scan controls
free) and the hold buffers' delay taken off the worst path of each
endpoint, which ignores the change of load. The output ports were not part
of this reading.
