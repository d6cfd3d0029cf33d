# Barbtail-DIR

Barbtail-DIR is one of the two directory slices that keep the private L1 data
caches of a six-core automotive MCU coherent. It takes coherence requests from
the six cores, looks each one up in an 8-way directory held in eight 512x32
SRAMs, snoops the cores that hold the line, counts their acknowledges, grants
the requester and asks the L2 controller for the data, at one lookup per cycle.
It is built for sky130 HD (sky130_fd_sc_hd and sky130_sram_macros) at 78 MHz
as one flat block, `barbtail_dir`.

![Routed layout](doc/images/barbtail_dir_routed.png)

The picture is the routed design of run `route-24-k` (wires on met1 to met4
and the supply straps, with the macros; standard cells left out), drawn by
`make routed-image`. `doc/images/barbtail_dir_placed.png` shows the placed
design of run `place-24-d` as a density map.

## Status

**SIGNOFF PASS** in modes `func` and `shift`: the whole run of
`signoff run signoff/barbtail_dir.toml` (run `signoff-24-e`, 29 checks
passed, nothing pending, goals met) on the routed GDS of run `route-24-k`,
the closure change with the snoop release, set wait queues, ready order and
the `slice_id` strap (RTL, constraints and flow of commit 8b46f58, bench of
commit 3082532). `runs/signoff.csv` is that run's record and
`runs/signoff_24_e.rst` its report, with the figures before the change.
`make signoff` from a clean checkout was not run on this commit.

**Final outline** (frozen, taken by the floorplan as settings): die
2871.32 um x 2059.04 um; core 2851.08 um x 2037.28 um, 45.45% utilization at
the floorplan and 50.72% final.

| target | limit | measured | run |
|---|---|---|---|
| setup at ss, 5% OCV, 0.38 ns uncertainty | >= 0 at 12.82 ns (`func`) and 40 ns (`shift`) | +0.127 ns `func`, +0.625 ns `shift` (flow's own figure -0.054 ns) | `signoff-24-e` |
| hold at ff | >= 0 | +0.108 ns | `signoff-24-e` |
| clock skew | 0.6 ns, held to the own check (register and macro clock pins) | own check 0.595 ns at ss; sign-off's `clock_skew_ns` (registers only) 0.568 ns | `route-24-k`, `signoff-24-e` |
| scan | 8 chains within 5% | 922 and 923 flops (0.11%), shift passes | `route-24-k` |
| idle power | within 15% | 1.89% | `route-24-k` |
| power, workload | none | 91.32 mW (macros 57.25, clock 10.42) | `signoff-24-e` |
| static IR drop | 2.5% per rail | 0.719% | `signoff-24-e` |
| cells | about 34,000 | 39,550 synthesized; 67,258 placed with tree, repair, 360 spare and antenna cells | `signoff-24-e` |
| router violations, DRC, LVS | 0, clean, clean | 0, 0, clean | `signoff-24-e` |
| rule report | clean | 3 of 3 rules pass | `route-24-k` |
| lookup rate | >= 99 | 99.4 | `signoff-24-e` |
| uncontended hit latency | <= 6 cycles | 6 | `signoff-24-e` |
| final acknowledge to grant, worst of every run | <= 3 cycles | 3 | `signoff-24-e` |
| worst miss time in `misstime` | the bound of the interface specification | 537 cycles against 8,841,300 | `signoff-24-e` |
| coverage | 90% | 100% lines, 100% branches | `signoff-24-e` |
| mutants | sign-off's bars | 93.3% all, 90.0% control | `signoff-24-e` |
| unit clock gates | closed when idle and on a quiet edge | `make gate-check` passes, its 4 cases fail | RTL |

Open: the clock skew margin is 5 ps in the own check; mutants 0 and 7 survive
the bench, and 106 and 109 (unit gate enables held at 1) are seen only by
`make gate-check`; the flow's final timing reads 0.18 ns below sign-off's.
Macro timing, power and IR figures rest on the SRAM's typical-only view and
are estimates. `doc/design_review.rst` lists every finding with its test.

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
| `scripts/` | own checks and helpers |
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
| `make finish` | clock tree, global and detailed routing, ECO and fill: final DEF, netlist and SPEF (about 2.5 minutes after placement on 8 threads) |
| `make final-report` | setup and hold of the final layout in both modes |
| `make gds` | GDS merged from the final DEF (about 3 minutes) |
| `make -j2 handoff` | hand-off views in `build/handoff/`: GDS, LEF abstract, final netlist, SPEF for each corner, a standalone SDC for each mode and a Liberty model for each mode and corner, with a manifest and the checks of the views (about 9 minutes; `make handoff-cases` shows each check failing on a damaged view) |
| `make signoff` | the whole level from a clean checkout: layout to GDS, equivalence of the final netlist, hand-off views, the sign-off command (about 26 minutes) and the own checks; prints a line for each step and the count of failures |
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
