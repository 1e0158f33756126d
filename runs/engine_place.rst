.. ============================================================================
.. engine_place.rst : engine placement runs E1 to E3
.. ============================================================================

==========================
Engine placement, E1 to E3
==========================

1 E1: first placement of the real RTL
=====================================

The engine placed at 51.0% utilization without scan. The clock paths met
(worst +0.14 ns), but the reset missed recovery by 1.019 ns:

.. code-block:: text

   rst_n -> u_line_buffer.port_write[1]/RESET_B   18 buffers, 3.1 ns
   wns max -1.019   tns max -3.538

The reset entered on the north edge and reached the port-B control flops of
SRAM 0, 1.4 mm away, with only 2.37 ns inside the engine after the 3.84 ns
boundary budget. The fix was a reset synchronizer inside the engine
(specification section 3.9), and scan flops to bring utilization into range.

2 E2: scan and the engine's own reset synchronizer
==================================================

Scan flops were swapped in after the floorplan and stitched into four
chains of 827 and 828 flops. Utilization rose to 59.7%, inside the 55% to
65% band of the floorplan check. The recovery miss moved to the paths from
the new synchronizer, still at the north edge, to the same flops:

.. code-block:: text

   u_line_buffer.port_write[1]/RESET_B   5.92 required   7.13 actual   -1.21
   u_line_buffer.port_enable[5]/D                                      -0.13

No timing repair had run yet, because the stock flow repairs timing only
after the clock tree.

3 E3: repair after placement, synchronizer at the centre
========================================================

A repair stage after detailed placement (design repair and two rounds of
setup repair) and a synchronizer placed at the core centre, between the two
halves of the SRAM column, closed both groups:

.. code-block:: text

   path group       WNS (ns)     TNS (ns)    failing
   clk                 0.343        0.000          0
   asynchronous        0.584        0.000          0

The worst clock paths are the SRAM reads into their capture flops
(+0.343 ns). The SRAM input paths have room, with ideal clocks:

.. code-block:: text

   SRAM read: clock to output, into the capture flops          +0.343
   SRAM inputs: shared port A address and enables              +2.758
   SRAM inputs: port B write data, address and enables         +5.134

The following table compares the runs.

==========  =============  =============  ===========
Run         clk WNS (ns)   reset WNS      Utilization
==========  =============  =============  ===========
E1          +0.14          -1.019         51.0%
E2          -0.13          -1.208         59.7%
E3          +0.343         +0.584         59.0%
==========  =============  =============  ===========

Not checked: hold (no clock tree yet; during the repair three SRAM
``B_DIN`` ends read -0.69 ns of hold with ideal clocks, for the clock-tree
stage and the early macro clock of DR-8), routing, and the fast corner.
