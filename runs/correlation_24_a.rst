Final timing against sign-off: extraction
==========================================

On the layout of ``route-24-k`` the flow's final timing read -0.054 ns of
setup in ``func`` at ss, on the enable of the request gate of tracker entry 8,
where sign-off reads +0.127 ns on the same endpoint, and 0.114 ns of hold at
ff against sign-off's 0.108 ns. The ECO stage timed the layout the same way
as the final report, so it worked from figures that sign-off does not share.
We traced the difference to the extraction and moved the flow's timing on
routed wires to openroad's extraction.

Runs:

- ``corr-24-a``: ``signoff run signoff/barbtail_dir.toml --only slack -j 4``
  on the layout of ``route-24-k`` (commit d078a19), and the flow's final
  report of that layout read again with the scripts of d078a19.
- ``corr-24-b``: ``make finish THREADS=4`` and ``make final-report`` with
  commits 1429f00 and d5e1bac. Only the ECO and finishing stages ran again,
  from the detailed route of ``route-24-k``.
- ``corr-24-c``: ``signoff run signoff/barbtail_dir.toml --only
  slack,electrical -j 4`` on the layout of ``corr-24-b``.
- ``corr-24-d``: ``signoff run signoff/barbtail_dir.toml --only
  routing,antenna -j 4`` on the same layout.

The path
--------

Both timers take the same path, from the read pointer of core 1's ingress
queue through 41 cells to the ``GATE`` pin of the entry's ``sdlclkp_1``.
Sign-off (``corr-24-a``, ``timing/func/ss_100C_1v60/setup.rpt``)::

     0.0004    4.8868 ^ g_core[1].u_ingress.read_ptr[1]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
     0.0098   14.4618 v u_tracker.g_entry[8].u_entry.u_request_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_1)
     0.0037   15.2216 ^ u_tracker.g_entry[8].u_entry.u_request_gate.u_cell/CLK (sky130_fd_sc_hd__sdlclkp_1)
     0.1388   14.9803   clock reconvergence pessimism
    -0.3917   14.5886   library setup time
               0.1269   slack (MET)

The flow before the change (``route-24-k``, ``final_timing_func.rpt``)::

              4.79    4.79   clock network delay (propagated)
              0.01   14.58 v u_tracker.g_entry[8].u_entry.u_request_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_1)
              2.35   15.17   clock network delay (propagated)
              0.13   14.92   clock reconvergence pessimism
             -0.39   14.53   library setup time
                     -0.05   slack (VIOLATED)

After the change the flow reports the same path as sign-off does
(``corr-24-b``, ``final_timing_func.rpt``)::

              4.89    4.89   clock network delay (propagated)
              0.01   14.46 v u_tracker.g_entry[8].u_entry.u_request_gate.u_cell/GATE (sky130_fd_sc_hd__sdlclkp_1)
              2.40   15.22   clock network delay (propagated)
              0.14   14.98   clock reconvergence pessimism
             -0.39   14.59   library setup time
                      0.13   slack (MET)

Sign-off on the layout of ``corr-24-b`` (``corr-24-c``) reads this path to
the last digit as in ``corr-24-a``.

Taken stage by stage before the change, nearly every cell of the data path
was up to 12 ps slower in the flow, and most buffers of the clock tree up to
19 ps faster. The figures part as follows:

.. list-table:: Setup in ``func`` at ss, tracker entry 8, before the change
   :header-rows: 1

   * - part of the path
     - sign-off
     - flow
     - flow less sign-off
   * - launch clock latency
     - 4.887 ns
     - 4.785 ns
     - -0.101 ns
   * - data path, clock pin to ``GATE``
     - 9.575 ns
     - 9.794 ns
     - +0.219 ns
   * - capture clock latency
     - 2.402 ns
     - 2.345 ns
     - -0.056 ns
   * - clock reconvergence pessimism
     - 0.139 ns
     - 0.135 ns
     - -0.004 ns
   * - setup time of the gate
     - 0.392 ns
     - 0.394 ns
     - +0.003 ns
   * - slack
     - +0.127 ns
     - -0.054 ns
     - -0.181 ns

