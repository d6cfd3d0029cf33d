Protocol models
===============

The coherence protocol of the slice is checked with two Murphi models before
the protocol RTL is relied on. The message model (``model/murphi/messages.m``)
holds the cores, the tracker, the directory and the L2 controller at the level
of messages, with each lookup taken as one step. The pipeline model
(``model/murphi/pipeline.m``) holds the directory pipeline cycle by cycle with
its tracker, bypass and macro timing, and reduces the cores and L2 to an
environment that may finish an entry on any later edge. Both are explored
exhaustively by rumur, with symmetry reduction over cores, lines and (in the
pipeline model) tracker entries.

Running them
------------

``make model`` generates each verifier with rumur, compiles it with
``gcc -O2 -mcx16`` and runs it with eight threads under a 300 s time-out. It
fails when rumur is not installed (Debian package ``rumur``), when a model
reports any error, including a property never reached, and when a run passes
the time-out. Output and the full logs are placed in ``build/model/``. The
target is not part of CI.

``make model-selftest`` applies each patch in ``tests/cases/murphi/`` to a
copy of its model under ``build/model/selftest/`` and requires the run to fail
with the message named on the first line of the patch. The patches break one
rule each:

.. list-table::
   :header-rows: 1

   * - patch
     - broken rule
     - must fail with
   * - ``messages_early_ack``
     - a core acknowledges a snoop while its fill is due
     - directory lists every copy
   * - ``pipeline_busy_victim``
     - the victim is chosen without the busy mask
     - busy way chosen
   * - ``pipeline_hit_passes_waiter``
     - a hit takes its way while the set has waiters
     - later lookup took a way while an earlier waiter waits
   * - ``pipeline_overtake_unchecked``
     - the same, with the queue assertion removed
     - waiter never overtaken by a younger request
   * - ``pipeline_replay_behind_later_waiter``
     - a replay waits behind any waiter of the set
     - waiter blocked by an earlier waiter or from outside the queue
   * - ``pipeline_replay_rejoins_tail``
     - a replay that waits again goes to the tail of the queue
     - wait queue in allocation order
   * - ``pipeline_replay_without_wake``
     - a waiter is made ready at once instead of at its blocker's free
     - waiter waits again at most once

Results of ``make model`` with rumur 2025.02.02 on this machine:

.. list-table::
   :header-rows: 1

   * - model
     - state size
     - states
     - rules fired
     - time
     - result
   * - messages
     - 252 bits
     - 1,782,816
     - 7,329,151
     - 49 s
     - no error, every cover reached
   * - pipeline
     - 450 bits
     - 6,801,290
     - 16,331,710
     - 97 s
     - no error, every cover reached

The whole target took 2 min 54 s including generation and compilation.
``make model-selftest`` took 2 min 56 s, and every broken model was caught.

Changes for the wait queue and ready order
------------------------------------------

The interface specification now has a wait queue per set, a ready order for
the replays and install writes of one core, and a cap of three active entries
per requester for snoop release. We changed the pipeline model as follows:

- Hits, and not only misses, wait behind the entries already waiting in their
  set. The queue is kept in the order in which entries started waiting, each
  later waiter is blocked by the entry ahead of it, and a replay keeps its
  place.
- A lookup in flight when another entry starts or stops waiting takes that
  from the two decisions ahead of it.
- A core issues the entry that became ready first, else a new request. Before,
  the model let any ready entry or a new request of the core issue.
- The model has four lines instead of three, and the liveness property was
  replaced by invariants (see Pipeline model).

The message model is unchanged, for the reasons given in its section. With
three lines and the earlier rules, the pipeline model had 1,803,460 states of
370 bits and ran in 83 s on four threads.

Message model
-------------

Size: two cores, two lines that map to one set of a directory with one way,
two tracker entries, a request queue of two per core and an L2 queue of two per
line. With one way, every second line evicts the first, so an eviction and a
request for the victim line meet in almost every trace.

Contents:

