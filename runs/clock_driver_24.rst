Clock ports' driver and the rebuilt layout
==========================================

Release 1.0's constraints gave every input a ``sky130_fd_sc_hd__buf_2``, the
clock ports included, while the Liberty models were written without driving
cells. The own skew check read clock arrivals about 0.25 ns later at ss than
the models' insertion delay with the 5% derate, for the earliest and the
latest pin alike. This record shows the cause, the constraint change and the
layout runs that it took.

Cause
-----

On the layout of ``route-24-k`` at ss with maximum RC (openroad's extraction
with the kit's via resistance), one timing session for each driver of
``clk``; the latest register clock pin without and with the 5% derates:

.. list-table::
   :header-rows: 1

   * - driver of ``clk``
     - root buffer input: arrival / transition
     - latest register clock pin, no derate
     - with the derates
   * - ``buf_2`` (release 1.0)
     - 0.162 / 0.210 ns
     - 5.047 ns
     - 5.299 ns
   * - none (ideal edge)
     - 0.0005 / 0.001 ns
     - 4.799 ns (the model's 4.80 ns)
     - 5.039 ns
   * - 0.15 ns input transition
     - 0.0005 / 0.151 ns
     - 4.866 ns
     - 5.110 ns
   * - ``clkbuf_8``
     - 0.071 / 0.098 ns
     - 4.909 ns
     - 5.155 ns

The ``buf_2``'s own delay and its slow edge into the root ``clkbuf_16`` make
0.248 ns (0.26 ns derated), which is the whole offset. On that layout the
``clk`` port net had 0.0070 to 0.0079 pF of pin load and 0.0179 pF of wire.
``set_drive 0`` does not take a driving cell off a port in OpenSTA, so each
case ran in a session of its own.

Change
------

The chip drives each clock pin from a buffer of its tree. The common
constraints give ``clk`` and ``ring_clk`` a ``sky130_fd_sc_hd__clkbuf_8`` in
lines of their own, after the ``buf_2`` of ``[all_inputs]``, and sign-off's
port limits list the two ports with that driver ahead of the data ports.
Sign-off's sdc check wants a driving cell on every input: with a
``set_input_transition`` on the clock ports instead it failed
(``driver/func: clk, ring_clk: no set_driving_cell``).

Layout runs
-----------

All with ``THREADS=8``; setup at ss and hold at ff are the flow's final
figures, skew the own check's at ss. ``route-24-l`` and ``route-24-m`` ran on
an earlier build machine, and their figures are those read from their logs
there, which were not kept.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - ``route-24-l``
     - the clock driver alone (17d1dee)
     - placement moved; global route -0.48 ns; detailed route left 4,769
       violations in the centre band; stopped
   * - ``route-24-m``
     - setup repair with ``test_mode`` at 0 (eb05da0) and the tree's leaf
       slew for the ideal clocks before the tree (af6ddc8), with the
       extraction of the correlation work
     - placed +0.209 ns, global route +0.509 ns, 0 router violations,
       setup +0.303 ns, hold +0.103 ns; own ``clk`` skew 0.649 ns at ss,
       over the limit: 16 line registers of tracker entry 8 behind a slow
       branch of its request gate
   * - ``route-24-n``
     - late register clock pins hung one level up in the ECO (599a888)
     - setup +0.308 ns, hold +0.102 ns, own skew 0.554 ns; but sign-off
       (``signoff-24-g``) failed the clock slew at tt: 320 ps against
       150 ps on the 16 rehung pins; and the pins had moved (96 lines of the
       pin map)
   * - ``route-24-o``
     - release 1.0's pins from a position file (d45af98), and the ECO
       upsizes the nearest smaller clock buffer above each late register
       clock pin to ``clkbuf_16`` instead (b508fff)
     - placed +0.029 ns, global route +0.433 ns, 0 router violations; the
       ECO upsized 8 buffers above 13 late pins and moved 4 macro clock pins;
       setup +0.079 ns, hold +0.106 ns; own skew 0.540 ns at ss

``route-24-o`` was then rebuilt from an empty build folder with the
committed scripts (``make finish THREADS=8``): the final DEF and netlist came
out byte for byte the same (DEF SHA-256 ``7227d548...3891``).

Sign-off of ``route-24-o``
--------------------------

``signoff run signoff/barbtail_dir.toml -j 8 --record`` (``signoff-24-h``)
ended in ``SIGNOFF PASS barbtail_dir: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record``. Its figures against the flow's final
report of the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - flow (``make final-report``)
     - sign-off (``signoff-24-h``)
   * - setup, ``func`` at ss
     - +0.079 ns (``core4_req_valid`` to the south unit gate)
     - +0.0799 ns (same path)
   * - setup, ``shift`` at ss
     - +1.573 ns
     - +1.574 ns (recovery, ``rst_n`` to a snoop queue count)
   * - hold at ff, both modes
     - +0.106 ns
     - +0.106 ns
   * - clock slew at tt (limit 150 ps)
     -
     - 97.7 ps
   * - ``clock_skew_ns`` / own skew check at ss
     -
     - 0.514 ns / 0.540 ns

The own checks on ``route-24-o``: clock skew 0.540, 0.314 and 0.202 ns for
``clk`` at ss, tt and ff (``ring_clk`` 0.118, 0.057, 0.041 ns); scan shift
with 8 chains of 922 and 923; four-state reset; utilization 50.75%; rule
report 3 of 3; idle power 2.36%; final-netlist equivalence (the equivalence check exits 0).
All passed.
