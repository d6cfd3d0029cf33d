Barbtail-DIR interface
======================

Barbtail-DIR is one of the two directory slices of the six-core MCU. It takes
coherence requests from the cores, looks each one up in an 8-way directory,
snoops the cores that hold the line, collects their acknowledges, grants the
requester and asks the L2 controller for data. This note gives everything that
can be seen at the ports and in the ring registers. The bench and the
reference model are written from it.

Conventions
-----------

Cycle ``n`` is the core clock period that ends at rising edge ``n`` of ``clk``.
A signal "in cycle n" is driven during that period and sampled at edge ``n``.
A transfer is *accepted at edge A* when the slice samples it at edge ``A``. A
response "``k`` cycles after A" is driven by a register loaded at edge
``A + k`` and is therefore visible in cycle ``A + k + 1``.

``N`` is a core number, 0 to 5. A *line* is the 26-bit line address. Bit 0 of
the line selects the slice, bit 1 the bank, bits 10:2 the set and bits 25:11
the 15-bit tag. The strap ``slice_id`` is the value of bit 0 that this slice
serves, so one hardened block serves either slice.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 78 MHz (12.82 ns), or 85 MHz (11.76 ns) in the 85 MHz grade; 25 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - async
     - core-domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring-domain reset, active low
   * - ``coreN_req_valid``, ``coreN_req_data``
     - in
     - 1, 40
     - clk
     - request, one credit each
   * - ``coreN_req_credit``
     - out
     - 1
     - clk
     - one pulse returns one credit
   * - ``coreN_snp_valid``, ``coreN_snp_data``
     - out
     - 1, 32
     - clk
     - snoop, valid/ready
   * - ``coreN_snp_ready``
     - in
     - 1
     - clk
     - core takes the snoop
   * - ``coreN_ack_valid``, ``coreN_ack_id``
     - in
     - 1, 6
     - clk
     - snoop acknowledge, always accepted
   * - ``coreN_cpl_valid``, ``coreN_cpl_data``
     - out
     - 1, 12
     - clk
     - completion, always taken by the core
   * - ``l2_req_valid``, ``l2_req_data``
     - out
     - 1, 40
     - clk
     - request to the L2 controller, valid/ready
   * - ``l2_req_ready``
     - in
     - 1
     - clk
     - L2 takes the request
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - register ring, input side
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - register ring, output side
   * - ``slice_id``
     - in
     - 1
     - static
     - line address bit 0 served by this slice, and bit 0 of its ring node
       address (see Slice strap)
   * - ``test_mode``
     - in
     - 1
     - static
     - bypasses the reset synchronizers, clocks the ring domain from ``clk``
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk
     - scan chains (stitched in the layout; ``scan_out`` is 0 in the RTL)

Every output is driven by a register, except ``scan_out`` after stitching.

Speed grades
------------

The block comes in two speed grades of one layout, the same cell
``barbtail_dir`` with the same abstract and pins. The 78 MHz product runs
``clk`` at 12.82 ns and the 85 MHz grade at 11.76 ns, with a 50% duty
cycle in both, since the directory macros are read on the falling edge.
The chip's side of each channel must keep within the grade's budget, the
input and output delay that the integration notes define for the channel:

.. list-table::
   :header-rows: 1

   * - channel
     - 78 MHz
     - 85 MHz
   * - core request, acknowledge, snoop and grant ports (``coreN_*``)
     - 5.8 ns
     - 5.32 ns
   * - L2 ports (``l2_*``)
     - 5.1 ns
     - 4.68 ns

Every cycle count in this note holds in both grades. The ring, the resets,
scan shift and ``slice_id`` do not depend on the grade.

Compact outline
---------------

A cost-down chip takes the block in a compact outline (2601.30 um by
1865.92 um), under the sign-off configuration ``barbtail_dir_compact`` at
78 MHz only; it is not signed off while its own clock skew check at ss fails
(README, Open). It is the same cell ``barbtail_dir`` from the same netlist,
so its ports, their behaviour and every cycle count in this note are as
above, with ``clk`` at
12.82 ns and the 78 MHz budgets (5.8 ns on the core channels, 5.1 ns on the
L2 ports). It must not be run at the 85 MHz grade's period. Its abstract,
pin positions, supply feed points, clock insertion and interface timing are
its own, and the integration notes give them. A chip uses the full outline
or the compact outline, never views of one with the layout of the other.

