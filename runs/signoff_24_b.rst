Second whole sign-off, and the routed layout of commit 539eb9d
==============================================================

Run ``route-24-g`` is the layout of commit 539eb9d (``make finish`` and
``make gds`` from a clean build), and ``signoff-24-b`` the whole run of
``signoff run signoff/barbtail_dir.toml --record`` on it, in both modes. It
took 25 minutes on 8 jobs; DRC alone took 24 minutes of that, LVS 14.

Changes in the layout since ``route-24-f``
------------------------------------------

Each was judged on the flow's final figures and the own checks of the routed
DEF (``make rule-report clock-skew``), on the same placement.

.. list-table::
   :header-rows: 1

   * - change
     - rule report
     - ``clk`` skew at ss (own check)
     - final setup / hold (ns)
   * - as ``route-24-f``, rebuilt (flow of commit ec4d7c4)
     - trunks: 1,853 shapes below met3 beyond pin access on 972 trunk nets; padding: 33 sides
     - 0.677 ns (fail)
     - +0.170 / +0.113
   * - clock trunk nets kept on met3-met4 net by net
     - trunks pass; padding: 2 sides (load gates of the antenna cure)
     - 0.704 ns (fail)
     - +0.269 / +0.112
   * - the ECO legalizes cells out of a padded cell's padding
     - 3 passed
     - 0.704 ns (fail)
     - +0.269 / +0.112
   * - the ECO moves late macro clock pins one level up the tree
     - 3 passed
     - 0.464 ns
     - +0.134 / +0.112

Diagnosis of the three:

- Trunks. The global router's clock layer range covers only clock nets that
  reach no register clock pin; every net that drives a clock gate or buffer
  and also a few registers was routed as a signal, on met1 and met2 (the
  guide of ``_00701_`` was met1-met2 only, with a 150 um met2 run). The flow
  now traces the trunk nets from the ports and gives each the met3-met4 range.
- Padding. All 33 sides were antenna diodes, and the two left after the first
  fix were load gates, both placed by the detailed router's antenna cure
  without the padding of their neighbours. The ECO now leaves such cells
  free while it legalizes.
- Skew. The registers spread 0.45 ns at ss; the ``clk0`` pins of the SRAMs of
  ways 0, 2, 4 and 6 arrived up to 0.25 ns after the latest register, each
  fed by a ``clkbuf_4`` whose upper stages were slower on extracted wires
  than the tree builder had estimated. The tree builder's own repair of the
  routed tree (one round, ``-max_skew 0.45``) measured 0.458 ns for the
  registers alone and made it worse (0.634 ns), so its round was undone.

Sign-off
--------

::

    SIGNOFF FAIL barbtail_dir (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  drc     fail rule/ct.1_b: 6 of 'ct.1_b : maximum length of mcon : 0.17um' at (973.47, 1372.49) in barbtail_dir, (973.47, 1391.19) in barbtail_dir, (973.47, 1372.33) in barbtail_dir and 3 more
    PASS  slack   45 of 45 items passed
    figures: setup_slack_ns=0.333 hold_slack_ns=0.108 clock_skew_ns=0.435 clock_latency_ns=5.29
             power_mw=89.95 macro_power_mw=57.25 clock_power_mw=10.12 ir_drop_pct=0.710
             utilisation_pct=49.80 placed_cells=61269 wire_length_um=4653420 router_violations=0

Diagnosis of ``drc``: the six markers are two edges each of three 0.30 um
mcon shapes, on the ``SET_B`` pins of three ``sdfstp_1`` cells of the ring
node (net ``net2754``). The cell LEF gives the first ``SET_B`` port as li1
alone, while the cell's GDS draws an mcon there (6.64 to 6.81 um) under the
pin's met1. The router joined that port with its own ``L1M1_PR`` cut at
6.77 to 6.94 um, and the two cuts merged.

Fix (commits 2ad79d2 and 4b05c43): the flow reads a run-time copy of the cell
LEF in which each li1 port without a cut gets the GDS's cuts that lie inside
it and under the pin's met1. The next run is ``route-24-h`` with
``signoff-24-c``.
