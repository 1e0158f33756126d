.. ============================================================================
.. integration.rst : notes for placing the strain engine in the chip
.. ============================================================================

================================================
Ipoh-BSE Bragg-disk strain engine: integration
================================================

1 Block
=======

``bse_top`` is a hard block of 3,702.72 x 1,886.22 um (6.984 mm2) in IHP
SG13G2. It holds four ``bse_engine`` partitions, each with six two-port SRAMs,
and four single-port SRAM banks of its own. It runs at 156.25 MHz from ``clk``
and at 25 MHz from the asynchronous ``ring_clk``. Its signals use Metal1 to
TopMetal2, and its grid ends on TopMetal2. Ports, protocols and registers are
given in *Ipoh-BSE Bragg-disk strain engine: interfaces*, and sizes and
budgets in section 7 of the *Ipoh-BSE Bragg-disk strain engine specification*.

2 Views
=======

``make handoff`` builds the hand-off views of both levels from the post-ECO
databases (section 8) and copies them to ``build/handoff/bse_top`` and
``build/handoff/bse_engine``. Each corner's SPEF comes from the open
extractor that sign-off runs, with the updated extraction rules and
sign-off's capacitance scale for that corner (1.12 at the slow corner, 0.88
at the fast one), and each corner's Liberty is written in a session of its
own. The following table lists the views of the top. Liberty and SPEF exist
for each of the kit's three corners (``slow_1p08V_125C``, ``typ_1p20V_25C``
and ``fast_1p32V_m40C``).

============  ====================================  ==================================================
View          File                                  Contents
============  ====================================  ==================================================
GDS           ``bse_top.gds``                       Layout with the engines and SRAM macros merged
LEF           ``bse_top.lef``                       Outline, pins, obstructions and supply pins
Liberty       ``bse_top_CORNER.lib``                Timing model, one for each corner
Netlist       ``bse_top.v``                         Final netlist, scan chains stitched
Netlist       ``bse_top.pg.v``                      The same with supply pins and antenna diodes,
                                                    for LVS
SPEF          ``bse_top_CORNER.spef``               Extracted parasitics, one for each corner
SDC           ``bse_top_func.sdc``,                 Constraints of the two modes
              ``bse_top_shift.sdc``
============  ====================================  ==================================================

The engine's views, in the same form, are only needed to time the block
flat. The chip sees the top alone.

3 Power
=======

The block has one supply, ``VDD``, and one ground, ``VSS``, at 1.2 V
nominal. The SRAMs' ``VDDARRAY`` pins are joined to ``VDD`` inside the block.
The top grid ends in horizontal TopMetal2 straps across the whole die, and
the block is fed where these straps meet the chip grid at the west and east
edges. Both edges must be connected. The straps reach the engines through
TopMetal1. Each engine carries its own grid: Metal1 rails, upright
TopMetal1 straps that are its supply pins, and horizontal Metal5 straps
across its logic core joined to them (specification 7.5). Metal5 over an
engine's SRAMs holds no strap.