- every request (ReadShared, ReadUnique, Upgrade, CleanEvict, DirtyEvict),
  both snoop types, acknowledges, the three grant codes, L2 reads shared and
  unique, the data fill from L2 to the requester and the write-backs from the
  cores to L2
- the transaction tables of the interface specification, section
  Transactions, including Upgrade from a non-sharer handled as ReadUnique and
  evicts from a core that holds no copy
- eviction with the victim left in place, its invalidates sent from the
  missing entry, the grant and L2 request at the final acknowledge and the
  install write after it
- a busy way with waiting entries, a blocker and a wake when the blocker frees
- the rules at the cores: acknowledge at once before the grant, hold the
  acknowledge after the grant while the fill is due, write back dirty data
  and have it accepted before acknowledging or sending DirtyEvict, keep a clean
  copy on a downgrade
- the L2 controller serving each line in acceptance order, and refusing
  requests while its queue for the line is full

Each copy, fill and write-back carries one data bit that says whether it holds
the value last written to the line. A core write clears it everywhere else.

Checks:

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - one writer or many readers
     - invariant
   * - every usable copy holds the last written value
     - invariant
   * - no written value is lost (memory, a queued write-back or an owner holds it)
     - invariant
   * - directory entry is well formed (Owned has exactly one sharer)
     - invariant
   * - directory lists every copy, or an invalidate or install for it is pending
     - invariant
   * - owner of an idle line is the directory owner
     - invariant
   * - one transaction per line, waiting entry has a live blocker
     - invariant
   * - grant, fill, acknowledge or snoop that the receiver does not expect
     - assertion in the receiving rule
   * - every request completes
     - liveness (a completing state stays reachable), plus deadlock detection

Left out: the slot table and the same-line waiting order (issue order is
free, which includes every order the scheduler can make), credits, error
opcodes and ECC, more than one request per line per core, silent drops of
clean lines, and a third line per set (so the rule for an older waiting entry
does not arise here).

The rules for snoop release, set wait queues and ready order leave this model
unchanged, because none of them can bind at its size:

- Snoop release holds an entry only while its requester has three active
  entries. With two tracker entries a core never has more than two.
- A wait queue needs two waiters in one set. With one way and two lines the
  only waiter is blocked by the holder of the way.
- Replays and install writes already issue in any order here, which includes
  the ready order.

Pipeline model
--------------

Size: two cores, four lines in one set of two ways, three tracker entries of
which each core is guaranteed one, and one bank. Opcodes are ReadShared,
ReadUnique and an evict (CleanEvict and DirtyEvict change the directory in the
same way).

The fourth line was added for the ready order. With three lines, a core never
has two entries ready at once. Its second entry can only be a hit on the
victim line of its first, so it waits for that entry to free, and two waiters
in one set are woken one after the other. With four lines, one core can have
its install write due while its other entry becomes ready at the free of an
entry of the other core. More tracker entries are of no use without more
lines, since every live entry holds its own line.

Each rule is one clock edge. On every edge the model does what the stages do:

.. list-table::
   :header-rows: 1

   * - edge
     - work in the model
   * - E0
     - issue of one core's candidate, chosen freely among the cores: the entry of that core that became ready first (replay or install write), else a new request
   * - E1
     - tracker search by set: busy ways with their holders, the entries in the wait queue; macro read (a way written on this edge reads as undefined, csb1 held)
   * - E2
     - read data registered, frees since the search collected
   * - E3
     - bypass of the three older lookups, newest first; busy mask from the search plus the claims of the two lookups ahead; wait queue from the search plus the joins and exits of the two decisions ahead; hit, wait or victim; round-robin pointer; tracker records the way or the place in the queue
   * - E4
     - macro write and dispatch
   * - later
     - final acknowledge of any one active entry; its entry frees on the following edge

An evicting miss leaves its victim in the macro, and its install write is a
second pass through the pipeline whose write enters the bypass like any other.

