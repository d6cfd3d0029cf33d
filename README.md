# Barbtail-DIR

Barbtail-DIR is one of the two directory slices that keep the private L1 data
caches of a six-core automotive MCU coherent. It takes coherence requests from
the six cores, looks each one up in an 8-way directory held in eight 512x32
SRAMs, snoops the cores that hold the line, counts their acknowledges, grants
the requester and asks the L2 controller for the data, at one lookup per cycle.
It is built for sky130 HD (sky130_fd_sc_hd and sky130_sram_macros) at 78 MHz
as one flat block, `barbtail_dir`.

![Routed layout](doc/images/barbtail_dir_routed.png)

The routed layout of release 1.1, run `route-24-u` (wires on met1 to met4
and the supply straps, with the macros; standard cells left out), drawn by
`make routed-image`. Release 1.2 changes only a few wires on met1 and met2,
which cannot be seen at this scale.

## Targets and results

Release 1.2 is a metal-only ECO on the layout of release 1.1 that moves the
register ring node from 8'h20 and 8'h21 to 8'h30 and 8'h31. Its release
run `release-1.2` (commit a108cb6, run record Release 1.2) rebuilt the layouts
of `route-24-u` and of the ECO run `eco1-24-a` byte for byte, so the figures
of `eco1-24-a` and of its sign-off runs `signoff-eco1-a` and `-b` hold for
release 1.2. The release 1.1 column gives the figures of commit 4250636 in modes `func` and `shift`. Its
release run `release-1.1` rebuilt the layout of `route-24-u` byte for byte,
so the figures of that run and of its sign-off `signoff-24-i` hold for it.
Timing, power and IR figures through the SRAM macros rest on their
typical-only Liberty view and are estimates.

| target | limit | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing pending | SIGNOFF PASS for `barbtail_dir` (30 checks) and `barbtail_dir_eco1` (31 checks, frozen and record among them), with the lock compared, in `make signoff` and in `--release` | SIGNOFF PASS, 30 checks passed (lock and record among them), 5 of 5 goals | `release-1.2` |
| setup at ss, 5% OCV, 0.38 ns uncertainty | >= 0 at 12.82 ns (`func`) and 40 ns (`shift`); release target +0.20 ns in `func` | +0.448 ns `func`, +0.932 ns `shift` | +0.448 ns `func`, +0.932 ns `shift` | `signoff-eco1-a` |
| hold at ff | >= 0 | +0.106 ns | +0.106 ns | `signoff-eco1-a` |
| clock skew | 0.6 ns at every corner, own check | 0.546, 0.282, 0.167 ns at ss, tt, ff | 0.546, 0.282, 0.167 ns at ss, tt, ff | `eco1-24-a` |
| clock tree buffers and inverters | release target at most 1,500 (`make clock-tree`) | 1,433 | 1,433 | `eco1-24-a` |
| insertion delay of `clk` at ss, latest register or macro pin, own check | release target at most 3.5 ns | 4.772 ns (missed) | 4.772 ns (missed) | `eco1-24-a` |
| clock network power, workload at tt, `func` | release target at most 8.0 mW | 9.49 mW (missed) | 9.49 mW (missed) | `signoff-eco1-a` |
| clock-pin slew at tt | 150 ps | 140.5 ps | 140.5 ps | `signoff-eco1-a` |
| scan | 8 chains within 5% | 922 and 923 flops (0.11%), shift passes | 922 and 923 flops (0.11%), shift passes | `eco1-24-a` |
| idle power | within 15% of the workload | 2.25% | 2.25% | `eco1-24-a` |
| power, workload | none | 90.17 mW (macros 57.24, clock 9.49) | 90.17 mW (macros 57.24, clock 9.49) | `signoff-eco1-a` |
| static IR drop | 2.5% per rail | 0.716% | 0.716% | `signoff-eco1-a` |
| die area | <= 5,912,200 um2 | 5,912,163 um2, 50.50% utilization | 5,912,163 um2 (2871.32 um x 2059.04 um), 50.50% utilization | `signoff-eco1-a` |
| cells | about 34,000 | 39,537 synthesized from the patched RTL; 64,029 placed, 359 spare cells left | 39,550 synthesized; 64,029 placed with tree, repair, 360 spare and antenna cells | `signoff-eco1-a` |
| router violations, DRC, LVS | 0, clean, clean | 0 on the routed nets, 0, clean | 0, 0, clean | `eco1-24-a`, `signoff-eco1-a` |
| rule report | clean | 3 of 3 rules pass | 3 of 3 rules pass | `eco1-24-a` |
| lookup rate | >= 99 per 100 cycles | 99.4 | 99.4 | `signoff-eco1-a` |
| uncontended hit latency | <= 6 cycles | 6 | 6 | `signoff-eco1-a` |
| final acknowledge to grant, worst of every run | <= 3 cycles | 3 | 3 | `signoff-eco1-a` |
| worst miss time in `misstime` | the bound of the interface specification | 537 cycles against 8,841,340 | 537 cycles against 8,841,340 | `signoff-eco1-a` |
| coverage | 90% | 100% lines, 100% branches | 100% lines, 100% branches | `signoff-eco1-a` |
| mutants | sign-off's bars | 96.7% all, 90.0% control | 96.7% all, 90.0% control | `signoff-eco1-a` |
| ring node address | 8'h30 with bit 0 replaced by `slice_id` | 8'h30, 8'h31 (patched bench, every run at both slice values) | 8'h20 | `eco1-24-a` |
| ECO frozen check | only met1, met2, li1, mcon and via change, and no cell is added, removed, moved or resized | 13 of 13 items pass; li1 and mcon 1 net, met1, via and met2 3 nets; 0 cells added, removed, moved or resized; 3 nets rerouted | no ECO | `signoff-eco1-a` |
| ECO sign-off | SIGNOFF PASS for `barbtail_dir_eco1` | SIGNOFF PASS, 31 checks, 10 of 10 goals | no ECO | `release-1.2` |

