Third whole sign-off: SIGNOFF PASS on the layout of commit 4b05c43
==================================================================

Run ``route-24-h`` is the layout of commit 4b05c43 (``make finish`` and
``make gds``; the kit stamp changed, so every stage from the floorplan ran
again), and ``signoff-24-c`` the whole run of ``signoff run
signoff/barbtail_dir.toml --record -j 8`` on it, in modes ``func`` and
``shift``. It took 26 minutes; DRC alone took 26 minutes of that, LVS 15.
``runs/signoff.csv`` is the record that this run wrote.

::

    SIGNOFF PASS barbtail_dir: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  slack        45 of 45 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
          note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
          note: density was not checked

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst of both modes (func at ss)
     - +0.263 ns
   * - setup slack, shift at ss
     - +2.500 ns
   * - hold slack, worst of both modes (at ff)
     - +0.107 ns
   * - clock skew / latency / slew (``clk``)
     - 0.446 ns / 4.98 ns at ss / 93.7 ps
   * - port skew
     - 0.241 ns
   * - power (workload) / macros / clock
     - 89.83 mW / 57.25 mW / 10.09 mW
   * - IR drop
     - 0.711% (12.8 mV)
   * - utilization / placed cells
     - 49.75% / 59,311
   * - wire / vias
     - 4,670,610 um / 523,378
   * - router violations / DRC violations
     - 0 / 0
   * - coverage, lines / branches
     - 99.78% / 99.69%
   * - mutants killed, all / control
     - 93.3% / 90.0%

The flow's own final figures for the same layout (``make final-report``):
func setup +0.072 ns, shift setup +2.380 ns, hold +0.108 ns. Sign-off reads
setup 0.19 ns better than the flow.

Own checks on the same layout (``make rule-report utilization clock-skew
scan-shift reset-x idle-power``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - rule report
     - 2 passed, 1 failed: 4 met2 shapes of the trunk nets ``clknet_1_0_0__00632_`` and ``clknet_2_0_0__00587_`` lie 2.5 to 2.6 um from a pin, beyond the 2 um allowed for pin access; padding and reserved tracks pass
   * - utilization
     - 44.98% at floorplan, 49.75% final (pass)
   * - clock skew
     - ``clk`` 0.522 ns at ss, 0.244 at ff, 0.346 at tt; ``ring_clk`` 0.200 at ss (pass, limit 0.6 ns)
   * - scan shift
     - 8 chains of 893 and 894 flip-flops (0.11%), two seeds (pass)
   * - four-state reset
     - 20 control outputs known after reset, three seeds (pass)
   * - idle power
     - 2.09% of the workload's standard-cell power (pass, limit 15%)

The bad-input cases of these checks were run on the same layout (``make
layout-checks-cases scan-shift-case reset-x-case idle-power-case``): each
damaged copy made its check fail with the damage named (trunk shape on met2,
cell in padding, shape on a reserved track, inflated and shrunk cell area,
an unannotated clock driver and a late ``ring_clk`` register, a skipped,
inverted and cut chain, an unreset flop, an open pipeline gate, a busy idle
run, a slow clock and a ports-only dump).

The own skew check (0.522 ns) reads more than sign-off's ``clock_skew_ns``
(0.446 ns): the own check takes the spread of the late arrivals over every
register and macro clock pin, with the derates. The definition of sign-off's
figure was not read.

Next: the four trunk stubs (the detailed router's way from a met1 pin to
met3 ran 2.5 um on met2 on two nets), listed in ``signoff/pending``.

Rebuilt from a clean checkout (``signoff-24-d``)
-------------------------------------------------

``make signoff THREADS=8`` on a fresh clone of commit 90a46e6, with an empty
home folder, rebuilt synthesis, the layout and the GDS, the final-netlist
equivalence, the hand-off views, the whole sign-off run and the own checks
in 48 minutes::

    signoff: layout PASS in 348 s
    signoff: equivalence PASS in 12 s
    signoff: handoff PASS in 453 s
    signoff: command PASS in 1556 s
    signoff: scan-shift PASS in 5 s
    signoff: reset-x PASS in 1 s
    signoff: rule-report FAIL in 26 s
    signoff: utilization PASS in 8 s
    signoff: clock-skew PASS in 212 s
    signoff: idle-power PASS in 261 s
    9 passed, 1 failed

The sign-off command ended in ``SIGNOFF PASS`` with the same figures, and
its record check compared all 36 items of ``runs/signoff.csv`` and passed.
Its lock check was not applicable there, since the clone had no locked copy
beside it. The rule report failed on the same 4 trunk stubs, and every
other own figure was equal to those above.
