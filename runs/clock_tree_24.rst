Clock tree plan
===============

Release 1.1 rebuilds the ``clk`` tree from a plan (specification, Clock tree).
This record holds the measurement of release 1.0.1's tree that the plan starts
from, the tree-stage trials that chose its settings, and the routed runs.

Where the buffers and the delay go
----------------------------------

Measured on the final layout of ``route-24-o`` with ``make clock-tree``
(openroad's extraction at ss with maximum RC, late arrivals with the 5%
derate). A branch is the part of the tree below a gate that hangs on the
ungated clock; the unit gates' branches hold their entry gates. A chain buffer
drives exactly one clock buffer and nothing else.

.. list-table::
   :header-rows: 1

   * - branch
     - buffers
     - chain
     - gates
     - registers
     - macro pins
     - gate clock in, ns
     - sink levels
     - sink arrival, ns
   * - ``clk`` trunk
     - 52
     - 21
     - 0
     - 21
     - 0
     -
     - 3 to 15
     - 1.525 to 5.098
   * - north unit gate
     - 724
     - 23
     - 49
     - 1,899
     - 0
     - 1.525
     - 10 to 13
     - 4.623 to 5.273
   * - south unit gate
     - 811
     - 42
     - 49
     - 1,903
     - 0
     - 1.532
     - 8 to 12
     - 4.050 to 5.346
   * - tracker unit gate
     - 1,836
     - 96
     - 73
     - 2,626
     - 0
     - 1.472
     - 6 to 11
     - 2.911 to 5.325
   * - pipeline unit gate
     - 304
     - 23
     - 6
     - 756
     - 16
     - 1.776
     - 10 to 12
     - 4.585 to 5.322
   * - counters, ring copy and counts gates
     - 29
     - 0
     - 3
     - 97
     - 0
     - 3.848 to 4.174
     - 13 to 14
     - 4.955 to 5.110
   * - ring gate and ``ring_clk`` trunk
     - 49
     - 3
     - 2
     - 157
     - 0
     - 1.300
     - 3 to 6
     - 2.142 to 2.877

In all 3,805 buffers (3,119 ``clkbuf_4``, 331 ``clkbuf_8``, 353 ``clkbuf_16``,
one ``buf_1`` and one ``clkinv_1`` of the repairs) and 182 gates for 7,475
clock pins. By level below the port the ``clk`` buffers number 1, 1, 4, 22,
30, 21, 88, 202, 422, 2,149, 753, 54, 30, 15 and 2.

The tree builder's log gives 2,928 leaves for 7,395 ``clk`` pins. Of the
leaves 2,327 drive one register, 836 two and 842 three. The leaves are small
because the registers of one gate lie far apart. A tracker entry's request
gate clocks 43 registers over 371 by 1,180 um, and each of the 72 tracker
entry gates took 21 to 39 buffers. Within 60 um there are seldom two registers
of one gate. A rectilinear spanning tree over the clock pins of each gate
measures 287 mm (162 mm of it over the tracker entries), against 412 mm of
tree wire.

The delay is spent in stages of 0.35 to 0.45 ns at ss. The path to
``g_way[4]`` ``clk0`` runs the root at x = 486 um (0.153 ns), two buffers to
the pipeline gate at the centre (1.776 ns), then seven buffers east and south
to the macro (5.187 ns). A tracker entry gate receives its clock at 2.98 ns
and its registers at about 5 ns, four stages later although they lie within
150 um of the gate's last buffer: the tree is balanced to its slowest branch,
and about 200 buffers only add delay.

Sign-off's power report (``signoff-24-h``, workload at tt) splits the 10.71 mW
of clock network power by where the cells sit:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - mW
   * - buffers below the tracker entry gates
     - 1,711
     - 2.790
   * - buffers below the pipeline's register gates
     - 242
     - 2.020
   * - buffers between the unit gates and the entry gates (four trees)
     - 394
     - 4.626
   * - trunk buffers of both clocks
     - 63
     - 0.647
   * - buffers below the queue entry gates
     - 1,327
     - 0.193
   * - gates
     - 182
     - 0.43

The workload's dumps give each gate's open share: the four unit gates and the
five pipeline register gates 100%, the tracker entries' ``u_gate`` 47%, their
request and outcome gates 4%, the queue and snoop queue entry gates 2%.

