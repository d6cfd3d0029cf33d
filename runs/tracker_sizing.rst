Tracker sizing
==============

The tracker depth sets most of the area, and the architects accept 24 to 48
entries. We synthesized the design at each depth and took the one nearest
the planned 34,000 cells. The workload still issues over 99% of cycles at 24
entries, so ``TRACKER_ENTRIES`` is 24 in the RTL and in the Makefile.

Results
-------

The decision was made on the RTL before it was committed. We ran
``make synth-sizing`` again on the committed RTL, and it gives slightly
different counts.

.. list-table::
   :header-rows: 1

   * - entries
     - cells at the decision
     - cells, committed RTL
     - registers, committed RTL
     - estimated setup slack, ns
   * - 24
     - 34,911
     - 35,376
     - 7,125
     - +0.16
   * - 32
     - 43,190
     - 43,065
     - 7,877
     - +0.06
   * - 40
     - 51,850
     - 51,787
     - 8,703
     - +0.14
   * - 48
     - 60,313
     - 59,183
     - 9,463
     - +0.09

Each step of eight entries adds about 8,000 cells, so 24 is the only depth
within 10% of the plan. Both counts choose the same depth.

What was not checked
--------------------

- The slack is the synthesis estimate with ideal clocks and wires from fan-out.
- The earlier RTL revision is not in the history, so its counts cannot be
  reproduced.
