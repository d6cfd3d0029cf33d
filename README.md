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
layout of run `route-24-u`, the layout of release 1.1.

## Targets and results

Figures of release 1.1, commit 4250636, in modes `func` and `shift`, beside
those of release 1.0.1 (commit 6c1e897, layout `route-24-o`, release run
`release-1.0.1`). The release run `release-1.1` (`make signoff` and `signoff
run signoff/barbtail_dir.toml --release` on a clean checkout beside the
project, both SIGNOFF PASS with the lock compared) rebuilt the layout of run
`route-24-u` byte for byte, so the figures of `route-24-u` and of its whole
sign-off `signoff-24-i` (with the figures of four checks recorded again in
`signoff-24-j`) hold for it. The run records Clock tree plan and Release 1.1
in `runs/` give the runs.

| target | limit | release 1.1 | release 1.0.1 | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing pending | SIGNOFF PASS, 30 checks passed (lock and record among them), 5 of 5 goals | SIGNOFF PASS, 29 checks passed | `release-1.1` |
| setup at ss, 5% OCV, 0.38 ns uncertainty | >= 0 at 12.82 ns (`func`) and 40 ns (`shift`); release target +0.20 ns in `func` | +0.448 ns `func`, +0.932 ns `shift` | +0.080 ns, +1.574 ns | `signoff-24-i` |
| hold at ff | >= 0 | +0.106 ns | +0.106 ns | `signoff-24-i` |
| clock skew | 0.6 ns at every corner, own check | 0.546, 0.282, 0.167 ns at ss, tt, ff | 0.540, 0.314, 0.202 ns | `route-24-u` |
| clock tree buffers and inverters | release target at most 1,500 (`make clock-tree`) | 1,433 | 3,805 | `route-24-u` |
| insertion delay of `clk` at ss, latest register or macro pin, own check | release target at most 3.5 ns | 4.772 ns (missed, see below) | 5.346 ns | `route-24-u` |
| clock network power, workload at tt, `func` | release target at most 8.0 mW | 9.49 mW (missed, see below) | 10.71 mW | `signoff-24-i` |
| clock-pin slew at tt | 150 ps | 140.5 ps | 97.7 ps | `signoff-24-i` |
| scan | 8 chains within 5% | 922 and 923 flops (0.11%), shift passes | same | `route-24-u` |
| idle power | within 15% of the workload | 2.25% | 2.36% | `route-24-u` |
| power, workload | none | 90.17 mW (macros 57.24, clock 9.49) | 91.43 mW (57.25, 10.71) | `signoff-24-i` |
| static IR drop | 2.5% per rail | 0.716% | 0.720% | `signoff-24-i` |
| die area | <= 5,912,200 um2 | 5,912,163 um2 (2871.32 um x 2059.04 um), 50.50% utilization | same, 50.75% | `signoff-24-i` |
| cells | about 34,000 | 39,550 synthesized; 64,029 placed with tree, repair, 360 spare and antenna cells | 39,550; 65,172 | `signoff-24-i` |
| router violations, DRC, LVS | 0, clean, clean | 0, 0, clean | same | `signoff-24-i` |
| rule report | clean | 3 of 3 rules pass | same | `route-24-u` |
| lookup rate | >= 99 per 100 cycles | 99.4 | 99.4 | `signoff-24-i` |
| uncontended hit latency | <= 6 cycles | 6 | 6 | `signoff-24-i` |
| final acknowledge to grant, worst of every run | <= 3 cycles | 3 | 3 | `signoff-24-i` |
| worst miss time in `misstime` | the bound of the interface specification | 537 cycles against 8,841,340 | same | `signoff-24-i` |
| coverage | 90% | 100% lines, 100% branches | same | `signoff-24-i` |
| mutants | sign-off's bars | 96.7% all, 90.0% control | same | `signoff-24-i` |

Two release targets are missed, each after three different attempts at the
tree stage (run record Clock tree plan, Tree trials). The insertion delay is
bounded by the structure: the trunk takes at least 1.0 ns over the 1.4 mm from
the west pin to the unit gates, the two gate levels about 0.4 ns each, and
the registers below each gate spread over 1 to 1.2 mm, which takes two
stages of 0.35 to 0.45 ns before the leaf (specification, Clock tree).
Inverters, `clkbuf_16` above the leaves and copies of the gates each took
0.5 to 0.7 ns off the tree builder's estimate, and moving the entry gates
beside their unit gate none. Clock power fell by 11%, not 25%: half of it
drives the registers that the unit gates clock directly, every cycle of the
workload, through leaf wires that placement fixes; larger clusters, entry
gates beside their unit gate and gate copies were tried, and the copies cost
the most.

