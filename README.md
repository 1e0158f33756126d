# Ipoh-BSE Bragg-disk strain engine

The Bragg-disk strain engine finds the diffracted disks in each 512 x 512
frame of a 4D-STEM counting sensor, refines their centroids, fits the local
2 x 2 lattice and emits strain and rotation as one 128-bit record per frame.
It is built in IHP SG13G2 at 156.25 MHz. Four identical band engines
(`bse_engine`, one hardened partition placed four times) sit in a row along
the south edge of the top level (`bse_top`), which distributes the pixels,
sorts the candidates, refines and fits.

![Routed top level after the ECO: four engines over the pixel strip, banks along the north edge](doc/img/top_eco.png)

**Status: the closure is signed off; the hand-off after the ECO is not
yet.** Before the kit's late release both levels pass the whole sign-off:
the engine (`SIGNOFF PASS`, run E6) and the top (`SIGNOFF PASS`, run T11,
drc included). After the ECO the engine passes the whole sign-off and the
release run, and the top has no barred cell and passes sign-off's slack,
electrical, frozen, power, routing and ir checks, but its lvs and levels
checks fail on a stale engine report and its whole sign-off, drc included,
has not finished.
`make signoff` from a clean checkout has not been run end to end; the
whole runs above were made on layouts that `make` rebuilt, and CI from a
clean clone reproduced the routed layouts of both levels. Open items stand
in `signoff/pending`, and the records are in `runs/`.

## Targets and results

Each figure names its run; the run records are in `runs/` (`runs.rst`
has the table of runs, `eco.rst` the ECO). Before the ECO the layouts are
E6 (engine, commit 5ff6e33) and T11 (top, commit 1a78a7d); after it they
are the ECO's results on the updated kit (commit 3d89209 and later).

