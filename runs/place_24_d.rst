Placement after the waiter-order change
=======================================

The review after placement showed that a waiting head whose core is disabled,
or which may take no tracker entry, stays the longest waiter on its line and
holds back every later head (finding P5). Commit 2c2d5e7 lets such a head give
way. We rebuilt synthesis and the flow through placement on that commit
(``make synth place place-report trial-route THREADS=8``) to see what the
change and the new netlist cost.

::

    func: setup 0.172 ns, tns 0.00 ns at ss; hold 0.167 ns, tns 0.00 ns at ff
    shift: setup 0.954 ns, tns 0.00 ns at ss; hold 0.167 ns, tns 0.00 ns at ff
    trial route worst setup slack -1.007 ns
    Tightest area (1849.2, 1186.8) (1876.8, 1214.4) um: 120% of what detailed routing can fill

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - placed setup, ns
     - placed hold (ff), ns
     - shift setup, ns
     - trial route setup, ns
     - trial route TNS, ns
   * - ``place-24-c`` / ``route-24-c`` (08fe436)
     - 35,376
     - +0.489
     - +0.138
     - +3.147
     - -0.377
     - -23.31
   * - ``place-24-d`` / ``route-24-d`` (2c2d5e7)
     - 35,293
     - +0.172
     - +0.167
     - +0.954
     - -1.007
     - -433.10

Placed setup still meets the target of -0.64 ns. The worst placed path is now
the set search (``u_tracker.lookup_select`` to ``u_pipe.s1_waiter_index``),
and the worst shift path is the recovery bound of ``rst_n`` through the
bypassed synchronizer, 9.29 ns against 10 ns. After the trial global route the
worst path runs from core 5's queue read pointer through the line search and
pick to the tracker allocation and core 4's queue count, the 1.8 mm path of
finding L4 of the review. The change adds one AND term to the order logic on
that path, and the placement moved as well, so the two effects are not
separated here.

What follows: the queue-to-pick path has to be shortened before routing
(head registers beside the tracker, finding L4), and the trial route figure is
the one to judge that change by. Hold and skew were not measured with a clock
tree, and no detailed routing was run.
