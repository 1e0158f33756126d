.. ============================================================================
.. runs.rst : table of layout runs of both levels
.. ============================================================================

===========
Layout runs
===========

1 Table
=======

Every layout run that decided something is listed below with the commit of
its inputs. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and
0.19 ns setup uncertainty, from placement parasitics with ideal clocks.
Hold, overflow and DRC count are not measured before the clock tree and
routing, so those columns read n/a until the first routed run. The slack of
a routed run (stage sign-off) is sign-off's, on its extracted parasitics with
the tree built; its overflow is the share of the die above the global
router's capacity, and its DRC count the detailed router's markers. The top
is timed with the engines' hand-off views.

===  ======  =======  ===========  ========================  ========  =========  ===========  ===  ===========  =====
Run  Level   Commit   Stage        WNS (ns)                  TNS (ns)  Hold (ns)  Overflow     DRC  Cell area    Util.
===  ======  =======  ===========  ========================  ========  =========  ===========  ===  ===========  =====
E1   engine  057c6b1  placement    -1.019 reset, clk +0.14   -3.538    n/a        n/a          n/a  331,442 um2  51.0%
E2   engine  3364829  placement    -1.208 reset, clk -0.13   -7.228    n/a        n/a          n/a  387,824 um2  59.7%
E3   engine  34b2b4d  repaired     +0.584 reset, clk +0.343  0         n/a        n/a          n/a  383,307 um2  59.0%
E4   engine  34b2b4d  glob. route  n/a                       n/a       n/a        23% of die   n/a  n/a          n/a
E5   engine  c88e80e  sign-off     +0.536                    0         +0.165     0.0%         0    427,240 um2  66.6%
T1   top     9f222f9  placement    -7.506                    -6,311.6  n/a        n/a          n/a  744,882 um2  51.2%
T2   top     34b2b4d  repaired     -0.871 reset, clk -0.429  -39.6     n/a        n/a          n/a  893,534 um2  61.4%
T3   top     8f07d35  repaired     -1.291 reset, clk -0.047  -46.1     n/a        n/a          n/a  896,903 um2  61.6%
T4   top     142b91a  repaired     -0.373 reset, clk -0.149  -17.4     n/a        n/a          n/a  902,740 um2  62.0%
T5   top     53d6657  sign-off     +0.163                    0         +0.171     n/a          0    n/a          n/a
T6   top     903dcd0  sign-off     +0.024                    0         +0.130     4.3% of die  0    967,120 um2  66.4%
T7   top     47de483  sign-off     -0.043                    -0.043    +0.128     4.3% of die  0    967,440 um2  66.5%
T8   top     none     sign-off     -0.087                    --        --         --           --   --           --
T9   top     4b068a7  route rep.   -0.622 repair             --        --         --           --   --           --
E6   engine  5ff6e33  sign-off     +0.478                    0         +0.167     0.1% of die  0    426,740 um2  --
T10  top     5ff6e33  sign-off     +0.130 (23 slew misses)   0         +0.116     118 tracks   0    --           --
T11  top     1a78a7d  sign-off     +0.097                    0         +0.067     131 tracks   0    964,709 um2  --
T12  top     a2a6f56  sign-off     +0.085                    0         +0.119     0 tracks     0    947,410 um2  --
T13  top     d8c84a1  sign-off     +0.138                    0         +0.117     0 tracks     0    949,456 um2  --
E7   engine  72d3f5c  sign-off     +0.418                    0         +0.164     0.1% of die  0    465,577 um2  72.6%
T14  top     72d3f5c  sign-off     +0.070                    0         +0.123     11 tracks    0    948,991 um2  --
E8   engine  5cd0fb5  sign-off     +0.497                    0         +0.057     545 tracks   15   417,890 um2  65.2%
T15  top     5cd0fb5  flat timing  +0.083                    0         +0.095     3 tracks     0    --           --
E9   engine  8b7a52b  sign-off     +0.495                    0         +0.057     608 tracks   0    417,644 um2  65.1%
T16  top     8b7a52b  sign-off     +0.210                    0         +0.095     11 tracks    0    953,990 um2  --
E10  engine  744839c  sign-off     +0.609                    0         +0.067     552 tracks   0    417,464 um2  65.1%
T17  top     744839c  sign-off     +0.350                    0         +0.106     0 tracks     0    942,926 um2  --
===  ======  =======  ===========  ========================  ========  =========  ===========  ===  ===========  =====

