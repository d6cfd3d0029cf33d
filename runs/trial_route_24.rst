Trial global route at 24 entries
================================

Before the clock tree is built we route the placed design globally, once, to
judge whether it will route (``make trial-route``). Signals use met1 to met4,
clock trunks met3 and met4, and met5 is left to the grid. Routing stays on the
tracks (``-keep_to_tracks``), because without that the router takes closer
off-track pitches on the upper layers and hides the shortage. Timing then uses
parasitics estimated from the global routes. Nothing is repaired and no
detailed route is started.

First route
-----------

The placement of the placement record, at a global placement density of 0.50,
routed with no overflow on any layer, against 12% of the die over capacity at
32 entries:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    met1           1135641        153587           13.52%             0 /  0 /  0
    met2           1058942        274104           25.88%             0 /  0 /  0
    met3            709417        142910           20.14%             0 /  0 /  0
    met4            366846         53416           14.56%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1711.2, 1048.8) (1738.8, 1076.4) um: 127% of what detailed routing can fill; 6.7% of the die is above 100%.
    trial route worst setup slack -0.620 ns

The congestion map (``make congestion-image``) shows the load in the centre
band. The worst of it is a horizontal streak at the height of the middle
channel of the east macro group, from the middle of the band to the channel
mouth at x = 1904 um. The read data of bank 1 and the L2 nets enter the band
there. The worst paths run inside the tracker, from the acknowledge counters to
the entry state (``u_tracker.g_entry[10].u_entry.ack_pending[3]`` to
``u_tracker.g_entry[23].u_entry.inflight``). A few drivers see much longer
wires than placement estimated (a ``nor2_1`` at 1.77 ns of slew), which repair
after the route will mend.

Fix
---

The band is full at the global placement density of 0.50, so we lowered it to
0.45 to spread the centre band over more of its width. The channels keep their
soft blockages, and the utilization does not change.

.. list-table::
   :header-rows: 1

   * - density
     - placed WNS, ns
     - route WNS, ns
     - route TNS, ns
     - die above 100%
     - tightest area
     - met2 usage
   * - 0.50
     - +0.599
     - -0.620
     - -46.63
     - 6.7%
     - 127% at (1711, 1049) um
     - 25.88%
   * - 0.45
     - +0.489
     - -0.377
     - -23.31
     - 6.0%
     - 125% at (1891, 1049) um
     - 26.93%

We keep 0.45. The placed slack falls by 0.11 ns but stays well inside the
stage target of -0.64 ns, while the routed estimate gains 0.24 ns and the
crowded area shrinks. The tightest area is now the east channel mouth itself,
which the clock tree stage should watch.

What was not checked
--------------------

- The congestion picture comes from a separate global route of the placed DEF
  in OpenROAD. Its hot spots agree with the router's own message, but its
  figures are not the ones in the table.
- The worst paths after the route were not repaired, and the clock is ideal.
- Each density ran once with one seed, so the gain rests on a single
  comparison.
- Detailed routing was not started, so no DRC count exists yet.
