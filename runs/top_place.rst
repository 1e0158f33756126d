.. ============================================================================
.. top_place.rst : top placement runs T1 to T4
.. ============================================================================

=======================
Top placement, T1 to T4
=======================

1 T1: first placement with the engines as macros
================================================

The top's own logic came to 42,003 cells without buffers and ties, 62%
above the plan's 26,000. It placed at 51.2% of the core with WNS -7.506 ns
and TNS -6,311.6 ns. The worst paths were the pixel FIFO write enables
(computed in one cycle from control registers up to 1.8 mm away), the key
selection from the sinks into the sorter, and an unbuffered reset tree,
because the stock flow repairs timing only after the clock tree.

2 T2: repair after placement and scan
=====================================

Scan was swapped and stitched (four ``clk`` chains of 1,886 flops and one
``ring_clk`` chain of 245), and the repair stage was added with the unit
regions lifted while repair buffers are placed. The clock group came to
-0.429 ns, led by the release of the core reset into the engines and by
constraint faults: chain 20 timed against ``clk``, and half a period for the
engines' chain ends to reach the west edge.

.. code-block:: text

   path group       WNS (ns)     TNS (ns)    failing
   clk                -0.429      -13.961        122
   asynchronous       -0.871      -25.644         78

3 T3: constraints corrected
===========================

The release into the engines is a reset crossing retimed by each engine's
synchronizer, so it is bounded by one period without a hold relation.
Scan ports take no time outside the block in func (0.1 ns from T4 on),
where they carry nothing, and chain 20 is timed on ``ring_clk``.

.. code-block:: text

   path group       WNS (ns)     TNS (ns)    failing
   clk                -0.047       -0.314         15
   ring_clk           13.890        0.000          0
   asynchronous       -1.291      -45.815         97

The remaining clock misses are bank reads into capture flops that sit
behind an enable mux (``u_sink.read_data``, -0.047 ns). The reset misses
come from one reset tree that spans the die from ``u_clk_rst`` to the sorter
entries, ``pix_dist`` and the fit (-1.291 ns at ``u_sorter`` entry 61). They
need a reset stage per region in the RTL or a reset tree built by the flow.

4 T4: spare cells
=================

57 clusters of nine spare cells and a scan flop (1.01% of the cells) were
added after global placement, each inside the unit region it landed in. The
spares add no timing path, so the change in slack is the variation of a
different placement, not a fix. The reset recovery is still outside 5% of
the period (-0.32 ns), and its cause is unchanged.

.. code-block:: text

   path group       WNS (ns)     TNS (ns)    failing
   clk                -0.149       -2.766         56
   ring_clk           14.005        0.000          0
   asynchronous       -0.373      -14.674         86

The following table compares the runs.

=====  =============  =============  ===========
Run    clk WNS (ns)   reset WNS      Core util.
=====  =============  =============  ===========
T1     -7.506         n/a            51.2%
T2     -0.429         -0.871         61.4%
T3     -0.047         -1.291         61.6%
T4     -0.149         -0.373         62.0%
=====  =============  =============  ===========

Not checked: hold, routing, the fast corner, IR drop and power.
