Barbtail-DIR design review
==========================

The plan was reviewed twice by engineers who had no part in it and worked from
the requirements and the plan alone. Each finding below comes with the
case that fails. The plan and the interface specification were changed for
every one of them. Severity H means the design would miss a requirement or
not work, M that a target is at risk, and L a minor loss.

Bench runs are named by their plusargs, and every run named below passes in
the sign-off bench check. The two protocol models are run by ``make model``
(see the note Protocol models). Entries marked *open* need the routed design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 5 32 20

   * - #
     - failing case
     - sev
     - fix
     - covered by
   * - R1
     - Core 1's Upgrade of V waits for core 2's acknowledge. A miss to X in the
       same set takes V's way as victim and invalidates core 1. Core 1 is then
       granted V exclusive with no directory entry, and a later ReadUnique of V
       makes a second owner.
     - H
     - A way is busy while a tracker entry holds it, and a busy way is never a
       victim. A hit on a busy way, or a miss that finds all four busy, waits
       and replays.
     - ``+test=review_order`` (slow acknowledge, miss in the set), pipeline model
   * - R2
     - Core 5 holds ``snp_ready`` low while nine lookups need to invalidate it.
       The ninth snoop reaches S4 with the queue full and is lost, because the
       pipeline cannot stall. ``l2_req_ready`` low fails the same way.
     - H
     - The entry keeps send bits, and each queue and port takes from them when
       it has room. Cores acknowledge without waiting for their own grants.
     - ``+test=backpressure``: ten snoops held at one core, ``snp_ready`` and
       ``l2_req_ready`` low for 200 cycles under load
   * - R3
     - Two final acknowledges for core 0's entries arrive in one cycle, and
       both grants need the same completion register on the same edge.
     - H
     - Grant bits in the tracker and a picker per core, final-acknowledge
       grants first. ``k`` grants due together leave at ``A + 1`` to
       ``A + k``. The snoop release (P2 below) keeps ``k`` at three or less.
     - ``+test=latency``: six owners acknowledge on one edge, every grant
       within 3 cycles
   * - R4
     - A request accepted at A is picked at A+1, so a hit grant loads at A+6,
       not A+5. With strict time division a lone request that just missed its
       slot waited up to 11 more cycles.
     - M
     - Count from acceptance, with no margin and no added register. Strict
       mode is dropped, and the slot owner always wins its own slot.
     - ``+test=latency``: every uncontended hit on every core granted at A+6
   * - R5
     - Issue only with two free entries, plus separate eviction entries, capped
       outstanding misses at 31 of 32, and at 16 when every miss evicts a
       shared victim.
     - M
     - No eviction entry. The miss holds the victim way, invalidates it from
       its own entry and replays to install. Issue needs one entry.
     - ``+test=review_order``: 24 misses held with L2 stalled (25 issued with the L2 register), pipeline model
   * - R6
     - Core 0 owns one slot and cores 1 to 5 keep the tracker at 31 entries.
       Each freed entry is taken in another core's slot, so core 0 never
       issues.
     - H
     - Two entries are reserved for each enabled core. The wait bound is in
       the specification, section Scheduler and worst-case wait.
     - ``+test=review_order``: five cores saturating, core 0 with one slot, worst wait 11 against the bound of 11
   * - R7
     - A lookup reads a word on the edge at which an older one writes it. The
       undefined read is "corrected" and written over the update. A scrub of
       another way is not in the bypass, so one error is counted up to four
       times.
     - H
     - ``csb1`` is held high on a collision, the bypass carries every way a
       lookup wrote, and errors are taken only from ways read from the macros.
     - macro model that scrambles colliding reads and flags them,
       ``+test=review_order`` at distances 1 to 4
   * - R8
     - Core 1 reads X, which core 0 holds dirty. The downgrade and the L2
       request leave together, and L2 serves core 1 the stale line.
     - H
     - A core writes back before it acknowledges. An entry that snoops an
       owner keeps its L2 request until the final acknowledge. L2 serves one
       line in order.
     - message model (data), ``+test=review_data`` with data versions checked at the fill
   * - R9
     - An Upgrade from a core invalidated meanwhile is granted while another
       core owns the line. A stale DirtyEvict overwrites L2. A snoop that
       reaches a core before its fill leaves a stale copy.
     - M
     - Upgrade from a non-sharer is handled as ReadUnique, an evict from a
       non-holder completes with no change, and a core holds its acknowledge
       for a granted line until the fill (see R18).
     - message model, ``+test=review_data`` with one sequence per rule
   * - R10
     - Core 1 waits for X. Cores 2 and 4 queue X later and each wins when X
       frees, because the freeing cycle falls in their slots.
     - M
     - When a line frees, the head that has waited longest goes first.
     - ``+test=review_order``: four cores queued on one line, freed in each slot of the table
   * - R11
     - A credit returned at issue falls in the same cycle as an initial credit
       pulse, and one credit is lost.
     - L
     - A count of credits owed per core.
     - end check of every bench run that each core holds eight credits
   * - R12
     - An armed double injection is a level copied to the core domain. After a
       core reset the reload re-arms it, the initialisation takes it, and set 0
       holds a double error for good.
     - M
     - One-shot injection consumed in the core domain, cleared by ``rst_n``
       and not reloaded.
     - ``+test=ecc``: injection, core reset, then traffic to set 0
   * - R13
     - In R0 or MX every macro has at least 17 met4 pins within spacing of a
       reserved track at the best x offset, so pins stay unrouted or the rule
       report fails.
     - H
     - Macros in the R90 family in two 2x2 groups, with both met4 faces placed
       between reserved tracks.
     - ``make check-floorplan`` in CI (every met4 pin at least 1.13 um from a reserved track); rule report on the routed design *open*
   * - R14
     - Macro columns flush with the core edge leave 6 to 10 used met3 pins per
       macro with a 1 um strip to reach them.
     - H
     - No pin face is flush with the core edge.
     - ``make check-floorplan`` in CI; routed design with no opens *open*
   * - R15
     - ``dout1`` may carry 0.028 pF, about 120 um of met3, and every read pin
       is farther than that from the centre band.
     - M
     - A buffer for each bit within 100 um of its pin, channels with rows and
       taps, keep-outs only where a face has no pins.
     - electrical check of sign-off on the routed design *open* (after placement 12 of 240 read pins have their first load 100 to 109 um away)
   * - R16
     - At one lookup per cycle, an acknowledge latency of 30 cycles needs more
       than the 24 entries that the range allows.
     - M
     - The tracker depth is derived from the bench's core model, in the
       specification, section Tracker depth.
     - ``+test=workload`` at 24 entries: 99.4 lookups per 100 cycles

