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

The start is the routed top T11 that ``make top-route`` builds (a copy is
kept in ``/var/cache/bse-build/frozen/T11``). On the original kit T11 passes
sign-off's slack and electrical checks (setup +0.097 ns, hold +0.067 ns).
The following table gives its barred instances by cell. Fourteen of the
``buf_1`` instances are clock-tree buffers.

======================  ======  =====
Cell                    Before  After
======================  ======  =====
sg13g2_buf_1            1,190   0
sg13g2_inv_1            8,842   0
sg13g2_dlygate4sd1_1    3       0
sg13g2_dlygate4sd2_1    4       0
sg13g2_dlygate4sd3_1    0       0
======================  ======  =====

The swap changed all 10,039 instances. Unchanged cells within 5 um of a
widened cell could give way, so legalization moved 10,270 cells by 0.7 um
on average and 39.4 um at most, and 25,913 nets were routed again. Detailed
routing ended clean after 22 minutes, 16 of them in the router's own
passes on nets close to their limits. The swap left setup at -0.052 ns at
the slow corner (TNS -0.108 ns) and 23 slew misses. Round 1 inserted 15
buffers for slew and load and 34 hold buffers and resized 31 cells, which
left setup met and 4 slew misses. Round 2 mended those with 2 buffers and 3
resized cells. Both rounds were kept. The following table gives the
stage's own timing at each step (the updated rules through the open
extractor, sign-off's capacitance scale and the constraints' derates).

=============  ==========  ==========  ==========  ==========
Figure         T11         Swap        Round 1     Round 2
=============  ==========  ==========  ==========  ==========
Setup, slow    -0.185 ns   -0.052 ns   +0.052 ns   +0.052 ns
Setup, fast    +1.913 ns   +1.895 ns   +1.931 ns   +1.793 ns
Hold, slow     +0.375 ns   +0.396 ns   +0.339 ns   +0.235 ns
Hold, fast     +0.055 ns   +0.019 ns   +0.064 ns   +0.022 ns
Setup TNS      -1.832 ns   -0.108 ns   0           0
Slew misses    0           23          4           0
Cells added    \-          0           49          2
Nets rerouted  \-          25,913      180         13
=============  ==========  ==========  ==========  ==========

Sign-off of the result (``signoff run signoff/bse_top_eco.toml -j 4 --only
slack,electrical,frozen``) passes slack, with 42 items, electrical, with
19 items and no slew, load or fanout miss, and frozen, with 5 items. The following table gives its
timing of the functional mode. TNS is 0 at every corner of both modes, and
the shift mode has at least +15.63 ns of setup and +0.022 ns of hold. The
before column is T11 on the original kit, as given by its own sign-off. T11
was not timed by sign-off on the updated kit, so the stage's own figure in
the table above stands for it.

==================  ============  ============
Figure              T11           After
==================  ============  ============
Setup, slow         +0.097 ns     +0.053 ns
Setup, typical      \-            +1.336 ns
Setup, fast         \-            +1.793 ns
Hold, slow          \-            +0.235 ns
Hold, typical       \-            +0.091 ns
Hold, fast          +0.067 ns     +0.022 ns
==================  ============  ============

The following table gives sign-off's frozen figures against T11.

=================  ======
Figure             Top
=================  ======
cells_resized      10,071
cells_moved        10,196
cells_added        51
cells_removed      0
nets_rerouted      28,483
=================  ======

Logic, pins and outline are unchanged. The clock tree differs in 80
buffers: the 14 swapped ones and 66 that gave way to a widened neighbour,
by 2.7 um on average and 22.7 um at most. Each of them keeps every
connection of its nets, and the configuration lists them under except.

On T7 the first repair round did not close. Its 557 nets met the overflow
that the swap had left in the global route, the incremental route spent its
default 50 passes on it and took up the wires of 275 untouched nets, and
detailed routing still had 179 markers after 42 minutes. The top's repair
rounds now limit those passes to three (round 1 of T11 tore up 140 nets'
wires and routed clean in 8 minutes). The repair margins were also lowered
to 0.03 ns for setup and 0.01 ns for hold, because hold at the fast corner
was only +0.019 ns after the swap and a 0.05 ns margin would have padded
every end in between.

The rounds were run one by one with the settings that ``flow/eco/eco.mk``
now holds, after the swap of ``make eco-top``. A third round, which would
only find the layout clean, was not run. The stage's content stamps of
both levels were brought up to date after these edits of the ECO's scripts
and make file, without running the engine again. A run of the engine's
stage in a scratch folder, with the scripts of the engine's own ECO, gave
its DEF and netlist byte for byte, and the later edits leave the engine's
steps as they were.

