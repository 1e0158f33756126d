.. ============================================================================
.. release_1_3.rst : area and hold recovery, engine E9 and top T16
.. ============================================================================

===================================================
Release 1.3: area and hold recovery, E9 and T16
===================================================

1 Change
========

Release 1.3 keeps the function of release 1.2 and recovers the engine's
area and hold buffers on the unchanged floorplans of both levels. E7 was
placed at 66.9% of the engine's free core, against the requirements' 62%,
and carried 2,375 hold buffers, 1,904 of them on the SRAMs' port B pins.
The RTL changes in one place: port B's inputs pass latches that open while
the clock is low (specification 3.3). The rest is synthesis and the layout
flow: clock gates in place of enable multiplexers, shared SRAM ties, no
buffering kept from the timing-driven placer, a scan enable tree by
location, setup repair of failing paths only, and hold margins from
measurement (specification 7.2 and 7.6). Release 1.2 stays buildable from
its commit (72d3f5c).

2 Where E7's area went
======================

The following table splits E7's cells by kind, placed and repaired
(``place_repaired.def``) and routed (``route.def``), from the clean build of
release 1.2, beside E9 from the build of this release. Area is the cells'
LEF area without fill.

======================================  ===================  ===================  ===================  ===================
Kind                                    E7 placed            E7 routed            E9 placed            E9 routed
======================================  ===================  ===================  ===================  ===================
Scan flops                              3,604 / 229,014      3,604 / 229,175      3,604 / 228,908      3,604 / 230,077
Logic                                   16,510 / 153,828     16,510 / 154,904     12,821 / 123,989     12,833 / 124,662
Buffers and inverters of the repairs    3,598 / 26,487       3,872 / 31,531       2,394 / 18,344       2,903 / 24,783
Tie cells                               2,001 / 14,522       2,000 / 14,515       715 / 5,189          715 / 5,189
Spare cells                             352 / 5,342          352 / 5,342          275 / 4,173          275 / 4,173
Clock gates                             0                    0                    295 / 9,099          295 / 9,099
Port B latches                          0                    0                    258 / 7,490          258 / 7,490
Clock tree                              0                    623 / 8,134          0                    800 / 11,658
Hold buffers                            0                    2,375 / 21,971       0                    56 / 508
Antenna diodes                          0                    1 / 5                0                    1 / 5
All (cells / um2)                       26,065 / 429,193     29,337 / 465,577     20,362 / 397,192     21,740 / 417,644
Share of the free core (641,412 um2)    66.9%                72.6%                61.92%               65.11%
======================================  ===================  ===================  ===================  ===================

Synthesis gave E7 337,843 um2 (176,625 um2 of plain flops), and the scan
swap added 52,313 um2. The placer's own timing-driven buffering added
20,107 um2 (5.5%, its log), and the SRAMs' 1,524 constant pins each had a
tie cell of their own. The spare cells are 1% of the cells, as before.

3 Trial placements
==================

Each trial below ran synthesis and placement of the engine on its own
build folder and was judged by the floorplan check, in the order given.
The figure is the placed and repaired cell area over the free core.

=====  ===============================================================  ===========  ==========
Trial  Change over the one before                                       Cell area    Placed
=====  ===============================================================  ===========  ==========
E7     Release 1.2                                                      429,193      66.91%
E8a    Port B latches, shared SRAM ties, the placer keeps no buffering  423,601      66.04%
E8b    E8a with placement's design repair at the limits, more effort    422,329      65.84%
E8c    E8a with clock gates from synthesis                              401,349      62.57%
E8e    E8c with more synthesis effort                                   399,199      62.24%
E8d    E8e with placement's design repair at the limits                 399,163      62.23%
E8g    E8e with no setup margin after placement                         399,340      62.26%
E8k    E8e without timing-driven placement                              403,325      62.88%
E8m    E8e with the scan enable tree                                    399,170      62.23%
E8n    E8m with setup repair of failing paths only                      397,149      61.92%
E9     E8n with the SRAM ties in turns (section 6)                      397,192      61.92%
=====  ===============================================================  ===========  ==========

E8b, E8d and E8g changed nothing that counts and were dropped. E8k lost
0.6 points. Power recovery after the setup repair changed no cell, and the
most effort and an area goal in synthesis gave E8e's netlist again. E8n is
the flow of the first clean sign-off run (E8), and E9 that of the release.

