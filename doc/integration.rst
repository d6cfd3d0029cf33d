Barbtail-DIR integration notes
==============================

Barbtail-DIR is delivered as one flat hardened block, ``barbtail_dir``, for
sky130 HD with eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside it.
The MCU places two of them, one for each value of line address bit 0. The
ports and their behaviour are in the interface specification, and the
floorplan and budgets in the specification.

Hand-off views
--------------

The Makefile builds every view from a clean checkout and runs the checks of
the views (target ``handoff``). All views are written from the final DEF of
the routed design.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``barbtail_dir.gds``
     - merged layout with the cells and macros, pin shapes on both the pin and
       the drawing datatypes
   * - LEF abstract
     - ``barbtail_dir.lef``
     - outline, pins, supply straps on met5 and obstructions on met1 to met4
       with the reserved met4 tracks left open outside the macros
   * - Liberty
     - ``barbtail_dir_MODE_CORNER.lib``
     - timing model for each mode (``func``, ``shift``) and corner
       (``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``), six in all
   * - netlist
     - ``barbtail_dir.v``
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - ``barbtail_dir_CORNER.spef``
     - parasitics of the final layout, one file for each corner
   * - SDC
     - ``barbtail_dir.MODE.sdc``
     - the constraints of each mode in one file
   * - manifest
     - ``MANIFEST``
     - the run that made the views, and each file with its view, mode or
       corner, size and SHA-256

How each view is made:

- Each corner's SPEF is extracted in a session of its own with the kit's RC
  rules for that corner: maximum at ss, nominal at tt and minimum at ff.
- The SDC of a mode is the mode's constraint file with the common file written
  in and every comment kept. The port budgets of the constraints count from
  the mean clock arrival at the registers. On the slow corner's session, each
  budget gets the register clock pin nearest that mean as its reference pin,
  and the clocks are propagated. The file then needs no other file, procedure
  or variable.
- Each timing model is written in a session of its own, with one corner's
  cell views and SPEF and the mode's hand-off SDC less its
  ``set_driving_cell`` line. A session with several corners gives the fast
  model the slow clock-to-output, and a driving cell on the clock port would
  be counted into every arc and into the insertion delay.
- The abstract obstructs li1 to met4 over the occupied area, keeps the
  block's own met4 shapes as they are, so that the reserved tracks stay open,
  and gives the met5 supply straps as pins.
- ``MANIFEST`` names the run from the make variable ``RUN`` (for example
  ``make handoff RUN=route-24-i``), which defaults to the commit.

The views are checked as follows. Each check has a make target that passes
only when the check fails on its damaged copy of a view.

.. list-table::
   :header-rows: 1

   * - check
     - make target
     - damaged copy that it must fail on
   * - every model has the netlist's ports with their directions and the clocks of its mode
     - ``check-liberty``
     - ``liberty-case``: a missing bus bit, a turned input, an extra pin, ``clk`` no clock
   * - every signal pin of the abstract has the DEF's shapes, face and layer; a minimum-width route along every reserved met4 track, outside the macros, meets no met4 shape of the abstract within the spacing rule
     - ``check-abstract``
     - ``abstract-view-case``: one met4 obstruction over the whole block, one small shape 0.40 um from a track's centre line, and a north pin drawn on met3
   * - each SDC reads into the timer with the final netlist to its end, uses no other file, procedure or variable, matches a name in every query and leaves no endpoint unconstrained
     - ``check-sdc``
     - ``sdc-case``: a ``source`` line, a lost reference pin and a pattern of no port; the L2 outputs without output delay
   * - each model against the block's own timing, at sampled ports of every interface (see Timing models)
     - ``check-models``
     - ``models-case``: the clock-to-output arc of the latest output scaled by 2%

On route-24-h every check passes: the 658 signal pins of the abstract are
those of the DEF (288 on met2 on each of the north and south edges, 42 on met3
on the east and 40 on the west); the 781 reserved tracks give 1685 routes
outside the macros (991 mm) past 58,972 met4 shapes, none in the way; each
model has 658 ports (971 arcs in ``func``, 968 in ``shift``); both SDCs read
to their end with every query matched and no unconstrained endpoint.

Timing models
-------------

Each model holds, for every input, a setup and a hold value against the clock
that captures it; for every output, a clock-to-output table over its load; and
for each clock port, the earliest and latest insertion delay of the rising
edge to the register and macro clock pins.

.. list-table:: Clock insertion delay of the rising edge, earliest to latest (``func``)
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - 4.56 to 5.06 ns
     - 2.48 to 2.81 ns
     - 1.63 to 1.86 ns
   * - ``ring_clk``
     - 2.28 to 2.47 ns
     - 1.26 to 1.35 ns
     - 0.83 to 0.89 ns

Note that:

- The models carry no derate. The timer sets the SDC's derates aside while it
  writes a model, so the chip must apply its own 5% early and late derates to
  the block's arcs, as to any cell.
- Output loads are set aside too. An input whose path shares a cell with an
  output's driver is a few picoseconds faster in the model than in the block
  with 20 fF on that output (8 ps on ``core2_snp_ready`` at ss).
- An output has one clock-to-output table, the latest path. The earliest path
  to the same output arrives up to 0.44 ns earlier at ss (``scan_out[6]``) and
  0.12 ns at ff (``l2_req_data[0]``). A hold check at the chip on a path that
  starts at the block's outputs must therefore be timed with the block's
  netlist and SPEF, or allow for that margin.

``make check-models`` times the block in OpenSTA with the final netlist, the
corner's SPEF and the SDC that the model was written from, with the derates
set aside as the model writer does, and compares three figures at ten inputs
and ten outputs of each interface (north cores, south cores, L2, ring and
scan): the two with the largest figures of each kind and the rest spread over
the port names. Setup is the latest arrival at the port, from the clock edge
at the clock port, that meets every register check behind it, and hold the
earliest. Clock to output is read from the model's table at the load of the
port net in the block (its wire and the SDC's 20 fF).

The tolerances follow from what the model leaves out, since the model and the
check use the same timer on the same netlist, SPEF and SDC:

- Setup, hold and insertion delay: 10 ps. The model's figures equal the
  block's to the printed digit except where an input path passes an output's
  driver, which is timed unloaded in the model (8.1 ps at most on route-24-h).
  10 ps is also a fifth of the 50 ps hold uncertainty, so an error that the
  check lets through cannot take more than that share of the chip's hold
  margin.
- Clock to output: 20 ps. The table is the output driver's own delay table
  over a lumped load, so it misses the resistance of the wire between the
  driver and the pin, which the block sees with its extracted RC. This gave up
  to 11 ps on the longest port nets (``ring_out_data[1]``, 85 fF of wire).
  Together with the 10 ps above this gives 20 ps, while a model of the wrong
  corner or an arc scaled by 2% is off by 0.1 ns or more.

On route-24-h the largest differences were 8.1 ps (setup) and 11.0 ps (clock
to output) at ss, 9.6 ps at tt and 7.4 ps at ff, in both modes, and the
insertion delays were equal.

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