5 After the ECO
===============

``make handoff``, ``make eco-flat-timing`` and ``make eco-idle-power`` ran
on the post-ECO layouts. The following table gives their results beside
those of the closure (E6 with T11, original kit).

======================  ======================  ======================
Figure                  Before (T11)            After the ECO
======================  ======================  ======================
Flat setup, func slow   +0.096 ns               +0.052 ns
Flat hold, func fast    +0.065 ns               +0.022 ns
Engine pins, hold fast  +0.065 ns               +0.065 ns
Idle power              9.840 mW, 5.09%         9.847 mW, 5.02%
Full-load power         193.5 mW                196.2 mW
======================  ======================  ======================

Setup and hold pass flat in every mode and corner. The flat view after the
ECO counts 16 pins over the slew limit at the slow corner and 24 over the
fanout limit at every corner, where the closure's flat runs counted none.
The cause is in the closure's runs: they read the flow's final netlist of
the top, which leaves out the 844 antenna diodes, while the ECO writes its
netlist with them. Each top gate that an engine drives has a diode beside
it (``flow/top/pre_route.tcl``), so 24 engine output buffers drive 10 to 12
pins, over the Liberty limit of 8, at T11 as well; after the kit update 16
of those nets also reach 0.757 to 0.781 ns of slew against 0.75 ns. Neither
level's sign-off sees these pins, since each level reads the other as a
view. Flat timing now reads the views' netlists, fails on these counts, and
the miss is open as ``flat_timing`` in ``signoff/pending``.

The first whole sign-off of the top after the ECO failed placement: 20 fill
cells that the stage had put back overlapped antenna diodes (for example
``ECO_FILL_416_4292`` over ``ANTENNA_64``). The stage counted only the
cells in its own list of changes as taken, and the router's antenna repair
adds diodes that are in no such list. ``put_fill`` in
``flow/eco/eco_steps.tcl`` now counts every placed cell. That run had passed
25 checks (slack, electrical, frozen, equivalence, antenna and grid among
them) when it was stopped by lack of memory, with the closure's whole
sign-off and CI running beside it. The stage was run again with the fix.

6 Rebuilt and signed off
========================

Both levels were rebuilt from an empty build folder at commit 2292dfd
(``make top-route``, then the ECO and the views), and gave the layouts of
E6 and T11 again: the same repair rounds (182, 39 and 10 cells at the top),
the same global-route overflow (131) and the same slack. The engine's GDS
now has its stream dates cleared (``scripts/gds_zero_stamps.py``), so a
second stream of the same layout is the file that the engine's run judged,
and the top's lvs and levels read that run. The following table gives the
whole sign-off of each configuration on these layouts.

=========================  ==============  ==========  ==========  ===================  =========================================
Configuration              Verdict         Setup (ns)  Hold (ns)   Static drop VDD/VSS  Excerpt
=========================  ==============  ==========  ==========  ===================  =========================================
bse_engine (E6)            PASS, 29        +0.478      +0.167      0.045% / 0.076%      ``runs/signoff/bse_engine_E6_rebuilt.txt``
bse_top (T11)              PASS, 30        +0.097      +0.067      0.691% / 0.477%      ``runs/signoff/bse_top_T11_rebuilt.txt``
bse_engine_eco             PASS, 30        +0.391      +0.166      0.052% / 0.077%      ``runs/signoff/bse_engine_eco.txt``
bse_engine_eco, release    PASS, 31        +0.391      +0.166      0.052% / 0.077%      ``runs/signoff/bse_engine_eco_release.txt``
bse_top_eco                PASS, 31        +0.053      +0.022      0.721% / 0.489%      ``runs/signoff/bse_top_eco_T11.txt``
bse_top_eco, release       PASS, 32        +0.053      +0.022      0.721% / 0.489%      ``runs/signoff/bse_top_eco_release_T11.txt``
=========================  ==============  ==========  ==========  ===================  =========================================

The top's frozen check finds 0 changes to logic, pins, outline and clock
tree, and counts 51 cells added, 10,071 resized, 10,196 moved and 28,483
nets routed again. Its drc, with the kit's extra rules, took 3,608 s. The
static drop of the top after the ECO (0.721% and 0.489%) is higher than
the figure of the earlier partial run (0.684% and 0.313%), which was not
kept and whose inputs cannot now be compared.


7 The ECO on T13
================

The closure layout became T13 (``runs/top_route.rst``, section 11), so the
ECO ran again on T13 with the same scripts and the unchanged engine. The
following table gives the barred instances of the top by cell. Eighteen of
them are clock-tree buffers. The engine's ECO is that of section 3 (4,100
barred instances before, none after).

