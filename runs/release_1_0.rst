Release 1.0
===========

Release 1.0 is commit a9b7370, and run ``release-1.0`` is its release run.
The repository keeps no tags, so a release is named by its commit. On a
fresh clone of that commit, with an empty home folder and an empty
``build/``, we ran ``make signoff THREADS=8`` and then ``signoff
run signoff/barbtail_dir.toml --release -j 8``. Both passed: every own check
passed, ``signoff/pending`` holds only its header line, and the release run
ended in SIGNOFF PASS. The whole release took 89 minutes on 8 threads: ``make
signoff`` 61 minutes (the layout from synthesis 15, the views 6 and the
sign-off command 29 of them) and ``signoff run --release`` 28, from
16:38 to 18:07 UTC on 2026-12-24.

The release rebuilt the layout of run ``route-24-k`` byte for byte: the final
DEF (SHA-256 ``f352a71e...a805``), the final netlist and the GDS equal those
of that run. The figures of the integration notes and of the pin map, which
name ``route-24-k`` and ``signoff-24-e``, therefore hold for the release.

``make signoff``
----------------

::

    signoff: layout PASS in 890 s
    signoff: equivalence PASS in 11 s
    signoff: handoff PASS in 357 s
    signoff: command PASS in 1728 s
    signoff: gate-check PASS in 35 s
    signoff: scan-shift PASS in 8 s
    signoff: reset-x PASS in 1 s
    signoff: rule-report PASS in 44 s
    signoff: utilization PASS in 12 s
    signoff: clock-skew PASS in 245 s
    signoff: idle-power PASS in 345 s
    11 passed, 0 failed

The sign-off command inside ``make signoff`` ended in::

    SIGNOFF PASS barbtail_dir: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run --release``
-------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  coverage     3 of 3 items passed, 56 s
    PASS  crossings    8 of 8 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  placement    4 of 4 items passed, 274 s
    PASS  antenna      1 of 1 items passed, 326 s
    PASS  parasitics   3 of 3 items passed, 352 s
    PASS  electrical   19 of 19 items passed, 353 s
    PASS  slack        45 of 45 items passed, 354 s
    PASS  corners      12 of 12 items passed, 355 s
    PASS  grid         7 of 7 items passed, 372 s
    PASS  gatesim      24 of 24 items passed, 432 s
    PASS  macros       7 of 7 items passed, 451 s
    PASS  power        4 of 4 items passed, 476 s
    PASS  rtl          7 of 7 items passed, 595 s
    PASS  routing      6 of 6 items passed, 644 s
    PASS  ir           2 of 2 items passed, 683 s
    PASS  constrained  19 of 19 items passed, 700 s
    PASS  clocks       13 of 13 items passed, 700 s
    PASS  exceptions   3 of 3 items passed, 700 s
    PASS  sdc          23 of 23 items passed, 700 s
    PASS  mutants      2 of 2 items passed, 791 s
    PASS  lvs          10 of 10 items passed, 1027 s
    PASS  drc          3 of 3 items passed, 1660 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF PASS barbtail_dir: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``release-1.0``
   * - sign-off checks
     - 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - setup at ss, ``func`` / ``shift``
     - +0.127 / +0.625 ns
   * - setup at tt / ff, ``func``
     - +3.208 / +4.417 ns
   * - hold at ff / tt / ss, ``func``
     - +0.108 / +0.212 / +0.384 ns
   * - clock skew, sign-off ``clock_skew_ns`` / own check at ss
     - 0.568 / 0.595 ns
   * - port skew / clock latency at ss
     - 0.241 / 4.72 ns
   * - cells synthesized / placed / registers
     - 39,550 / 67,258 / 7,379
   * - die area / utilization
     - 5,912,163 um2 / 50.72%
   * - power, workload (macros, clock)
     - 91.32 mW (57.25, 10.42)
   * - idle power, own check
     - 1.89%
   * - IR drop
     - 0.719% (12.9 mV)
   * - router violations / DRC / LVS
     - 0 / 0 / clean
   * - lookup rate / hit latency
     - 99.4 / 6 cycles
   * - final acknowledge to grant, worst of every run
     - 3 cycles
   * - worst miss time / its bound
     - 537 / 8,841,340 cycles
   * - coverage, lines / branches
     - 100% / 100%
   * - mutants caught, all / control
     - 96.7% / 90.0% (survivors 0, 106, 109)
   * - scan chains
     - 8 chains of 922 and 923 flops (0.11%), shift passes
   * - rule report
     - 3 of 3 rules pass

Worst paths
-----------

