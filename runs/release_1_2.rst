Release 1.2
===========

Release 1.2 is commit a108cb6, and run ``release-1.2`` is its release run.
On a fresh clone of that commit beside the project's folder, so that both
sign-off configurations found and compared the locked limits (13 locked
files), with an empty home folder and ``build/`` a link to an empty folder,
we ran ``make signoff THREADS=8``, then ``signoff run
signoff/barbtail_dir.toml --release -j 8`` and ``signoff run
signoff/barbtail_dir_eco1.toml --release -j 8``. All three passed:
every own check passed, ``signoff/pending`` holds only its header line, and
each sign-off run ended in SIGNOFF PASS with the lock check passed (3 of 3
items in each configuration). ``make signoff`` took 126 minutes on 8 threads
(release 1.1's layout 20, its views 12 and its sign-off command 25 of them,
the ECO's views 17 and its sign-off command 27), from 12:49 to 14:55 UTC on
2026-12-25, and the two ``--release`` runs 26 and 25 minutes, to 15:47.

The release rebuilt the layout of ``route-24-u`` byte for byte (final DEF
SHA-256 ``a1859687...7085``, GDS ``f6796475...``), and the ECO on it gave the
layout of ``eco1-24-a`` byte for byte (final DEF ``beffacde...``, GDS
``4511aec6...``), so the figures of ``eco1-24-a``, ``signoff-eco1-a`` and
``signoff-eco1-b`` hold for the release.

The first release run, ``release-1.2-a`` on commit 7464bed, passed the first
15 steps of ``make signoff`` (release 1.1's layout to GDS, its views, its
sign-off command and own checks, the ECO layout, the patched RTL's synthesis
and its equivalence) and failed ``eco-views``. In the clean build the ECO
folder's rule report started before its copy of the kit views was written.
We stopped the run, made the ECO's views and checks build the kit views
first (commit d391be1), and ran the release again from the start.

What changed for the chip team
------------------------------

- The register ring node moves from 8'h20 and 8'h21 to 8'h30 (``slice_id``
  low) and 8'h31 (``slice_id`` high). Frames for 8'h20 to 8'h2F pass the
  block unchanged and change no register. Nothing else in the ring protocol
  or the register map changes (interface specification, Register ring).
- The change is a metal-only ECO on release 1.1's layout. No cell is added,
  removed, moved or resized: one spare inverter (``spare_18_inv_2_0``) is
  wired in, and 359 spare cells remain (integration notes, Spare cells).
- Only li1, mcon, met1, via and met2 change. The base layers, via2 to met5,
  the pins, the outline, the LEF abstract and the pin map are those of
  release 1.1, so a chip that holds release 1.1's abstract needs no new one.
- The clock trees, the insertion delays, the interface budgets and the
  timing models are unchanged within 1 ps. The new path from
  ``ring_in_data[4]`` to the address register has 25.2 ns of setup slack at
  ss on ``ring_clk``.
- Every hand-off view is rebuilt from the ECO layout in
  ``build/eco1/handoff/``: GDS, final netlist (with the spare cells), SPEF
  for each corner, the SDC of each mode and the Liberty models. The GDS, the
  netlist and the SPEF differ from release 1.1's by the three nets of the
  change.

Inside the block: the RTL, bench and model of release 1.1 stay as they are,
and ``make`` still rebuilds release 1.1's final layout byte for byte. The
change stands as patches in ``eco/`` that make applies to a copy in the
build folder. The ECO is a scripted stage on the released final DEF (run
record ECO 1), with its own sign-off configuration
``signoff/barbtail_dir_eco1.toml``, a frozen table and targets of its own.
The patched bench runs every run at both slice values and a new run that
sends every command to 8'h20 and 8'h21, which fails on the released RTL.

Before and after
----------------