Field layouts
-------------

.. list-table:: Request (``coreN_req_data``)
   :header-rows: 1

   * - bits
     - field
   * - 39:14
     - line address (26)
   * - 13:10
     - opcode (4)
   * - 9:0
     - requester tag (10)

.. list-table:: Opcodes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ReadShared
     - read a copy that others may share
   * - 1
     - ReadUnique
     - read the only copy, to write it
   * - 2
     - Upgrade
     - a sharer asks for the only copy without data
   * - 3
     - CleanEvict
     - the core has dropped a clean copy
   * - 4
     - DirtyEvict
     - the core has written its dirty copy back to L2 and dropped it
   * - 5 to 15
     - (error)
     - protocol error

.. list-table:: Snoop (``coreN_snp_data``)
   :header-rows: 1

   * - bits
     - field
   * - 31:7
     - line address bits 25:1
   * - 6
     - type: 0 invalidate, 1 downgrade
   * - 5:0
     - tracker index, returned as ``ack_id``

.. list-table:: Completion (``coreN_cpl_data``)
   :header-rows: 1

   * - bits
     - field
   * - 11:2
     - requester tag
   * - 1:0
     - grant: 0 shared, 1 exclusive, 2 done, 3 error

.. list-table:: L2 request (``l2_req_data``)
   :header-rows: 1

   * - bits
     - field
   * - 39:15
     - line address bits 25:1
   * - 14:13
     - L2 opcode: 0 read shared, 1 read unique (2 and 3 are reserved and never sent)
   * - 12:10
     - requester core
   * - 9:0
     - requester tag

The L2 controller sends the line's data straight to the requester. That path
is outside this block.

Request channels
----------------

Each core has an eight-entry request queue. A core may send a request (one
cycle of ``req_valid``) only while it holds a credit, and each request uses
one. The slice returns a credit with one cycle of ``req_credit`` when the
request leaves the queue (issue). Credits owed to a core are counted, so the
slice never loses one when several fall due together. They leave one per
cycle.

After reset the core holds no credits. Once the directory is initialised (see
Resets) the slice returns eight credits to every core, one per cycle. A
request that arrives while the queue is full is dropped and counted as a
protocol error. While ``rst_n`` is low and during the initialisation,
``req_valid`` is ignored and nothing is counted.

Directory
---------

The directory has two banks of four ways and 512 sets. Each entry holds a
15-bit tag, a 3-bit state and a 6-bit sharer vector (bit ``N`` for core
``N``), protected by a (30,24) SEC-DED code.

.. list-table:: Directory states
   :header-rows: 1

   * - code
     - state
     - sharer vector
   * - 0
     - Invalid
     - 0
   * - 1
     - Shared: the listed cores hold clean copies
     - one or more bits
   * - 2
     - Owned: the one listed core holds the line, clean or dirty
     - exactly one bit

The other codes are never written. A lookup that reads one (after an error
that the code cannot see) treats that way as a double-bit error.

Transactions
------------

Every request takes a tracker entry when it issues. The tracker serializes
a line: a queue head whose line is held by any tracker entry waits in its
queue. The outcome of a request depends only on the directory state it finds,
as below. ``c`` is the requester. "Snoop" sends a snoop of the given type to
each listed core; the grant waits for all of their acknowledges (the final
acknowledge).

.. list-table:: ReadShared from c
   :header-rows: 1

   * - found
     - snoops
     - L2
     - grant
     - new entry
   * - miss or Invalid
     - none (see Eviction)
     - read shared
     - shared, at once
     - Shared {c}
   * - Shared S
     - none
     - read shared
     - shared, at once
     - Shared S + {c}
   * - Owned by o, o /= c
     - downgrade to o
     - read shared, after the final acknowledge
     - shared, after the final acknowledge
     - Shared {o, c}
   * - Owned by c
     - none
     - read shared
     - shared, at once
     - Shared {c}

