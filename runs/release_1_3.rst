Release 1.3
===========

Release 1.3 is commit e643a9c, and run ``release-1.3`` is its release run.
On a fresh clone of that commit beside the project's folder, so that both
sign-off configurations found and compared the locked limits, with an empty
home folder and ``build/`` a link to an empty folder, we ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``. It builds the layout, its equivalence,
the hand-off views of both grades, runs ``signoff run
signoff/barbtail_dir.toml --release`` and ``signoff run
signoff/barbtail_dir_85.toml --release`` one after the other, and then the
own checks once, with idle power at both periods. It passed: all 14 steps passed, both sign-off runs ended in SIGNOFF
PASS with the release bars and the lock compared (13 locked files in each),
and ``signoff/pending`` holds only its header line. It took 80 minutes on 8
threads (layout 10, views 18, the two sign-off runs 21 each), from 19:46 to
21:07 UTC on 2026-12-25.

The release rebuilt the layout of ``route-85-f`` byte for byte (final DEF
SHA-256 ``9af5933e...``, GDS ``b3e268a4...``) and its abstract byte for
byte, so the figures of ``route-85-f``, ``record-78-f``
and ``record-85-f`` hold for the release.

What changed for the chip team
------------------------------

- A second speed grade. The same cell ``barbtail_dir`` runs ``clk`` at
  12.82 ns (78 MHz product) or 11.76 ns (85 MHz grade), with the core and L2
  channel budgets at 5.8 and 5.1 ns or 5.32 and 4.68 ns (interface
  specification, Speed grades). Every cycle count is unchanged.
- The hand-off carries an SDC for each grade (``barbtail_dir.func.sdc``,
  ``barbtail_dir_85.func.sdc``, and the shared ``barbtail_dir.shift.sdc``) and
  late and early models of the grade's functional mode at the three corners,
  18 models in all. The models carry no period or budget, so they equal the
  product's within 0.01 ps.
- A new layout. Outline, pins, macro boxes and orientations, the met5 straps
  and the reserved met4 tracks are those of release 1.2, and the pin map
  check passes. The LEF abstract equals release 1.2's in every line but the
  block's own met4 obstructions, which follow the new routing (61,071 shapes
  against 61,946), and every reserved track is clear of them. A chip that
  holds release 1.2's abstract should take the new one.
- The ring node answers at 8'h30 and 8'h31 as in release 1.2, now from the
  RTL.
- Insertion delay of ``clk`` rose from 4.226-4.772 ns to 5.106-5.650 ns at ss
  (own check), and the models give 4.779 to 5.297 ns from the pin. The chip
  re-balances its tree to it.
- Workload power at 78 MHz rose by 3.5%, most of it in the clock network.
  The grade draws 99.37 mW at 85 MHz.

Inside the block: the ingress read pointer is one-hot, the tracker's 48
entry and request clock gates are split into 397 copies placed among their
registers, the ECO stage repairs the resets' 10 ns bound in shift and gives
slow pins under ``clkbuf_16`` leaves new leaves (run record Speed grade
85 MHz). ECO 1's patches, stage and configuration are retired, and release
1.2 stays buildable from commit a108cb6.

Before and after
----------------

.. list-table:: Release 1.2 (``release-1.2``, ``signoff-eco1-a``, ``eco1-24-a``) against release 1.3 at 78 MHz (``record-78-f``, ``route-85-f``)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup at ss, ``func`` at 12.82 ns
     - +0.448 ns
     - +0.663 ns
   * - setup at ss, ``shift``
     - +0.932 ns
     - +0.104 ns (the bypassed reset paths under their 10 ns bound, which no step repaired in release 1.2 and which the ECO stage now repairs to this margin)
   * - setup at ss, ``func`` at 11.76 ns
     - -0.612 ns (``grade-85-a``)
     - +0.083 ns
   * - hold at ff
     - +0.106 ns
     - +0.101 ns
   * - power on the workload at 78 MHz
     - 90.17 mW
     - 93.31 mW (+3.5%)
   * - clock network power at 78 MHz
     - 9.49 mW
     - 12.02 mW (the tree above the gate copies runs whenever the tracker's unit gate is open, and each copy's latch clocks every cycle)
   * - cells synthesized
     - 39,537
     - 40,247 (one-hot pointers and synthesis at 11.76 ns)
   * - cells placed
     - 64,029
     - 65,722 (the gate copies, split leaves and more repair buffers)
   * - clock tree buffers and inverters
     - 1,433 (182 clock gates)
     - 1,055 (579 clock gates)
   * - insertion of ``clk`` at ss, latest pin
     - 4.772 ns
     - 5.650 ns (the copies add sinks and levels to the tracker's tree)
   * - own clock skew at ss, tt, ff
     - 0.546, 0.282, 0.167 ns
     - 0.544, 0.260, 0.168 ns
   * - idle power share at 78 MHz
     - 2.25%
     - 2.87% (the copies' clock pins on the tracker tree)
   * - static IR drop
     - 0.716%
     - 0.734%
   * - utilization
     - 50.50%
     - 50.69%
   * - scan chains
     - 922 and 923 flops
     - 926 and 927 flops

At 85 MHz: power 99.37 mW, clock network 13.11 mW, idle share 2.86%, IR 0.776% (VDD).

Abstract
--------

The abstract of the release against release 1.2's (``models-eco1-a``), with
and without the met4 obstructions::

    diff release-1.2/barbtail_dir.lef release-1.3/barbtail_dir.lef | grep -c '^[<>]'
    113955
    (met4 RECT lines of the OBS section removed from both)
    diff: no differences, 5832 lines each

    abstract: 61071 met4 obstructions, 1685 reserved track pieces kept 0.30 um clear, 75 met5 obstructions between the straps
    PASS pin map: doc/pin_map.rst (run route-24-k) is the map of build/flow/barbtail_dir.final.def

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` printed::

    signoff: layout PASS in 595 s
    signoff: equivalence PASS in 12 s
    signoff: handoff PASS in 1051 s
    signoff: command PASS in 1253 s
    signoff: command-85 PASS in 1233 s
    signoff: gate-check PASS in 29 s
    signoff: scan-shift PASS in 5 s
    signoff: reset-x PASS in 0 s
    signoff: rule-report PASS in 25 s
    signoff: utilization PASS in 8 s
    signoff: clock-skew PASS in 198 s
    signoff: clock-tree PASS in 62 s
    signoff: idle-power PASS in 254 s
    signoff: idle-power-85 PASS in 99 s
    14 passed, 0 failed

Its two sign-off commands ended in::

    SIGNOFF PASS barbtail_dir: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS barbtail_dir_85: 30 passed; not applicable: frozen, rebuilt, levels, faults

each with these lines::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       51 of 51 items passed, 0 s

and the equivalence step with::

    gate copies: 397 copies folded into their gates; ...
    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
    gate-copies-case: gate copies: 1 faults among 397 copies

Sign-off's own ``clock_skew_ns`` figure is 0.649 ns (0.532 ns in release
1.2). Sign-off sets no limit on it, and the own check that holds the 0.6 ns
limit read 0.544 ns.

CI, ``.ci/run`` on a fresh clone of e643a9c with an empty home folder (on 6
cores, beside the release run), gave 15 passed, 0 failed, with 576 s of
steps in 409 s. On a fresh clone of be31f94, which adds only the records and
documents, it gave 15 passed, 0 failed in 346 s on the whole machine.

What was not run: the Murphi models, a flat chip-level timing run of two
instances, an IR analysis with the chip's supply, and a separate
``signoff run --release`` after ``make signoff`` (the release flag ran
inside it).
