# Barbtail-DIR

Barbtail-DIR is one of the two directory slices that keep the private L1 data
caches of a six-core automotive MCU coherent. It takes coherence requests from
the six cores, looks each one up in an 8-way directory held in eight 512x32
SRAMs, snoops the cores that hold the line, counts their acknowledges, grants
the requester and asks the L2 controller for the data, at one lookup per cycle.
It is built for sky130 HD (sky130_fd_sc_hd and sky130_sram_macros) as one flat
block, `barbtail_dir`, from one netlist in two outlines: the full outline,
signed off as the 78 MHz product and the 85 MHz grade, and a compact outline
for a cost-down derivative's slot of 4,900,000 um2, which this release lays
out but does not sign off.

![Routed layout](doc/images/barbtail_dir_routed.png)

The routed full outline of releases 1.3 and 1.4, run `route-85-f` (wires on
met1 to met4 and the supply straps, with the macros; standard cells left out),
drawn by `make routed-image`. The compact outline's picture is
`doc/images/barbtail_dir_compact_routed.png` (`make LAYOUT=compact routed-image`).

## Targets and results

Release 1.4 (commit fd6e34f, run `release-1.4`, run record Release
1.4) rebuilt the full outline byte for byte as `route-85-f`, so the product's
and the grade's figures are those of release 1.3 (runs `record-78-f`,
`record-85-f`), confirmed by the release's sign-off. The compact column gives
the layout `route-c-g`, which the release rebuilt, with its own checks and the
release's sign-off of it. Timing, power and IR figures through the SRAM macros
rest on their typical-only Liberty view and are estimates.