.. list-table:: ReadUnique from c, and Upgrade from a core that is not a sharer
   :header-rows: 1

   * - found
     - snoops
     - L2
     - grant
     - new entry
   * - miss or Invalid
     - none (see Eviction)
     - read unique
     - exclusive, at once
     - Owned {c}
   * - Shared S
     - invalidate to S - {c}
     - read unique, at once
     - exclusive, after the final acknowledge (at once if S - {c} is empty)
     - Owned {c}
   * - Owned by o, o /= c
     - invalidate to o
     - read unique, after the final acknowledge
     - exclusive, after the final acknowledge
     - Owned {c}
   * - Owned by c
     - none
     - read unique
     - exclusive, at once
     - Owned {c}

.. list-table:: Upgrade from a sharer c
   :header-rows: 1

   * - found
     - snoops
     - L2
     - grant
     - new entry
   * - Shared S, c in S
     - invalidate to S - {c}
     - none
     - exclusive, after the final acknowledge (at once if S - {c} is empty)
     - Owned {c}
   * - Owned by c
     - none
     - none
     - exclusive, at once
     - Owned {c}

.. list-table:: CleanEvict and DirtyEvict from c
   :header-rows: 1

   * - found
     - grant
     - new entry
   * - Shared S, c in S, S /= {c}
     - done
     - Shared S - {c}
   * - Shared {c} or Owned by c
     - done
     - Invalid (the whole entry is written as zero)
   * - anything else (c holds no copy)
     - done
     - unchanged

An Upgrade from a core that the directory no longer lists (it was
invalidated while its Upgrade waited) is handled as ReadUnique, so the core
gets the data from L2. A DirtyEvict from a core that is only a sharer (it was
downgraded meanwhile) is handled as CleanEvict; its data already went to L2
with the downgrade.

A request with an opcode of 5 or more, or whose line bit 0 is not ``slice_id``,
takes its tracker entry and its lookup like any other, then gets an error
grant with no snoop, no L2 request and no directory change other than
single-bit corrections, and is counted as a protocol error.

"At once" means at the dispatch stage. The directory entry is written with
its new value by the lookup itself, so a later lookup of the line already
sees it, however long the snoops take. No other request to the line can
issue before the entry frees.

Eviction
~~~~~~~~

A miss needs a way. The victim is chosen among the ways that are not busy
(below): the lowest-numbered Invalid way, else the bank's round-robin way if
it is free, else the next free way after it in increasing order (mod 4). When
the victim was valid, the bank's round-robin pointer becomes victim + 1 (mod
4). Each bank has one pointer, reset to 0.

A valid victim with sharers (line V) is not overwritten by the lookup. The
missing request keeps the victim way busy and sends an invalidate of V to
every core in V's sharer vector. The snoops carry V's address. At the final
acknowledge the requester is granted as for a miss (shared or exclusive) and
its L2 request is sent. The entry then replays once, only to write its own
line into the held way, and frees after that write. Until then the tracker
holds the requested line and the way, so a request for the requested line
waits in its queue and a request for V finds a busy way and waits.

Busy ways and replays
~~~~~~~~~~~~~~~~~~~~~

A way is busy while a tracker entry holds it. An entry holds the way that its
lookup hit or chose, from its lookup until it frees. The lookup sees the
ways held by all other entries, including those whose lookups are one or two
cycles ahead in the pipeline. A way that was only rewritten to correct an
error is not busy.

A lookup sees as busy every way held by any other entry, whatever its age.
A lookup *takes a way* when it hits, or when it misses and needs a victim
(every miss except a CleanEvict or DirtyEvict). A lookup that ends in an error
grant (an error opcode, the other slice's line, or a set with a double-bit
error) takes no way, holds none and never waits. Any other lookup waits in its
entry, with no directory change other than single-bit corrections, when

- it hits a busy way,
- it misses and every way of its set is busy, or
- it takes a way while an entry of the same set that started waiting earlier
  is still waiting.

The entries that wait in one set form the set's *wait queue*, in the order in
which they started waiting. An entry keeps its place while it replays, and a
replay never waits behind an entry that started waiting later. So a way that
frees in a set with waiters goes to the first waiter, and hits and misses
issued after it wait behind it, however many there are.

A lookup judges the wait queue with the outcomes of every lookup issued before
it, including the one to three lookups still ahead of it in the pipeline. A
lookup issued one cycle after a lookup of the same set that starts to wait
therefore queues behind it, and one issued one cycle after the replay with
which the last waiter of a set takes its way finds the queue empty.

A CleanEvict or DirtyEvict that misses takes no way and completes at once,
also in a set with waiters. One that hits takes its way like any other lookup.