The skew row holds the 0.6 ns limit to the own check (`make clock-skew`),
which counts every register and macro clock pin with late and early arrivals
apart. Sign-off's `clock_skew_ns` (0.532 ns) leaves the macro clock pins out,
so the own check is the larger. The specification, section Clock skew,
defines both.

The flow's own final timing of `route-24-u` reads +0.446 ns of setup and
+0.106 ns of hold, against sign-off's +0.448 and +0.106 ns on the same paths.

## Release 1.1

Release 1.1 is commit 4250636, and its release run `release-1.1` passed
`make signoff` and `signoff run --release` in 82 minutes (run record,
Release 1.1). It rebuilds the clock tree of `clk` from a plan (specification,
Clock tree). It changes no RTL, no port, no pin position and no outline.
What changes for the chip team:

- Insertion delay: the models' `clk` insertion at ss falls from 4.438 to
  4.952 ns to 3.918 to 4.438 ns (tt 2.182 to 2.450 ns, ff 1.445 to
  1.604 ns). The chip must balance its tree to the new figures (integration
  notes, Clocks). `ring_clk` moves little (2.457 to 2.732 ns at ss).
- Clock pins: the root buffer now stands near the `clk` pin, so the pin's
  wire load falls from 0.057 to 0.038 pF at ss; the pin load is unchanged.
- Timing: the request and acknowledge valids into the unit clock gates, the
  tightest inputs, gain 0.4 to 0.9 ns (north 0.611 ns, south 0.973 ns of
  slack at ss in the hand-off views); the block's worst setup is +0.448 ns.
- Power: 90.17 mW on the workload, of which the clock network takes 9.49 mW
  (10.71 mW before).
- Hand-off views: every view is rebuilt from the new layout; the outline,
  LEF pins, pin map, straps and reserved tracks are those of release 1.0.1.

Inside the block: the tree has 1,433 buffers instead of 3,805, clusters are
closed by the leaf slew rather than by a 60 um diameter, every level above
the leaves is a `clkbuf_16`, and the ECO also upsizes leaves above slow
register clock pins and resizes the driver of a net that routing leaves over
a slew limit. `make clock-tree` counts the tree's buffers, and CI runs its
independent steps side by side (18 minutes on a clean clone of 4250636
against 32 for release 1.0.1).

Open:

- The release targets of 3.5 ns of insertion and 8.0 mW of clock power are
  missed (see above).
- The `ring_clk` skew rose from 0.118 to 0.287 ns at ss (limit 0.6 ns), and
  the `shift` setup margin, on the bypassed reset paths, from +1.574 to
  +0.932 ns.
- The ECO leaves 31 late or slow register clock pins that have only
  `clkbuf_16` above them; the own skew and slew checks pass with them.
- Mutant 0 survives the bench, and 106 and 109 are caught only by `make
  gate-check`, as in release 1.0.1; the miss-time bound is loose; `make
  check-models` cannot fail a copy whose early tables are the late ones.

## Release 1.0.1

Release 1.0.1 is commit 6c1e897. It changes no RTL and no port. It answers four findings of a
reading of the release 1.0 hand-off from the chip team's side (design review,
Review of the hand-off). What changed for the chip team:

- Timing models: a late and an early Liberty model for each mode and corner
  (`barbtail_dir_MODE_CORNER_late.lib` and `_early.lib`), read with
  `read_liberty -max` and `-min`. Setup and hold values now carry the block's
  5% derates (up to +0.53 ns of setup and +0.37 ns of hold at ss in `func`),
  which release 1.0 left out; the chip must not add a `-cell_check` derate for
  the block. The release 1.0 caveat that a chip hold check on a block output
  was optimistic by up to 0.527 ns is withdrawn: that figure compared a rising
  with a falling arrival, and the early tables lie at most 1 ps below the late
  ones. `make check-models` compares both models with the block's own timing.
- Clock ports: the constraints drive `clk` and `ring_clk` with a
  `sky130_fd_sc_hd__clkbuf_8` of the chip's tree (data inputs keep the
  `buf_2` of the port budgets), and the models count insertion from the pin
  with that buffer's transition there. The integration notes, Clocks, give
  each clock pin's load (0.0070 to 0.0080 pF of pin and 0.057 pF of wire on
  `clk` at ss), the transitions assumed, and the agreement of the models'
  insertion with the own skew check (within 6 ps once the derate and the
  driver are added). Release 1.0's buf_2 on the clock ports was the cause of
  the 0.25 ns offset between the two (run record, Clock ports' driver and
  the rebuilt layout).
- Layout: rebuilt, since the clock driver moved placement; the pins are
  placed from release 1.0's positions, so the outline, pins, pin map, straps
  and reserved tracks are unchanged. The clock tree and every figure of the
  notes that follows from placement changed: insertion delay (`clk` 4.44 to
  4.95 ns at ss), interface slack (tightest input now `core4_req_valid`,
  0.080 ns at ss, against a 5.8 ns budget), power (91.43 mW) and the SPEF.
