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

Reset trees kept and gate copies
--------------------------------

Release 1.5's compact layout (``route-c-j``) was worse than release 1.4's
(``route-c-g``) in five figures: the shift reset bound, the own skew at ss,
the clock tree's buffer count, the rule report's trunk shapes and the worst
electrical net. ``route-c-g`` was rebuilt from release 1.4's commit for the
comparison (byte for byte, final DEF ``cd08309d...``), and both were read
stage by stage.

What was read
~~~~~~~~~~~~~

- Shift reset bound. On ``route-c-j`` the core reset reached
  ``g_core[1].u_snoop_queue.snp_data[28]`` through 25 cells after detailed
  placement, with the planned tree in order (leaf, two levels, root, slew
  buffers between them), through 38 after the clock tree stage and 61 after
  global routing. The timing repair after the tree sizes every cell for slack
  and area and takes out the buffering of paths with slack to spare (5,848
  buffers removed and 5,786 inserted in that stage); in function the reset
  trees have such slack, and the repair strung their leaves and levels in
  series (``reset_tree_13``, a leaf, under ``reset_tree_40``, a
  second-level buffer of another quarter, under ``reset_tree_3``, a leaf). The repair at
  global routing and its slew repair then added 23 more cells. The same
  repair had done it on ``route-c-g`` too, but less (15 cells after the tree
  stage), and its bound held by +0.094 ns. The core reset's synchronizer and
  bypass mux also moved from near the die's centre (x 991 um) to the
  north-west corner (x 461, y 1695 um), next to ring node registers (the
  ring crossing's mend takes the core reset into the ring unit; the
  placement was not read further), which lengthens the port's way to the
  tree's root.
- Skew, clock tree and trunk shapes. Each of the 48 entry and request gates
  of the tracker drove a tree of its own, up to three levels, over registers
  that the band spreads out. The ECO found 789 register clock pins more than
  0.55 ns after the earliest (163 on ``route-c-g``) and upsized 130 leaf
  buffers (32), so that its incremental route took up the wires of 106 clock
  nets; in that route the tracker trunk ``clknet_leaf_9__00633_`` (the
  tracker gate's leaf to six entry gates, which also got two antenna diodes)
  could not keep to met3-met4 in any of six tries (all 105 shapes of the rule
  report are on it). The tree came to 1,664 buffers at the tree stage
  (1,647 on ``route-c-g``), and the own skew to 0.792 ns at ss, between
  ``g_core[4].u_snoop_queue.read_ptr[0]`` on a ``clkbuf_1`` leaf with one
  register (5.147 ns) and ``u_tracker.g_entry[0].u_entry.tag[4]`` below the
  entry's request gate tree (5.939 ns).
- Electrical. The load of ``_65078_`` (``a22o_1``) to
  ``u_tracker.g_entry[19].u_entry.blocker[0]`` was 97 um of wire after the
  main route and 707 um after the ECO's routes, led round the north-east band
  corner. The ECO's second round sized only buffers and inverters and left
  this driver as it was.

Runs
~~~~

Runs in scratch folders start from ``route-c-j``'s placement, which none of
the changes touches (the scripts of the detailed placement change only in
where a procedure is defined).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``route-c-k``
     - the reset trees kept out of the timing repairs (8 threads to the route,
       6 in the ECO)
     - core reset to ``snp_data[28]`` through 18 cells after the tree stage
       and 24 after global routing; shift bound +0.104 ns before the ECO's
       repair; the ECO first stopped with an error (the net of the input
       ``core1_snp_ready`` was among the kept routes when its port buffer went
       in), and with that
       mended: setup +0.159 ns, 0 slew or capacitance faults; own checks:
       skew 0.779 ns at ss, clock tree 1,669, rule report 3 of 3
   * - ``cts-c-s``
     - ``route-c-k`` with leaves of one or two registers merged into the
       nearest larger leaf of their gate within 175 um (tree and global
       route only)
     - 46 leaves merged, 1,618 clock buffers, but a ``clkbuf_1`` leaf that
       took merged pins became the latest pin at 5.99 ns on the estimate
       (5.82 before); not kept
   * - ``route-c-l``
     - ``route-c-k`` with copies of the tracker's 48 entry and request gates
       (4 threads to the route, 6 in the ECO)
     - 535 copies, 1,251 clock buffers after the tree stage; the first ECO
       stopped on the same error as ``route-c-k``'s, and in the next one 82
       late pins and 16 leaves upsized; shift bound +0.062 ns; setup +0.343 ns
       before the ECO's routes and -0.184 ns after them (three slew buffers
       that the ECO's slew repair put on a request gate copy's enable came
       out longer routed); own checks: skew 0.664 ns at ss, clock tree 1,254,
       rule report 3 of 3, 0 slew or capacitance faults
   * - ``route-c-l``, second ECO
     - a sizes-only setup repair on the routed design, with the kept routes
       released and the cells locked
     - changed no cell (the repair leaves locked cells as they are)
   * - ``route-c-l``, third ECO
     - the same repair with the cells free, and a ``clkbuf_1`` put before
       every clock net whose registers all arrive more than 0.55 ns before
       the latest
     - 48 nets delayed; setup -0.177 ns before the repair and +0.043 ns after
       it (one cell sized); skew 0.554 ns at ss, clock tree 1,302, but the
       rule report failed (98 trunk shapes) and the skew check found 106
       clock drivers without parasitics; the delays were not kept
   * - ``route-c-m``
     - commit 359cc1e at 8 threads (``make LAYOUT=compact finish``): the
       trees kept, the gate copies, and the ECO's routed setup repair with
       the cells free
     - see below

