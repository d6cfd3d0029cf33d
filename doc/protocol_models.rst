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
``gcc -O2 -mcx16`` and runs it with four threads under a 300 s time-out. It
fails when rumur is not installed (Debian package ``rumur``), when a model
reports any error, including a property never reached, and when a run passes
the time-out. Output and the full logs are placed in ``build/model/``. The
target is not part of CI.

``make model-selftest`` applies each patch in ``tests/cases/murphi/`` to a
copy of its model under ``build/model/selftest/`` and requires the run to fail
with the message named on the first line of the patch. One patch lets the
pipeline choose a busy way as victim, the other lets a core acknowledge a snoop
while its fill is due.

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
     - 64 s
     - no error, every cover reached
   * - pipeline
     - 370 bits
     - 1,803,460
     - 4,558,378
     - 83 s
     - no error, every cover reached

The whole target took 2 min 56 s including generation and compilation, and
``make model-selftest`` 33 s, with both broken models caught.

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

Pipeline model
--------------

Size: two cores, three lines in one set of two ways, three tracker entries of
which each core is guaranteed one, and one bank. Opcodes are ReadShared,
ReadUnique and an evict (CleanEvict and DirtyEvict change the directory in the
same way).

Each rule is one clock edge. On every edge the model does what the stages do:

.. list-table::
   :header-rows: 1

   * - edge
     - work in the model
   * - E0
     - issue of a new request, a replay or an install write, chosen freely
   * - E1
     - tracker search by set: busy ways with their holders, entries waiting for a way; macro read (a way written on this edge reads as undefined, csb1 held)
   * - E2
     - read data registered, frees since the search collected
   * - E3
     - bypass of the three older lookups, newest first; busy mask from the search plus the claims of the two lookups ahead; hit, wait or victim; round-robin pointer; tracker records the way
   * - E4
     - macro write and dispatch
   * - later
     - final acknowledge of any one active entry; its entry frees on the following edge

An evicting miss leaves its victim in the macro, and its install write is a
second pass through the pipeline whose write enters the bypass like any other.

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
   * - waiting entry has a live blocker
     - invariant
   * - every waiting entry replays
     - liveness

Left out: ECC and error injection, scrub writes, error opcodes, Upgrade, the
slot table (issue is free among the candidates), snoop and L2 queues (their
effect is the free delay to the final acknowledge), the second bank, and more
than one final acknowledge on one edge. The entry guarantee is one per core,
not two, because with three entries a guarantee of two lets at most two
entries live at once and the older-waiter case never arises. A run with four
entries and the guarantee of two, before the entries were made symmetric, had
explored 10.4 million states after ten minutes and was stopped, so that size
was cut.

What the models found
---------------------

Neither model found a fault in the interface specification. The errors met
while the models were written were in the models:

- The first pipeline run failed "directory never loses a sharer" after an
  install. The invariant allowed a pending install only up to E3, but the
  install writes the macro at E4, one edge later. The spec is right (the line
  is held until the entry frees), and the invariant now covers the install up
  to its write.
- A reachability cover read a field of a core that had already completed, an
  undefined value, which rumur reports as an error. The cover was corrected.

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
   * - a miss waits behind an older entry waiting for a way
     - no error (the cover of that case is simply not reached)
     - none

The last row is expected. That rule stops a younger miss from overtaking an
older one, which is a fairness property, and the liveness check asks only that
a replay remains reachable, so starvation is not checked by either model.

Decisions the specification left open
-------------------------------------

We applied the following readings in the models. Each is the smallest one
that we found consistent with the interface specification.

- An entry counts as waiting for a way from the decision that made it wait
  until the decision of its replay, so a younger miss also defers to an entry
  whose replay is in the pipeline.
- A blocker counts as freed after the search if it frees on any edge from the
  search (E1) through the decision (E3) inclusive. A free on the decision edge
  itself cannot be seen by the ordinary wake, because the waiting entry is
  recorded on that edge.
- An entry freed on an edge is not allocated before the next edge.
- Among several older entries waiting for a way in the set, the new miss
  records the oldest as its blocker.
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
- Starvation and the same-line waiting order are not checked by either model.
