# Barbtail-DIR

Barbtail-DIR is one of the two directory slices that keep the private L1 data
caches of a six-core automotive MCU coherent. It takes coherence requests from
the six cores, looks each one up in an 8-way directory held in eight 512x32
SRAMs, snoops the cores that hold the line, counts their acknowledges, grants
the requester and asks the L2 controller for the data, at one lookup per cycle.
It is built for sky130 HD (sky130_fd_sc_hd and sky130_sram_macros) at 78 MHz
as one flat block, `barbtail_dir`.

![Routed layout](doc/images/barbtail_dir_routed.png)

The routed design (wires on met1 to met4 and the supply straps, with the
macros; standard cells left out), drawn by `make routed-image` from the
layout of run `route-24-k`, which the release run rebuilt byte for byte.

## Targets and results

Figures of the release run `release-1.0` (`make signoff` and `signoff run
signoff/barbtail_dir.toml --release` on a clean checkout of commit
a9b7370; its run record, Release 1.0, is in `runs/`), in modes `func` and
`shift`.

| target | limit | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 30 checks passed, 5 of 5 goals | `release-1.0` |
| setup at ss, 5% OCV, 0.38 ns uncertainty | >= 0 at 12.82 ns (`func`) and 40 ns (`shift`) | +0.127 ns `func`, +0.625 ns `shift` | `release-1.0` |
| hold at ff | >= 0 | +0.108 ns | `release-1.0` |
| clock skew | 0.6 ns | 0.595 ns at ss, own check | `release-1.0` |
| scan | 8 chains within 5% | 922 and 923 flops (0.11%), shift passes | `release-1.0` |
| idle power | within 15% of the workload | 1.89% | `release-1.0` |
| power, workload | none | 91.32 mW (macros 57.25, clock 10.42) | `release-1.0` |
| static IR drop | 2.5% per rail | 0.719% | `release-1.0` |
| die area | <= 5,912,200 um2 | 5,912,163 um2 (2871.32 um x 2059.04 um), 50.72% utilization | `release-1.0` |
| cells | about 34,000 | 39,550 synthesized; 67,258 placed with tree, repair, 360 spare and antenna cells | `release-1.0` |
| router violations, DRC, LVS | 0, clean, clean | 0, 0, clean | `release-1.0` |
| rule report | clean | 3 of 3 rules pass | `release-1.0` |
| lookup rate | >= 99 per 100 cycles | 99.4 | `release-1.0` |
| uncontended hit latency | <= 6 cycles | 6 | `release-1.0` |
| final acknowledge to grant, worst of every run | <= 3 cycles | 3 | `release-1.0` |
| worst miss time in `misstime` | the bound of the interface specification | 537 cycles against 8,841,340 | `release-1.0` |
| coverage | 90% | 100% lines, 100% branches | `release-1.0` |
| mutants | sign-off's bars | 96.7% all, 90.0% control | `release-1.0` |

The skew row holds the 0.6 ns limit to the own check (`make clock-skew`),
which counts every register and macro clock pin with late and early arrivals
apart. Sign-off's `clock_skew_ns` (0.568 ns) leaves the macro clock pins out,
and the latest `clk` pin of the block is a macro's, so the own check is the
larger and the one the macro read budget depends on. The specification,
section Clock skew, defines both.

## Release 1.0

Release 1.0 is commit a9b7370 (tag `release-1.0`). It contains the
RTL, testbench and models, constraints, the flow and `make handoff`, which
builds the hand-off views from the closed layout: GDS, LEF abstract, final
netlist with the spare cells, SPEF for each corner, a standalone SDC for each
mode, a Liberty model for each mode and corner, the manufacturability rule
report and a manifest. The integration notes give the chip team the outline,
pins (with the pin map), slice strap, clocks, port timing, resets,
supply hook-up, reserved tracks, keep-outs, spare cells and scan.

What was run: on a clean checkout with an empty home folder and an empty
`build/`, `make signoff` (layout, final-netlist equivalence, hand-off views
and their checks, the sign-off command, and the own checks: unit gate check,
scan shift, four-state reset, rule report, utilization, clock skew, idle
power) and `signoff run signoff/barbtail_dir.toml --release`. Both passed, with
every own check passing and `signoff/pending` empty, in 89 minutes on 8
threads; the layout, netlist and GDS came out byte for byte those of run
`route-24-k`, whose figures the integration notes and the pin map give.

What was not run: the Murphi models (`make model`, outside CI and sign-off;
last run recorded in the protocol models note), a flat timing run of two
instances at chip level, and an IR analysis with the chip's own supply.

