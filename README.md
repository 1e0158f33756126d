# Ipoh-BSE Bragg-disk strain engine

The Bragg-disk strain engine finds the diffracted disks in each 512 x 512
frame of a 4D-STEM counting sensor, refines their centroids, fits the local
2 x 2 lattice and emits strain and rotation as one 128-bit record per frame.
It is built in IHP SG13G2 at 156.25 MHz. Four identical band engines
(`bse_engine`, one hardened partition placed four times) sit in a row along
the south edge of the top level (`bse_top`), which distributes the pixels,
sorts the candidates, refines and fits.

![Routed top level after the ECO: four engines over the pixel strip, banks along the north edge](doc/img/top_eco.png)

**Status: release 1.4.** Each engine now carries its grid on Metal5 and
TopMetal1, as the requirements ask: horizontal Metal5 straps cross its logic
core and join the TopMetal1 straps that are its supply pins (specification
7.5), and the floorplan check fails an engine grid without them. The RTL,
the floorplans, the pins and the later stages' settings are release 1.3's.
The engine was laid out again (E10), the top on E10's views (T17), and the
kit update's ECO ran on both. `make signoff` from a clean clone of commit
744839c rebuilt all of it and passed 25 of its 26 steps in 9,926 s, with
`SIGNOFF PASS` for `bse_engine`, `bse_top` and `bse_engine_eco`, drc
included; `bse_top_eco` failed only its frozen check, because the table's
generator had left out a clock gate that the ECO moved by 0.48 um. With the
generator fixed (7f1a950) the same clone's frozen tables match again and
`signoff run --release` gives `SIGNOFF PASS` on both post-ECO
configurations (`runs/release_1_4.rst`). T17's global route ends without overflow,
so no item is pending; the locked engine testbench's SRAM collision check
still reads the port B latches at the edge where they change (see the
weaknesses below).

## Targets and results

Each figure names its run. Before the ECO the layouts are E10 (engine) and
T17 (top); after it they are the ECO's results on the updated kit, all
built by `make signoff` from commit 744839c. Sign-off's excerpts are in
`runs/signoff/`, and `runs/release_1_4.rst` sets the figures beside those of
release 1.3.

