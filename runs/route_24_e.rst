First routed design
===================

We added the clock tree, global route, detailed route, ECO and finishing
stages (commit f048263) and ran them on the placement of run ``place-24-d``
(``make finish THREADS=8``, about 2 minutes from placement to the final DEF).
Sign-off then judged the layout and timing groups of the routed DEF
(``signoff run signoff/barbtail_dir.toml --only
placement,macros,grid,routing,antenna`` and ``--only
corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``).

Two things had to be mended before the route was clean:

- Chains 5 and 6 began on ring-domain flops. The scan input is timed from the
  core clock's mean arrival (about 6 ns after the tree), and into a ring flop
  that path falls under the 10 ns crossing bound, which leaves out the flop's
  clock latency but not the port's. It read -1.31 ns after the tree. Chains
  now begin on a core-clock flop as well as end on one.
- The router left one met1 spacing violation between a VDD rail and the macro
  ``g_way[4]``. The rail on the row boundary at y = 987.36 um overlaps the
  macros' top edges (987.50 um), and the grid started it 1.15 um inside the
  outline. The power stage now cuts such rail ends back to the macro's side
  (two rails), and the router finished with no violation.

Sign-off on the result::

    PASS  placement, macros, grid, antenna, routing
    fail slew/func/ss_100C_1v60: 382 pins over; worst u_tracker.g_entry[6].u_entry.u_request_gate.u_cell/SCE 1.184 ns (at most 0.75)
    fail port_buffers: 4 ports meet logic with no buffer or pad between: core2_snp_ready, core3_snp_ready, core4_snp_ready, core5_ack_id[5]
    fail hold/shift/ff_n40C_1v95: -0.056203 ns, u_ring.u_bridge.held_slot[0]$_DFF_PP0_/Q to u_ring.u_bridge.slot_table[0]$_DFF_PP0_/D; 34 of 14782 endpoints miss
    figures: setup_slack_ns=0.14929 hold_slack_ns=-0.056203 clock_skew_ns=0.714 clock_latency_ns=5.24

Diagnosis and fixes (commit 157dce6):

- The slew misses are on the ``scan_en`` tree. The repairs after the tree ran
  with the test ports held by case analysis, so their nets were not repaired
  once the cells had moved. The repairs now free both test ports.
- The hold misses are shift-mode paths from core-clock registers into the ring
  domain, which in functional mode cross to ``ring_clk`` and have no hold
  check. With ``test_mode`` free during hold repair the clock mux passes
  ``clk`` too, and these paths get their buffers.
- Setup repair had removed the buffers of four input ports. The ECO stage now
  puts a buffer beside every input pin whose net meets logic (286 inputs had
  more than one load).

.. list-table::
   :header-rows: 1

   * - stage
     - setup, flow's estimate (ns)
     - hold, flow's estimate (ns)
   * - placed (ideal clocks)
     - +0.215
     - +0.081 after the tree
   * - after the tree and repair
     - +0.335
     - +0.081
   * - global route and repair
     - +0.148
     - +0.101
   * - routed, nominal-RC extraction
     - +0.213
     - +0.098
   * - sign-off, max RC at ss / min RC at ff
     - +0.149
     - -0.056 (shift)

Unchecked here: the decks, power, IR drop and the function checks, which the
whole run ``signoff-24-a`` covers. The clock tree has 3,537 buffers, 16 to
20 levels and about 5.2 ns of latency at ss. The registers of one fine clock
gate are spread over up to 650 by 950 um, which is what makes the gated
branches deep.
