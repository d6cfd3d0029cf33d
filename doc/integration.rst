Barbtail-DIR integration notes
==============================

Barbtail-DIR is delivered as one flat hard macro, ``barbtail_dir``, for sky130
HD. It holds 64,029 placed cells and eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros and runs at 78 MHz. The MCU places it twice, one instance for each value
of line address bit 0. The ports and their behaviour are in the interface
specification, and the floorplan, clocking and budgets in the specification.

Every figure below names its run. The layout of release 1.1 is that of run
``route-24-u``, its hand-off views those of run ``models-24-c``, and its
sign-off figures come from run ``signoff-24-i`` on that layout. Release 1.1
rebuilt the clock tree (specification, Clock tree), which moves the insertion
delay, the interface slack and the power; figures that name a release 1.0.1
run (``route-24-o``, ``models-24-b``, ``signoff-24-h``) are of the views and
checks that the new tree does not touch. The outline, macros, pins, supply straps and reserved tracks
are those of release 1.0 (run ``route-24-k``): the floorplan fixes them, and
the pins are placed from release 1.0's positions, which the pin map check
holds.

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
   * - Liberty
     - ``barbtail_dir_MODE_CORNER_late.lib``,
       ``barbtail_dir_MODE_CORNER_early.lib``
     - late and early timing model of the cell ``barbtail_dir`` for each mode
       (``func``, ``shift``) and corner (``ss_100C_1v60``, ``tt_025C_1v80``,
       ``ff_n40C_1v95``), twelve in all
   * - netlist
     - ``barbtail_dir.v``
     - final Verilog netlist with the scan chains stitched
   * - SPEF
     - ``barbtail_dir_CORNER.spef``
     - parasitics of the final layout, one file for each corner
   * - SDC
     - ``barbtail_dir.MODE.sdc``
     - the constraints of each mode in one file
   * - rule report
     - ``barbtail_dir.rules.rst``
     - the three manufacturability rules checked on the final layout, with
       their counts and every exception
   * - manifest
     - ``MANIFEST``
     - the run that made the views, and each file with its view, mode or
       corner, size and SHA-256

How each view is made:

- Each corner's SPEF is extracted in a session of its own with the kit's RC
  rules for that corner (maximum at ss, nominal at tt and minimum at ff) and
  the kit's via resistance, as the flow's final timing and sign-off extract.
  The same session reads back the SPEF and records the load of each clock
  port and the transition that the constraints' clock buffer gives there
  (see Clocks).
- The SDC of a mode is the mode's constraint file with the common file written
  in and every comment kept. The port budgets count from the mean clock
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
  ``make handoff RUN=route-24-k``), which defaults to the commit.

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

On the views of run ``models-24-c``, built from the layout of ``route-24-u``,
every check passes. The 659 signal pins of the abstract are those of the DEF
(288 on met2 on each of the north and south faces, 42 on met3 on the east and
41 on the west). The 781 reserved tracks give 1685 routes outside the macros
(990.6 mm) past 61,946 met4 shapes, none in the way. Each of the twelve
models has 659 ports, with 973 arcs in ``func`` and 969 in ``shift``. Both
SDCs read to their end with every query matched (34 queries in ``func``, 21
in ``shift``) and no unconstrained endpoint.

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

Sign-off (``signoff-24-i``) reports a utilization of 50.50% of the core.

The block must be placed in R0. Its x origin must lie on the chip's met4
track grid, a multiple of 0.92 um from the grid origin, or the reserved met4
tracks (see Routing over the block) do not fall on the chip router's tracks.
With that x origin the north and south pins also lie on the chip's met2
tracks. We also place the y origin on a multiple of 0.68 um, so that the east
and west pins lie on the chip's met3 tracks. Both instances follow the same
rules.

The eight macros stand in two groups of four, inside these boxes:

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
     - 8'h20
   * - slice 1
     - tied high
     - 1
     - 8'h21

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
out of the chip's share of the supply budget. Sign-off (``signoff-24-i``)
measured 0.716% on ``VDD`` (12.9 mV) and 0.653% on ``VSS`` (11.8 mV), both at
macro ``g_way[5]`` (2112.78, 1391.15). The block therefore uses 29% of its
2.5% share. Each macro counts with its Liberty power on the workload (4.15 to
4.16 mW) plus the assumed 3 mW, 7.15 to 7.16 mW in all.

