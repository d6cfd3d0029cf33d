Barbtail-DIR integration notes
==============================

Barbtail-DIR is delivered as one flat hard macro, ``barbtail_dir``, for sky130
HD. It holds eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and 40,380
synthesized cells, which become 65,193 placed cells with the clock tree,
repair, spare and antenna cells (run ``route-85-l``). The MCU places it
twice, one instance for each value of line address bit 0. The ports and their
behaviour are in the interface specification, and the floorplan, clocking
and budgets in the specification.

Release 1.5 mends the resets of the register ring's crossing (specification,
Resets of the crossings), and the new netlist was laid out again on the same
floorplan. Release 1.6 keeps that layout of the full outline and lays out
again the compact outline of the same cell for a cost-down derivative, added
in release 1.4 (see Compact outline).

From release 1.3 on, one layout serves two speed grades. The 78 MHz product
runs ``clk`` at 12.82 ns, and the 85 MHz grade runs it at 11.76 ns. Both are
the same cell with the same GDS, LEF abstract, netlist and pins. The layout is
closed at 11.76 ns and signed off twice, as ``barbtail_dir`` against the
product's limits and as ``barbtail_dir_85`` against the grade's
(specification, Speed grade: 85 MHz). Only the constraints and the timing
models of the functional mode differ between the grades.

Every figure below names its run. The layout of release 1.5 is that of run
``route-85-l``, which replaces ``route-85-f`` of releases 1.3 and 1.4, and
its hand-off views, interface slack and own checks were made from it.
Sign-off's timing and power figures of that layout come from runs
``record-78-l`` (``barbtail_dir``) and ``record-85-l``
(``barbtail_dir_85``). The whole sign-off of ``record-85-l`` also gives the
clock checks and the IR drop at 85 MHz.

