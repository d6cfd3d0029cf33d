ECO 1: ring node at 8'h30
=========================

The ECO moves the register ring node from 8'h20 to 8'h30 by a metal-only
change on the final DEF of release 1.1 (run ``route-24-u``, SHA-256
``a1859687...7085``). The plan is in the integration notes, section ECO 1:
a spare inverter goes in front of pin ``B`` of ``or4`` ``_63891_``, the bit-4
input of the address compare. Three trial runs of the stage's script on that
DEF set how the old net is cut. The stage then ran in the flow as
``eco1-24-a`` and was signed off as ``signoff-eco1-a`` and ``-b``.

Trials
------

``eco1-t-a`` destroyed the three touched nets and routed them again on met1
and met2, with every other net held as special wiring. The routed nets came
out clean, but ``net17645`` had run on met1 to met4, so its removal alone
would have changed met3, met4, via2 and via3. We kept the old net's wires
and cut only what touches the gate pin from then on.

``eco1-t-b`` cut only the ``mcon`` of ``net17645`` on pin ``B`` and held the
rest of the net. The router stopped because it found no access point on
``_63891_/B`` (the log excerpt is in the tools notes, section ECO).
``net17645`` does not end on the pin. It passes over it on met1, from a via at
987.39 um to one at 993.37 um (y 1313.25 um), and the run covers every track
on which an ``mcon`` onto ``B`` could stand.

``eco1-t-c`` left out both met1 segments over the pin as well, which split the
old net in two, and joined the spare's input to the driver's pin by a branch
net. The gate pin then had its access point and the three routed nets had 0
violations of their own, but the branch met the old net's held via on the
driver's pin (at 988.31, 1185.41 um), which the router reported as a short
and a spacing violation on li1 between ``net17645`` and the branch, a net it
took for foreign.

Fix: the route that joins the spare's input starts from pins placed on the
two cut ends, in place of the via's met1, and not from a pin of the old net.
It closes the cut and feeds the spare in one tree, and touches no shape that
the old net keeps. The script fails if the net goes on from a cut end in any
other way than through a via, or if it reaches the gate pin on li1.

Layout run ``eco1-24-a``
------------------------

``make eco-layout`` on the layout that make rebuilt (the same DEF as
``route-24-u``, byte for byte) took 11 s for the route and 45 s for the
finish on 8 threads. Its report::

    compare input _63891_/B (sky130_fd_sc_hd__or4_1 at 988.08 1311.04 um), net net17645, ring_in_data[4] in true polarity
    spare candidate spare_18_inv_2_0       at 1016.14 1196.80 um, 142.30 um from the gate
    spare used spare_18_inv_2_0 (sky130_fd_sc_hd__inv_2), input from spare_18_low to net17645, output on eco1_ring_node_address_4_n
    cut from net17645: 3 shapes on the gate pin, 2 cut ends to join
    nets held as special wiring 64316, shapes 1336764
    violations among held nets only 14443
    routed spare_18_low 36.86 um
    routed eco1_ring_node_address_4_n 155.64 um
    routed eco1_join 193.76 um
    router violations 0
    def_splice: 3 nets changed, 1 added
    fill cells added 0
    eco path u_ring.u_node.addressed$_DFFE_PP0P_/D setup slack 25.196 ns, hold slack 0.775 ns
    final worst setup slack 0.446 ns, worst hold slack 0.106 ns

The 14,443 violations among held nets come from the scratch session alone.
There the held wires are special shapes that no longer join their pins, so
the router finds minimum-area and spacing faults between a net's own shapes.
In the final DEF those wires are the released ones, unchanged, and sign-off's
routing, DRC and LVS checks pass on it.

.. list-table:: New path on ``ring_clk``, flow timing at ss and ff
   :header-rows: 1

   * - figure
     - ``route-24-u``
     - ``eco1-24-a``
   * - setup slack, ``ring_in_data[4]`` to ``u_ring.u_node.addressed``
     - 25.78 ns
     - 25.196 ns
   * - hold slack on the same path
     - 0.67 ns
     - 0.775 ns
   * - worst setup, whole design
     - +0.446 ns
     - +0.446 ns
   * - worst hold, whole design
     - +0.106 ns
     - +0.106 ns

Sign-off
--------

``signoff-eco1-a``, the whole run of ``barbtail_dir_eco1``, passed 30 checks
and failed only ``record``, since ``runs/signoff.csv`` had no row for the
new configuration yet. Its frozen check::

    PASS  frozen       13 of 13 items passed, 339 s

It gave ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 3. A first frozen check of the same
layout (``frozen-eco1-t``, ``--only frozen``) had the five lower layers as its
frozen list, since we had read the list as the layers that may change. It
failed on each of them, which shows where the change lies, one net on li1
and mcon and three on met1, via and met2::

    fail layer/li1: 1 changes: eco1_ring_node_address_4_n (L1M1_PR new at 1016.83 1199.01)
    fail layer/mcon: 1 changes: eco1_ring_node_address_4_n (L1M1_PR new at 1016.83 1199.01)
    fail layer/met1: 3 changes: eco1_ring_node_address_4_n (L1M1_PR new at 1016.83 1199.01), net17645 (M1M2_PR new at 984.63 1310.19), spare_18_low (M1M2_PR new at 1019.13 1198.33)
    fail layer/via: 3 changes: eco1_ring_node_address_4_n (M1M2_PR new at 985.55 1307.81), net17645 (M1M2_PR new at 984.63 1310.19), spare_18_low (M1M2_PR new at 1019.13 1198.33)
    fail layer/met2: 3 changes: eco1_ring_node_address_4_n (M1M2_PR new at 985.55 1307.81), net17645 (M1M2_PR new at 984.63 1310.19), spare_18_low (M1M2_PR new at 1019.13 1198.33)

The li1 and mcon count is one because the new net's ``mcon`` onto ``B`` and
the old net's ``mcon`` onto the spare's input stand exactly where the cut
``mcon`` and the tie net's ``mcon`` stood, so only the spare's output pin
gained a new one there.

``signoff-eco1-b`` ran the checks that give the recorded figures with
``--record``. Against release 1.1's figures in ``runs/signoff.csv`` only
three of the 49 differ, each far inside the record check's 2%:

.. list-table:: Recorded figures that differ, ``signoff-24-j`` against ``signoff-eco1-b``
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO 1
   * - ``power_mw``
     - 90.1691
     - 90.1707
   * - ``wire_length_um``
     - 5,117,330
     - 5,117,670
   * - ``synth_cells`` (the patched RTL synthesized again)
     - 39,550
     - 39,537

Setup (+0.448 ns), hold (+0.106 ns) and the bench figures are equal.

Noticed and left alone: ``net17644``, the input of ``rebuffer17645``, already
carries bit 4 inverted, 126 um from the gate. Moving pin ``B`` onto it would
have needed no spare cell. We kept the spare inverter of the plan, which
leaves the repair's inverter chain and its loads as they were timed.

What was not run on the trials: none of them was spliced or signed off, and
their DEFs are not kept.