| target | limit | `barbtail_dir` (78 MHz) | `barbtail_dir_85` (85 MHz) | `barbtail_dir_compact` (78 MHz) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS with `--release`, nothing pending | SIGNOFF PASS with `--release`, 30 checks passed (`release-1.4`) | SIGNOFF PASS with `--release`, 30 checks passed (`release-1.4`) | SIGNOFF FAIL with `--release` (`release-1.4`): 23 checks passed; routing, DRC, LVS, antenna, clocks, electrical and record failed (not signed off, items in `signoff/pending`) |
| die area | 5,912,200 um2; compact 4,900,000 um2 | 5,912,163 um2 | the same | 4,853,817 um2 (2601.30 x 1865.92 um) |
| utilization at floorplan, final | | 45.55%, 50.69% | the same | 55.58%, 62.15% |
| setup at ss, `func` (5% OCV, 0.38 ns uncertainty) | >= 0 at 12.82 or 11.76 ns | +0.663 ns | +0.083 ns | +0.022 ns |
| setup at ss, `shift` (resets' 10 ns bound) | >= 0 | +0.104 ns | +0.104 ns | +1.093 ns (reset trees) |
| hold at ff | >= 0 | +0.101 ns | +0.101 ns | +0.072 ns |
| clock skew, own check, ss/tt/ff | 0.6 ns | 0.544, 0.260, 0.168 ns | the same | 0.673, 0.387, 0.261 ns (missed at ss) |
| clock tree buffers and inverters | at most 1,500 | 1,055 (579 gates, 397 of them copies) | the same | 1,658 (missed; 182 gates, no copies) |
| insertion of `clk` at ss, latest pin (release 1.1's 3.5 ns, not a target) | | 5.650 ns | the same | 5.751 ns |
| power, workload at tt (clock network) | | 93.31 mW (12.02 mW) | 99.37 mW (13.11 mW) | 97.69 mW (12.16 mW) |
| idle power | within 15% of the workload | 2.87% | 2.86% | 2.63% |
| static IR drop, VDD | 2.5% per rail | 0.734% | 0.776% | 0.706% |
| rule report | clean | 3 of 3 | the same | 2 of 3 (70 trunk shapes off met3-met4, missed) |
| router violations, DRC, LVS, antenna | clean | clean | the same | 0 after detailed routing; the ECO leaves 102 faults and 49 shorts at two band corners; 1 DRC fault; 24 LVS shorts; 81 antenna nets (missed) |
| scan | 8 chains within 5% | 926 and 927 flops, shift passes | the same | 926 and 927, shift passes |
| setup at 11.76 ns (information) | | | | -0.949 ns (flow timing of `route-c-g`) |
| lookup rate, hit latency, final acknowledge | >= 99, <= 6, <= 3 cycles | 99.4, 6, 2 | 99.53, 6, 2 | the same RTL and bench |
| coverage, mutants | 90%; sign-off's bars | 100% lines and branches; 96.7% of all, 90.0% of control | the same | the same |

The run record Compact derivative in `runs/` gives the trial, the runs that
set the outline and why the compact is not signed off, and the run record
Release 1.4 the before-and-after table against `route-85-f`.

## Releases

The repository keeps no tags, so each release is named by its commit, and
each stays buildable from it.

- Release 1.0 (commit a9b7370, run `release-1.0`): first hand-off, layout
  `route-24-k`.
- Release 1.0.1 (commit 6c1e897, run `release-1.0.1`): late and early timing
  models, the chip's clock buffer on the clock ports.
- Release 1.1 (commit 4250636, run `release-1.1`): the `clk` tree from a plan.
- Release 1.2 (commit a108cb6, run `release-1.2`): ring node at 8'h30 by ECO 1.
- Release 1.3 (commit e643a9c, run `release-1.3`): the 85 MHz grade on a new
  layout, ECO 1 in the RTL.
- Release 1.4 (commit fd6e34f, run `release-1.4`): the compact outline as
  a third configuration (laid out, not signed off), one set of scripts for
  both outlines with the full outline unchanged, and a one-hot assertion on
  the ingress read pointer.

## Open

- `barbtail_dir_compact` is not signed off. Its open items stand in
  `signoff/pending`: the clock tree's buffer count and the own skew at ss,
  the rule report's trunk layers, and, at two corners of the centre band
  where the ECO's routes do not close, routing, DRC, LVS and antenna faults,
  with one slow net. The run record Compact derivative gives the attempts and
  the causes. A chip that needs the slot cannot take this release's compact
  views.
- Full outline, as in release 1.3: the release 1.1 targets of 3.5 ns of
  insertion and 8.0 mW of clock power are missed (5.650 ns, 12.02 mW); a
  partner that keeps 5.8 and 5.1 ns at 85 MHz leaves `core3_ack_valid` at
  -0.397 ns; the shift repair needs high effort; sign-off's `clock_skew_ns`
  reads 0.649 ns (shift, ss), beside the own check's 0.544 ns.
- Mutant 0 survives the bench, and mutants 106 and 109 are caught only by
  `make gate-check`.
- The miss-time bound of the interface specification is loose.
- `make check-models` cannot fail a copy whose early tables are the late
  ones.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; cells and the SRAM only in the wrappers |
| `tb/`, `model/` | self-checking top-level testbench, transaction-level reference model, SRAM model, Murphi models |
| `doc/` | interface specification, the plan, design review, integration notes, pin maps of both outlines |
| `constraints/` | SDC by grade and mode |
| `flow/` | layout scripts (OpenROAD commands), shared settings and one settings file per outline (`outline_full.tcl`, `outline_compact.tcl`) |
| `tools/` | everything that names the installed synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |
| `signoff/` | sign-off configurations (`barbtail_dir`, `barbtail_dir_85`, `barbtail_dir_compact`), their shared part, feed points, locked limits and the open items (`pending`) |
| `scripts/` | own checks, view writers and reports |
| `runs/` | run table and run records |
| `tests/cases/` | bad inputs that show each own check failing |

## Building

The flow needs the installed EDA tools listed in `tools/README.rst`, the
sky130A PDK in `$PDK_ROOT`, OpenROAD-flow-scripts' sky130hd platform in
`$FLOW_HOME`, and the machine's `signoff` command, which is the project's
sign-off. `build/` holds every output; the compact outline's layout goes to
`build/compact/`. A stage runs again when the content of its scripts,
settings or inputs changes. Every layout target takes `LAYOUT=compact` for
the compact outline (default `LAYOUT=full`).

| command | result |
|---|---|
| `make synth` | mapped netlist, shared by both outlines |
| `make place`, `make finish`, `make gds` | placement, routed layout and GDS (full outline about 10 minutes on 8 threads, compact about 25) |
| `make -j3 handoff` | hand-off views with a manifest and the view checks |
| `make signoff` | the whole level from a clean checkout: both layouts, their views, the sign-off command on `barbtail_dir`, `barbtail_dir_85` and `barbtail_dir_compact`, and the own checks of each layout (`SIGNOFF_FLAGS=--release` for a release) |
| `make layout-checks`, `make idle-power`, `make scan-shift`, `make reset-x`, `make equivalence-final` | own checks of a routed layout |
| `make skew-pair`, `make band-report`, `make interface-slack`, `make pin-map` | reports for the integration notes and run records |
| `make bench` | the testbench's runs in Verilator (`make bench-foreign-case`, `make bench-one-hot-case`, `make bench-strap-case` and `make bench-faults` show its checks failing) |
| `make ci` | the CI test |

## Test

```
make ci
```

`.ci/run` calls this on a clean checkout. It runs the sign-off command's lock
and design checks for all three configurations and its bench, coverage and
mutant checks once, the gate check, synthesis, the flow through placement on
both outlines with each floorplan and feed-point check, the check that the
full outline's placement is release 1.3's byte for byte, equivalence of the
synthesized and placed netlists, the early sign-off of each configuration on
its own placed DEF, scan shift and the four-state reset on the placed
netlist, `make bench` with its foreign-node and one-hot cases, and the check
of the design descriptions. Routing, views, own checks of routed layouts and
whole sign-off runs are left to `make signoff` for their time.