The worst setup and hold path of each path group in every mode and corner,
from ``make worst-path-table`` on the release run's timing reports. The
``path delay`` group holds the resets and ``slice_id`` under their 10 ns
bound, ``asynchronous`` the recovery and removal checks.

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
     - 0.127
     - ``g_core[1].u_ingress.read_ptr[1]$_DFFE_PP0P_``
     - ``u_tracker.g_entry[8].u_entry.u_request_gate.u_cell``
   * - func
     - ss_100C_1v60
     - setup
     - path delay
     - 3.622
     - ``slice_id``
     - ``u_tracker.g_entry[6].u_entry.request_class[0]$_DFF_P_``
   * - func
     - ss_100C_1v60
     - setup
     - asynchronous
     - 3.796
     - ``u_core_reset.u_sync.u_stage1``
     - ``g_core[4].u_snoop_queue.read_ptr[0]$_DFFE_PP0P_``
   * - func
     - ss_100C_1v60
     - setup
     - ring_clk
     - 25.802
     - ``ring_in_valid``
     - ``u_ring.u_clock_gate.u_cell``
   * - func
     - ss_100C_1v60
     - hold
     - asynchronous
     - 0.384
     - ``u_ring.u_register_reset.u_sync.u_stage1``
     - ``u_ring.u_node.beat[1]$_DFFE_PP0P_``
   * - func
     - ss_100C_1v60
     - hold
     - clk
     - 0.516
     - ``u_pipe.copy2_data[73]$_DFF_P_``
     - ``u_ring.u_bridge.core_enable[0]$_DFF_PP1_``
   * - func
     - ss_100C_1v60
     - hold
     - ring_clk
     - 0.679
     - ``u_ring.u_bridge.u_program_ack_sync.u_stage0``
     - ``u_ring.u_node.program_enable[1]$_DFFE_PP1P_``
   * - func
     - tt_025C_1v80
     - setup
     - clk
     - 3.208
     - ``core0_ack_valid``
     - ``u_north_gate.u_cell``
   * - func
     - tt_025C_1v80
     - setup
     - path delay
     - 6.722
     - ``slice_id``
     - ``u_tracker.g_entry[4].u_entry.request_class[1]$_DFF_P_``
   * - func
     - tt_025C_1v80
     - setup
     - asynchronous
     - 7.769
     - ``u_core_reset.u_sync.u_stage1``
     - ``g_core[4].u_snoop_queue.read_ptr[0]$_DFFE_PP0P_``
   * - func
     - tt_025C_1v80
     - setup
     - ring_clk
     - 27.597
     - ``ring_in_valid``
     - ``u_ring.u_clock_gate.u_cell``
   * - func
     - tt_025C_1v80
     - hold
     - clk
     - 0.212
     - ``g_core[5].u_ingress.g_entry[7].word[7]$_DFF_P_``
     - ``g_core[5].u_ingress.g_entry[0].word[8]$_DFF_P_``
   * - func
     - tt_025C_1v80
     - hold
     - asynchronous
     - 0.221
     - ``u_ring.u_register_reset.u_sync.u_stage1``
     - ``u_ring.u_node.beat[1]$_DFFE_PP0P_``
   * - func
     - tt_025C_1v80
     - hold
     - ring_clk
     - 0.309
     - ``u_ring.u_node.g_slot[2].core[2]$_DFFE_PP0P_``
     - ``u_ring.u_bridge.held_slot[8]$_DFF_PP0_``
   * - func
     - ff_n40C_1v95
     - setup
     - clk
     - 4.417
     - ``core0_ack_valid``
     - ``u_north_gate.u_cell``
   * - func
     - ff_n40C_1v95
     - setup
     - path delay
     - 7.976
     - ``slice_id``
     - ``u_tracker.g_entry[4].u_entry.request_class[1]$_DFF_P_``
   * - func
     - ff_n40C_1v95
     - setup
     - asynchronous
     - 9.408
     - ``u_core_reset.u_sync.u_stage1``
     - ``g_core[4].u_snoop_queue.read_ptr[0]$_DFFE_PP0P_``
   * - func
     - ff_n40C_1v95
     - setup
     - ring_clk
     - 28.300
     - ``ring_in_valid``
     - ``u_ring.u_clock_gate.u_cell``
   * - func
     - ff_n40C_1v95
     - hold
     - clk
     - 0.108
     - ``u_tracker.g_entry[5].u_entry.blocker[4]$_DFFE_PP_``
     - ``u_tracker.g_entry[17].u_entry.blocker[4]$_DFFE_PP_``
   * - func
     - ff_n40C_1v95
     - hold
     - asynchronous
     - 0.146
     - ``u_ring.u_register_reset.u_sync.u_stage1``
     - ``u_ring.u_node.beat[1]$_DFFE_PP0P_``
   * - func
     - ff_n40C_1v95
     - hold
     - ring_clk
     - 0.169
     - ``u_ring.u_node.g_slot[2].core[2]$_DFFE_PP0P_``
     - ``u_ring.u_bridge.held_slot[8]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - path delay
     - 0.625
     - ``rst_n``
     - ``g_core[4].u_snoop_queue.count[2]$_DFF_PP0_``
   * - shift
     - ss_100C_1v60
     - setup
     - clk
     - 15.620
     - ``ring_in_valid``
     - ``u_ring.u_clock_gate.u_cell``
   * - shift
     - ss_100C_1v60
     - hold
     - clk
     - 0.516
     - ``u_pipe.copy2_data[73]$_DFF_P_``
     - ``u_ring.u_bridge.core_enable[0]$_DFF_PP1_``
   * - shift
     - tt_025C_1v80
     - setup
     - path delay
     - 4.884
     - ``rst_n``
     - ``g_core[4].u_snoop_queue.count[2]$_DFF_PP0_``
   * - shift
     - tt_025C_1v80
     - setup
     - clk
     - 17.424
     - ``g_way[6].u_sram.u_macro``
     - ``u_pipe.s2_data[76]$_DFF_P_``
   * - shift
     - tt_025C_1v80
     - hold
     - clk
     - 0.212
     - ``g_core[5].u_ingress.g_entry[7].word[7]$_DFF_P_``
     - ``g_core[5].u_ingress.g_entry[0].word[8]$_DFF_P_``
   * - shift
     - ff_n40C_1v95
     - setup
     - path delay
     - 6.655
     - ``rst_n``
     - ``g_core[4].u_snoop_queue.write_ptr[0]$_DFFE_PP0P_``
   * - shift
     - ff_n40C_1v95
     - setup
     - clk
     - 18.060
     - ``g_way[6].u_sram.u_macro``
     - ``u_pipe.s2_data[76]$_DFF_P_``
   * - shift
     - ff_n40C_1v95
     - hold
     - clk
     - 0.108
     - ``u_tracker.g_entry[5].u_entry.blocker[4]$_DFFE_PP_``
     - ``u_tracker.g_entry[17].u_entry.blocker[4]$_DFFE_PP_``