The release 1.1 targets for insertion delay and clock network power are
missed, and the run record Release 1.1 in `runs/` gives the attempts and
their cause.

## Releases

The repository keeps no tags, so each release is named by its commit.

- Release 1.0 (commit a9b7370, run `release-1.0`) is the first hand-off, on
  the layout of `route-24-k` (run record Release 1.0).
- Release 1.0.1 (commit 6c1e897, run `release-1.0.1`) adds late and early
  timing models and the chip's clock buffer on the clock ports, on a layout
  rebuilt with release 1.0's pins (run record Release 1.0.1).
- Release 1.1 (commit 4250636, run `release-1.1`) rebuilds the `clk` tree
  from a plan, with 1,433 buffers instead of 3,805 (run record Release 1.1).
- Release 1.2 (commit a108cb6, run `release-1.2`, run record Release 1.2) moves the ring node to 8'h30
  by ECO 1 on the layout of release 1.1.

The design review lists every finding with its test, and `runs/` holds the
run table and the record of each run that decided something.

## Open

- The release 1.1 targets of 3.5 ns of insertion and 8.0 mW of clock power
  are missed.
- The `ring_clk` skew rose from 0.118 to 0.287 ns at ss in release 1.1
  (limit 0.6 ns), and the `shift` setup margin on the bypassed reset paths
  fell from +1.574 to +0.932 ns.
- The flow's ECO stage leaves 31 late or slow register clock pins that have
  only `clkbuf_16` above them. The own skew and slew checks pass with them.
- Mutant 0 survives the bench, and mutants 106 and 109 are caught only by
  `make gate-check`.
- The miss-time bound of the interface specification is loose (8.8 million
  cycles against 537 measured).
- `make check-models` cannot fail a copy whose early tables are the late
  ones, since the two differ by at most 1 ps on this design.
- Sign-off's bench takes at most twelve runs, so in `barbtail_dir_eco1` the
  new foreign-node frames run at the start of the `ring` run; `make
  eco-bench` runs them alone, and every run at both `slice_id` values.
- The ECO's router session holds every other net as special wiring and
  reports 14,443 faults among those held shapes alone, which the script sets
  aside (run record ECO 1); sign-off's routing, DRC and LVS checks of the
  spliced layout are the judges.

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
| `eco/` | patches of ECO 1, which make applies to a copy of `rtl/`, `tb/` and `model/` in the build folder |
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
| `make -j3 handoff` | hand-off views in `build/handoff/`: GDS, LEF abstract, final netlist, SPEF for each corner, a standalone SDC for each mode, a late and an early Liberty model for each mode and corner and the rule report, with a manifest and the checks of the views, the committed pin map among them (`make handoff-cases` shows each check failing on a damaged view) |
| `make rule-report` | the manufacturability rule report of the final layout, also written as the hand-off document `build/handoff/barbtail_dir.rules.rst` |
| `make pin-map`, `make interface-slack` | the pin map in `doc/` from the final layout, and the worst slack at each interface on the hand-off views, for the integration notes |
| `make worst-path-table` | the worst setup and hold path of each path group in every mode and corner of the last sign-off run, for its record |
| `make signoff` | the whole level from a clean checkout: release 1.1's layout to GDS, equivalence of the final netlist, hand-off views, the ECO on that layout with its views, the sign-off command on both configurations and the own checks on both layouts; prints a line for each step and the count of failures (about two hours on 8 threads) |
| `make eco` | the ECO layout on release 1.1's final layout and the synthesized patched RTL, in `build/eco1/` |
| `make eco-views` | hand-off views of the ECO layout, with the abstract compared to the release's and the pin map checked |
| `make eco-bench`, `make eco-bench-case` | every run of the patched testbench and the new foreign-node run, each at both `slice_id` values (`make eco-bench-case` shows the foreign-node run failing on the released RTL) |
| `make eco-signoff` | the sign-off command on `signoff/barbtail_dir_eco1.toml` |
| `make eco-equivalence`, `make eco-rule-report`, `make eco-utilization`, `make eco-clock-skew`, `make eco-clock-tree`, `make eco-scan-shift`, `make eco-reset-x`, `make eco-idle-power` | the equivalence of the ECO's final netlist with the patched RTL and the own checks, run on the ECO layout |
| `make eco-cases` | the ECO's own steps failing on bad inputs: a patch on a moved release file, a splice of a missing wire, an abstract with a moved pin |
| `make layout-checks`, `make idle-power`, `make scan-shift`, `make reset-x` | the own checks; the layout checks are the rule report, utilization, clock skew and the clock tree's buffer count (`make clock-tree`) |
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
placement, equivalence of the placed netlist with the RTL, the early
sign-off on the placed DEF and the floorplan check, then the routed design
(clock tree, routing, ECO, final timing of both modes), equivalence of the
final netlist, and the own checks of the routed design: rule report,
utilization, clock skew, clock tree, scan shift, four-state reset and idle
power. For ECO 1 it applies the patches, runs the ECO configuration's lock,
design and bench checks and the patched bench's runs, and runs the ECO stage
on the routed layout with sign-off's frozen check. Steps that do not depend
on each other run side by side (the sign-off checks of the RTL beside the
layout, the checks of the routed design beside the idle power run), each
with its own log in `build/ci/`. In CI a rule of the rule report that fails
passes only if it stands in `signoff/pending`. It ends with a table of the
steps and a line `N passed, M failed`. The GDS merge, the hand-off views and
the whole sign-off run are left to `make signoff` for their time.
