.. ============================================================================
.. release_1_2.rst : suppression of candidates, engine E7 and top T14
.. ============================================================================

====================================================
Release 1.2: suppression of candidates, E7 and T14
====================================================

1 Change
========

Release 1.2 adds the suppression table of specification 3.6 to the engine,
for design-review finding DR-6 and the engine bench's ``lowdose`` run, in
which a low-dose 40-pixel lattice frame kept 64 records and dropped 299.
The table holds up to 7 records that a later candidate within 9 pixels may
still replace. The reference model's study (``runs/dr6_study.txt``) chose
the radius and the table size, and section 3.6 gives its figures.

The change was made by running the engine's flow again on the unchanged
floorplan, not as a functional ECO on the released database. The table adds
about 330 registers and 2,300 cells, about a tenth of the engine's logic,
and sits between the peak test and the store, where a metal-only change
would have had to reach the engine's 33 clusters of spare cells from every
comparator. The flow takes minutes, keeps the outline, pins, power grid and
SRAM places of 7.2 as they are, and places the new logic where its paths
want it. Release 1.1 stays buildable from its commit (b139ceb). The top was
laid out again with the new engine's views on its unchanged floorplan, and
the kit update's ECO ran on both new layouts as before.

2 Forms of the table
====================

The following table gives the forms that were built, with the engine's
synthesis and the floorplan check of the placed and repaired engine
(``make engine-check-floorplan``).

==============================  =======  =========  ===========  =========  ========
Form                            Cells    Registers  Cell area    Placed     Check
                                                    (um2)        util.
==============================  =======  =========  ===========  =========  ========
Release 1.1 (no table)          18,725   3,309      305,330      60.7% (E5) PASS
8 entries, decided in the store 24,125   3,669      372,911      73.3%      FAIL
8 entries, decided in stage 6   21,758   3,643      345,841      68.2%      FAIL
7 entries, decided in stage 6   21,067   3,604      337,731      66.9%      PASS
==============================  =======  =========  ===========  =========  ========

The first form compared the candidate's record registers with the table on
their way to the SRAM pins. Synthesis met its estimate with 0.003 ns to
spare by upsizing the whole engine (2,293 more cells than the table alone
needs), and the placed engine missed the tolerance of 7.2 by 5.3 points.
The second form decides a cycle earlier, in the peak test's last stage, from
the candidate before its record register, so the store receives the slot
with the record. Entries count rows down instead of holding the row, and a
replacement goes to the lowest-numbered entry in range. It missed the
tolerance by 0.2 points. The model gives the same figures with 7 entries as
with 8 (at most 7 were ever in use), so the third form has 7.

3 Layouts and what the function cost
====================================

