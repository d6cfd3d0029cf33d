Barbtail-DIR specification
==========================

Barbtail-DIR is one of the two directory slices that keep the private L1 data
caches of the six-core MCU coherent. Lines are interleaved between the slices
by bit 0 of the line address. The slice takes coherence requests from the six
cores, looks each one up in an 8-way directory held in eight 512x32 SRAMs,
snoops the cores that hold the line, counts their acknowledges, grants the
requester and asks the L2 controller for the data. It sustains one lookup per
cycle at 78 MHz on sky130 HD.

This note is the plan for the slice: its structure, floorplan, clocking,
budgets and verification. What can be seen at the ports and in the ring
registers is specified in the interface specification, which we refer to by
section and do not repeat. Where the two differ, the interface specification
holds.

Design
------

Units and data flow
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - content
   * - ingress
     - ``barbtail_ingress`` x6
     - eight-entry request queue, credit count and return
   * - slot scheduler
     - ``barbtail_scheduler``
     - core copy of the slot table, slot pointer, candidate pick, same-line order
   * - transaction tracker
     - ``barbtail_tracker``
     - ``TRACKER_ENTRIES`` entries, line search for six heads, set search, acknowledge count
   * - directory pipeline
     - ``barbtail_dir_pipe``
     - read, read-data register, ECC decode, tag compare, update, bypass, ECC encode, dispatch
   * - directory memory
     - ``barbtail_dir_sram`` x8
     - one way of one bank, port 1 reads and port 0 writes
   * - snoop egress
     - ``barbtail_snoop_queue`` x6
     - eight-entry snoop queue with its output register
   * - completion and L2
     - ``barbtail_grant``, ``barbtail_l2_out``
     - completion picker and register per core, L2 output register
   * - register ring
     - ``barbtail_ring``
     - ring node, programmed registers, crossings to and from the core domain
   * - wrappers
     - ``barbtail_clock_gate``, ``barbtail_sync``, ``barbtail_reset_sync``, ``barbtail_clock_mux``
     - the only places besides the SRAM wrapper that instantiate library cells

A request enters its core's ingress queue. The scheduler picks one candidate
per cycle among the six cores and issues it into the pipeline, which takes a
tracker entry for it at the same edge. The pipeline reads the four ways of the
bank, decides the outcome and writes the directory back. It then sets bits in
the tracker entry for what the entry still has to send: a snoop for each
listed core, an L2 request and a grant. The snoop queues, the L2 output and the
completion pickers take from these bits when they have room, so back-pressure
never stops the pipeline. Acknowledges come back to the tracker, and the entry
frees once it has sent everything and counted every acknowledge.

Pipeline
~~~~~~~~

Bank ``b`` holds way ``w`` in macro ``b*4 + w``. A lookup reads all four ways
of its bank through port 1 and writes back through port 0.

.. list-table::
   :header-rows: 1

   * - stage
     - edge
     - work
   * - S0 issue
     - E0
     - pick, tracker allocate, queue pop, credit return
   * - S1 read
     - E1
     - port 1 address and ``csb1`` captured by the four macros of the bank, tracker set search registered as the busy mask
   * - S2 data
     - E2
     - read data valid after the falling edge, registered beside the update logic
   * - S3 update
     - E3
     - ECC decode and correction, bypass mux, tag compare, hit and victim select, next state and sharers
   * - S4 write
     - E4
     - ECC encode, port 0 write captured, dispatch bits set in the tracker entry
   * - S5 out
     - E5
     - completion register at the port

A request accepted at edge A can issue at A+1, so a hit that needs no snoop
loads its completion register at A+6. This meets the 6-cycle limit with no
margin, and no register may be added between the
request port and E5.

The same-set loop runs from the S3 register through the bypass mux, tag
compare, victim select and state update back into the S3 register. ECC decode
stays outside the loop because bypassed values are already corrected. A write
captured at E4 is visible to a read captured at E5 or later, so the bypass
holds the writes of the three older lookups (bank, set, every way written and
its value), newest first. A read at distance 4 takes the array.

When a lookup writes a way on the edge at which a younger lookup reads the same
word, the SRAM wrapper holds ``csb1`` of that macro high and the bypass
supplies the way. Error flags, counts and scrubs are taken only for ways read
from the macros.

Claims are carried apart from written ways. The S1 search, registered at E1,
gives the ways held by tracker entries. It misses the claims that the two
older lookups one and two cycles ahead make at their own E3. Those claims
reach S3 through the pipeline, and S3 builds the busy mask from the search
result and these claims only. A way that was rewritten only to correct an
error is not busy. A blocker that frees after the search wakes the waiting
entry at once.

The set's wait queue is kept in the tracker as a waiting flag and a last-waiter
mark on each entry. The search gives the last waiter of the set, and the three
lookups ahead forward whether they joined the queue (and became its last
waiter) or left it as its only waiter, so S3 knows the queue exactly. A
joining lookup records the last waiter as its blocker and moves the mark to
itself.

Tracker
~~~~~~~

Each entry holds the line, the request kind, requester and tag, the bank, set
and way it holds, the victim line when it evicts, the sharer snapshot, one
pending-acknowledge bit for each snooped core, and the send bits (six snoop
bits, an L2 bit and a grant bit). An entry that waits for a way also records
the index of the entry that blocks it.

Every cycle the tracker compares the six queue heads against the line of every
valid entry, and the S1 lookup against the bank and set of every entry. An
acknowledge is registered at the port, and in the next cycle the entry clears
its pending bit, tests for the final acknowledge and loads the grant. An entry
frees in the cycle after it has sent everything, received every acknowledge
and made its install write.

