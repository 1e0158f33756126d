.. ============================================================================
.. release_1_4.rst : record of release 1.4, the engine grid on Metal5
.. ============================================================================

====================================================
Release 1.4: the engine grid on Metal5 and TopMetal1
====================================================

1 Change
========

The statement of work (layers) puts each engine's grid on Metal5 and
TopMetal1. Up to release 1.3 the engine's grid was Metal1 rails joined by via
stacks to upright TopMetal1 straps, and no strap used Metal5; the floorplan
check only kept Metal5 over the SRAMs free of supply shapes. Release 1.4 adds
horizontal Metal5 straps across the logic core and a check that fails a grid
without them. The RTL, the floorplan, the pins, the SRAM places, the
TopMetal1 straps and every setting of the later stages are release 1.3's.

The straps (``flow/engine/pdn_metal5.tcl``, the grid stage's post hook):

* 1.8 um wide, from the SRAM block's east edge plus its 2 um keep-out
  (482.17 um) to the core's east edge (875.52 um);
* one of each net every 16 rows (60.48 um), 24 of ``VDD`` and 23 of ``VSS``;
* each half a row above a rail of its own net, between that rail and the
  next, so that it meets no rail's via stack (the stacks' Metal5 pads are
  0.62 um high and stay 0.68 um clear of the strap);
* joined to every TopMetal1 strap of its net that it crosses by two rows of
  the grid's own TopVia1 array (``via5_6_3200_440_1_3_840_840``, at its own
  cut pitch of 0.84 um), 892 vias in all.

Metal5 over the SRAMs and the shared channels between them carries the
signals that leave the channels and cross the SRAMs (specification 7.2), so
it holds no strap. Specification 7.5 gives the grid.

2 Why a hook draws them
=======================

The grid generator could not draw these straps itself, on a copy of E9's
floorplan database:

* As a third layer of the core grid (Metal5 straps, with connections Metal1
  to TopMetal1 and Metal5 to TopMetal1) it stopped with PDN-0179 ("Unable to
  repair all channels"), reporting 49 to 93 channels on Metal1 of about
  15 um around each strap. Its channel search takes every rail segment with
  no connection above as a channel, and the rail under a strap had none. Its
  straps start with the ground net by default, so the first try put each
  strap over a rail of the other net; with the power net first and the strap
  over a rail of its own net the channels stayed. A connection Metal1 to
  Metal5, which has no crossing to make a via at, changed nothing.
* As a second core grid, or in a second pass over the first grid, it drew no
  shape (PDN-0232).

The hook instead places the straps between two rails and reuses the grid's
own via, so the rails keep every stack of release 1.3.

3 Floorplan check
=================

``scripts/check_floorplan.py`` fails a placed engine whose grid has no
Metal5 strap of a supply net across the logic core, whose straps of a net
leave a gap of more than 64 um (to each other or to the core's edges), or
whose straps stop short of the SRAM block or the core's east edge or have no
via to TopMetal1. On the placement of release 1.3's flow (E9, rebuilt at
4fe206c) it fails:

.. code-block:: text

   FAIL  grid: VDD has no Metal5 strap across the logic core; the engine's grid is on Metal5 and TopMetal1
   FAIL  grid: VSS has no Metal5 strap across the logic core; the engine's grid is on Metal5 and TopMetal1
   utilization 61.92% (at most 62.0%); fences 41.1%, outside the fences 65.1%
   floorplan check: FAIL (2 failures)

On E10 it passes:

.. code-block:: text

   grid on Metal5: VDD has 24 straps from 482.17 to 875.52 um, 432 vias to TopMetal1, largest gap 60.48 um
   grid on Metal5: VSS has 23 straps from 482.17 to 875.52 um, 460 vias to TopMetal1, largest gap 60.48 um
   utilization 61.92% (at most 62.0%); fences 41.1%, outside the fences 65.1%
   floorplan check: PASS (0 failures)

``tests/check_floorplan_bad.sh`` (a CI step) adds three cases, each rejected:
every strap taken out, one ``VDD`` strap left out (gap 120.96 um), and one
cut short at 700 um. It passes 25 of 25.

4 Layouts
=========

E10 is the engine's flow at f7ad939 and T17 the top's on E10's views. The
routed databases were the same at four and at eight layout threads, and
``make signoff`` from a clean clone rebuilt them byte for byte.

* E10 placed at 61.92% of the free core (397,181 um2; E9 397,192), 46 hold
  buffers in all and none on an SRAM input (``scripts/hold_buffers.py``; E9
  56). Its global route ends 552 tracks over the adjusted capacity on 529
  gcell edges, all with free tracks (E9 608), and detailed routing ends with
  no violation.
* T17 ends global routing with no overflow, by the route stage's own
  measure (``global route overflow: 0``; T16 11, T15 3, T14 11, T13 0), so
  the pending item ``top_route_overflow`` is closed. Its cause, band 1's FIFO
  wires along the pixel strip (``runs/top_overflow.rst``), is unchanged: the
  figure has followed the placement draw, and a later placement may bring it
  back.

5 Figures against release 1.3
=============================

The following table sets release 1.4's sign-off figures beside release
1.3's (``runs/signoff.csv`` of each release, from ``make signoff`` at
8b7a52b and 744839c). Power is sign-off's workload power at the typical
corner. Idle and full load are the idle-power check's standard-cell power
over the top's bench windows (``make idle-power``, ``make eco-idle-power``).

