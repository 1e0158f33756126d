# Ipoh-BSE Bragg-disk strain engine

The Bragg-disk strain engine finds the diffracted disks in each 512 x 512
frame of a 4D-STEM counting sensor, refines their centroids, fits the local
2 x 2 lattice and emits strain and rotation as one 128-bit record per frame.
It is built in IHP SG13G2 at 156.25 MHz. Four identical band engines
(`bse_engine`, one hardened partition placed four times) sit in a row along
the south edge of the top level (`bse_top`), which distributes the pixels,
sorts the candidates, refines and fits.

![Placed top level: four engines over the pixel strip, banks along the north edge](doc/img/top_place.png)

**Status: not signed off.** Both levels are routed to GDS. The engine
passes the whole sign-off (`SIGNOFF PASS`, run E5). The top's last whole
sign-off (run T6) passed every check but drc, which found signal wires too
close to the wide TopMetal2 supply straps. The hand-off layout, T7, adds a
stage that routes those wires away from the straps; on it sign-off's slack
check misses setup by 0.043 ns, and its whole sign-off has not run (see
`signoff/pending` and `runs/top_route.rst`, section 6). The late kit update
and its ECO have not started. RTL freeze is declared in section 7.7 of the
specification (commit 1e91104, reset stages), with the outline of 7.3.

## Targets and results

Each figure names the run that made it (runs/ has the records).

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Frame period | at most 34,304 cycles | 34,304 cycles (`FIGURE frame_cycles`) | `bse_engine_tb`, `bse_top_tb` `+test=workload` | met in simulation |
| Core clock, engine | 6.4 ns at the slow corner | setup +0.536 ns, hold +0.165 ns (sign-off) | E5 | met |
| Core clock, top | 6.4 ns at the slow corner | T6: setup +0.024 ns, hold +0.130 ns; T7: setup -0.043 ns, hold +0.128 ns (sign-off's slack check, engines by their views) | T6, T7 | missed on T7 |
| Flat timing | no negative slack, all modes and corners | T6: worst setup +0.022 ns (func, slow), worst hold +0.121 ns (fast); T7: func slow -0.042 ns at one endpoint, all else met | `make flat-timing`, E5 with T6 and T7 | missed on T7 |
| Clock insertion and skew, engine | none set; SRAM clock pins about 0.4 ns early (specification, section 7.6) | registers 0.911 to 1.023 ns, skew (spread) 0.112 ns at the slow corner, 0.402 to 0.455 ns and 0.052 ns at the fast; SRAM clock pins 0.520 to 0.568 ns (slow) | E5, `make engine-reports` | reported |
| Clock insertion and skew, top | none set; bank clock pins early as in the engine | `clk` at the registers of the top's units 2.302 to 2.612 ns, skew (spread) 0.310 ns at the slow corner, 0.996 to 1.106 ns and 0.110 ns at the fast; engine clock pins 1.365 to 1.404 ns (slow) | T7, clock report of `make top-reports` | reported |
| Outline | about 2:1, at most 7 mm2 | 3,702.72 x 1,886.22 um, 6.984 mm2, 1.96:1 | T5, T6 | met |
| Engine utilization | 62% placed, within 6.0 points (specification, section 7.2) | 60.7% placed, 66.6% routed | E5 | met when placed |
| Cells | about 122,000 in all | 4 x 18,719 engine + 44,528 top standard cells after synthesis (119,404) | E5, T6 | `LANES` = 2 |
| Static IR drop, engine VDD | at most 1.5% | 0.045% (0.54 mV), sign-off's `ir` with ideal supplies at the 528 feed points of `scripts/feed_points.py` | E5 | met |
| Static IR drop, engine VSS | at most 1.5% | 0.108% (1.29 mV), same | E5 | met |
| Static IR drop, top VDD | at most 1.5% | 0.708% (8.49 mV), sign-off's `ir` at its 62 feed points | T6 | met |
| Static IR drop, top VSS | at most 1.5% | 0.481% (5.77 mV), same | T6 | met |
| Idle power | at most 15% of full load | 9.99 mW against 194.2 mW, 5.14% | `make idle-power`, T6 | met |
| Equivalence | routed netlists equal to the RTL | both proved | `make equiv-engine`, `equiv-top` | met |
| Coverage | 90% of lines and branches | engine and top pass sign-off's `coverage` (top 99.2% lines, 98.7% branches) | E5, T6 | met |
| Mutants, engine | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` | met |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | sign-off `mutants` | met |
| CI time | none set | 3,696 s for `make ci` from a clean clone | last recorded run | reported |
| Late kit update, ECO | no banned cell, all targets | not started | none | open |

![Routed top level](doc/img/top_route.png)

## Layout

- `rtl/`: SystemVerilog, one module per file (`bse_pkg.sv`, `engine/`,
  `top/`, `lib/` for the SRAM, clock-gate and synchronizer wrappers).
- `model/`: the bit-accurate reference model.
- `tb/`: the self-checking testbenches of both levels and the four-state
  reset bench; `tests/`: run scripts, bad-input tests and generators.
- `constraints/`: the SDC of each level, by clock and interface, for the
  flow and the `func` and `shift` modes.
- `flow/`: floorplan, pins, power grid, scan, placement and repair scripts
  of each level (OpenROAD commands and OpenROAD-flow-scripts variables).
- `signoff/`, `designs/`: the sign-off configurations, locked limits and the
  pending list.
- `doc/`: the specification, interface, design review and integration
  notes. `runs/`: the run table and records.
- `tools/`: everything that names the synthesis, layout, simulation and
  equivalence tools, with their versions and the step each one runs
  (`tools/README.rst`).

## Use

The project needs the tools installed on this machine: the `signoff`
command (the project's sign-off, version 1.6d), Verilator, Yosys, OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
and the team's synthesis, layout, simulation and equivalence tools listed
in `tools/README.rst`. Make `build` a link to a folder under /var/cache
before the first build.

The test command, which CI runs, is:

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks at both
levels, the four-state reset check, both flows at full size through
detailed routing and GDS, seven layout checks of each routed level
(unconstrained endpoints, constraints that match nothing, macros, supply
pins, unrouted nets, router DRC, slack), the floorplan checks, the scan
shift simulation of both routed levels, the equivalence proofs of both
routed netlists, flat timing, idle power, the hand-off views and the early
sign-off of both placed levels, each check with its bad-input test. Single
stages are `make engine-route`, `top-route`, `views`, `flat-timing`,
`idle-power`, `equiv-engine`, `equiv-top`, `engine-reports` and
`top-reports`.

`make signoff` rebuilds both levels from a clean checkout to GDS and runs
the whole sign-off of each level and the project's own checks.

## Open items

`signoff/pending` lists every open item with its figure. The top's setup
misses by 0.043 ns on T7, and its whole sign-off, drc included, has not run
on T7; the repair after routing times with derates of its own that read
about 0.06 ns better than sign-off, and the repair with sign-off's
capacitance scale diverged after the wide-spacing stage (runs/top_route.rst,
section 6). DR-6 is only partly fixed: the box-sum peak test gives about 8
candidates per low-dose disk, so the 64-record cap is still reached on
low-dose frames. The late kit update and its ECO have not started.
