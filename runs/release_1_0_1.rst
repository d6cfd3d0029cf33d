Release 1.0.1
=============

Release 1.0.1 is commit 6c1e897, and run ``release-1.0.1`` is its release
run. The repository keeps no tags, so a release is named by its commit. On a
fresh clone of that commit in ``/var/cache/barbtail/rel101/clone``, with an
empty home folder and ``build/`` a link to an empty folder, we ran ``make
signoff THREADS=8`` and then ``signoff run signoff/barbtail_dir.toml
--release -j 8``. Both passed: every own check passed, ``signoff/pending``
holds only its header line, and the release run ended in SIGNOFF PASS. The
release took 94 minutes on 8 threads: ``make signoff`` 69 minutes (the
layout from synthesis 20, the views 12 and the sign-off command 26 of them)
and ``signoff run --release`` 25, from 01:50 to 03:25 UTC on 2026-12-25.

The release rebuilt the layout of run ``route-24-o`` byte for byte: the final
DEF (SHA-256 ``7227d548...3891``) and the GDS equal those of that run, so the
figures of the README, the integration notes and ``signoff-24-h`` hold for
the release.

What was not run in the release itself: the clone sat outside the project's
folder, so neither sign-off run found the locked limits and both reported the
lock check as not applicable. The lock was compared separately: ``signoff run
signoff/barbtail_dir.toml --only lock`` in the working checkout, whose
``signoff/`` equals that of 6c1e897, passed (2 of 2 items). The Murphi
models, a flat chip-level timing run of two instances and an IR analysis with
the chip's supply were not run, as for release 1.0.

The CI test, ``.ci/run`` on a fresh clone of 315a26a (which differs from
6c1e897 only in this folder's records) with an empty home folder, ended in
``13 passed, 0 failed`` in 32 minutes.

What changed from release 1.0
-----------------------------

The RTL and the ports do not change. For the chip team:

- Timing models: a late and an early Liberty model for each mode and corner,
  read with ``read_liberty -max`` and ``-min``; setup and hold carry the
  block's 5% derates (up to +0.525 ns of setup and +0.368 ns of hold at ss in
  ``func``, +0.643 ns of setup in ``shift``). The 0.527 ns hold caveat of
  release 1.0 is withdrawn (integration notes, Timing models).
- Clock ports: driven by a ``sky130_fd_sc_hd__clkbuf_8`` in the constraints
  and in sign-off's port limits; the models take that buffer's transition at
  the pin; the integration notes, Clocks, give the pins' load and transition
  and the agreement of the models' insertion with the own skew check.
- Layout: rebuilt (run ``route-24-o``) with release 1.0's pins; outline,
  pins, straps and reserved tracks unchanged, clock tree, timing figures,
  SPEF and models new. The hand-off SPEF now carries the kit's via
  resistance.
- Flow: openroad's extraction with the kit's via resistance in the ECO and
  final timing, setup repair with ``test_mode`` at 0, the built tree's leaf
  slew before the tree, clock buffers upsized above late register clock pins
  in the ECO, pins placed from ``flow/pin_positions.tcl``.

The release answers four findings of a reading of the release 1.0 hand-off
from the chip team's side (design review, Review of the hand-off).

Timing models and clock ports
-----------------------------

The models are ``barbtail_dir_MODE_CORNER_late.lib`` and
``barbtail_dir_MODE_CORNER_early.lib``. Their setup and hold values carry the
block's derates, which release 1.0 left out, so the chip must not add a
``-cell_check`` derate for the block. The withdrawn 0.527 ns caveat had
compared a rising with a falling arrival. The early tables lie at most 1 ps
below the late ones. ``make check-models`` compares both models with the
block's own timing.

The data inputs keep the ``buf_2`` of the port budgets. The models count
insertion from the clock pin. The integration notes, Clocks, give each clock
pin's load (0.0070 to 0.0080 pF of pin and 0.057 pF of wire on ``clk`` at
ss). Once the derate and the driver are added, the models' insertion agrees
with the own skew check within 6 ps. Release 1.0's ``buf_2`` on the clock
ports caused the 0.25 ns offset between the two (run record Clock ports'
driver and the rebuilt layout).

Layout and flow
---------------

The layout was rebuilt because the clock driver moved placement. The clock
tree changed, and with it every figure of the integration notes that follows
from placement: the ``clk`` insertion delay (4.44 to 4.95 ns at ss), the
interface slack (the tightest input is now ``core4_req_valid``, with
0.080 ns at ss against a 5.8 ns budget), the power (91.43 mW) and the SPEF.