A waiting entry holds its line (same-line requests still wait in their
queues) but no way, so the way of a waiting hit can be chosen as the victim
of an earlier waiter's replay. The replay then misses and is handled as a
miss. A waiting entry records the entry that blocks it. The first entry of a
wait queue is blocked by the holder of its hit way, or by the holder of the
round-robin way when all four are busy. Every later entry is blocked by the
entry ahead of it in the queue, so it replays only after that entry has taken
its way and freed. An entry becomes ready to replay at the edge at which its
blocker frees, or at its own dispatch when the blocker freed while its lookup
was in the pipeline. A replay is a new lookup of the same request, with the
same outcome rules. A replay that waits again keeps its place at the head of
the queue and records its new blocker.

Replays and install writes are the requester core's candidate, ahead of that
core's queue head (see Issue and scheduling). An install write reads nothing,
so it neither corrects nor counts errors, and it never waits.

Double-bit errors
~~~~~~~~~~~~~~~~~

A way with a double-bit error has an unknown line. Such a way is never a
victim and is never rewritten by a lookup. Every lookup of its set gets an
error grant with no snoop, no L2 request and no directory write, single-bit
scrubs included. The double-bit count rises, and so does the single-bit count
when the lookup finds a single-bit error in another way. The set stays
in this state while any of its ways holds a double-bit error, which lasts
until the next core-domain reset initialises the directory, unless an install
write replaces that way. An install write of an entry that holds a way of that
set still writes its own way. Requests with an error opcode or the wrong
slice bit get their error grant at once and never wait for a way.

Single-bit errors
~~~~~~~~~~~~~~~~~

Every lookup that reads the macros, outside a set with a double-bit error,
corrects single-bit errors in the ways it reads, uses the corrected values and
writes each corrected way back in its own write cycle. This includes a lookup
that waits and one that gets an error grant for its opcode or slice bit.
Errors are detected only in ways read from the macros, never in values taken
from the bypass. The single-bit count rises by one for each lookup that found
one or more single-bit errors, and the double-bit count by one for each lookup
that found one or more double-bit errors. A replay counts only the errors that
it finds itself.

Error injection
~~~~~~~~~~~~~~~

Writing the INJECT register arms a one-shot injection in the core domain. The
next directory write made by a lookup or an install write (not the
initialisation) flips bit ``p`` of the stored 30-bit codeword (single) or bits
``p`` and ``p + 1`` mod 30 (double) of the lowest-numbered way that it writes.
A lookup writes only the ways whose value changes (a scrub is such a write),
so a lookup that writes nothing does not take the injection. When the data
beat of the INJECT frame falls outside a reset of either domain and the reload
that follows it, a ring reset that falls less than 5.3 ring cycles after that
beat can drop the command, and a later one cannot. This bound includes a
transfer already under way and counts 4 ring and 5 ``clk`` cycles as in
Register ring. A ring reset leaves an armed injection armed.
Only the stored copy is changed: a lookup of that set issued one to three
cycles after the writing lookup takes the intended value from the bypass, and
a later one reads the error from the macro. The armed injection is cleared by a core-domain
reset and is not restored by the reload of the registers that follows it.

Codeword
~~~~~~~~

