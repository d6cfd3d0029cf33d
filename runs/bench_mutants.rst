Bench against the sign-off mutants
==================================

The first mutant check on the committed bench caught 23 of the 30 mutants
drawn over all modules, below the bar of 26. The survivors changed orders
and wake-ups that the bench only checked loosely: which waiting entry wakes
a replay, in which order grants due together leave a completion port, which
head goes first when a line frees, and which way a miss evicts when the
round-robin way is busy. The reference model accepted any of these outcomes
whenever it could not time a transaction exactly, so a wrong choice passed.

We kept every existing check and added a twelfth run, ``replays``, with
directed tests that fix the issue order so that the outcome is exact, and
one general check in the reference model.

- Completion order. The model now checks every final-acknowledge grant
  against the round-robin order of tracker entries, starting after the
  entry that the port granted last. The entry is known from the snoop index.
  The run makes twelve grants fall due within three cycles on each of the
  six ports.
- Longest waiter first. For every ordered pair of cores, two heads wait on a
  line three cycles apart while its holder waits for an acknowledge, and
  the line frees in each of the six slot phases. The head that waited first
  must be granted first.
- Waiter chains. Four holders keep every way of a set busy while fillers
  take other entries, then three misses wait in a chain. The holders free
  one at a time in way order. The first waiter must replay within 24 cycles
  of the final acknowledge of the holder of the round-robin way and not
  before it, and each later waiter must show nothing before the one ahead
  of it has finished. With 0 to 15 fillers and the waiters rotated over the
  cores, the waiters take entries 6 to 23 as each of the six cores.
- Victim order. The round-robin way and one, two or three ways after it are
  held, so the miss must evict the next free way.

The 24-cycle bound is the sum of the grant cycle, the free, a slot wait of
at most five cycles with the reset slot table, the five pipeline edges to
dispatch and the snoop queue, with about ten cycles of margin.

Results
-------

Both checks used the same draw (no seed). Before the change the check
reported::

   OPEN  mutants      1 of 2 items passed, 188 s
         fail all: 76.667 % (at least 85), 23 of 30 caught

After it, both bars pass, and the check fails only on its pending row, which
is now out of date::

   FAIL  mutants      2 of 3 items passed, 147 s
         fail pending/all: nothing fails under the pending row barbtail_dir:mutants:all: remove the row

.. list-table::
   :header-rows: 1

   * - draw
     - caught before
     - caught after
     - bar
   * - all modules
     - 23 of 30 (76.7%)
     - 28 of 30 (93.3%)
     - 26
   * - control logic
     - 16 of 20 (80%)
     - 18 of 20 (90%)
     - 14

.. list-table:: Survivors of the first check
   :header-rows: 1

   * - mutant
     - change
     - now
   * - 0
     - ``blocker == i`` stuck at 1 in the wake of entry 19
     - survives, see below
   * - 1
     - ``tail`` of entry 21 inverted in the set search
     - caught, waiter chain
   * - 3
     - ``upper[10]`` stuck at 0 in the completion picker of core 5
     - caught, completion order (first in ``stress``)
   * - 5
     - ``waited_longer[5][2]`` stuck at 0
     - caught, longest waiter first
   * - 26
     - ``|set_tails`` stuck at 0
     - caught, waiter chain
   * - 29
     - ``snoop_pending[2]`` of entry 20 stuck at 0 in the free test
     - survives, see below
   * - 30
     - replay of core 2 blind to entry 20
     - caught, waiter chain
   * - 92
     - victim search after a busy round-robin way
     - caught, victim order
   * - 98
     - replay of core 4 blind to entry 15
     - caught, waiter chain
   * - 103
     - north unit clock-gate enable stuck at 1
     - survives, see below
   * - 106
     - tracker ``active`` stuck at 1
     - survives, see below

The twelve runs take about 4.5 s in all with ``make bench``, of which the new
run takes 2.0 s, and the sign-off bench check passes.

What still survives
-------------------

- Mutant 0 changes only the innermost term of the blocker decode, which
  decides the wake for a blocker index of 24 to 31. The blocker register is
  loaded only with the number of a tracker entry, so no input reaches the
  change. The proof did not finish within the check's time limit.
- Mutant 29 lets entry 20 free while its snoop to core 2 is still in the
  entry. Every legal sequence also has the acknowledge of that core pending
  then, because the core acknowledges a snoop only after receiving it. Only
  an acknowledge sent ahead of its snoop, while the snoop queue of core 2 is
  full, would show it. We did not write that test.
- Mutants 103 and 106 hold a unit clock-gate enable high. They cost power
  and change no port.

Not checked
-----------

- The order of grants due at once is not checked, because the bench cannot
  see their tracker entries.
- The directed tests learn the round-robin pointer of bank 0 from the last
  victim, which holds only while no other traffic runs in that bank.
- The 24-cycle wake bound is checked for the first waiter only. A wake that
  comes early but after the blocker's final acknowledge is not seen.

Way release, snoop release and the second survivors
---------------------------------------------------

The interface specification now frees an entry at the edge after its L2
request loads the L2 output register. The reference model kept a hit's way
and tracker index until L2 took the request, so it failed correct RTL in the
new way release case of ``misstime`` and in four ``stress`` seeds of 40 (21,
22, 23 and 28) through a second fault: it decided whether an entry was held
by the snoop release only in cycles in which the snoop port was idle. Both
are fixed in the model, and ``stress`` passes on seeds 1 to 40.

The mutant check after the RTL closure changes left five survivors that
change a port. Each now has a directed case, and each case was seen to fail
with its mutant applied and to pass on the RTL:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 3
     - ``upper[10]`` stuck at 0 in the completion picker of core 5
     - ``latency``: three grants due together in entries 10 to 12 after a grant from entry 0
   * - 30
     - every lookup leaves the set's wait queue as its last waiter
     - ``replays``: a CleanEvict miss one cycle ahead of a hit on a freed way while the set has a waiter
   * - 92
     - ``second`` of entry 22 stuck at 0
     - ``replays``: three ready groups of core 0, which owns two successive slots, the second waiter in entry 22
   * - 101
     - the last-waiter mark of entry 2 cleared only without a dispatch
     - ``replays``: three waiters with a lookup of another set right behind the second and three ways free
   * - 105
     - ``second`` of entry 2 stuck at 1
     - ``replays``: the same ready groups, the third waiter in entry 2

A hit sent at distances -2 to 4 from the replay with which a set's last
waiter takes its way also reaches the forwarding of the last waiter's leave
from two and three lookups ahead (``barbtail_dir_pipe.sv`` lines 358 to
363), which coverage had left unreached.

With the model fixed, mutant 7 (entry 9 left out of the free-entry count)
survived too. Backpressure had caught it before only through the model's
late release of tracker indices. A latency case now frees entry 9 with one
entry owed to core 5 and requires a miss of core 0 to issue at once.

The check on the final bench (``--only design,bench,coverage,mutants``)
gave:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lines covered
     - 1016 of 1020
     - 1020 of 1020
   * - branches covered
     - 352 of 354
     - 354 of 354
   * - mutants caught, all
     - 27 of 30
     - 29 of 30
   * - mutants caught, control
     - 15 of 20
     - 18 of 20

The survivors left are 0, 106 and 109. Mutant 0 changes only the innermost
term of entry 19's blocker decode, which no blocker index reaches. Mutants
106 and 109 hold a unit clock-gate enable high, which changes no port, and
``make gate-check-cases`` fails on both enables.

The twelve runs take 6.0 s in all with ``make bench`` (``replays`` 3.0 s,
``resets`` 1.1 s).