The block draws 90.17 mW on the sustained workload at tt in ``func``
(``signoff-24-i``): 57.24 mW in the macros, 9.49 mW in the clock network and
0.14 mW of leakage. With every request channel idle the standard cells draw
2.25% of their workload figure (own check, ``route-24-u``).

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
gives 1685 free stretches, 990.6 mm in all (runs ``route-24-k`` and ``models-24-b``, check of the
abstract). The LEF abstract leaves these stretches open.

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
     - mode ``func``
     - mode ``shift``
   * - ``clk``
     - 78 MHz (12.82 ns)
     - 25 MHz (40 ns)
   * - ``ring_clk``
     - 20 MHz (50 ns), asynchronous to ``clk``
     - not used, the ring domain runs on ``clk``

Each clock port is driven on the chip by a clock buffer of the chip's tree,
not by a data driver. The constraints of both modes give ``clk`` and
``ring_clk`` a ``sky130_fd_sc_hd__clkbuf_8`` in lines of their own, and every
other input keeps the ``sky130_fd_sc_hd__buf_2`` of the port budgets. Each
clock port drives one root buffer (``clkbuf_0_clk`` and
``clkbuf_0_ring_clk``, both ``clkbuf_16``) over the wire from the west pin.
The chip should drive each clock pin with a buffer at least as strong, or
give the pin a transition no slower than below; a slower edge delays the
whole tree by the difference.

.. list-table:: Clock pin load and the transition that the figures assume, run ``route-24-u``
   :header-rows: 1

   * - port
     - root buffer pin
     - wire to the root (ss / tt / ff RC)
     - transition at the pin, rise / fall (ss, tt, ff)
   * - ``clk``
     - 0.0069 to 0.0080 pF
     - 0.0383 / 0.0356 / 0.0333 pF
     - 0.145 / 0.107, 0.087 / 0.060, 0.063 / 0.042 ns
   * - ``ring_clk``
     - 0.0069 to 0.0080 pF
     - 0.0015 / 0.0014 / 0.0013 pF
     - 0.060 / 0.050, 0.036 / 0.029, 0.026 / 0.022 ns

The pin load is the root buffer's input capacitance over the rise and fall
tables of the corner. The transitions are those of the ``clkbuf_8`` into that
load and wire, read in each corner's SPEF session of the hand-off views.

Both models of a mode and corner carry the earliest and latest insertion
delay of each clock port, without derates, counted from the pin with the
transition above and so without the driving buffer's own delay, which is the
chip's. ``make check-models`` finds them equal to the block's own arrival at
its register and macro clock pins, timed the same way (largest difference
0.0 ps). The figures below are the rising edge, read from the models of run
``models-24-c`` (the layout of ``route-24-u``, release 1.1). In ``shift`` the
ring domain joins ``clk`` through the clock mux, which moves the earliest
``clk`` pin by 13 ps at ss and 5 ps at tt.

Release 1.1 rebuilt the clock tree (specification, Clock tree), and the
insertion delay of ``clk`` fell by about 0.5 ns at ss against release
1.0.1 (4.438 to 4.952 ns). The chip must balance its tree to these figures
again.

.. list-table:: Clock insertion delay of the rising edge, earliest to latest (ns), run ``models-24-c``
   :header-rows: 1

   * - clock and mode
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk``, ``func``
     - 3.918 to 4.438
     - 2.182 to 2.450
     - 1.445 to 1.604
   * - ``clk``, ``shift``
     - 3.906 to 4.438
     - 2.177 to 2.450
     - 1.445 to 1.604
   * - ``ring_clk``, ``func``
     - 2.457 to 2.732
     - 1.370 to 1.517
     - 0.918 to 1.015

The own skew check (``make clock-skew``) times the block as sign-off does:
with the ``clkbuf_8`` on the port, the 5% derates and the same extraction.
Its latencies are therefore the models' insertion delay times the derate,
plus the buffer's delay and the wire to the root buffer, which it prints.
The sum counts the wire from the pin to the root buffer twice, so it should
read slightly above the own check, and it does, by 2 to 6 ps.

