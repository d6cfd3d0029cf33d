Closure: snoop release, set wait queues, ready order and the slice strap
========================================================================

Run ``route-24-k`` is the layout of the closure change (commit 8b46f58 for
the RTL, constraints and flow; ``make finish THREADS=8`` and ``make gds``
from synthesis on), and ``signoff-24-e`` the whole run of ``signoff run
signoff/barbtail_dir.toml --record -j 8`` on it in modes ``func`` and
``shift``, on the bench of commit 3082532. The run took 28 minutes, DRC
alone 28 of them, and wrote ``runs/signoff.csv``. The RTL changed for P2 (snoop
release), P3 (set wait queues), P4 (ready order) and S1 (the ``slice_id``
strap); the flow took the frozen outline as settings, repairs the pin access
of clock trunks and adds 360 spare cells.

::

    SIGNOFF PASS barbtail_dir: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  goals        5 of 5 items passed
    PASS  slack        45 of 45 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-24-h`` / ``signoff-24-c``
     - ``route-24-k`` / ``signoff-24-e``
   * - setup, ``func`` at ss (sign-off / flow)
     - +0.263 / +0.072 ns
     - +0.127 / -0.054 ns
   * - setup, ``shift`` at ss (sign-off)
     - +2.500 ns
     - +0.625 ns (reset recovery under the 10 ns bound)
   * - hold at ff, ``func`` and ``shift`` (sign-off)
     - +0.107 ns
     - +0.108 ns
   * - clock skew, sign-off ``clock_skew_ns`` / own check at ss
     - 0.446 / 0.522 ns
     - 0.568 / 0.595 ns
   * - port skew / clock latency at ss
     - 0.241 / 4.98 ns
     - 0.241 / 4.72 ns
   * - cells synthesized / placed (with tree, repair, spares, antenna)
     - 35,422 / 59,311
     - 39,550 / 67,258
   * - registers
     - 7,149
     - 7,379
   * - clock buffers / tree levels
     - 3,524 / 14
     - 3,846 / 14
   * - power, workload (macros, clock)
     - 89.83 mW (57.25, 10.09)
     - 91.32 mW (57.25, 10.42)
   * - idle power, own check
     - 2.09%
     - 1.89%
   * - IR drop
     - 0.711%
     - 0.719%
   * - utilization at floorplan / final
     - 44.98% / 49.75%
     - 45.45% / 50.72%
   * - router violations / DRC / LVS
     - 0 / 0 / clean
     - 0 / 0 / clean
   * - lookup rate, workload
     - 99.4
     - 99.4 (with ``slice_id`` = 1)
   * - uncontended hit latency
     - 6 cycles
     - 6 cycles
   * - final acknowledge to grant, worst of all runs
     - 6 cycles (six grants due together)
     - 3 cycles (``bench_max_final_ack_grant_worst_cycles``)
   * - worst miss time in ``misstime`` / its bound
     - not measured
     - 537 cycles / 8,841,300 cycles
   * - coverage, lines / branches
     - 99.78% / 99.69%
     - 100% / 100%
   * - mutants caught, all / control
     - 93.3% / 90.0% (survivors 0, 28, 103, 106)
     - 93.3% / 90.0% (survivors 0, 7, 106, 109)
   * - rule report
     - 2 passed, 1 failed (4 trunk stubs)
     - 3 passed

The tracker grew by about 3,700 cells for the snoop release and the ready
order (a count of held entries or ready groups ahead in every entry), and the
utilization rose by 0.5 points at the frozen outline. Every own check was
run on the same final DEF (it equals, byte for byte, the one of the
integration build on which the own checks ran): scan shift through 8 chains
of 922 and 923 flops (0.11%), four-state reset, utilization, rule report,
idle power, clock skew, the floorplan check (18 passed), equivalence of the
final netlist, and ``make gate-check`` with its four cases failing.

Worst paths
-----------

