Ring crossing resets
====================

Two faults of the register ring's crossing were found in the RTL of release
1.4, and release 1.5 mends both in one change, laid out once as a new layout
of the full outline (and of the compact outline) at 8 threads.

The faults
----------

A counter read in the first frames after a ring reset returned 0. The ring's
copies of CE_COUNT, DE_COUNT and PROTO_COUNT were cleared by the node's reset,
which is the ring reset, and were refilled only by the counter transfer that
follows the link reset, about ten ring cycles later. On the release 1.4 RTL
the new run ``ring_counts`` fails::

    BENCH FAIL cycle 987: register 0x12 reads 0 in the first frame after a ring reset, expected 5

A reset of one domain cleared one end of each handshake asynchronously while
the other domain ran. ``either_rst_n`` fed the link reset synchronizers of
both sides, which asserted at once, so the core end's request synchronizer
and acknowledge, whose exclusive-or is the load enable of the core copy and
the D term of ``inject_valid``, cleared at two instants that nothing related.
No zero-delay simulation shows it. The runs ``ring_reset_skew`` and
``core_reset_skew`` clear one end of a handshake 100 ps before the other, tied
to the moment the reset reaches the flip-flop, and on the release 1.4 RTL
they fail::

    BENCH FAIL cycle 297: inject_valid pulsed at 3807.540 ns, after ring_rst_n fell
    BENCH FAIL cycle 716: INJECT command taken at the ring edge at 9184.870 ns with program_request held at 0

The first re-arms the last INJECT command on a ring reset alone; the second
takes a pending INJECT command on a core reset alone with no transfer to carry
it. With the skew set to 0 ps both pass on the release 1.4 RTL.

The mend
--------

- The counter copies are cleared only by the core reset, taken to the ring
  clock through a catch and a two-stage synchronizer, so they clear on a ring
  edge and keep their values through a ring reset.
- The two transfer registers (the program bundle and the counter bundle)
  have no reset, so they change only when a transfer starts.
- Each end of each handshake is cleared by a link reset launched from a
  register of its own clock. The receiving end clears first and is released
  only after it has seen the sending end cleared (``barbtail_link_leader``),
  so a toggle that the sending end drops as it clears never reaches a running
  receiver.
- The programmed registers and the INJECT command clear on a ring edge, so the
  held bundle never samples them while they clear. The frame logic and the
  ring outputs keep the ring reset at once.

The specification's section Resets of the crossings gives every reset with the
edges at which it is asserted and released; the crossing reasons of the
sign-off configuration say the same. One reader with only the specification
and the interface specification reviewed the new plan; the findings are rows
Y1 to Y10 of the design review. Two changes of the RTL followed before the
first layout: the programmed registers' reset samples the ring reset's own
synchronizer output rather than the port, and the link cause is caught
before it is synchronized, since the flow's setup check stopped on the plain
synchronizer's first stage as an unconstrained endpoint (run ``place-85-g``).

Layout at 85 MHz
----------------