Result
~~~~~~

``route-c-m`` is the compact's layout from this change on; its sign-off run
is ``record-c-m`` (the whole configuration with ``--record``), in which every
check passed but slack, electrical and record, and those three failed only on
release 1.5's pending rows, under which nothing failed any more.

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - ``route-c-g`` (release 1.4)
     - ``route-c-j`` (release 1.5)
     - ``route-c-m``
   * - shift, resets' 10 ns bound, recovery at ss (>= 0)
     - +0.094 ns before the ECO's repair, +1.093 ns in sign-off
     - -2.884 ns (sign-off), -2.861 ns before and after the ECO's repair
     - +0.062 ns before the ECO's repair, +0.880 ns in sign-off
   * - core reset to ``snp_data[28]``, cells on the way
     - 15 after the tree stage
     - 61 after global routing
     - 25 after global routing, all 90 tree buffers in place
   * - own clock skew at ss (0.6 ns)
     - 0.673 ns
     - 0.792 ns
     - 0.664 ns (0.398 at tt, 0.251 at ff)
   * - clock buffers and inverters (at most 1,500)
     - 1,658
     - 1,666
     - 1,254
   * - rule report, trunk shapes off met3-met4 (none)
     - 70
     - 105
     - 0 (3 of 3)
   * - electrical, worst net (0.75 ns, 99.8 fF at ss)
     - one net at 1.05 ns
     - one net at 2.41 ns and 160.9 fF
     - no pin over a limit
   * - functional setup at ss, hold at ff
     - +0.022 ns, +0.072 ns
     - +0.433 ns, +0.107 ns
     - +0.064 ns, +0.103 ns
   * - router violations, DRC, LVS, antenna
     - failed at two band corners
     - clean
     - clean
   * - power at 78 MHz (clock network), IR drop on VDD
     - 97.69 mW (12.16 mW), 0.706%
     - 93.84 mW (12.27 mW), 0.666%
     - 95.46 mW (13.75 mW), 0.668%
   * - sign-off's ``clock_skew_ns``, clock latency at ss
     -
     - 0.754 ns, 5.279 ns
     - 0.660 ns, 5.088 ns

Functional setup fell from +0.433 to +0.064 ns: the copies' enables fan out
across the band, and the worst path ends at a request gate copy's enable
after the ECO's routed repair sized one cell. The clock network draws
1.48 mW more, since the tree above a copy runs whenever the tracker's unit
gate is open. The own skew is under release 1.4's figure but still over the
limit: its earliest pins are on ``clkbuf_1`` leaves with one or two registers
under the tracker's outcome gates, which are not copied, and on copies with
one register, and its latest on the ``u_pipe.u_s1_gate`` tree. The delay
cells of the third ECO of ``route-c-l`` brought it under the limit but broke
the trunk layers, and were not kept. Copying the outcome gates as well
(``cts-c-o``, tree stage only) cut the tree to 1,119 buffers but widened the
spread of the estimated arrivals from 0.401 to 0.482 ns, with new early pins
on leaves of the root (``u_scheduler.pass_last`` at 4.879 ns), so the own
skew stays open.
