Release 1.6
===========

Release 1.6 is commit 40b4b5c, and run ``release-1.6`` is its release run. On
a fresh clone of that commit beside the project's folder, so that every
sign-off configuration found and compared the locked limits, with an empty
home folder and ``build/`` a link to an empty folder, we ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``. It ran from 17:36 to 19:57 UTC on
2026-12-26 (141 minutes) and ended with 24 of 25 steps passed.

``barbtail_dir``, ``barbtail_dir_85`` and ``barbtail_dir_compact`` each
ended in SIGNOFF PASS with the release bars and the lock compared (30 checks
passed each, record 51 of 51). The release rebuilt the full outline's layout
``route-85-l`` byte for byte (final DEF SHA-256 ``3a9f4ca2...``, GDS
``96d6ef58...``) and the compact's ``route-c-m`` (final DEF ``bb0c27e6...``,
GDS ``76d1e02f...``), and built both hand-off sets with every view check
passed. The failed step is the compact's own skew check, at ss: 0.664 ns
against 0.6 ns (0.398 and 0.251 ns at tt and ff pass), the one row of
``signoff/pending``. Every other own check of both outlines passed.

What changed for the chip team
------------------------------

- Full outline (the product and the 85 MHz grade): nothing. The release
  rebuilt release 1.5's layout ``route-85-l`` byte for byte from the changed
  scripts (final DEF SHA-256 ``3a9f4ca2...``, GDS ``96d6ef58...``), so its views and
  figures stand.
- Compact outline: laid out again (``route-c-m``, final DEF
  ``bb0c27e6...``). Same outline, macros, pins, supply straps and reserved
  tracks; the GDS, LEF abstract, netlist, SPEF, SDC and timing models are
  new, and a chip with the derivative's slot must take all of them and rerun
  its own timing. The tracker's 48 entry and request gates now have 535
  copies, as on the full outline, so the compact's netlist has 717 clock
  gates. The views were built and their checks passed (manifest written).
- No RTL, port, register, cycle count or constraint changed.

Before and after
----------------

.. list-table:: The compact in release 1.5 (``route-c-j``, ``release-1.5``) against release 1.6 (``route-c-m``, ``record-c-m``, ``release-1.6``)
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
     - why it moved
   * - sign-off
     - FAIL: slack, electrical, record
     - SIGNOFF PASS with ``--release``
     -
   * - setup at ss, ``func`` and ``shift``; hold at ff
     - +0.433, -2.884 ns; +0.107 ns
     - +0.064, +0.880 ns; +0.103 ns
     - the reset trees kept out of the timing repairs; the copies' enables fan out across the band
   * - worst electrical net
     - 160.9 fF, 2.41 ns at ss
     - no pin over a limit
     - the ECO sizes logic drivers of slew faults, and its clock changes are fewer
   * - clock buffers and inverters; clock gates (copies)
     - 1,666; 182 (none)
     - 1,254; 717 (535)
     - tracker gate copies
   * - own skew at ss, tt, ff
     - 0.792, 0.423, 0.271 ns
     - 0.664, 0.398, 0.251 ns
     - tracker gate copies
   * - rule report
     - 2 of 3 (105 trunk shapes)
     - 3 of 3
     - fewer clock nets routed again in the ECO (16 leaves upsized, not 130)
   * - power at 78 MHz (clock network); IR drop, VDD; idle share
     - 93.84 mW (12.27 mW); 0.666%; 2.63%
     - 95.46 mW (13.75 mW); 0.668%; 2.72%
     - the tree above the copies runs while the tracker's unit gate is open
   * - sign-off's clock latency of ``clk`` at ss, ``clock_skew_ns``
     - 5.279 ns, 0.754 ns
     - 5.088 ns, 0.660 ns
     -
   * - utilization final; routed wire length
     - 62.02%; 5.61 m
     - 61.99%; 5.61 m
     -

What was not run
----------------

- No gate-level run with back-annotated delays, on either outline.
- The compact's own skew check at ss is over its limit (0.664 ns against
  0.6 ns; README, Open). Copying the outcome gates too was tried at the tree
  stage only (``cts-c-o``), and delay cells before early clock nets in one
  ECO of a scratch layout (``route-c-l``); neither was kept.
- The full outline was not laid out again: the changed scripts rebuild it
  byte for byte, so its release 1.5 sign-off runs ``record-78-l`` and
  ``record-85-l`` stand, and the release confirmed both.