The new netlist (40,380 synthesized cells against 40,247, sign-off's count)
placed differently, and the
grade's pick path from the ingress read pointers to the tracker's gate
enables, which release 1.3 closed with +0.081 ns, missed:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - routed, before the ECO
     - after the ECO
   * - ``route-85-f`` (release 1.4's netlist, rebuilt)
     - none
     - +0.276 ns
     - +0.081 ns
   * - ``route-85-g``
     - none
     - -0.060 ns
     - -0.216 ns
   * - ``route-85-h``
     - setup repaired again on the routed wires, with buffers
     - -0.060 ns
     - -0.410 ns (TNS -74.03 ns)
   * - ``route-85-i``
     - setup repaired again on the routed wires, sizes only
     - -0.060 ns
     - -0.238 ns
   * - ``route-85-j``
     - sizes only in the ECO's functional repair, and the routed nets of paths within 0.25 ns kept
     - -0.060 ns
     - +0.004 ns

The routed design of ``route-85-g`` had a ``clkinv_4`` driving a gate-enable
net of 0.134 pF (0.463 ns of slew, 0.509 ns of gate setup) behind an
``inv_16`` whose 0.375 pF net took 0.6 ns of wire. The ECO's functional repair
read +0.042 ns with its new buffers, but their wires came out longer once
routed: in the final path a new ``inv_16`` drove 0.35 pF to a tracker request
gate. A diagnostic line showed the functional setup still at +0.030 ns after
the reset repair on estimates, so the loss came from the routes. The ECO also
took 0.195 ns from ``route-85-f`` the same way. In ``route-85-j`` the
functional repair only sizes cells, and the 428 routed nets of the functional
paths within 0.25 ns of failing keep their wires through the reset repair, the
hold repair and the route of the changed nets; the shift bound ends at
+0.033 ns and the route has no violation.

Sign-off of ``route-85-l``
--------------------------

``route-85-j`` failed one check of the grade's whole sign-off::

    fail slew/func/tt_025C_1v80: 151.68 ps (at most 150), u_tracker.g_entry[11].u_entry.ahead[4]$_DFFE_PP_/CLK; 4 of 7427 pins over

The four pins hang straight on a tracker gate copy (``sdlclkp_1``), which the
ECO's repair of slow pins did not size, since it sized only leaf buffers.
Sizing every gate above slow pins, leaves included, cost 0.031 ns of setup
(``route-85-k``, -0.027 ns); sizing only the gates that drive slow pins
themselves (two) gave ``route-85-l`` at +0.025 ns in the flow.

On ``route-85-l``, ``barbtail_dir_85`` ended in SIGNOFF PASS (``record-85-l``,
29 checks passed, record written) with +0.027 ns of setup at 11.76 ns, 98.69 mW
and 0.766% of drop, and ``barbtail_dir``'s record checks passed
(``record-78-l``: +0.785 ns in ``func`` at 12.82 ns, +0.049 ns in ``shift``,
92.61 mW). The own checks pass: scan shift through chains of 928 and 929,
reset-x, rule report 3 of 3, utilization 50.73%, skew 0.559/0.298/0.185 ns,
clock tree 1,174, idle power 2.13% and 2.12%, gate check, equivalence of the
final netlist, and the gate copies' case.

The mutant check passes with 86.7% of all mutants (26 of 30) and 90.0% of the
control mutants. Besides survivor 0 and the unit gate enable held at 1
(107), four mutants of the crossing resets survive the sign-off bench (11, 16,
23, 104). The ring reset testbench's runs ``core_reset_copies`` and
``testmode_ring_reset`` kill all four (``make bench-ring-reset-faults``).

The hand-off's SDC check then failed on the shift SDC: through the test_mode
bypass the ring reset reaches ``u_ring.u_program_reset``'s first stage, a data
input that a port without an input delay leaves unconstrained. Both reset
ports now have an input delay of zero under their 10 ns bound in ``shift``;
sign-off's sdc, constrained, exceptions and slack checks pass with it and the
shift slack is unchanged (+0.049 ns).

Compact outline
---------------

The compact outline was laid out again with the same ECO (``route-c-j``). No
functional path there is within 0.25 ns of failing, so no route is kept and
no gate is sized; its ECO route ends with no violation (that of
``route-c-g`` left violations at two band corners), with three slew or
capacitance faults left. Its shift reset
bound fails by 2.861 ns on 309 core-reset pins (``route-c-g``: +0.094 ns), and
the ECO's repair at normal effort inserted nothing. The path from ``rst_n``
to ``g_core[1].u_snoop_queue.snp_data[28]`` runs through 54 slew buffers
that repair strung between 7 of the reset tree's buffers (13.3 ns of arrival
against the 10 ns bound).
Its own checks: clock tree 1,666 (at most 1,500), skew 0.792/0.423/0.271 ns
(missed at ss), rule report 2 of 3 (105 trunk shapes off met3-met4), scan and
reset-x pass, equivalent.

What was not run
----------------

- The skew runs model the program handshake's two ends and the order of the
  counter handshake's link resets; the counter bundle's own skew case has no
  test.
- No SDF-annotated gate-level run.