The reviewers recomputed these and found them sound: a bypass of three
lookups, the field widths and a 6-bit acknowledge index for up to 48 entries,
the all-zero invalid codeword, the outline of 5.95 mm2 at 1.4:1, 288 pins on
met2 on each of the north and south edges, the macro read budget of about
5.4 ns, the port budgets of 6.64 and 7.34 ns, a static drop under 10 mV
against 45 mV, and about 34,000 cells with the sizing range moving it by
-3,000 to +6,000. The 0.6 ns skew with gates at the root and the idle-power
limit are at risk but were not shown to fail.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 5 32 20

   * - #
     - failing case
     - sev
     - decision
     - covered by
   * - R17
     - The next lookup of a set does not see a way that an older lookup has
       just claimed for eviction, picks it too, and a core keeps an untracked
       copy. A way that was only scrubbed counts as busy, so a hit on it can
       wait forever.
     - H
     - Claims of older lookups are carried through the pipeline apart from
       written ways, and the busy mask is built from the tracker search and
       these claims only (interface specification, section Busy ways and
       replays).
     - ``+test=review_order`` (a lookup right behind a miss that claims the victim), pipeline model
   * - R18
     - A core that holds its acknowledge for an outstanding fill deadlocks when
       its own request has not yet been granted.
     - H
     - A core holds the acknowledge only after its grant while the fill is due
       (interface specification, section Rules at the cores and at L2).
     - message model, bench core model, ``+test=review_data`` (acknowledge before the own grant, and between grant and fill)
   * - R19
     - An evicting miss granted only after its replay misses the 3-cycle limit
       from final acknowledge to grant.
     - H
     - The grant is loaded at the final acknowledge. The replay only writes the
       directory, and the entry and way are held until then.
     - ``+test=review_data``: evicting miss granted in the cycle after its final acknowledge, pipeline model
   * - R20
     - A core-domain reset alone leaves the cores with old credits, lines and
       acknowledges.
     - H
     - ``rst_n`` resets the coherence domain. Every core drops its credits,
       requests, fills and acknowledges and invalidates its L1 before the
       slice leaves reset.
     - ``+test=resets``: ``rst_n`` alone in mid-traffic with the core models reset with it
   * - R21
     - A miss that finds all four ways busy waits without bound while younger
       misses take each freed way, or hangs when its blocker frees between the
       search and S3.
     - H
     - A younger miss waits behind an older waiting entry of the same set, and
       a blocker that freed after the search wakes the entry at once.
     - ``+test=review_order``: four busy ways freed together, then misses from several cores to the set, pipeline model
   * - R22
     - A directory entry with a double-bit error has an unknown line and
       cannot be evicted.
     - H
     - Such a way is never a victim and never rewritten. Every request to its
       set gets an error grant with no directory change until the next core
       reset.
     - ``+test=ecc``: double injection into a valid way, then requests to the set

Review after placement
----------------------