Utilization is the engine's standard-cell area over the core outside the
SRAMs and their keep-outs (specification section 7.2), and the top's over
the core outside the engines, the banks and their keep-outs. E3 and T4 were
repeated from a clean clone by the CI steps (``make ci`` at 142b91a, four
threads) with the same figures.

T7 is the hand-off layout, rebuilt by the committed flow at 47de483 with
the figures of its first run. Its slack is that of sign-off's slack check,
which misses at one endpoint, and its whole sign-off has not run. Its
overflow is the global router's and equals that of T6. The router counted
0 markers and left out 124 that lie among cells, fill and supply shapes
(the first a short on TopMetal2), which only sign-off's drc can judge. Its
cell area is the floorplan check's count on the routed DEF with the 837
antenna diodes added, as sign-off counts them. T8 and T9 tried the repair
after routing with sign-off's capacitance scale, and their layouts were
not kept, so a dash marks a figure that was not recorded. T8 ran from a
change that was never committed, and its slack is sign-off's. T9 has no
sign-off figure, and its slack is the repair's own reading after the
wide-spacing stage (``runs/top_route.rst``, section 6). The figures of T12
are those of sign-off's slack, electrical and placement checks alone, and
its cell area is sign-off's count; its whole sign-off has not run. T13 is
T12's floorplan with the engine outputs buffered, and passes the whole
sign-off (``runs/signoff/bse_top_T13.txt``); it was release 1.1's closure
layout. E7 and T14 are release 1.2's layouts, with the suppressing engine on
E6's and T13's floorplans, as ``make signoff`` built them from a clean clone
of 72d3f5c; both pass the whole sign-off (``runs/release_1_2.rst``).

2 Records
=========

* ``engine_place.rst``: runs E1 to E3.
* ``top_place.rst``: runs T1 to T4.
* ``engine_route.rst``: runs E4 and E5.
* ``top_route.rst``: runs T5 to T13.
* ``release_1_2.rst``: runs E7 and T14, the suppression of candidates.

3 make signoff from a clean clone
=================================

``make signoff`` ran once in a clean clone of commit 6776c50 with an empty
build folder, away from the lock's folder, and passed all 26 steps in
8,642 s (``runs/signoff/make_signoff.txt``). It rebuilt E6 and T13, the
kit update and both ECOs, and all four whole sign-off runs gave SIGNOFF
PASS, drc included: ``bse_engine`` (28 checks), ``bse_top`` (29),
``bse_engine_eco`` (29) and ``bse_top_eco`` (30). Sign-off's lock check is
not applicable in such a clone, which has no lock to compare with, so each
run counts one check less than the runs in the project's folder. Every
figure that the runs recorded equals those of the runs by hand
(``runs/signoff.csv`` is unchanged), and the committed frozen table of the
top's ECO was the one that the rebuilt layouts give.

E8 to T16 are release 1.3's runs, each built by ``make signoff`` from a
clean clone of the commit given (``runs/release_1_3.rst``). E8's drc counts
sign-off's 15 Metal2 notches at SRAM pins, which the router did not see,
and its overflow, like E9's, is the global router's total over the engine,
which detailed routing clears. T15's whole sign-off was stopped when its
ECO missed setup, so its slack and hold are those of ``make flat-timing``
before the ECO, and its cell area was not recorded.

E10 and T17 are release 1.4's runs, built by ``make signoff`` from a clean
clone of 744839c (``runs/release_1_4.rst``). E10 is E9's flow with the
engine grid's Metal5 straps, and its overflow, like E9's, is the global
router's total over the engine, which detailed routing clears. T17 is the
top's flow on E10's views; its global route ends without overflow.
