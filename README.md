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

The routed full outline of release 1.5, run `route-85-l` (wires on met1 to
met4 and the supply straps, with the macros; standard cells left out), drawn
by `make routed-image`. The compact outline's picture is
`doc/images/barbtail_dir_compact_routed.png` (`make LAYOUT=compact routed-image`).

## Targets and results

Release 1.5 (commit 41f053c, run `release-1.5`, run record Release 1.5)
mends the register ring's crossing and lays both outlines out again. The
product's and the grade's figures are those of the layout `route-85-l` and of
its sign-off runs `record-78-l` and `record-85-l`, which the release rebuilt
and confirmed. The compact column gives the layout `route-c-j` with its own
checks and the release's sign-off of it. Timing, power and IR figures through
the SRAM macros rest on their typical-only Liberty view and are estimates.

| target | limit | `barbtail_dir` (78 MHz) | `barbtail_dir_85` (85 MHz) | `barbtail_dir_compact` (78 MHz) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS with `--release`, nothing pending | SIGNOFF PASS with `--release`, 30 checks passed (`release-1.5`) | SIGNOFF PASS with `--release`, 30 checks passed (`release-1.5`) | SIGNOFF FAIL with `--release` (`release-1.5`): 22 checks passed; slack (shift recovery), electrical (one net) and record failed, and routing, antenna, DRC, LVS and clocks failed only on release 1.4's rows of `signoff/pending`, under which nothing failed (the rows are removed); not signed off |
| die area | 5,912,200 um2; compact 4,900,000 um2 | 5,912,163 um2 | the same | 4,853,817 um2 (2601.30 x 1865.92 um) |
| utilization at floorplan, final | | 45.56%, 50.73% | the same | 55.60%, 62.02% |
| setup at ss, `func` (5% OCV, 0.38 ns uncertainty) | >= 0 at 12.82 or 11.76 ns | +0.785 ns | +0.027 ns | +0.433 ns |
| setup at ss, `shift` (resets' 10 ns bound) | >= 0 | +0.049 ns | +0.049 ns | -2.884 ns (missed; slew buffers strung in the reset tree) |
| hold at ff | >= 0 | +0.094 ns | +0.094 ns | +0.107 ns |
| clock skew, own check, ss/tt/ff | 0.6 ns | 0.559, 0.298, 0.185 ns | the same | 0.792, 0.423, 0.271 ns (missed at ss) |
| clock tree buffers and inverters | at most 1,500 | 1,174 (587 gates, 405 of them copies) | the same | 1,666 (missed; 182 gates, no copies) |
| insertion of `clk` at ss, latest pin (release 1.1's 3.5 ns, not a target) | | 4.144 ns | the same | 5.279 ns |
| power, workload at tt (clock network) | | 92.61 mW (11.74 mW) | 98.69 mW (12.80 mW) | 93.84 mW (12.27 mW) |
| idle power | within 15% of the workload | 2.13% | 2.12% | 2.63% |
| static IR drop, VDD | 2.5% per rail | 0.725% | 0.766% | 0.666% |
| rule report | clean | 3 of 3 | the same | 2 of 3 (105 trunk shapes off met3-met4, missed) |
| router violations, DRC, LVS, antenna | clean | clean | the same | clean |
| scan | 8 chains within 5% | 928 and 929 flops, shift passes | the same | 928 and 929, shift passes |
| lookup rate, hit latency, final acknowledge | >= 99, <= 6, <= 3 cycles | 99.4, 6, 2 | 99.53, 6, 2 | the same RTL and bench |
| coverage, mutants | 90%; sign-off's bars | 100% lines and branches; 86.7% of all, 90.0% of control | the same | the same |

The run record Ring crossing resets in `runs/` gives the faults, the mend and
the layout runs at 85 MHz, the run record Release 1.5 the before-and-after
table against release 1.4 (`route-85-f`, `route-c-g`), and the run record
Compact derivative why the compact is not signed off.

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
- Release 1.5 (commit 41f053c, run `release-1.5`): the register ring's
  crossing mended (counter reads after a ring reset, and each end of both
  handshakes cleared on an edge of its own clock), both outlines laid out
  again, and the interface specification made exact where the ports left
  readers to guess.

## Open

- `barbtail_dir_compact` is not signed off. Its open items stand in
  `signoff/pending`: the shift reset bound (-2.884 ns, where repair strung 54 slew buffers between the reset tree's buffers), one net over the slew and capacitance limits, the clock tree's buffer count and the own skew at ss, and the rule report's trunk layers. The run record Compact derivative gives
  the attempts and the causes. A chip that needs the slot cannot take this
  release's compact views.
- Full outline: the release 1.1 targets of 3.5 ns of insertion and 8.0 mW of
  clock power are missed (4.144 ns, 11.74 mW); a partner that keeps 5.8 and
  5.1 ns at 85 MHz leaves ports short (integration notes, section Interface
  timing); the shift repair needs high effort; sign-off's `clock_skew_ns`
  reads 0.533 ns beside the own check's 0.559 ns at ss.
- Of the sign-off bench's mutants, 0 and 107 survive as before (107 holds a
  unit gate's enable at 1), and 11, 16, 23 and 104 (around the crossing
  resets) survive the sign-off bench and are caught by the ring reset
  testbench (`make bench-ring-reset-faults`). The sign-off score is 86.7%
  against the 85% bar.
- The ring reset testbench models reset-tree skew at two points of the
  program handshake and one order of the counter handshake's link resets; the
  counter bundle's own skew case has no test.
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
| `make bench` | the testbench's runs and the ring reset testbench's runs in Verilator (`make bench-foreign-case`, `make bench-one-hot-case`, `make bench-strap-case`, `make bench-faults`, `make bench-ring-reset-case` and `make bench-ring-reset-faults` show their checks failing) |
| `make ci` | the CI test |

## Test

```
make ci
```

`.ci/run` calls this on a clean checkout. It runs the sign-off command's lock
and design checks for all three configurations and its bench, coverage and
mutant checks once, the gate check, synthesis, the flow through placement on
both outlines with each floorplan and feed-point check, the check that the
full outline's placement is release 1.5's byte for byte, equivalence of the
synthesized and placed netlists, the early sign-off of each configuration on
its own placed DEF, scan shift and the four-state reset on the placed
netlist, `make bench` (with the ring reset testbench) and its foreign-node,
one-hot, released-ring and planted-fault cases, and the check
of the design descriptions. Routing, views, own checks of routed layouts and
whole sign-off runs are left to `make signoff` for their time.