The plan was reviewed again once the layout had reached placement, because
the floorplan, the tracker depth and several protocol rules had changed. Two
reviewers who had no part in the work read only the requirements and the
plan. P rows concern the protocol and pipeline, L rows the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 38 5 32 20

   * - #
     - failing case
     - sev
     - decision
     - covered by
   * - P1
     - A miss waits behind an earlier waiter of its set. If the earlier waiter
       replays and would have to wait behind the later one, each waits for
       the other.
     - H
     - The RTL already lets the replay of a waiter ignore the other waiters.
       The interface specification now says so.
     - ``+test=replays`` (chain of three waiters), pipeline model
   * - P2
     - Four owners acknowledge on the same edge for four ReadUnique requests
       of one core. The fourth grant leaves at A+4, past the 3-cycle limit.
     - H
     - Fixed by the snoop release: at most three entries of one requester
       have snoops out or a final-acknowledge grant due, and a snooping
       lookup beyond that keeps its tracker entry and sends its snoops once
       one of the three is granted. Outstanding misses still equal the
       tracker entries. See the review of the closure change below (Q1).
     - ``+test=latency`` (six owners on one edge for six ReadUnique requests
       of one core), the reference model's check of every grant in every run
       (``FIGURE final_ack_grant_worst_cycles``), run ``signoff-24-e``
   * - P3
     - A miss that waits for a way is overtaken by hits to the freed way,
       which hold it again, so its wait has no bound under adversarial L2
       back-pressure.
     - M
     - Fixed. Every lookup that takes a way waits behind the earlier waiters
       of its set, in a wait queue in the order they started waiting, so a
       freed way goes to the oldest waiter. The interface specification
       states the worst-case miss time as a bound.
     - ``+test=misstime`` (L2 back-pressure and a stream of hits to the
       set, worst miss time against the bound), ``+test=replays``, pipeline
       model (wait queue invariants), run ``signoff-24-e``
   * - P4
     - The lowest-numbered ready replay of a core goes first, so a looping
       waiter can hold back an install write of the same core.
     - M
     - Fixed. Replays and install writes of a core issue in the order they
       became ready, ties in entry order.
     - ``+test=replays`` (ready-order rounds), pipeline model (ready order at
       four lines), run ``signoff-24-e``
   * - P5
     - A disabled core's head, or one that can take no entry, stays the
       longest waiter on a line and blocks the others. A core with no slot
       can hold a line and a way forever under load.
     - M
     - The slot table must give every enabled core a slot (stated in the
       interface specification). A waiting head that cannot issue (core
       disabled, or no entry it may take) now gives way to the others.
     - ``+test=ring`` (a disabled core's waiting head)
   * - P6
     - A reset of one domain leaves the toggle handshake matched, so the core
       copy or the counters stay stale.
     - M
     - A reset of either domain resets both ends of both handshakes and
       both sides send again, each end on an edge of its own clock (X2,
       X3). The interface specification says so.
     - ``+test=resets`` (each reset swept across a transfer);
       ``ring_reset_skew``, ``core_reset_skew``
   * - P7
     - After ``rst_n`` the edge detector re-arms a consumed INJECT.
     - M
     - Already handled. Only a transfer that carries a new command arms the
       injection, and a reset drops a command in flight.
     - ``+test=ecc`` (inject, core reset, traffic to set 0)
   * - P8
     - A miss one or two cycles behind a waiting miss does not see it and
       takes the way.
     - M
     - Already handled. The waits of the lookups ahead are forwarded with
       their claims.
     - ``+test=replays``, pipeline model
   * - P9
     - An install write over a way with a double-bit error clears the error,
       so the set does not stay in error.
     - M
     - The interface specification now says that the set is in error while
       a way holds the error.
     - ``+test=ecc``
   * - P10
     - Outcomes left open: an evict that hits a busy way, a scrub and the
       injection, counts of replayed lookups, error requests and busy ways,
       the bypass window, ways held by younger entries.
     - L
     - Each settled in the interface specification as the RTL does it.
     - existing runs
   * - P11
     - Heads that start waiting in the same cycle, and a core enabled while
       the tracker is full, fall outside the stated bounds.
     - L
     - Stated as they are. No change.
     -
   * - L1
     - The 62.1 um row channel carries about 120 nets against about 230 that
       pass the middle of a group.
     - H
     - Closed by routing. The trial global route had no overflow but 125%
       of what detailed routing can fill at bank 1's channel mouth. The
       routed design has no global-route overflow and no router violation,
       with the 62.1 um channel as drawn.
     - runs ``route-24-c``, ``route-24-h``
   * - L2
     - The plan's strap pitch (27.2 um) does not match the row alignment
       (27.6 um).
     - M
     - Fixed in the plan, which now gives the grid as built.
     - ``make place`` (power grid and supply checks)
   * - L3
     - Separate met5 straps over each macro ring segment would break met5
       spacing.
     - M
     - They were not built. The core straps lie over the lower ring band of
       each macro, and the plan now says so.
     - ``make place`` (supply check)
   * - L4
     - With the queues at the ends of the centre band, the path from one
       core's queue head through the pick to another core's count is about
       1.8 mm, under different unit clock gates.
     - H
     - Closed without the proposed head registers. +0.49 ns after placement
       with ideal clocks and -0.38 ns after a trial global route; with the
       unit gates at the centres of their loads, the lowest free tracker
       entry registered a cycle ahead and a setup margin before routing, the
       routed design meets setup at ss with maximum RC in sign-off.
     - runs ``place-24-c``, ``route-24-c``, ``route-24-h``, ``signoff-24-c``
   * - L5
     - The east and west pin groups are taller than the row channel.
     - L
     - Closed with the routed figures, pins not moved. On run ``route-24-j``
       the east group spans 238.0 um and the west 231.2 um against the
       62.1 um row channel, global route had no overflow, and at the channel
       mouth the edge nets use 19 and 21 of 91 met3 tracks. Routed length is
       1.22 and 1.21 times the Manhattan distance. The longest detours come
       from port buffers placed outside the channel, not from the pin span,
       and the L2 ports still meet timing by 1.19 ns (input) and 2.42 ns
       (output).
     - ``make edge-pin-report``, run ``route-24-j``
   * - L6
     - Some met4 strap origins would cross a macro pin face.
     - L
     - The floorplan check passes with every met4 pin clear of straps and
       reserved tracks. The strap origin is not yet part of the check.
     - ``make check-floorplan``
   * - L7
     - In shift the ring-domain clock is earlier than the core's, so a chain
       hop from a ring flop to a core flop can miss hold.
     - L
     - Closed by hold repair with the test ports free: hold in ``shift``
       is met at ff with minimum RC in sign-off, and the scan shift
       simulation of the final netlist returns every chain's pattern.
     - runs ``route-24-h``, ``signoff-24-c``, ``make scan-shift``

Review of the closure change
----------------------------

The closure change answers P2, P3 and P4 above and adds the slice strap (S1).
Before its RTL was written, a reviewer who had no part in the work read the
requirements and the changed interface specification and worked cases
through the new rules. Q rows are its findings. S1 is the finding that
started the strap.

.. list-table::
   :header-rows: 1
   :widths: 5 38 5 32 20

   * - #
     - failing case
     - sev
     - decision
     - covered by
   * - S1
     - ``SLICE`` and ``RING_NODE`` were parameters, so the hardened block,
       its GDS and every view served only the slice for line bit 0 = 0, and
       the chip would need a second build with its own sign-off.
     - H
     - The static input ``slice_id`` on the west face selects the line bit
       and bit 0 of the ring node address. It is bounded like the resets in
       the constraints and may change only while both resets are low.
     - ``+test=workload``, ``+test=ring`` and ``+test=ecc`` at ``slice_id`` =
       1, the others at 0; the bench's assertion that the strap holds while
       a reset is released (``make bench-strap-case``)
   * - Q1
     - Core 0 has three active entries and one held. The grant of one leaves
       at edge 101, and in cycle 102 the held entry is released while a new
       snooping lookup of core 0 dispatches. With only two entries counted
       active, the new one is not held, four are active, and the fourth
       grant leaves 4 cycles after its final acknowledge.
     - H
     - A snooping dispatch is released only when its requester has fewer
       than three active entries and no held ones, and a released entry
       counts from the edge of its release.
     - ``+test=latency``; the reference model checks in every run that no
       requester has more than three snooped transactions without a grant
   * - Q2
     - The cap limits one requester's snooping lookups: three active places
       that each turn over in dispatch, snoop delivery and acknowledge time.
     - M
     - Accepted and stated in the specification, section Tracker, as a
       ceiling on one core's snooping rate. Lookups of all cores still issue
       one a cycle while entries are free, and held entries keep theirs.
     - ``+test=workload`` (``FIGURE lookup_rate_pct``)
   * - Q3
     - The first waiter of a full set waits for the holder of the
       round-robin way even when another way frees first, and each later
       waiter waits until the one ahead has freed.
     - M
     - Kept. The wait is bounded by one holder's lifetime per place and is
       counted in the miss-time bound. Waking on any free in the set would
       need a set compare between every pair of entries.
     - pipeline model (the case is noted in the note Protocol models)
   * - Q4
     - A request with an error opcode or for the other slice counts as
       taking a way but never waits, so a stream of them could take the way
       freed for a waiter.
     - M
     - A lookup that ends in an error grant takes no way, holds none and
       never waits.
     - ``+test=ecc`` (error grants for every opcode on the other slice's
       lines); an error lookup in a set with waiters has no directed test
   * - Q5
     - A disabled core with an install write pending and no slot never
       issues under load, and its line and way stay held.
     - M
     - Every core must own a slot, enabled or not (a rule for the software
       that programs the slot table, in the interface specification).
     - rule only, no test
   * - Q6
     - The bound M is so loose that a run can fail it only by hanging.
     - M
     - The ``misstime`` run also checks each stage against its own term and
       the wait-queue order itself.
     - ``+test=misstime``
   * - Q7
     - A south core's miss evicts a line that a north core shares while
       the north side is otherwise idle. The gate table left out the snoop
       still to be sent from a tracker entry.
     - M
     - Added to the table as a cause of the queue gates.
     - ``make gate-check``
   * - Q8
     - The core side of the ring crossings and the error counters are not a
       cause of any unit gate, so a ring write in an idle spell would seem
       lost.
     - M
     - They run on the root clock with fine gates of their own, outside the
       unit gates. The specification now says so.
     - ``+test=idle`` reads ring registers around the idle window; a ring
       write in an idle spell has no directed test
   * - Q9
     - The way-wait term left out the waiter's own replay.
     - L
     - The term now counts every place's replays and lifetime and the
       waiter's own replays: ``W = N (2 N G + T) + 4``.
     - ``+test=misstime``
   * - Q10
     - The specification and the first review still described ``k`` grants
       due together ending at A+k up to six.
     - L
     - Both restated with the snoop release (R3 above).
     -
   * - Q11
     - "While either reset is high" could be read either way for active-low
       resets, two instances strapped alike are undefined, and the notes
       still described a second build.
     - L
     - The strap may change only while both resets are low, the two
       instances must differ, and the integration notes say how each
       instance ties it.
     - as S1
   * - Q12
     - An acknowledge for a held entry whose snoop was never sent would
       count, and a faulty core could bring it to its final acknowledge.
     - L
     - Such an acknowledge is a protocol error and is ignored.
     - rule only, no directed test

Review of the hand-off (release 1.0.1)
--------------------------------------

Release 1.0.1 answers four findings of a reading of the release 1.0
hand-off as the chip team would read it. H rows are those findings. The RTL
does not change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 5 32 20

   * - #
     - failing case
     - sev
     - decision
     - covered by
   * - H1
     - Each output of the Liberty models had one clock-to-output table, the
       latest path, so a chip hold check on a path from a block output was
       said to be optimistic by up to 0.527 ns at ss.
     - H
     - A late and an early model for each mode and corner, read with
       ``read_liberty -max`` and ``-min``. The 0.527 ns compared a rising
       with a falling arrival; the earliest and latest path to an output
       are the same path, and the early tables lie at most a few
       picoseconds below the late ones. What release 1.0 did miss is the
       block's 5% derate in the setup and hold values, which both models
       now carry (up to +0.56 ns of setup and +0.37 ns of hold at ss).
     - ``make check-models``; ``make models-case`` (a clock-to-output arc
       scaled by 2% in the late model and by 0.98 in the early one, and a
       chip that derates check arcs). A copy whose early table is the late
       one is not failed, since the two differ by less than the 20 ps
       tolerance (integration notes, Timing models).
   * - H2
     - The constraints drove every input with a ``buf_2``, the clock ports
       included, while the models left the driving cells out, so the own
       skew check read clock arrivals about 0.25 ns later at ss than the
       models' insertion delay with the derate.
     - H
     - The clock ports get a ``clkbuf_8`` of the chip's tree in lines of
       their own, in the constraints and in sign-off's port limits, and the
       models get that buffer's transition at the pin. The integration notes
       give each clock pin's load and transition, and the models' insertion
       agrees with the own check's arrivals once the derate and the driver
       are added. The layout was rebuilt with release 1.0's pins, and the
       ECO upsizes the buffers above late register clock pins.
     - ``make clock-skew`` (and ``make clock-skew-case``); sign-off's sdc
       check on the clock ports' driver; ``make check-models`` on insertion
       delay
   * - H3
     - The flow's final timing read -0.054 ns where sign-off read
       +0.127 ns on the same paths, so the ECO worked from figures that
       sign-off did not share.
     - M
     - The ECO, the final report and the own checks extract in OpenROAD
       with the kit's via resistance, as sign-off does; the router's own
       extraction read 12% more capacitance.
     - the correlation run record (Final timing against sign-off:
       extraction) and the release record, which give both timers' figures
   * - H4
     - The README and the release record named a tag that the repository
       does not hold.
     - L
     - Each release is named by its commit.
     - the release records

Review of the clock tree plan
-----------------------------

Release 1.1 rebuilds the ``clk`` tree from the plan in the specification,
section Clock tree. One reviewer with no part in the plan read it with the
requirements and recomputed its figures on the tree-stage trials and on
release 1.0.1's routed layout. The first routed run of the plan
(``route-24-p``) was started before the report arrived. C1 and C2 were then
seen on that run, and the fixes went into ``route-24-q`` to ``route-24-u``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 5 32 20

   * - #
     - failing case
     - sev
     - decision
     - covered by
   * - C1
     - The macro clock pins read 0.4 to 0.6 ns earlier on routed wires than
       on the tree estimate in release 1.0.1, and the ECO can only make late
       pins earlier. On the trial's estimate the own skew at ss projects to
       0.53 to 0.74 ns against the 0.6 ns limit. The tree builder's skew
       bound does not bind (a 0.4 ns bound built the same tree).
     - H
     - The own skew check on the routed layout is the test. On
       ``route-24-p`` the macros' ``clk1`` pins were the earliest and the own
       skew at ss read 0.546 ns. The plan no longer says that the bound
       balances the tree.
     - ``make clock-skew`` at ss, tt and ff on ``route-24-u`` (0.546,
       0.282 and 0.167 ns)
   * - C2
     - The plan took the tt slew at a register as 0.61 of the ss slew; the
       Liberty tables give 0.66 at equal load, and routing adds to the
       estimate. With the leaves aimed at 0.22 ns at ss, sign-off's 150 ps
       limit at tt projects to about 153 ps.
     - H
     - Seen on ``route-24-p``: three register clock pins at 155.85 ps at tt
       (0.26 ns at ss on routed wires, 18% over the aim). The ECO upsizes
       the leaf above any register clock pin over 0.23 ns at ss on routed
       wires (0.138 ns at tt at the measured ratio of 0.60). The reviewer's
       fix, leaves aimed at 0.20 ns, was run as ``route-24-q`` and did not
       route (6,622 violations left in the centre band), so the aim stays
       at 0.22 ns.
     - sign-off's clocks check at tt on ``route-24-u`` (``signoff-24-i``,
       140.48 ps)
   * - C3
     - The ECO upsizes the nearest buffer above a late pin that is not yet a
       ``clkbuf_16``. With ``clkbuf_16`` at every level above the leaves,
       and 239 of the trial's 999 leaves ``clkbuf_16`` too, a late pin under
       such a leaf is left as it is, without a word.
     - M
     - The ECO lists the late or slow pins that have only ``clkbuf_16``
       above them. Its other steps stay; the own skew check decides.
     - the ECO log of ``route-24-u`` (31 such pins listed)
   * - C4
     - The plan gave the trunk as about 1,000 um and the insertion as 1.4 mm
       from the pin; the section Clock gating and idle power still gave the
       release 1.0 gate arrivals; the expected insertion was the tree
       builder's figure, not the own check's (release 1.0.1's latest pin was
       5.346 ns there); and ``leaf_clock_slew`` (0.15 ns, the ideal clock
       slew of placement) was described as the built tree's slew.
     - L
     - The plan and the settings were corrected. ``leaf_clock_slew`` keeps
       its value, since the placement that every trial and routed run was
       judged on follows from it, and the repairs after the tree time the
       real slews.
     - the specification and the settings