Each core has one completion port, so ``k`` grants of one core that fall due
at the same final-acknowledge edge ``A`` leave at ``A + 1`` to ``A + k``. The
snoop release of the interface specification keeps ``k`` at three or less, so
every grant leaves within 3 cycles of its final acknowledge. The cost is a
ceiling on one core's snooping lookups: three active places that each turn
over in about ``4 + D + K`` cycles (dispatch, snoop delivery ``D``, core
acknowledge ``K``, as in the interface specification's miss-time bound), so a
core whose every request snoops completes at most ``3 / (4 + D + K)`` of them a
cycle. Its held entries keep their tracker entries, and lookups of every core
still issue one a cycle while entries are free.

We keep ``k`` at three or less by holding the snoops of a fourth active entry of
one requester (interface specification, section Snoop release). A per-core
count of active entries decides at dispatch whether a snooping lookup is held,
and a held entry counts the held entries of its core ahead of it, so that the
release, one at the edge after each final-acknowledge grant of that core, goes
in dispatch order.

The same per-entry count gives the ready order of a core. Entries that become
ready at one edge form a group, and each ready entry counts the groups of its
core ahead of its own. The candidate is the lowest-numbered ready entry that
counts none. When the last entry of the front group issues, a flip-flop per
core records it and the counts step down in the next cycle, so the issue, which
comes late in the cycle, never reaches the per-entry registers. An entry is
never held and ready at once, so one 5-bit count serves both orders.

Scheduler and worst-case wait
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules for candidates, eligibility, slots, entry reservation and same-line
order are in the interface specification, section Issue and scheduling. The
bounds below follow from them and are what the bench checks.

Let ``G`` be the longest distance between two successive slots of core ``c``
in the table (12 for one slot, 6 with the reset table). A candidate issues at
the latest in the core's next own slot, so it waits at most ``G - 1`` cycles,
and two successive issues of the core are at most ``G`` cycles apart. A
request accepted at edge ``A`` with ``q`` requests ahead of it in its queue and
``r`` replays of the same core due before it issues by

    ``A + (q + r + 1) * G``

provided its line is free and the core holds fewer than two tracker entries
(the two reserved entries then always leave one that it may take). A head that
waits on a busy line issues after the transactions of the heads that waited on
that line before it, each followed by at most ``G - 1`` cycles of slot wait.
A core that owns no slot has no bound and is served only by passed slots.

Memories and ECC
~~~~~~~~~~~~~~~~

The eight macros are ``sky130_sram_2kbyte_1rw1r_32x512_8``. Port 0 is used
for writes only (``web0`` low, ``wmask0`` all ones) and port 1 for reads. Each
word holds a 30-bit codeword in bits 29:0, and bits 31:30 are written as zero
and ignored on read.

The codeword is the (30,24) SEC-DED code of the interface specification,
section Codeword. The decoder computes the five Hamming syndrome bits and the
overall parity over the 30 bits:

- syndrome zero and parity even: no error,
- parity odd and syndrome 29 or less: a single error, at the position that the
  syndrome names or at check bit 5 when the syndrome is zero, which is
  corrected,
- any other case: a double error.

A corrected state code of 3 to 7 is treated as a double error. After
``rst_n`` the pipeline writes an all-zero word into every set of both banks
(512 cycles) before the credits are returned.

Register ring and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring node, the frame format and the registers are in the interface
specification, section Register ring. The programmed registers (slot table and
enables, 42 bits) live in the ring domain. The counters and the armed
injection live in the core domain.

Both directions use a toggle handshake. On a change of the programmed
registers, or after a reset of either domain, the ring side copies them into a
transfer register that stays stable until the core side has acknowledged it. A
write during a transfer marks one more transfer. The core side sees the
request toggle through a two-stage synchronizer and loads its whole copy in
one cycle. The counters come back the same way. The transfer data are bounded
by a maximum delay of 10 ns, under one core period, so they arrive before the
synchronized toggle. The handshake must return to a full reload from any
state in which one side was reset alone.

An INJECT command rides in the transfer register of the next program
transfer, and the ring side drops it as that transfer starts. A reload
therefore carries a command only if one is pending when the reload starts, and
the core side arms the injection only on a load that carries one.

Resets of the crossings
~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain must never clear a register that the other, running
domain samples without a synchronizer, and must never clear the two registers
that form one end's load enable (its synchronized toggle and its acknowledge)
at two unrelated moments. The two transfer registers therefore have no reset,
and each end of a handshake (its toggle, acknowledge, synchronizer and dirty
flag) is cleared by a link reset launched from a register of its own clock, so
that the whole end clears just after one edge. Every one of these resets is
held while its cause is low, and both clocks must run for the link resets to
be released. Edge counts are from a change of the reset port (or of the
core-domain reset, which follows ``rst_n`` at once and is released on the 2nd
``clk`` edge after it rises). A synchronizer whose first stage goes metastable
adds one edge.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - asserted
     - released
   * - core reset
     - core domain, core copy of the program, armed injection
     - at once
     - 2nd ``clk`` edge
   * - ring reset
     - frame logic and ring outputs of the node
     - at once
     - 2nd ``ring_clk`` edge
   * - ring reset on a ring edge
     - slot table, enables, INJECT command
     - 2nd ``ring_clk`` edge
     - 4th ``ring_clk`` edge
   * - core reset on a ring edge
     - ring copies of the counters
     - 2nd ``ring_clk`` edge after the core reset, which a flip-flop pair cleared by the core reset alone holds until the ring clock has seen it
     - 4th ``ring_clk`` edge after the core reset
   * - program link, core end
     - request synchronizer, acknowledge
     - 3rd ``clk`` edge after either reset
     - 5th ``clk`` edge after ``ring_rst_n`` and the core reset are both high, and not before the ring end was seen cleared
   * - program link, ring end
     - request (cleared), dirty flag (set), acknowledge synchronizer, send enable
     - 2nd ``ring_clk`` edge after the core end
     - 2nd ``ring_clk`` edge after the core end
   * - counter link, ring end
     - request synchronizer, acknowledge
     - 3rd ``ring_clk`` edge after either reset
     - 5th ``ring_clk`` edge after ``ring_rst_n`` and the core reset are both high, and not before the core end was seen cleared
   * - counter link, core end
     - request (cleared), dirty flag (set), acknowledge synchronizer
     - 2nd ``clk`` edge after the ring end
     - 2nd ``clk`` edge after the ring end

The receiving end of each transfer clears first and is released only after
the sending end has been seen cleared, because a toggle that the sending end
drops as it clears would otherwise reach a running receiver as a new transfer
and reload a stale bundle (with its INJECT command). Each end's request and
acknowledge change only on edges of its own clock and reach the other end
through its synchronizer, like any toggle. In ``test_mode`` every one of these
resets is taken from the reset ports.

While the ring end of the program link is cleared nothing is sent, so an
INJECT command written then stays pending and goes with the reload. A command
that crosses while ``rst_n`` is low is dropped with the armed injection. After
``ring_rst_n`` falls, the ring side can still start a transfer at the 1st and
2nd ring edges, and the core side loads until its end clears on the 3rd
``clk`` edge, so a command pending or in flight when a ring reset begins may
still arm the injection (only a transfer started at the 1st ring edge can
reach the core side in time). A later one is dropped. The counter copies are cleared only by the core reset, so a ring
reset leaves them valid from the first frame allowed after it.

Clocks, resets and modes
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - drives
   * - ``clk``
     - 12.82 ns (78 MHz)
     - 40.0 ns (25 MHz)
     - everything but the ring domain, and the ring domain in ``test_mode``
   * - ``ring_clk``
     - 50.0 ns (20 MHz), asynchronous to ``clk``
     - not used
     - the ring domain

Each reset is released through a two-stage synchronizer of the clock whose
registers it clears, and is asserted at once or on an edge of that clock as in
section Resets of the crossings. In ``test_mode`` the synchronizers are
bypassed to the port, and ``barbtail_clock_mux`` drives the ring domain from
``clk`` so that every chain shifts on one clock. The reset lengths and effects
are in the interface specification, section Resets.

Clock gating and idle power
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four unit-level gates sit near the root of the ``clk`` tree, 1.2 to 1.5 ns
from the port of the tree's 4.2 to 4.8 ns at ss (run ``route-24-u``), each at
the centre of the cells that it clocks: north queues, south queues, tracker,
and pipeline with the eight macro clocks.
A fifth gate after the clock mux at the west edge serves the ring domain. Fine
gates below them serve each queue entry, each tracker entry and each pipeline
register group.
The enables of the queue gates include the incoming ``req_valid`` directly, so
the first request after an idle spell is not lost. That port to gate path is
part of the 6.64 ns input budget.

Each unit gate is open only while its unit has work. The table gives, for
each gate, every cause that may open it. In a cycle with none of its causes the
gate's enable must be low.

.. list-table::
   :header-rows: 1

   * - gate
     - may be open while
   * - north queues
     - credits are returned after the initialisation, or for one of cores 0 to 2:
       ``req_valid`` is high, its request queue holds a request or owes a
       credit, a tracker entry has a snoop for it still to send, a snoop for it
       is queued or at its port, ``ack_valid`` is high in this or the previous
       cycle, or a grant for it is pending or at its completion port
   * - south queues
     - the same for cores 3 to 5
   * - tracker
     - a tracker entry is valid, a queue head is valid or waiting, or the L2
       output holds or picks a request
   * - pipeline
     - the initialisation or the credit return runs, a lookup is in S0 to S3,
       or a candidate can issue
   * - ring domain
     - a ring beat arrives or leaves, or a ring handshake sends or loads

The slot pointer, the credit counters, the error counters and the core side
of the ring handshakes run on the root clock with fine gates of their own, so
a ring write or a counter change in an idle spell needs no unit gate.

So with every transaction granted, every acknowledge in, no credit owed and no
request arriving, the four ``clk`` gates are closed, and while only cores 3 to
5 have traffic and no snoop goes to cores 0 to 2, the north gate stays closed
(and the same with the sides swapped). The sign-off bench sees only the
ports, so an own simulation (``make gate-check``) binds a checker to the four
``clk`` gates and asserts these consequences in idle stretches and under
one-sided traffic.

With every request channel idle, only these stay clocked:

- the ``clk`` trunk from the port to the four root gates, and the gates,
- the acknowledge and request port logic that forms the gate enables,
- the slot pointer and the credit counters,
- the synchronizers of the crossings and the ring input register.

Idle standard-cell power is limited to 15% of the sustained workload's. Both
figures come from the power runs (see Verification plan). On the routed
design of run ``route-24-h``, with the activity of the bench's ``workload``
and ``idle`` runs on the final netlist, the workload draws 35.29 mW in
standard cells (11.88 mW of it in the clock network) and idle draws 0.74 mW
(0.51 mW in the clock network), 2.09% of the workload's. All 182 clock gates
stay closed in the idle window, the four unit gates among them.

Scan
~~~~

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, shifted
on ``clk`` at 25 MHz with ``scan_en`` high and ``test_mode`` high. Chains are
stitched by location after the first global placement. The longest chain may
be at most 5% longer than the shortest. No chain ends on the first stage of a
synchronizer. Clock gates take ``scan_en`` on their test enable.

From the field widths we expected about 8,400 flip-flops at 32 tracker
entries. At 24 entries the netlist has 7,149, stitched into chains of 893 and
894 (0.11% apart, run ``route-24-h``), so a load shifts in 36 us. Every chain
ends on a core-clock flip-flop.

.. list-table::
   :header-rows: 1

   * - unit
     - flip-flops (estimate)
     - basis
   * - ingress
     - 2,000
     - 6 x 8 x 40 bits, pointers and credit counts
   * - snoop egress
     - 1,800
     - 6 x 8 x 32 bits, output registers
   * - tracker
     - 3,200
     - 32 entries of about 100 bits
   * - directory pipeline
     - 900
     - read data 4 x 30, S3, bypass 3 x (4 x 30 + 10), S4
   * - completion, L2, acknowledge ports
     - 160
     - 6 x 13, 41, 6 x 7
   * - scheduler, ring and crossings
     - 310
     - slot pointer, order state, ring registers, copies, counters
   * - total
     - about 8,400
     -

Floorplan
---------

Outline
~~~~~~~

Utilization is the standard-cell area at floorplan plus the macro area, over
the core area. We size the core for 45% at 1.4:1.

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - macro area
     - 8 x 683.1 um x 416.54 um
     - 2.276 mm2
   * - standard cells
     - about 34,000 cells, from the architecture note, section Floorplan
     - 0.40 mm2
   * - core area
     - (0.40 + 2.276) / 0.45
     - 5.95 mm2
   * - core size
     - sqrt(5.95 mm2 x 1.4) by that over 1.4
     - 2890 um by 2059 um (6283 sites by 757 rows)
   * - die size
     - core plus 10 um on each side
     - 2910 um by 2079 um

The RTL at freeze synthesizes to 336,441 um2 of cells at 24 tracker entries,
and the same formula, rounded up to whole sites and rows, gives the outline
that was frozen then:

.. list-table::
   :header-rows: 1

   * - outline
     - corners (um, die coordinates)
     - size
   * - die
     - (0, 0) to (2871.32, 2059.04)
     - 2871.32 um by 2059.04 um
   * - core
     - (10.12, 10.88) to (2861.20, 2048.16)
     - 2851.08 um by 2037.28 um, 6198 sites by 749 rows, 5.808 mm2, 1.40:1

The margin of 10 um is rounded up to 22 sites and 4 rows. The floorplan stage
takes these figures as fixed settings and no longer sizes the core from the
netlist, so later RTL changes move the utilization and not the outline. The
floorplan check holds the layout to them and reports the utilization that
the current netlist gives against the planned 45%. One point of utilization
is 58,000 um2, about 6,000 cells of the present mix. With the frozen netlist
the cells give 44.98% at the floorplan, and after the clock tree, repair and
the ECO the cells and taps take 613,428 um2, 49.75% with the macros (run
``route-24-h``, own utilization check).

Macro groups and channels
~~~~~~~~~~~~~~~~~~~~~~~~~

The macros are turned into the R90 family, so that their met4 pin faces
(``dout1`` on one, ``din0`` and ``dout0`` on the other) are vertical and can be
placed between two reserved met4 tracks. Each bank is a 2x2 group:

- The four read faces of a group look into the 60 um read channel between its
  two columns.
- Each macro's port 0 control face (``clk0``, ``csb0``, ``web0`` and seven address
  bits, on met3) looks into the middle channel between the two rows.
