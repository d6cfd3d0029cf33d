Speed grade 85 MHz
==================

The 85 MHz grade closes the block's one layout at 11.76 ns, so that it signs
off as ``barbtail_dir`` (78 MHz) and ``barbtail_dir_85`` (85 MHz). This record
gives the measurement of release 1.2 at the grade, the fixes and the runs that
decided them. The plan is in the specification, section Speed grade: 85 MHz,
and its review in the design review, section Review of the 85 MHz grade.

Release 1.2 at 11.76 ns (``grade-85-a``)
----------------------------------------

Timing only, on the database and parasitics of release 1.2's sign-off of its
ECO layout (run ``release-1.2``), with the grade's constraints::

    SIGNOFF_OUT=<release 1.2 sign-off folder> PATHS_CORNER=ss PATHS_SDC=constraints/barbtail_dir_85.func.sdc \
        PATHS_COUNT=3000 openroad -no_splash -no_init -exit scripts/worst_paths.tcl

    tns max -39.71
    wns max -0.61

230 endpoints miss at ss, every one at the end of the path from the queue
heads through the tracker search and pick (table in the specification). The
worst, read stage by stage::

    g_core[0].u_ingress.read_ptr[2]/CLK                        4.310
    read_ptr[2]/Q                                              5.083
    pointer decode (inv, inv, nand3, inv, inv_6, inv_8, fanout 19)   5.924
    8:1 head select (a22o, nor2, nand2) and buffering           7.749
    same-line compare, tracker search, pick, allocation       14.320  u_request_gate/GATE
    u_request_gate/CLK (tracker unit gate, 2 buffers)           2.472 + 11.760
    request registers behind it (gate, clkbuf_16 x 3)           4.238
    slack                                                      -0.612

The request gate takes its clock 1.77 ns (four stages) before its registers,
and its enable loses that time. The decode of the binary read pointer costs
0.84 ns at the start of every failing path.

Fixes and trials
----------------

Synthesis at the grade's constraints (commit 55de896 onward) estimated
+0.13 ns at 11.76 ns, with 40,255 cells and 7,409 registers, against
+0.30 ns at 12.82 ns, 39,545 cells and 7,379 registers for release 1.2's
RTL. The 30 registers are the one-hot read pointers, and the estimate's latest
path moved from a read pointer to the pipeline's ECC decode (S2 to S3). Placement
(``place-85-a``, ideal clocks, scan, OCV and uncertainty) read +0.182 ns at
ss, inside the plan's 5% of 11.76 ns.

The gates' clock was weighed on that placement with the tree stage run twice:

.. list-table::
   :header-rows: 1

   * - run
     - gate copies
     - tree stage worst setup at ss
     - worst endpoint
   * - ``tree-85-a``
     - 123 gates, 660 copies
     - +0.479 ns
     - ``core3_ack_valid`` to the south unit gate
   * - ``tree-85-b``
     - none
     - +0.273 ns
     - ``core5_req_valid`` to the south unit gate

With the one-hot pointer alone the gate enables no longer bound the tree
stage, but the request gates still read only +0.65 ns there against the
routed layout's loss of 0.2 to 0.4 ns, and the copies leave the port paths
into the unit gates as the only limit. ``tree-85-a`` went on to routing.

``route-85-a`` routed with 0 violations (global route +0.283 ns, final
+0.184 ns at 11.76 ns and +0.080 ns of hold in the flow). Sign-off's timing
(``slack-85-a``) passed in ``func`` at both grades but failed the resets'
bound in shift::

    fail recovery/shift/ss_100C_1v60: -1.118 ns (at least 0), rst_n to g_core[0].u_snoop_queue.snp_data[27]$_DFF_PP0_/RESET_B; 73 of 1588 endpoints miss

The bypassed reset paths read +0.80 ns on the tree stage's placement estimate
and 1.9 ns later on routed wires, and no repair looks at them in shift. The
ECO stage now repairs them with the mode port high (commit 84a1ab1). In
``route-85-b`` it took them from -1.123 to +0.213 ns, and sign-off's timing
(``slack-85-b``) passed every item at both grades: worst setup +0.187 ns at
11.76 ns and +0.238 ns at 12.82 ns, hold +0.080 ns.