Tree trials
-----------

Each trial builds the tree and runs the repairs of ``make cts`` on the
placement of ``route-24-o``, with one change to the settings of release
1.0.1. The figures are the tree builder's (buffers, leaves, levels, latency,
tree skew and slew at ss on its estimate), the setup slack after the repairs,
and the clock network power of the workload at tt, simulated on the trial's
netlist with wires estimated from placement (the same estimate read 12.98 mW
where sign-off read 10.71 mW on the routed release 1.0.1 layout). A dash is
a figure that was not taken.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - buffers
     - leaves
     - levels
     - latency, ns
     - skew, ns
     - setup, ns
     - power, mW
   * - ``tree-24-a``
     - none (release 1.0.1)
     - 3,805
     - 2,928
     - 12 to 15
     - 4.74 to 5.12
     - 0.380
     - 0.442
     - 12.98
   * - ``tree-24-b``
     - gates may be copied
     - 3,444
     - 2,689
     - 11 to 14
     - 4.67 to 5.07
     - 0.401
     - 0.829
     - -
   * - ``tree-24-c``
     - clusters of 32 within 150 um
     - 2,503
     - 1,670
     - 11 to 15
     - 4.74 to 5.24
     - 0.494
     - 0.895
     - 11.70
   * - ``tree-24-d``
     - ``clkinv_4`` to ``clkinv_16`` added
     - 3,914
     - 2,938
     - 11 to 14
     - 4.21 to 4.48
     - 0.269
     - 1.187
     - -
   * - ``tree-24-e``
     - d, clusters of 32 within 250 um, leaf slew 0.2 ns
     - 1,995
     - 1,249
     - 10 to 14
     - 4.47 to 4.78
     - 0.310
     - 0.739
     - 12.11
   * - ``tree-24-f``
     - e, gates may be copied (481 copies)
     - 1,565
     - 1,096
     - 13 to 17
     - 4.12 to 4.49
     - 0.361
     - 1.056
     - 14.10
   * - ``tree-24-g``
     - d, leaf slew 0.2 ns
     - 3,745
     - 2,934
     - 11 to 16
     - 4.62 to 4.95
     - 0.325
     - 1.158
     - -
   * - ``tree-24-h``
     - e, every gate at the centre of its loads
     - 1,846
     - 1,213
     - 9 to 15
     - 4.50 to 4.83
     - 0.326
     - 1.061
     - -
   * - ``tree-24-i``
     - e, entry gates beside their unit gate
     - 1,932
     - 1,226
     - 13 to 18
     - 5.00 to 5.30
     - 0.305
     - 0.815
     - 11.87
   * - ``tree-24-l``
     - buffers ``clkbuf_1`` to ``clkbuf_16``, clusters of 32 within 250 um, leaf slew 0.2 ns
     - 1,805
     - 1,248
     - 11 to 13
     - 4.78 to 5.11
     - 0.334
     - 0.987
     - 10.93
   * - ``tree-24-m``
     - l, entry gates beside their unit gate
     - 1,869
     - 1,260
     - 10 to 12
     - 4.56 to 4.93
     - 0.368
     - 0.882
     - 11.07
   * - ``tree-24-q``
     - l, ``clkbuf_16`` above the leaves
     - 1,775
     - 1,230
     - 9 to 13
     - 4.04 to 4.49
     - 0.447
     - 1.084
     - 12.74
   * - ``tree-24-s``
     - q, clusters of 40 within 300 um
     - 1,583
     - 1,129
     - 11 to 15
     - 4.45 to 4.80
     - 0.351
     - 0.942
     - 12.33
   * - ``tree-24-t``
     - l, clusters of 48 within 350 um, leaf slew 0.22 ns
     - 1,620
     - 1,085
     - 10 to 16
     - 4.75 to 5.01
     - 0.265
     - 1.026
     - 10.74
   * - ``tree-24-u``
     - t, ``clkbuf_16`` above the leaves (the plan)
     - 1,431
     - 1,022
     - 9 to 12
     - 4.11 to 4.62
     - 0.510
     - 0.987
     - 11.57
   * - ``tree-24-v``
     - t, ``clkbuf_8`` above the leaves
     - 1,620
     - 1,044
     - 8 to 14
     - 4.61 to 5.32
     - 0.707
     - 0.849
     - 11.03