- The outer column's ``din0`` face looks toward the core edge channel, and the
  inner column's toward the centre band.

In a group a row is 2 x 416.54 + 60 = 893.1 um wide, and the group is
2 x 683.1 plus the middle channel tall.

The middle channel carries 128 read bits, the port 0 controls of four macros,
the west or east pins that reach the centre (clocks, resets, scan, test) and
the 70 bits of the ring crossings, about 230 nets. None of them can pass over
a macro, because its obstruction covers met1 to met4. At 65% of the met3
tracks (0.68 um pitch) and a third of the met1 tracks, a channel carries about
1.9 nets per micron, so a 120 um channel would be full. We first planned
150 um.

The layout uses 62.1 um instead. In the R90 family a macro's supply rings run
horizontally, and the met5 grid reaches a macro only through a strap pair that
lies over its lower vccd1 and vssd1 band. With a strap pitch of 27.6 um (four
routing cells) the rows sit where those bands fall under a strap pair, and
62.1 um is the smallest channel that does so. The read-face buffers take most
of the read bits out of the channel at once, and the trial global route of
run ``route-24-c`` had no overflow on met1 to met4. Its worst spot (125% of
what detailed routing can fill) is at the mouth of bank 1's middle channel,
which is therefore the first place to widen, by one strap pitch at a time, if
detailed routing fails there. The read channel carries at most 64 read bits
each way at its mouth, on met2 and the free met4 tracks, and 60 um is enough.

.. list-table:: Floorplan as placed (die coordinates, um, run ``place-24-c``)
   :header-rows: 1

   * - region
     - x
     - y
   * - west edge channel
     - 10.1 to 71.9
     - whole height
   * - bank 0 outer column, read channel, inner column
     - 71.9 to 488.4, 488.4 to 550.3, 550.3 to 966.8
     - 304.4 to 1732.7
   * - centre band
     - 966.8 to 1904.5
     - whole height
   * - bank 1 inner column, read channel, outer column
     - 1904.5 to 2321.1, 2321.1 to 2382.9, 2382.9 to 2799.5
     - 304.4 to 1732.7
   * - east edge channel
     - 2799.5 to 2861.2
     - whole height
   * - south band, bottom row, middle channel, top row, north band
     - whole width
     - 10.9 to 304.4, 304.4 to 987.5, 987.5 to 1049.6, 1049.6 to 1732.7, 1732.7 to 2048.2

The x position of each macro is then moved by less than 1.84 um so that both
of its met4 pin faces clear the reserved tracks (see Manufacturing rules). No
pin face is flush with the core edge.

``dout1`` may carry only 0.028 pF, so each bit gets a buffer within 100 um of
its pin. The channels therefore have rows with taps. Keep-outs stand only on
stretches of a macro face that have no pins, and the channels carry soft
placement blockages so that only buffers and repair cells are placed there.

Bands
~~~~~

- The centre band holds the scheduler, tracker and pipeline, about 20,000
  cells (0.24 mm2) in 1.21 mm2. The S2 read-data registers sit in its middle,
  beside the update logic.
- The ingress and snoop queues and completion registers of cores 0 to 2 were
  planned for the north band and those of cores 3 to 5 for the south band. In
  the layout they are placed by their pins alone, and land at the north and
  south ends of the centre band. Region guides that held them in the bands
  gave more slack after placement but lost it after a trial global route
  (-4.71 ns against -1.67 ns, with 11% of the die over capacity), so we keep
  the placer's choice (run record Queue regions at 32 entries).
- The L2 output register sits at the east side of the centre band.
- The ring node, its registers and the clock mux sit in the west edge channel
  at the height of the middle channel.

The farthest ``dout1`` pin lies 531 um along its face from the middle channel.
Its bit travels that, plus about 100 um across the channels, 417 um across the
inner column and up to 400 um into the centre band, about 1.45 mm in all.

The outer columns' write data (32 bits a macro) and every macro's port 1
control face (``csb1`` and five address bits, on met3), which looks into the
north or south band, are reached through those bands. The write path has a
full cycle (see Timing budgets).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - placement
   * - north
     - cores 0, 1, 2 (west to east)
     - 288
     - met2
     - each core within its third of the edge, at least 0.92 um apart (two met2 tracks); x 869.2 to 2001.7 um in run ``route-24-k``
   * - south
     - cores 3, 4, 5 (west to east)
     - 288
     - met2
     - as north
   * - east
     - L2 request channel
     - 42
     - met3
     - in a 240 um window centred on the middle channel (y 910.9 to 1148.9 um in run ``route-24-k``)
   * - west
     - clocks, resets, ring
     - 22
     - met3
     - as east
   * - west
     - ``slice_id``, ``test_mode``, ``scan_en``, scan chains
     - 19
     - met3
     - anywhere on the edge at least 120 um from the corners

Each core has 96 pins (request 41, credit 1, snoop 34, acknowledge 7,
completion 13). No signal or clock uses met5.

The regions above placed the pins of release 1.0 from its placement. Since
release 1.0.1 the flow places every pin where release 1.0 has it, from the
generated pin position file ``flow/pin_positions.tcl`` (``make
pin-positions``), so that a release that changes no port keeps the chip's
pins; the hand-off checks hold the committed pin map to the final layout.

Manufacturing rules and their cost
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three manufacturability rules are applied by script from the
installed kit at build time. The rule report checks them on the routed design
as defined here.

Reserved met4 tracks. The met4 tracks lie at x = 0.46 + 0.92 k um from the die
origin. Tracks with k a multiple of 4 (every 3.68 um) are reserved outside the
macros. No met4 shape of the block may come within 0.45 um of a reserved
track's centre line (half a minimum wire and one spacing), so a chip wire of
minimum width can use it. The free gap between two reserved bands is 2.78 um.

- The cost is a quarter of the met4 tracks outside the macros, about 8% of all
  vertical capacity (met2 and met4).
- A rotated macro is 416.54 um wide, 113 track groups plus 0.70 um. With one
  met4 pin face 1.49 um east of a reserved track, both faces have 1.04 um of
  met4 clear of the bands outside the macro. The floorplan script sets each x
  this way.

Padding. Every cell with five or more signal pins has one site (0.46 um) of
padding on each side. The site beside it must hold no cell other than a filler
cell without devices. Every scan flip-flop is padded (``sdfxtp`` has five signal
pins, ``sdfrtp`` six). With about 8,400 flip-flops and an assumed quarter of
the other 20,000 logic cells, about 13,400 cells take two extra sites
(2.5 um2) each, 0.034 mm2 or 0.6 points of utilization. The swap to scan
flip-flops adds 6.26 um2 each, 0.053 mm2 or 0.9 points. The padded density
matters most in the tracker, which is mostly flip-flops and comparators.

Clock trunks. A trunk net is the clock port net and every clock net that drives
a clock gate or clock buffer. Trunk nets route on met3 and met4 only. A met1 or
met2 shape of a trunk net counts as pin access only when it lies within 2 um of
the pin it reaches. Leaf nets, which drive only register and macro clock pins,
may use any signal layer. The cost is the via stacks at every gate and buffer
input and the met3 tracks that the trunk takes through the west middle channel.

The 2 um follow from the via stack of a li1 pin. A met2 stub runs from via1 to
a via2 on a met3 track (0.68 um pitch). From a pin edge halfway between two
tracks the third track lies 0.34 + 2 x 0.68 = 1.70 um away, and met2 ends
0.185 um beyond the via2 centre (half the 0.2 um cut and the 0.085 um end
enclosure), 1.885 um in all. The stub may therefore pass the two nearest
tracks.

The router does not know this reach. Where the met3 tracks over a trunk pin
are taken, by the cell's own output, a neighbouring trunk or passing signals,
the wide spacing of the upper trunk levels keeps the via2 off the tracks
beside them too, and the router runs on met2 to the next free track. After
each detailed route the flow finds such pins, takes up the wires of the trunk
and of every net on met2 to met4 within 3 um of the pin, and routes them
again with the trunk first, so that its via stack lands over the pin (run
``route-24-i``).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - met1
     - rails on every row
     - 0.48 um
     - 2.72 um
   * - met4
     - vertical straps outside the macros, VDD and VSS alternating, each centred between two reserved tracks
     - 1.6 um
     - 25.76 um between nets (7 reserved-track periods), 51.52 um per net
   * - met5
     - horizontal straps across the whole die, VDD and VSS alternating, run out to the west and east edges
     - 1.6 um
     - 27.6 um per net (four routing cells)