.. list-table:: Insertion delay of the models against the own skew check, ``clk`` rising, run ``route-24-u``
   :header-rows: 1

   * - corner
     - driver and wire to the root, late / early
     - latest: 1.05 x model + driver, against own check
     - earliest: 0.95 x model + driver, against own check
   * - ss_100C_1v60
     - 0.115 / 0.104 ns
     - 4.775 against 4.772 ns
     - 3.826 against 3.823 ns
   * - tt_025C_1v80
     - 0.067 / 0.060 ns
     - 2.640 against 2.637 ns
     - 2.133 against 2.131 ns
   * - ff_n40C_1v95
     - 0.047 / 0.042 ns
     - 1.731 against 1.729 ns
     - 1.415 against 1.413 ns

For ``ring_clk`` at ss the same sums give 2.899 against 2.899 ns and 2.362
against 2.362 ns.

Release 1.0 gave every input, the clock ports included, a ``buf_2``. Its
slow edge into the root ``clkbuf_16`` made the own check's arrivals about
0.25 ns later at ss than the models' insertion with the derate, which the
models, written without driving cells, did not show. On the layout of
``route-24-k`` at ss with maximum RC, the latest register clock pin read
5.047 ns without derates behind the ``buf_2``, 4.909 ns behind a ``clkbuf_8``,
4.866 ns with a 0.15 ns transition at the pin and 4.799 ns with an ideal
edge, which is the model's 4.80 ns; the ``buf_2`` alone reached the root
buffer's input 0.162 ns after the edge, with a 0.210 ns transition.

Two skew figures are reported for the whole tree, over different pins and
with different latencies. The Barbtail-DIR specification, section Clock skew,
defines them. The own check counts every register and macro clock pin, and
the block holds the 0.6 ns limit to it. Sign-off's ``clock_skew_ns`` counts
register clock pins only, over every clock, mode and corner.

.. list-table:: Skew of the whole tree
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - own check, ``clk`` (``route-24-u``)
     - 0.546 ns
     - 0.282 ns
     - 0.167 ns
   * - own check, ``ring_clk`` (``route-24-u``)
     - 0.287 ns
     - 0.154 ns
     - 0.102 ns

Sign-off's ``clock_skew_ns`` (``signoff-24-i``) is 0.532 ns, the largest over
the clocks, modes and corners that it times.

The registers that face the ports are the ones the chip times against. Their
skew is the largest distance of a port register's clock arrival from the mean
arrival of its clock, which is where the port budgets count from (see Port
timing). Sign-off (``signoff-24-i``) gives:

.. list-table:: Skew at the port registers
   :header-rows: 1

   * - clock and mode
     - port registers
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - limit
   * - ``clk``, ``func``
     - 2,428
     - 0.247 ns (mean 4.350 ns)
     - 0.113 ns (mean 2.411 ns)
     - 0.076 ns (mean 1.595 ns)
     - 0.5 ns
   * - ``clk``, ``shift``
     - 2,499
     - 0.245 ns (mean 4.348 ns)
     - 0.112 ns (mean 2.410 ns)
     - 0.075 ns (mean 1.595 ns)
     - 1.2 ns
   * - ``ring_clk``, ``func``
     - 71
     - 0.028 ns (mean 2.733 ns)
     - 0.019 ns (mean 1.515 ns)
     - 0.014 ns (mean 1.013 ns)
     - 1.5 ns

Port timing
-----------

Each interface has an input and an output delay budget, counted from the mean
clock arrival at the block's registers. The hand-off SDC names the register
clock pin nearest that mean as the reference pin of every budget. In
``func`` of run ``models-24-c`` these are
``g_core[3].u_snoop_queue.g_entry[3].word[25]$_DFF_P_/CLK`` for ``clk`` and
``u_ring.u_node.g_slot[0].core[2]$_DFFE_PP0P_/CLK`` for ``ring_clk``.
The chip should therefore balance its own registers on these paths to the
block's insertion delay. Every data input is driven by a
``sky130_fd_sc_hd__buf_2``, the clock ports by a
``sky130_fd_sc_hd__clkbuf_8`` (see Clocks), and every output carries 20 fF.
The earliest delay of every budget is 0 ns.

.. list-table:: Budgets, latest input and output delay
   :header-rows: 1

   * - interface
     - ``func``
     - ``shift`` (``clk`` at 40 ns)
   * - cores 0 to 5
     - 5.8 ns on ``clk``
     - 5.8 ns
   * - L2
     - 5.1 ns on ``clk``
     - 5.8 ns
   * - ring
     - 20 ns on ``ring_clk``
     - 20 ns
   * - scan
     - 4.0 ns on ``clk`` (chains idle)
     - 10 ns
   * - ``rst_n``, ``ring_rst_n``, ``slice_id``
     - 10 ns maximum delay from the port, not timed to a clock
     - as ``func``