| Target | Required | Before the ECO | After the ECO | State |
|---|---|---|---|---|
| Frame period | at most 34,304 cycles | 34,304 cycles (`+test=workload`) | same RTL | met in simulation |
| Core clock, engine | 6.4 ns at the slow corner | setup +0.478 ns, hold +0.167 ns (sign-off, E6) | setup +0.391 ns, hold +0.166 ns (sign-off) | met |
| Core clock, top | 6.4 ns at the slow corner | setup +0.097 ns, hold +0.067 ns (sign-off, T11) | setup +0.053 ns, hold +0.022 ns (sign-off's slack check) | met |
| Flat timing | no negative slack, all modes and corners | setup +0.096 ns, hold +0.065 ns (`make flat-timing`, E6 with T11) | setup +0.052 ns, hold +0.022 ns (`make eco-flat-timing`) | met |
| Engine-in-top hold | none set | +0.065 ns at the engines' pins (fast, flat) against +0.167 ns in the engine alone | +0.065 ns at the engines' pins against +0.166 ns | reported |
| Clock insertion and skew, engine | none set | registers 0.908 to 1.020 ns, spread 0.112 ns (slow); 0.401 to 0.454 ns, 0.053 ns (fast); SRAM clock pins 0.517 to 0.566 ns (slow) | clock tree unchanged by the ECO | reported (`make engine-reports`, E6) |
| Clock insertion and skew, top | none set | registers of the top's units 2.122 to 2.574 ns (slow), 0.883 to 1.147 ns (fast); engine clock pins 1.428 to 1.528 ns (slow) | clock tree unchanged but 80 buffers | reported (`make top-reports`, T11) |
| Outline | about 2:1, at most 7 mm2 | 3,702.72 x 1,886.22 um, 6.984 mm2 | unchanged (frozen) | met |
| Engine utilization | 62% placed, within 6.0 points | 60.7% placed (E5's floorplan, which E6 keeps) | unchanged placement but for widened cells | met |
| Static IR drop, engine | at most 1.5% per rail | VDD 0.045%, VSS 0.076% (E6) | VDD 0.052%, VSS 0.077% | met |
| Static IR drop, top | at most 1.5% per rail | VDD 0.691%, VSS 0.477% (T11) | VDD 0.684%, VSS 0.313% (sign-off's `ir`, `runs/signoff/bse_top_eco_partial.txt`) | met |
| Idle power | at most 15% of full load | 9.840 mW of 193.5 mW, 5.09% (`make idle-power`, T11) | 9.847 mW of 196.2 mW, 5.02% (`make eco-idle-power`) | met |
| Barred cells (kit update) | 0 at both levels | engine 4,100, top 10,039 | 0 and 0 (`scripts/banned_cells.py`) | met |
| Equivalence | routed netlists equal to the RTL | both proved (`make equiv-engine`, `equiv-top`) | both proved by sign-off's `equiv` | met |
| Coverage | 90% of lines and branches | engine 100%, top passes sign-off's `coverage` | same benches | met |
| Mutants | 26 of 30, 14 of 20 at each level | engine 29 of 30, 19 of 20; top passes sign-off's `mutants` | same benches | met |
| Global-route overflow, top | none before detailed routing | 131 tracks over the adjusted capacity (T11), listed | unchanged | open |
| Whole sign-off, engine | SIGNOFF PASS | PASS (E6, `runs/signoff/bse_engine_E6.txt`) | PASS, and `--release` PASS (`runs/signoff/bse_engine_eco_release.txt`) | met |
| Whole sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks (T11, `runs/signoff/bse_top_T11.txt`) | placement, grid, antenna, macros, electrical, slack, frozen, power, routing and ir pass; lvs and levels fail because the engine's ECO GDS was streamed again after the engine's own sign-off; drc not finished | open after the ECO |
| CI time | none set | 3,696 s for `make ci` from a clean clone (last recorded run) | 4,082 s for a clean clone of commit 19d1f66, beside two whole sign-off runs (one step failed, the key copy check, mended in 0a5ff30) | reported |

![Routed top level before the ECO (T11)](doc/img/top_route.png)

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
sign-off of both placed levels, the kit release's check, the banned-cell
count's and the key copy check's bad-input tests, each check with its
bad-input test. Single
stages are `make engine-route`, `top-route`, `views`, `flat-timing`,
`idle-power`, `equiv-engine`, `equiv-top`, `engine-reports` and
`top-reports`.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes
the kit's late release (`make kit-update`), runs the ECO of both levels
(`make eco-engine`, `eco-top`) and the hand-off views (`make handoff`,
into `build/handoff/`), and runs the whole sign-off of each level before
and after the ECO, the banned-cell counts and the project's own checks.
`make eco-flat-timing` and `make eco-idle-power` time and power the
post-ECO layouts.

## Open items

`signoff/pending` lists every open item with its figure. Global routing of
the top ends with 131 tracks over the adjusted capacity in the column where
the middle sink channels, the sorter's east end and the clock and reset
region meet; the logic band's regions stand at 79 to 85% utilization,
because the top's logic is about 70% above the plan's estimate. DR-6 is
only partly fixed: the box-sum peak test gives about 8 candidates per
low-dose disk, so the 64-record cap is still reached on low-dose frames.
Four top mutants and two engine mutants survive sign-off's mutant check;
the project's own bench builds kill them with checks inside the design,
which sign-off's mutant build can't compile (`runs/mutants.rst`). Flat
timing after the ECO reports 16 slew and 24 fanout pins over their limits
at the slow corner inside the flat view, where sign-off's electrical check
of each level finds none; the cause is not yet known.

## Release 1.0

Release 1.0 is the commit that adds this section, tagged `release-1.0`. It
holds the RTL, the testbenches, the flow and hook scripts, the kit-update
script, the ECO scripts, the sign-off configurations of both levels before
and after the ECO, and the records of both. `signoff run --release` passes
on the post-ECO engine (`runs/signoff/bse_engine_eco_release.txt`). On the
post-ECO top it has not been run, because the top's whole sign-off after
the ECO has not finished, so release 1.0 is not signed off at the top.
