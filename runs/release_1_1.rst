Release 1.1
===========

Release 1.1 is commit 4250636, and run ``release-1.1`` is its release run.
On a fresh clone of that commit beside the project's folder, so that both
sign-off runs found and compared the locked limits, with an empty home folder
and ``build/`` a link to an empty folder, we ran ``make signoff THREADS=8``
and then ``signoff run signoff/barbtail_dir.toml --release -j 8``. Both
passed: every own check passed, ``signoff/pending`` holds only its header
line, and both sign-off runs ended in SIGNOFF PASS with the lock check
passed (3 of 3 items). The release took 82 minutes on 8 threads: ``make
signoff`` 60 minutes (the layout from synthesis to GDS 17, the views 10 and
the sign-off command 22 of them) and ``signoff run --release`` 22, from
07:11 to 08:33 UTC on 2026-12-25.

The release rebuilt the layout of run ``route-24-u`` byte for byte: the final
DEF (SHA-256 ``a1859687...7085``) and the GDS equal those of that run, so the
figures of the README, the integration notes and ``signoff-24-i`` hold for
the release.

The tree moved the cell area and the setup slack past the figures recorded
for release 1.0.1, so ``signoff-24-j`` recorded the figures of the four
checks that moved (placement, routing, power and slack) again, and the
release run compares against them.

What was not run: the Murphi models, a flat chip-level timing run of two
instances and an IR analysis with the chip's supply, as for release 1.0.1.

What changed from release 1.0.1
-------------------------------

The RTL, the testbench, the ports, the pin positions and the outline do not
change. For the chip team:

- The ``clk`` tree is rebuilt from a plan (specification, Clock tree). The
  models' insertion delay of ``clk`` falls by about 0.5 ns at ss, and the
  chip must balance its tree to the new figures (integration notes, Clocks).
- The ``clk`` pin's wire load falls from 0.057 to 0.038 pF at ss, since the
  root buffer now stands near the pin.
- The tightest inputs, the valids into the unit clock gates, gain 0.4 to
  0.9 ns of slack; the block's worst setup rises from +0.080 to +0.448 ns.
- Power on the workload falls from 91.43 to 90.17 mW, the clock network's
  from 10.71 to 9.49 mW.
- Every hand-off view is rebuilt from the new layout (``models-24-c``).

Inside the block: the tree settings and the ECO's clock and slew repairs
(run record Clock tree plan), the clock tree check ``make clock-tree`` in CI
and ``make signoff``, and CI steps run side by side.

In more detail, for the chip team:

- The models' ``clk`` insertion is 2.182 to 2.450 ns at tt and 1.445 to
  1.604 ns at ff. ``ring_clk`` moves little (2.457 to 2.732 ns at ss).
- The pin load of ``clk`` is unchanged.
- In the hand-off views, the valids into the unit clock gates have 0.611 ns
  of slack at ss on the north side and 0.973 ns on the south side.
- The outline, LEF pins, pin map, straps and reserved tracks of the views are
  those of release 1.0.1.

Inside the block, the tree's clusters are closed by the leaf slew rather than
by a 60 um diameter, and every level above the leaves is a ``clkbuf_16``.
The ECO also upsizes the leaves above slow register clock pins and resizes
the driver of a net that routing leaves over a slew limit.

.. list-table:: Tree, timing and power, release 1.0.1 against release 1.1
   :header-rows: 1

   * - figure
     - 1.0.1 (``route-24-o``)
     - 1.1 (``route-24-u``)
   * - clock buffers and inverters
     - 3,805
     - 1,433
   * - ``clk`` insertion at ss, latest pin, own check
     - 5.346 ns
     - 4.772 ns
   * - ``clk`` insertion in the models at ss, earliest to latest
     - 4.438 to 4.952 ns
     - 3.918 to 4.438 ns
   * - own skew of ``clk`` at ss, tt, ff
     - 0.540, 0.314, 0.202 ns
     - 0.546, 0.282, 0.167 ns
   * - setup at ss, ``func`` and ``shift``
     - +0.080, +1.574 ns
     - +0.448, +0.932 ns
   * - hold at ff
     - +0.106 ns
     - +0.106 ns
   * - clock-pin slew at tt
     - 97.7 ps
     - 140.5 ps
   * - clock network power, workload at tt
     - 10.71 mW
     - 9.49 mW
   * - power, workload at tt
     - 91.43 mW
     - 90.17 mW
   * - idle power share
     - 2.36%
     - 2.25%
   * - IR drop
     - 0.720%
     - 0.716%
   * - placed cells, utilization
     - 65,172, 50.75%
     - 64,029, 50.50%