The worst hold path at ff in sign-off (entry 5 to entry 17 of the blocker
vector, into the scan data pin ``SCD``) read 0.114 ns in the flow. There the
flow's clock tree was 54 ps faster at the launch pin and 62 ps faster at the
capture pin, and the flow's own worst hold path was a different one
(``g_core[5]`` ingress word 8, 0.114 ns, 0.110 ns in sign-off).

Cause
-----

We read sign-off's two SPEF files into the flow's own session (both corners
in one session, the flow's libraries, constraints and derates). It then gave
+0.127 ns of setup and 0.108 ns of hold in ``func``, sign-off's figures to
0.1 ps. The timer, the two corners in one session, the derates, the clock
reconvergence credit, the setup check of the clock gate and the clock
latency are therefore not the cause. The parasitics are.

The flow extracted with the router's own ``extract_parasitics``. With the
same rules files its SPEF holds 12% more capacitance than openroad's on the
median net (1,097 pF against 1,051 pF in all at ss) and 3% less resistance.
Setting ``define_process_corner`` or loading one corner instead of two
changed nothing, since each rules file holds a single model, and neither
``-cc_model``, ``-context_depth`` nor ``-coupling_threshold`` moved the
capacitance. The flow's database also carried the via resistance of the
platform's RC file, which gives ``via3`` 0.377 ohm and ``via4`` 0.006 ohm a
cut, against 3.41 and 0.38 ohm in the kit's Magic technology file. Sign-off
extracts in openroad with the kit's values.

.. list-table:: ``func`` on the layout of ``route-24-k``, the flow's session
   :header-rows: 1

   * - extraction
     - cut resistance
     - setup at ss
     - hold at ff
   * - router (flow before the change)
     - platform's RC file
     - -0.054 ns
     - 0.114 ns
   * - router
     - kit
     - -0.060 ns
     - 0.111 ns
   * - openroad
     - none (as read from the LEF)
     - +0.159 ns
     - 0.110 ns
   * - openroad (sign-off)
     - kit
     - +0.127 ns
     - 0.108 ns

The extraction accounts for about 0.19 ns, and the cut resistance for a
further 32 ps in openroad's extraction.

One more difference showed in ``shift``. The port budgets take as reference
pin the register clock pin nearest the mean clock arrival, and they are set
when the constraints are read. The flow read its constraints before the
SPEF, so it chose the pin on unextracted wires. With openroad's SPEF read
after the constraints, ``shift`` hold at ff was 0.105 ns on the output
``core5_snp_valid``. With the SPEF read first it is 0.108 ns on a register
path, as in sign-off.

Fix
---

- ``flow/extract.tcl`` is an openroad session that reads the LEF files and a
  DEF, gives each cut layer the kit's resistance, selects model 0 of the
  rules with ``define_process_corner`` and writes one corner's SPEF.
- ``extract_corners`` in ``flow/parasitics.tcl`` runs it for the slow corner
  (maximum RC) and the fast corner (minimum RC) side by side and stops the
  stage if either session fails or leaves no SPEF. A missing DEF was seen to
  stop it.
- The ECO stage writes its database as DEF at the start and again after its
  detailed route, and times both on these SPEF files. The finishing stage
  writes the final DEF under a working name, extracts it, and renames it
  last. The final report reads the SPEF written there.
- Every session reads the SPEF before the constraints.
- The stamps of both stages name the two new files (``tools/flow.mk``).

The SPEF files of ``corr-24-b`` equal sign-off's in every line but the date.
The ECO stage now takes 100 s and the finishing stage 57 s on 4 threads,
against 24 s and 11 s before.

Effect on the ECO and the layout
--------------------------------

The change alters what the ECO does, and so the routed layout. Before its
repair the ECO now reads +0.127 ns of setup and 0.098 ns of hold, against
-0.053 and 0.100 ns before. Setup repair changed no cell in either run. Hold
repair padded 48 endpoints that meet hold narrowly instead of 20 and added
32 hold buffers instead of 13. The 19 extra ``clkbuf_1`` cells all drive a
scan data pin (``SCD``), and the design area grows by 71 um2. The final DEF
changed from ``f352a71e...a805`` (``route-24-k``) to ``1101eb4e...68b6``.
Detailed routing after the ECO ends with 0 violations, and antenna checking
finds none after 3 diodes, as before.

Sign-off's slack on the new layout is the same as on the old, and the flow
now reports it:

.. list-table::
   :header-rows: 1

   * - figure
     - flow, ``route-24-k``
     - sign-off, ``corr-24-a``
     - flow, ``corr-24-b``
     - sign-off, ``corr-24-c``
   * - setup ``func`` at ss
     - -0.054 ns
     - +0.127 ns
     - +0.127 ns
     - +0.127 ns
   * - hold ``func`` at ff
     - 0.114 ns
     - 0.108 ns
     - 0.108 ns
     - 0.108 ns
   * - setup ``shift`` at ss
     - 0.446 ns
     - 0.625 ns
     - 0.621 ns
     - 0.625 ns
   * - hold ``shift`` at ff
     - 0.084 ns
     - 0.108 ns
     - 0.108 ns
     - 0.108 ns
   * - ECO hold buffers
     - 13
     -
     - 32
     -
   * - final DEF
     - ``f352a71e...a805``
     -
     - ``1101eb4e...68b6``
     -

Sign-off's electrical check passes on ``corr-24-c`` (19 of 19 items), and
its routing and antenna checks pass on ``corr-24-d``.

What still differs
------------------

We compared the worst slack at every endpoint of ``corr-24-b`` in both
timers, in both modes (17,194 setup and 17,079 hold endpoints in ``func``,
the same sets in both timers). The flow is nowhere more than 3.4 ps more
optimistic than sign-off.

.. list-table:: Flow less sign-off at each endpoint, ``corr-24-b`` and ``corr-24-c``
   :header-rows: 1

   * - endpoints
     - setup at ss, ``func``
     - hold at ff, ``func``
     - setup at ss, ``shift``
     - hold at ff, ``shift``
   * - registers and macros, from registers
     - -5.1 to +2.6 ps
     - -38.1 to +0.7 ps
     - -5.1 to +3.4 ps
     - -38.1 to +0.7 ps
   * - registers and macros, from input ports
     - -4.9 to +2.6 ps
     - -8.6 to +0.3 ps
     - -5.5 to +1.5 ps
     - -8.1 to +0.8 ps
   * - output ports (340)
     - -336 to -99 ps
     - -119 to -32 ps
     - -336 to -131 ps
     - -120 to -48 ps

In hold, nine register endpoints read 10 to 38 ps worse in the flow, all with
more than 0.32 ns of slack. We did not trace them.

The output ports read up to 0.336 ns worse in setup at ss and 0.120 ns worse
in hold at ff than in sign-off. Their delays count from a register clock pin
at the mean clock arrival, whose early and late arrivals lie 0.473 ns apart
at ss (the two timers pick different pins with the same arrivals). For an
output's required time the router's timer takes the early arrival of that
pin and credits the clock reconvergence pessimism (0.139 ns), while OpenSTA
in sign-off takes the late arrival with no credit. For ``l2_req_data[0]``
this gives 3.581 ns in the flow and 3.917 ns in sign-off. The difference lies
in the timers, not in the scripts, and the constraints stay as they are. On
output ports the ECO therefore repairs against a figure worse than
sign-off's, and sign-off's figure is the one to trust there. The worst output
port reads 2.316 ns of setup (``l2_req_data[6]``, 2.651 ns in sign-off) and
0.176 ns of hold (``core5_snp_valid``, 0.238 ns), so none is near the worst
path on this layout.

The worst ``shift`` setup path (reset recovery from ``rst_n`` to
``g_core[4].u_snoop_queue.count[2]``) reads 0.621 ns in the flow and
0.625 ns in sign-off with identical SPEF. The router's timer gives the nets
of 12 to 18 loads on that path about 1.5 ps more slew, and 4 ps add up over
30 stages.

Not checked
-----------

- Sign-off's DRC and LVS checks and the GDS of ``corr-24-b`` were not run,
  nor the own checks (rule report, clock skew,
  scan shift, four-state reset, idle power) or the equivalence of the final
  netlist.
- The tt corner was not compared. The hand-off views were not rebuilt.
- The own scripts that extract in openroad for the hand-off SPEF, the clock
  skew check and the idle power check read the cuts with no resistance, as
  the LEF gives them. On this path that reads setup 32 ps better than
  sign-off. They were not changed.
- The earlier stages estimate wires with the platform's RC file, including
  its via values. Their figures were not compared with the extraction.