Inside the block, the flow's final timing now agrees with sign-off. The ECO
and the final timing extract with openroad and the kit's via resistance
instead of the router's own extraction, which read 12% more capacitance (run
record Final timing against sign-off: extraction). The ECO upsizes the clock
buffers above register clock pins that arrive more than 0.55 ns after their
clock's earliest pin, which brings the own skew at ss to 0.540 ns from
0.595 ns in release 1.0.

Contents and estimates
----------------------

As release 1.0 did, the release contains the RTL, testbench and models,
constraints, the flow, the integration notes and ``make handoff``, which
builds the hand-off views from the closed layout: GDS, LEF abstract, final
netlist with the spare cells, SPEF for each corner, a standalone SDC for each
mode, a late and an early Liberty model for each mode and corner, the
manufacturability rule report and a manifest.

What is estimated: every timing arc, power figure and IR figure through the
SRAM macros rests on their typical-only Liberty view, with a 10% derate for
timing and the assumed 3 mW a macro added to its power.

``make signoff``
----------------

::

    signoff: layout PASS in 1217 s
    signoff: equivalence PASS in 11 s
    signoff: handoff PASS in 721 s
    signoff: command PASS in 1548 s
    signoff: gate-check PASS in 26 s
    signoff: scan-shift PASS in 5 s
    signoff: reset-x PASS in 1 s
    signoff: rule-report PASS in 35 s
    signoff: utilization PASS in 13 s
    signoff: clock-skew PASS in 243 s
    signoff: idle-power PASS in 303 s
    11 passed, 0 failed

The sign-off command inside ``make signoff`` ended in::

    SIGNOFF PASS barbtail_dir: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks in it gave: clock skew 0.540, 0.314 and 0.202 ns for ``clk``
at ss, tt and ff (``ring_clk`` 0.118, 0.057 and 0.041 ns); idle power 2.36%;
utilization 50.75%; rule report 3 of 3; scan shift and four-state reset
pass; the final netlist is equivalent to the RTL (the equivalence check exits 0). The views'
checks all passed (68 PASS lines, no FAIL), the pin map check among them.

``signoff run --release``
-------------------------

The excerpt leaves out the lock line, which reported the check as not
applicable because the locked limits were not found (see above).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    6 of 6 items passed, 34 s
    PASS  bench        16 of 16 items passed, 58 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  crossings    8 of 8 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  antenna      1 of 1 items passed, 240 s
    PASS  parasitics   3 of 3 items passed, 284 s
    PASS  electrical   19 of 19 items passed, 285 s
    PASS  slack        45 of 45 items passed, 286 s
    PASS  corners      12 of 12 items passed, 286 s
    PASS  placement    4 of 4 items passed, 290 s
    PASS  grid         7 of 7 items passed, 300 s
    PASS  gatesim      24 of 24 items passed, 370 s
    PASS  macros       7 of 7 items passed, 376 s
    PASS  power        4 of 4 items passed, 383 s
    PASS  rtl          7 of 7 items passed, 528 s
    PASS  ir           2 of 2 items passed, 551 s
    PASS  clocks       13 of 13 items passed, 562 s
    PASS  exceptions   3 of 3 items passed, 562 s
    PASS  constrained  19 of 19 items passed, 562 s
    PASS  sdc          23 of 23 items passed, 562 s
    PASS  routing      6 of 6 items passed, 631 s
    PASS  mutants      2 of 2 items passed, 742 s
    PASS  lvs          10 of 10 items passed, 934 s
    PASS  drc          3 of 3 items passed, 1513 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF PASS barbtail_dir: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.0``
     - ``release-1.0.1``
   * - sign-off checks
     - 30 passed
     - 29 passed (lock not applicable, see above)
   * - setup at ss, ``func`` / ``shift``
     - +0.127 / +0.625 ns
     - +0.080 / +1.574 ns
   * - setup at tt / ff, ``func``
     - +3.208 / +4.417 ns
     - +3.157 / +4.354 ns
   * - hold at ff / tt / ss, ``func``
     - +0.108 / +0.212 / +0.384 ns
     - +0.106 / +0.200 / +0.396 ns
   * - clock skew, sign-off ``clock_skew_ns`` / own check at ss
     - 0.568 / 0.595 ns
     - 0.514 / 0.540 ns
   * - port skew / clock latency at ss
     - 0.241 / 4.72 ns
     - 0.262 / 4.83 ns
   * - cells synthesized / placed / registers
     - 39,550 / 67,258 / 7,379
     - 39,550 / 65,172 / 7,379
   * - die area / utilization
     - 5,912,163 um2 / 50.72%
     - 5,912,163 um2 / 50.75%
   * - power, workload (macros, clock)
     - 91.32 mW (57.25, 10.42)
     - 91.43 mW (57.25, 10.71)
   * - idle power, own check
     - 1.89%
     - 2.36%
   * - IR drop
     - 0.719% (12.9 mV)
     - 0.720% (13.0 mV)
   * - router violations / DRC / LVS
     - 0 / 0 / clean
     - 0 / 0 / clean
   * - mutants caught, all / control
     - 96.7% / 90.0%
     - 96.7% / 90.0% (survivors 0, 106, 109)
   * - scan chains
     - 922 and 923 flops
     - 922 and 923 flops (0.11%), shift passes
   * - rule report
     - 3 of 3 rules pass
     - 3 of 3 rules pass