Power of the copies (``route-85-b``)
------------------------------------

The whole sign-off of ``barbtail_dir`` on ``route-85-b`` (``signoff-85-c``)
passed 29 checks, but the workload power at 78 MHz came out at 95.165 mW,
5.5% over release 1.2's 90.17 mW against a 5% target. Sign-off's power per
instance, without the macros' assumed 24 mW:

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.2
     - ``route-85-b``
   * - clock buffers
     - 10.36 mW
     - 12.78 mW
   * - clock gates
     - 0.42 mW
     - 2.30 mW
   * - registers
     - 6.36 mW
     - 6.45 mW
   * - other standard cells
     - 15.80 mW
     - 16.38 mW
   * - macros
     - 33.24 mW
     - 33.26 mW

The tree levels above a copy run whenever its unit gate is open, where they
ran only while the gate itself was open (2% of the cycles for a queue entry
gate, 4% for a tracker request gate), and every copy's latch clocks each
cycle. The copies now serve only the 48 tracker entry and request gates,
whose enables end the pick path (commit 53ee643).

Layouts ``route-85-c`` to ``-f``
--------------------------------

``route-85-c`` copied the 48 gates (397 copies) and reached +0.397 ns at the
tree stage, but the shift repair stopped with 80 reset ends at -0.867 ns
(RSZ-9933: further steps gained less than they cost). The repair now runs at
high effort with area priced low (commit ec9222c). On ``route-85-d`` it went
from -0.867 to +0.016 ns, the router left 0 violations, and the flow's final
report gives +0.080 ns of setup at 11.76 ns and +0.101 ns of hold.

Sign-off of ``barbtail_dir_85`` on it (``signoff-85-e``), worst paths at ss
and hold at ff:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at ss
     - worst setup path
     - hold at ff
   * - ``func``, 11.76 ns
     - +0.083 ns
     - ``core3_ack_valid`` to the south unit gate
     - +0.101 ns
   * - ``shift``, 40 ns
     - +0.103 ns
     - ``rst_n`` to ``g_core[5].u_snoop_queue.snp_data[19]`` (recovery, 10 ns bound)
     - +0.101 ns

The endpoints that failed in ``grade-85-a``, on the same run's database and
parasitics at 11.76 ns:

.. list-table::
   :header-rows: 1

   * - endpoints
     - release 1.2
     - ``route-85-d``
   * - tracker request gate enables (copies included)
     - -0.612 ns
     - +0.410 ns
   * - tracker entry gate enables (copies included)
     - -0.481 ns
     - +0.377 ns
   * - ``ready_flag``, ``first_free``, ``inflight``
     - -0.351 ns
     - +0.442 ns
   * - ``completion``, ``lookup_select``, ``owed``
     - -0.192 ns
     - +0.431 ns
   * - ``u_pipe_gate``
     - -0.180 ns
     - +0.622 ns

The worst paths left at 85 MHz are the core inputs into the unit gates and
the snoop queues, which count from the grade's 5.32 ns budget.

The whole sign-off of ``barbtail_dir_85`` on ``route-85-d`` passed 28 checks
(DRC, LVS, mutants and power among them) and failed one::

    fail slew/func/tt_025C_1v80: 150.37 ps (at most 150), u_pipe.s3_data[50]$_DFF_P_/CLK; 18 of 7409 pins over

The ECO had listed 57 pipeline clock pins over 0.23 ns at ss with only
``clkbuf_16`` above them, which it could not upsize. ``route-85-e`` gave the
37 slow pins of that leaf one new ``clkbuf_16`` at their centre, and they read
159.17 ps (37 pins over), since they spread along the pipeline. ``route-85-f``
gives them three new leaves, one for each group within 120 um, and sign-off's
clocks check passes (``clocks-85-f``). Setup and hold in the flow are those of
``route-85-d`` (+0.081 and +0.101 ns).