In the R90 family the macros' met4 supply rings (``vssd1`` and ``vccd1``) run
horizontally along the top and bottom faces, parallel to the met5 straps, and
the met5 grid can reach a macro only where a strap lies over a ring band. The
rows of each macro group are therefore placed on the 27.6 um grid of the met5
straps, so that the lower ``vssd1`` and ``vccd1`` band of every macro lies
under a VSS and VDD strap pair, and the straps are joined to the bands there.
The upper band of each macro is fed through the macro's own ring. This fixes
the row channel at 62.1 um, the smallest multiple of the strap pitch above
60 um that keeps both rows aligned.

The chip reaches the block only at the ends of its met5 straps, so the grid is
fed there on the west and east edges. The power stage writes these points for
the sign-off configuration (146 for VDD and 148 for VSS in run
``place-24-c``). The block has no ring.

IR drop
~~~~~~~

The limit is 2.5% of each rail, 45 mV at the typical corner (1.80 V), with
3 mW in each macro. The standard-cell power is not known before the first
workload run, and we take 24 mW, equal to the macros, for this estimate.

- A met5 strap across the die is 2871 um of 1.6 um wide metal at
  0.0285 ohm/sq, 51 ohm. About 74 straps of each net cross the core height.
- Standard cells, taken all at the middle of the die, draw 0.18 mA a strap. A
  strap fed at both ends drops I R / 4 = 2.3 mV at the middle.
- Each macro's 3 mW (1.7 mA) comes in on the strap pair over its lower ring
  band, and the four macros of a row share that pair. On that pair alone the
  drop would reach about 30 mV at the inner columns. The met4 straps, every
  51.52 um, spread this current over the neighbouring met5 straps, which is
  what keeps the drop small.
- The met1 rails between met4 straps add microvolts.

The macro feed is the part to watch. The placed
design, with the power stage's own analysis at the typical corner, default
activity (128 mW of cells) and 3 mW a macro, gave 0.96% on VDD and 0.97% on
VSS (17 mV, run ``place-24-a``). The figures rest on the typical-only macro
views, and sign-off measures the drop on the routed design.

Clock tree
----------

This is the plan of the ``clk`` tree from release 1.1 on. It starts from what
the tree of release 1.0.1 (run ``route-24-o``) spent its buffers and delay on,
measured by ``make clock-tree`` and recorded in the run record Clock tree
plan. The figures marked as trials come from tree-stage runs on the placement
of ``route-24-o`` (``tree-24-a`` to ``tree-24-v``), with wires estimated from
placement and the workload's activity.

What the release 1.0.1 tree spent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- 3,805 buffers for 7,475 clock pins, 15 levels deep, 4.95 ns of insertion at
  ss. 2,928 of the buffers are leaves, and 2,327 of those drive one
  register. Clusters of 20 within 60 um could not fill, because the
  registers of one gate lie far apart: a tracker entry's 43 request
  registers span 370 by 1,180 um, since placement lays the 24 entries out by
  bit beside the queue heads that they are compared with. The tracker's entry
  gates alone took 1,711 buffers.
- Few buffers only add delay (about 200 drive a single buffer), but every
  branch is balanced to the slowest. Each stage takes 0.35 to 0.45 ns at ss,
  and a register behind two gates passed 11 to 13 of them.
- Of the 10.71 mW of clock network power (sign-off, workload at tt), 5.3 mW
  drive the trunk and the four unit gates' trees, 2.8 mW the tracker entry
  gates' trees and 2.0 mW the pipeline's fine gates' trees.

Activity decides where power can be saved. On the workload the gates are open
for these shares of the cycles:

.. list-table::
   :header-rows: 1

   * - gates
     - open
   * - the four unit gates of ``clk``, the five pipeline register gates
     - 100%
   * - tracker entry gates ``u_gate`` (24)
     - 47%
   * - tracker request and outcome gates (48)
     - 4%
   * - queue entry and snoop queue gates (96)
     - 2%

The registers that a unit gate clocks directly (244 in the tracker, 169 and
171 in the queues, 49 and the 16 macro clock pins in the pipeline) and the
pipeline's registers are clocked every cycle, so their leaf wires set most of
the clock power. Those wires follow placement: a spanning tree over the clock
pins of each gate measures 287 mm, against 412 mm of tree wire in
``route-24-o``.

Structure
~~~~~~~~~

- Root and trunk. ``clk`` enters on the west edge at y = 1,010 um, at the
  height of bank 0's middle channel, which is the only way east past the
  macros. The root ``clkbuf_16`` stands near the pin. The trunk runs about
  970 um through the channel to the centre band and on to the unit gates,
  1.4 to 1.5 mm from the pin, and reaches them at 1.2 to 1.5 ns at ss. The
  trunk nets are routed on met3 and met4 (Manufacturing rules).
- Unit gates. The four unit gates of ``clk`` move to the centre of the cells
  that each clocks, as in release 1.0, so that each unit's gated tree
  starts among its loads and the ungated trunk ends at four points in the
  centre band.
- Entry and register group gates stay where placement puts them, beside
  their enable logic, whose paths into the gates are the tightest of the
  block. Moving all of them beside their unit gate was tried
  (``tree-24-i`` and ``tree-24-m``): the unit trees did not shrink, because
  the directly clocked registers spread over the same area, and each moved
  gate's tree then ran from the centre (11.07 mW against 10.93 mW
  estimated).
- Macro clock pins. ``clk0`` faces its group's middle channel and ``clk1``
  the read channel. They are sinks of the pipeline gate's tree like its
  registers and are balanced with them. The macro read budget (Timing
  budgets) counts the skew between a macro's clock pin and its S2 register,
  so a macro pin must not arrive late. The own skew check counts them.
- Leaf clusters. Sign-off limits the register clock slew to 150 ps at tt.
  The leaves aim at 0.22 ns at ss on the tree builder's estimate, which a
  ``clkbuf_16`` gives into 0.128 pF, a ``clkbuf_8`` into 0.075 pF and a
  ``clkbuf_4`` into 0.043 pF. A clock pin takes 1.7 fF and about
  0.15 fF/um of wire for its distance to the next. With the pins of one gate
  18 um apart (pipeline), 24 um (unit gates) and 70 um (tracker entries), a
  ``clkbuf_16`` leaf then carries about 29, 24 or 10 pins. The cluster size
  (48) and diameter (350 um, 25 tracker pins at 70 um) are set above these,
  so that the slew aim, not the count or the span, closes a cluster.
  Leaves are sized from ``clkbuf_1`` to ``clkbuf_16`` by their load.
- Leaf slew on routed wires. The ss slew came out 18% above the estimate,
  and the tt slew was 0.60 of the ss slew, so that three register clock
  pins read 156 ps at tt (``route-24-p``). The ECO therefore upsizes the
  leaf above every register clock pin that reads more than 0.23 ns at ss on
  the routed wires (0.138 ns at tt). Aiming the leaves at 0.20 ns instead
  gave 34 more buffers and a tree that detailed routing could not close
  (``route-24-q``, 6,622 violations left in the centre band).
- Levels above the leaves are built from ``clkbuf_16`` alone. Each stage
  then takes 0.35 to 0.45 ns at ss with a wide fanout. The trial with mixed
  sizes (``tree-24-t``) had 1,620 buffers, 4.75 to 5.01 ns and 10.74 mW
  estimated; with ``clkbuf_16`` above the leaves (``tree-24-u``) it had
  1,431 buffers, 4.11 to 4.62 ns and 11.57 mW. Insertion and the buffer
  count take precedence over the 0.8 mW.
- The tree builder balances every branch to the slowest. Its skew bound
  (0.6 ns) only limits skew made on purpose, and a tighter bound built the
  same tree (``tree-24-w``). The ECO upsizes the nearest clock buffer
  below ``clkbuf_16`` above a register clock pin that arrives more than
  0.55 ns after its clock's earliest pin, as in release 1.0.1, or that is
  slower than 0.23 ns at ss, and lists the pins with only ``clkbuf_16`` above them,
  which it cannot speed up. The macro clock pins came out 0.4 to 0.6 ns
  earlier on routed wires than on the tree estimate in release 1.0.1, and
  they are the earliest pins of ``route-24-p``; no step delays an early pin,
  so the own skew check on the routed layout is the test.

Expected figures
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.0.1 (``route-24-o``)
     - plan (trial ``tree-24-u``)
   * - buffers and inverters
     - 3,805
     - about 1,430, 1,020 of them leaves
   * - levels from the port to a register
     - 12 to 15
     - 9 to 12
   * - insertion of ``clk`` at ss, latest pin
     - 4.95 ns (own skew check)
     - 4.1 to 4.6 ns on the tree estimate, which read 0.6 ns high on the macro pins of ``route-24-o``
   * - clock network power, workload at tt
     - 10.71 mW (sign-off)
     - about 11% less (estimated 11.57 against 12.98 mW on the same estimate)

The 3.5 ns aim for insertion is not reached by this structure. The trunk
takes at least 1.0 ns for the 1.4 mm from the pin to the unit gates, the two
gates about 0.4 ns each, and below each gate the registers spread over 1 to
1.2 mm, which takes two stages of 0.35 to 0.45 ns even with one wide stage,
before the leaf. That is 3.3 to 3.6 ns for a tree built by hand with no
balancing margin. The 25% cut of clock power is not reached either, since the
registers that are clocked every cycle keep their leaf wires. The run record
Clock tree plan lists the trials behind both.

Routing
-------