The worst slack of the block at each interface was timed on the hand-off
netlist, SPEF and SDC of ``models-24-c`` (layout ``route-24-u``), derates
kept, with OpenSTA (``make interface-slack VIEWS_DIR=...``). Setup is taken
at ss and hold at ff. The input figure is the worst path from an input of the
interface, and the output figure the worst path to one of its outputs.

.. list-table:: Worst slack at each interface in ``func``, run ``models-24-c``
   :header-rows: 1

   * - interface
     - input setup (ss)
     - output setup (ss)
     - input hold (ff)
     - output hold (ff)
   * - north cores (0 to 2)
     - 0.611 ns (``core0_ack_valid``)
     - 3.556 ns
     - 0.180 ns
     - 0.365 ns
   * - south cores (3 to 5)
     - 0.973 ns (``core3_req_valid``)
     - 2.647 ns
     - 0.166 ns
     - 0.319 ns
   * - L2
     - 1.066 ns
     - 2.663 ns
     - 0.462 ns
     - 0.535 ns
   * - ring
     - 23.640 ns
     - 26.116 ns
     - 0.283 ns
     - 0.516 ns
   * - scan
     - 4.701 ns
     - 5.746 ns
     - 0.180 ns
     - 0.477 ns

The two tightest inputs are the acknowledge and request valids, which open
the north and south unit clock gates. A unit gate takes its clock near the
root of the tree, well ahead of the registers, so these paths have the least
of the cycle, and the chip must keep the 5.8 ns budget there. The clock tree
of release 1.1 takes 0.5 ns less from the port to the registers than release
1.0.1's, and these inputs gained 0.4 to 0.9 ns (release 1.0.1: 0.173 and
0.080 ns). In
``shift`` every interface has at least 13.398 ns of setup slack at ss (ring
inputs) and 0.162 ns of hold slack at ff (``core4_ack_id[2]``).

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
bound from the reset ports then leaves 0.932 ns of slack at ss
(``signoff-24-i``, ``rst_n`` to a snoop queue data register), the least of
any setup check in ``shift``; the bound counts to the register's clock pin,
so the shorter tree of release 1.1 took 0.64 ns of it. In ``func`` the
resets reach the registers through the synchronizers, and the worst recovery
slack is 4.451 ns at ss.

Timing models
-------------

Each mode and corner has two models of the cell ``barbtail_dir``, a late
model for max analysis and an early model for min analysis. The chip reads
them as a pair, for example::

    read_liberty -max barbtail_dir_func_ss_100C_1v60_late.lib
    read_liberty -min barbtail_dir_func_ss_100C_1v60_early.lib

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

On the views of release 1.1 (run ``models-24-c``, layout ``route-24-u``)
the largest rises are +0.507 ns of setup and +0.354 ns of hold in ``func``
and +0.655 ns of setup in ``shift``, and the early tables lie at most 1 ps
below the late ones (release 1.0.1: +0.525, +0.368 and +0.643 ns). The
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

On the views of release 1.1 (run ``models-24-c``, layout ``route-24-u``)
every pair passes in both modes; the largest differences are 11.8 ps of clock
to output (``l2_req_data[23]``), 2.7 ps of setup (``core5_snp_ready``) and
0.0 ps of hold and insertion delay. The table gives release 1.0.1's figures,
per corner:

.. list-table:: Largest difference of the models from the block, run ``models-24-b``
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - late clock to output
     - 11.1 ps (``l2_req_data[23]``)
     - 9.4 ps (``l2_req_data[23]``)
     - 7.2 ps (``l2_req_data[23]``)
   * - early clock to output
     - 11.1 ps (``l2_req_data[23]``)
     - 9.4 ps (``l2_req_data[23]``)
     - 7.2 ps (``l2_req_data[23]``)
   * - setup
     - 2.6 ps (``core5_snp_ready``)
     - 1.6 ps (``core5_snp_ready``)
     - 1.1 ps (``core5_snp_ready``)
   * - hold
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - insertion delay
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps

The chip reading passes for every pair (``models-24-b`` and ``models-24-c``). The output it
times (``core0_cpl_data[0]`` or ``ring_out_data[0]``) takes the early arc on
min paths and the late arc on max paths, each with its 5% derate, and the
setup and hold margins of the input it times (``core1_req_valid``,
``core4_req_valid`` or ``l2_req_ready``) are the model's values with and
without the derates.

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
``test_mode`` and ``scan_en`` high. The 7,379 flip-flops are stitched into
chains of 922 and 923 (0.11% apart, run ``route-24-o``), so a load shifts in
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
39,550 synthesized cells, in 36 groups of ten. Each group has its own tie
cell. We chose the mix for the small fixes that a metal change usually needs:
two-input gates to build any missing term, inverters and a buffer to restore
polarity or drive, a multiplexer to select between old and new behaviour, and
a few flip-flops with reset and clock-strength buffers to add a register stage
or mend a clock branch.

.. list-table:: Spare cells, run ``route-24-u`` (release 1.1) and after ECO 1
   :header-rows: 1

   * - cell
     - in each group
     - in release 1.1
     - used by ECO 1
     - left after ECO 1
   * - ``sky130_fd_sc_hd__nand2_2``
     - 3
     - 108
     - 0
     - 108
   * - ``sky130_fd_sc_hd__nor2_2``
     - 2
     - 72
     - 0
     - 72
   * - ``sky130_fd_sc_hd__inv_2``
     - 2
     - 72
     - 1 (``spare_18_inv_2_0``)
     - 71
   * - ``sky130_fd_sc_hd__buf_4``
     - 1
     - 36
     - 0
     - 36
   * - ``sky130_fd_sc_hd__mux2_2``
     - 1
     - 36
     - 0
     - 36
   * - ``sky130_fd_sc_hd__dfrtp_2``
     - 1 in even groups
     - 18
     - 0
     - 18
   * - ``sky130_fd_sc_hd__clkbuf_8``
     - 1 in odd groups
     - 18
     - 0
     - 18
   * - ``sky130_fd_sc_hd__conb_1`` (tie)
     - 1
     - 36
     - 0
     - 36

The groups stand on a grid of 10 columns and 6 rows over the core, 285.1 um
by 339.5 um apart, at the points that lie in the standard-cell logic area: 10
groups in the south band (y 180.65 um), 16 in the centre band and 10 in the
north band (y 1878.39 um). No group stands in a macro channel or the edge
channels. The 396 cells, ties included, take 2,928 um2. In ``route-24-u``
every spare cell stands where it stood in ``route-24-o`` (the two spare
reports are equal line for line). The cells of 16 groups stand in one row
from the left of their point, and the legalizer spread those of the other 20
over the neighbouring rows, no cell further than 27 um from its point.
The placement stage writes each group's point and the place of each cell to
``build/flow/reports/spares.rpt``.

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
  The own check reads 0.546 ns at ss against the 0.6 ns limit in release
  1.1 (run ``route-24-u``).
- Route the change on met1 to met4 within the block's rules: clock trunks on
  met3 and met4 apart from pin access, and no shape on the reserved met4
  tracks.

ECO 1: ring node at 8'h30
-------------------------

The chip's register ring map moved the two directory slices from 8'h20 and
8'h21 to 8'h30 and 8'h31, and gave 8'h20 to 8'h2F to another node. Release
1.2 makes the change as a metal-only ECO on the spare cells of release 1.1's
routed layout (``route-24-u``). No cell is added, removed, moved or resized,
and the ports, pins, outline, clocks and timing stay as released. The RTL
and bench changes stand as patches in ``eco/``, which make applies to a copy
in the build folder (README, Building). The reference model takes the node
address from the bench and needs no patch of its own.

We wrote this plan from the synthesized netlist and the final netlist of
``route-24-u`` before the ECO stage first ran in the flow. Trial runs of the
stage's script on the DEF of ``route-24-u`` came first and showed the pin
access problem described below, which set the cut and join of the old net.

The address compare is registered in ``u_ring.u_node.addressed``. In the
synthesized netlist its next state is ``a32o`` ``_63894_``, whose terms are
``xnor2`` ``_63889_`` (bit 0 against ``slice_id``), ``nor3b`` ``_63893_``
(bits 7 and 6 low, bit 5 high) and ``nor2`` ``_63892_`` of the frame's first
beat and ``or4`` ``_63891_`` of bits 3, 4, 1 and 2. Bit 4 enters the ``or4``
on pin ``B`` in true polarity, so the compare takes it as 0. With an
inverter in front of that pin the compare takes bit 4 as 1, which is the new
address. No other gate of the compare changes.