What is estimated: every timing arc, power figure and IR figure through the
SRAM macros rests on their typical-only Liberty view (with a 10% derate for
timing and the assumed 3 mW a macro added to its power). The Liberty models
of the block give only the latest clock-to-output, so a chip hold check on a
block output is optimistic by up to 0.527 ns at ss (integration notes, Timing
models).

Open:

- The own skew check has 5 ps of margin at ss (0.595 of 0.6 ns).
- The flow's own final timing reads -0.054 ns where sign-off reads
  +0.127 ns (request-gate enables of the tracker entries).
- Mutant 0 survives the bench, and 106 and 109 (unit gate enables held at 1)
  are caught only by `make gate-check`, which sign-off's bench does not run.
- The miss-time bound of the interface specification is loose (8.8 million
  cycles against 537 measured); the per-stage checks carry the test.
- The own skew check reads clock arrivals about 0.25 ns later at ss than the
  Liberty models' insertion delay with the 5% derate applied; the cause was
  not found (integration notes, Clocks).

The design review lists every finding with its test, and `runs/` holds the
run table and the record of each run that decided something.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; cells and the SRAM only in the wrappers |
| `tb/`, `model/` | self-checking top-level testbench, transaction-level reference model, SRAM model, Murphi models |
| `doc/` | interface specification, the plan, design review, integration notes, protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, rules, scan, placement, clock tree, routing, ECO and finishing scripts (OpenROAD commands) |
| `tools/` | everything that names the installed synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and the open items (`pending`) |
| `scripts/` | own checks, view writers and reports |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that show each own check failing |

## Building

The flow needs the installed EDA tools listed in `tools/README.rst`, the
sky130A PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform in
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's
sign-off. `build/` holds every output. A stage runs again when the content of
its scripts, settings or inputs changes.

| command | result |
|---|---|
| `make synth` | mapped netlist and cell count |
| `make place` | floorplan, power grid, rules, scan and placement, with the checks of each stage |
| `make finish` | clock tree, global and detailed routing, ECO and fill: final DEF, netlist and SPEF (about 14 minutes from synthesis on 8 threads, 9 of them in detailed routing) |
| `make final-report` | setup and hold of the final layout in both modes |
| `make gds` | GDS merged from the final DEF (about 3 minutes) |
| `make -j3 handoff` | hand-off views in `build/handoff/`: GDS, LEF abstract, final netlist, SPEF for each corner, a standalone SDC for each mode, a Liberty model for each mode and corner and the rule report, with a manifest and the checks of the views, the committed pin map among them (`make handoff-cases` shows each check failing on a damaged view) |
| `make rule-report` | the manufacturability rule report of the final layout, also written as the hand-off document `build/handoff/barbtail_dir.rules.rst` |
| `make pin-map`, `make interface-slack` | the pin map in `doc/` from the final layout, and the worst slack at each interface on the hand-off views, for the integration notes |
| `make worst-path-table` | the worst setup and hold path of each path group in every mode and corner of the last sign-off run, for its record |
| `make signoff` | the whole level from a clean checkout: layout to GDS, equivalence of the final netlist, hand-off views, the sign-off command (about 28 minutes) and the own checks; prints a line for each step and the count of failures (about an hour on 8 threads) |
| `make layout-checks`, `make idle-power`, `make scan-shift`, `make reset-x` | the own checks |
| `make routed-image`, `make layout-image` | the pictures in `doc/images/` |
| `make bench` | every run of the testbench in Verilator (`make bench-faults` plants a fault for each run, `make bench-strap-case` changes `slice_id` in mid-run) |
| `make gate-check` | the bench with a checker of the four unit clock gates bound to the design (`make -j4 gate-check-cases` holds each enable at 1) |
| `make model` | both Murphi models (needs the Debian package rumur; outside CI) |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make equivalence`, `make equivalence-final` | placed and final netlists proved equal to the RTL |
| `make ci` | the CI test |

## Test

```
make ci
```

`.ci/run` calls this on a clean checkout. It runs the sign-off command's
lock, design, bench, coverage and mutant checks, synthesis, the flow through
placement, equivalence of the placed netlist with the RTL, the early sign-off
on the placed DEF and the floorplan check, then the routed design (clock
tree, routing, ECO, final timing of both modes), equivalence of the final
netlist, and the own checks of the routed design: rule report, utilization,
clock skew, scan shift, four-state reset and idle power. In CI a rule of the
rule report that fails passes only if it stands in `signoff/pending`. It ends
with a line `N passed, M failed`. The GDS merge, the hand-off views and the
whole sign-off run are left to `make signoff` for their time.