The outline, macro boxes and orientations, pins, supply straps and reserved
tracks are those of release 1.0 (run ``route-24-k``). The floorplan fixes
them, and the pins are placed from release 1.0's positions, which the pin
map check holds on ``route-85-l``. The register ring node moved to 8'h30 and 8'h31 in release
1.2 by a metal-only change, and from release 1.3 on the RTL carries it (see
ECO 1: ring node at 8'h30).

What the chip changes to use the 85 MHz grade
---------------------------------------------

The cell name, the LEF abstract, the GDS, the netlist and every pin stay as
in the 78 MHz product. To run the block at 85 MHz the chip:

- drives ``clk`` at 11.76 ns (85.03 MHz) with a 50% duty cycle, since the
  directory macros are read on the falling edge
- holds its side of each channel within the grade's budgets, 5.32 ns on the
  core channels and 4.68 ns on the L2 channel (see Port timing)
- reads the grade's constraints, ``barbtail_dir_85.func.sdc``, and its timing
  models, ``barbtail_dir_85_func_CORNER_late.lib`` and ``_early.lib``, in
  place of the product's in the functional mode, while scan shift keeps
  ``barbtail_dir.shift.sdc`` and its models
- balances its clock tree to the insertion delay published under Clocks,
  which is the same for both grades and earlier than release 1.4's

The ring clock, the ring budgets, the resets, ``slice_id`` and scan shift do
not depend on the grade.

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
     - outline, pins, supply straps on met5 and obstructions on li1 to met5,
       with the reserved met4 tracks left open outside the macros
   * - Liberty, 78 MHz product
     - ``barbtail_dir_MODE_CORNER_late.lib``,
       ``barbtail_dir_MODE_CORNER_early.lib``
     - late and early timing model of the cell ``barbtail_dir`` for each mode
       (``func``, ``shift``) and corner (``ss_100C_1v60``, ``tt_025C_1v80``,
       ``ff_n40C_1v95``), twelve files
   * - Liberty, 85 MHz grade
     - ``barbtail_dir_85_func_CORNER_late.lib``,
       ``barbtail_dir_85_func_CORNER_early.lib``
     - late and early timing model of the same cell in the grade's functional
       mode (``func_85``) for each corner, six files, eighteen models in all
   * - netlist
     - ``barbtail_dir.v``
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - ``barbtail_dir_CORNER.spef``
     - parasitics of the final layout, one file for each corner
   * - SDC
     - ``barbtail_dir.func.sdc`` (78 MHz), ``barbtail_dir_85.func.sdc``
       (85 MHz), ``barbtail_dir.shift.sdc`` (both grades)
     - the constraints of each mode in one file
   * - rule report
     - ``barbtail_dir.rules.rst``
     - the three manufacturability rules checked on the final layout, with
       their counts and every exception
   * - manifest
     - ``MANIFEST``
     - the run that made the views, and each file with its view, mode or
       corner, size and SHA-256

The two functional SDCs differ only in the clock period and the two channel
budgets, and they share every other line. The ``func_85`` session also
writes a copy of the grade's SDC with the product's budgets
(``work/sdc-func_85/barbtail_dir_85.func.product_budgets.sdc``), which only
the third interface slack table reads (see Port timing). It is not a hand-off
view.

How each view is made:

- Each corner's SPEF is extracted in a session of its own with the kit's RC
  rules for that corner (maximum at ss, nominal at tt and minimum at ff) and
  the kit's via resistance, as the flow's final timing and sign-off extract.
  The same session reads back the SPEF and records the load of each clock
  port and the transition that the constraints' clock buffer gives there
  (see Clocks).
- The SDC of a mode is the mode's constraint file with the files that it reads
  written in and every comment kept. The port budgets count from the mean clock
  arrival at the registers. On the slow corner's session, each budget gets the
  register clock pin nearest that mean as its reference pin, and the clocks
  are propagated. The file then needs no other file, procedure or variable.
- The late and early model of a mode and corner are written in one session of
  their own, with one corner's cell views and SPEF and the mode's hand-off
  SDC less its ``set_driving_cell`` lines (see Timing models). A session with
  several corners gives the fast model the slow delays, which would hide hold
  misses at the top, and a driving cell on the clock port would be counted
  into every arc and into the insertion delay. In place of their driving cell
  the clock ports get, rise and fall apart, the transition that the
  constraints' ``sky130_fd_sc_hd__clkbuf_8`` gives at the pin in that corner.
- The abstract obstructs li1 to met3 over the whole block and met5 between the
  supply straps. It keeps the block's own met4 shapes as they are, so that the
  reserved tracks stay open, and gives the met5 straps as pins.
- ``MANIFEST`` names the run from the make variable ``RUN`` (for example
  ``make handoff RUN=route-85-l``), which defaults to the commit.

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
   * - each pair of models against the block's own timing, at sampled ports of every interface, and read by the timer into a small chip (see Timing models)
     - ``check-models``
     - ``models-case``: the clock-to-output arc of the latest output scaled by 2% in the late model, that of the earliest output scaled by 0.98 in the early model, and a chip that derates the check arcs

On the views of the layout of ``route-85-l`` every check passes. The
659 signal pins of the abstract are those of the DEF (288 on met2 on each of
the north and south faces, 42 on met3 on the east and 41 on the west). The 781
reserved tracks give 1685 routes outside the macros (990.6 mm) past 60,247
met4 shapes, none in the way. Each of the eighteen models has 659 ports, with
973 arcs in ``func`` and ``func_85`` and 969 in ``shift``. The three SDCs read
to their end with every query matched (35 queries in each functional SDC, 23
in ``shift``) and leave no endpoint unconstrained. ``sdc-case`` damages both
functional SDCs.

Outline and placement
---------------------

The outline is frozen in the flow's settings, and sign-off holds the die area to at
most 5,912,200 um2. In block coordinates, with the origin at the lower left
corner of the die:

.. list-table:: Outline, run ``route-24-k``
   :header-rows: 1

   * - box
     - corners (um)
     - size
     - area
   * - die
     - (0, 0) to (2871.32, 2059.04)
     - 2871.32 um by 2059.04 um
     - 5.912 mm2
   * - core
     - (10.12, 10.88) to (2861.20, 2048.16)
     - 2851.08 um by 2037.28 um, 6198 sites by 749 rows
     - 5.808 mm2

The own utilization check reads 50.73% of the core on ``route-85-l`` (cells,
taps and macros).

The block must be placed in R0. Its x origin must lie on the chip's met4
track grid, a multiple of 0.92 um from the grid origin, or the reserved met4
tracks (see Routing over the block) do not fall on the chip router's tracks.
With that x origin the north and south pins also lie on the chip's met2
tracks. We also place the y origin on a multiple of 0.68 um, so that the east
and west pins lie on the chip's met3 tracks. Both instances follow the same
rules.

The eight macros stand in two groups of four, inside these boxes. Release 1.5
keeps the boxes and orientations, since a macro moved by one track pitch
would put an open reserved track over its met4.

.. list-table:: Macro boxes (um, block coordinates, run ``route-24-k``)
   :header-rows: 1

   * - macros
     - x
     - y
   * - ``g_way[0]``, ``g_way[1]``
     - 71.87 to 488.41
     - 304.40 to 987.50, 1049.60 to 1732.70
   * - ``g_way[2]``, ``g_way[3]``
     - 550.27 to 966.81
     - 304.40 to 987.50, 1049.60 to 1732.70
   * - ``g_way[4]``, ``g_way[5]``
     - 1904.51 to 2321.05
     - 304.40 to 987.50, 1049.60 to 1732.70
   * - ``g_way[6]``, ``g_way[7]``
     - 2382.91 to 2799.45
     - 304.40 to 987.50, 1049.60 to 1732.70

Pins
----

Every signal pin is on the die edge, on met2 on the north and south faces and
on met3 on the east and west faces. No signal or clock uses met5. The table
gives each group of pins with the coordinate of its pin centres along the
face. The full list, port by port with direction, layer, range, pitch and bit
order, is in the Barbtail-DIR pin map, which ``make pin-map`` writes from the
final DEF. Bus bits are not in index order along a face, so the chip must
connect each bit by name.

.. list-table:: Pins by face, run ``route-24-k``
   :header-rows: 1

   * - face
     - ports
     - layer
     - pins
     - along the face (um)
   * - north
     - core 0, core 1, core 2
     - met2
     - 96 each, 288 in all
     - x 869.17 to 956.57, 1305.25 to 1843.45, 1914.29 to 2001.69
   * - south
     - core 3, core 4, core 5
     - met2
     - 96 each, 288 in all
     - x 869.17 to 956.57, 1230.73 to 1794.69, 1914.29 to 2001.69
   * - east
     - L2 request channel
     - met3
     - 42
     - y 910.86 to 1148.86
   * - west
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, the ring, ``slice_id``, ``scan_en``
     - met3
     - 24
     - y 910.86 to 1148.86
   * - west
     - ``test_mode``
     - met3
     - 1
     - y 1166.54
   * - west
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - met3
     - 16
     - y 259.42 to 1713.26

The north and south pins are 0.14 um wide met2 shapes on a pitch of at least
0.92 um, and the east and west pins 0.30 um high met3 shapes on a pitch of at
least 1.36 um. The supply pins are the met5 straps (see Supply hook-up).

Placing the block twice
-----------------------

The chip places the same block twice and ties ``slice_id`` (west face,
y 955.74 um) to a constant on each instance:

.. list-table::
   :header-rows: 1

   * - instance
     - ``slice_id``
     - lines served (address bit 0)
     - ring node address
   * - slice 0
     - tied low
     - 0
     - 8'h30
   * - slice 1
     - tied high
     - 1
     - 8'h31

Tie it with a tie cell or a supply connection next to the pin. The strap is
bounded like the resets (10 ns from the port) in the block's constraints and
has no timing relation to either clock, so the chip needs no timing for it.
It may change only while both resets are low. Snoops and L2 requests carry
the line address without bit 0, so each core and the L2 controller restore it
from the instance that sent them. Both instances share one ring, and a frame
reaches the node whose address it carries and passes the other one.

Supply hook-up
--------------

The block has no power ring and no supply pins below met5. Its supplies are
horizontal met5 straps, 1.6 um wide, that run across the whole die and end on
the west face (x = 0) and the east face (x = 2871.32 um). The straps come in
pairs with ``VSS`` below ``VDD``, 3.4 um apart centre to centre, every 27.6 um.
The topmost ``VSS`` strap has no ``VDD`` partner.

.. list-table:: met5 straps, run ``route-24-k``
   :header-rows: 1

   * - net
     - straps
     - centre of first and last (y, um)
     - pitch
     - ends
   * - ``VSS``
     - 74
     - 30.63 to 2045.43
     - 27.6 um
     - 74 on the west face, 74 on the east face
   * - ``VDD``
     - 73
     - 34.03 to 2021.23
     - 27.6 um
     - 73 on the west face, 73 on the east face

The chip must connect every strap end on both faces, 294 ends in all. The
block's grid is fed only there, and sign-off fed it at every one of them.

The static drop limit of the block is 2.5% of each rail, counted from the
strap ends. The chip's own drop up to the strap ends adds to it and must come
out of the chip's share of the supply budget. Sign-off runs the workload at
each grade's own clock period, so power and drop are given for each grade.
Each macro counts with its Liberty power on the workload
plus the assumed 3 mW.

Static drop on the workload at tt, both rails worst at
``g_way[5].u_sram.u_macro`` (2,112.78, 1,391.15 um). The 85 MHz figures are
those of ``route-85-l`` (run ``record-85-l``), and the 78 MHz figures are
the release's sign-off of the same layout (run ``release-1.5``).

.. list-table::
   :header-rows: 1

   * - rail
     - 78 MHz (``barbtail_dir``, ``release-1.5``)
     - 85 MHz (``barbtail_dir_85``, ``record-85-l``)
   * - VDD
     - 0.725% (13.0 mV), 29% of the limit
     - 0.766% (13.8 mV), 31% of the limit
   * - VSS
     - 0.661% (11.9 mV)
     - 0.699% (12.6 mV)

.. list-table:: Power on the sustained workload at tt in ``func``, runs ``record-78-l`` and ``record-85-l``
   :header-rows: 1

   * - figure
     - 78 MHz (``barbtail_dir``)
     - 85 MHz (``barbtail_dir_85``)
   * - total
     - 92.61 mW
     - 98.69 mW
   * - macros
     - 57.24 mW
     - 60.15 mW
   * - clock network
     - 11.74 mW
     - 12.80 mW
   * - leakage
     - 0.14 mW
     - 0.14 mW

Release 1.4 (``record-78-f``) drew 93.31 mW at 78 MHz, with 12.02 mW in the
clock network.

With every request channel idle the standard cells draw 2.13% of their
workload figure at 78 MHz and 2.12% at 85 MHz (own check, ``route-85-l``),
within the 15% limit in both grades. The own check times the standard cells
alone: 38.92 mW on the workload at 78 MHz and 42.41 mW at 85 MHz, of which
the clock network takes 13.85 and 15.10 mW.

Routing over the block
----------------------

Reserved met4 tracks
~~~~~~~~~~~~~~~~~~~~

One met4 track in four is kept free of the block's shapes outside the macros,
for the chip's own vertical routing. The tracks lie at x = 0.46 + 3.68 j um in
block coordinates, for j from 0 to 780: 781 tracks, the first at x = 0.46 um
and the last at x = 2870.86 um. The block keeps every met4 shape of its own at
least 0.45 um from their centre lines, so a band 0.90 um wide is free along
each track and a chip wire of minimum width (0.30 um) fits on it.

The tracks stop at the macros. Of the 781 tracks, 329 run free over the whole
height of the die. The other 452 cross a macro column (the x ranges of the
macro boxes above) and are free only outside the macro boxes, from y = 0 to
304.40 um, from 987.50 to 1049.60 um and from 1732.70 to 2059.04 um. This
gives 1685 free stretches, 990.6 mm in all (check of the abstract on
``route-85-l``). The LEF abstract leaves these stretches open.

Keep-outs
~~~~~~~~~

The chip may not put these over the block or next to it:

- No signal on met5 over the block. The met5 straps cross the whole die, and
  the abstract obstructs met5 between them.
- No met4 over the macro boxes, where the reserved tracks are not free.
- No met1 to met3 over the block, and no met4 outside the reserved bands. The
  abstract obstructs them.
- The block has no halo of its own. Its pins and strap ends lie on the die
  edge, so the chip keeps room outside each face for the routes to them.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - ``func``, 78 MHz product
     - ``func``, 85 MHz grade
     - ``shift``
   * - ``clk``
     - 78 MHz (12.82 ns)
     - 85.03 MHz (11.76 ns)
     - 25 MHz (40 ns)
   * - ``ring_clk``
     - 20 MHz (50 ns), asynchronous to ``clk``
     - 20 MHz (50 ns), asynchronous to ``clk``
     - not used, the ring domain runs on ``clk``

``clk`` must have a 50% duty cycle in both grades, because the macros are
read on the falling edge.

Each clock port is driven on the chip by a clock buffer of the chip's tree,
not by a data driver. The constraints of every mode give ``clk`` and
``ring_clk`` a ``sky130_fd_sc_hd__clkbuf_8`` in lines of their own, and every
other input keeps the ``sky130_fd_sc_hd__buf_2`` of the port budgets. Each
clock port drives one root buffer (``clkbuf_0_clk`` and
``clkbuf_0_ring_clk``, both ``clkbuf_16``) over the wire from the west pin.
The chip should drive each clock pin with a buffer at least as strong, or
give the pin a transition no slower than below. A slower edge delays the
whole tree by the difference.

.. list-table:: Clock pin load and the transition that the figures assume, run ``route-85-l``
   :header-rows: 1

   * - port
     - root buffer pin (ss / tt / ff)
     - wire to the root (ss / tt / ff RC)
     - transition at the pin, rise / fall (ss, tt, ff)
   * - ``clk``
     - 0.0070 to 0.0079 / 0.0069 to 0.0079 / 0.0070 to 0.0080 pF
     - 0.0390 / 0.0375 / 0.0349 pF
     - 0.146 / 0.108, 0.090 / 0.062, 0.065 / 0.043 ns
   * - ``ring_clk``
     - 0.0070 to 0.0079 / 0.0069 to 0.0079 / 0.0070 to 0.0080 pF
     - 0.0014 / 0.0013 / 0.0012 pF
     - 0.060 / 0.050, 0.035 / 0.029, 0.025 / 0.022 ns

The pin load is the input capacitance of the root buffer over the rise and
fall tables of the corner. The transitions are those of the ``clkbuf_8`` into
that load and wire, read in each corner's SPEF session of the hand-off views.
The wire from the ``clk`` pin to its root buffer carries more capacitance
than in release 1.4 (0.0252 pF at ss), so its edge is slower. The antenna
diode that the router put on the ``clk`` port net of release 1.4, about
1 fF, is not in this layout.

Insertion delay
~~~~~~~~~~~~~~~

Both models of a mode and corner carry the earliest and latest insertion
delay of each clock port, without derates, counted from the pin with the
transition above and so without the driving buffer's own delay, which is the
chip's. ``make check-models`` finds them equal to the block's own arrival at
its register and macro clock pins, timed the same way (largest difference
0.0 ps). The figures below are the rising edge, read from the models of the
layout of ``route-85-l``. The two grades share the layout and the tree, and
their models carry the same insertion to the printed digit. In ``shift`` the
ring domain joins ``clk`` through the clock mux, but on this layout the
earliest and latest ``clk`` pins stay those of ``func``.

.. list-table:: Clock insertion delay of the rising edge, earliest to latest (ns), run ``route-85-l``
   :header-rows: 1

   * - clock and mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, ``func`` at 78 MHz and at 85 MHz
     - 3.715 to 4.247
     - 2.059 to 2.343
     - 1.366 to 1.543
   * - ``clk``, ``shift``
     - 3.715 to 4.247
     - 2.059 to 2.343
     - 1.366 to 1.543
   * - ``ring_clk``, ``func`` at 78 MHz and at 85 MHz
     - 2.438 to 2.617
     - 1.364 to 1.433
     - 0.916 to 0.949

The insertion of ``clk`` fell against release 1.4 (models of ``route-85-f``)
at every corner:

.. list-table:: Insertion delay of ``clk`` in ``func``, release 1.4 against release 1.5 (ns)
   :header-rows: 1

   * - corner
     - release 1.4 (``route-85-f``)
     - release 1.5 (``route-85-l``)
     - change of the latest pin
   * - ss_100C_1v60
     - 4.779 to 5.297
     - 3.715 to 4.247
     - -1.050
   * - tt_025C_1v80
     - 2.656 to 2.904
     - 2.059 to 2.343
     - -0.561
   * - ff_n40C_1v95
     - 1.754 to 1.914
     - 1.366 to 1.543
     - -0.371

``ring_clk`` moved from 2.786 to 2.846 ns at ss to 2.438 to 2.617 ns.

The tree keeps the structure of the timing fix of the grade (specification,
Speed grade: 85 MHz). The tracker's 48 entry and request clock gates have 405
copies, one for each leaf group of their registers, each standing among its
group, so each copy takes its clock close to its registers, and the tree
builder balances every other branch to the slowest. The tree was built again
with the new placement. Its trunk is shorter than in release 1.4 and reaches
the unit gates earlier. The own clock tree report (``make clock-tree``,
maximum RC) gives:

.. list-table:: ``clk`` tree, release 1.4 against release 1.5
   :header-rows: 1

   * - figure
     - release 1.4 (``route-85-f``)
     - release 1.5 (``route-85-l``)
   * - buffers and inverters
     - 1,055
     - 1,174
   * - clock gates
     - 579
     - 587
   * - trunk buffers, levels
     - 36, 1 to 15
     - 17, 1 to 10
   * - clock at the four unit gates
     - 2.285 to 2.441 ns
     - 1.120 to 1.537 ns

The chip must therefore balance its tree again, to these figures. They are
the same for both grades, so a chip that moves from the product to the grade
on this release needs no second change.

The own skew check (``make clock-skew``) times the block as sign-off does:
with the ``clkbuf_8`` on the port, the 5% derates and the same extraction.
Its latencies are therefore the models' insertion delay times the derate,
plus the buffer's delay and the wire to the root buffer, which it prints.
The sum counts the wire from the pin to the root buffer twice, so it should
read slightly above the own check, and it does, by 1 to 3 ps.

.. list-table:: Insertion delay of the models against the own skew check, ``clk`` rising, run ``route-85-l``
   :header-rows: 1

   * - corner
     - driver and wire to the root, late / early
     - latest: 1.05 x model + driver, against own check
     - earliest: 0.95 x model + driver, against own check
   * - ss_100C_1v60
     - 0.116 / 0.105 ns
     - 4.575 against 4.572 ns
     - 3.634 against 3.631 ns
   * - tt_025C_1v80
     - 0.069 / 0.063 ns
     - 2.529 against 2.527 ns
     - 2.019 against 2.017 ns
   * - ff_n40C_1v95
     - 0.048 / 0.044 ns
     - 1.668 against 1.666 ns
     - 1.341 against 1.340 ns

For ``ring_clk`` at ss the same sums give 2.779 against 2.778 ns and 2.344
against 2.344 ns.

Release 1.0 gave every input, the clock ports included, a ``buf_2``. Its
slow edge into the root ``clkbuf_16`` made the own check's arrivals about
0.25 ns later at ss than the models' insertion with the derate, which the
models, written without driving cells, did not show. Since release 1.0.1 the
constraints give the clock ports the ``clkbuf_8`` above.

Skew
~~~~

Two skew figures are reported for the whole tree, over different pins and
with different latencies. The Barbtail-DIR specification, section Clock skew,
defines them. The own check counts every register and macro clock pin, and
the block holds the 0.6 ns limit to it. Sign-off's ``clock_skew_ns`` counts
register clock pins only, over every clock, mode and corner. The tree is the
same in both grades, and so is its skew.

.. list-table:: Skew of the whole tree, own check, run ``route-85-l``
   :header-rows: 1

   * - clock
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``
     - 0.559 ns
     - 0.298 ns
     - 0.185 ns
   * - ``ring_clk``
     - 0.186 ns
     - 0.072 ns
     - 0.035 ns

Sign-off's ``clock_skew_ns`` (``record-85-l``) is 0.533 ns, the largest over
the clocks, modes and corners that it times, against 0.649 ns in release 1.4.
It is reported beside the own check and is not held to the 0.6 ns limit.
``make skew-pair`` reads the pins behind it from the clock pin latencies of a
sign-off run. On the full outline (run ``record-85-l``) it comes from
``clk`` at ss_100C_1v60, with the same pins in ``func`` and in ``shift``: the
earliest register clock pin is ``g_core[0].u_snoop_queue.count[2]$_DFF_PP0_/CLK``
at 3.822 ns and the latest ``u_tracker.g_entry[17].u_entry.line[0]$_DFF_P_/CLK``
at 4.355 ns.

The registers that face the ports are the ones the chip times against. Their
skew is the largest distance of a port register's clock arrival from the mean
arrival of its clock, which is where the port budgets count from (see Port
timing). Sign-off (``record-85-l``) gives the figures below. The arrivals do
not depend on the clock period, so they hold for both grades.

.. list-table:: Skew at the port registers, run ``record-85-l``
   :header-rows: 1

   * - clock and mode
     - port registers
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - limit
   * - ``clk``, ``func``
     - 2,425
     - 0.322 ns (mean 4.144 ns)
     - 0.173 ns (mean 2.296 ns)
     - 0.110 ns (mean 1.520 ns)
     - 0.5 ns
   * - ``clk``, ``shift``
     - 2,496
     - 0.321 ns (mean 4.143 ns)
     - 0.173 ns (mean 2.296 ns)
     - 0.109 ns (mean 1.520 ns)
     - 1.2 ns
   * - ``ring_clk``, ``func``
     - 71
     - 0.022 ns (mean 2.575 ns)
     - 0.007 ns (mean 1.422 ns)
     - 0.005 ns (mean 0.947 ns)
     - 1.5 ns

Port timing
-----------

Each interface has an input and an output delay budget, counted from the mean
clock arrival at the block's registers. The hand-off SDC names the register
clock pin nearest that mean as the reference pin of every budget. On
``route-85-l`` these are ``u_pipe.copy1_data[56]$_DFF_P_/CLK`` for ``clk`` in
both functional SDCs and ``u_ring.u_node.g_slot[3].core[2]$_DFFE_PP0P_/CLK``
for ``ring_clk``. The chip should therefore balance its own registers on
these paths to the block's insertion delay. Every data input is driven by a
``sky130_fd_sc_hd__buf_2``, the clock ports by a
``sky130_fd_sc_hd__clkbuf_8`` (see Clocks), and every output carries 20 fF.
The earliest delay of every budget is 0 ns.

.. list-table:: Budgets, latest input and output delay
   :header-rows: 1

   * - interface
     - ``func``, 78 MHz
     - ``func``, 85 MHz
     - ``shift`` (``clk`` at 40 ns)
   * - cores 0 to 5
     - 5.8 ns on ``clk``
     - 5.32 ns on ``clk``
     - 5.8 ns
   * - L2
     - 5.1 ns on ``clk``
     - 4.68 ns on ``clk``
     - 5.8 ns
   * - ring
     - 20 ns on ``ring_clk``
     - 20 ns on ``ring_clk``
     - 20 ns
   * - scan
     - 4.0 ns on ``clk`` (chains idle)
     - 4.0 ns on ``clk`` (chains idle)
     - 10 ns
   * - ``rst_n``, ``ring_rst_n``, ``slice_id``
     - 10 ns maximum delay from the port, not timed to a clock
     - as at 78 MHz
     - as ``func``

The grade's budgets keep the product's share of the period, 45.2% on the
core channels and 39.8% on the L2 channel. At 85 MHz the chip's partners on
the core channels must meet 5.32 ns and the L2 controller 4.68 ns, in both
directions. These are the grade's requirements, and the block is signed off
against them.

The worst slack of the block at each interface was timed on the hand-off
netlist, SPEF and SDC of ``route-85-l``, derates kept, with OpenSTA (``make
interface-slack``). Setup is taken at ss and hold at ff. The input figure is
the worst path from an input of the interface, and the output figure the
worst path to one of its outputs. Hold does not depend on the period or the
latest budgets, so it is the same in the three tables.

.. list-table:: Worst slack at each interface, 78 MHz product (``clk`` 12.82 ns, budgets 5.8 and 5.1 ns), run ``route-85-l``
   :header-rows: 1

   * - interface
     - input setup (ss)
     - output setup (ss)
     - input hold (ff)
     - output hold (ff)
   * - north cores (0 to 2)
     - 0.785 ns (``core1_req_valid``)
     - 3.512 ns
     - 0.168 ns
     - 0.311 ns
   * - south cores (3 to 5)
     - 1.025 ns (``core5_ack_valid``)
     - 2.699 ns
     - 0.171 ns
     - 0.281 ns
   * - L2
     - 1.525 ns (``l2_req_ready``)
     - 2.937 ns
     - 0.338 ns
     - 0.586 ns
   * - ring
     - 23.155 ns
     - 26.867 ns
     - 0.342 ns
     - 0.566 ns
   * - scan
     - 5.703 ns
     - 5.358 ns
     - 0.220 ns
     - 0.461 ns

.. list-table:: Worst slack at each interface, 85 MHz grade (``clk`` 11.76 ns, budgets 5.32 and 4.68 ns), run ``route-85-l``
   :header-rows: 1

   * - interface
     - input setup (ss)
     - output setup (ss)
     - input hold (ff)
     - output hold (ff)
   * - north cores (0 to 2)
     - 0.205 ns (``core1_req_valid``)
     - 2.932 ns
     - 0.168 ns
     - 0.311 ns
   * - south cores (3 to 5)
     - 0.445 ns (``core5_ack_valid``)
     - 2.119 ns
     - 0.171 ns
     - 0.281 ns
   * - L2
     - 0.885 ns (``l2_req_ready``)
     - 2.297 ns
     - 0.338 ns
     - 0.586 ns
   * - ring
     - 23.155 ns
     - 26.867 ns
     - 0.342 ns
     - 0.566 ns
   * - scan
     - 4.643 ns
     - 4.298 ns
     - 0.220 ns
     - 0.461 ns

The third table is given for information only, for a partner that cannot
scale its budgets and keeps the product's 5.8 and 5.1 ns at 85 MHz. It is
the grade's SDC with the product's budgets. Such a partner breaks the
grade's requirement: two core inputs then fail, ``core1_req_valid`` by
0.275 ns and ``core5_ack_valid`` by 0.035 ns, and the L2 inputs keep only
0.465 ns. The grade is not signed off for such a partner.

.. list-table:: Worst slack at each interface, 85 MHz with the product's budgets (``clk`` 11.76 ns, budgets 5.8 and 5.1 ns), run ``route-85-l``, for information
   :header-rows: 1

   * - interface
     - input setup (ss)
     - output setup (ss)
     - input hold (ff)
     - output hold (ff)
   * - north cores (0 to 2)
     - -0.275 ns (``core1_req_valid``)
     - 2.452 ns
     - 0.168 ns
     - 0.311 ns
   * - south cores (3 to 5)
     - -0.035 ns (``core5_ack_valid``)
     - 1.639 ns
     - 0.171 ns
     - 0.281 ns
   * - L2
     - 0.465 ns (``l2_req_ready``)
     - 1.877 ns
     - 0.338 ns
     - 0.586 ns
   * - ring
     - 23.155 ns
     - 26.867 ns
     - 0.342 ns
     - 0.566 ns
   * - scan
     - 4.643 ns
     - 4.298 ns
     - 0.220 ns
     - 0.461 ns

The tightest input is ``core1_req_valid``, which opens the north unit clock
gate. A unit gate takes its clock near the root of the tree, well ahead of
the registers, so this path has the least of the cycle. At 78 MHz the worst
north input has 0.785 ns against 0.856 ns in release 1.4, and the worst south
input 1.025 ns against 0.663 ns. In ``shift`` every interface has at least
12.950 ns of setup slack at ss (``ring_in_valid``) and 0.153 ns of hold slack
at ff (``core2_req_data[21]``).

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer of their own clock. The interface specification, section Resets,
gives what each does.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - after release
   * - ``rst_n``
     - 2 ``clk`` cycles low
     - the directory is initialised in 512 cycles, the first credit pulse follows in the next cycle, and a request may be sent in the cycle after it
   * - ``ring_rst_n``
     - 2 ``ring_clk`` cycles low
     - a frame may start at the third rising edge of ``ring_clk``

The two resets may be asserted and released in any order, alone or together.
Each one clears only its own domain, and the other domain goes on. ``slice_id``
must be at its final value when each reset rises.

``test_mode`` is static and must be low in function. When it is high, the
reset synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` act on the
registers directly, and the ring domain is clocked from ``clk``. The 10 ns
bound from the reset ports then reaches about 1,600 registers, and it counts
to each register's clock pin. The ECO stage repairs these paths on extracted
wires with the mode port high. Sign-off reads +0.049 ns of recovery slack at
ss in ``shift`` (``record-78-l`` and ``record-85-l``, ``rst_n`` to an L2
request data register), the least of any setup or recovery check in ``shift``,
against +0.104 ns in release 1.4. In ``func`` the resets reach the registers
through the synchronizers, and the worst recovery slack at ss is 4.712 ns at
78 MHz and 3.652 ns at 85 MHz.

Timing models
-------------

Each mode and corner has two models of the cell ``barbtail_dir``, a late
model for max analysis and an early model for min analysis. The chip reads
them as a pair, for example::

    read_liberty -max barbtail_dir_func_ss_100C_1v60_late.lib
    read_liberty -min barbtail_dir_func_ss_100C_1v60_early.lib

and, for the 85 MHz grade::

    read_liberty -max barbtail_dir_85_func_ss_100C_1v60_late.lib
    read_liberty -min barbtail_dir_85_func_ss_100C_1v60_early.lib

The ``func_85`` models are written from the grade's SDC in the same way as
the ``func`` models from the product's. A model carries no clock period and
no port budget. Its setup, hold and clock-to-output arcs and its insertion
delay describe the block's own paths only. The two grades share the layout,
so their models are equal. On ``route-85-l`` the ``func`` and ``func_85``
files of each corner differ only in the library name and in a few values by
0.01 ps. The grade's difference lies in its SDC, the clock period of
11.76 ns and the budgets of 5.32 and 4.68 ns, which the chip's own
constraints take over.

Both hold, for every input, a setup and a hold value against the clock that
captures it; for every output, clock-to-output tables over its load; and for
each clock port, the earliest and latest insertion delay of the rising edge.
They differ only in the clock-to-output tables.

.. list-table:: Content of the two models
   :header-rows: 1

   * - arc
     - late model
     - early model
     - derate inside
   * - clock to output, delay
     - latest path to the output
     - earliest path to the output
     - none
   * - clock to output, transition
     - slew of the late analysis
     - slew of the early analysis
     - none
   * - setup of an input
     - latest data against the earliest capture clock
     - as the late model
     - the block's 5%
   * - hold of an input
     - earliest data against the latest capture clock
     - as the late model
     - the block's 5%
   * - insertion delay
     - earliest and latest clock tree path
     - as the late model
     - none

The chip applies its own ``-cell_delay`` and ``-net_delay`` derates to the
block's delay arcs, as to any cell: the early derate to the early model's
arcs on min paths and the late derate to the late model's arcs on max paths.
A cell-delay derate never reaches a timing check arc, so the setup and hold
values carry the block's own 5% inside them, timed the way sign-off times the
block. The chip must not add a ``-cell_check`` derate for the block, which
would count it twice.

How the models are made
~~~~~~~~~~~~~~~~~~~~~~~

Both models of a mode and corner come from one OpenROAD session with that
corner's cell views and SPEF and the mode's hand-off SDC less its
``set_driving_cell`` lines. A ``set_input_transition`` on a clock port stays,
and the insertion delay and every clock-to-output arc then count from the
clock pin at that transition. The session first writes the timer's own model
(``write_timing_model``), which sets the SDC's derates aside and gives each
output the latest path alone. It then times the block:

- every input, rise and fall apart, with the derates in force: setup from the
  latest data against the earliest capture clock, hold from the earliest data
  against the latest capture clock, with the library check of the register
  (up to 1000 endpoints of each input are searched)
- every output, rise and fall apart, without derates: the latest and the
  earliest arrival for a clock edge at the clock port, and the port's slew
  in the late and the early analysis

``scripts/early_late_models.py`` then rewrites the timer's model into the
two. It puts the timed setup and hold values into both, keeps the timer's
clock-to-output tables in the late model, and shifts each delay table of the
early model by the difference between the earliest and the latest arrival at
that output. Both paths end in the same port driver, so the shift holds over
the load axis to within the driver's response to its input slew. The shift is
never positive, so no point of an early table lies above the late one. Each
transition table of the early model is likewise the late one moved by the
difference between the port's slew in the early and the late analysis. The
script stops on an arc without a timed figure and on a timed figure without
an arc.

Note that the clock-to-output tables are the port driver's delay over a
lumped load, with the output loads of the SDC set aside.

Every output is driven by one register through its port buffers, so the
earliest and the latest path to an output are the same path, rise against
rise and fall against fall. The early tables therefore lie at most 3 ps below
the late ones (ring outputs at ss), and the early transition tables equal the
late ones. The figure of 0.527 ns given for release 1.0 compared the latest
rising arrival at ``scan_out[5]`` (6.782 ns at ss) with its earliest falling
arrival (6.255 ns), and the single model of release 1.0 already held both in
its separate rise and fall tables. A chip hold check on a block output was
therefore optimistic by 3 ps at most, not by 0.527 ns.

For the same reason a damaged copy whose early tables are the late ones is
not one that ``make check-models`` can fail: such a copy differs from the
right one by at most 3 ps, inside the 20 ps tolerance of the clock-to-output
comparison. ``make models-case`` instead scales the early arc of the
earliest output by 0.98, which the check fails.

What release 1.0 did miss is the derate of the checks. Its setup and hold
values were written without derates, which no chip derate adds back. With
the 5% derates the values of run ``models-24-a`` rise as follows against the
timer's own model:

.. list-table:: Largest rise of setup and hold through the derates, run ``models-24-a``
   :header-rows: 1

   * - corner
     - setup, interface inputs
     - setup, resets and ``slice_id``
     - hold
   * - ss_100C_1v60
     - 0.147 to 0.438 ns (``core5_snp_ready``)
     - 0.493 ns in ``func``, 0.673 ns in ``shift``
     - 0.193 to 0.357 ns (``core5_req_data[3]``)
   * - tt_025C_1v80
     - 0.080 to 0.240 ns (``core0_snp_ready``)
     - 0.267 ns in ``func``, 0.368 ns in ``shift``
     - 0.106 to 0.194 ns (``core5_req_data[3]``)
   * - ff_n40C_1v95
     - 0.053 to 0.152 ns (``core0_snp_ready``)
     - 0.170 ns in ``func``, 0.241 ns in ``shift``
     - 0.070 to 0.127 ns (``core5_req_data[3]``)

On the views of ``route-85-l`` the largest rises are +0.546 ns of setup and
+0.342 ns of hold at ss in ``func`` and ``func_85`` and +0.690 ns of setup in
``shift``, and the early tables lie at most 2 ps below the late ones. The
table above gives release 1.0.1's figures.

The lower hold figures are those of ``func``. In ``shift`` the least rise of
hold is 0.267, 0.146 and 0.097 ns at ss, tt and ff.

Checks of the models
~~~~~~~~~~~~~~~~~~~~

``make check-models`` times the block in OpenSTA with the final netlist, the
corner's SPEF and the SDC that the models were written from. It compares, at
ten inputs and ten outputs of each interface (north cores, south cores, L2,
ring and scan):

- setup and hold of each input in both models with the block's own, timed
  with the derates in force (setup from the latest data against the earliest
  clock, hold from the earliest data against the latest clock)
- the late clock-to-output tables with the latest arrival at the output and
  the early tables with the earliest, rise against rise and fall against
  fall, without derates; a table is read at the load of the port net in the
  block (its wire and the SDC's 20 fF)
- the insertion delays with the block's own arrival at its register clock
  pins, without derates

The sample takes the two ports with the largest figures of each kind, the two
outputs with the widest early-to-late gap and the rest spread over the port
names. Over every output, no point of an early table may lie above the late
one, and the two models must have the same arcs, checks and insertion
delays.

The check then reads the pair into a small chip in OpenSTA, with the late
model as ``-max`` and the early one as ``-min``, 5% early and late cell and
net derates, and a clock that reaches the block's clock pin without delay.
It times the output with the widest gap and an input with setup and hold
arcs. The min path from the output must take the early table and the max
path the late table, each with its derate, and the setup and hold margins at
the input must be the model's values with and without the derates. Since the
two tables of an output can be equal, the chip is timed twice more, with the
early table moved 1 ns earlier and with the late table moved 1 ns later, and
only the min path and only the max path may follow. A chip that also derates
check arcs (``-cell_check``) makes the check fail.

The tolerances follow from what the models leave out, since the models and
the check use the same timer on the same netlist, SPEF and SDC:

- Setup, hold and insertion delay: 10 ps. The session and the check time the
  same paths, and the insertion delay equals the block's to the printed
  digit. Setup differs by a few picoseconds on inputs whose paths the
  session's timer and the stand-alone one time slightly apart. 10 ps is also
  a fifth of the 50 ps hold uncertainty, so an error that the check lets
  through cannot take more than that share of the chip's hold margin.
- Clock to output: 20 ps. The table is the output driver's own delay table
  over a lumped load, so it misses the resistance of the wire between the
  driver and the pin, which the block sees with its extracted RC. Together
  with the 10 ps above this gives 20 ps, while a model of the wrong corner or
  an arc scaled by 2% is off by 0.1 ns or more. The early table is the late
  one shifted by a gap timed at the same load, so it carries the same error.

On the views of ``route-85-l`` every pair passes in all three modes. The
``func`` and ``func_85`` pairs give the same largest differences, per corner:

.. list-table:: Largest difference of the models from the block, ``func`` and ``func_85``, run ``route-85-l``
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - late and early clock to output
     - 12.0 ps (``ring_out_valid``)
     - 8.5 ps (``ring_out_valid``)
     - 7.5 ps (``ring_out_valid``)
   * - setup
     - 1.6 ps (``core2_snp_ready``)
     - 1.0 ps (``core5_snp_ready``)
     - 0.7 ps (``core2_snp_ready``)
   * - hold
     - 0.5 ps (``core5_snp_ready``)
     - 0.0 ps
     - 0.0 ps
   * - insertion delay
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

The chip reading passes for every pair. The output it times
(``core0_cpl_data[0]`` in ``func`` and ``func_85``, ``ring_out_data[0]`` in
``shift``) takes the early arc on min paths and the late arc on max paths,
each with its 5% derate, and the setup and hold margins of the input it
times (``core1_req_valid``, ``core0_req_valid`` or ``ring_in_valid``) are the
model's values with and without the derates.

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

Scan and test pins
------------------

The block has eight full-scan chains from ``scan_in[i]`` to ``scan_out[i]``.
In shift both the core and the ring domain run on ``clk`` at 25 MHz, with
``test_mode`` and ``scan_en`` high. The 7,427 flip-flops are stitched into
chains of 928 and 929 (0.11% apart, run ``route-85-l``), so a load shifts in
37 us. ``make scan-shift`` shifts a pattern through every chain of the final
netlist and reads it back.

.. list-table:: Test pins (west face, run ``route-24-k``)
   :header-rows: 1

   * - port
     - in shift
     - in function
     - y (um)
   * - ``test_mode``
     - high
     - low
     - 1166.54
   * - ``scan_en``
     - high
     - low
     - 959.82
   * - ``scan_in[7:0]``
     - chain inputs
     - idle
     - 377.74 to 1713.26
   * - ``scan_out[7:0]``
     - chain outputs
     - idle
     - 259.42 to 1600.38

Spare cells
-----------

The block carries 360 spare cells for metal-only changes, about 0.9% of its
40,380 synthesized cells, in 36 groups of ten. Each group has its own tie
cell. We chose the mix for the small fixes that a metal change usually needs:
two-input gates to build any missing term, inverters and a buffer to restore
polarity or drive, a multiplexer to select between old and new behaviour, and
a few flip-flops with reset and clock-strength buffers to add a register stage
or mend a clock branch.

Release 1.5 uses none of them. The spare inverter that ECO 1 used in release
1.2 is free again, since the RTL now carries that change. In the final
netlist of ``route-85-l`` every spare cell has its inputs on its group's tie
net and its outputs open.

.. list-table:: Spare cells, run ``route-85-l``
   :header-rows: 1

   * - cell
     - in each group
     - free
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
groups in the south band (y 180.65 um), 16 in the centre band and 10 in the
north band (y 1878.39 um). No group stands in a macro channel or the edge
channels. The 396 cells, ties included, take 2,928 um2. The points are those
of release 1.2, but release 1.5 was placed again, and the cells of 20 groups
stand elsewhere around their points than in ``route-85-f``. The cells of 16
groups stand in one row from the left of their point, and the legalizer
spread those of the other 20 over the neighbouring rows, no cell further than
28.3 um from its point (x and y distance added). The placement stage writes
each group's point and the place of each cell to
``build/flow/reports/spares.rpt``, and a metal change must start from the
report of the layout that it changes.

Names follow the group number: ``spare_07_nand2_2_1`` is the second
``nand2_2`` of group 7, ``spare_07_tie`` its tie cell and ``spare_07_low``
the net from the tie cell's ``LO`` output to every input of the group. The
outputs are open. A spare flip-flop has its clock, data and reset held low,
so it holds 0 and is no sink of the clock tree. The cells are on no scan
chain, are fixed in place and are kept out of every repair, so they reach the
final netlist, the DEF and the GDS as the placement stage left them.

To make a metal-only change:

- First look for an existing net that already carries the needed signal in
  the needed polarity near the gate, for example the input or output of a
  repair buffer or inverter on the same path. Moving a pin onto such a net
  needs no spare cell and adds no stage. In release 1.2, ``net17644``
  already carried bit 4 inverted 126 um from the gate that ECO 1 changed,
  while the change used a spare inverter.
- Only if no such net exists, take the nearest group with a cell of the
  right kind, disconnect the inputs that the change needs from
  ``spare_NN_low`` and connect them and the output to the new nets. Inputs
  left over stay on the tie net.
- A spare flip-flop needs its ``CLK`` on a leaf net of its clock's tree and
  its ``RESET_B`` on the reset of its domain. The added clock load moves the
  skew of that leaf a little, which the timing of the change must include.
  The own check reads 0.559 ns at ss against the 0.6 ns limit on
  ``route-85-l``.
- Route the change on met1 to met4 within the block's rules: clock trunks on
  met3 and met4 apart from pin access, and no shape on the reserved met4
  tracks.

ECO 1: ring node at 8'h30
-------------------------

The chip's register ring map moved the two directory slices from 8'h20 and
8'h21 to 8'h30 and 8'h31, and gave 8'h20 to 8'h2F to another node. Release
1.2 made the change as a metal-only ECO on the spare cells of release 1.1's
routed layout (``route-24-u``, ECO run ``eco1-24-a``). From release 1.3 on
the change is part of the RTL, and the bench that checks it is the one that
release 1.2 patched. The ECO 1 script of release 1.2, its patches and its
sign-off configuration ``barbtail_dir_eco1`` are retired. Release 1.2 stays
buildable from its commit a108cb6, and the run record ECO 1 keeps the
details.

How it was done. The address compare is registered in
``u_ring.u_node.addressed``, and bit 4 of the address entered an ``or4`` of
the compare (``_63891_``, pin ``B``) in true polarity. One spare inverter
(``spare_18_inv_2_0``, 142 um from the gate) was put in front of that pin,
so that the compare took bit 4 as 1. Three nets changed, on ``li1``,
``mcon``, ``met1``, ``via`` and ``met2`` only. No cell was added, removed,
moved or resized, and ports, pins, outline, clocks and timing stayed as
released.

What the next metal change should take from it:

- Look for an existing net of the needed polarity before taking a spare.
  The gate's own net, ``net17645``, was the last of four repair inverters
  from ``ring_in_data[4]``, and the net before it, ``net17644``, already
  carried bit 4 inverted 126 um from the gate. A reconnection there would
  have needed no spare cell. The spare was kept because it left the repair's
  inverter chain and its loads as they were timed.
- Check pin access before planning the cut. ``net17645`` ran over pin ``B``
  on met1 and landed on it with one ``mcon``, so no other wire could reach
  the pin while that run stayed. The change cut the two met1 segments and the
  ``mcon`` on the pin and joined the two cut ends and the spare's input with
  one new met1 and met2 route. Trials on the released DEF showed this before
  the plan was fixed.
- Let the router see every other net as fixed shapes, so that only the
  changed nets move. The router then reports faults among the held shapes,
  which sign-off's routing, DRC and LVS checks of the spliced layout judge.
- In the frozen check of sign-off, list the layers that must stay unchanged
  (here ``via2`` to ``met5``), not those that change. A run with the five
  lower layers frozen instead showed each change.
- Time the new path and its neighbours on extracted wires. The new
  ``ring_clk`` path had +25.196 ns of setup at ss and +0.775 ns of hold at ff,
  and the worst setup and hold of the block did not move.

Compact outline
---------------

Since release 1.4 the same netlist is laid out a second time in a compact
outline for a cost-down derivative's slot of at most 4,900,000 um2
(specification, Compact derivative). A chip for the product or the 85 MHz
grade takes the full outline's views, those of ``route-85-l``. A chip with the
derivative's slot takes the compact's own views, a second hand-off set
built by ``make LAYOUT=compact handoff``: it is not a drop-in for the full
outline. The compact layout is run ``route-c-m``, which replaces
``route-c-j``; the layout figures below are from it and from its own checks,
and the sign-off figures from its sign-off run ``record-c-m``. Its own skew
check at ss fails (0.664 ns against 0.6 ns), so the compact outline is not
signed off (README, Open).

The ports, their behaviour, every cycle count and the 78 MHz budgets are the
product's (interface specification, Compact outline). The compact is never
run at the 85 MHz grade's period, and it has no ``func_85`` views.

.. list-table:: Compact outline (block coordinates, um)
   :header-rows: 1

   * - box
     - corners or x and y
   * - die
     - (0, 0) to (2601.30, 1865.92), 4,853,817 um2
   * - core
     - (10.12, 10.88) to (2591.18, 1855.04), 5611 sites by 678 rows
   * - ``g_way[0]``, ``g_way[1]``
     - x 71.87 to 488.41, y 221.60 to 904.70 and 966.80 to 1649.90
   * - ``g_way[2]``, ``g_way[3]``
     - x 550.27 to 966.81, the same rows
   * - ``g_way[4]``, ``g_way[5]``
     - x 1635.87 to 2052.41, the same rows
   * - ``g_way[6]``, ``g_way[7]``
     - x 2114.27 to 2530.81, the same rows

The macro orientations are the full outline's, and every macro's met4 pins
keep their clearance from the reserved tracks. The placement rules of the
block (R0, x origin on the chip's met4 grid, y origin on a multiple of
0.68 um) are the same. The abstract leaves the reserved met4 tracks open
outside the macros, and its check passed on the compact's LEF of
``route-c-m``. The own rule report finds no shape on the reserved tracks of
``route-c-m``.

Pins lie on the same faces and layers as on the full outline, but at places
of their own, kept by the compact's pin file and listed in the Barbtail-DIR
pin map of the compact outline (``doc/pin_map_compact.rst``, run
``route-c-d``, held to the layout by ``make LAYOUT=compact pin-map-check``).
Each core's pins lie over its third of the centre band:

.. list-table:: Pin windows of the compact outline
   :header-rows: 1

   * - face
     - ports
     - window (um)
   * - north
     - core 0, core 1, core 2
     - x 966.8 to 1189.8, 1189.8 to 1412.9, 1412.9 to 1635.9
   * - south
     - core 3, core 4, core 5
     - as north
   * - east
     - L2 request channel
     - y 813.0 to 1053.0
   * - west
     - clocks, resets, ring, ``slice_id``, ``scan_en``
     - y 813.0 to 1053.0
   * - west
     - ``test_mode``, scan chains
     - y 120.0 to 1745.9

The supply straps on met5 end at the west and east die edges as on the full
outline, at 132 VDD and 134 VSS feed points (``signoff/barbtail_dir_compact.power.toml``).

.. list-table:: Clock insertion delay of the rising edge of the compact, earliest to latest (ns), from its late models, run ``route-c-m``
   :header-rows: 1

   * - clock and mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, ``func``
     - 4.659 to 5.291
     - 2.551 to 2.930
     - 1.673 to 1.912
   * - ``clk``, ``shift``
     - 4.630 to 5.291
     - 2.551 to 2.930
     - 1.673 to 1.912
   * - ``ring_clk``, ``func``
     - 2.247 to 2.374
     - 1.250 to 1.293
     - 0.837 to 0.858

On ``route-c-m`` the compact's tree has 1,254 buffers and inverters (the own
check's limit is 1,500), with copies of the tracker's 48 entry and request
gates as on the full outline (535 copies, 717 clock gates in all). Its own
skew check reads 0.664 ns at ss (over the 0.6 ns limit), 0.398 ns at tt and
0.251 ns at ff, between ``u_tracker.g_entry[21].u_entry.way[1]`` (5.011 ns
from the port at ss, on a ``clkbuf_1`` leaf with one register) and
``u_pipe.s1_freed[19]`` (5.675 ns). Sign-off's ``clock_skew_ns`` on the
compact (run ``record-c-m``) is 0.660 ns, in ``shift`` at ss between
``u_ring.u_ring_counts_link.u_follower_sync.q`` (4.745 ns) and
``u_pipe.s1_freed[19]`` (5.405 ns) (``make LAYOUT=compact skew-pair``); its
clock latency is 5.088 ns, and its port skew 0.275 ns at ss against 0.5 ns.

.. list-table:: Worst interface slack of the compact at 78 MHz (ns), setup at ss and hold at ff, run ``route-c-m``
   :header-rows: 1

   * - interface
     - budget in/out
     - input setup
     - output setup
     - input hold
     - output hold
   * - north
     - 5.8/5.8
     - +0.315 (``core1_snp_ready``)
     - +2.321
     - +0.241
     - +0.300
   * - south
     - 5.8/5.8
     - +0.831 (``core5_req_valid``)
     - +2.506
     - +0.198
     - +0.327
   * - L2
     - 5.1/5.1
     - +1.095 (``l2_req_ready``)
     - +2.135
     - +0.427
     - +0.429
   * - ring
     - 20.0/20.0
     - +23.194
     - +27.020
     - +0.324
     - +0.394

In the compact's sign-off (run ``record-c-m``) the workload draws 95.46 mW
at 78 MHz, 13.75 mW of it in the clock network, against 92.61 mW and
11.74 mW on the full outline, and the static IR drop is 0.668% on VDD with
the same feed at the ends of the met5 straps. The idle share is 2.72%
(own check on ``route-c-m``).

The compact carries the same 360 spare cells in 36 groups of ten as the
full outline, placed by the same script, all free.

The resets reach their pins through planned buffer trees, not through the
repair's buffers (specification, Compact derivative). In ``shift`` the
resets' 10 ns bound holds with +0.880 ns at ss in sign-off (worst at
``g_core[3].u_ingress.write_ptr[1]$_DFFE_PP0P_/RESET_B``), and with
+0.062 ns on the ECO's own extraction before its repair, which changed no
cell.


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

What is estimated and the limits of the views
---------------------------------------------

These figures rest on the macros' typical-only Liberty view, which sign-off
and the models use at every corner with a 10% derate:

- every timing arc through a macro, in the block's own sign-off and in its
  Liberty models, and so the insertion delay and skew at the macro clock pins
- the macro power (57.24 of 92.61 mW at 78 MHz and 60.15 of 98.69 mW at
  85 MHz) and the IR drop, which takes each macro at its Liberty power on the
  workload plus the assumed 3 mW

- the slack of every path that starts or ends at a macro, among them the read
  path from ``dout1`` to the S2 registers

The views have these known limits:

- The delay arcs of the models carry no derate, and their clock-to-output
  tables set the output loads aside and lump the wire of the port net into
  its load (see Timing models).
- The early model's tables are the late ones moved by a gap that is timed at
  the port's own load only. On this layout the gap is 2 ps at most, so the
  two models of a mode and corner are nearly equal, and no check can tell an
  early model that holds the late tables from a correct one.