The 30-bit codeword is a Hamming code over the 24 data bits with an overall
parity bit, so that an all-zero word is a valid Invalid entry. The data bits
are ``{sharers[5:0], state[2:0], tag[14:0]}`` (tag in bits 14:0). Check bit
``k`` (0 to 4) is the even parity of the data bits whose position in the
Hamming numbering has bit ``k`` set, where data bits take positions 3, 5, 6,
7, 9, ... (every position from 3 to 29 that is not a power of two) in order
from tag bit 0. Check bit 5 is the even parity of all 24 data bits and the
other five check bits. The macro word is ``{2'b00, check[5:0], data[23:0]}``.

Pipeline timing
---------------

A request accepted at edge ``A`` can issue at edge ``A + 1`` (E0). The lookup
reads at E1, has its data at E2, decides at E3 and dispatches at E4 (directory
write, snoop, L2 and grant bits). A grant due at once is loaded into the
completion register at E5 = ``A + 6``, so an uncontended hit that needs no
snoop is granted 6 cycles after acceptance. A directory update made by a
lookup is seen by a lookup of the same set issued in the next cycle.

Issue and scheduling
--------------------

One request or replay issues per cycle. A core's *candidate* is the entry of
that core that became ready earliest (ready to replay, or ready for its install
write), else its queue head if that is eligible. Entries of one core that
became ready at the same edge go in increasing entry number. An entry that
replays and waits again becomes ready again later, and queues behind the
entries that became ready meanwhile. An entry becomes ready to replay as given
in Busy ways and replays, and an install write becomes ready at the edge after
the final acknowledge of its eviction is accepted, the edge at which its grant
can load. A head
is eligible when

- the core is enabled (ENABLE register),
- no tracker entry holds the head's line,
- no other core's head for the same line has been waiting longer (below), and
- the tracker has an entry that the core may take.

Tracker entries: each enabled core is guaranteed two. A core may take a free
entry when the free entries outnumber the entries still owed to the other
enabled cores (for each, two minus the entries it holds, if positive).

Slots: the 12-entry slot table holds a core number per slot (6 and 7 mean no
owner). The slot pointer advances by one every cycle once the initialisation
ends, starting at slot 0. The owner of the current slot issues its candidate
if it has one. Otherwise the slot passes to the first core with a candidate
after the core that won the last passed slot, in increasing order mod 6.
After ``rst_n``, the first passed slot goes to the lowest-numbered core with a
candidate. So no cycle is lost while any core has a candidate, and a core's
candidate issues at the latest in the core's next own slot. With ``G`` the
longest distance between two successive slots of a core in the table (12 for a
core with one slot, 6 with the reset table), its candidate waits at most
``G - 1`` cycles after it becomes a candidate.

Every core must own at least one slot, enabled or not. A core without one
issues only in passed slots, so under load its replays and install writes,
which hold a line and a way, could wait without bound. Disabling a core stops
only its queue head, never its replays and install writes.

Same-line order: a head that is blocked because a tracker entry holds its line
is *waiting* from the first such cycle until it issues. When a line frees,
among the heads for that line the one that has been waiting longest issues
first. A head whose line was held can issue from the edge after the one at
which its holder frees. A waiting head whose core is disabled, or may take no
tracker entry, gives way to the others until it can issue again, and keeps its
place in the order. The order of heads that started waiting in the same cycle
is free.

Worst-case miss time
~~~~~~~~~~~~~~~~~~~~

Every wait in the slice is served in a fixed order with a bounded number of
entries ahead: the request queue, the same-line order of heads, a core's
ready entries, a set's wait queue, the snoop release of a requester, and the
round robin of the snoop queues, the L2 output and the completion ports. The
time from acceptance at edge ``A`` to the grant is therefore bounded. The
bound below adds up the limit of each stage, with every stage at its worst
at once. It holds while the cores and L2 follow the rules in Rules at the
cores and at L2, and its terms are these.

.. list-table::
   :header-rows: 1

   * - symbol
     - meaning
   * - ``N``
     - tracker entries (``TRACKER_ENTRIES``, 24)
   * - ``G``
     - longest distance between two slots of one core in the slot table (6 with the reset table)
   * - ``S``
     - longest time, in cycles, that a core keeps ``snp_ready`` low while ``snp_valid`` is high, plus one
   * - ``K``
     - longest time from a snoop's acceptance by a core to the acceptance of its acknowledge, fill holds included
   * - ``L``
     - longest time that ``l2_req_ready`` stays low while ``l2_req_valid`` is high, plus one

The stages, in cycles:

- ``D = (N + 8) S + 2``: a released snoop is taken by its core. At most
  ``N - 1`` entries come before it in the snoop queue's round robin and eight
  snoops wait in the queue.
- ``F = D + K``: release to final acknowledge.
- ``R = ceil(N / 3) (F + 4)``: an entry waits for its snoop release, behind at
  most ``N - 1`` entries of its requester, three at a time.
- ``T = 5 + R + F + max(3, N L + 1, N G + 5)``: issue to free of an entry that
  does not wait for a way (dispatch, release, acknowledges, then the longest
  of the grant, the L2 request and the install write behind the core's ready
  entries).
- ``W = N (2 N G + T) + 4``: the longest wait for a way, from the dispatch at
  which a lookup starts to wait to the dispatch of the replay that takes its
  way. The first waiter of the set waits for one holder (``T``). Each entry
  ahead of it in the queue adds its lifetime and up to two replays, since a
  replay can wait once more for a holder that took its hit way as a victim
  before the queue formed (``2 N G + T``). The entry's own replays add
  ``2 N G`` and the last one dispatches 4 cycles after its issue.
- ``I = N G + 6 (W + T + N G)``: a queue head issues after the core's ready
  entries and its slot, after the holder of its line and up to five heads of
  other cores that waited longer on that line, each with its slot wait, or
  after one of its own entries frees when the core may take no entry.
- ``M = 8 I + 4 + W + R + F + 3``: the request issues behind at most seven
  requests of its queue, dispatches 4 cycles later, waits for a way, is
  released and is granted within 3 cycles of its final acknowledge.

``M`` is a loose bound, since it assumes every stage at its worst at the same
time, but it is finite for every request. The bench's ``misstime`` run
measures the worst time from acceptance to grant under L2 back-pressure and a
stream of hits to one set, and checks it against ``M`` for the bench's own
core and L2 models. Because ``M`` is loose, the run also checks the order
that makes it finite: no lookup that issues after a waiter started waiting
takes a way of that set before the waiter.

Snoops, acknowledges, grants and L2
-----------------------------------

Each tracker entry keeps what it still has to send (a snoop for each core, an
L2 request, a grant) and one pending-acknowledge bit for each snooped core.
The senders take from these bits when they have room:

- Snoop queue of core ``N``: eight entries. It takes one snoop per cycle
  while it has room, choosing among entries in round-robin order. Snoops to
  one core leave in the order they entered its queue. ``snp_valid`` and
  ``snp_data`` hold until ``snp_ready``.
- L2 output: one register, loaded in round-robin order among entries when it
  is empty or its request is taken in that cycle. ``l2_req_valid`` and
  ``l2_req_data`` hold until ``l2_req_ready``.
- Completion port of core ``N``: one completion per cycle, ``cpl_valid``
  for one cycle. Grants that fell due at a final acknowledge go before grants
  due at once, and the order within each group is round robin.

So back-pressure on a snoop channel or on L2 never stops the lookups. It
only keeps tracker entries longer.

An acknowledge (``ack_valid`` with ``ack_id``) clears the pending bit of that
core in that entry. The acknowledge is registered at the port, and the entry
tests for the final acknowledge and loads the grant in the next cycle, so a
final acknowledge accepted at edge ``A`` alone gives its grant at ``A + 1``.
An acknowledge for an entry that expects none from that core, or an
``ack_id`` of ``TRACKER_ENTRIES`` or more, is counted as a protocol error and
ignored. A held entry (see Snoop release) expects none until it is released.

Snoop release
~~~~~~~~~~~~~

One completion port sends one grant per cycle, so the number of grants that
can fall due together at one core must be bounded. An entry is *active* from
the edge at which its snoops are released until its final-acknowledge grant
leaves the completion port. At most three entries with the same requester
core are active at a time.

An entry whose lookup dispatches snoops (invalidates, a downgrade, or the
invalidates of an eviction) is released at its dispatch edge when its
requester has fewer than three active entries and no held ones. Otherwise it
is *held*: it keeps its tracker entry, its line and its way, and its
directory entry is written by the lookup as usual. Only its snoops stay
unsent, and so its acknowledges and its grant follow later. Held entries are
released in the order in which their lookups dispatched, one at the edge
after each final-acknowledge grant of that requester leaves the port. An L2
request that the outcome tables send at once is not held by this rule.
Misses, hits and errors that are granted at once are never held and never
count as active.

The timing of a release, with the grant of an active entry loaded into the
completion register at edge ``G``:

.. list-table::
   :header-rows: 1

   * - edge or cycle
     - event, at the earliest
   * - edge ``G + 1``
     - the first held entry of that core is released
   * - edge ``G + 2``
     - its snoops enter the snoop queues
   * - cycle ``G + 3``
     - its snoops are at the ports
   * - edge ``G + 4``
     - its final acknowledge is accepted, since a core acknowledges a snoop only
       after it has taken it
   * - edge ``G + 5``
     - its grant is loaded

So when a final acknowledge is accepted at edge ``A``, the final-acknowledge
grants of that core that can be waiting for the port or fall due before edge
``A + 3`` are those of the at most two other entries active at edge ``A``.
An entry released at ``A + 1`` or later cannot have its grant loaded before
``A + 5``. Every final acknowledge therefore reaches its grant within
``A + 1`` to ``A + 3``. Grants due at once wait behind final-acknowledge
grants on the port.

An entry frees in the cycle after it has sent everything, received every
acknowledge and made its install write, if any. A snoop counts as sent when it
enters the snoop queue, a grant when it is loaded into the completion register
and the L2 request when it is loaded into the L2 output register. When the L2
request is the last of these and is loaded at edge ``X``, the entry frees at
``X + 1``. Its way is then free for a lookup issued at ``X + 1`` or later,
although ``l2_req_valid`` may still wait for ``l2_req_ready``. A later
transaction can therefore snoop the requester for that line before L2 has
taken the request, and the requester holds that acknowledge until its fill
arrives.

Rules at the cores and at L2
----------------------------

The slice relies on these rules.

- A core accepts snoops and sends acknowledges without waiting for any
  completion of its own, with one exception: a core that has received the
  grant for a line whose fill from L2 has not yet arrived holds the
  acknowledge of a snoop of that line until the fill arrives. Before the grant
  it acknowledges at once.
- Before it acknowledges a snoop of a dirty line, or sends DirtyEvict, a core
  writes the data back to L2 and has it accepted.
- On a downgrade a core keeps a clean shared copy. On an invalidate it keeps
  none.
- A core that had an Upgrade outstanding and was invalidated meanwhile
  expects the data from L2 with its exclusive grant.
- The L2 controller serves requests to one line in the order it accepts them.
- A core acknowledges only snoops that it has received.
- The fill from L2 and the grant of the same request can reach the core in
  either order, and a core must accept both.
- ``rst_n`` resets the coherence domain. While it is low, and before it
  rises, every core drops its credits, its outstanding requests, fills and
  acknowledges, and invalidates its L1 data cache.

Register ring
-------------

The ring is an 8-bit daisy chain on ``ring_clk``. A frame is three beats on
consecutive cycles of ``ring_in_valid``: the node address, a command (bit 7
set for a write, bits 6:0 the register index) and the data. A cycle with
``ring_in_valid`` low ends a frame, and beats after the third are passed on
unchanged. A frame of fewer than three beats is passed on and has no effect.
The node passes every beat to ``ring_out`` one cycle later. For a frame with
its address (``8'h30`` with bit 0 replaced by ``slice_id``, so 8'h30 for
slice 0 and 8'h31 for slice 1) the node carries out the command and replaces
the data beat of a read with the register's value. Frames for
other nodes pass unchanged, among them those for 8'h20 to 8'h2F, which the
chip gives to another node.

Release 1.2 moved the node to 8'h30 by a metal-only change, and from release
1.3 on the RTL answers at 8'h30 and 8'h31 too. Release 1.1 and earlier answer
at 8'h20 and 8'h21.

.. list-table:: Registers
   :header-rows: 1

   * - index
     - name
     - access
     - reset
     - content
   * - 0x00 to 0x0B
     - SLOT0 to SLOT11
     - read/write
     - slot ``i`` holds ``i`` mod 6
     - bits 2:0 core number (6 and 7: no owner)
   * - 0x0C
     - ENABLE
     - read/write
     - 0x3F
     - bit ``N`` enables core ``N``'s queue head
   * - 0x0D
     - INJECT
     - write only, reads 0
     -
     - bits 7:6 mode (1 single, 2 double, 0 and 3 disarm), bits 4:0 bit ``p`` (30 and 31 mean 0); a new command replaces an armed one
   * - 0x10
     - CE_COUNT
     - read only
     - 0
     - lookups that found a single-bit error, saturating at 255
   * - 0x11
     - DE_COUNT
     - read only
     - 0
     - lookups that found a double-bit error, saturating at 255
   * - 0x12
     - PROTO_COUNT
     - read only
     - 0
     - protocol errors, saturating at 255

Other indices read as 0 and ignore writes. Unused bits read as 0.

The counters are kept in the core domain and cleared only by ``rst_n``. The
programmed registers (slot table and enables) are kept in the ring domain.
The core domain uses a copy that is reloaded by a handshake whenever the ring
registers change and after each reset of either domain, and the whole copy
changes in one cycle. Counter values reach the ring registers the same way. A
reset of either domain resets both ends of both handshakes, and each side then
sends its whole content again (programmed registers to the core, counters to
the ring), so neither copy can stay stale after a reset.

The delays below are worst cases. Each counts the edges of the handshake and
of its link resets, with one more edge for every synchronizer whose first
stage goes metastable, and converts ``clk`` cycles at 12.82 ns, the longest
functional period. In operation the delay includes a transfer already under
way, which a new value must wait for, so a read returns a counter value at
most 9.1 ring cycles old. After a reset the delay runs from the rise of the
reset port to the end of the reload, for any reset length from the minimum up.
The reload carries the registers and counts as they are when it starts, and a
later write or count takes the delay in operation.

.. list-table:: Crossing delays
   :header-rows: 1

   * - case
     - write, data beat to core copy
     - counter change to ring registers
   * - in operation
     - 4 ring and 8 ``clk`` cycles (6.1 ring cycles)
     - 8 ring and 4 ``clk`` cycles (9.1 ring cycles)
   * - after ``ring_rst_n`` rises
     - 6 ring and 13 ``clk`` cycles (9.4 ring cycles)
     - 11 ring and 7 ``clk`` cycles (12.8 ring cycles)
   * - after ``rst_n`` rises
     - 8 ring and 11 ``clk`` cycles (10.9 ring cycles)
     - 13 ring and 5 ``clk`` cycles (14.3 ring cycles)

Slice strap
-----------

The MCU's two slices are two instances of this block. ``slice_id`` tells an
instance which slice it is. The instance serves the lines whose bit 0 equals
``slice_id`` and answers a request for any other line with an error grant.
Its ring node address is 8'h30 with bit 0 replaced by ``slice_id`` (8'h20
in release 1.1), so the two nodes can share one ring. Snoops and L2 requests leave out line bit 0,
and the receiver restores it from the instance that sent them.

The chip ties ``slice_id`` to a constant, and the two instances on one ring
must have different values. It may change only while both ``rst_n`` and
``ring_rst_n`` are low, and must be at its final value when each reset rises.
The slice neither registers nor synchronizes it.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer of their own clock. In ``test_mode`` the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 2 ``clk`` cycles
     - Empties every request queue, snoop queue, completion and L2 register
       and the tracker, clears the counters and the armed injection, and
       initialises the directory: 512 cycles that write an Invalid entry into
       every set of both banks. The slot pointer restarts at 0. Credits are
       then returned. The ring registers keep their values, and the core copy
       is reloaded from them.
   * - ``ring_rst_n`` alone
     - 2 ``ring_clk`` cycles
     - Returns the slot table and ENABLE to their reset values and drops any
       frame in progress. The counters keep their values. The core copy takes
       the reset values at the next reload. Core traffic goes on.
   * - both
     - as each
     - both of the above

While ``rst_n`` is low and during the initialisation, every output of the core
domain (``coreN_*`` and ``l2_*``, data included) is low, and ``req_valid``,
``ack_valid``, ``snp_ready`` and ``l2_req_ready`` are ignored. The first credit
pulse is in the cycle after the initialisation ends (cycle ``R + 515`` when
``rst_n`` is first sampled high at rising edge ``R``, ``R + 513`` in
``test_mode``), and a request may be sent in the cycle after it. While
``ring_rst_n`` is low, ``ring_out_valid`` is low and ``ring_in_valid`` is
ignored. A frame may start at the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises.

Ordering summary
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet on
     - outcome
   * - one line
     - one transaction at a time, in issue order; among heads that waited, the longest waiter first
   * - one set
     - each lookup sees every earlier update of the set (bypass)
   * - one way
     - a busy way is never a victim; a hit on it waits and replays
   * - one completion port
     - one grant per cycle; final-acknowledge grants first, round robin within each group; at most three entries of one requester active, so every grant within 3 cycles of its final acknowledge
   * - one snoop queue
     - filled in round-robin order of entries, sent in queue order
   * - the L2 output
     - round-robin order of entries; for one line, in transaction order
   * - a full tracker
     - heads wait; each enabled core keeps two entries
   * - one set, waiting for a way
     - the set's wait queue, in the order the entries started waiting; later lookups that take a way wait behind it
   * - replays and install writes
     - ahead of the queue head of their own core, in the order they became ready (same cycle: lowest entry number first)
