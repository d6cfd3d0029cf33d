Release 1.5
===========

Release 1.5 is commit 41f053c, and run ``release-1.5`` is its release run. On
a fresh clone of that commit beside the project's folder, so that every
sign-off configuration found and compared the locked limits, with an empty
home folder and ``build/`` a link to an empty folder, we ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``. It ran from 12:01 to 14:16 UTC on 2026-12-26 (135 minutes) and ended with 20 of 25
steps passed. Every step of the full outline passed: ``barbtail_dir`` and
``barbtail_dir_85`` each ended in SIGNOFF PASS with the release bars and the
lock compared (30 checks passed, record 51 of 51). The release rebuilt the
full outline's layout of ``route-85-l`` byte for byte (final DEF SHA-256
``3a9f4ca2...``, GDS ``96d6ef58...``) and the compact's of ``route-c-j``
(final DEF ``dddc3e64...``). The five failed steps are the compact's, which is
not signed off: its views (the rule report fails, so the manifest and the
view checks did not run; every view was built), its sign-off, its rule
report, skew and clock tree checks.

Two earlier starts were stopped and are not the release. The first (commit
bf56d3e) was stopped after its layout step, because CI on a clean clone of
it failed: ``make bench`` did not build the ring reset testbench in an empty
build folder (fixed in 8219127). The second (commit 8219127) was stopped in
its views, because the hand-off's SDC check failed on the shift SDC, which
left one endpoint unconstrained (fixed in 41f053c). Neither change touches
the RTL, the flow or the layout.

What changed for the chip team
------------------------------

- The register ring's crossing is mended (interface specification, Register
  ring, Resets and Error injection; specification, Resets of the crossings):
  a counter read in the first frame allowed after a ring reset returns the
  count, a ring reset no longer re-arms the last INJECT command or loads a
  mix into the core copy, and a core reset no longer loses a pending INJECT
  command. No port, address or register changed.
- The block was laid out again on the same floorplan (same outline, macros,
  pins, supply straps and reserved tracks). The GDS, LEF abstract, netlist,
  SPEF, SDC and timing models are new; a chip must take all of them and
  rerun its own timing. The pin map check passes on the new layout.
- The interface specification now gives the worst-case delays of the ring
  crossings in ring and ``clk`` cycles, the window in which a ring reset can
  drop an INJECT command, and several cycle counts that it left open
  (first credit pulse, first passed slot, issue after a held line).
- The shift SDC gives both reset ports an input delay of zero under their
  10 ns bound.
- The compact outline is laid out again and is still not signed off.

Before and after
----------------

.. list-table:: Release 1.4 (``route-85-f``, ``record-78-f``, ``record-85-f``) against release 1.5 (``route-85-l``, ``record-78-l``, ``record-85-l``, ``release-1.5``)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
     - why it moved
   * - cells synthesized, placed
     - 40,247, 65,722
     - 40,380, 65,193
     - the crossing's link resets and synchronizers (18 more flip-flops), and a new placement
   * - scan chains
     - 926 and 927
     - 928 and 929
     - the new flip-flops
   * - utilization at floorplan, final
     - 45.55%, 50.69%
     - 45.56%, 50.73%
     -
   * - setup at ss, ``func`` at 12.82 ns and 11.76 ns
     - +0.663 ns, +0.083 ns
     - +0.785 ns, +0.027 ns
     - a new placement; the ECO keeps the routes of near-critical nets (run record Ring crossing resets)
   * - setup at ss, ``shift``; hold at ff
     - +0.104 ns; +0.101 ns
     - +0.049 ns; +0.094 ns
     -
   * - clock buffers and inverters, clock gates (copies)
     - 1,055, 579 (397)
     - 1,174, 587 (405)
     - a new tree
   * - insertion of ``clk`` at ss, latest pin (own skew check)
     - 5.650 ns
     - 4.572 ns
     - a shorter trunk (17 buffers in 10 levels against 36 in 15)
   * - own skew at ss, tt, ff
     - 0.544, 0.260, 0.168 ns
     - 0.559, 0.298, 0.185 ns
     -
   * - power at 78 MHz (clock network); at 85 MHz
     - 93.31 mW (12.02 mW); 99.37 mW
     - 92.61 mW (11.74 mW); 98.69 mW
     -
   * - static IR drop, VDD, at 78 and 85 MHz
     - 0.734%, 0.776%
     - 0.725%, 0.766%
     -
   * - idle power share at 78 and 85 MHz
     - 2.87%, 2.86%
     - 2.13%, 2.12%
     - fewer clock buffers above the gates
   * - routed wire length
     - 5.04 m
     - 5.10 m
     -
   * - mutants, all and control
     - 96.7%, 90.0%
     - 86.7%, 90.0%
     - four new survivors of the sign-off bench in the crossing resets, caught by the ring reset testbench

Compact outline
---------------

.. list-table:: The compact in release 1.4 (``route-c-g``, ``release-1.4``) against release 1.5 (``route-c-j``, ``release-1.5``)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - sign-off failures
     - routing, DRC, LVS, antenna, clocks, electrical, record
     - slack, electrical, record (routing, DRC, LVS, antenna and clocks only on stale pending rows)
   * - router faults left by the ECO
     - 102 faults and 49 shorts at two band corners
     - none
   * - setup at ss, ``func`` and ``shift``; hold at ff
     - +0.022, +1.093 ns; +0.072 ns
     - +0.433, -2.884 ns; +0.107 ns
   * - clock buffers and inverters; own skew at ss
     - 1,658; 0.673 ns
     - 1,666; 0.792 ns
   * - power (clock network); IR drop, VDD; idle share
     - 97.69 mW (12.16 mW); 0.706%; 2.63%
     - 93.84 mW (12.27 mW); 0.666%; 2.63%
   * - rule report
     - 70 trunk shapes off met3-met4
     - 105 trunk shapes off met3-met4

The compact's shift reset bound now fails: repair strung 54 slew buffers
between the reset tree's buffers on the worst path (run record Compact
derivative). It stays open with the other compact items in
``signoff/pending``.

What was not run
----------------

- No gate-level run with back-annotated delays, on either outline.
- The ring reset testbench models reset-tree skew only at the points that
  its runs name; the counter bundle's own skew case has no test.
- The compact's sign-off record has no rows, since it is not signed off.
- The compact's shift reset bound fails by 2.861 ns on ``route-c-j``: the
  worst path runs through 54 slew buffers that repair strung between the
  reset tree's buffers. No fix was tried in this release (README, Open).