| Target | Required | Before the ECO | After the ECO | State |
|---|---|---|---|---|
| Frame period | at most 34,304 cycles | 34,304 cycles (`+test=workload`, both levels) | same RTL | met in simulation |
| Records per low-dose disk | at most 1.2, every interior disk kept, no band at the cap | 1.08 and 1.04 (`tests/dr6_study.sh`, `runs/dr6_study.txt`); the engine's function is release 1.2's | same RTL | met in the model; the benches check 1 to 3 a disk and at most 1.2 |
| Core clock, engine | 6.4 ns at the slow corner | setup +0.609 ns, hold +0.067 ns (sign-off, E10) | setup +0.511 ns, hold +0.067 ns (sign-off) | met |
| Core clock, top | 6.4 ns at the slow corner | setup +0.350 ns, hold +0.106 ns (sign-off, T17) | setup +0.020 ns, hold +0.102 ns (sign-off) | met |
| Flat timing | no negative slack and no slew, load or fanout miss, all modes and corners | setup +0.350 ns, hold +0.098 ns, no miss (`make flat-timing`, E10 with T17) | setup +0.019 ns, hold +0.086 ns, no miss (`make eco-flat-timing`) | met |
| Outline | about 2:1, at most 7 mm2 | 3,702.72 x 1,886.22 um, 6.984 mm2 | unchanged (frozen) | met |
| Engine utilization | at most 62.0% placed (floorplan check) | 61.92% placed, 397,181 um2 (E10); routed 65.09%, 417,464 um2 | unchanged placement but for widened cells | met |
| Engine grid layers | Metal5 and TopMetal1 | Metal1 rails, Metal5 straps across the logic core (24 `VDD`, 23 `VSS`, 60.48 um apart) and TopMetal1 straps (floorplan check, E10) | unchanged (frozen) | met |
| Hold buffers, engine | at most 100 on SRAM inputs and 600 in all | 0 on SRAM inputs, 46 in all (`scripts/hold_buffers.py`, E10) | the ECO widens barred cells and adds no hold buffer on SRAM inputs | met |
| Static IR drop, engine | at most 1.5% per rail | VDD 0.052%, VSS 0.069% (E10) | VDD 0.053%, VSS 0.071% | met |
| Static IR drop, top | at most 1.5% per rail | VDD 0.675%, VSS 0.474% (T17) | VDD 0.703%, VSS 0.487% | met |
| Idle power | at most 15% of full load | 9.877 mW of 201.3 mW, 4.91% (`make idle-power`, T17) | 9.922 mW of 203.9 mW, 4.87% (`make eco-idle-power`) | met |
| Barred cells (kit update) | 0 at both levels | present before the ECO | 0 and 0 (`scripts/banned_cells.py`) | met |
| Equivalence | routed netlists equal to the RTL | both proved (`make equiv-engine`, `equiv-top`) | both proved by sign-off's `equiv` | met |
| Coverage | 90% of lines and branches | engine 100% and 100%, top 99.3% and 98.7% (sign-off's `coverage`) | same benches | met |
| Mutants | 85% of 30, 70% of 20 at each level | engine 28 of 30, 19 of 20; top 27 of 30, 16 of 20 | same benches | met |
| Global-route overflow, top | none before detailed routing | 0 tracks (T17; T16 11, T15 3, T14 11) | unchanged | met on T17; the cause stands (open items) |
| Whole sign-off, engine | SIGNOFF PASS | PASS, 29 checks (E10, `runs/signoff/bse_engine_E10.txt`) | PASS, 30 checks, and `--release` PASS, 31 (`bse_engine_eco_E10.txt`, `bse_engine_eco_release_E10.txt`) | met |
| Whole sign-off, top | SIGNOFF PASS | PASS, 30 checks (T17, `runs/signoff/bse_top_T17.txt`) | FAIL in `make signoff` on the frozen check alone, 30 of 31 checks (`bse_top_eco_T17_frozen_fail.txt`); with the fixed table `--release` PASS, 32 checks (`bse_top_eco_release_T17.txt`) | met by the release run |
| CI time | none set | 2,618 s for `make ci` from a clean clone of commit 5978183 with an empty HOME, all 55 steps passing (2,126 s at 744839c beside `make signoff`) | | reported |

![Routed top level before the ECO (T17)](doc/img/top_route.png)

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
levels, `make lint` and its bad-input test, the four-state reset check, both flows at full size through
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
frozen tables of both ECOs are the ones the layouts give (`make
eco-frozen`), and the project's own checks before and after the ECO. After
the layouts it runs three lanes side by side (`scripts/signoff.sh`): the
top's two whole runs one after the other, since each holds up to about
28 GB in its drc, the engine's runs beside them, and the ECO with the own
checks. On this machine (15 cores, 47 GB) a clean clone of commit 744839c
took 9,926 s: the layouts about 5 minutes and each whole run of the top
about an hour (8b7a52b took 9,364 s). A run of release 1.1's commit b139ceb
on another machine of the same kind took 15,746 s, with each whole run of
the top about 6,600 s, so start `make signoff` early in a working session.

## Open items

`signoff/pending` lists every open item with its figure; it holds none for
release 1.4. The top's global routing ends without overflow on T17, but its
cause stands: band 1's FIFO fills the pixel strip under engine 1 with wires
that run its whole length, and the timing-driven placer draws its read
registers east toward the engine's pixel pins, so the figure has followed
the placement draw (T13 0, T14 11, T15 3, T16 11, T17 0;
`runs/top_overflow.rst`). A later change of the engine's views or the top's
placement may bring it back; the route stage then stops unless
`signoff/pending` lists it.

Weaknesses that are known and not fixed:

- The locked engine testbench checks for an SRAM read-write collision by
  sampling the macros' pins at the falling edge, where the port B latches of
  release 1.3 now change them. In the four-state simulator the check reads
  the pins before the latches, reports a false collision in the `starts`
  run (`tests/run_engine_bench.sh other`, 11 of 12 runs pass), and would
  not see a real collision on one edge. Verilator, which sign-off runs, orders
  the latches first and passes all 12 runs. A check at the rising edge is
  left to the next functional release, since the benches are locked for this
  one (design review RV-1).
- No proof compares release 1.2's RTL with release 1.3's netlists: the
  SRAMs' port B pins differ by half a cycle, which a proof at the macro
  boxes' pins counts as a difference. The locked benches and the proofs of
  each netlist against its own RTL carry the claim of unchanged function
  (RV-5).
- The engine's Metal5 straps stop at the SRAM block: over the SRAMs and
  their channels Metal5 carries the signals that cross the SRAMs, and the
  SRAMs' Metal4 supply pins are joined from TopMetal1 by via stacks, as in
  release 1.3. The straps barely change the engine's drop (VDD 0.052% and
  VSS 0.069% on E10, 0.055% and 0.066% on E9), which was already far below
  its limit.
