Spare cells, and the east and west pin groups
=============================================

Run ``route-24-j`` is the layout of commit ac8aec6: ``make finish
THREADS=6`` from the placement stage (3.6 minutes), ``make gds``, the own
checks of the routed design and three sign-off groups. It adds the spare
cells and gives the routed figures of the pin groups of the design review's
item L5. Commit c57d774, which changes only comments, gave the same figures
from the placement stage on.

Spare cells
-----------

The placement stage places one group of ten spare cells at each point of a
10 by 6 grid (285.1 um by 339.5 um) that lies in the logic area, after the
last legalization, and fixes them. No grid gave exactly 35 groups with
pitches within a fifth of each other, so there are 36::

    spare cells 360 in 36 groups, grid pitch 285.1 um by 339.5 um over 3.02 mm2 of logic area, tie cells 36
      sky130_fd_sc_hd__nand2_2      108
      sky130_fd_sc_hd__nor2_2        72
      sky130_fd_sc_hd__inv_2         72
      sky130_fd_sc_hd__buf_4         36
      sky130_fd_sc_hd__mux2_2        36
      sky130_fd_sc_hd__dfrtp_2       18
      sky130_fd_sc_hd__clkbuf_8      18

The first try failed the placement checks, because the timer lists a
flip-flop whose clock is tied low as unclocked::

    FAIL check_setup: There are 19 unclocked register/latch pins.

Sign-off's constrained check leaves registers with a constant clock pin out
of its count, and the placement check now does the same. A new case
(``tests/cases/place/unclocked_flop.tcl``, a flip-flop clocked from its data
net) still fails it::

    unclocked register clock pins: 19, 18 of them tied
    FAIL check_setup: 1 unclocked register/latch pins not tied: {g_core[0].u_ingress.count[0]$_DFF_PP0_/CLK}

The tree was built with the spare flip-flops under ``dont_touch``. Their
clocks are tied, so they are no sinks and did not stop it. The 396 spare and
tie cells of the final DEF are the same, in the same places, as in the placed
DEF, and the GDS holds the same count of each master as the final DEF
(18 ``dfrtp_2``, all of them spares).

Checks on this layout:

- ``make equivalence`` and ``make equivalence-final``: equivalent.
- ``make scan-shift`` (8 chains of 893 and 894) and ``make reset-x`` pass.
- ``make idle-power``: 2.26% of the workload's standard-cell power (0.80 of
  35.42 mW), with every pin's activity read, the spare cells' included.
- ``make layout-checks``: rule report 3 passed (18,266 padded cells, 955
  trunk nets), utilization 44.98% and 49.85%, ``clk`` skew 0.525 ns at ss.
- ``signoff run signoff/barbtail_dir.toml --only structure,equiv`` and
  ``--only constrained,crossings,placement``: all five pass. Structure finds
  0 unread inputs, undriven nets or constant outputs, and equivalence proves
  7,150 registers against the synthesized netlist, so the open outputs and
  tied inputs of the spares need no ``[[allow]]`` entry.
- The detailed route needed the trunk pin access repair on three pins this
  time (39 nets routed again), and the ECO on none.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-24-i``
     - ``route-24-j``
   * - setup ``func`` at ss (flow's figure)
     - +0.070 ns
     - +0.069 ns
   * - setup ``shift`` at ss (flow's figure)
     - +2.380 ns
     - +0.839 ns
   * - hold at ff, both modes
     - +0.101 ns
     - +0.094 ns
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - final utilization
     - 49.75%
     - 49.85%
   * - rule report
     - 3 passed
     - 3 passed

The ``shift`` figure fell because its worst path, ``rst_n`` through the
``test_mode`` bypass to the recovery checks of the snoop queues under the
10 ns bound, now arrives at 9.45 ns. That tree is built by the repairs,
which leave a path alone once it meets its bound with their margin, so its
length changes from run to run as the cells round it change. The bound is met
by 0.84 ns.

East and west pin groups (item L5)
----------------------------------

``make edge-pin-report`` on the final DEF::

    EDGE west channel: y 987.50 to 1049.60 um, 62.10 um high, mouth at x 71.87 um
    EDGE east channel: y 987.50 to 1049.60 um, 62.10 um high, mouth at x 2799.45 um
    EDGE east pins: 42, y 910.86 to 1148.86 um, 238.00 um high against a 62.10 um channel; 22 outside the channel's height, farthest 99.26 um
    EDGE east nets: 42 measured, routed 72809 um against 59848 um Manhattan (1.217), 9 over 1.25, worst l2_req_data[36] 2.22 (3203 um against 1445 um)
    EDGE east round the group: 7 of 42 ports have a cell on their way above or below the macro group
    EDGE west middle pins: 22, y 910.86 to 1142.06 um, 231.20 um high against a 62.10 um channel; 12 outside the channel's height, farthest 92.46 um
    EDGE west middle nets: 20 measured, routed 29666 um against 24443 um Manhattan (1.214), 4 over 1.25, worst ring_out_data[1] 2.36 (2675 um against 1136 um); trees clk, ring_clk
    EDGE west middle round the group: 2 of 20 ports have a cell on their way above or below the macro group
    EDGE west channel mouth: met1 11 nets of 182 tracks, met3 21 nets of 91 tracks
    EDGE east channel mouth: met1 19 nets of 182 tracks, met3 19 nets of 91 tracks

The routed length counts every net from the pin through buffers and
inverters to the logic, and the Manhattan distance runs from the pin to the
farthest logic cell. The scan and test pins on the rest of the west edge
(18 pins, 1,303 um) route 1.57 times their distance. Their timing budget is
the 40 ns shift period.

What the figures show:

- The pin groups are nearly four times taller than the channel, and half of
  their pins lie up to 99 um above or below it. Those nets run up or down the
  60 um edge channel first. That costs at most 99 um each.
- The channel mouths are far from full: 21 of 91 met3 tracks on the west and
  19 on the east, with met1 nearly empty. Global routing ended with no
  overflow on any layer, and the router left no violation.
- The long ways have another cause. The nets of 9 ports (7 of L2, 2 of the
  ring output) leave the centre band through the north or south band and come
  back along the edge channel, because repair placed their buffers there
  rather than in the soft-blocked middle channel. ``ring_out_data[1]``, for
  example, runs from its register at (979, 1189) um down to y = 299 um, west
  along the south band and up the edge channel to its pin at y = 1039 um,
  inside the channel's height.
- On the extracted layout at ss the L2 ports keep their budgets: +1.19 ns
  into ``l2_req_ready`` and +2.42 ns to ``l2_req_data[36]``, the longest way.
  The ring ports have more than 25 ns of slack.

So the height of the pin groups costs little, and we see no routing or timing
problem that moving the pins would cure. Pins in the channel's height would
shorten only the edge-channel runs of the pins outside it, not the ways round
the macro groups. The figures support closing L5 with the routed layout.

Not checked on this layout: the hand-off views and the other sign-off groups
(timing, electrical, DRC, LVS, IR and the rest), which the next whole
sign-off run covers.
