First whole sign-off
====================

The first whole run of ``signoff run signoff/barbtail_dir.toml`` in both modes
on a routed GDS, at commit 26cde18 (the layout of commit 157dce6 and the GDS
merge of ``make gds``). It took 23 minutes on 8 jobs; DRC alone took
23 minutes of that, LVS 14.

::

    SIGNOFF FAIL barbtail_dir (not signed off): 27 passed; failed: drc, slack, record; not applicable: frozen, rebuilt, levels, faults
    FAIL  slack   fail setup/func/ss_100C_1v60: -0.11382 ns (at least 0), core3_ack_valid to u_south_gate.u_cell/GATE; 1 of 14786 endpoints miss
    FAIL  drc     fail rule/npc.2: 2 of 'npc.2 : min. npc spacing ... 0.27um' at (1181.82, 917.87), (1405.84, 289.81)
    ERROR record  runs/signoff.csv has no row for barbtail_dir: run once with --record, and commit it
    figures: power_mw=89.43 macro_power_mw=57.27 clock_power_mw=10.11 ir_drop_pct=0.705
             setup_slack_ns=-0.11382 hold_slack_ns=0.10186 clock_skew_ns=0.725 clock_latency_ns=5.25
             utilisation_pct=49.69 placed_cells=59662 wire_length_um=4674228 router_violations=0

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
lvs, corners, parasitics, electrical, clocks, sdc, constrained, exceptions,
goals.

Diagnosis:

- ``slack``: the miss ends on the enable of the south unit clock gate. The
  gate's clock arrives at 1.9 ns and its registers' at 5.2 ns, so an enable
  has 3.3 ns less than a register input. The flow extracted with the
  platform's nominal rules and saw +0.21 ns. With the kit's maximum-RC rules,
  as sign-off uses at ss, the flow reads -0.60 ns before its ECO and
  -0.13 ns after, with the tracker entry gates (enables through the search
  for the lowest free entry) as the next worst group.
- ``drc``: both markers are where an ``and2_0`` abuts a ``buf_1``. No other
  cell pair broke the rule.
- ``record``: the run table of sign-off figures did not exist yet.

Fixes, judged on the flow's own maximum-RC extraction (commits b29dfb1,
491b14d and 7d1c891):

.. list-table::
   :header-rows: 1

   * - change
     - final setup (ns)
     - final hold (ns)
   * - nominal-RC extraction in the flow (this run's layout)
     - +0.213 (sign-off: -0.114)
     - +0.098
   * - maximum and minimum RC in the flow
     - -0.130
     - +0.099
   * - setup margin 0.6 ns before routing
     - -0.074
     - +0.100
   * - lowest free tracker entry registered a cycle ahead (RTL)
     - +0.112
     - +0.118
   * - ``and2_0`` kept out of synthesis and repair
     - +0.230
     - +0.112

The own clock skew check on the last of these reads 0.567 ns at ss for
``clk`` (limit 0.6 ns, macros' clock pins included) and 0.203 ns for
``ring_clk``. Sign-off's ``clock_skew_ns`` of 0.725 ns is a figure without a
limit in the configuration; its exact definition was not read.
