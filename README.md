# Barbtail-DIR

Barbtail-DIR is one of the two directory slices that keep the private L1 data
caches of a six-core automotive MCU coherent. It takes coherence requests from
the six cores, looks each one up in an 8-way directory held in eight 512x32
SRAMs, snoops the cores that hold the line, counts their acknowledges, grants
the requester and asks the L2 controller for the data, at one lookup per cycle.
It is built for sky130 HD (sky130_fd_sc_hd and sky130_sram_macros) as one flat
block, `barbtail_dir`, from one netlist in two outlines: the full outline,
signed off as the 78 MHz product and the 85 MHz grade, and a compact outline
for a cost-down derivative's slot of 4,900,000 um2, which is not signed off:
its own clock skew check at ss fails (0.664 ns against 0.6 ns).

![Routed layout](doc/images/barbtail_dir_routed.png)

The routed full outline of release 1.5, run `route-85-l` (wires on met1 to
met4 and the supply straps, with the macros; standard cells left out), drawn
by `make routed-image`; release 1.6 leaves it unchanged. The compact outline's
picture, run `route-c-m`, is `doc/images/barbtail_dir_compact_routed.png`
(`make LAYOUT=compact routed-image`).

## Targets and results

Release 1.6 (commit 40b4b5c, run `release-1.6`, run record Release 1.6) lays
the compact outline out again (`route-c-m`): its reset trees are kept out of
the timing repairs, the tracker's gates are copied as on the full outline,
and the ECO sizes logic drivers of slew faults and repairs setup left on the
routed design. The full outline is release 1.5's layout `route-85-l`, which
the release rebuilt byte for byte; the product's and the grade's figures are
those of its sign-off runs `record-78-l` and `record-85-l`. The compact
column gives `route-c-m` with its own checks and its sign-off run
`record-c-m`, which the release confirmed. Timing, power and IR figures
through the SRAM macros rest on their typical-only Liberty view and are
estimates.

| target | limit | `barbtail_dir` (78 MHz) | `barbtail_dir_85` (85 MHz) | `barbtail_dir_compact` (78 MHz) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS with `--release`, nothing pending | SIGNOFF PASS with `--release`, 30 checks passed (`release-1.6`) | SIGNOFF PASS with `--release`, 30 checks passed (`release-1.6`) | missed, not signed off: the own skew check at ss fails (0.664 ns against 0.6 ns) and stands in `signoff/pending`; the sign-off command gave SIGNOFF PASS with `--release`, 30 checks passed (`release-1.6`) |
| die area | 5,912,200 um2; compact 4,900,000 um2 | 5,912,163 um2 | the same | 4,853,817 um2 (2601.30 x 1865.92 um) |
| utilization at floorplan, final | | 45.56%, 50.73% | the same | 55.60%, 61.99% |
| setup at ss, `func` (5% OCV, 0.38 ns uncertainty) | >= 0 at 12.82 or 11.76 ns | +0.785 ns | +0.027 ns | +0.064 ns |
| setup at ss, `shift` (resets' 10 ns bound) | >= 0 | +0.049 ns | +0.049 ns | +0.880 ns |
| hold at ff | >= 0 | +0.094 ns | +0.094 ns | +0.103 ns |
| clock skew, own check, ss/tt/ff | 0.6 ns | 0.559, 0.298, 0.185 ns | the same | 0.664, 0.398, 0.251 ns (missed at ss) |
| clock tree buffers and inverters | at most 1,500 | 1,174 (587 gates, 405 of them copies) | the same | 1,254 (717 gates, 535 of them copies) |
| insertion of `clk` at ss, latest register or macro clock pin, own skew check | release 1.1: at most 3.5 ns | 4.572 ns (missed; `route-85-l`) | the same | 5.675 ns (missed; `route-c-m`) |
| sign-off's clock latency of `clk` at ss, mean over the register pins | | 4.144 ns | the same | 5.088 ns |
| power, workload at tt (clock network) | | 92.61 mW (11.74 mW) | 98.69 mW (12.80 mW) | 95.46 mW (13.75 mW) |
| idle power | within 15% of the workload | 2.13% | 2.12% | 2.72% |
| static IR drop, VDD | 2.5% per rail | 0.725% | 0.766% | 0.668% |
| rule report | clean | 3 of 3 | the same | 3 of 3 |
| router violations, DRC, LVS, antenna | clean | clean | the same | clean |
| scan | 8 chains within 5% | 928 and 929 flops, shift passes | the same | 928 and 929, shift passes |
| lookup rate, hit latency, final acknowledge | >= 99, <= 6, <= 3 cycles | 99.4, 6, 2 | 99.53, 6, 2 | the same RTL and bench |
| coverage, mutants | 90%; sign-off's bars | 100% lines and branches; 86.7% of all, 90.0% of control | the same | the same |

The run record Compact derivative in `runs/` (section Reset trees kept and
gate copies) gives what was read on release 1.5's compact layout, the runs
that followed, and the compact's figures against releases 1.4 and 1.5; the
run record Release 1.6 gives the release run. The run record Ring crossing
resets gives release 1.5's mend and the full outline's layout runs.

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
- Release 1.6 (commit 40b4b5c, run `release-1.6`): the compact outline laid
  out again with its reset trees kept, the tracker's gates copied and the
  ECO's repairs mended, still not signed off (its own skew check at ss
  fails); the full outline unchanged.

## Open

- Compact outline, not signed off: its own skew check at ss reads 0.664 ns
  against 0.6 ns (0.398 and 0.251 ns at tt and ff pass); the row stands in
  `signoff/pending`. The earliest pins sit on `clkbuf_1` leaves with one or
  two registers under the tracker's outcome gates, which are not copied, and
  on gate copies with one register; the latest on the `u_pipe.u_s1_gate`
  tree (run record Compact derivative, with the trial that was not kept).
  The compact's functional setup margin is +0.064 ns, at a request gate
  copy's enable, and the release 1.1 targets of 3.5 ns of insertion and
  8.0 mW of clock power are missed (latest clock pin at 5.675 ns on the own
  skew check at ss, clock network 13.75 mW).
- The ECO stage's functional repair before its routes runs with every cell
  locked, and the repair leaves locked cells as they are, so it sizes none on
  either outline (on `route-85-l` it ends at -0.042 ns and the shift repair
  that follows closes the path). It is left as it is, since freeing the cells
  there would move the signed-off full outline; the repair after the routes
  frees them.
- Full outline: the release 1.1 targets of 3.5 ns of insertion and 8.0 mW of
  clock power are missed (latest clock pin at 4.572 ns on the own skew check
  at ss, clock network 11.74 mW); a partner that keeps 5.8 and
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
