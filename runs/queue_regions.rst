Queue regions at 32 entries
===========================

The floorplan puts the ingress and snoop queues of cores 0 to 2 in the band
north of the macro groups and those of cores 3 to 5 in the band south of them.
We tried to hold the queues there with placement regions, on the 32-entry
netlist, and judged each variant by a trial global route.

Results
-------

.. list-table::
   :header-rows: 1

   * - variant
     - placed WNS, ns
     - WNS after trial global route, ns
     - routing
   * - no regions (the 32-entry placement)
     - +0.31
     - -3.45
     - 12% of the die over capacity
   * - queues held in the north and south bands
     - +0.41
     - -4.71
     - 11% of the die over capacity
   * - one region per core
     - not timed
     - not routed
     - density up to 291% at the region corners
   * - queues guided by their pins only
     - +0.23
     - -1.67
     - not recorded

Cause and decision
------------------

Holding the queues in the bands made the placed slack look better, but the
registers crowded the inner edges of the bands, and the nets from there to
the tracker in the centre band lost about 1.3 ns more once routed. Regions of
one core each packed the cells into the region corners. With no region the
queues settle near their own pins on the north and south edges, and the trial
route lost the least.

We therefore place the queues by their pins and hold nothing in the north
and south bands. The global placement stage keeps a note of this.

What was not checked
--------------------

- Each variant ran once, with one seed.
- The trial routes were not followed by repair, so their slack is a measure
  of wire growth and not a prediction of the routed result.