Trials that changed nothing: a capacitance share of 1.0 for new cells
(``tree-24-j``, as ``e``), a 3 ns skew bound (``tree-24-n`` and ``-o``, as
``l`` and ``m``), a 1,000 um distance between tree cells (``tree-24-p``, as
``l``) and a 0.4 ns skew bound (``tree-24-w``, as ``u``). A slew aim scaled by
1.0/0.6 (``tree-24-k``) gave 0.269 ns at the registers, over the plan's aim.
``clkinv_16`` as the only cell above the leaves (``tree-24-r``) stopped: the
tree did not reach its root.

What the trials show:

- Larger clusters cut the leaves by more than half (2,928 to about 1,000),
  since a leaf may then take the registers of one gate that lie a few hundred
  microns apart. The leaf slew, not the count, then closes a cluster.
- Inverters and ``clkbuf_16`` above the leaves cut 0.5 to 0.7 ns of latency.
  Inverters add clock power (their input capacitance is five times a
  buffer's of the same drive), ``clkbuf_16`` somewhat less.
- Copying gates (``f``) gave the fewest buffers but the most power, since
  each copy's latch is clocked every cycle.
- Moving the entry gates beside their unit gate (``i``, ``m``) neither
  shortened the tree nor saved power. The unit gates' trees stay, for the
  registers that the unit gates clock directly, which lie over the same area.
- No trial reached 3.5 ns, and none cut the estimated power by 25%.

The plan takes ``u``: it is the only trial under 1,500 buffers, it has 0.5 ns
less latency than the release, and it cuts the estimated clock power by 11%.

Routed runs
-----------

``route-24-p`` routes the plan as first written (leaves aimed at 0.22 ns,
``clkbuf_16`` above them). It was started before the review's report
arrived. Detailed routing closed with 0 violations. The flow's final timing
read +0.445 ns of setup in ``func`` and +0.107 ns of hold, and the tree has
1,433 buffers. A sign-off run of its slack, clocks and electrical checks
failed on two counts, both seen by the review or by the ECO's own limits:

::

   FAIL  clocks       11 of 13 items passed, 478 s
           fail slew/func/tt_025C_1v80: 155.85 ps (at most 150), u_tracker.g_entry[8].u_entry.core[0]$_DFF_P_/CLK; 3 of 7379 pins over
   FAIL  electrical   17 of 19 items passed, 221 s
           fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer23656/A 0.7538 ns (at most 0.75)
   PASS  slack        45 of 45 items passed, 221 s

On the routed wires at ss the three registers read 0.2605 ns, 18% over the
aim, and 157 register clock pins read more than 0.21 ns. The tt slew was 0.60
of the ss slew. The data pin was left at the limit by the ECO's repair, which
kept no margin. Sign-off's power check on the same layout read 9.461 mW of
clock network power (10.711 mW in release 1.0.1) and 90.142 mW in all.

.. list-table:: Clock network power by branch, sign-off's power check (mW)
   :header-rows: 1

   * - cells
     - ``route-24-o``
     - ``route-24-p``
   * - buffers below the tracker entry gates
     - 2.790
     - 2.306
   * - buffers below the pipeline's register gates
     - 2.020
     - 1.480
   * - buffers between the unit gates and the entry gates
     - 4.626
     - 4.561
   * - trunk buffers
     - 0.647
     - 0.541
   * - buffers below the queue entry gates
     - 0.193
     - 0.141
   * - gates
     - 0.43
     - 0.42

The unit gates' trees did not shrink: they serve the registers that the unit
gates clock directly, every cycle of the workload, and their leaf wires
follow placement.

Two changes went into the next run: the ECO's repair keeps 5% of each slew
limit in hand, and the ECO upsizes the leaf above any register clock pin
slower than 0.23 ns at ss (0.138 ns at tt) as it does above a late pin,
and lists the pins that have only ``clkbuf_16`` above them. ``route-24-q``
also took the review's fix for the tt slew, leaves aimed at 0.20 ns. Its tree
had 1,465 buffers and 4.04 to 4.43 ns of latency on the estimate, but
detailed routing stopped with 6,622 violations, shorts and spacing on met1 to
met3 around (1,415, 733) um in the centre band, where global routing had
read 142% of what detailed routing can fill; ``route-24-p`` had closed the
same spot. ``route-24-r`` therefore keeps the 0.22 ns aim and relies on the
ECO's slew repair.

``route-24-r`` rebuilt ``route-24-p``'s layout to the end of detailed routing
(the same tree and wires) and ran the new ECO. It upsized 10 leaves above 27
late and 14 slow register clock pins, and found 31 late or slow pins with only
``clkbuf_16`` above them. The register clock pins then read at most 0.23 ns
at ss (the three pins of ``route-24-p`` 0.085 ns), and the own skew stayed at
0.546 ns at ss. The data pin still read 0.754 ns: repair had put a
``buf_4`` into its net, and the router led the buffer's output round the
crowded spot, 830 um of wire for 267 um between the pins, west to
x = 1,117 um and back. Repairing it once more (``route-24-s``) put in a second
buffer, whose net went the same way (0.79 ns), and routing the changed nets
ahead of the others (``route-24-t``) changed nothing. ``route-24-u`` gives the
driver of such a net its largest size of the same function instead:

::

   limit fault at rebuffer23656/A: driver load_slew55225 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_16
   limit faults: 1 drivers resized, 0 faults left
   func: setup 0.446 ns, tns 0.00 ns at ss; hold 0.106 ns, tns 0.00 ns at ff; 0 violations listed
   shift: setup 0.931 ns, tns 0.00 ns at ss; hold 0.106 ns, tns 0.00 ns at ff; 0 violations listed

.. list-table:: The tree of ``route-24-u`` against release 1.0.1 (``route-24-o``)
   :header-rows: 1

   * - figure
     - ``route-24-o``
     - ``route-24-u``
   * - clock buffers and inverters (``make clock-tree``)
     - 3,805
     - 1,433
   * - ``clk`` late latency at ss, earliest to latest pin (own skew check)
     - 4.806 to 5.346 ns
     - 4.226 to 4.772 ns
   * - ``clk`` late latency at tt and ff
     - 2.371 to 2.934, 1.559 to 1.925 ns
     - 2.355 to 2.637, 1.562 to 1.729 ns
   * - own skew of ``clk`` at ss, tt, ff
     - 0.540, 0.314, 0.202 ns
     - 0.546, 0.282, 0.167 ns
   * - own skew of ``ring_clk`` at ss
     - 0.118 ns
     - 0.287 ns
   * - flow's final setup, ``func`` and ``shift``, and hold
     - +0.079, +1.573, +0.106 ns
     - +0.446, +0.931, +0.106 ns

Sign-off of ``route-24-u``
--------------------------

The whole sign-off of ``route-24-u`` (``signoff-24-i``) passed every check
but one, and the own checks of ``make signoff`` passed (clock skew, clock tree,
rule report, utilization 50.50%, idle power 2.25%, scan shift, four-state
reset; the hand-off views and their checks):

::

   PASS  clocks       13 of 13 items passed, 631 s
   PASS  electrical   19 of 19 items passed, 394 s
   PASS  slack        45 of 45 items passed, 404 s
   PASS  drc          3 of 3 items passed, 1547 s
   FAIL  record       49 of 51 items passed, 0 s
           fail cell_area_um2: 5.9849e+05, recorded as 6.1329e+05 (within 1.23e+04)
           fail setup_slack_ns: 0.44804, recorded as 0.079867 (within 0.256)
   SIGNOFF FAIL barbtail_dir (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The record check holds the main figures to those recorded for release 1.0.1,
and the tree moved two of them on purpose (2.4% less cell area, 0.37 ns more
setup slack). ``signoff-24-j`` recorded the figures of the four checks that
moved (placement, routing, power and slack) with ``--record``, and the
release run compares against them. Sign-off's figures: setup +0.448 ns in
``func`` and +0.932 ns in ``shift`` at ss, hold +0.106 ns at ff, clock-pin
slew 140.48 ps at tt, ``clock_skew_ns`` 0.532 ns, port register skew 0.247 ns
at ss, power 90.17 mW with 9.49 mW in the clock network, IR drop 0.716%.

Not run on ``route-24-u``: the Murphi models, a flat chip-level timing run of
two instances and an IR analysis with the chip's supply, as for release
1.0.1.