Rule report
-----------

The head of the hand-off rule report, ``barbtail_dir.rules.rst``, as ``make
rule-report`` wrote it in the release run::

    - Run: a9b73702698e
    - Layout: ``barbtail_dir.final.def``, SHA-256 ``f352a71eb044da79f34371f2ed7f72e39980518ef59b2017b60e60167f12a805``
    - Result: 3 passed, 0 failed
    1. Clock trunks on met3-met4
    - Trunk nets: 1093; leaf nets: 2939; register and macro clock pins: 7395
    - Trunk shapes checked: 74073, of which pin access: 31588
    - Shapes outside met3-met4 beyond pin access: 0; unrouted trunk nets: 0
    - Result: PASS
    None.
    2. An empty site beside every padded cell
    - Padded masters: 193; padded cells: 19719
    - Sides without an empty site: 0; padded cells off the rows: 0
    - Result: PASS
    None.
    3. No shape on a reserved met4 track outside the macros
    - met4 shapes checked: 93415; cell masters with met4 shapes: sky130_fd_sc_hd__probe_p_8, sky130_fd_sc_hd__probec_p_8
    - Shapes in a reserved band: 0
    - Result: PASS
    None.

Hand-off views
--------------

``make handoff`` wrote the views with the manifest below and passed every
check of the views (Liberty ports and clocks, the abstract's pins and
reserved tracks, both SDCs, the six models against the block's own timing,
and the committed pin map against the final layout). Every view has the
SHA-256 of the same view built from ``route-24-k`` on the working build, but
the SPEF files, whose only difference is the date in their header, and the
rule report, which names its run::

    run a9b73702698e
    file                                     view     scope                       bytes  sha256
    barbtail_dir.gds                         GDS      -                       144998848  f8dc4f906fa9f241bd6c47aab7bf0dc7b08f9870202189aa3f6c82cfd5953cd7
    barbtail_dir.lef                         LEF      -                         3269467  1d13b31b2a20b8196b1d532494eb115e8d0c245bb1b403ac1fd5b6293d243e02
    barbtail_dir.v                           netlist  -                         9001005  579c9c2fd2dc91fffa9272b227e8215c61f091c1c5b0669e93b70de895a93def
    barbtail_dir.rules.rst                   rules    -                            2923  3c7d8de46a805eb14537b1c7391442485ed6b3710a4fcfef51cc40c11e499350
    barbtail_dir.func.sdc                    SDC      func                         5839  64e964c55f82fe1d5db8131af218cc60a8fe176401f75a16776da59ac0874b81
    barbtail_dir.shift.sdc                   SDC      shift                        4174  8085527fa704d9e09836252cdffcc27f2d466563eceffaf3a6a006dfdac23b0f
    barbtail_dir_ss_100C_1v60.spef           SPEF     ss_100C_1v60            115936844  d313aa5bbaede4180851410d0745f9ae62156141a35d04fb498658aeb59ad48c
    barbtail_dir_tt_025C_1v80.spef           SPEF     tt_025C_1v80            113406236  15ab82445a8ab1c9a0d94427aa168617b92ffcb0fb54fcc2f331a173a2db669b
    barbtail_dir_ff_n40C_1v95.spef           SPEF     ff_n40C_1v95            111575085  ea522d27c0543f267ca4e128742aa0b6b8adddb4c7b8b3adc0fe7794ef390e11
    barbtail_dir_func_ss_100C_1v60.lib       Liberty  func/ss_100C_1v60          536398  adc319cd49c4b8565bc04ecd3c5ecf032e2eec80510844cbe6aba5f5759ecca4
    barbtail_dir_func_tt_025C_1v80.lib       Liberty  func/tt_025C_1v80          536262  0d793f8e0adb2d06bc193352b7dc56d84bedc33a5fcdccf100687ec06367b803
    barbtail_dir_func_ff_n40C_1v95.lib       Liberty  func/ff_n40C_1v95          536267  c667cfe82b8dcb7f3d268b108ae37469e6a8e404207ef35898c0d3b2bca8468d
    barbtail_dir_shift_ss_100C_1v60.lib      Liberty  shift/ss_100C_1v60         535353  4d607d836e2e2859151ea0795f071cb80c876ffc1676d75d3f23fc0fdbb2301c
    barbtail_dir_shift_tt_025C_1v80.lib      Liberty  shift/tt_025C_1v80         535215  5ffb6acc7033a33e06ef1c764ae4e174e47eea068b1625b9c0e534994bb6b967
    barbtail_dir_shift_ff_n40C_1v95.lib      Liberty  shift/ff_n40C_1v95         535220  08b6ece759798e5fa0756c82d9dd3c8723ed815792108db143da8e3e9fd2380f

