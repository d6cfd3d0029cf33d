Barbtail-DIR integration notes
==============================

Barbtail-DIR is delivered as one flat hardened block, ``barbtail_dir``, for
sky130 HD with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside it.
The MCU places two of them, one for each value of line address bit 0. The
ports and their behaviour are in the interface specification, and the
floorplan and budgets in the specification.

Hand-off views
--------------

The Makefile builds every view from a clean checkout (target ``handoff``).

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - merged layout with the cells and macros, pin shapes on both the pin and
       the drawing datatypes
   * - LEF abstract
     - outline, pins, supply straps on met5 and obstructions on met1 to met4
       with the reserved met4 tracks left open outside the macros
   * - Liberty
     - timing model for each corner: ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   * - netlist
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics of the final layout, one file for each RC corner
   * - SDC
     - the constraints by mode, ``func`` and ``shift``

The Liberty models of the slow and fast corners carry the macros' arcs from
their typical-only view with a 10% derate, so every arc through a macro is an
estimate.

How each view is made, from the final DEF of the routed design:

- Each corner's Liberty model and SPEF come from a session of their own, so
  that no corner's clock-to-output leaks into another's. The SPEF of each
  corner is extracted with the kit's RC rules for it: maximum at ss, nominal
  at tt, minimum at ff. The models are written from a copy of the functional
  constraints without the ``set_driving_cell`` line, which would otherwise be
  counted into every arc from an input.
- The SDC of each mode is written by the timer from the slow corner's session
  after the clock tree (propagated clocks, the port delays counted from the
  tree), not copied from ``constraints/``.
- The abstract obstructs li1 to met4 over the occupied area, leaves the
  reserved met4 tracks open outside the macros, and gives the met5 supply
  straps as pins.
- ``make check-liberty`` reads every model back: 658 ports with their
  directions, the clocks ``clk`` and ``ring_clk``, 971 timing arcs in each
  (run ``route-24-h``).
- ``build/handoff/MANIFEST`` lists each file with its size and SHA-256.

Rules the slice relies on
-------------------------

The cores and the L2 controller must keep every rule of the interface
specification, section Rules at the cores and at L2. Two of them fall to the
chip rather than to a core's own cache logic:

- ``rst_n`` resets the whole coherence domain, so every core must drop its
  credits, requests, fills and acknowledges and invalidate its L1 while it is
  low.
- The L2 controller serves requests to one line in the order it accepts them.

A core must send each request to the slice whose ``slice_id`` equals bit 0
of its line. A request that reaches the other slice gets an error grant and
is counted as a protocol error.

Placing the block twice
-----------------------

The chip places this one hardened block twice, one instance for each slice,
and ties ``slice_id`` (west face) to a constant on each:

.. list-table::
   :header-rows: 1

   * - instance
     - ``slice_id``
     - lines served (address bit 0)
     - ring node address
   * - slice 0
     - tied low
     - 0
     - 8'h20
   * - slice 1
     - tied high
     - 1
     - 8'h21

Tie it with a tie cell or a supply connection next to the pin. The strap has
no timing relation to either clock and is bounded like the resets (10 ns
from the port) in the block's constraints, so the chip needs no timing for
it. It must not change while either reset is high. Snoops and L2 requests
carry the line address without bit 0, so each core and the L2 controller
restore it from the instance that sent them. Both instances share one ring;
a frame reaches the node whose address it carries and passes the other one.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement at the boundary
   * - ``clk``
     - 78 MHz in function, 25 MHz in scan shift
   * - ``ring_clk``
     - 20 MHz, asynchronous to ``clk``, not used in scan shift
   * - ``rst_n``
     - asynchronous assertion, at least 2 ``clk`` cycles low, released in any cycle
   * - ``ring_rst_n``
     - asynchronous assertion, at least 2 ``ring_clk`` cycles low
   * - ``test_mode``
     - static, low in function
   * - ``slice_id``
     - static strap, changed only while both resets are low

Input and output delays are budgeted at 5.8 ns for the core channels, 5.1 ns
for the L2 channel and 20 ns for the ring, with a ``sky130_fd_sc_hd__buf_2``
driver and 20 fF of load. They count from the mean clock arrival at the
block's port registers, so the chip should balance its own registers on these
paths to the block's clock insertion delay. Figure from the first routed run.

Power
-----

The block has no power ring and no supply pins below met5. Its supplies are
the met5 straps, which run across the whole die and end on the west and east
edges. The chip must connect every strap end on both edges. The block's static
drop limit of 2.5% of each rail counts from the strap ends. The chip's own drop
up to the strap ends adds to it and must come out of the chip's share of the
supply budget. The block's figure assumes 3 mW in each macro. Figure from the
first routed run.