The ten worst setup endpoints of ``clk`` in ``func`` at ss, and the five
worst hold endpoints at ff, from ``make worst-paths`` on the sign-off run's
database and parasitics (required, arrival, slack in ns)::

    u_tracker.g_entry[8].u_entry.u_request_gate.u_cell/GATE    14.59   14.46    0.13
    u_north_gate.u_cell/GATE                                   13.31   13.11    0.19
    u_tracker.g_entry[18].u_entry.u_request_gate.u_cell/GATE   14.89   14.66    0.23
    u_tracker.g_entry[10].u_entry.u_request_gate.u_cell/GATE   14.81   14.56    0.25
    u_tracker.g_entry[1].u_entry.u_request_gate.u_cell/GATE    14.82   14.56    0.26
    u_tracker.g_entry[5].u_entry.u_request_gate.u_cell/GATE    14.90   14.63    0.26
    u_tracker.g_entry[19].u_entry.u_request_gate.u_cell/GATE   14.81   14.55    0.26
    u_tracker.g_entry[3].u_entry.u_request_gate.u_cell/GATE    14.92   14.64    0.28
    u_tracker.g_entry[16].u_entry.u_request_gate.u_cell/GATE   14.93   14.63    0.30
    u_tracker.g_entry[2].u_entry.u_request_gate.u_cell/GATE    14.90   14.60    0.31

    u_tracker.g_entry[17].u_entry.blocker[4]/SCD                1.74    1.84    0.11
    g_core[5].u_ingress.g_entry[0].word[8]/SCD                  1.75    1.86    0.11
    u_tracker.g_entry[23].u_entry.blocker[4]/SCD                1.74    1.85    0.11
    g_core[3].u_ingress.g_entry[4].word[13]/SCD                 1.71    1.82    0.11
    u_pipe.s1_freed[23]/SCD                                     1.68    1.79    0.11

Nine of the ten setup endpoints are the enables of the tracker entries'
request gates. The path starts at a queue's read pointer, runs through the
line search of the six heads, the pick and the allocation, and ends at a
clock gate whose clock arrives 2.4 ns ahead of the registers' (4.8 ns), so
it has the least of the cycle. It was the tightest path before the change as
well. The hold endpoints are scan inputs between neighbouring flops.

What failed on the way
----------------------

- The first placement of the RTL with P2 to P4 read +0.020 ns; the ready
  order first decided the issue inside the entries and missed the
  synthesis estimate by 0.44 ns, and was moved to a per-core flip-flop. The
  full flow then gave +0.221 ns at placement and +0.068 at global route.
- The bench's waiter-chain test failed with the new RTL: the first waiter
  was a request of the holders' own core, so its victim snoop was held by
  the snoop release, which the test did not allow for. The waiters now come
  from other cores and the fillers are freed before the holders.
- The reference model kept a way busy until L2 took the holder's request,
  where the specification frees the entry once its request is loaded into
  the L2 output; it reported a victim that the RTL rightly took. The model
  was fixed and the case became a directed test. It also expected a held
  entry's snoop at issue + 6 whenever the snoop port was busy (``stress``
  seeds 21, 22, 23 and 28).
- The committed power fragment named east feed points at x = 2870.860; the
  power stage writes 2871.320 at the frozen die edge, and the fragment was
  written again from it.

Not checked or open
-------------------

- The flow's own final timing reads -0.054 ns where sign-off reads +0.127 ns;
  the ECO's repair made no change to the request-gate paths.
- The clock skew is close to its limit: 0.595 ns in the own check at ss
  (limit 0.6 ns), from the larger tracker.
- Mutant 7 (one bit of the tracker's free-entry count stuck at 0) and mutant
  0 (a wake compare of entry 19 stuck at 1) survive the bench. Mutants 106
  and 109 hold a unit gate enable at 1 and change no port; ``make
  gate-check`` fails on both changes, but sign-off's count does not see it.
- Sign-off's DRC does not check density, and the SRAMs are black boxes to
  DRC and LVS.
