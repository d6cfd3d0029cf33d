Release 1.4
===========

Release 1.4 is commit fd6e34f, and run ``release-1.4`` is its release
run. On a fresh clone of that commit beside the project's folder, so that
every sign-off configuration found and compared the locked limits, with an
empty home folder and ``build/`` a link to an empty folder, we ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release``. It builds the full outline and
its views, runs ``signoff run --release`` on ``barbtail_dir`` and on
``barbtail_dir_85``, the own checks of the full outline with idle power at both
periods, then the compact outline, its views, ``signoff run --release`` on
``barbtail_dir_compact`` and its own checks. It ran from 00:48 to 03:19 UTC on 2026-12-26 (151 minutes) and ended
with 20 of 25 steps passed. Every step of the full outline passed:
``barbtail_dir`` and ``barbtail_dir_85`` each ended in SIGNOFF PASS with the
release bars and the lock compared (30 checks passed, record 51 of 51). The
five failed steps are the compact's, as the run record Compact derivative
expected: its views (the rule report fails, so the manifest and the view
checks did not run; every view was built), its sign-off (SIGNOFF FAIL, 23
checks passed; routing, DRC, LVS, antenna, clocks, electrical and record
failed), its rule report, skew and clock tree checks. Its layout,
equivalence, scan shift, reset-x, utilization and idle power passed. The
compact is therefore not signed off, and its items stand in
``signoff/pending``.

Two earlier starts of the release run were stopped and are not the release:
the first within minutes, because the compact's hand-off checks compared its
layout with the full outline's pin map (fixed in 1981716); the second after
the full outline's views, because the abstract check was given both settings
files and stopped on its arguments (fixed in fd6e34f, which also lets every
view be built when one fails). Both had rebuilt the full outline byte for
byte.

The release rebuilt the full outline's layout of ``route-85-f`` byte for byte
(final DEF SHA-256 ``9af5933e...``, GDS ``b3e268a4...``), so the product's and
the grade's figures of release 1.3 (``record-78-f``, ``record-85-f``) hold.
The compact's layout is that of ``route-c-g`` byte for byte (final DEF
``cd08309d...``), on which the compact's view checks were run outside the
release and passed (Liberty, abstract with every reserved track open, pin
map, SDC and models).

What changed for the chip team
------------------------------

- Nothing for a chip that uses the full outline, as the product or the
  85 MHz grade: the GDS, abstract, netlist, pins, views and figures are
  release 1.3's.
- A compact outline of the same cell for a cost-down derivative's slot, with
  its own views (GDS, LEF abstract, netlist, SPEF at three corners, SDC of
  ``func`` and ``shift``, late and early Liberty at 78 MHz at three corners,
  rule report and manifest) and its own pin map. It is laid out but not
  signed off, and it is not for a chip's tape-out in this release (README,
  Open; run record Compact derivative).
- The interface specification names the compact outline, 78 MHz only.

Inside the block: one set of scripts builds both outlines from a settings
file for each, the ingress read pointer has a one-hot assertion outside
synthesis, and CI holds the full outline's placement to release 1.3's.

Compact against the full outline
--------------------------------

.. list-table:: ``route-85-f`` (``record-78-f``) against the compact ``route-c-g`` (``release-1.4``) at 78 MHz
   :header-rows: 1

   * - figure
     - full outline
     - compact
     - why it moved
   * - die
     - 5,912,163 um2
     - 4,853,817 um2 (-17.9%)
     - the slot
   * - utilization at floorplan, final
     - 45.55%, 50.69%
     - 55.58%, 62.15%
     - the smaller core
   * - cells synthesized, placed
     - 40,247, 65,722
     - 40,247, 71,639
     - the same netlist; more repair and clock buffers on longer wires
   * - clock buffers and inverters, clock gates
     - 1,055, 579 (397 copies)
     - 1,658, 182
     - no gate copies; entry registers spread over the band
   * - insertion of ``clk`` at ss, latest pin (own check)
     - 5.650 ns
     - 5.751 ns
     - more levels below the entry gates
   * - own skew at ss, tt, ff
     - 0.544, 0.260, 0.168 ns
     - 0.673, 0.387, 0.261 ns
     - spread registers; over the limit at ss
   * - clock network power, total power (workload at tt)
     - 12.02 mW, 93.31 mW
     - 12.16 mW, 97.69 mW
     - longer wires and 5,900 more placed cells; no gate copies keeps the clock network near the full outline's
   * - static IR drop, VDD
     - 0.734%
     - 0.706%
     - the same power on shorter straps
   * - idle power share
     - 2.87%
     - 2.63%
     - no copies' clock pins
   * - wire length, global route after the tree and routed (sign-off)
     - 6.45 m, 5.04 m
     - 7.71 m, 5.88 m
     - cells spread beside the groups at density 0.40
   * - global route usage, share above 100%, hottest spot
     - 22.3%, 10.0%, 134% at (952.2, 1048.8) um
     - 38.3%, 20.4%, 141% at (1628.4, 993.6) um
     - 82% of the area for more wire
   * - setup at ss, ``func`` and ``shift``
     - +0.663 ns, +0.104 ns
     - +0.022 ns, +1.093 ns
     - the full outline closes at 85 MHz; the compact's shift bound has reset trees
   * - hold at ff
     - +0.101 ns
     - +0.072 ns
     -


What was not run
----------------

- No gate-level run with back-annotated delays, on either outline.
- The compact's sign-off record has no rows, since it is not signed off.
- Release 1.3's views were not rebuilt for comparison beyond the final DEF
  and GDS checksums.
- The compact's view checks in the release, since its rule report failed
  first; they were run on the same layout as ``route-c-g``.