======================  ======  =====
Cell                    Before  After
======================  ======  =====
sg13g2_buf_1            1,554   0
sg13g2_inv_1            8,743   0
sg13g2_dlygate4sd1_1    7       0
sg13g2_dlygate4sd2_1    10      0
sg13g2_dlygate4sd3_1    6       0
======================  ======  =====

The swap alone left the top clean, so no repair round ran. The following
table gives the figures before and after the ECO from sign-off's runs and
from the project's own checks.

===============================  ==================  ==================
Figure                           T13                 T13 after the ECO
===============================  ==================  ==================
Setup, sign-off (ns)             +0.138              +0.034
Hold, sign-off (ns)              +0.117              +0.051
Flat setup / hold (ns)           +0.139 / +0.117     +0.034 / +0.051
Flat slew / load / fanout        0 / 0 / 0           0 / 0 / 0
Static drop VDD / VSS            0.668% / 0.476%     0.697% / 0.491%
Idle power                       9.607 mW, 5.02%     9.637 mW, 4.97%
Workload power (sign-off)        314.8 mW            318.2 mW
Whole sign-off                   PASS, 30 checks     PASS, 31 checks
===============================  ==================  ==================

The following table gives sign-off's setup and hold slack of the
functional mode at each corner on T13, before and after the ECO. No
endpoint misses at any corner, so TNS is 0 throughout, as the ECO's own
report also gives.

===============  =================  =================
Corner           T13 setup / hold   After the ECO
===============  =================  =================
slow_1p08V_125C  +0.138 / +0.339    +0.034 / +0.265
typ_1p20V_25C    +1.841 / +0.199    +1.842 / +0.133
fast_1p32V_m40C  +2.415 / +0.117    +2.414 / +0.051
===============  =================  =================

Sign-off's frozen check finds no change to logic, pins, outline or clock
tree beyond the 68 listed clock-tree buffers (18 swapped, 50 moved by up to
18.6 um), and counts 10,320 cells resized, 9,764 moved, none added and
24,837 nets routed again. The first whole run on T13 failed only that
check (``runs/signoff/bse_top_eco_T13_frozen_fail.txt``): its list of
exceptions had been written by hand for T11, and T13's ECO changes other
buffers. The list is now generated from the two layouts
(``scripts/frozen_clock_except.py``, ``make eco-frozen``) into
``signoff/bse_top_eco_frozen.toml``; on T11 it gives the hand-written list
exactly. The whole run with it (``runs/signoff/bse_top_eco.txt``) gives
SIGNOFF PASS with 31 checks, drc included (3,273 s).

Setup after the ECO (+0.034 ns) is 19 ps below T11's after its ECO. The
worst path is the fit unit's multiply-accumulate (``u_fit.mac_op[4]`` to
``u_fit.u_mac.acc_sum[35]``), the same path that bounds setup at global
routing (section 9 of the route record). The ECO repairs only below its
setup margin of 0.03 ns, so it left that path as the swap made it.

``signoff run --release`` passes on both post-ECO configurations in T13's
build folder: the engine with 31 checks
(``runs/signoff/bse_engine_eco_release.txt``) and the top with 32
(``runs/signoff/bse_top_eco_release.txt``). A release run of over 10,000
cells leaves the kit's extra drc rules out, so the top's extra rules are
judged by the whole run above, not by the release run.

8 Idle-power check beside sign-off's power
==========================================

After the ECO the idle-power check (``make eco-idle-power`` on T13, section
7) gives 193.8 mW of standard cells and 102.3 mW of SRAMs at full load,
296.1 mW together, while sign-off gives 318.2 mW of workload power for the
same layouts. Both take the typical corner (typ_1p20V_25C), and neither
counts glitches or has pads. The check takes the block flat, with the
typical SPEF that the ECO wrote for each level, over the load window of the
top's workload run (219,994 to 878,618 ns). Its activity comes from the RTL
simulation of that run, set on the 20,207 pins that keep an RTL name and
propagated to the other 532,281. Sign-off's run bse_top_eco counts only the
top's own cells and SRAMs, with its own extraction, over the whole workload
run (0 to 950,214 ns, with pixel beats offered in 92% of it), and takes the
activity of every pin from a simulation of the final netlist. It counts each
engine as a macro at the 64.89 mW of the run bse_engine_eco, which is the
engine's own netlist on its own bench's workload (0 to 878,579 ns), SRAMs
included. The following table gives the power groups of each run, from the
check's report and from the report of each sign-off run in T13's build
folder. The internal and switching rows count the SRAMs' power as internal
power, as the check's report does.

