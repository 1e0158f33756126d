.. ============================================================================
.. eco.rst : kit-update ECO of the engine and the top
.. ============================================================================

==============
Kit-update ECO
==============

1 Change
========

The late release of the kit bars every delay cell
(``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``), the weakest buffer (``sg13g2_buf_1``) and the
weakest inverter (``sg13g2_inv_1``), and raises the wire capacitance of
Metal1 to Metal5 by 10% in the technology LEF and the extraction rules
(``make kit-update`` writes them to ``build/kit``). Both levels are closed
again as an ECO on their routed databases, so the RTL, the synthesized
netlists and the scripts of the frozen layouts stay as they are, and no
patch was needed.

2 Stage
=======

``make eco-engine`` and ``make eco-top`` (``flow/eco/eco.mk``) copy the
routed database of the level into ``build/eco/LEVEL/steps`` and run its steps
in the layout tool, each step in a session of its own:

* swap: every barred instance becomes the allowed cell of the same
  function (``buf_1`` to ``buf_2``, ``inv_1`` to ``inv_2``, a delay cell to
  ``buf_2``). Fill comes out, the widened cells are legalized with every
  other cell locked, the nets of each resized or moved cell lose their
  wires and are routed again (incremental global route, then detailed
  route and antenna repair), and fill goes back, each old fill cell under
  its own name where its sites are free.
* repair rounds, up to three, while the last step is not clean: slew,
  load, setup and hold repair with the barred list of the flow and the
  kit's new list, then the same legalization, routing and fill.

Each step writes its DEF, which the open extractor reads with the updated
rules (``flow/common/extract.tcl``), and times the result with sign-off's
capacitance scale (1.12 at the slow corner, 0.88 at the fast one) under the
constraints' own 5% derates. A round that leaves setup or hold worse, TNS
worse, or more slew, load or fanout misses is written as undone, and the
level goes on from the step before it. The last kept step is copied to
``build/eco/LEVEL/final`` (DEF, database, netlist, SPEF of each corner,
barred-cell reports), the GDS is streamed by KLayout as the flow's merge
does, and the views are written by the hand-off rules (``flow/views.mk``)
into ``build/eco/views``, one Liberty a corner in a session of its own.
``make handoff`` copies them to ``build/handoff/LEVEL``.

The technology of a routed database can't be read again from a LEF, so
each step copies the layer capacitances of the updated LEF into it; the
layer geometry of the two LEFs is the same. At the top, the engines take
the abstract that the engine ECO wrote.

3 Engine
========

The start is the routed engine that ``make engine-route`` builds with the
flow of commit 5ff6e33 (run E6, whose repair after routing reads sign-off's
capacitance scale). The following table gives the barred instances by cell.

======================  ======  =====
Cell                    Before  After
======================  ======  =====
sg13g2_buf_1            1,151   0
sg13g2_inv_1            2,949   0
sg13g2_dlygate4sd*_1    0       0
======================  ======  =====

The swap left the engine clean at both corners, so no repair round ran
(``round 1: clean``). Sign-off's frozen figures are given in the following
table. Legalization moved 2,850 of the 4,100 widened cells, by 0.4 um on
average and 45 um at most, because the site beside them was taken.

=================  ======
Figure             Engine
=================  ======
cells_resized      4,100
cells_moved        2,850
cells_added        0
cells_removed      0
nets_rerouted      6,556
=================  ======

The following table gives the timing of the functional mode and the static
drop, from sign-off on the updated kit: before is the start layout
(``-D layout=build/engine/final``, slack, electrical and ir only), after
is the ECO's layout. TNS is 0 in both.

==================  ============  ============
Figure              Before        After
==================  ============  ============
Setup, slow         +0.390 ns     +0.391 ns
Setup, typical      +1.181 ns     +1.187 ns
Setup, fast         +1.600 ns     +1.607 ns
Hold, slow          +0.467 ns     +0.467 ns
Hold, typical       +0.279 ns     +0.279 ns
Hold, fast          +0.167 ns     +0.166 ns
Static drop         0.078%        0.077%
==================  ============  ============

The shift mode has at least +11.78 ns of setup and +0.166 ns of hold after
the ECO. The whole sign-off (``signoff run signoff/bse_engine_eco.toml -j 4
--record``) ends in SIGNOFF PASS, 30 checks, with equivalence to the
synthesized netlist, frozen logic, pins, outline and clock tree, DRC, LVS,
antenna and slew, load and fanout limits. Workload power is 64.9 mW (E5:
64.3 mW). A first whole run failed only record, since runs/signoff.csv had
no row for the new configuration.

4 Top
=====

The top is developed on T7, while its closure runs again. On T7 the swap
changes 9,893 instances (1,358 ``buf_1``, 8,524 ``inv_1`` and 11 delay
cells), 10 of the buffers in the clock tree. With every unchanged cell
locked, legalization carried 323 cells over twelve rows, one of them
228 um, and the second detailed route (the first repair round) had 179
markers left after 42 minutes, so that run was stopped. The swap alone
left setup at -0.294 ns (slow, TNS -6.05 ns) and 45 slew misses, against
-0.320 ns before it on the updated kit. The top's stage therefore lets
unchanged cells within 5 um of a widened cell give way, which brings the
largest move to 46 um (average 0.7 um) at the cost of 25,728 nets to route
again instead of 17,042.

5 Not run
=========

The top ECO has not finished on any layout, and its sign-off has not run.
Idle power, flat timing and the hand-off views of the top after the ECO
are not measured yet.