The stages after placement are ``make cts``, ``global-route``,
``detail-route``, ``eco`` and ``finish``; each saves a database. Figures in
this section are from run ``route-24-h`` (commit 4b05c43).

- Clock tree. The tree follows the plan (section Clock tree). In run
  ``route-24-u`` it has 1,433 buffers, 1 to 11 levels below the port, and
  the own skew check reads the ``clk`` pins at 4.226 to 4.772 ns at ss; the
  unit gates take their clock 1.17 to 1.51 ns from the port. The constraints
  are read again once the tree exists, so that the port budgets count from
  the propagated clock.
- Clock trunks. Every net that drives a clock buffer, inverter, gate or the
  clock mux (962 nets, found by tracing from the clock ports) is kept on met3
  and met4 apart from the way into its pins; nets that drive only register
  and macro clock pins use any signal layer.
- Global routing on met1 to met4 ends with no overflow. Antennas are repaired
  with a 30% margin below the rule's ratio after global routing (28 diodes),
  and the detailed router cures the rest (238 diodes, 13 jumpers). Detailed
  routing ends with 0 violations.
- ECO, a script on the routed database: timing is read on extracted wires,
  maximum RC at ss and minimum at ff as in sign-off, from OpenROAD's
  extraction with the kit's via resistance (the router's own extraction read
  12% more capacitance than sign-off). Each register clock pin that arrives
  more than 0.55 ns (the skew limit less 50 ps) after its clock's earliest pin
  has the nearest smaller clock buffer above it upsized to ``clkbuf_16``, and
  so has each register clock pin slower than 0.23 ns at ss (10 buffers above
  27 late and 14 slow pins in run ``route-24-u``, where 31 such pins had only
  ``clkbuf_16`` above them and were left). Cells of the antenna cure
  that sit in a padded cell's padding (27) are legalized out of it. A macro
  clock pin whose leaf buffer's input lies nearer the registers' mean arrival
  than the pin itself is moved one level up the tree (one ``clk1`` pin in
  this run, 0.17 ns after the mean; four ``clk0`` pins and one ``clk1`` in the
  run before, up to 0.45 ns after).
  Setup and hold are repaired with margins of 0.03 and 0.02 ns and slew
  with 5% of each limit in hand, every switching input gets a buffer beside
  its pin again, and the changed nets are routed again. A net that still
  breaks a slew or capacitance limit on the new extraction has its driver
  given the largest size of its function and is routed again (one net in
  ``route-24-u``, which the router had led round the crowded middle of the
  centre band).
- Every one of the 256 ``dout1`` pins drives cells within 85 um of its pin
  (Manhattan distance, farthest ``g_way[3]`` ``dout1[23]``; ``make
  dout1-report``), inside the 100 um that the pin's 0.028 pF allows; 23 pins
  drive two cells.
- The router takes a run-time copy of the cell LEF in which every li1 pin
  port carries the mcon cuts that the cell's GDS draws there (``SET_B`` of the
  set flip-flops, ``CLK`` of ``dlclkp_2``); without them it placed cuts that
  merged with the hidden ones and broke ct.1_b.
- Finish: fill and decap, extraction with maximum and minimum RC (OpenROAD,
  with the kit's via resistance), the final DEF, netlist and SPEF; ``make
  gds`` merges the GDS. The flow's final setup and hold then agree with
  sign-off's to 1 ps on the worst paths of both modes (run ``route-24-o``
  against ``signoff-24-h``).