The release targets of at most 3.5 ns of insertion and 8.0 mW of clock
power are missed; the run record Clock tree plan gives the attempts and the
cause. The targets of at most 1,500 buffers and +0.20 ns of ``func`` setup
are met.

Missed targets
--------------

Both missed targets had three different attempts at the tree stage (run
record Clock tree plan, Tree trials). The insertion delay is bounded by the
structure. The trunk takes at least 1.0 ns over the 1.4 mm from the west pin
to the unit gates, and the two gate levels take about 0.4 ns each. The
registers below each gate spread over 1 to 1.2 mm, which takes two stages of
0.35 to 0.45 ns before the leaf (specification, Clock tree). Inverters,
``clkbuf_16`` above the leaves and copies of the gates each took 0.5 to
0.7 ns off the tree builder's estimate, and moving the entry gates beside
their unit gate took nothing off.

Clock power fell by 11%, not 25%. Half of it drives the registers that the
unit gates clock directly, in every cycle of the workload, through leaf wires
that placement fixes. We tried larger clusters, entry gates beside their unit
gate and gate copies, and the copies cost the most.

Skew and final timing
---------------------

The skew target of 0.6 ns is held to the own check (``make clock-skew``),
which counts every register and macro clock pin with late and early arrivals
apart. Sign-off's ``clock_skew_ns`` (0.532 ns) leaves the macro clock pins
out, so the own check is the larger. The specification, section Clock skew,
defines both.

The flow's own final timing of ``route-24-u`` reads +0.446 ns of setup and
+0.106 ns of hold, against sign-off's +0.448 and +0.106 ns on the same paths.

``make signoff``
----------------

::

    signoff: layout PASS in 1034 s
    signoff: equivalence PASS in 10 s
    signoff: handoff PASS in 617 s
    signoff: command PASS in 1349 s
    signoff: gate-check PASS in 22 s
    signoff: scan-shift PASS in 4 s
    signoff: reset-x PASS in 1 s
    signoff: rule-report PASS in 23 s
    signoff: utilization PASS in 7 s
    signoff: clock-skew PASS in 188 s
    signoff: clock-tree PASS in 68 s
    signoff: idle-power PASS in 263 s
    12 passed, 0 failed

The sign-off command in it and the release run each ended in::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF PASS barbtail_dir: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks gave: clock skew 0.546, 0.282 and 0.167 ns for ``clk`` at
ss, tt and ff; 1,433 clock buffers; idle power 2.25%; utilization 50.50%;
rule report 3 of 3; scan shift and four-state reset pass.

CI time
-------

``.ci/run`` on a fresh clone of 4250636 with an empty home folder, on an
otherwise idle machine, ended in ``13 passed, 0 failed`` in 18 minutes 18
seconds (1,098 s of wall time for 1,494 s of steps), against 32 minutes 6
seconds for release 1.0.1 run one step after another. Every step and check of
release 1.0.1 still runs, and the clock tree check joins the layout checks.
The longest path is synthesis, placement, routing and idle power:

::

    ci: design-bench       PASS    191 s     25    216
    ci: route              PASS    845 s     33    878
    ci: layout-checks      PASS     73 s    905    978
    ci: idle-power         PASS    220 s    878   1098
    ci: 1494 s of steps in 1098 s
    13 passed, 0 failed

Open at the release
-------------------

- The release targets of 3.5 ns of insertion and 8.0 mW of clock power are
  missed (see Missed targets).
- The ``ring_clk`` skew rose from 0.118 to 0.287 ns at ss (limit 0.6 ns),
  and the ``shift`` setup margin, on the bypassed reset paths, fell from
  +1.574 to +0.932 ns.
- The ECO leaves 31 late or slow register clock pins that have only
  ``clkbuf_16`` above them. The own skew and slew checks pass with them.
- Mutant 0 survives the bench, and 106 and 109 are caught only by ``make
  gate-check``, as in release 1.0.1.
- The miss-time bound is loose.
- ``make check-models`` cannot fail a copy whose early tables are the late
  ones.