Review of the 85 MHz grade
--------------------------

Release 1.3 closes the layout at 85 MHz (specification, Speed grade: 85 MHz).
The plan was reviewed twice by readers with no part in it. The first read the
requirements and the plan and gave G1 to G4. The second got only the
specification, with the changed plan, and the interface specification, and
worked concrete cases (G5 to G17). Its report arrived after the first routed
runs (``route-85-a`` and ``-b``), and G13 was then seen on ``route-85-b``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 5 32 20

   * - #
     - failing case
     - sev
     - decision
     - covered by
   * - G1
     - A macro moved by one track pitch (3.68 um) puts open reserved track 517
       (x = 1,903.02 um) over the met4 of ``g_way[4]`` and ``g_way[5]``, and a
       chip wire on it shorts to the macro.
     - H
     - Outline, pins (``flow/pin_positions.tcl``), macro boxes and orientations
       and the met5 straps stay as in release 1.2, and the insertion change is
       published. The abstract keeps the block's own met4 shapes, which follow
       the new routing, so it equals release 1.2's in everything but those
       obstructions (61,071 against 61,946), and every reserved track stays
       clear of them.
     - the abstract diff, the abstract check and the pin map check in the run
       record Release 1.3
   * - G2
     - A chip partner that keeps 5.8 ns at 85 MHz leaves ``core0_ack_valid`` at
       about -0.45 ns.
     - H
     - The grade's SDC and the integration notes give 5.32 and 4.68 ns as the
       chip's budgets, and the notes give the grade's interface slack at the
       product's budgets as well.
     - ``make interface-slack`` (three tables), integration notes, Port timing
   * - G3
     - Computing the pick a cycle ahead issues a lone hit at A+2 and grants at
       A+7, over the 6-cycle limit, and useful skew has 0.054 ns. The worst
       endpoints are the request gate enables, whose gates take their clock
       about 2.4 ns before their registers.
     - M
     - No pipeline change. The tracker's entry and request gates get a copy
       for each leaf group of their registers, clocked one stage ahead of
       them, and hold at ff is repaired and signed off.
     - the sign-off bench's ``latency`` run (hit 6); the gate enable paths in
       the run record Speed grade 85 MHz
   * - G4
     - The lock moved to the folded bench and the grade's limits, so the lock
       check fails until the fold lands, and release 1.2's commit no longer
       passes today's lock.
     - M
     - The fold (RTL, bench and lock copy) landed in one commit. Release 1.2 was
       compared with the lock of its day in its release run.
     - commit 0666407; sign-off's lock check
   * - G5
     - The copies' group limits (48 registers, 350 um) were set above what a
       leaf drives, and a copy is a gate, not a clock buffer, so its slew
       could break the 150 ps limit at tt with nothing to repair it.
     - H
     - The copies drive their registers directly and pass the slew limit.
       The limit was broken instead below a pipeline leaf that was already a
       ``clkbuf_16`` (``route-85-d``: 18 pins up to 150.37 ps at tt). The ECO
       stage now gives such pins new ``clkbuf_16`` leaves, one for each
       group within 120 um.
     - sign-off's clocks check on ``route-85-f`` and in the release run
   * - G6
     - The enable of a split gate fans out to copies across the entry's
       370 by 1,180 um, which may eat the gain, and hold repair may put delay
       on the same enables.
     - M
     - The one-hot pointer went in first. Hold is repaired with the margins of
       release 1.1, and setup is timed again after the hold repair by the ECO
       stage and sign-off.
     - the gate enable slack and the hold figures in the run record Speed grade 85 MHz
   * - G7
     - Copies with light loads could clock their registers early and push the
       ss skew over 0.6 ns.
     - M
     - The tree builder balances through the copies. The own skew check is
       the test at every corner.
     - ``make clock-skew`` on the final layout
   * - G8
     - Resynthesis from ``rtl/`` would bring the node back to 8'h20, and only
       the patched bench's ``foreign`` run notices.
     - H
     - ECO 1 is folded into ``rtl/`` and the locked bench is the patched one.
     - ``make bench`` (``foreign`` at both slice values), ``make
       bench-foreign-case`` (fails on the RTL at 8'h20), sign-off's bench
       (the ``ring`` run starts with the foreign frames)
   * - G9
     - A partner that keeps 5.8 and 5.1 ns at 85 MHz exceeds the period by
       0.48 and 0.42 ns, and nothing makes that slack non-negative.
     - H
     - The grade's budgets (5.32 and 4.68 ns) are the chip's requirement,
       stated in the interface specification and the grade's SDC. The slack at
       the product's budgets is published for information.
     - interface specification, Speed grades; ``make interface-slack``
   * - G10
     - The interface specification gave 78 MHz only, and the chip must change
       more than "drop-in" says.
     - M
     - The interface specification has a section Speed grades (clock, duty
       cycle, budgets), and the integration notes list what the chip changes.
     - the documents
   * - G11
     - "Within about 5% before routing" accepts a placement that would miss
       after routing.
     - M
     - The placement came out positive, and routed sign-off at both grades
       is the test.
     - ``place-85-a`` (+0.182 ns), sign-off of both configurations
   * - G12
     - The resets' bound in shift is repaired only after routing, where the
       repair may stop short, and the functional recovery paths are not timed
       again after it.
     - M
     - Seen on ``route-85-c``, where the repair stopped at -0.867 ns. The
       repair runs at high effort. Sign-off times recovery in both modes at
       both periods after it.
     - sign-off's slack check (recovery in ``shift`` and ``func``)
   * - G13
     - Frequency alone adds 9%, not 8%, to dynamic power, and the tree levels
       above the copies run whenever their unit gate is open.
     - L
     - Seen on ``route-85-b``: copies of all 123 register-only gates took the
       workload from 90.17 to 95.17 mW at 78 MHz, over the 5% target. Only
       the 48 tracker entry and request gates, whose enables end the pick
       path, are copied now.
     - sign-off's power check at both grades
   * - G14
     - The idle and gate checks must follow the copies.
     - L
     - The idle check reads every ``GCLK`` pin in the netlist and holds the
       four unit gates, which are never split. The gate check binds to the
       RTL's gates, which keep their names.
     - ``make idle-power``, ``make idle-power-85``, ``make gate-check``
   * - G15
     - The one-hot read pointer must reset to 8'h01, and an all-zero or
       two-hot pointer would give wrong heads without an error.
     - L
     - It resets to 8'h01. Release 1.3 added no assertion, since the bench is
       locked. Release 1.4 adds one in the RTL, outside synthesis (R1.3-e).
     - sign-off's bench, coverage and mutants; ``make bench-one-hot-case``
   * - G16
     - The grade's budget table left out the macro and pipeline paths and the
       macro's pulse width at 5.88 ns.
     - L
     - Rows added. Sign-off checks the minimum pulse width.
     - specification, Speed grade: 85 MHz; sign-off's slack check
   * - G17
     - The starting point should be checked against release 1.2's worst
       full-cycle slack at 78 MHz.
     - L
     - It is +0.448 ns, which is -0.612 ns at 85 MHz, the same path.
     - run ``grade-85-a``

Review of the compact derivative
--------------------------------

Release 1.4 lays the same netlist out a second time in a compact outline
(specification, Compact derivative). The plan was reviewed before the work
(C1 to C5), beside a reading of release 1.3 (R1.3-a to R1.3-e). The layout
that came out differs from the plan in its outline (5611 sites, not 5607),
its placement, its reset trees and the band-face rule, so one more reader
with only the specification and the interface specification reviewed those
(K1 to K12).

.. list-table::
   :header-rows: 1
   :widths: 7 36 5 32 20

   * - #
     - failing case
     - sev
     - decision
     - covered by
   * - C1
     - Almost every standard cell lands in the centre band, and at 60% the
       band would be about 67% full at the end of the flow.
     - H
     - The compact starts at 55%, and a trial placement and global route on
       release 1.3's netlist came before any later stage.
     - run record Compact derivative, runs ``trial-c-a`` to ``trial-c-h``
   * - C2
     - Core pins placed by thirds of the die would land outside the band.
     - H
     - One window per core over the centre band, and a pin file of the
       compact's own (``flow/pin_positions_compact.tcl``).
     - floorplan check (pin sides and layers), pin map check of the compact
   * - C3
     - The compact's start breaks the floorplan check's ceiling of 58%.
     - H
     - The limits are per outline: 55% at floorplan and at most 64% as
       placed on the compact.
     - ``make LAYOUT=compact check-floorplan utilization`` in CI and make signoff
   * - C4
     - A die goal at the planned outline leaves no width for relief.
     - M
     - The goal is the slot. The layout uses 5611 sites (4,853,817 um2) and
       leaves the rest of the slot unused, since wider outlines put the east
       band face inside a routing cell (K5).
     - sign-off's size check against 4,900,000 um2
   * - C5
     - Sign-off's IR reads a committed feed-point file of the full outline.
     - M
     - Each outline has its own feed-point file, held to the build.
     - ``make LAYOUT=compact check-power-sources``
   * - R1.3-a
     - The abstract is not byte-equal to release 1.2's.
     - L
     - Accepted. The full outline's abstract stays that of release 1.3.
     - the full outline's DEF byte for byte (CI ``full-placement``, release run)
   * - R1.3-b
     - The gate copies bought the grade for 2.53 mW of clock power and
       0.88 ns of insertion.
     - M
     - The compact uses none, since it closes at 78 MHz without them.
     - sign-off of ``barbtail_dir_compact``
   * - R1.3-c
     - The shift bound rests on high-effort repair.
     - M
     - The compact plans reset trees from the placement and repairs at normal
       effort. Both ways are recorded.
     - run record Compact derivative, section Resets in shift
   * - R1.3-d
     - Nobody names the mode, corner and pins behind ``clock_skew_ns``.
     - L
     - ``make skew-pair`` reads them from a sign-off run, and the integration
       notes give them for each layout.
     - integration notes, Skew
   * - R1.3-e
     - The one-hot read pointer has no assertion.
     - L
     - A simulation-only assertion in the ingress, outside synthesis.
     - ``make bench``, ``make bench-one-hot-case``; the synthesized netlist is unchanged
   * - K1
     - The interface specification knows only one layout, so the compact
       cell has no governing interface, and its ``clk`` row could be read as
       allowing 85 MHz.
     - H
     - The interface specification gains the section Compact outline: same
       cell, ports, behaviour and cycle counts, 78 MHz only, its own
       abstract, pins, feed points, insertion and interface timing.
     - interface specification, Compact outline
   * - K2
     - The integration facts of the compact (open reserved tracks, pin
       positions, feed points, insertion, scan order) are not given.
     - M
     - The integration notes gain the section Compact outline with its own
       views. The compact's abstract is checked like the full one's (every
       reserved track open). Scan patterns are not a deliverable of either
       outline.
     - integration notes, Compact outline; ``make LAYOUT=compact handoff``
   * - K3
     - The utilization chain (64% as placed plus what the tree adds) does
       not add up against the 68% final limit.
     - M
     - The specification gives the measured figures instead: 55.58% at
       floorplan, 60.08% as placed and 62.15% final on ``route-c-e``.
     - ``make LAYOUT=compact check-floorplan utilization``
   * - K4
     - Clearance, the east edge channel, the slot's width in sites and the
       band-face rule's wording were wrong or loose.
     - L
     - Corrected: 0.98 um of clearance as the floorplan stage reports it,
       edge channels 61.75 and 60.37 um, the slot allows 5664 sites, and the
       rule bounds the face's distance from a cell edge.
     - specification, Compact derivative
   * - K5
     - The band-face rule may check the wrong face, and the read channels'
       faces are not checked.
     - M
     - The band face carries the inner column's read pins (the floorplan
       check holds every ``dout1`` face toward the centre). Every failed
       compact route had its worst spot on the east band face, none on a
       read-channel face, so the rule stays on the band faces.
     - run record Compact derivative; floorplan stage
   * - K6
     - At a density of 0.40 the band's cells spill beside the groups.
     - M
     - Measured: on ``route-c-g`` 27.5% of the cell area lies outside the
       band's x range, against 2.8% on the full outline. Higher densities
       did not route (``route-c-a``, ``-b``).
     - ``make LAYOUT=compact band-report``
   * - K7
     - No routed compact figures support dropping the gate copies.
     - M
     - The compact with copies (``route-c-f``) ended at -0.576 ns with 123
       route faults; without them the routed layout meets setup. The routed
       table is in the run record.
     - run record Compact derivative
   * - K8
     - The reset trees' routed result is not given, and repair may undo
       them.
     - M
     - Sign-off's shift setup is the routed figure. The band report counts
       the tree buffers left in the final layout (93 of 95 on ``route-c-g``;
       repair removed two).
     - sign-off of ``barbtail_dir_compact``; ``make band-report``
   * - K9
     - Faster reset trees could fail removal (hold) at ff.
     - M
     - Sign-off times recovery and removal on every reset pin at every
       corner with the constraints' bound, and its hold check covers them.
     - sign-off's slack check
   * - K10
     - A tree buffer at the centre of its pins can fall inside a macro.
     - M
     - Legalization moves it out. On ``route-c-g`` the tree buffers sit
       53.2 um from the centre of their loads on average and 265.5 um at
       most.
     - ``make band-report``
   * - K11
     - Nets below 50 pins stay with repair, and the removal of buffers is
       under-specified.
     - M
     - One reset net of 31 pins stays with repair. The tree replaces only
       ``buf`` and ``clkbuf`` cells below a reset net; inverters and the
       synchronizers' cells stay. The compact's final netlist is proved
       equal to the RTL.
     - ``make LAYOUT=compact equivalence-final``; sign-off's equiv
   * - K12
     - The verification plan and CI cover only the full outline.
     - L
     - CI places both outlines with their floorplan and feed-point checks
       and early sign-off, and holds the full outline's placed DEF to
       release 1.3's. The gate-level scan and reset runs take each layout's
       netlist; no SDF-annotated run is made on either.
     - ``make ci``; ``make signoff``