==================================  ======================  ======================
Figure                              Release 1.3 (E9, T16)   Release 1.4 (E10, T17)
==================================  ======================  ======================
Engine setup / hold                 +0.495 / +0.057 ns      +0.609 / +0.067 ns
Engine setup / hold after the ECO   +0.396 / +0.057 ns      +0.511 / +0.067 ns
Engine cell area                    417,644 um2             417,464 um2
Engine cell area after the ECO      422,080 um2             421,687 um2
Engine IR drop, VDD / VSS           0.055 / 0.066%          0.052 / 0.069%
Engine IR drop after the ECO        0.053 / 0.068%          0.053 / 0.071%
Engine power                        64.87 mW                64.81 mW
Engine power after the ECO          65.51 mW                65.44 mW
Top setup / hold                    +0.210 / +0.095 ns      +0.350 / +0.106 ns
Top setup / hold after the ECO      +0.019 / +0.047 ns      +0.020 / +0.102 ns
Top cell area                       953,990 um2             942,926 um2
Top cell area after the ECO         972,680 um2             961,207 um2
Top IR drop, VDD / VSS              0.673 / 0.474%          0.675 / 0.474%
Top IR drop after the ECO           0.702 / 0.479%          0.703 / 0.487%
Top power                           317.66 mW               317.94 mW
Top power after the ECO             321.05 mW               321.24 mW
Flat timing setup / hold            +0.210 / +0.061 ns      +0.350 / +0.098 ns
Flat timing after the ECO           +0.019 / +0.053 ns      +0.019 / +0.086 ns
Idle / full load                    9.746 / 201.0 mW        9.877 / 201.3 mW
                                    (4.85%)                 (4.91%)
Idle / full load after the ECO      9.772 / 203.7 mW        9.922 / 203.9 mW
                                    (4.80%)                 (4.87%)
==================================  ======================  ======================

The straps changed the engine's drop by a few thousandths of a percent
point; the rest of the differences come with a new layout draw. The engine's
setup slack rose by 0.11 ns and its hold buffers fell from 56 to 46. The top
was synthesized again on E10's views (44,278 cells against 44,423) and
placed 11,000 um2 smaller; its setup before the ECO rose by 0.14 ns. After
the ECO the top's worst path is again the fit's accumulator, at the same
+0.019 ns in flat timing. The idle figure rose by 0.13 mW (0.06 points) and
was not analysed.

6 Sign-off
==========

``make signoff`` from a clean clone of 744839c, with the lock folder beside
it, passed 25 of its 26 steps in 9,926 s on this machine (15 cores, 47 GB,
``runs/signoff/make_signoff_1_4.txt``). The following table gives the
whole runs.

=====================  ============  ======  ====================================
Configuration          Verdict       Checks  Excerpt
=====================  ============  ======  ====================================
``bse_engine``         SIGNOFF PASS  29      ``bse_engine_E10.txt``
``bse_engine_eco``     SIGNOFF PASS  30      ``bse_engine_eco_E10.txt``
``bse_top``            SIGNOFF PASS  30      ``bse_top_T17.txt``
``bse_top_eco``        SIGNOFF FAIL  31      ``bse_top_eco_T17_frozen_fail.txt``
=====================  ============  ======  ====================================

``bse_top_eco`` passed every check but ``frozen``, which found one
clock-tree change that the table did not allow: the root clock gate
``u_clk_rst.u_result_gate.u_cell`` moved by 0.48 um in the ECO's
legalization beside a widened neighbour. ``scripts/frozen_clock_except.py``
had taken only the tree builder's buffers (``clkbuf_*``) as the clock tree,
while sign-off's ``clock_tree`` kind also counts the clock gates; release
1.3's ECO had moved no gate, so the gap had not shown. The generator now
also takes the kit's clock gates (7f1a950), and the regenerated top table
gains that gate (62 exceptions); the engine's table, whose ECO moved no
gate, changed only in wording. The fix touches no layout.

Following the README's release procedure, ``runs/signoff.csv`` as the
whole runs recorded it was committed and pulled into the clone before each
release run: the engine's rows and the top's pre-ECO rows first (17c8ad1),
then the top's post-ECO rows, which the failing run had recorded and which
do not depend on the frozen table (41ab140, with 7f1a950 before it). In the
clone, after that pull, the frozen-table step of ``make signoff`` passed
again, the engine's frozen check passed again on its reworded table, and
``signoff run --release`` passed:

* ``bse_engine_eco``: 31 checks (``bse_engine_eco_release_E10.txt``), run
  on 17c8ad1, before the fix;
* ``bse_top_eco``: 32 checks (``bse_top_eco_release_T17.txt``), on 41ab140.

The project's own steps of ``make signoff`` passed before and after the
ECO: scan shift of both routed levels, equivalence of both routed netlists,
the key copies, flat timing, idle power, views, banned cells and the check
that the committed frozen tables are the ones the layouts give. CI from a
clean clone of 744839c with an empty HOME passed all 55 steps in 2,126 s,
beside ``make signoff``, and from a clean clone of 5978183 (the declared
release with its records) in 2,618 s.

The partition's timing views are written one corner a session
(``flow/views.tcl``, ``flow/views.mk``), so the fast view carries the fast
corner's clock-to-output; this was read again for this release and needed
no change.

Not run for this release: ``make signoff`` from a clean clone of 7f1a950
itself (its layouts are those of 744839c, which the fix does not touch), a
proof of release 1.2's RTL against the
netlists with the SRAMs' behaviour in place of their boxes, and an analysis
of the mutant survivors that the README lists.