- SPEF: extracted with the kit's via resistance, as the flow and sign-off
  extract.

Inside the block: the flow's final timing now agrees with sign-off (openroad
extraction with the kit's via resistance instead of the router's own, which
read 12% more capacitance; run record, Final timing against sign-off:
extraction); setup repair after the tree runs with `test_mode` at its
functional value; the ideal clocks before the tree carry the built tree's
leaf slew; and the ECO upsizes the clock buffers above register clock pins
that arrive more than 0.55 ns after their clock's earliest pin (own skew at
ss 0.540 ns, against 0.595 ns in release 1.0).

It contains, as release 1.0 did, the RTL, testbench and models,
constraints, the flow and `make handoff`, which builds the hand-off views from
the closed layout: GDS, LEF abstract, final netlist with the spare cells,
SPEF for each corner, a standalone SDC for each mode, a late and an early
Liberty model for each mode and corner, the manufacturability rule report and
a manifest; and the integration notes.

What was not run: the Murphi models (`make model`, outside CI and sign-off;
last run recorded in the protocol models note), a flat timing run of two
instances at chip level, and an IR analysis with the chip's own supply.

What is estimated: every timing arc, power figure and IR figure through the
SRAM macros rests on their typical-only Liberty view (with a 10% derate for
timing and the assumed 3 mW a macro added to its power).

Open:

- Mutant 0 survives the bench, and 106 and 109 (unit gate enables held at 1)
  are caught only by `make gate-check`, which sign-off's bench does not run.
- The miss-time bound of the interface specification is loose (8.8 million
  cycles against 537 measured); the per-stage checks carry the test.
- `make check-models` cannot fail a copy whose early tables are the late
  ones, since the two differ by at most 1 ps on this design; `make
  models-case` scales an early arc by 0.98 instead (integration notes,
  Timing models).
- Output ports read up to 0.34 ns worse in the flow's final report than in
  sign-off (the reference-pin treatment of output budgets); the worst paths
  of each mode agree within 1 ps.
- The func setup margin is thin: 0.080 ns at ss on the request valids into
  the unit clock gates.
- The release run's clone sat outside the project folder, so both sign-off
  runs in it found no locked limits and reported the lock check as not
  applicable; `signoff run --only lock` in the working checkout, whose
  `signoff/` equals the release commit's, passed (run record, Release 1.0.1).

## Release 1.0

Release 1.0 is commit a9b7370; the repository keeps no tags, so each
release is named by its commit. Its release run `release-1.0` passed `make
signoff` and `signoff run signoff/barbtail_dir.toml --release` from a clean
checkout in 89 minutes (run record, Release 1.0). Its figures were setup
+0.127 ns (`func`) and +0.625 ns (`shift`), hold +0.108 ns, own skew 0.595 ns
at ss, 91.32 mW, on the layout of run `route-24-k`. Its open items on skew
margin, the flow's final timing, the models' clock-to-output and the
insertion offset are answered in release 1.0.1.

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
| `make -j3 handoff` | hand-off views in `build/handoff/`: GDS, LEF abstract, final netlist, SPEF for each corner, a standalone SDC for each mode, a late and an early Liberty model for each mode and corner and the rule report, with a manifest and the checks of the views, the committed pin map among them (`make handoff-cases` shows each check failing on a damaged view) |
| `make rule-report` | the manufacturability rule report of the final layout, also written as the hand-off document `build/handoff/barbtail_dir.rules.rst` |
| `make pin-map`, `make interface-slack` | the pin map in `doc/` from the final layout, and the worst slack at each interface on the hand-off views, for the integration notes |
| `make worst-path-table` | the worst setup and hold path of each path group in every mode and corner of the last sign-off run, for its record |
| `make signoff` | the whole level from a clean checkout: layout to GDS, equivalence of the final netlist, hand-off views, the sign-off command (about 28 minutes) and the own checks; prints a line for each step and the count of failures (about an hour on 8 threads) |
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
placement, equivalence of the placed netlist with the RTL, the early sign-off
on the placed DEF and the floorplan check, then the routed design (clock
tree, routing, ECO, final timing of both modes), equivalence of the final
netlist, and the own checks of the routed design: rule report, utilization,
clock skew, clock tree, scan shift, four-state reset and idle power. Steps
that do not depend on each other run side by side (the sign-off checks of
the RTL beside the layout, the checks of the routed design beside the idle
power run), each with its own log in `build/ci/`. In CI a rule of the
rule report that fails passes only if it stands in `signoff/pending`. It ends
with a table of the steps and a line `N passed, M failed`. The GDS merge,
the hand-off views and the whole sign-off run are left to `make signoff` for
their time.