- The top's setup slack after the ECO is thin (+0.020 ns in sign-off,
  +0.019 ns in flat timing), on the fit's accumulator path, as in release
  1.3.
- The suppression follows a chain of rising S, so a streak of maxima each
  within 9 pixels of the last gives one record (design review RS-2); no
  bench run holds such a streak. A row of maxima closer than the radius
  fills the 7 entries in a forward band and walks one entry along the row in
  a reversed band (RS-1).
- The low-dose fit now rests on the whole lattice (61 to 63 disks over rows
  10 to 502, against 21 to 30 disks in rows 10 to 100), but its strain and
  rotation error did not shrink (largest term 0.0027 against 0.0026), because
  each peak's 7 x 7 centroid of a radius-8 disk is off by a few pixels
  (specification 3.6, "Fit").
- Sign-off's mutant check passes with survivors. Release 1.3's RTL moved
  the draw: engine 5, 12 and 98, and top 11, 23, 30, 91, 101, 108 and 109
  survive (`make signoff` at 8b7a52b, and the same at 744839c, whose RTL
  is the same). Engine 12 is new with the port B
  latches: `b_read_held` stuck at 1 makes port B read in every cycle in
  which it is enabled, and no port of the engine shows such reads, so the
  locked benches can't see it. Top 11 (`!trailer_done` stuck at 1 in
  `bse_cand_sink.sv`) and top 30 (`take_new` inverted in `bse_suppress.sv`,
  inside an engine) are new in this draw and were not analysed. Of release
  1.2's survivors, the project's own bench builds kill top 23 and 101 and
  engine 5 and 98 with checks inside the design, which sign-off's mutant
  build can't compile, the engine bench kills top 108 and 109, which lie
  inside an engine, and top 91 is argued equivalent (`runs/mutants.rst`).
- `make lint` passes with the kit's SRAM and clock-gate models read and
  each waiver named in `rtl/lint.vlt`. The testbenches under `-Wall` give
  68 warnings in the engine bench's own files and 71 in the top bench's
  (BLKSEQ, UNUSEDSIGNAL, VARHIDDEN, DECLFILENAME, SYNCASYNCNET), and the
  reference model 15, none under the builds' own flags. SYNCASYNCNET on four
  gate enables of `bse_top.sv` comes from the testbench's clock-gate cell
  model, which writes its latch as an always block.

## Releases

No release is tagged in the repository; each is named by its commit. A
release is made in this order:

1. Commit the design, flow and frozen tables (`make eco-frozen` writes
   `signoff/*_eco_frozen.toml` from the layouts).
