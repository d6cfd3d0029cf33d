Compact derivative
==================

Release 1.4 lays the block out a second time in a compact outline for a slot
of at most 4,900,000 um2 and signs it off as ``barbtail_dir_compact`` at
78 MHz (specification, Compact derivative). This record gives the trial that
came first, the runs that set the outline, the placement, the pins and the
reset trees, and how the layout was closed. Every run used release 1.3's
synthesized netlist, which the release keeps.

Trial placement and global route
--------------------------------

Placement and a trial global route (``make LAYOUT=compact place trial-route``)
of the outline from the plan's formula, 5607 sites by 678 rows (die
2599.46 um by 1865.92 um), against the same trial on the full outline's
placement of release 1.3. Placed timing is at ss with scan, clock gates, 5% OCV
and 0.38 ns of uncertainty, ideal clocks; the full outline's at 11.76 ns, the
compact's at 12.82 ns. "Above 100%" is the share of the die that asks for more
than detailed routing can fill; met1 to met4 had no overflow in any trial.

.. list-table::
   :header-rows: 1

   * - run
     - outline, placement
     - usage met1 to met4
     - above 100%
     - hottest spot (um)
     - placed setup
   * - ``trial-85-f``
     - full outline, density 0.45
     - 20.9%
     - 8.3%
     - 121% at (1048.8, 1076.4), band
     - +0.182 ns
   * - ``trial-c-a``
     - 5607 sites, density 0.45
     - 31.7%
     - 16.7%
     - 144% at (1628.4, 966.0), east middle channel's mouth
     - +0.671 ns
   * - ``trial-c-b``
     - 5607, 0.45, routability-driven
     - 33.1%
     - 17.1%
     - 133% at (1559.4, 883.2)
     - +0.388 ns
   * - ``trial-c-c``
     - 5607, 0.55
     - 29.5%
     - 16.2%
     - 144% at (1380.0, 1200.6), band centre
     - +0.848 ns
   * - ``trial-c-d``
     - 5663 (the slot's width), 0.45, routability-driven
     - 30.9%
     - 14.5%
     - 124% at (1531.8, 979.8)
     - +0.547 ns
   * - ``trial-c-e``
     - 5663, 0.55
     - 28.7%
     - 15.5%
     - 154% at (1656.0, 1062.6), east band face
     - +1.037 ns
   * - ``trial-c-f``
     - 5663, 0.55, routability-driven
     - 30.6%
     - 17.2%
     - 141% at (1076.4, 1200.6)
     - +0.814 ns
   * - ``trial-c-g``
     - 5663, 0.45
     - 30.4% (1 edge over)
     - 16.0%
     - 144% at (1656.0, 1614.6), east band face
     - +0.554 ns

The compact puts about 1.5 times the use of the full outline on every layer
and twice its share of crowded die. As the plan expected, the first hot spot
is the east middle channel's mouth, where the outer column's read data, the
port 0 faces and the L2 nets turn into the band. The map of ``trial-c-a``
shows the whole band warm, not one spot, with the cells spilling into the
north and south bands only above and below it.

What the next runs took from the map:

- The placement goes routability-driven. It cost wire but took the peak down
  at the slot's width (``trial-c-d``).
- The band takes what width the slot allows (5663 sites), as the plan's
  relief.
- The S2 read-data registers sat at the west band edge, beside the west
  group's inner column (x 985 to 1151 um, 10th to 90th percentile), not at a
  mouth, and the L2 output register between the east mouth and the L2 pins
  (median x 1614 um). Neither was moved: the hottest spots were not at
  either.

Routed runs and the outline
---------------------------

Each routed run went through the whole flow with the product's constraints
(``make LAYOUT=compact finish``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``route-c-a``
     - 5663 sites, 0.45, routability-driven
     - global route after the tree and repair overflowed (GRT-0232): one edge
       at (1649.1, 897.0) to (1656.0, 903.9), peak 156% at (1656.0, 869.4)
   * - ``route-c-b``
     - strips of 80 by 100 um kept free in front of both mouths
     - global route passed (+0.687 ns), detailed routing left 3,527 faults,
       483 of them in the 100 um square at (1400, 900), all in the band's
       centre at x 1300 to 1500 um
   * - ``gr-c-a``
     - strips of 40 by 60 um
     - global route overflowed, 138 edges, peak 180%
   * - ``route-c-c``
     - no strips, density 0.40
     - routed clean; setup +0.229 ns and hold +0.058 ns in the flow; shift
       bound -0.757 ns before and after repair at normal effort
   * - ``route-c-r``
     - ``route-c-c`` with planned reset trees
     - global route overflowed, three edges, peak 155% at (1656.0, 869.4)
   * - ``route-c-d``
     - 5611 sites, so the east band face leaves a clean routing cell
     - routed clean (627 s of detailed routing); shift bound +0.094 ns before
       repair; setup +0.022 ns; 23 slew faults left after the ECO

Three runs that failed (``route-c-a``, ``route-c-r`` and the trial
``trial-c-g``) had their worst spot at x = 1656.0 um, on the east group's
face toward the band. At 5663 sites that face lies at x = 1657.95 um, 1.95 um
past the edge of a 6.9 um global routing cell, and at 5607 sites 3.79 um
past one (``trial-c-a``'s spot at x = 1628.4 um). The cell is then mostly
macro, and the wires to the inner column's port 0 pins crowd into its free
strip. On the full outline the east face lies 0.1 um past a cell edge and the
west face 0.81 um. The floorplan now refuses a band face whose strip, free or
covered, is over 0.9 um. Macro positions repeat every reserved period
(3.68 um), so within the slot the clean east positions are x = 1635.87 um
(0.57 um) and 1691.07 um, which would need 55 um more than the slot. The
outline is therefore 5611 sites, the plan's 5607 plus what the east group
needs to sit on that position, and the band is 669.06 um wide, as the plan
had it. The rest of the slot (46,183 um2) is left unused.

Placement at 0.40 spreads the band's cells into the north and south bands,
where 0.45 piled them into the band's centre until detailed routing failed
there. Placed with the pins of ``route-c-d``'s final layout from the start
(``place-c-e1`` to ``-e3``, at 0.45 routability-driven, at 0.40 with leaf
clusters of 250 um, and at 0.45 timing-driven alone), global routing
overflowed at 1, 529 and 1,410 edges. The compact's pins are therefore placed
in the band windows for the first placement, as in ``route-c-d``, and taken
from its own pin file (written from ``route-c-d``) from the detailed
placement on. ``route-c-e`` reproduced ``route-c-d``'s placed DEF byte for
byte that way (8f2c986a...).

Resets in shift
---------------

Scan shift bypasses the reset synchronizers, and the resets' 10 ns bound
from the ports then holds to every reset and set pin. The ECO stage reports
the worst shift-mode slack on those paths before and after its repair:

.. list-table::
   :header-rows: 1

   * - run
     - reset distribution
     - repair
     - before repair
     - after repair
   * - ``route-85-f`` (full outline)
     - repair's buffers
     - high effort
     - -0.867 ns
     - +0.016 ns
   * - ``route-c-c`` (5663 sites)
     - repair's buffers
     - normal effort
     - -0.757 ns
     - -0.757 ns
   * - ``route-c-h`` (5611 sites, as ``route-c-d`` without trees)
     - repair's buffers
     - high effort
     - -1.167 ns
     - -0.067 ns
   * - ``route-c-d`` and ``-e`` (5611 sites)
     - planned trees
     - normal effort
     - +0.094 ns
     - +0.094 ns

Before the trees, placement's repair had buffered the core reset (1,397
pins) nine buffers deep with 156 buffers. The planned tree replaces them
with 85 ``buf_8`` in four levels, and the ring reset (94 pins) and the
crossing reset (58 pins) get five each. High-effort repair alone does not
meet the bound on the compact, so the trees stay.

Gate copies and the clock tree
------------------------------

``route-c-e`` (no gate copies) leaves 1,658 clock buffers and inverters
against the limit of 1,500, 847 of them below the tracker gate, since each of
its 72 entry gates drives a tree of its own over registers that the band
spreads out. The full outline's remedy, copies of the 48 entry and request
gates, was tried on the compact (``route-c-f``): the ECO then ended at
-0.576 ns with 123 route faults and 10 limit faults. Leaf clusters of 450 um
instead of 350 um (``route-c-i``) ended the ECO at -2.101 ns and -1.417 ns of
hold. The compact keeps no copies, and the buffer count stays open.

Split leaves added up to six new leaves to one parent net on ``route-c-d``,
whose ``clkbuf_16`` then drove 0.87 ns of slew over 860 um. The ECO now gives
such a net a second driver on the same input for its far half of loads
(``route-c-e``: 22 clock faults gone, one signal net left at 1.07 ns, a single
load 270 um from a ``buf_16`` in the west read channel).

The ECO's routes
----------------

The main detailed route of the compact closes (0 violations after 650 s),
but the ECO's routes of its changed nets do not: they stop with 56 to 121
violations at two macro corners of the band, (966.8, 1649.9) um and
(1635.9, 221.6) um, where wires from the north and south bands turn round
the inner columns. The router's mending step after such a route
(``route-c-g``) took 80 to 77 and 56 to 61. Sign-off of ``route-c-e``
(``signoff-c-e``) then failed routing (58 shorts), DRC (13 spacing and hole
faults at the same corners), LVS (25 shorts), antenna (73 nets) and
electrical (the one slow net); its clocks check failed on three tracker pins
at 151.8 ps against 150 ps at tt. Timing, power, IR and every other check
passed.

Result
------

After these attempts the compact is not signed off. What is met and what is
not, on ``route-c-g`` (the release's layout, own checks) and in the release's
sign-off, is in the README and the release record. Causes, in short:

- The band at 669 um holds the same cells and wires as the full outline's
  938 um band. At a density that routes (0.40), 27.5% of the cell area lies
  beside the macro groups (2.8% on the full outline), the wires grow from
  6.45 m to 7.71 m, and global routing uses 38.3% of met1 to met4 with 20.4%
  of the die above what detailed routing can fill (22.3% and 10.0% on the full
  outline).
- The spread registers need more clock buffers (1,658) and give more skew at
  ss (0.673 ns on the own check) than the limits allow, and the copies that
  cut the buffers on the full outline break the ECO on the compact.
- The ECO's changes cannot be routed clean at the two band corners.

The likely next step is a band wider than the slot allows, or a netlist with
fewer cells in the band (the tracker's entries laid out by entry rather than
by bit), which this release leaves open.

Release 1.5
-----------

Release 1.5's netlist (the ring crossing's mend) was laid out on the compact
outline with the same scripts and the ECO of that release (``route-c-j``).
Its ECO route ends with no violation, so the band corners above no longer
stop the route, and the release's sign-off of it (``release-1.5``) passes
routing, DRC, LVS, antenna and clocks. It fails slack, electrical (one net at
160.9 fF and 2.41 ns of slew) and record. Its shift reset bound fails by 2.861 ns on 309
core-reset pins, where ``route-c-g`` had +0.094 ns, and the ECO's repair at
normal effort inserted nothing. Read from the path on ``route-c-j``: the path from ``rst_n`` to ``g_core[1].u_snoop_queue.snp_data[28]`` runs through 54 slew buffers that repair strung between 7 of the reset tree's buffers (13.3 ns of arrival against the 10 ns bound). Its own checks: clock
tree 1,666, skew 0.792/0.423/0.271 ns, rule report 2 of 3 (105 trunk shapes
off met3-met4).