The setup repair after placement had resized 1,825 cells, 1,519 of them up,
for 5 endpoints that missed by up to 0.18 ns with placement's estimates.
Limited to the failing paths, it leaves E9 placed at -0.007 ns on 2
endpoints, which the repair after the clock tree mends.

The first E8 route showed the shared SRAM ties split again by the design
repair after the clock tree (2,035 ties routed). The kept ties are now
dont-touch, and E9 routes with 715.

4 Hold buffers
==============

The following table gives the hold buffers by the endpoints that they
delay (``scripts/hold_buffers.py`` on each routed DEF, the first stage
being the clock tree's).

=====================================  ========  ========
Endpoint class                         E7        E9
=====================================  ========  ========
SRAM inputs                            1,904     0
Scan shift (SCD, SCE)                  219       3
Scan shift and functional D            6         0
Scan shift and SRAM inputs             2         0
Functional D                           113       53
Output ports                           131       0
All                                    2,375     56
=====================================  ========  ========

The port B latches remove the SRAM class. The margins of 15 ps remove
most of the rest, which the stock 0.1 ns and 0.15 ns had padded.

5 Top
=====

The top took E8's views on its unchanged floorplan (T15), and E9's with the
setup margins of section 6 (T16). Its global route leaves 3 tracks of
overflow in the pixel strip under engine 1 on T15 and 11 on T16, as on T14.
``runs/top_overflow.rst`` gives the cause and the changes that did not
reach 0, and the item stays in ``signoff/pending``.

6 First clean sign-off run
==========================

The first ``make signoff`` from a clean clone (commit 5cd0fb5) rebuilt E8
and T15 exactly, since the committed frozen tables matched, and failed two
steps.

The engine's whole sign-off failed drc alone, on 15 Metal2 notches at the
pin edge of the west SRAM column:

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail rule/M2.b: 15 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
         at (141.45, 174.11) in bse_engine, (141.46, 465.55) in bse_engine ...

Each lay on a shared tie net: the router joined two neighbouring constant
pins of one SRAM with a short Metal2 jog along the pin edge, and the
macro's pin shapes left a notch below the space rule, which the router
does not see. The ties now take pins in turns, two ties along each run of
16 constant pins, so that no two neighbours share a net (E9, 204 ties).
Sign-off's drc then passed on the engine alone (``--only drc``). The
placed figure stays 61.92%.

The post-ECO flat timing failed at the slow corner, -0.131 ns on 17
endpoints of the fit's accumulator (``u_fit.u_mac.acc_carry[11]``), a path
of about 30 gates that met with +0.083 ns before the ECO. The kit update's
swaps and capacitance took 0.19 ns from it, and the ECO's sizing gave back
0.06 ns. Three repairs were tried on T15's database and judged by the
ECO's own final figures.

===  ================================================================  ===========  ===========
Try  Change                                                            Before ECO   After ECO
===  ================================================================  ===========  ===========
--   T15 as built (margins 0.15 ns after the tree, 0.05 ns routed)     +0.083       -0.131
tC   ECO with a setup margin of 0.1 ns, 10 um windows, 6 rounds        +0.083       -0.076
tA   Route repair with a setup margin of 0.25 ns                       +0.170       -0.059
tD   Margins of 0.35 ns after the tree and 0.25 ns after routing       +0.262       +0.082
===  ================================================================  ===========  ===========

The top's flow now keeps tD's margins, the cost of the kit update on its
deepest path, and T16 is its layout on E9's views.

7 Checks of the change
======================

The floorplan check's new bound was run on E7's placement from the clean
build of release 1.2, which it fails:

.. code-block:: text

   cells 26065, cell area 429193 um2, free core 641412 um2
   utilization 66.91% (at most 62.0%); fences 63.4%, outside the fences 67.4%
   FAIL  utilization 66.91% is above 62.0% by 4.91 points
   floorplan check: FAIL (1 failures)

The locked benches ran on the release's RTL in both simulators with the
project's scripts. The top bench passed 12 of 12 runs in each. The engine
bench passed 12 of 12 in Verilator and 11 of 12 in the four-state
simulator, where the bench's SRAM collision check reads port B at the
falling edge, the edge at which its latches now change (design review
RV-1):

.. code-block:: text

   +test=starts    FAIL    0.83 s
   ERROR cycle 7517: SRAM 2: port A reads address 0 while port B writes it
   ERROR cycle 7518: SRAM 2: port A reads address 1 while port B writes it
   11 passed, 1 failed, 12.25 s of runs

The same run passes with release 1.2's SRAM wrapper, and a probe at the
macro's rising edge finds no collision, so the report is the check's and
not the design's. The failing run stays as a listed miss; the bench is
locked for this release.

8 Figures against release 1.2
=============================

The following table sets release 1.3's sign-off figures beside release
1.2's (``runs/signoff.csv`` of each release, from ``make signoff`` at
72d3f5c and 8b7a52b). Power is sign-off's workload power at the typical
corner. Idle and full load are the idle-power check's standard-cell power
over the top's bench windows (``make idle-power``, ``make eco-idle-power``).

