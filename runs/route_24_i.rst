Clock trunk pin access and the frozen outline
=============================================

Run ``route-24-i`` is the layout of commit ea3a2c2 (``make finish
THREADS=6`` from synthesis, then ``make layout-checks final-report
check-floorplan``). It closes the last open rule of the rule report and takes
the outline from the settings.

Frozen outline
--------------

The floorplan used to size the core from the synthesized cell area, so any
RTL change would have moved the outline. The die and core are now fixed
settings (die 2871.32 um by 2059.04 um, core from (10.12, 10.88) to (2861.20,
2048.16) um). With the netlist of RTL freeze the floorplan DEF is the same as
before, byte for byte apart from its date. The floorplan check holds both
outlines to the settings and reports the utilization that the current
netlist gives::

    PASS die outline: (0.00, 0.00) to (2871.32, 2059.04), 2871.32 x 2059.04 um (frozen 0 0 2871.32 2059.04)
    PASS core outline: (10.12, 10.88) to (2861.20, 2048.16), 2851.08 x 2037.28 um (frozen 10.12 10.88 2861.20 2048.16)
    REPORT utilization at floorplan: 44.98 % of 5808448 um2 with 336441 um2 of cells (plan 45 %)

On the bad input ``tests/cases/check_floorplan/outline_grown.tcl`` (12 sites
wider and 2 rows taller, as the old sizing would give for about 1,000 more
cells) the check fails with ``FAIL die outline`` and ``FAIL core outline``.

The ``slice_id`` strap port was tried on a copy of the netlist with the port
added. Before its pattern joined the west group the floorplan stopped with
``ports without a pin side: slice_id``; with it the pin lands on the west
edge on met3 and the pin side check passes for 659 pins.

Trunk stubs
-----------

Run ``route-24-h`` left four met2 shapes of the trunk nets
``clknet_1_0_0__00632_`` and ``clknet_2_0_0__00587_`` 2.5 to 2.6 um beyond a
pin. Both reach the ``A`` input of a ``clkbuf_16`` from a via2 2.4 um below
the pin. The DEF around the pins shows why the router went there:

- ``clkbuf_2_1__f__00632_`` stands under a VSS met4 strap, whose via stacks
  put met3 pads on the rails 0.6 um above the pin. Its own output
  (``clknet_2_1__f__00632_``) leaves on the met3 track over the pin, and the
  wide spacing of the upper trunk levels (0.705 um on met3) also closes the
  track beside it.
- Over ``clkbuf_3_0_0__00587_`` three other trunk nets and two signals run
  on met3 in the rows 820 to 824 um, in a crowd of clock buffers at the west
  side of the centre band.

The router keeps the trunks on met3 and met4 only outside the way into their
pins, so it ran on met2 to the next free track. Routing the trunks with the
upper levels first changed nothing. Taking up the wires round the two pins and
routing again with the trunks first gave each pin a via stack on the track
over it. The detailed route and ECO stages now do this for every trunk pin
that is reached beyond the 2 um of pin access (``repair_trunk_access`` in
``flow/clock_nets.tcl``)::

    trunk pin access, round 1: 2 pins of 2 nets beyond 2.0 um, 28 nets routed again
    trunk pin access: 0 pins beyond 2.0 um

The 2 um reach is unchanged. It now stands in the settings with its
derivation from the via stack.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-24-h``
     - ``route-24-i``
   * - trunk shapes beyond pin access
     - 4 (2 nets)
     - 0
   * - rule report
     - 2 passed, 1 failed
     - 3 passed, 0 failed
   * - setup ``func`` / ``shift`` at ss (flow's figures)
     - +0.072 / +2.380 ns
     - +0.070 / +2.380 ns
   * - hold at ff
     - +0.108 ns
     - +0.101 ns
   * - ``clk`` skew at ss / ff / tt (own check)
     - 0.522 / 0.244 / 0.346 ns
     - 0.533 / 0.247 / 0.352 ns
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - utilization at floorplan / final
     - 44.98% / 49.75%
     - 44.98% / 49.75%

The damaged copy of the rule report's case still fails on all three rules.
Not run on this layout: the GDS, the hand-off views and sign-off.