The static drop limit is 3% on each rail, shared as 1.5% inside an engine and
1.5% from the feed points to the engine pins. The budget is measured from the
feed points, so the chip grid's own drop up to the west and east edges is not
part of it. The following table gives sign-off's static drop with ideal
supplies at the feed points (528 points at each engine's TopMetal1 straps,
62 at the ends of the top's TopMetal2 straps), after the ECO, for release
1.4 (E10 and T17).

=========  ==================  ==================  ===========
Rail       Engine              Top                 Limit
=========  ==================  ==================  ===========
``VDD``    0.053%              0.703%              1.5% each
``VSS``    0.071%              0.487%              1.5% each
=========  ==================  ==================  ===========

4 Clocks and resets
===================

The following table gives the clocks. Both clocks run at 25 MHz in shift
mode. The two domains are asynchronous in every mode, and the block holds the
only crossing between them, the update handshake of the configuration ring.

============  ==============  ================  ================  ======================
Clock         Function        Period, func      Period, shift     Uncertainty, hold and
                                                                  setup
============  ==============  ================  ================  ======================
``clk``       core            6.4 ns            40 ns             0.05 and 0.19 ns
``ring_clk``  ring            40 ns             40 ns             0.05 and 0.19 ns
============  ==============  ================  ================  ======================

Each domain has its own reset, active low, asserted asynchronously and
released through a two-flop synchronizer on its own clock. Either reset may be
applied alone, at any time, and the block defines the outcome. The following
table gives the minimum lengths.

==============  ======================  ============================================================
Reset           Minimum assertion       Notes
==============  ======================  ============================================================
``rst_n``       8 cycles of ``clk``     Clears all core state, including the engines, and loads the
                (51.2 ns)               default configuration. ``clk`` must run during the
                                        assertion. An update made during a core reset may be lost,
                                        so the host repeats it after release.
``ring_rst_n``  3 cycles of             Clears the update request and the shift control. The ring's
                ``ring_clk`` (120 ns)   contents are kept. ``ring_clk`` and ``clk`` must both run,
                                        because the length covers the core side of the handshake.
==============  ======================  ============================================================

While a domain is in reset its ports take no transfer: ``pix_ready`` and
``res_valid`` are 0 and the ring does not shift. In ``test_mode`` the reset
synchronizers are bypassed, so the reset ports act directly under scan
control.

5 Port timing
=============

Port budgets are measured from the mean clock arrival at the block's
registers. The Liberty views include the block's clock insertion delay in
every arc, so the chip's clock tree is balanced against them. The following
table gives the external delays that the block is built for.

============================  ==============  ================  ================  ==================================
Ports                         Mode            Input delay       Output delay      Load and driver
============================  ==============  ================  ================  ==================================
``pix_*``                     func            0 to 2.6 ns       0 to 2.6 ns       10 fF, driven by ``sg13g2_buf_4``
``res_*``                     func            0 to 2.9 ns       0 to 2.9 ns       50 fF, driven by ``sg13g2_buf_4``
``ring_*``                    func and shift  0 to 20 ns        0 to 20 ns        10 fF, driven by ``sg13g2_buf_4``
every port but ``ring_*``     shift           0 to 10 ns        0 to 10 ns        10 fF, driven by ``sg13g2_buf_4``
============================  ==============  ================  ================  ==================================

The pixel readout abuts the south edge, so its pins have the tightest budget.
The result link crosses to the serializer and is sized for 50 fF of wire. The
pixel data pins lie under the engine of their band, and the result and ring
pins on the east edge next to the north region.

6 Scan
======

The block has full scan with 21 chains, shifted at 25 MHz with ``scan_en``
and ``test_mode`` at 1. No chain crosses a clock domain, and the chains of one
domain are balanced within 10%. The following table gives the chains.

==========  ==============  ============================================================
Chains      Clock           Flops
==========  ==============  ============================================================
0 to 15     ``clk``         Chain ``i`` of engine ``b`` on ``scan_in[4*b + i]`` and
                            ``scan_out[4*b + i]``
16 to 19    ``clk``         Flops of the top on the core clock
20          ``ring_clk``    Flops of the ring domain
==========  ==============  ============================================================

``scan_en`` is also the test enable of every root clock gate and of the
engines' own gates, so all gates pass the clock while shifting. Each engine
chain holds 901 flops.

7 Idle power
============

Each engine and each unit of the top has a root clock gate near the root of
the tree. A gate opens only while its unit has work. The enables are registers
on the ungated clock, set by events that the ungated logic sees and cleared
only by a unit whose gate is open. Between scans, with both clocks running and
no pixel traffic, only the reset synchronizers, the gate enables, the core
side of the ring handshake, the pending and active configuration sets and the
ring itself are clocked. The standard-cell power in this state must stay at or
below 15% of the power at full load, because heat from the readout chip
reaches the cooled sensor between scans.

Two effects of the gates are seen at the ports. ``pix_ready`` stays 0 while
the pixel input is idle, so the source must raise ``pix_valid`` with its first
beat and not wait for ``pix_ready`` first. From idle, the first beat is taken
at the second rising edge of ``clk`` at which ``pix_valid`` is 1, once the
gates have opened. A result that the serializer has not taken keeps the
output unit's clock running.

8 Late kit update
=================

After the first full sign-off a late release of the kit takes effect.
``make kit-update`` writes an updated copy of the kit's views into
``build/kit``, in which every delay cell (``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``) and the weakest buffer
and inverter (``sg13g2_buf_1``, ``sg13g2_inv_1``) are don't-use, and in
which the wire capacitance of Metal1 to Metal5 is 10% higher in the
technology LEF, the extraction rules and the layout tool's wire estimates.
The chip's own flow must use the same don't-use list and rules.

The update is closed as an ECO on the frozen routed databases of both
levels (``make eco-engine``, ``make eco-top``). Every barred instance is
replaced by the allowed cell of the same function, and timing is repaired
with the new capacitance. The outline, the pins, the logic and the macros
are kept, so the LEF of the block does not change; the timing views, the
netlist, the parasitics and the GDS do, and the chip must take the views
that ``make handoff`` builds. The following table gives the result for
release 1.3, whose engine keeps the pins and outline of release 1.1.

====================  ======================  ======================
Figure                Engine                  Top
====================  ======================  ======================
Barred instances      2,445 before, 0 after   10,311 before, 0 after
Setup, slow corner    +0.396 ns               +0.019 ns
Hold, fast corner     +0.057 ns               +0.047 ns
Sign-off              SIGNOFF PASS            SIGNOFF PASS
====================  ======================  ======================

9 Not checked
=============

The following were not checked by this block's sign-off and are left to the
chip:

* The chip grid's drop up to the block's feed points, and electromigration
  of the straps.
* Timing against the chip's own clock tree and its skew at the block's
  ``clk`` and ``ring_clk`` pins.
* Crosstalk delay and noise, which the project did not analyze.
* Scan patterns: the chains are shifted in simulation through every chain,
  but no ATPG was run.
* Density fill of the metal layers beyond the cells' own fill, which the
  chip's fill step must add.

The block's flat timing of both levels (``make flat-timing``, and
``make eco-flat-timing`` after the ECO) checks what neither level's
sign-off sees, since each level reads the other as a view. It passes with
no slew, load or fanout miss across the engines' edge, because each engine
output that feeds more than one gate drives a buffer of the top beside its
pin, so that the engine's output net holds one gate and one antenna diode.