What failed or went unchecked
-----------------------------

- Nothing failed in the release run. A dress rehearsal on commit b1007a0
  (run ``signoff-24-f``, ``make signoff`` in 65 minutes and ``signoff run
  --release`` in 29) passed the same way and rebuilt the same DEF. The
  release commit differs from it by the hand-off rule report document, the
  pin map and its check, the worst-path table, the integration notes and the
  views running three at a time.
- The Murphi models (``make model``) are not part of ``make signoff`` and
  were not run for the release; their last run is in the protocol models
  document.
- The cases that show each own check failing on a damaged input are not
  part of ``make signoff``. They were run on the working build of the same
  layout before the release: ``handoff-cases``, ``layout-checks-cases``,
  ``gds-case``, ``abstract-case``, ``check-floorplan-case``,
  ``check-power-sources-case``, ``check-place-cases``, ``reset-x-case``,
  ``scan-shift-case``, ``bench-strap-case``, ``idle-power-case`` and
  ``gate-check-cases`` all passed. The skew check's case no longer ran on
  this layout: the delay cell that it swaps in shorted to the routed wires
  in extraction (ODB-0390), so the check crashed instead of failing with its
  own lines. Its damage script now also takes up the wires of that cell's
  nets (a commit after the release), and the case passes.
- Sign-off's ``faults``, ``levels``, ``frozen`` and ``rebuilt`` checks had
  nothing to judge.

Open at the release
-------------------

- The own skew check had 5 ps of margin at ss (0.595 of 0.6 ns).
- The flow's own final timing read -0.054 ns where sign-off read +0.127 ns,
  on the request-gate enables of the tracker entries.
- The Liberty models gave only the latest clock-to-output, so a chip hold
  check on a block output was optimistic by up to 0.527 ns at ss.
- The own skew check read clock arrivals about 0.25 ns later at ss than the
  models' insertion delay with the 5% derate applied, and the cause was not
  found.
- Mutant 0 survived the bench, and 106 and 109 (unit gate enables held at 1)
  were caught only by ``make gate-check``, which sign-off's bench does not
  run.
- The miss-time bound of the interface specification was loose (8.8 million
  cycles against 537 measured), and the per-stage checks carried the test.

Release 1.0.1 answers the first four items (run record Release 1.0.1).