The bench figures (lookup rate 99.4, hit latency 6 cycles, worst final
acknowledge to grant 3 cycles, worst miss time 537 cycles) are those of
release 1.0: the RTL and the bench did not change.

The flow's own final report of the same layout reads +0.079 ns of setup in
``func``, +1.573 ns in ``shift`` and +0.106 ns of hold, within 1 ps of
sign-off's on the worst path of each mode.

Worst paths
-----------

The worst setup and hold path of each path group in every mode and corner,
from ``make worst-path-table`` on the release run's timing reports.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - path group
     - slack (ns)
     - startpoint
     - endpoint
   * - func
     - ss_100C_1v60
     - setup
     - clk
     - 0.080
     - ``core4_req_valid``
     - ``u_south_gate.u_cell``
   * - func
     - ss_100C_1v60
     - setup
     - path delay
     - 3.249
     - ``slice_id``
     - ``u_tracker.g_entry[3].u_entry.request_class[2]$_DFF_P_``
   * - func
     - ss_100C_1v60
     - setup
     - asynchronous
     - 4.630
     - ``u_core_reset.u_sync.u_stage1``
     - ``g_core[5].u_snoop_queue.snp_data[0]$_DFF_PP0_``
   * - func
     - ss_100C_1v60
     - setup
     - ring_clk
     - 23.410
     - ``ring_in_valid``
     - ``u_ring.u_node.command_bit[0]$_DFFE_PP0P_``
   * - func
     - ss_100C_1v60
     - hold
     - asynchronous
     - 0.396
     - ``u_ring.u_ring_link_reset.u_sync.u_stage1``
     - ``u_ring.u_bridge.held_mode[0]$_DFF_PP0_``
   * - func
     - ss_100C_1v60
     - hold
     - clk
     - 0.501
     - ``u_tracker.g_entry[10].u_entry.line[12]$_DFF_P_``
     - ``u_tracker.g_entry[9].u_entry.line[12]$_DFF_P_``
   * - func
     - ss_100C_1v60
     - hold
     - ring_clk
     - 0.605
     - ``u_ring.u_bridge.u_counts_request_sync.u_stage1``
     - ``u_ring.u_bridge.counts_ack$_DFF_PP0_``
   * - func
     - tt_025C_1v80
     - setup
     - clk
     - 3.157
     - ``core4_req_valid``
     - ``u_south_gate.u_cell``
   * - func
     - tt_025C_1v80
     - setup
     - path delay
     - 6.534
     - ``slice_id``
     - ``u_tracker.g_entry[7].u_entry.request_class[0]$_DFF_P_``
   * - func
     - tt_025C_1v80
     - setup
     - asynchronous
     - 8.198
     - ``u_core_reset.u_sync.u_stage1``
     - ``g_core[5].u_snoop_queue.snp_data[0]$_DFF_PP0_``
   * - func
     - tt_025C_1v80
     - setup
     - ring_clk
     - 26.462
     - ``ring_in_valid``
     - ``u_ring.u_node.command_bit[0]$_DFFE_PP0P_``
   * - func
     - tt_025C_1v80
     - hold
     - asynchronous
     - 0.201
     - ``u_ring.u_ring_link_reset.u_sync.u_stage1``
     - ``u_ring.u_bridge.held_mode[0]$_DFF_PP0_``
   * - func
     - tt_025C_1v80
     - hold
     - clk
     - 0.211
     - ``g_core[5].u_ingress.g_entry[5].word[39]$_DFF_P_``
     - ``g_core[5].u_ingress.g_entry[4].word[4]$_DFF_P_``
   * - func
     - tt_025C_1v80
     - hold
     - ring_clk
     - 0.273
     - ``u_ring.u_bridge.u_counts_request_sync.u_stage1``
     - ``u_ring.u_bridge.counts_ack$_DFF_PP0_``
   * - func
     - ff_n40C_1v95
     - setup
     - clk
     - 4.354
     - ``core1_req_valid``
     - ``u_north_gate.u_cell``
   * - func
     - ff_n40C_1v95
     - setup
     - path delay
     - 7.852
     - ``slice_id``
     - ``u_tracker.g_entry[0].u_entry.request_class[0]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - setup
     - asynchronous
     - 9.663
     - ``u_core_reset.u_sync.u_stage1``
     - ``g_core[5].u_snoop_queue.snp_data[0]$_DFF_PP0_``
   * - func
     - ff_n40C_1v95
     - setup
     - ring_clk
     - 27.671
     - ``ring_in_valid``
     - ``u_ring.u_node.command_bit[0]$_DFFE_PP0P_``
   * - func
     - ff_n40C_1v95
     - hold
     - clk
     - 0.106
     - ``g_core[5].u_ingress.g_entry[5].word[39]$_DFF_P_``
     - ``g_core[5].u_ingress.g_entry[4].word[4]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - hold
     - asynchronous
     - 0.109
     - ``u_ring.u_ring_link_reset.u_sync.u_stage1``
     - ``u_ring.u_bridge.held_mode[0]$_DFF_PP0_``
   * - func
     - ff_n40C_1v95
     - hold
     - ring_clk
     - 0.145
     - ``u_ring.u_bridge.u_counts_request_sync.u_stage1``
     - ``u_ring.u_bridge.counts_ack$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - path delay
     - 1.574
     - ``rst_n``
     - ``g_core[5].u_snoop_queue.snp_data[0]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - clk
     - 13.094
     - ``ring_in_valid``
     - ``u_ring.u_node.command_bit[0]$_DFFE_PP0P_``
   * - shift
     - ss_100C_1v60
     - hold
     - clk
     - 0.501
     - ``u_tracker.g_entry[10].u_entry.line[12]$_DFF_P_``
     - ``u_tracker.g_entry[9].u_entry.line[12]$_DFF_P_``
   * - shift
     - tt_025C_1v80
     - setup
     - path delay
     - 5.354
     - ``rst_n``
     - ``g_core[5].u_snoop_queue.snp_data[0]$_DFF_PP0_``
   * - shift
     - tt_025C_1v80
     - setup
     - clk
     - 16.285
     - ``ring_in_valid``
     - ``u_ring.u_node.command_bit[0]$_DFFE_PP0P_``
   * - shift
     - tt_025C_1v80
     - hold
     - clk
     - 0.211
     - ``g_core[5].u_ingress.g_entry[5].word[39]$_DFF_P_``
     - ``g_core[5].u_ingress.g_entry[4].word[4]$_DFF_P_``
   * - shift
     - ff_n40C_1v95
     - setup
     - path delay
     - 6.943
     - ``rst_n``
     - ``g_core[5].u_snoop_queue.snp_data[0]$_DFF_PP0_``
   * - shift
     - ff_n40C_1v95
     - setup
     - clk
     - 17.559
     - ``ring_in_valid``
     - ``u_ring.u_node.command_bit[0]$_DFFE_PP0P_``
   * - shift
     - ff_n40C_1v95
     - hold
     - clk
     - 0.106
     - ``g_core[5].u_ingress.g_entry[5].word[39]$_DFF_P_``
     - ``g_core[5].u_ingress.g_entry[4].word[4]$_DFF_P_``

worst path table: 30 groups over 6 mode and corner pairs, 0 violated

Open at the release
-------------------

- Mutant 0 survives the bench, and 106 and 109 (unit gate enables held at 1)
  are caught only by ``make gate-check``, which sign-off's bench does not
  run.
- The miss-time bound of the interface specification is loose (8.8 million
  cycles against 537 measured), and the per-stage checks carry the test.
- ``make check-models`` cannot fail a copy whose early tables are the late
  ones, since the two differ by at most 1 ps on this design. ``make
  models-case`` scales an early arc by 0.98 instead (integration notes,
  Timing models).
- Output ports read up to 0.34 ns worse in the flow's final report than in
  sign-off, because of the reference-pin treatment of output budgets. The
  worst paths of each mode agree within 1 ps.
- The ``func`` setup margin is thin, 0.080 ns at ss on the request valids
  into the unit clock gates.
- The lock was compared outside the release run (see above).