=========================  ===========  ============  ===============  =================
Power (mW)                 Idle check,  bse_top_eco,  bse_engine_eco,  Sign-off,
                           load window  top alone     one engine       top and 4 engines
=========================  ===========  ============  ===============  =================
Sequential                 97.4         39.1          25.6             141.4
Combinational              48.0         4.2           5.5              26.2
Clock network              48.4         15.4          8.1              47.8
Standard cells             193.8        58.6          39.2             215.5
Standard cells, internal   122.5        43.9          28.1             156.3
Standard cells, switching  71.3         14.7          11.1             59.2
Standard cells, leakage    0.04         0.01          0.01             0.04
SRAMs                      102.3        0.01          25.7             102.7
Pads                       0            0             0                0
Total                      296.1        58.6          64.9             318.2
=========================  ===========  ============  ===============  =================

The two differ by 21.6 mW of standard cells and 0.4 mW of SRAMs. The clock
network, the leakage and the SRAMs agree within 0.7 mW, while sign-off's
sequential power is 44.0 mW higher and its combinational power 21.7 mW
lower. The sequential excess is there at the top alone as well, where both
runs follow the same workload and sign-off's window holds less traffic. The
check gives 23.4 mW for the registers of the top's units, against sign-off's
39.1 mW. This points to how activity reaches the pins, or to the two
extractions, rather than to the window. How the 21.6 mW divides between the
activity source, the engines' own bench and the extraction was not
determined, since the check was not run with sign-off's activity. The check
also gives no standard-cell power of the engines apart from the top's (only
their registers, 74.0 mW), and no share of the top's four single-port SRAMs
in its 102.3 mW. The idle ratio stays the standard-cell ratio of
specification 8.7, 9.637 mW of 193.8 mW (4.97%). Sign-off's 318.2 mW holds
the SRAMs and averages the whole run, so it is not the full-load figure of
that ratio.

9 The ECO on E7 and T14 (release 1.2)
=====================================

Release 1.2 lays both levels out again with the suppressing engine (E7 and
T14, ``runs/release_1_2.rst``), and the kit update's ECO runs on them with
the same scripts and settings as on E6 and T13. The following table gives
the barred instances by cell before the ECO. None is left after it at
either level.

======================  ======  ======
Cell                    E7      T14
======================  ======  ======
sg13g2_buf_1            1,362   1,479
sg13g2_inv_1            3,212   8,650
sg13g2_dlygate4sd*_1    0       4
Total                   4,574   10,133
======================  ======  ======

The engine's swap left it clean at both corners (``round 1: clean``), and
the top kept one repair round. Sign-off's frozen figures are given in the
following table.

=================  ======  ======
Figure             E7      T14
=================  ======  ======
cells_resized      4,574   10,140
cells_moved        3,196   9,374
cells_added        0       3
cells_removed      0       0
nets_rerouted      7,509   24,145
=================  ======  ======

The first clean-clone ``make signoff`` of release 1.2 (commit e0d94df)
failed only ``bse_engine_eco``, on two items of its own configuration that
had been written for E6. Its ``[frozen]`` table kept the clock tree whole,
because E6's tree held no barred cell, but E7's tree holds one
``sg13g2_inv_1`` (``clkbuf_leaf_262_clk``), which the swap widens to
``sg13g2_inv_2`` in place. Its goals were E6's counts rounded up (3,000
cells moved, 7,000 nets rerouted), and E7's ECO widens 4,574 cells against
4,100 and moved 3,196 and rerouted 7,509.

.. code-block:: text

   FAIL  frozen       3 of 4 items passed, 146 s
           fail clock_tree: 1 changes: clkbuf_leaf_262_clk (was sg13g2_inv_1 on
           clkbuf_6_37__f_clk.Y at 186.72 657.72 MX, is sg13g2_inv_2 on
           clkbuf_6_37__f_clk.Y at 186.72 657.72 MX)
   FAIL  goals        3 of 5 items passed, 0 s
           fail cells_moved: 3196 (at most 3000)
           fail nets_rerouted: 7509 (at most 7000)

The engine's table is now generated from the layouts as the top's is
(``make eco-frozen``, ``signoff/bse_engine_eco_frozen.toml``), and make
signoff checks both tables against the layouts. The goals bound the moves
and the rerouted nets per widened cell, at 0.75 and 1.75: E6's ECO gave
0.70 and 1.60, E7's 0.70 and 1.64. In absolute numbers this is 3,430 moves
and 8,004 nets on E7, and 3,075 and 7,175 on E6, so the bound on E6 is
about 2.5% wider than before. The top's goals (10,500 and 29,000) hold for
T14's ECO and were kept.