.. list-table:: ECO 1 plan, on the final netlist of ``route-24-u``
   :header-rows: 1

   * - item
     - plan
   * - gate that changes
     - ``_63891_`` (``or4_1`` at 988.08, 1311.04 um), pin ``B``
   * - its net now
     - ``net17645``, driven by ``rebuffer17645`` (``inv_4``), the last of
       four repair inverters from ``ring_in_data[4]``; it also feeds
       ``_64681_/B1``, ``_51257_/B2`` and ``_51181_/B2``
   * - spare cell used
     - ``spare_18_inv_2_0`` (``inv_2`` at 1016.14, 1196.80 um, 142 um from
       the gate), the nearest free inverter
   * - nets that change
     - ``net17645`` (loses ``_63891_/B``, gains the spare's ``A``),
       ``spare_18_low`` (loses the spare's ``A``, routed again) and the new
       net ``eco1_ring_node_address_4_n`` (spare ``Y`` to ``_63891_/B``)
   * - layers that change
     - ``li1``, ``mcon``, ``met1``, ``via`` and ``met2``
   * - layers that keep every shape
     - ``via2``, ``met3``, ``via3``, ``met4``, ``via4``, ``met5``
   * - new path on ``ring_clk``
     - ``ring_in_data[4]`` through the spare and ``_63891_`` to
       ``u_ring.u_node.addressed``: setup slack at ss 25.78 ns in release
       1.1, expected near 25.3 ns (one ``inv_2`` and about 0.35 mm of new
       wire); hold at ff 0.67 ns, expected to grow

``net17645`` runs over pin ``B`` on met1 (987.39 to 993.37 um at y 1313.25
um) and lands on it with one ``mcon``, so no other wire can reach the pin
while that run stays. The ECO therefore cuts the two met1 segments and the
``mcon`` on the pin, and one new met1 and met2 route joins the two cut ends
and the spare's input. The rest of ``net17645``, on met1 to met4, keeps
every shape. ``spare_18_low`` runs on met1 and met2 only and is routed again
as a whole. Every other net keeps its wires exactly, since the router sees
them as fixed shapes while it routes these.

The three other loads of ``net17645`` see about 35 fF more wire, a few tens
of picoseconds at ss on ``ring_clk`` paths with more than 26 ns of slack. The
core clock and the clock trees are not touched, so setup, hold and skew in
both modes stay at release 1.1's figures.

The ECO stage ran as planned (run ``eco1-24-a``, run record ECO 1). Sign-off's
frozen check (``signoff-eco1-a``) holds the ports, the clock tree, the
placement, the base layers, the pins, their order, the outline and the
layers via2 to met5, and reports 0 cells added, removed, resized or moved
and 3 nets rerouted. A run of the check with the five lower layers frozen
instead (``frozen-eco1-t``) reports the layers that change:

.. list-table:: Layers that ECO 1 changes, as the frozen check reports them
   :header-rows: 1

   * - layer
     - nets with a change
     - first change reported
   * - ``li1``, ``mcon``
     - 1
     - new ``L1M1_PR`` at 1016.83, 1199.01 um (spare output)
   * - ``met1``, ``via``, ``met2``
     - 3
     - ``eco1_ring_node_address_4_n``, ``net17645``, ``spare_18_low``

The new ``ring_clk`` path has +25.196 ns of setup at ss and +0.775 ns of hold
at ff in the flow's timing, and the worst setup and hold of the block stay at
+0.448 and +0.106 ns in sign-off. One spare inverter is used and 359 spare
cells are left (Spare cells).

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
- the macro power (57.25 mW of the 91.32 mW) and the IR drop, which took the
  macros at 7.15 to 7.16 mW each (their Liberty power plus the assumed 3 mW)
- the slack of every path that starts or ends at a macro, among them the read
  path from ``dout1`` to the S2 registers

The views have these known limits:

- The delay arcs of the models carry no derate, and their clock-to-output
  tables set the output loads aside and lump the wire of the port net into
  its load (see Timing models).
- The early model's tables are the late ones moved by a gap that is timed at
  the port's own load only. On this layout the gap is 3 ps at most, so the
  two models of a mode and corner are nearly equal, and no check can tell an
  early model that holds the late tables from a correct one.