The engine's flow ran again at commit faa1e23 on E6's floorplan (run E7),
and the top's flow ran with E7's views on T13's floorplan (run T14). The
kit update's ECO then ran on both as for release 1.1. ``make signoff``
from clean clones of commits e0d94df and 72d3f5c rebuilt the same layouts
byte for byte (the final DEFs of both levels, before and after the ECO,
have the same SHA-256 as those of the project's build folder). The following table
sets the figures of release 1.2 beside those of release 1.1. Synthesis
cells and cell area are sign-off's, utilization is the floorplan check's
after placement, slack is sign-off's at its worst corner, the idle and
full-load power are the idle-power check's standard cells at the typical
corner (specification 8.7), and the workload power is sign-off's, SRAMs
included.

===================================  =====================  =====================
Figure                               Release 1.1            Release 1.2
                                     (E6, T13, their ECO)   (E7, T14, their ECO)
===================================  =====================  =====================
Engine synthesis cells               18,719                 21,061
Engine cell area, routed             426,741 um2            465,577 um2
Engine cell area after the ECO       434,180 um2            473,876 um2
Engine utilization, placed           60.7%                  66.9%
Engine setup / hold                  +0.478 / +0.167 ns     +0.418 / +0.164 ns
Engine setup / hold after the ECO    +0.391 / +0.166 ns     +0.277 / +0.165 ns
Engine workload power                64.27 mW               66.21 mW
Engine workload power after the ECO  64.89 mW               66.91 mW
Top synthesis cells                  44,248                 44,198
Top cell area, routed                949,456 um2            948,991 um2
Top cell area after the ECO          968,008 um2            967,402 um2
Top setup / hold                     +0.138 / +0.117 ns     +0.070 / +0.123 ns
Top setup / hold after the ECO       +0.034 / +0.051 ns     +0.084 / +0.119 ns
Top global-route overflow            0                      11 tracks
Idle / full load                     9.607 / 191.2 mW       9.449 / 202.0 mW
Idle / full load after the ECO       9.637 / 193.8 mW       9.478 / 204.9 mW
Top workload power after the ECO     318.2 mW               328.4 mW
===================================  =====================  =====================

The engine grew by 2,342 synthesized cells (12.5%) and 38,836 um2 of
routed cell area (9.1%), all in the table and the registers around it, and
its placed utilization rose by 6.2 points to 66.9%, within the 68.0% that
specification 7.2 allows. The top's own logic did not change; four engines
add about 155,000 um2 of cells to the die. Full-load power rose by 10.8 mW
(5.7%) and idle power fell slightly, so the idle ratio fell from 5.02% to
4.68%.

T14 left 11 tracks of global-route overflow on Metal3 across the pixel
strip under engine 1 (x 1,425 to 1,620 um, y 0 to 80 um), where T13 had
none on the same floorplan. The strip there holds 1,079 cells against 971
in T13: the top's synthesis, which times the engines' views, gave 44,206
cells against 44,256, and the placement moved with it. Detailed routing
ended with no violation, the top's route repair met setup with +0.070 ns,
and sign-off passed. No attempt to bring the overflow back to zero was
made in this release, and ``signoff/pending`` lists it.

4 Sign-off
==========

``make signoff`` ran twice from a clean clone, on this machine (15 cores,
47 GB), with the lock's folder beside the clone. The first run, of commit
e0d94df, passed every step but ``bse_engine_eco``, whose frozen table and
goals had been written for E6 (``runs/eco.rst``, section 9). It was
stopped once the top's whole run had passed, to keep two top runs off the
machine at once. Commit 72d3f5c generates the engine's frozen table and
bounds its goals per widened cell, and the second run, of that commit,
passed all 26 steps in 9,651 s (``runs/signoff/make_signoff_1_2.txt``).
The following lines are the verdicts of its four whole runs.

.. code-block:: text

   SIGNOFF PASS bse_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS bse_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS bse_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS bse_top_eco: 31 passed; not applicable: rebuilt, faults, record

``signoff run --release`` then ran on both post-ECO configurations in that
run's build folder. The engine's passed, with 31 checks. The top's first
release run compared its figures with ``runs/signoff.csv`` while that file
still held release 1.1's post-ECO top, and failed only ``record``:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail power_mw: 328.43, recorded as 318.16 (within 6.36)

The post-ECO top's figures of that release run were written into the
clone's ``runs/signoff.csv``, the same figures that the whole run then
recorded, and the top's second release run passed with 32 checks
(``runs/signoff/bse_engine_eco_release_E7.txt``,
``bse_top_eco_release_T14.txt``). The full-load power of the post-ECO top
rose from 318.2 to 328.4 mW, of which the four engines give 8.1 mW (66.91
against 64.89 mW each).

5 Not checked
=============

The ECO's flow was not run as a functional ECO on the released engine
database, so release 1.2 has no ``[frozen]`` figures against release 1.1;
its ECO configurations freeze the kit update's ECO against E7 and T14, as
before. No bench run holds a streak of maxima (design review RS-2), and the
fit's error was measured on the model alone (specification 3.6).