Review of the ring crossings' resets
------------------------------------

Two faults of the ring crossing were found in the RTL of release 1.4 (X1 to
X3). The mend changed the reset plan of the crossings (specification,
section Resets of the crossings), so one more reader with only the
specification and the interface specification reviewed the new plan (Y1 to
Y10). ``ring_counts``, ``ring_reset_skew`` and ``core_reset_skew`` are runs of
the ring reset testbench in ``make bench``, not of the sign-off bench.

.. list-table::
   :header-rows: 1
   :widths: 7 36 5 32 20

   * - #
     - failing case
     - sev
     - decision
     - covered by
   * - X1
     - PROTO_COUNT is 5. After a ring reset of two ``ring_clk`` cycles, a read
       in the first frame allowed returns 0, and reads return 0 for about ten
       ring cycles, since the ring copies were cleared by the ring reset and
       refilled only by the counter transfer. CE_COUNT and DE_COUNT alike.
     - H
     - The ring copies are cleared only by the core reset, taken to the ring
       clock on an edge.
     - ``ring_counts`` (all three counters); ``make bench-ring-reset-case``
   * - X2
     - A ring reset alone cleared the core end's synchronizer and
       acknowledge at two unrelated moments. With the synchronizer cleared
       50 ps before a ``clk`` edge and the acknowledge 50 ps after it, the
       load enable is high at that edge and re-arms the last INJECT command,
       and the core copy can load a transfer register that is clearing.
     - H
     - Each end of a handshake is cleared by a link reset launched from a
       register of its own clock, the receiving end first; the transfer
       registers have no reset.
     - ``ring_reset_skew``; ``make bench-ring-reset-case``
   * - X3
     - A core reset alone cleared the ring end's request and send enable at
       unrelated moments, so a pending INJECT command could be taken at a
       ring edge with no transfer to carry it; the ring copies could load a
       counter transfer register that was clearing.
     - H
     - As X2; the counter copies also clear on the core reset alone (X1).
     - ``core_reset_skew`` (the command); the counter register's case has
       no skew test
   * - Y1
     - The receiving end's clear changes its acknowledge while the sending
       end runs, so a command sent just before a core reset is taken as
       delivered and lost.
     - H
     - The acknowledge is a toggle read through a synchronizer and changes
       on an edge of its own clock. A command that crosses while ``rst_n``
       is low is dropped with the armed injection, which the specification
       now states.
     - ``core_reset_skew`` checks that no command is taken without a
       transfer; the drop itself has no directed test
   * - Y2
     - With a long core reset the core end is released early, and a ring
       write during the reset is loaded into a copy held in reset and then
       lost.
     - H
     - Not so: every link reset is held while either reset is low. The
       release edges are now in the table.
     - rule only; ``resets`` covers core resets of minimum length
   * - Y3
     - The INJECT one-shot toggle has its ends cleared by different resets,
       so a reload re-arms or disarms the injection.
     - H
     - There is no such toggle: the command rides in the transfer register
       and is dropped at the ring side as the transfer starts. The
       specification was reworded.
     - ``ecc`` (inject, core reset, traffic); ``ring_reset_skew``
   * - Y4
     - A command pending when ``ring_rst_n`` falls can still be sent at the
       next ring edge and arm the injection.
     - M
     - Accepted and stated: the ring side can start a transfer at the 1st
       ring edge after the fall, and the core side loads until its end
       clears.
     - rule only
   * - Y5
     - After a core reset the ring end loads a counter transfer one edge
       after the copies were cleared, so a stale count returns.
     - M
     - Not so: the copies' clear is held until the 4th ring edge after the
       core reset's release, and the ring end stops loading at the 3rd edge
       after it began, so such a load does not take.
     - ``core_reset_skew`` reads PROTO_COUNT 0 after the core reset
   * - Y6
     - The table said the link resets clear the dirty flags, so nothing
       would be sent after a reset.
     - M
     - They set them; the table says so.
     - ``resets``, ``ring``
   * - Y7
     - The scan behaviour of the link resets was not stated.
     - M
     - In ``test_mode`` each is taken from the reset ports; stated.
     - ``make scan-shift``, ``make reset-x``
   * - Y8
     - Release edges, the catch of a short core reset and the need for both
       clocks were not stated.
     - M
     - Added to the table and the text.
     - the specification
   * - Y9
     - The interface specification said a ring reset returns every ring
       register to its reset value, counters included.
     - L
     - Reworded: the counters keep their values.
     - ``ring_counts``
   * - Y10
     - "About ten ring cycles" cannot be verified.
     - L
     - The interface specification gives worst-case delays in ring and
       ``clk`` cycles, in operation and after each reset, and the window in
       which a ring reset can drop an INJECT command.
     - rule only
