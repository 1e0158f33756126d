# Ipoh-BSE Bragg-disk strain engine

The Bragg-disk strain engine finds the diffracted disks in each 512 x 512
frame of a 4D-STEM counting sensor, refines their centroids, fits the local
2 x 2 lattice and emits strain and rotation as one 128-bit record per frame.
It is built in IHP SG13G2 at 156.25 MHz. Four identical band engines
(`bse_engine`, one hardened partition placed four times) sit in a row along
the south edge of the top level (`bse_top`), which distributes the pixels,
sorts the candidates, refines and fits.

![Placed top level: four engines over the pixel strip, banks along the north edge](doc/img/top_place.png)

**Status: not signed off.** Both levels are placed at full size from the
final-size RTL, and the benches, mutant checks and early sign-off pass. The
clock tree, routing, GDS and the whole sign-off have not been run yet, so
every layout, timing and power check of sign-off is still open (see
`signoff/pending`).

## Targets and results

Each figure names the run that made it (runs/ has the records) and the
commit of its inputs.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Frame period | at most 34,304 cycles | 34,304 cycles (`FIGURE frame_cycles`) | `bse_engine_tb +test=workload`, `bse_top_tb +test=workload`, cb88d55 | met in simulation |
| Core clock, engine | 6.4 ns at the slow corner | placed, repaired: clk WNS +0.343 ns, reset +0.584 ns | E3, 34b2b4d | met at placement, no clock tree yet |
| Core clock, top | 6.4 ns at the slow corner | placed, repaired: clk WNS -0.149 ns, reset recovery -0.373 ns | T4, 142b91a | open |
| Hold at the fast corner | no violation | not measured | none | open |
| Outline | about 2:1, at most 7 mm2 | 3,702.72 x 1,886.22 um, 6.984 mm2, 1.96:1 | T4, 142b91a | met |
| Engine utilization | 62% | 59.0% (with scan) | E3, 34b2b4d | inside the check's 55 to 65% |
| Channels between engines | at most 40 um | 39.84 um | T4 floorplan check, 142b91a | met |
| Cells | about 122,000 in all | 4 x 18,725 engine + 44,517 top = 119,417 after synthesis | synthesis, 8f07d35 | `LANES` = 2 |
| Static IR drop | 1.5% engine, 1.5% top | not measured | none | open |
| Idle power | at most 15% of full load | not measured | none | open |
| Mutants, engine | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | sign-off `mutants`, cb88d55 | met |
| Mutants, top | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | sign-off `mutants`, 35cd9a8 | met |
| Late kit update, ECO | no banned cell, all targets | not started | none | open |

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

It runs sign-off's lock, design, bench and mutant checks at both levels,
the four-state reset check, the engine and top flows through placement and
repair, the floorplan checks, the scan shift simulation and the early
sign-off of both placed levels. Single stages are `make engine-synth`,
`engine-place`, `top-views`, `top-synth`, `top-place`,
`engine-check-floorplan` and `top-check-floorplan`.

## Open items

The clock tree, routing, GDS, hand-off views, whole sign-off, flat timing,
idle power, IR drop, equivalence and the kit-update ECO have not been run.
The top misses reset recovery by 0.373 ns and a bank read by 0.149 ns at
placement, because one reset tree spans the die and the bank's capture
flops sit behind an enable mux. DR-6 is only partly fixed: the box-sum peak test gives
about 8 candidates per low-dose disk, so the 64-record cap is still reached
on low-dose frames. `signoff/pending` lists every open item with its figure.
