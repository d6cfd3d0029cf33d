# Barbtail-DIR

Barbtail-DIR is one of the two directory slices that keep the private L1 data
caches of a six-core automotive MCU coherent. It takes coherence requests from
the six cores, looks each one up in an 8-way directory held in eight 512x32
SRAMs, snoops the cores that hold the line, counts their acknowledges, grants
the requester and asks the L2 controller for the data, at one lookup per cycle.
It is built for sky130 HD (sky130_fd_sc_hd and sky130_sram_macros) as one flat
block, `barbtail_dir`, in two speed grades of one layout: the 78 MHz product
and the 85 MHz grade.

![Routed layout](doc/images/barbtail_dir_routed.png)

The routed layout of release 1.3, run `route-85-f` (wires on met1 to met4 and
the supply straps, with the macros; standard cells left out), drawn by
`make routed-image`.

## Targets and results

Release 1.3 closes the layout at 85 MHz and signs it off twice, as
`barbtail_dir` against the product's limits at 78 MHz and as `barbtail_dir_85`
against the grade's. Its release run `release-1.3` (commit e643a9c, run
record Release 1.3) rebuilt the layout of `route-85-f` byte for byte, so the
figures of that run and of its sign-off runs `record-78-f` and `record-85-f`
hold for the release. Timing, power and IR figures through the SRAM macros
rest on their typical-only Liberty view and are estimates.

