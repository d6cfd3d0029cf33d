Hand-off models: late and early models with derated checks
===========================================================

Run ``models-24-a`` builds the hand-off views of the layout of ``route-24-k``
with a late and an early Liberty model for each mode and corner, with the
scripts of commit b06dc50, and runs every hand-off check (``make -j3 handoff
RUN=models-24-a THREADS=4``) and ``make handoff-cases`` at that commit. The
layout, netlist, SPEF and SDC are those of release 1.0, and the timer's own
model of each session has the SHA-256 of the release-1.0 model. Only the
models and their checks changed. A model session now takes 3.6 to 4.5
minutes, against under one, and ``make -j3 handoff`` took 16 minutes with
its checks.

Cause
-----

Release 1.0 handed off one model for each mode and corner, as the timer's
model writer gives it. The reading of release 1.0 took each output to carry
only its latest path, with a chip hold check up to 0.527 ns optimistic at ss.
Timed edge by edge, that is not so. Every output is driven by one register
through its port buffers, and the earliest and the latest path to it are the
same path. The 0.527 ns at ``scan_out[5]`` is the latest rising arrival
(6.782 ns) against the earliest falling one (6.255 ns), and the old model
already gave each in its own rise and fall table.

The writer does miss the derates. It sets the SDC's derates aside, so its
setup and hold values carry no on-chip variation, and no chip cell-delay
derate reaches a check arc. Against the block timed with its 5% derates,
the setup values of release 1.0 were short by up to 0.438 ns at an interface
input at ss (``core5_snp_ready``) and the hold values by up to 0.357 ns
(``core5_req_data[3]``).

Fix
---

Each model session now times every input with the derates in force and
every output's latest and earliest arrival and slew without them, and
``scripts/early_late_models.py`` writes ``barbtail_dir_MODE_CORNER_late.lib``
and ``_early.lib`` from the writer's model. Both carry the derated setup and
hold, and the early model's clock-to-output tables are moved to the earliest
arrival and the early slew. ``make check-models`` holds the late arcs to the
block's latest timing, the early arcs to its earliest and the checks to its
derated timing, then reads each pair into a small chip with ``-max`` and
``-min``.

Before and after
----------------

The gap between the latest and the earliest arrival at an output, in ns:

.. list-table:: Early-to-late gap at the outputs
   :header-rows: 1

   * - interface
     - release 1.0 figure, ss / tt / ff (rise against fall, sampled outputs)
     - same edge, ss / tt / ff (all 340 outputs, ``models-24-a``)
   * - north cores
     - 0.514 / 0.262 / 0.170
     - 0.000 / 0.000 / 0.000
   * - south cores
     - 0.426 / 0.131 / 0.077
     - 0.000 / 0.000 / 0.000
   * - L2
     - 0.370 / 0.187 / 0.107
     - 0.000 / 0.000 / 0.000
   * - ring
     - 0.075 / 0.043 / 0.032
     - 0.003 / 0.001 / 0.000
   * - scan
     - 0.527 / 0.284 / 0.176
     - 0.000 / 0.000 / 0.000

The left column is the release-1.0 check (its scripts, run again on these
views); the right one is read from each model session's port timing. Both
modes give the same figures.

.. list-table:: Models against the block
   :header-rows: 1

   * - figure
     - release 1.0
     - ``models-24-a``
   * - models for each mode and corner
     - one, latest path, no derate
     - late and early, checks with the 5% derate
   * - largest rise of setup (interface inputs, ss / tt / ff)
     - 0
     - 0.438 / 0.240 / 0.152 ns
   * - largest rise of hold (ss / tt / ff)
     - 0
     - 0.357 / 0.194 / 0.127 ns
   * - ``check-models``, largest difference (ss / tt / ff)
     - PASS, 6.2 / 7.4 / 4.2 ps
     - PASS, 7.1 / 7.9 / 4.5 ps
   * - chip reading with ``-min`` and ``-max``
     - not run
     - PASS in every mode and corner

The differences of ``models-24-a`` are now compared rise against rise and
fall against fall, which is why they are a little larger than before. From
the check of ``func`` at ss::

    NOTE every early table lies at or below the late one on 340 outputs, the widest gap 0.003 ns (ring_out_data[0])
    PASS interface scan: 14 ports, 28 figures, largest differences clock_to_output 0.0064 ns (scan_out[0]), earliest_output 0.0064 ns (scan_out[0]), hold 0.0000 ns (scan_in[6]), setup 0.0000 ns (scan_in[1])
    PASS clock insertion: 4 figures, largest difference 0.0000 ns
    PASS chip reading: min paths from core0_cpl_data[0] take the early model's arc and max paths the late model's, each with the 5% derate; setup and hold of core0_ack_valid are the model's with and without derates

``make models-case`` fails each damaged copy as it should::

    FAIL interface l2: clock_to_output of l2_req_data[6] against clk: model 9.1104 ns, block 8.9321 ns, +0.1783 ns beyond 0.02 ns
    FAIL interface ring: earliest_output of ring_out_data[6] against ring_clk: model 4.2213 ns, block 4.3106 ns, -0.0893 ns beyond 0.02 ns
    FAIL setup of core0_ack_valid (rise, derated): 1.2400 ns at the chip, model 1.1810 ns

What failed or went unchecked
-----------------------------

- An early model that holds the late model's tables passes ``make
  check-models`` (largest early difference 7.1 ps at ss, a copy made by hand
  and checked once), because the two models of this layout are equal to
  3 ps. ``models-case`` damages the early model by scaling its earliest
  output by 0.98 instead, and the chip reading shows the min path taking the
  early file's arc by moving that arc by 1 ns.
- The model session times arrivals about 60 ps below the stand-alone timer
  at ``scan_out[5]`` at ss (6.720 against 6.782 ns rising). Only differences
  within the session enter the models, and the writer's tables agree with
  the block within 8 ps, but the cause was not found.
- The coming clock-port constraints were tried on a scratch copy of the SDC
  (``set_driving_cell`` on ``[all_inputs -no_clocks]`` and a 0.15 ns
  ``set_input_transition`` on ``clk`` and ``ring_clk``) at ``func`` and ss
  only. The standalone SDC kept the transition, the models were written
  with the insertion delay of ``clk`` 4.300 to 4.866 ns (4.232 to 4.799 ns
  without it), and ``check-models`` and the chip reading passed.
- Sign-off and ``make interface-slack`` were not run again, since the
  layout, SPEF and SDC did not change.
