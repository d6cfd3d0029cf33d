# Barbtail-DIR

Barbtail-DIR is one of the two directory slices that keep the private L1 data
caches of a six-core automotive MCU coherent. It takes coherence requests from
the six cores, looks each one up in an 8-way directory held in eight 512x32
SRAMs, snoops the cores that hold the line, counts their acknowledges, grants
the requester and asks the L2 controller for the data, at one lookup per cycle.
It is built for sky130 HD (sky130_fd_sc_hd and sky130_sram_macros) at 78 MHz
as one flat block, `barbtail_dir`.

![Placed layout](doc/images/barbtail_dir_placed.png)

The picture is the placed design of run `place-24-d` (two 2x2 macro groups in
the R90 family, logic in the centre band, cells shown as a density map).

## Status

The block is **not signed off**. The RTL, testbench, reference model,
protocol models, constraints and the flow through placement with scan exist
at full size. Clock tree, routing, GDS, the hand-off views, the whole
sign-off run and the own checks that need a routed design (scan shift
simulation, four-state reset simulation, skew, idle power, rule report) are
the next stage, and RTL freeze has not been declared.

Of the sign-off command's checks, these pass on the current design: lock,
design, bench (twelve runs), coverage (99.8% of lines, 99.7% of branches),
mutants (28 of 30, and 18 of 20 in control logic), gatesim (every run on the
synthesized and the placed netlist, from random starts and all ones), size,
structure, crossings, and the early check of constraints and taps on the
placed design. The placed netlist is proved equal to the RTL by the
equivalence job. The block is one flat level, so flat timing across a
hierarchy does not apply.

| target | limit | measured | run |
|---|---|---|---|
| core clock at ss, 1.60 V, 100 C, 5% OCV, 0.38 ns uncertainty | 12.82 ns, slack >= 0 (-0.64 ns at placement) | placed +0.17 ns with ideal clocks; -1.01 ns after a trial global route | `place-24-d`, `route-24-d` |
| hold at ff | >= 0 | placed +0.167 ns with ideal clocks (estimate) | `place-24-d` |
| skew | 0.6 ns | no clock tree yet | open |
| ring clock | 20 MHz | placed, no violation | `place-24-d` |
| scan | 8 chains within 5%, shift at 25 MHz | 890 and 891 flops (0.11%), shift slack +0.95 ns placed | `place-24-d` |
| cells | about 34,000 | 35,293 at `TRACKER_ENTRIES` = 24 | `place-24-d` |
| macros | eight 512x32 | 2,276,308 um2 | `place-24-d` |
| outline | 1.4:1 at 45% starting utilization | core 2850.62 x 2037.28 um, 44.98% at floorplan, 48.46% placed | `place-24-d` |
| lookup rate, sustained workload | >= 99 per 100 cycles | 99.4 | bench `test=workload` |
| uncontended hit latency | <= 6 cycles | 6 | bench `test=latency` |
| final acknowledge to grant | <= 3 cycles | 1 (k grants due together: k) | bench `test=latency` |
| static IR drop | 2.5% per rail | 0.96% VDD, 0.97% VSS (placed estimate, typical, default activity) | `place-24-a` |
| idle power | within 15% of the workload's | not measured yet | open |
| manufacturability rules | report clean | rules applied at floorplan and placement; report comes with routing | open |
| sign-off | SIGNOFF PASS | the checks listed above pass; the rest needs a routed design | CI |

Open besides the routed-design work: the timing after a trial global route
(-1.01 ns on the path from one core's queue head through the pick to another
core's queue, the first thing to fix before routing), the capacity of the
62.1 um row channel, a 3-cycle grant limit that holds only for up to three
grants due together on one core (one completion port carries one grant a
cycle), and two fairness cases of waiting misses. `doc/design_review.rst`
lists each with its failing case and proposed fix.

The bench figures come from `signoff run signoff/barbtail_dir.toml --only
lock,design,bench`, and the layout figures from the runs named, whose records
are in `runs/`. The layout figures are from commit 2c2d5e7 (run
`place-24-d`), except the IR estimate, which is from run `place-24-a`, and the
bench figures from the sign-off run on commit 5ebc269. Macro timing and IR figures rest on the SRAM's
typical-only Liberty view and are estimates.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; cells and the SRAM only in the wrappers |
| `tb/`, `model/` | self-checking top-level testbench, transaction-level reference model, SRAM model, Murphi models |
| `doc/` | interface specification, the plan, design review, integration notes, protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, rules, scan and placement scripts (OpenROAD commands) |
| `tools/` | everything that names the installed synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configuration, locked limits and the open items (`pending`) |
| `scripts/` | own checks and helpers |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that show each own check failing |

## Building

The flow needs the installed EDA tools listed in `tools/README.rst`, the
sky130A PDK in `$PDK_ROOT`, and the machine's `signoff` command, which is the
project's sign-off. `build/` holds every output.

| command | result |
|---|---|
| `make synth` | mapped netlist and cell count |
| `make place` | floorplan, power grid, rules, scan and placement, with the checks of each stage |
| `make bench` | every run of the testbench in Verilator (`make bench-faults` plants a fault for each run) |
| `make model` | both Murphi models (needs the Debian package rumur; outside CI) |
| `make check-floorplan` | placed design against the floorplan and scan targets |
| `make equivalence` | placed netlist proved equal to the RTL |
| `make ci` | the CI test |

## Test

```
make ci
```

`.ci/run` calls this on a clean checkout. It runs the sign-off command's
lock, design, bench, coverage and mutant checks, synthesis, the flow through placement,
equivalence of the placed netlist with the RTL, the early sign-off on the
placed DEF and the floorplan check, and ends with a line `N passed, M failed`.
On a clean checkout it takes about five minutes.