A lookup that takes a way (a hit, or a miss other than an evict) checks the
wait queue first. When an entry ahead of it waits, it joins the queue behind
that entry. A new lookup is behind every waiter, and a replay only behind
those that started waiting before it. Only the first waiter is blocked by a
holder, either of its hit way or of the round-robin way. An evict that misses
leaves the queue and completes. The tracker keeps the queue order and, per
core, the order in which entries became ready.

Checks:

.. list-table::
   :header-rows: 1

   * - check
     - kind
   * - every lookup sees the latest directory content for its set (compared at E3 with a reference directory updated in decision order)
     - assertion
   * - no undefined read data reaches a decision
     - assertion
   * - a busy way is never claimed as victim or hit, and never overwritten at E4
     - assertion
   * - one transaction per line, one way per line, one holder per way
     - invariant
   * - directory never loses a sharer (each core's copy is listed, or an invalidate or install for it is pending)
     - invariant
   * - waiting entry has a live blocker, and is in the wait queue
     - invariant
   * - a lookup takes a way only when no entry ahead of it in the queue waits (checked against the tracker, not the pipeline's view)
     - assertion
   * - no waiter has been passed by a lookup of a younger entry (a counter per waiter, held at zero)
     - invariant
   * - wait queue order is the order of allocation
     - invariant
   * - waiter blocked by an earlier waiter or by an entry outside the queue, so blocking has no cycle
     - invariant
   * - waiter waits again at most once after its first wait
     - invariant
   * - no state in which every rule leaves the state unchanged
     - deadlock detection

The last two invariants replace the liveness property of the earlier model
("every waiting entry replays"). Rumur proves liveness in a final pass on one
thread, and at four lines that pass still had 4.9 million constraints open
when the run was stopped after fifteen minutes. The invariants are not a
liveness proof, but with deadlock detection they cover what the property
checked. Every waiter is blocked along a chain of earlier waiters that ends at
an entry that holds a way or needs none, and such an entry completes whenever
the environment answers. A waiter that has been blocked by such an entry gets
a way at its next replay.

Left out: ECC and error injection, scrub writes, error opcodes, Upgrade, the
slot table (issue is free among the cores' candidates), snoop release and the
snoop and L2 queues (their effect is the free delay to the final
acknowledge), the second bank, and more than one final acknowledge on one
edge. Entries of one core that become ready on the same edge may issue in
either order. The slice takes them by entry number, which the symmetric
entries cannot express. A wait queue holds at most two entries, because one of
the three tracker entries is always the holder that blocks the first. A third
waiter, blocked by the second rather than the first, would need a fourth entry
and a fifth line. The entry guarantee is one per core, not two, because with
three entries a guarantee of two lets at most two entries live at once and
the waiting cases never arise. With three entries a core has at most two, so
the snoop release cap of three could not bind here either. A run with four
entries and the guarantee of two, before the entries were made symmetric, had
explored 10.4 million states after ten minutes and was stopped, so that size
was cut.

What the models found
---------------------

Neither model found a fault in the interface specification, including the
set wait queue and the ready order. The errors met while the models were
written were in the models:

- The first pipeline run failed "directory never loses a sharer" after an
  install. The invariant allowed a pending install only up to E3, but the
  install writes the macro at E4, one edge later. The spec is right (the line
  is held until the entry frees), and the invariant now covers the install up
  to its write.
- A reachability cover read a field of a core that had already completed, an
  undefined value, which rumur reports as an error. The cover was corrected.
- With the wait queue and ready order in place, the first pipeline run failed
  only on the cover "two ready entries of one core in order", which three
  lines cannot reach (see Pipeline model). The model was grown to four lines.

The wait queue also showed two properties that the specification does not
state:

- An entry can start waiting only at its first lookup, because a lookup that
  does not wait takes a way or completes, and an install write never waits.
  The order of a wait queue is therefore the order of allocation.
- A waiter waits again at most once. Only entries ahead of it can take a way
  in the set while it waits, so when the holder that blocks the first waiter
  frees, its way is still free at the replay, whether the replay hits or
  misses. A later waiter is woken by the free of the entry ahead and can wait
  once more, for a holder that took its way before the later waiter joined.

To show that each rule of the specification is needed, we ran the models with
one rule removed at a time. Each run gave a counterexample, and each is kept as
a trace for a directed bench test.

.. list-table::
   :header-rows: 1

   * - rule removed
     - result
     - trace
   * - core holds the acknowledge while its fill is due
     - copy not listed after an eviction
     - ``messages_victim_snoop_before_fill.txt``
   * - L2 request of an owner-snooping lookup waits for the final acknowledge
     - stale data at the requester
     - ``messages_owner_writeback_before_l2.txt``
   * - write back before acknowledging a dirty line
     - written value lost
     - ``messages_ack_after_writeback.txt``
   * - Upgrade from a non-sharer handled as ReadUnique
     - deadlock, the fill never comes
     - ``messages_upgrade_after_invalidate.txt``
   * - evict from a non-holder leaves the entry unchanged
     - copy not listed
     - ``messages_evict_from_non_holder.txt``
   * - busy ways excluded from the victim
     - busy way chosen
     - ``pipeline_all_ways_busy.txt``
   * - wake for a blocker that freed between search and decision
     - entry waits on a free entry for good
     - ``pipeline_blocker_frees_before_decision.txt``
   * - third bypass stage
     - undefined read data used
     - ``pipeline_read_during_write.txt``
   * - claims of the two lookups ahead
     - busy way chosen
     - ``pipeline_back_to_back_misses.txt``
   * - a hit waits behind the waiters of its set
     - later lookup took a way while an earlier waiter waits
     - ``pipeline_hit_passes_waiter.txt``

The other selftest patches each remove a part of the wait queue rule, and
each run fails with the check named in Running them. Their traces show the
same case as ``pipeline_hit_passes_waiter.txt`` or a pure scheduling order, so
no further trace is kept.

Decisions the specification left open
-------------------------------------

We applied the following readings in the models. Each is the smallest one
that we found consistent with the interface specification.

- An entry is in the wait queue from the decision that made it wait until
  the decision of its replay that takes a way or completes, so a later lookup
  also waits for an entry whose replay is in the pipeline.
- A lookup that is in flight when another entry starts waiting sees the wait
  from the decisions one and two cycles ahead, as it sees their claims. It
  also sees an entry leave the queue there, and then does not wait for it.
- A blocker counts as freed after the search if it frees on any edge from the
  search (E1) through the decision (E3) inclusive. A free on the decision edge
  itself cannot be seen by the ordinary wake, because the waiting entry is
  recorded on that edge.
- An entry freed on an edge is not allocated before the next edge.
- An evict that misses holds no way. An evict that hits holds its way until it
  frees, even when it writes the entry as Invalid.
- The install write passes through E0 to E4 like a replay, and its write is
  bypassed to younger lookups. It does not use its own read data.
- During an evicting miss the requester holds its granted copy before the
  directory lists it, from the final acknowledge until the install write.
  This is safe because the entry holds the line, and the sharer check allows
  it.
- The fill from L2 may reach a core before its grant. The core keeps the
  data and completes at the grant. The specification does not order the two.
- A core has at most one request outstanding per line and sends a new one for
  that line only after the fill of the previous one. The specification does
  not state this rule at the cores.

Open points
-----------

- With one way in the message model, leaving the victim in place cannot be
  told apart from overwriting it, since a request for the victim line waits
  on the busy way either way. With four ways an overwritten victim would let
  a request for it take another way and read L2 before the old owner's
  write-back. A message model with two ways and three lines would show this
  but was not run.
- The rows "ReadShared from c, Owned by c" and "Upgrade, Owned by c" are not
  reached, because the model cores never drop a line silently.
- The first waiter of a set that is blocked by the holder of the round-robin
  way keeps waiting when another way of the set frees first, and lookups
  behind it wait too, so that way stays unused until the holder frees. This
  is what the rule says and is safe, and its cost is part of the worst-case
  miss time.
- The same-line waiting order is not checked by either model.