.. list-table:: Routed design, run ``route-24-h``
   :header-rows: 1

   * - quantity
     - value
   * - setup, ``func`` at ss with maximum RC
     - +0.072 ns (flow's figure)
   * - setup, ``shift`` at ss
     - +2.380 ns (flow's figure)
   * - hold at ff with minimum RC, both modes
     - +0.108 ns (flow's figure)
   * - ``clk`` skew, register and macro clock pins (own check)
     - 0.522 ns at ss, 0.244 ns at ff, 0.346 ns at tt
   * - ``ring_clk`` skew (own check)
     - 0.200 ns at ss
   * - router violations
     - 0
   * - rule report
     - an empty site beside each of 18,329 padded cells and no shape on a reserved met4 track; 4 trunk shapes on met2 lie 2.5 to 2.6 um from a pin, beyond the 2 um allowed for pin access (open)

Clock skew
~~~~~~~~~~

Two skew figures are reported for the routed design, and they are taken over
different pins with different latencies. Both time the layout flat with its
extracted parasitics, the mode's constraints and propagated clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - clock pins counted
     - latency of a pin
     - skew
   * - own check (``make clock-skew``)
     - every register and macro clock pin that the clock reaches in ``func``; clock gates and the clock mux are left out
     - arrival of the rising edge, late and early apart, with the 5% derates
     - the larger of the late spread and the early spread, for each clock at each corner (ss, tt, ff)
   * - sign-off's ``clock_skew_ns``
     - every register clock pin on its active edge; macro clock pins and clock gates are left out
     - midpoint of the early and late arrival, with the same derates
     - latest minus earliest latency, the largest over the clocks, modes and corners that sign-off times

On route-24-h at ss in ``func``, ``clk`` measures:

.. list-table::
   :header-rows: 1

   * - pins
     - late spread
     - midpoint spread
   * - registers and the eight macros
     - 0.522 ns (own check)
     - 0.497 ns
   * - registers alone
     - 0.464 ns
     - 0.442 ns (sign-off reads 0.446 ns)

The macro clock pins account for most of the difference. The latest ``clk``
pin of the block is a macro's ``clk0``, and the macro read budget (section
Timing budgets) counts the skew between a macro's clock pin and its S2
register. The 0.6 ns skew
limit is therefore held to the own check, at every corner. Sign-off's figure is
reported beside it, but it cannot show a late macro.

Timing budgets
--------------

Budgets are for ss, 1.60 V, 100 C with 5% OCV, a clock period of 12.82 ns and
a setup uncertainty of 0.38 ns. Hold is checked also at ff_n40C_1v95 with
50 ps of uncertainty. The macro has a typical view only and sign-off derates it
by 10% at every corner, so its figures are estimates.

.. list-table::
   :header-rows: 1

   * - path
     - available
     - expected
   * - period less setup uncertainty
     - 12.82 - 0.38 = 12.44 ns
     -
   * - core input to first register, register to core output
     - 12.44 - 5.8 = 6.64 ns
     - registers beside the pins
   * - L2 input to register, register to L2 output
     - 12.44 - 5.1 = 7.34 ns
     - about 1 mm of wire from the east edge
   * - ``dout1`` to S2 register (estimate)
     - 12.44 - 6.41 (half period) - 0.58 (0.529 ns derated) = 5.45 ns, less setup
     - 1.45 mm of buffered wire
   * - S0 register to macro address and ``csb1`` (estimate)
     - 12.44 - 0.11 (0.103 ns setup derated) = 12.33 ns
     - about 2.4 mm to the outer columns, through the north and south bands
   * - S3 register through ECC encode to ``din0`` at E4 (estimate)
     - 12.33 ns
     - about 2.4 mm for the outer columns, through the north and south bands
   * - S2 register through ECC decode to S3
     - 12.44 ns
     - about 7 ns of logic
   * - same-set loop, S3 to S3
     - 12.44 ns
     - about 4.5 ns of logic, all in the centre band
   * - queue heads through tracker search and pick to S0
     - 12.44 ns
     - the tightest logic path: +0.49 ns after placement with ideal clocks (run ``place-24-c``), from an ingress read pointer through the line search and pick to another core's queue count
   * - ring input and output
     - 50 - 0.38 - 20 = 29.6 ns
     -
   * - ring crossings and asynchronous reset inputs
     - 10 ns maximum delay
     -
   * - skew
     - 0.6 ns
     - at risk with gates at the root

The macro read budget assumes a 50% duty cycle, and any skew between a
macro's clock pin and its S2 register counts against it. The address and mask
pins of the macros have a 0.04 ns slew limit that no cell meets. They are
listed as a macro pin exception and held to the constraints' own limit.

Speed grade: 85 MHz
-------------------

The block is also sold as an 85 MHz grade (``clk`` at 11.76 ns in ``func``),
a drop-in replacement on the chip's floorplan. One layout serves both: it is
closed at 85 MHz and signed off as ``barbtail_dir`` against the product's
limits at 78 MHz and as ``barbtail_dir_85`` against the grade's. Outline,
pins, macro boxes and orientations, the met5 straps with their feed points
and the open reserved met4 tracks stay as in release 1.2, so the LEF abstract
does not change. A macro moved by one track pitch would put open reserved
track 517 (x = 1,903.02 um) over the met4 of ``g_way[4]`` and ``g_way[5]``.
The ring clock, the ring budgets, scan shift, corners, uncertainty, IR,
idle power, skew and every goal are the product's.

Budgets at ss, 1.60 V, 100 C with 5% OCV and 0.38 ns of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - path
     - product, 12.82 ns
     - grade, 11.76 ns
   * - period less setup uncertainty
     - 12.44 ns
     - 11.38 ns
   * - core channel input and output delay
     - 5.8 ns (45.2%)
     - 5.32 ns (45.2%)
   * - core input to first register, register to core output
     - 6.64 ns
     - 6.06 ns
   * - L2 channel input and output delay
     - 5.1 ns (39.8%)
     - 4.68 ns (39.8%)
   * - L2 input to register, register to L2 output
     - 7.34 ns
     - 6.70 ns
   * - ``dout1`` to S2 register (estimate)
     - 12.44 - 6.41 - 0.58 = 5.45 ns
     - 11.38 - 5.88 - 0.58 = 4.92 ns
   * - queue heads through tracker search and pick to S0
     - 12.44 ns
     - 11.38 ns
   * - S0 register to macro address and ``csb1``, S3 through ECC encode to ``din0`` (estimate)
     - 12.33 ns
     - 11.27 ns
   * - S2 register through ECC decode to S3, same-set loop S3 to S3
     - 12.44 ns
     - 11.38 ns
   * - macro clock high and low time (the view's minimum pulse width)
     - 6.41 ns
     - 5.88 ns
   * - ring ports, crossings, reset bound, shift
     - as above
     - as the product

The constraints set the period and both channel budgets once for each grade
and share everything else (Timing budgets). A chip partner that keeps the
product's budgets at 85 MHz is given the grade's interface slack at 5.8 and
5.1 ns as well, in the integration notes.

Where release 1.2 stood
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's routed layout, timed at 11.76 ns with the grade's constraints
on its sign-off parasitics (run ``grade-85-a``, no flow run), misses on 230
endpoints by up to 0.612 ns (-39.71 ns in all). A full-cycle path loses
1.06 ns from 12.82 to 11.76 ns, and the worst full-cycle path of release 1.2
at 78 MHz had +0.448 ns, so the worst path is the same at both periods. Every
failing group ends a path from the queue heads through the tracker search and
pick:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst
   * - tracker request gate enables (``u_request_gate``)
     - 24
     - -0.612 ns
   * - tracker entry gate enables (``u_gate``)
     - 24
     - -0.481 ns
   * - tracker ``ready_flag``, ``first_free``, ``inflight``
     - 70
     - -0.351 ns
   * - queue ``owed`` and ``count``, grant ``completion``, ``lookup_select``
     - 54
     - -0.192 ns
   * - other tracker and pipeline registers, ``u_pipe_gate``
     - 58
     - -0.180 ns

The worst path starts at ``g_core[0].u_ingress.read_ptr[2]`` (clock at
4.31 ns, Q at 5.08 ns). The pointer decode takes 0.84 ns, the 8:1 head select
and its buffering to the same-line compare and the tracker search another
1.8 ns, and search, pick and allocation reach the request gate at 14.32 ns.
That gate takes its clock at 2.47 ns (11.76 + 2.47 = 14.23 ns), 1.77 ns before
its registers: below it stand the gate and three ``clkbuf_16`` stages, since
an entry's 43 request registers span 370 by 1,180 um and each branch is
balanced to the slowest.

Timing fixes
~~~~~~~~~~~~

Every cycle count of the interface specification stays: uncontended hit 6,
final acknowledge to grant 3, one lookup per cycle. No pipeline stage is
added on those paths. Computing the pick a cycle ahead would issue a lone hit
at A+2 and grant at A+7, and useful skew on registers has only 0.054 ns below
the skew limit, so neither is used.

- Gate clocks. Each of the tracker's 48 entry and request gates, whose
  enables end the pick path, is split into one copy for each group of its
  registers that a single leaf can serve (at most 48 registers within 350 um
  of width plus height), each copy at its group's centre with the gate's
  clock, enable and test enable. Copying every gate that clocks registers
  alone (123 gates) added 4.3 mW of clock power at 78 MHz (run record Speed
  grade 85 MHz), since the tree above a copy runs whenever its unit gate is
  open. The tree's delay then
  lies above the copies, and each copy is clocked about one leaf stage ahead
  of its registers instead of four. The enable net fans out to the copies
  and is buffered by repair. Gating hold is checked at ff by the flow's hold
  repair and by sign-off. The copies are functionally the gate, so the gated
  registers, the scan test enable and the idle behaviour do not change. The
  equivalence of the final netlist folds each copy back into its gate once
  its clock, enable and test enable are shown to be the gate's.
- Queue head. The ingress read pointer is kept one-hot, and the head word is
  selected by AND-OR straight from registers, which removes the decode from
  the start of every failing path.
- Synthesis and layout at the grade. Synthesis, placement, tree and repair
  run with the grade's constraints and the margins of release 1.1.
- Reset bound in shift. Scan shift bypasses the reset synchronizers, and the
  resets then reach about 1,600 registers straight from the ports under the
  10 ns bound. The functional repair does not see these paths, and on routed
  wires the reset net ran 1.9 ns later than on the placement estimate. The
  ECO stage repairs them on extracted wires with the mode port high.
- Slow leaves. A register clock pin slower than 0.23 ns at ss whose leaf is
  already a ``clkbuf_16`` gets a new ``clkbuf_16`` leaf on the same input,
  one for each group of such pins within 120 um, in the ECO stage. With the
  copies, 18 pipeline pins read up to 150.37 ps at tt against sign-off's
  150 ps before this step.
- Placement grouping of units and duplicated drivers and logic were held in
  reserve, for paths that the fixes above leave short.

Expected: placed timing at ss with scan, gates, OCV and uncertainty within
about 5% of 11.76 ns before routing, and the clock tree within its plan (at
most 1,500 buffers and inverters, skew within 0.6 ns at every corner). The
copies replace most leaf buffers below the entry gates, so the buffer count
falls. Dynamic power and IR drop at 85 MHz rise with the clock, by about 9%
(12.82 / 11.76 = 1.09). The tree levels above the copies run whenever their
unit gate is open, where they ran only while the entry gate was open, which
adds clock power on top.

Compact derivative
------------------

A cost-down MCU derivative gives each directory slice a slot of at most
4,900,000 um2 of die. The same synthesized netlist is laid out a second time
in a compact outline and held by the sign-off configuration
``barbtail_dir_compact`` to the product's limits at 78 MHz, with the slot as
its die goal. The floorplan
onward (outline, macros, pins, grid, placement, scan order, tree, route and
views) is the derivative's own. The product and the 85 MHz grade stay on the
full outline, which the shared scripts still build byte for byte as release
1.5's layout (``route-85-l``).

Outline
~~~~~~~

Both outlines come from one formula with the frozen cell area of the full
outline's derivation (336,441 um2 of cells and 2,276,332 um2 of macros), at
1.4:1 and a margin of 10 um rounded up to 22 sites and 4 rows.

.. list-table::
   :header-rows: 1

   * - quantity
     - full outline
     - compact outline
   * - starting utilization
     - 45%
     - 55%
   * - core area from the formula
     - 5.806 mm2
     - 4.750 mm2
   * - core
     - 6198 sites by 749 rows, 2851.08 um by 2037.28 um
     - 5611 sites by 678 rows, 2581.06 um by 1844.16 um, 1.40:1
   * - die
     - 2871.32 um by 2059.04 um, 5,912,163 um2
     - 2601.30 um by 1865.92 um, 4,853,817 um2
   * - utilization at floorplan with release 1.5's netlist (370,134 um2 of cells)
     - 45.56%
     - 55.60%

The formula gives 5607 sites. The east group's face toward the centre band
then lies 3.79 um into a global routing cell (6.9 um), and that strip beside
the read pins was the hottest spot of the trial route. The floorplan stage
refuses a band face that lies more than 0.9 um from the nearest edge of a
routing cell. Macro positions repeat every reserved period (3.68 um), so the
nearest clean position of the east group is 0.57 um past a cell edge, which
needs 5611 sites. A core of 5663 sites (the slot allows 5664) put the face
1.95 um into a cell and overflowed there in global routing (runs in the run
record Compact derivative).

Floorplan as placed
~~~~~~~~~~~~~~~~~~~

The data-flow plan of the full outline stays: a 2x2 group per bank on the
west and east, channels of at least 60 um (read channels 61.86 um, middle
channels 62.1 um, edge channels 61.75 um on the west and 60.37 um on the
east), rows on the 27.6 um strap pitch under the macros' supply bands, and
each macro x clear of the reserved tracks (0.98 um of clearance on every
column, as the floorplan stage reports it). What shrinks is the centre band, from 937.7 um to
669.1 um wide, and the north and south bands.

.. list-table:: Compact floorplan (die coordinates, um)
   :header-rows: 1

   * - region
     - x
     - y
   * - west edge channel
     - 10.1 to 71.9
     - whole height
   * - bank 0 outer column, read channel, inner column
     - 71.9 to 488.4, 488.4 to 550.3, 550.3 to 966.8
     - 221.6 to 1649.9
   * - centre band
     - 966.8 to 1635.9
     - whole height
   * - bank 1 inner column, read channel, outer column
     - 1635.9 to 2052.4, 2052.4 to 2114.3, 2114.3 to 2530.8
     - 221.6 to 1649.9
   * - east edge channel
     - 2530.8 to 2591.2
     - whole height
   * - south band, bottom row, middle channel, top row, north band
     - whole width
     - 10.9 to 221.6, 221.6 to 904.7, 904.7 to 966.8, 966.8 to 1649.9, 1649.9 to 1855.0

Each core's 96 pins lie in its own third of the centre band on the north or
south edge, cores 0 and 3 at the west (x 966.8 to 1189.8, 1189.8 to 1412.9
and 1412.9 to 1635.9 um), so that its queues sit in the band and not in the
narrow bands beside the groups. The L2 pins on the east edge and the clock,
reset and ring pins on the west edge lie in a 240 um window centred on the
die, over the middle channel. The pins are placed in those windows for the
first placement and from the detailed placement on taken from the compact's
own pin position file, ``flow/pin_positions_compact.tcl``, written from the
layout of run ``route-c-d``.

Sign-off feeds the grid at the ends of the met5 straps on the west and east
edges, as on the full outline: 132 VDD and 134 VSS points on the compact
(146 and 148 on the full outline), written by the power stage into each
configuration's feed-point file and held to the build by ``make
check-power-sources``.

Settings of each outline
~~~~~~~~~~~~~~~~~~~~~~~~

One set of scripts builds both outlines. What differs is held in
``flow/outline_full.tcl`` and ``flow/outline_compact.tcl``, chosen by
``LAYOUT=full`` (the default) or ``LAYOUT=compact``:

.. list-table::
   :header-rows: 1

   * - setting
     - full outline
     - compact outline
   * - outline in sites and rows
     - 6198 by 749
     - 5611 by 678
   * - core pin windows
     - a third of the edge for each core, pins from ``flow/pin_positions.tcl``
     - a third of the centre band for each core, pins from ``flow/pin_positions_compact.tcl``
   * - feed points
     - ``signoff/barbtail_dir.power.toml``
     - ``signoff/barbtail_dir_compact.power.toml``
   * - global placement
     - density 0.45, timing-driven
     - density 0.40, timing- and routability-driven
   * - utilization at floorplan (utilization check), as placed (floorplan check)
     - 45% plus or minus 1, at most 58%
     - 55% plus or minus 1, at most 64%
   * - tracker gate copies
     - the 48 entry and request gates
     - the same
   * - reset distribution
     - repair's buffers, high-effort repair of the shift bound
     - planned trees kept out of the timing repairs, repair at normal effort
   * - pins
     - from the file at the floorplan
     - in the windows for the first placement, from the file from the detailed placement on
   * - constraints of the flow
     - the 85 MHz grade's
     - the product's (78 MHz)

The final limit of 68% routes clean on met1 to met4 on both outlines. The
ceiling as placed is 64% on the compact, since its tree and repair add less
than on the full outline: on ``route-c-e`` the utilization check reads
55.58% at floorplan, the floorplan check 60.08% as placed, and the final
layout 62.15% (cells, taps and macros over the core).

Reset distribution
~~~~~~~~~~~~~~~~~~

Scan shift bypasses the reset synchronizers, and both resets then reach their
reset and set pins straight from the ports under the 10 ns bound. On the full
outline the placement's repair buffers them as it buffers any large net (up
to nine buffers deep on the core reset), and the bound is met only by the
ECO's high-effort repair on routed wires. On the compact outline that repair
at normal effort left the bound at -0.757 ns. The compact therefore plans its
reset trees at detailed placement: every net that drives at least 50 reset
or set pins (the core reset with 1,399 and the programmed registers' ring
reset with 50) loses the repair's buffers, and its pins are split in
four by the median of x and then of y until a group has at most 24 pins. Each
group gets a ``buf_8`` at the centre of its pins, and each buffer above drives
the four below it from their centre. The core reset's tree has four levels of 1, 4, 16
and 64 buffers. Other loads of a reset net stay on its root. The slew repair
may buffer and size the trees' nets, but the timing repairs after the clock
tree and at global routing leave the tree buffers, the buffers below them and
their nets alone: those repairs size every cell for slack and area and take
out the buffering of paths with slack to spare, which the reset trees have in
function, and in doing so they strung the core reset's buffers in series
(run record Compact derivative).

Tracker gate copies
~~~~~~~~~~~~~~~~~~~

Both outlines copy the tracker's 48 entry and request gates, one copy for
each group of their registers that one leaf can serve, placed at the group's
centre (section Speed grade: 85 MHz, Timing fixes). The compact's band
spreads each entry's registers along it, and without copies each entry gate
drives a tree of up to three levels of its own over them, which on this
outline gave more clock buffers and more skew than the limits allow (run
record Compact derivative). With the copies the tree's delay lies above them,
and the compact's tree has 1,254 buffers and inverters (run ``route-c-m``).

Sizing
------

.. list-table::
   :header-rows: 1

   * - unit
     - cells (estimate)
   * - ingress, 6 x 8 x 40
     - 4,500
   * - scheduler
     - 1,000
   * - tracker, 32 entries, six-head search, set search, six acknowledge ports
     - 12,500
   * - directory pipeline with bypass and ECC
     - 4,000
   * - snoop queues, 6 x 8 x 32
     - 3,600
   * - completion, L2 output
     - 1,000
   * - register ring and crossings
     - 1,500
   * - buffers and inverters from synthesis
     - 5,500
   * - total
     - about 34,000

The tracker costs about 390 cells an entry, so the accepted range of 24 to 48
entries moves the total by about -3,100 to +6,200 cells. The sign-off ceiling
is 68,000.

Tracker depth
~~~~~~~~~~~~~

Every issued lookup holds an entry from E0 until it frees, so the entries
needed follow Little's law:

    ``N = lambda * T``, with ``T = f_h * T_h + f_s * T_s + f_e * T_e``

``lambda`` is the issue rate (1 a cycle) and ``f_h``, ``f_s`` and ``f_e`` are
the shares of lookups that need no snoop, that snoop, and that evict a victim
with sharers. Counting in cycles from the issue edge:

- ``T_h = 6 + W_l2``. The grant and the L2 request leave at E5 and the entry
  frees in the next cycle. ``W_l2`` is the mean wait for the L2 output beyond
  E5 (zero for evicts).
- ``T_s = 8 + W_snp + L_ack + W_l2``. The snoop enters its queue at E5 and is
  visible from cycle 6. ``W_snp`` is its wait to be taken, ``L_ack`` the
  core's latency from taking it to the acknowledge, then one cycle to the grant
  and one to free. With several snooped cores the longest counts.
- ``T_e = 13 + W_snp + L_ack + W_rp``. The install write can issue from the
  cycle after the grant, after a slot wait ``W_rp`` (at most ``G - 1``). It
  writes at its E4 and the entry frees one cycle later.

Two conditions come before the depth, because no depth meets the rate without
them:

- The L2 ready duty must exceed the share of lookups that send an L2 request,
  and each core's ``snp_ready`` duty must exceed the rate of snoops to it.
- Install writes and busy-way replays take issue cycles. The lookup rate
  counts first issues only, so it can reach 99 per hundred cycles only when
  ``f_e`` plus the replay share stays under about 1%.

As an example, if every lookup snooped with ``L_ack`` = 30 and no waits,
``T`` is 38 and 24 entries are too few.

We take ``TRACKER_ENTRIES`` as the next multiple of four at or above
``1.2 * N``, within 24 to 48. Among values that meet the workload run, the one
whose synthesis comes nearest 34,000 cells is kept. If ``1.2 * N`` is above
48, the bench's workload is outside what the slice can sustain and the
accepted range of 24 to 48 entries has to be revisited.

.. list-table:: Bench parameters (workload run, ``TRACKER_ENTRIES`` = 24)
   :header-rows: 1

   * - parameter
     - value
   * - ``L_ack``, acknowledge latency of the core model
     - 2 cycles after the snoop handshake, plus 3 for a dirty write-back
   * - ``snp_ready`` duty per core
     - 90%
   * - ``l2_req_ready`` duty, fill latency
     - 90%, 4 cycles
   * - ``f_h``, ``f_s``, ``f_e``
     - 44%, 55.5%, 0.54%
   * - mean entry lifetime ``T``, most entries open
     - 10.3 cycles, 15
   * - resulting ``N`` and ``TRACKER_ENTRIES``
     - ``N`` = 10.3, so 1.2 ``N`` rounds up to 16, below the range, and 24 is taken

The figures come from the sign-off bench check of the workload run
(``bench_entry_lifetime_mean_cycles``, ``bench_transactions_open_max``,
``bench_snoop_share_pct``, ``bench_evict_share_pct``), which gave a lookup rate
of 99.4 per hundred cycles at 24 entries. The rate at 24 entries falls as the
acknowledge latency grows (bench workload with ``+ack_latency``):

.. list-table::
   :header-rows: 1

   * - acknowledge latency, cycles
     - 2
     - 8
     - 16
     - 24
     - 30
   * - lookup rate per 100 cycles
     - 99.4
     - 99.57
     - 98.87
     - 93.37
     - 87.57

A core model slower than about 10 cycles would therefore need a deeper
tracker. Evictions cost issue cycles too: 1.2% evicting lookups gave 98.63.

The synthesis of the real tracker costs about 1,000 cells an entry, not the
390 of the estimate above (six-head line search, per-core snoop and grant
pickers). The counts were 35,376, 43,065, 51,787 and 59,183 cells at 24, 32,
40 and 48 entries (runs ``resize-24`` to ``resize-48`` in the run table), so
24 entries is both the depth that the workload needs and the one nearest
34,000 cells.

Verification plan
-----------------

- A transaction-level reference model of the slice, written from the
  interface specification before the RTL.
- A self-checking top-level testbench, written by someone other than the RTL's
  author, compares the ports against the reference model. It runs on RTL and on
  the netlists in the simulator and in Verilator.
- Two Murphi models, run by ``make model``: the messages (two cores, two lines
  in one set, an unexpected message is an error) and the pipeline (cycle by
  cycle with the tracker, bypass, busy mask, eviction and replay). They check
  ownership, data, order and deadlock. Each counterexample becomes a bench
  test. Results from the first model runs.

.. list-table:: Bench runs
   :header-rows: 1

   * - run
     - ``slice_id``
     - checks
   * - ``+test=workload``
     - 1
     - all six cores sustained, ``FIGURE lookup_rate_pct`` at least 99, activity for power
   * - ``+test=stress``
     - 0
     - acknowledges after 9 cycles, 60% ``snp_ready`` and 70% ``l2_req_ready`` duty, full tracker and evictions
   * - ``+test=idle``
     - 0
     - all request channels idle, activity for the idle-power figure
   * - ``+test=latency``
     - 0
     - every uncontended hit granted within 6 cycles, one and two final acknowledges, and six owners that acknowledge on one edge: every grant within 3 cycles of its final acknowledge, held entries snooped in dispatch order
   * - ``+test=resets``
     - 0
     - each reset alone and both together at their minimum length, in mid-traffic, from a random start state, in each cycle of a ring transfer, and an access in the first cycle after each reset
   * - ``+test=backpressure``
     - 0
     - ``snp_ready`` and ``l2_req_ready`` held low for 200 cycles under load
   * - ``+test=review``
     - 0
     - the failing cases of the design review, in order and resources first, then data and the core rules
   * - ``+test=misstime``
     - 0
     - a way freed by an L2 request that waits for ``l2_req_ready``, then a miss waiting in a set while hits stream in under L2 back-pressure: set wait queue order, each stage against its own term, worst time from acceptance to grant against ``M``
   * - ``+test=ring``
     - 1
     - registers, node address, enables and slot table under traffic, queue overflow
   * - ``+test=ecc``
     - 1
     - single and double injection from the ring, counters, error grants, every opcode on a line of the other slice
   * - ``+test=testmode``
     - 0
     - reset synchronizers bypassed, ring domain on ``clk``
   * - ``+test=replays``
     - 0
     - grants due together, longest waiter first, waiter chains, blockers that free during a lookup, victim order, and the ready order of one core's waiters

Every run that grants after acknowledges prints its worst final acknowledge to
grant time as ``FIGURE final_ack_grant_worst_cycles``. The reference model
fails a grant later than 3 cycles after its final acknowledge, a requester with
more than three transactions snooped and not yet granted, and a lookup that
is granted ahead of a miss that surely waited in its set when the lookup
issued. A bench assertion fails when ``slice_id`` changes while either reset is
released (``make bench-strap-case`` shows it failing).

The ring node answers at 8'h30 (ECO 1 of release 1.2, in the RTL from
release 1.3 on). The bench addresses the node there and has the run
``+test=foreign``, which sends every command byte to 8'h20 and to 8'h21, some
frames with extra beats, and checks that each frame passes unchanged, that
the registers read back as programmed at the node's own address, that no
injection took effect and that the enables still hold under traffic. The
``ring`` run starts with the same frames, since sign-off's bench takes at
most twelve runs. ``make bench`` runs ``foreign`` at both values of
``slice_id`` beside the twelve runs, and ``make bench-foreign-case`` shows
``foreign`` failing on a copy of the RTL with the node at 8'h20.

The ingress read pointer is one-hot. An assertion in the RTL, outside
synthesis, checks it in every cycle from the first reset on, so the bench
and sign-off's bench run it, and ``make bench-one-hot-case`` shows it failing
on a copy whose pointer leaves reset with two bits set.

The ring crossing's resets have a testbench of their own (``ring_reset_tb``),
whose runs ``make bench`` adds to the bench's: ``ring_counts`` reads each
counter in the first frame allowed after a ring reset, ``ring_reset_skew`` and
``core_reset_skew`` clear one end of the program handshake 100 ps before the
other, at the moment the reset reaches the flip-flop, during a reset of each
domain alone, ``core_reset_copies`` checks the counter copies and the order of
the counter link's resets during a core reset, and ``testmode_ring_reset`` a
ring reset in ``test_mode``. ``make bench-ring-reset-case`` shows the first
three failing on the release 1.4 RTL, and ``make bench-ring-reset-faults``
shows the last two failing on four planted faults of the crossing resets.

Both outlines are laid out from the same netlist and the same scripts. Each
layout gets the floorplan check, the feed-point check, equivalence of its
final netlist, scan shift and reset-x on its netlist, the rule report,
utilization, skew, clock tree and idle power checks, and its own sign-off
configuration. CI holds the full outline's placed DEF to release 1.5's byte
for byte (``make check-full-placement``), so that a change made for the
compact outline cannot move the full one. The bench runs on the RTL, so it
is the same for both outlines.

Miss-time bound
~~~~~~~~~~~~~~~

The ``misstime`` run first checks when a way frees. Core 0 shares the four
ways of bank 0, set 260, and L2 stops taking requests. Cores 1 to 4 send
ReadShared hits one cycle apart, so core 1's L2 request loads the L2 output
register and its entry frees while the other three wait for that register.
Core 5's ReadUnique miss issued at the edge at which core 1's entry frees
must take way 0 as its victim at once, while core 1's request still waits
for ``l2_req_ready``. Core 1 holds the acknowledge of that invalidate until
its fill arrives, and the miss is granted after it. The same miss issued one
edge earlier (set 261) must find all four ways busy and wait.

The run then bounds the low spells of both ready inputs, so that every term of
the worst-case miss time ``M`` of the interface specification is finite for
the bench's models. The run computes ``M`` from these settings and prints it
with the measured worst (``FIGURE miss_time_bound_cycles``,
``FIGURE miss_time_worst_cycles``).

.. list-table::
   :header-rows: 1

   * - term
     - bench model
     - value
   * - ``N``
     - ``TRACKER_ENTRIES``
     - 24
   * - ``G``
     - reset slot table
     - 6
   * - ``S``
     - ``snp_ready`` 80% duty, never low more than 3 cycles in a row
     - 4
   * - ``K``
     - acknowledge 2 cycles after the snoop, 3 with a write-back, or 3 cycles after a held fill (below). A core sends one acknowledge a cycle, so 23 others may go first
     - 64
   * - ``L``
     - ``l2_req_ready`` low for 40 cycles, then high for 6
     - 41
   * - ``M``
     - with ``K`` = 64
     - 3,736,765 cycles

A core holds the acknowledge of a line that it has been granted until the fill
arrives, and the fill follows L2's acceptance of the core's request. The
snoop comes from a lookup issued after the held core's entry freed, which is
at the edge after its L2 request was loaded into the L2 output register. The
snoop therefore reaches the core at least 7 cycles after that load (free,
issue, four pipeline edges and the snoop queue), and L2 takes the request
within ``L`` of the load. The fill follows 4 cycles after that and the
write-back takes 3 more, so the hold adds at most ``L + 4 + 3 - 7 = 41``
cycles, and ``K = 41 + 23 = 64``.

The run also holds core 0's acknowledges on purpose for a few hundred cycles
to make every way of the set busy. It therefore takes ``K`` as the larger of
64 and the longest acknowledge that it held back (527 cycles with its seed),
which gives ``M`` = 8,841,340 cycles. It checks every other acknowledge
against 64 (``FIGURE ack_time_worst_cycles``).

``M`` is loose, so the run checks each stage that the ports show against its
own term, with the counts seen in the run:

- snoop delivery, from the release (dispatch, or the edge after the grant
  that released a held entry) to the handshake, at most ``(a + 1) S + 2``
  where ``a`` is the number of snoops that the core took in between
  (``FIGURE snoop_delivery_worst_cycles``),
- final acknowledge to grant, at most 3 cycles
  (``FIGURE final_ack_grant_worst_cycles``),
- the wait of each lookup in the set's wait queue, from its dispatch to the
  cycle before its first grant, snoop or L2 request, at most
  ``(p + 1) (2 N G + T_m) + 4``, where ``p`` is the number of entries ahead
  of it in the queue and ``T_m`` the longest lifetime of an entry that did
  not wait, measured in the run with an evicting entry's install write taken
  at its limit of ``N G + 5`` after the grant (``FIGURE way_wait_worst_cycles``,
  ``FIGURE entry_lifetime_worst_cycles``),
- no lookup issued after a waiter started waiting takes a way of that set
  before it (``FIGURE miss_wait_checks``).

.. list-table:: Own checks
   :header-rows: 1

   * - check
     - limit
   * - scan shift through every chain
     - every chain passes a pattern
   * - four-state reset simulation
     - no control output unknown after reset
   * - utilization at floorplan
     - 45%, within one point
   * - scan chain balance
     - longest at most 1.05 x shortest
   * - idle power
     - at most 15% of the workload's standard-cell power
   * - manufacturability rule report
     - no trunk segment below met3 beyond pin access, an empty site beside every padded cell, no shape near a reserved track
   * - floorplan check in CI
     - frozen outline, macro orientation and clearance of reserved tracks, pin sides and layers, chains
   * - unit clock gates (``make gate-check``)
     - the four ``clk`` gate enables low after ``G + 7`` idle cycles, and a queue gate enable low while the cores of its edge have sent nothing since reset

The gate check counts an idle stretch from the first cycle in which every
transaction is granted, every acknowledge is in, no credit is owed and no core
or L2 port is active. An evicting entry can still wait ``G - 1`` cycles for
its install write, which is written four cycles after issue, and the entry
frees in the cycle after. With two cycles for the acknowledge of the previous
cycle and enables that follow registered state, the check allows ``G + 7``
cycles (13 with the reset table) before it requires the four enables low. The
queue gate of an edge is checked once its cores have all their credits and no
port activity for two cycles, if they have sent nothing since reset, because
such cores hold no line and can be neither snooped nor granted.

Each of these checks must be seen to fail once on a bad input, which is kept
under ``tests/cases/``.

What is estimated
-----------------

- Macro timing and IR drop rest on the typical-only macro view with a 10%
  derate.
- Cell counts, flip-flop counts, padding and the standard-cell area are
  estimates until the first synthesis.
- The standard-cell power in the IR estimate is assumed.
- The expected logic delays in the timing budgets come from the architecture
  note, section Timing budgets, and are not yet measured.
- The tracker depth waits for the bench's core and L2 parameters.