2. Run `make signoff` in a clean clone of that commit, with the lock folder
   beside it. Its whole runs write their figures into the clone's
   `runs/signoff.csv` (`--record`).
3. Commit that `runs/signoff.csv` to the repository, and pull it into the
   clone, so that the next step reads a committed record.
4. Run `signoff run signoff/bse_engine_eco.toml --release` and
   `signoff run signoff/bse_top_eco.toml --release` in the clone.
5. Declare the release below by the commit of step 1.


- **Release 1.4** is the design and flow of commit 7f1a950: engine E10 and
  top T17 after the kit update's ECO, with release 1.3's RTL and floorplans
  and the engine's grid on Metal5 and TopMetal1. `make signoff` from a clean
  clone of 744839c passed 25 of 26 steps in 9,926 s; `bse_top_eco` failed
  its frozen check, since the table left out a moved clock gate. 7f1a950
  changes only the table's generator and the two tables, not a layout: in
  the same clone the frozen-table step then passed, and `signoff run
  --release` gives SIGNOFF PASS on `bse_engine_eco` (31 checks,
  `runs/signoff/bse_engine_eco_release_E10.txt`, run before the fix; its
  table changed only in wording, and its frozen check passes again after
  it) and on `bse_top_eco` (32 checks, `bse_top_eco_release_T17.txt`). The grid change and its
  figures against release 1.3 are in `runs/release_1_4.rst`. No ECO script
  or metal patch of release 1.3 was left unused by the new layouts; release
  1.3's layouts, without the Metal5 straps, rebuild from commit 8b7a52b. The
  commits after 7f1a950 up to the landing change only documents, records
  and pictures.
- **Release 1.3** is the design and flow of commit 8b7a52b: engine E9 and top
  T16 after the kit update's ECO, with release 1.2's function, the engine at
  61.92% placed and no hold buffer on its SRAM inputs. `make signoff` from a
  clean clone of 8b7a52b passed all 26 steps in 9,364 s, and `signoff run
  --release` gives SIGNOFF PASS on `bse_engine_eco` (31 checks,
  `runs/signoff/bse_engine_eco_release_E9.txt`) and on `bse_top_eco` (32
  checks, `bse_top_eco_release_T16.txt`). What the recovery gained
  against release 1.2 is in `runs/release_1_3.rst`. The commits after it up
  to the landing change only documents, records, pictures and the tools'
  README.
- **Release 1.2** is the design and flow of commit 72d3f5c: engine E7 and
  top T14 after the kit update's ECO, with the suppression table of
  specification 3.6 (DR-6). `make signoff` from a clean clone of 72d3f5c
  passed all 26 steps in 9,651 s, and its figures are the ones above. The commits after
  it up to the landing change only documents, records, pictures and the
  pending list.
  `signoff run --release` gives SIGNOFF PASS on `bse_engine_eco` (31 checks) and
  SIGNOFF PASS on `bse_top_eco` (32 checks) (`runs/signoff/bse_engine_eco_release_E7.txt`,
  `bse_top_eco_release_T14.txt`). What the function cost against release
  1.1 is in `runs/release_1_2.rst`, section 3.
- **Release 1.1** is commit b139ceb: engine E6 and top T13 after the ECO,
  with its figures from `make signoff` at commit 6776c50 (8,642 s on this
  machine). Both post-ECO configurations passed the whole sign-off and
  `signoff run --release` (`runs/signoff/bse_engine_eco.txt`,
  `bse_engine_eco_release.txt`, `bse_top_eco.txt`, `bse_top_eco_release.txt`).
  It stays buildable from its commit.
- **Release 1.0** is commit 520345d, declared on T11 before the post-ECO top
  had passed its sign-off. T11 with the ECO later passed the whole sign-off
  and `--release` at commit 2292dfd (`runs/signoff/bse_top_eco_T11.txt`,
  `bse_top_eco_release_T11.txt`). Release 1.1 replaced it.