.. list-table:: Release 1.1 (``release-1.1``, ``signoff-24-i``) against ECO 1 (``signoff-eco1-a``, ``eco1-24-a``)
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - ring node
     - 8'h20, 8'h21
     - 8'h30, 8'h31
   * - setup at ss, ``func`` and ``shift``
     - +0.448, +0.932 ns
     - +0.448, +0.932 ns
   * - hold at ff
     - +0.106 ns
     - +0.106 ns
   * - own clock skew at ss, tt, ff
     - 0.546, 0.282, 0.167 ns
     - 0.546, 0.282, 0.167 ns
   * - sign-off's ``clock_skew_ns``
     - 0.532 ns
     - 0.531 ns
   * - clock-pin slew at tt
     - 140.5 ps
     - 140.5 ps
   * - clock tree buffers
     - 1,433
     - 1,433
   * - scan chains
     - 922 and 923 flops
     - 922 and 923 flops
   * - idle power
     - 2.25%
     - 2.25%
   * - power on the workload
     - 90.169 mW
     - 90.171 mW
   * - static IR drop, VDD
     - 0.716%
     - 0.716%
   * - rule report
     - 3 of 3
     - 3 of 3
   * - placed cells, spare cells left
     - 64,029, 360
     - 64,029, 359
   * - wire length, met1 and met2
     - 1,392,322 and 1,880,579 um
     - 1,392,434 and 1,880,811 um
   * - wire length, met3 and met4
     - 1,037,867 and 806,558 um
     - 1,037,867 and 806,558 um

Frozen check
------------

The frozen check compares the ECO's final DEF with release 1.1's final DEF
as make rebuilds it. Its items and figures in ``signoff-eco1-a``::

    PASS  frozen       13 of 13 items passed, 339 s

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3

The kept items are ports, clock tree, placement, base layers, pins, pin order
and outline, and the six frozen layers via2, met3, via3, met4, via4 and met5.
The changed layers, as the same check reports them when they are frozen too
(``frozen-eco1-t``, run record ECO 1), are li1 and mcon (one net), and met1,
via and met2 (three nets).

Release run
-----------

``make signoff`` printed a line for each of its 25 steps::

    signoff: layout PASS in 1212 s
    signoff: equivalence PASS in 12 s
    signoff: handoff PASS in 715 s
    signoff: command PASS in 1516 s
    signoff: gate-check PASS in 30 s
    signoff: scan-shift PASS in 7 s
    signoff: reset-x PASS in 1 s
    signoff: rule-report PASS in 28 s
    signoff: utilization PASS in 11 s
    signoff: clock-skew PASS in 251 s
    signoff: clock-tree PASS in 81 s
    signoff: idle-power PASS in 289 s
    signoff: eco-layout PASS in 54 s
    signoff: eco-synth PASS in 14 s
    signoff: eco-equivalence PASS in 13 s
    signoff: eco-views PASS in 1014 s
    signoff: eco-command PASS in 1638 s
    signoff: eco-bench PASS in 36 s
    signoff: eco-rule-report PASS in 27 s
    signoff: eco-utilization PASS in 11 s
    signoff: eco-clock-skew PASS in 239 s
    signoff: eco-clock-tree PASS in 72 s
    signoff: eco-scan-shift PASS in 5 s
    signoff: eco-reset-x PASS in 2 s
    signoff: eco-idle-power PASS in 287 s
    25 passed, 0 failed

Its two sign-off commands ended in::

    SIGNOFF PASS barbtail_dir: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS barbtail_dir_eco1: 31 passed; not applicable: rebuilt, levels, faults

with these lines of ``barbtail_dir_eco1``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       13 of 13 items passed, 318 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       51 of 51 items passed, 0 s

The ECO's views passed every view check, and their abstract and pin map are
release 1.1's::

    eco views: the abstract equals the release's
    PASS pin map: doc/pin_map.rst (run route-24-k) is the map of build/eco1/flow/barbtail_dir.final.def

The release runs of both configurations ended in::

    SIGNOFF PASS barbtail_dir: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS barbtail_dir_eco1: 31 passed; not applicable: rebuilt, levels, faults

each with its lock check at 3 of 3 items, and ``barbtail_dir_eco1`` with its
frozen check at 13 of 13.

CI, ``.ci/run`` on a fresh clone of e8ee900 with an empty home folder, gave
15 passed, 0 failed in 21 minutes 22 seconds, the two ECO steps among them.
The commits after it change the ECO's view and check targets, which CI does
not run, and documents.

What was not run: the Murphi models, a flat chip-level timing run of two
instances and an IR analysis with the chip's supply, as for release 1.1.