==================================  ======================  ======================
Figure                              Release 1.2 (E7, T14)   Release 1.3 (E9, T16)
==================================  ======================  ======================
Engine setup / hold                 +0.418 / +0.164 ns      +0.495 / +0.057 ns
Engine setup / hold after the ECO   +0.277 / +0.165 ns      +0.396 / +0.057 ns
Engine cell area                    465,577 um2             417,644 um2
Engine cell area after the ECO      473,876 um2             422,080 um2
Engine IR drop, VDD / VSS           0.048 / 0.085%          0.055 / 0.066%
Engine power                        66.21 mW                64.87 mW
Engine power after the ECO          66.91 mW                65.51 mW
Top setup / hold                    +0.070 / +0.123 ns      +0.210 / +0.095 ns
Top setup / hold after the ECO      +0.084 / +0.119 ns      +0.019 / +0.047 ns
Top cell area                       948,991 um2             953,990 um2
Top cell area after the ECO         967,402 um2             972,680 um2
Top IR drop, VDD / VSS              0.698 / 0.484%          0.673 / 0.474%
Top IR drop after the ECO           0.722 / 0.495%          0.702 / 0.479%
Top power                           324.84 mW               317.66 mW
Top power after the ECO             328.43 mW               321.05 mW
Idle / full load                    9.449 / 202.0 mW        9.746 / 201.0 mW
                                    (4.68%)                 (4.85%)
Idle / full load after the ECO      9.478 / 204.9 mW        9.772 / 203.7 mW
                                    (4.63%)                 (4.80%)
==================================  ======================  ======================

The engine's hold slack is smaller because the repairs now keep 15 ps
beyond the constraints' uncertainty instead of 0.1 to 0.15 ns, which is
what removed the padding buffers. The top's full load fell by 1.0 mW and
its workload power by 7.2 mW, most of it in the engines (1.3 mW each by
sign-off's engine figure). The idle figure rose by 0.3 mW, outside the
engines, whose registers take 0.011 mW in idle; the cause was not analysed.
The top's cell area grew by 5,000 um2 with its larger setup margins.

The top's setup after the ECO is thin (+0.019 ns on the fit's accumulator
path), though positive in sign-off and in flat timing at every corner.

9 Sign-off
==========

``make signoff`` from a clean clone of 8b7a52b, with the lock folder beside
it, passed all 26 steps in 9,364 s on this machine (15 cores, 47 GB,
``runs/signoff/make_signoff_1_3.txt``). The following table gives the
whole runs.

=====================  ============  ======  ===============================
Configuration          Verdict       Checks  Excerpt
=====================  ============  ======  ===============================
``bse_engine``         SIGNOFF PASS  29      ``bse_engine_E9.txt``
``bse_engine_eco``     SIGNOFF PASS  30      ``bse_engine_eco_E9.txt``
``bse_top``            SIGNOFF PASS  30      ``bse_top_T16.txt``
``bse_top_eco``        SIGNOFF PASS  31      ``bse_top_eco_T16.txt``
=====================  ============  ======  ===============================

Following the README's release procedure, ``runs/signoff.csv`` as the
whole runs recorded it was committed, pulled into the clone, and
``signoff run --release`` then ran on the post-ECO configurations:
``bse_engine_eco`` passed with 31 checks
(``bse_engine_eco_release_E9.txt``) and ``bse_top_eco`` with 32
(``bse_top_eco_release_T16.txt``).

The project's own steps of ``make signoff`` passed before and after the
ECO: scan shift of both routed levels, equivalence of both routed netlists,
the key copies, flat timing, idle power, views and banned cells. CI from a
clean clone with an empty HOME passed all 55 steps in 1,887 s at 642a3f5
(2,366 s at 65606e6).

Not run for this release: a proof of release 1.2's RTL against the new
netlists with the SRAMs' behaviour in place of their boxes, and an analysis
of the new mutant survivors (README).
