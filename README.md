# Barbtail-DIR

Barbtail-DIR is one of the two directory slices that keep the private L1 data
caches of a six-core automotive MCU coherent. It takes coherence requests from
the six cores, looks each one up in an 8-way directory held in eight 512x32
SRAMs, snoops the cores that hold the line, counts their acknowledges, grants
the requester and asks the L2 controller for the data, at one lookup per cycle.
It is built for sky130 HD (sky130_fd_sc_hd and sky130_sram_macros) at 78 MHz
as one flat block, `barbtail_dir`.

![Routed layout](doc/images/barbtail_dir_routed.png)

The picture is the routed design of run `route-24-h` (wires on met1 to met4
and the supply straps, with the macros; standard cells left out), drawn by
`make routed-image`. `doc/images/barbtail_dir_placed.png` shows the placed
design of run `place-24-d` as a density map.

## Status

**SIGNOFF PASS** in modes `func` and `shift`: the whole run of
`signoff run signoff/barbtail_dir.toml` (run `signoff-24-c`, 29 checks
passed, none pending) on the routed GDS of run `route-24-h`, commit 4b05c43.
The signoff command is the project's sign-off; `runs/signoff.csv` is the
record that this run wrote, and `runs/signoff_24_c.rst` gives its report.

`make signoff` on a clean checkout of commit 90a46e6 (run `signoff-24-d`, 48
minutes on 8 threads) rebuilt the same layout from synthesis to GDS and the
hand-off views, and ended with SIGNOFF PASS, its record check matching
`runs/signoff.csv` in all 36 items, and the own checks at 9 passed, 1 failed.

One own check is open and stands in `signoff/pending`: the rule report finds
4 met2 shapes of 2 clock trunk nets 2.5 to 2.6 um from a pin, beyond the 2 um
allowed for pin access. Every other own check passes on the same layout.

**RTL freeze** is declared at commit b29dfb1, the last change to `rtl/`. A
later change to `rtl/` needs a reason from a report, a review or a failing
test, given in its commit. Coverage on the frozen RTL: 99.78% of lines and
99.69% of branches, with no exclusion (run `signoff-24-c`); CI runs the
coverage check.

**Final outline**: die 2871.32 um x 2059.04 um; core 2851.08 um x 2037.28 um
(5.808 mm2, 6198 sites by 749 rows), 44.98% utilization at the floorplan and
49.75% final (cells, taps and macros over the core; run `route-24-h`).

The block is one flat level, so flat timing across a hierarchy does not apply
to it.

| target | limit | measured | run |
|---|---|---|---|
| setup at ss, 1.60 V, 100 C, maximum RC, 5% OCV, 0.38 ns uncertainty | >= 0 at 12.82 ns (`func`) and 40 ns (`shift`) | +0.263 ns `func`, +2.500 ns `shift` | `signoff-24-c` |
| hold at ff, minimum RC | >= 0 | +0.107 ns | `signoff-24-c` |
| clock skew | 0.6 ns | sign-off 0.446 ns; own check, register and macro clock pins: 0.522 ns at ss, 0.244 at ff, 0.346 at tt | `signoff-24-c`, `route-24-h` |
| clock latency, `clk` at ss | none | 4.98 ns (sign-off), unit gates 1.5 to 1.9 ns from the port | `signoff-24-c` |
| ring clock | 20 MHz | met (in the setup and hold figures above) | `signoff-24-c` |
| scan | 8 chains within 5%, shift at 25 MHz | 893 and 894 flops (0.11%), every chain shifts a pattern through the final netlist | `route-24-h` |
| four-state reset | no control output unknown after reset | 20 control outputs known, three seeds | `route-24-h` |
| idle power | within 15% of the workload's standard-cell power | 2.09% (0.74 of 35.29 mW) | `route-24-h` |
| power, workload | none | 89.83 mW (macros 57.25, clock 10.09) | `signoff-24-c` |
| static IR drop | 2.5% per rail | 0.711% (12.8 mV) | `signoff-24-c` |
| cells | about 34,000 | 35,422 synthesized at `TRACKER_ENTRIES` = 24; 59,311 placed with the tree, repair and antenna cells | `signoff-24-c` |
| macros | eight 512x32 | 2,276,308 um2 | `signoff-24-c` |
| utilization | 45% at floorplan, at most 68% final | 44.98%, 49.75% | `route-24-h` |
| router violations, DRC, LVS | 0, clean, clean | 0, 0, clean | `signoff-24-c` |
| manufacturability rule report | report clean | padding and reserved tracks clean; 4 trunk stubs open | `route-24-h` |
| lookup rate, sustained workload | >= 99 per 100 cycles | 99.4 | `signoff-24-c` (bench) |
| uncontended hit latency | <= 6 cycles | 6 | `signoff-24-c` (bench) |
| final acknowledge to grant | <= 3 cycles | 1 (k grants due together: k) | `signoff-24-c` (bench) |
| coverage | 90% of lines and branches | 99.78%, 99.69% | `signoff-24-c` |
| mutants killed | sign-off's bars | 93.3% of all, 90.0% in control logic | `signoff-24-c` |

Own checks, which the sign-off command does not make (each has a bad-input
case under `tests/cases/` that makes it fail):

| check | make target | result on `route-24-h` |
|---|---|---|
| scan shift through every chain | `scan-shift` | pass |
| four-state reset simulation | `reset-x` | pass |
| utilization at floorplan and final | `utilization` | pass |
| clock skew at ss, ff and tt, one corner a session | `clock-skew` | pass |
| idle power against the workload's | `idle-power` | pass |
| scan chain balance (5%) | `scan-shift` | pass |
| unit clock gates closed when idle and on a quiet edge | `gate-check` | pass on the RTL (not a layout check) |
| rule report: trunks on met3-met4, empty site beside padded cells, reserved met4 tracks | `rule-report` | 2 passed, 1 open |
| clock-pin slew | none | not made: the constraints set no clock-path transition limit, only the design-wide 0.75 ns, which sign-off's electrical check judges |

Open besides the trunk stubs: a 3-cycle grant limit that holds only for up
to three grants due together on one core (one completion port carries one
grant a cycle), two fairness cases of waiting misses, and the east and west
pin groups taller than the row channel; `doc/design_review.rst` lists each.
Two mutants of the control logic survive sign-off's mutant check (103 and
106, which hold a unit clock-gate enable high and change no port). The
sign-off bench cannot see them, and `make gate-check` now checks the four unit
gate enables on the RTL instead; its cases hold each enable at 1 and make it
fail. Macro timing, power and IR figures rest on the SRAM's typical-only
Liberty view and are estimates.

Figures are from commit 4b05c43 (layout run `route-24-h`, sign-off run
`signoff-24-c`); the run records are in `runs/`.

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
