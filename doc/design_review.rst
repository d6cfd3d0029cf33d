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
       ``A + k``, so up to three meet the 3-cycle limit.
     - ``+test=latency``: two and six grants due together end at A+2 and A+6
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
