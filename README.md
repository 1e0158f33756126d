# Ipoh-BSE Bragg-disk strain engine

The Bragg-disk strain engine finds the diffracted disks in each 512 x 512
frame of a 4D-STEM counting sensor, refines their centroids, fits the local
2 x 2 lattice and emits strain and rotation as one 128-bit record per frame.
It is built in IHP SG13G2 at 156.25 MHz. Four identical band engines
(`bse_engine`, one hardened partition placed four times) sit in a row along
the south edge of the top level (`bse_top`), which distributes the pixels,
sorts the candidates, refines and fits.

![Routed top level after the ECO: four engines over the pixel strip, banks along the north edge](doc/img/top_eco.png)

**Status: both levels pass the whole sign-off before and after the ECO.**
The closure layouts are E6 (engine) and T13 (top), and the hand-off is
both after the kit update's ECO. Each configuration gives `SIGNOFF PASS`
with drc included (`bse_engine`, `bse_top`, `bse_engine_eco`,
`bse_top_eco`), and `signoff run --release` passes on both post-ECO
configurations. `make signoff` from a clean clone of commit 6776c50
rebuilt both levels, ran the ECO and passed all 26 of its steps, the four
whole sign-off runs among them, in 8,642 s (`runs/runs.rst`, section 3).
Open items stand in `signoff/pending`, and the records
are in `runs/`.

## Targets and results

Each figure names its run; the run records are in `runs/` (`runs.rst`
has the table of runs, `eco.rst` the ECO). Before the ECO the layouts are
E6 (engine, commit 5ff6e33) and T13 (top, commit d8c84a1); after it they
are the ECO's results on the updated kit (commit 4bd9010). Sign-off's
excerpts are in `runs/signoff/`.

