Placement at 24 entries
=======================

We rebuilt synthesis and the flow through detailed placement from empty
``build/synth`` and ``build/flow`` with ``make synth place THREADS=8``. The
netlist has 35,376 cells, 7,125 of them registers, and the whole run took 30 s.
The core is 2851.08 um by 2037.28 um, 44.97% used at the floorplan. The first
placement met setup at the slow corner with ideal clocks:

::

    place: worst setup slack 0.653 ns (target -0.64 ns)

Three faults were then fixed in the flow.

Test port nets
--------------

Case analysis holds ``scan_en`` and ``test_mode`` in both modes, and repair
leaves the net of a held port with all its loads. Timing cannot see these nets
either, because a constant net has no slew. The repairs of the detailed
placement stage now run with both ports freed, and the constraints are read
again before timing. The stage then reports slew, capacitance and fanout with
the two ports switching and fails on any violation.

In this run the timing-driven global placement had already buffered
``scan_en``, so the trees changed little. Its worst load slew was 0.634 ns
with the ports freed, and ``test_mode`` drives five mux selects at 0.258 ns.
We did not reproduce the 0.77 ns and 1.67 ns seen on an earlier placement.

The report of the shift mode showed one more fault. ``ring_clk`` is not a
clock in that mode, so its long net from the west pin to the ring clock mux
is timed as data:

::

    u_ring.u_clock_mux.u_cell/A0            0.75    1.34   -0.59 (VIOLATED)
    ring_clk                                0.75    1.33   -0.58 (VIOLATED)

A ``clkbuf_8`` is now inserted 20 um inside the pin.

Chain ends
----------

Chain 3 ended on ``u_ring.u_node.ring_out_data[1]``, a ring domain flop, and
the sign-off configuration carried a crossing entry to excuse it. The stitcher
now traces both clocks from their ports through buffers and clock gates (6,969
core and 156 ring domain flops). The last flop of a chain must be a core
domain flop and no synchronizer's first stage, or it changes places with the
nearest one before it. Chain 3 now ends on the second stage of a
synchronizer in the core domain (``u_ring.u_bridge.u_counts_ack_sync.u_stage1``
in the final placement), and the lengths stay 890 and 891 (0.11%). The
crossing entry is removed, and ``signoff run --only crossings`` passes with 7
of 7 items on the final placement.

Power feed
----------

The power stage writes the met5 strap ends on the west and east edges as a
TOML fragment (146 points for VDD and 148 for VSS). The sign-off configuration includes
the committed copy, and ``make check-power-sources`` compares it with the one
just built.

Results
-------

Setup at ss_100C_1v60 and hold at ff_n40C_1v95, with ideal clocks and placement
parasitics (``make place-report``). The density column is explained in the
trial route record.

.. list-table::
   :header-rows: 1

   * - run
     - mode
     - setup WNS, ns
     - TNS, ns
     - hold WNS, ns
     - slew, cap, fanout violations
   * - before the fixes, density 0.50
     - func
     - +0.653
     - 0
     - not run
     - 0 (test ports not seen)
   * - before the fixes, density 0.50
     - shift
     - +3.481
     - 0
     - +0.081
     - 2 (``ring_clk``)
   * - after the fixes, density 0.50
     - func
     - +0.599
     - 0
     - +0.087
     - 0
   * - after the fixes, density 0.50
     - shift
     - +3.029
     - 0
     - +0.081
     - 0
   * - after the fixes, density 0.45
     - func
     - +0.489
     - 0
     - +0.138
     - 0
   * - after the fixes, density 0.45
     - shift
     - +3.147
     - 0
     - +0.173
     - 0

The worst functional path runs from the ingress read pointer of core 5 to the
queue count of core 4. The placed design uses
48.43% of the core, and ``make check-floorplan`` passes 17 of 17 checks.

What failed or was not checked
------------------------------

- The cell counts of the sizing record (34,911 at 24 entries) come from an
  earlier RTL revision. The committed RTL gives 35,376.
- Hold at ff is read with ideal clocks and the typical SRAM view, so it is an
  estimate until the clock tree is built.
- ``make check-place-cases`` was run only for the new case
  (``flat_scan_enable``), which fails as it should with 7,312 violations.