| target | limit | 78 MHz, `barbtail_dir` | 85 MHz, `barbtail_dir_85` | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, nothing pending | SIGNOFF PASS with `--release`, 30 checks passed (lock, record and goals among them) | SIGNOFF PASS with `--release`, 30 checks passed (lock, record and goals among them) | `release-1.3` |
| setup at ss, 5% OCV, 0.38 ns uncertainty, `func` | >= 0 at 12.82 ns or 11.76 ns | +0.663 ns | +0.083 ns (`core3_ack_valid` into the south unit gate) | `record-78-f`, `record-85-f` |
| setup at ss, `shift` (40 ns, resets' 10 ns bound) | >= 0 | +0.104 ns | +0.104 ns | `record-78-f`, `record-85-f` |
| hold at ff | >= 0 | +0.101 ns | +0.101 ns | `record-78-f`, `record-85-f` |
| clock skew, own check | 0.6 ns at every corner | 0.544, 0.260, 0.168 ns at ss, tt, ff | the same layout | `route-85-f` |
| clock tree buffers and inverters | at most 1,500 | 1,055 (and 579 clock gates, 397 of them copies) | the same | `route-85-f` |
| insertion delay of `clk` at ss, latest pin, own check | release 1.1 target 3.5 ns | 5.650 ns (missed; 4.772 ns in release 1.2) | the same | `route-85-f` |
| power, workload at tt | within 5% of release 1.2's 90.17 mW at 78 MHz | 93.31 mW (+3.5%; clock network 12.02 mW) | 99.37 mW (clock network 13.11 mW) | `record-78-f`, `record-85-f` |
| idle power | within 15% of the workload | 2.87% (2.25% in release 1.2) | 2.86% | `route-85-f` |
| static IR drop | 2.5% per rail | 0.734% (VDD), 0.671% (VSS) | 0.776% (VDD), 0.710% (VSS) | `release-1.3` |
| die area | <= 5,912,200 um2 | 5,912,163 um2, 50.69% utilization | the same | `record-78-f` |
| cells | about 34,000 | 40,247 synthesized; 65,722 placed with tree, repair, spare and antenna cells | the same | `record-78-f` |
| router violations, DRC, LVS | 0, clean, clean | 0, clean, clean | the same | `route-85-f`, `release-1.3` |
| rule report | clean | 3 of 3 rules pass | the same | `route-85-f` |
| scan | 8 chains within 5% | 926 and 927 flops (7,409 in all), shift passes | the same | `route-85-f` |
| lookup rate | >= 99 per 100 cycles | 99.4 | 99.53 | `record-78-f`, `record-85-f` |
| uncontended hit latency, final acknowledge to grant | <= 6 and <= 3 cycles | 6 and 2 | 6 and 2 | `record-78-f`, `record-85-f` |
| coverage, mutants | 90%; sign-off's bars | 100% lines and branches; 96.7% of all and 90.0% of control mutants caught | the same RTL and bench | `signoff-85-e`, `release-1.3` |
| abstract and pins | release 1.2's | pin map check passes; the abstract equals release 1.2's but for the block's own met4 obstructions (61,071 shapes against 61,946), every reserved track clear | the same | `route-85-f` |
| ring node | 8'h30 with bit 0 replaced by `slice_id` | 8'h30 and 8'h31 in the RTL; `foreign` passes at both slice values | the same | `make bench` |

The run record Speed grade 85 MHz in `runs/` gives how the grade was closed,
and the run record Release 1.3 the figures against release 1.2.

## Releases

The repository keeps no tags, so each release is named by its commit, and
each stays buildable from it.

- Release 1.0 (commit a9b7370, run `release-1.0`) is the first hand-off, on
  the layout of `route-24-k` (run record Release 1.0).
- Release 1.0.1 (commit 6c1e897, run `release-1.0.1`) adds late and early
  timing models and the chip's clock buffer on the clock ports, on a layout
  rebuilt with release 1.0's pins (run record Release 1.0.1).
- Release 1.1 (commit 4250636, run `release-1.1`) rebuilds the `clk` tree
  from a plan, with 1,433 buffers instead of 3,805 (run record Release 1.1).
- Release 1.2 (commit a108cb6, run `release-1.2`) moves the ring node to 8'h30
  by ECO 1 on the layout of release 1.1 (run record Release 1.2). Its ECO
  stage and configuration live in that commit.
- Release 1.3 (commit e643a9c, run `release-1.3`) adds the 85 MHz grade on a
  new layout, with ECO 1 in the RTL (run record Release 1.3).

The design review lists every finding with its test, and `runs/` holds the
run table and the record of each run that decided something.

## Open

- The release 1.1 target of 3.5 ns of insertion is missed, and insertion
  rose from 4.772 to 5.650 ns at ss: the gate copies put the tracker tree's
  fan-out above the gates. The chip re-balances to the published insertion.
- The release 1.1 target of 8.0 mW of clock network power is missed:
  12.02 mW at 78 MHz, against 9.49 mW in release 1.2, for the copies and the
  tree above them (run record Speed grade 85 MHz).
- A chip partner that keeps the product's 5.8 and 5.1 ns budgets at 85 MHz
  leaves `core3_ack_valid` at -0.397 ns and `core2_snp_ready` at -0.204 ns:
  the grade's budgets (5.32 and 4.68 ns) are the chip's requirement.
- The LEF abstract differs from release 1.2's in the block's own met4
  obstructions, which follow the new routing; everything else in it is
  byte for byte the same.
- The repair of the resets' bound in shift leaves +0.104 ns at sign-off, and
  it works only at high effort (run record Speed grade 85 MHz).
- Sign-off's `clock_skew_ns` figure reads 0.649 ns (`clocks-85-f`,
  0.532 ns in release 1.2). Sign-off sets no limit on it; the 0.6 ns limit
  is held by the own check (0.544 ns), as the specification's section Clock
  skew defines it.
- The own skew check's clock port rule now sets antenna diodes aside; no case
  plants a second load on a clock port net.
- Mutant 0 survives the bench, and mutants 106 and 109 are caught only by
  `make gate-check`, in the draw of the changed RTL as in release 1.2's.
- No one-hot assertion guards the ingress read pointer, since the bench is
  locked; the bench runs, coverage and mutants cover it.
- The miss-time bound of the interface specification is loose.
- `make check-models` cannot fail a copy whose early tables are the late
  ones, since the two differ by at most 1 ps on this design.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; cells and the SRAM only in the wrappers |