| Target | Required | Before the ECO | After the ECO | State |
|---|---|---|---|---|
| Frame period | at most 34,304 cycles | 34,304 cycles (`+test=workload`) | same RTL | met in simulation |
| Core clock, engine | 6.4 ns at the slow corner | setup +0.478 ns, hold +0.167 ns (sign-off, E6) | setup +0.391 ns, hold +0.166 ns (sign-off) | met |
| Core clock, top | 6.4 ns at the slow corner | setup +0.138 ns, hold +0.117 ns (sign-off, T13) | setup +0.034 ns, hold +0.051 ns (sign-off) | met |
| Flat timing | no negative slack and no slew, load or fanout miss, all modes and corners | setup +0.139 ns, hold +0.117 ns, no miss (`make flat-timing`, E6 with T13) | setup +0.034 ns, hold +0.051 ns, no miss (`make eco-flat-timing`) | met |
| Engine-in-top hold | none set | +0.265 ns at the engines' pins (fast, flat) against +0.167 ns in the engine alone | +0.267 ns at the engines' pins against +0.166 ns | reported |
| Clock insertion and skew, engine | none set | registers 0.908 to 1.020 ns, spread 0.112 ns (slow); 0.401 to 0.454 ns, 0.053 ns (fast); SRAM clock pins 0.517 to 0.566 ns (slow) | clock tree unchanged by the ECO | reported (`make engine-reports`, E6) |
| Clock insertion and skew, top | none set | registers of the top's units 1.778 to 2.093 ns (slow), 0.776 to 0.903 ns (fast); engine clock pins 1.024 to 1.110 ns (slow) | clock tree unchanged but 68 buffers | reported (`make top-reports`, T13) |
| Outline | about 2:1, at most 7 mm2 | 3,702.72 x 1,886.22 um, 6.984 mm2 | unchanged (frozen) | met |
| Engine utilization | 62% placed, within 6.0 points | 60.7% placed (E5's floorplan, which E6 keeps) | unchanged placement but for widened cells | met |
| Static IR drop, engine | at most 1.5% per rail | VDD 0.045%, VSS 0.076% (E6) | VDD 0.052%, VSS 0.077% | met |
| Static IR drop, top | at most 1.5% per rail | VDD 0.668%, VSS 0.476% (T13) | VDD 0.697%, VSS 0.491% (sign-off's `ir`) | met |
| Idle power | at most 15% of full load | 9.607 mW of 191.2 mW, 5.02% (`make idle-power`, T13) | 9.637 mW of 193.8 mW, 4.97% (`make eco-idle-power`) | met |
| Barred cells (kit update) | 0 at both levels | engine 4,100, top 10,320 | 0 and 0 (`scripts/banned_cells.py`) | met |
| Equivalence | routed netlists equal to the RTL | both proved (`make equiv-engine`, `equiv-top`) | both proved by sign-off's `equiv` | met |
| Coverage | 90% of lines and branches | engine 100%, top passes sign-off's `coverage` | same benches | met |
| Mutants | 26 of 30, 14 of 20 at each level | engine 29 of 30, 19 of 20; top passes sign-off's `mutants` | same benches | met |
| Global-route overflow, top | none before detailed routing | 0 (T13; T11 had 131) | unchanged | met |
| Whole sign-off, engine | SIGNOFF PASS | PASS, 29 checks (E6, `runs/signoff/bse_engine_E6_rebuilt.txt`) | PASS, 30 checks, and `--release` PASS, 31 (`runs/signoff/bse_engine_eco.txt`, `bse_engine_eco_release.txt`) | met |
| Whole sign-off, top | SIGNOFF PASS | PASS, 30 checks (T13, `runs/signoff/bse_top_T13.txt`) | PASS, 31 checks, and `--release` PASS (`runs/signoff/bse_top_eco.txt`, `bse_top_eco_release.txt`) | met |
| CI time | none set | 4,082 s for a clean clone of commit 19d1f66 (last run before the ECO's records) | 1,702 s for `make ci` from a clean clone of commit 6776c50 with an empty HOME, all 53 steps passing, beside a `make signoff` run | reported |

![Routed top level before the ECO (T13)](doc/img/top_route.png)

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
and after the ECO, the banned-cell counts, the check that the committed
frozen table of the top's ECO is the one the layouts give (`make
eco-frozen`), and the project's own checks before and after the ECO. After
the layouts it runs three lanes side by side (`scripts/signoff.sh`): the
top's two whole runs one after the other, since each holds up to about
28 GB in its drc, the engine's runs beside them, and the ECO with the own
checks. On this machine the layouts take about 15 minutes, each whole run of the
top about an hour, and the whole target about 2.4 hours.

## Open items

`signoff/pending` lists every open item with its figure. DR-6 is only
partly fixed: the box-sum peak test gives about 8 candidates per low-dose
disk, so the 64-record cap is still reached on low-dose frames. Five top
mutants and two engine mutants survive sign-off's mutant check, which still
passes. The project's own bench builds kill top 22 and 99 and engine 5 and
98 with checks inside the design, which sign-off's mutant build can't
compile; top 91 and 106 are argued equivalent at the top's ports (the
engine's bench kills 106); top 10 has no killing test yet (`runs/mutants.rst`).

## Releases

Release 1.1 is tagged `release-1.1`.
It is the hand-off: engine E6 and top T13 after the kit update's ECO, with
the RTL, the testbenches, the flow and hook scripts, the kit-update and
ECO scripts, the sign-off configurations of both levels before and after
the ECO, and the records. Both post-ECO configurations pass the whole
sign-off and `signoff run --release` (`runs/signoff/bse_engine_eco.txt`,
`bse_engine_eco_release.txt`, `bse_top_eco.txt`, `bse_top_eco_release.txt`).

Release 1.0 (tag `release-1.0`, commit 520345d) was declared on T11 before
the post-ECO top had passed its sign-off. T11 with the ECO later passed the
whole sign-off and `--release` at commit 2292dfd
(`runs/signoff/bse_top_eco_T11.txt`, `bse_top_eco_release_T11.txt`).
Release 1.1 replaces it because T13 removes T11's global-route overflow and
the fanout misses at the engines' outputs that flat timing found.