Reserved met4 tracks
--------------------

One met4 track in four is kept free of the block's shapes outside the macros,
for the chip's own routing. In block coordinates these are the tracks at
x = 0.46 + 3.68 j um, and the block keeps its met4 at least 0.45 um from their
centre lines. The block must be placed in R0 with its origin on the chip's
met4 track grid (a multiple of 0.92 um from the grid origin in x) for the chip
router to find them. The chip uses no met4 over the macros, where these tracks
are not free.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
   * - north
     - cores 0 to 2, in core order from the west, over the middle of the edge
     - met2
   * - south
     - cores 3 to 5, in core order from the west, over the middle of the edge
     - met2
   * - east
     - L2 request channel, at mid height
     - met3
   * - west
     - ``clk``, ``ring_clk``, the resets, the ring, ``slice_id``, ``test_mode``, ``scan_en`` and the scan chains, at mid height
     - met3

No signal or clock of the block uses met5, and the chip should route none over
the block on met5.

Scan
----

The block has eight full-scan chains from ``scan_in[i]`` to ``scan_out[i]``,
equal in length within 5%. In shift both the core and the ring domain run on
``clk`` at 25 MHz, with ``test_mode`` and ``scan_en`` high. ``test_mode`` also
bypasses the reset synchronizers, so ``rst_n`` and ``ring_rst_n`` act directly.
The chains hold 893 and 894 flip-flops (run ``route-24-h``). ``make
scan-shift`` shifts a pattern through every chain of the final netlist and
reads it back.

Spare cells
-----------

The block carries 360 spare cells for metal-only changes, about 1% of its
35,430 synthesized cells, in 36 groups of ten. Each group has its own tie
cell. We chose the mix for the small fixes that a metal change usually needs:
two-input gates to build any missing term, inverters and a buffer to restore
polarity or drive, a multiplexer to select between old and new behaviour, and
a few flip-flops with reset and clock-strength buffers to add a register stage
or mend a clock branch.

.. list-table::
   :header-rows: 1

   * - cell
     - in each group
     - count
   * - ``sky130_fd_sc_hd__nand2_2``
     - 3
     - 108
   * - ``sky130_fd_sc_hd__nor2_2``
     - 2
     - 72
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - 72
   * - ``sky130_fd_sc_hd__buf_4``
     - 1
     - 36
   * - ``sky130_fd_sc_hd__mux2_2``
     - 1
     - 36
   * - ``sky130_fd_sc_hd__dfrtp_2``
     - 1 in even groups
     - 18
   * - ``sky130_fd_sc_hd__clkbuf_8``
     - 1 in odd groups
     - 18
   * - ``sky130_fd_sc_hd__conb_1`` (tie)
     - 1
     - 36

The groups stand on a grid of 10 columns and 6 rows over the core, 285.1 um
by 339.5 um apart, at the points that lie in the standard-cell logic area: 10
groups in the south band, 10 in the north band and 16 in the centre band. No
group stands in a macro channel or the edge channels. The cells take about
2,900 um2 (run ``route-24-j``). The placement stage writes each group's point
and the place of each cell to ``build/flow/reports/spares.rpt``.

Names follow the group number: ``spare_07_nand2_2_1`` is the second
``nand2_2`` of group 7, ``spare_07_tie`` its tie cell and ``spare_07_low``
the net from the tie cell's ``LO`` output to every input of the group. The
outputs are open. A spare flip-flop has its clock, data and reset held low,
so it holds 0 and is no sink of the clock tree. The cells are on no scan
chain, are fixed in place and are kept out of every repair, so they reach the
final netlist, the DEF and the GDS as the placement stage left them.

To use a spare cell in a metal-only change:

- Take the nearest group with a cell of the right kind, disconnect the inputs
  that the change needs from ``spare_NN_low`` and connect them and the output
  to the new nets. Inputs left over stay on the tie net.
- A spare flip-flop needs its ``CLK`` on a leaf net of its clock's tree and
  its ``RESET_B`` on the reset of its domain. The added clock load moves the
  skew of that leaf a little, which the timing of the change must include.
- Route the change on met1 to met4 within the block's rules: clock trunks on
  met3 and met4 apart from pin access, and no shape on the reserved met4
  tracks.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - parameter
     - default
     - use
   * - ``TRACKER_ENTRIES``
     - 24
     - tracker depth, set from the first synthesis and the workload

The parameter is fixed in the hardened block.

What is estimated
-----------------

- Every timing arc through a macro, in the block's own sign-off and in its
  Liberty models, rests on the macros' typical-only view with a 10% derate.
- The block's IR drop rests on the same view and the assumed 3 mW a macro.