| `tb/`, `model/` | self-checking top-level testbench, transaction-level reference model, SRAM model, Murphi models |
| `doc/` | interface specification, the plan, design review, integration notes, protocol models |
| `constraints/` | SDC by grade and mode: `barbtail_dir.func.sdc` (78 MHz), `barbtail_dir_85.func.sdc` (85 MHz), both reading `barbtail_dir.func_mode.sdc`, and `barbtail_dir.shift.sdc` |
| `flow/` | floorplan, power grid, rules, scan, placement, clock tree, routing, ECO and finishing scripts (OpenROAD commands) |
| `tools/` | everything that names the installed synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations of both grades (`barbtail_dir`, `barbtail_dir_85`) with their shared part, locked limits and the open items (`pending`) |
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
| `make final-report` | setup and hold of the final layout at both grades and in shift |
| `make gds` | GDS merged from the final DEF (about 3 minutes) |
| `make -j3 handoff` | hand-off views in `build/handoff/`: GDS, LEF abstract, final netlist, SPEF for each corner, a standalone SDC for each grade and mode, a late and an early Liberty model for each grade, mode and corner and the rule report, with a manifest and the checks of the views, the committed pin map among them (`make handoff-cases` shows each check failing on a damaged view) |
| `make rule-report` | the manufacturability rule report of the final layout, also written as the hand-off document `build/handoff/barbtail_dir.rules.rst` |
| `make pin-map`, `make interface-slack` | the pin map in `doc/` from the final layout, and the worst slack at each interface on the hand-off views at 78 MHz, at 85 MHz and at 85 MHz with the product's budgets, for the integration notes |
| `make worst-path-table` | the worst setup and hold path of each path group in every mode and corner of the last sign-off run, for its record |
| `make signoff` | the whole level from a clean checkout: the layout to GDS, equivalence of the final netlist, hand-off views of both grades, the sign-off command on `barbtail_dir` and then `barbtail_dir_85`, and the own checks once, with idle power at both periods; prints a line for each step and the count of failures (`SIGNOFF_FLAGS=--release` for a release) |
| `make gate-copies-case` | the gate copy fold of the final equivalence refusing a copy whose enable was moved |
| `make layout-checks`, `make idle-power`, `make idle-power-85`, `make scan-shift`, `make reset-x` | the own checks; the layout checks are the rule report, utilization, clock skew and the clock tree's buffer count (`make clock-tree`) |
| `make routed-image`, `make layout-image` | the pictures in `doc/images/` |
| `make bench` | the twelve runs of the testbench and the foreign-node run at both `slice_id` values in Verilator (`make bench-foreign-case` shows the foreign-node run failing on a copy of the RTL with the node at 8'h20, `make bench-faults` plants a fault for each run, `make bench-strap-case` changes `slice_id` in mid-run) |
| `make gate-check` | the bench with a checker of the four unit clock gates bound to the design (`make -j4 gate-check-cases` holds each enable at 1) |
| `make model` | both Murphi models (needs the Debian package rumur; outside CI) |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make equivalence`, `make equivalence-final` | placed and final netlists proved equal to the RTL |
| `make grade-design`, `make check-grade-design` | the grade's design description `design_85.json` written from `design.json`, and the check that the committed copy is current |
| `make ci` | the CI test |

## Test

```
make ci
```

`.ci/run` calls this on a clean checkout. It runs the sign-off command's
lock and design checks for both configurations and its bench, coverage and
mutant checks once (both read the same RTL and bench), the gate check,
synthesis, the flow through placement at the grade's constraints,
equivalence of the synthesized and placed netlists with the RTL, the early
sign-off of both configurations on the placed DEF, the floorplan check, scan
shift and the four-state reset on the placed netlist, `make bench` with
`make bench-foreign-case`, and the check of the grade's design description.
Steps that do not depend on each other run side by side, each with its own
log in `build/ci/`, and the run ends with a table of the steps and a line
`N passed, M failed`. Routing, the GDS merge, the hand-off views, the own
checks of the routed layout and the whole sign-off runs are left to
`make signoff` for their time.
