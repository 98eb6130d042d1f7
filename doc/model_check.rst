Model check of the ordering protocol
====================================

The lock and fetch-op ordering protocol is checked by two Murphi models with the
explicit-state checker rumur. The message model covers the request, response and
release messages between the cores, one bank, one lane and one LLC port. The
pipeline model covers the bank's lookup pipeline cycle by cycle. You run both with
``make model``, which generates C with rumur, compiles it with ``cc -O2 -mcx16``,
runs every check with 4 threads and fails on any error, deadlock or run past
300 s. The checks are not part of CI.

Each model also runs in deliberately broken variants (a switch turns one rule of
the design off). Every variant must report its counterexample, which shows that
the checks can fail. The counterexamples are listed as bench cases below.

Message model
-------------

The message model (``model/murphi/messages.m``) holds one domain. Its units are
atomic steps with message buffers between them. A message that its receiver does
not expect in its present state is an error.

.. list-table::
   :header-rows: 1

   * - Part
     - Model
   * - Cores
     - 3 (2 in the lock variants), one request outstanding each, at most one
       lock held each
   * - Lines
     - lines 0 and 1 are lock lines (ACQ, REL), lines 2 to 4 data lines (ADD,
       CAS128). Lines 0 to 2 share set 0, lines 3 and 4 share set 1.
   * - Bank
     - pending queue in arrival order, grant of the oldest request only,
       one-entry release buffer with RETRY, lock table of 2 sets of 2 ways,
       explicit locks limited to 1 of 2 ways, 3 lane credits (CAS128 takes 3),
       watchdog TIMEOUT
   * - Lane
     - input FIFO, ordered LLC command queue of 3 places, write-back reservation,
       flits of the oldest command plus the next one if it is of the other kind,
       release sent when the last beat is queued
   * - LLC port
     - 1 flit buffered, in order, a flit's write-back applied before its read,
       write-backs addressed by tag, a line value of 1 bit and a flag for a
       half-written CAS128

The explicit-lock limit is scaled from 3 of 4 ways to 1 of 2 ways. The rule that
it checks is the same: one way of each set is always left for a fetch-op, and a
set fills only when it holds more lines than ways.

The model checks:

- ownership: one valid way per line in a set, an explicit lock has one owner, the
  explicit-lock limit holds, and a core releases only a lock that it owns;
- data: every read at the LLC returns the value written back by the previous
  operation on its line (the expected value is counted at grant), and no read
  falls between the two beats of a CAS128;
- order: the lane's command queue never lets a read pass an older write-back
  beat of its line, which the data check above would catch.
- deadlock: no state without a successor, and from every state all cores can
  return to idle holding no lock.

The watchdog is modelled as the last resort. It fires only when nothing else can
move the oldest request, and a TIMEOUT is then allowed only for a request that
waits on an explicit lock. A TIMEOUT of a request to a line that no lock holds is
an error.

Grant order per line is structural in the plan, since the bank grants only the
oldest request of a domain, so neither model holds a separate order check. A
first version carried a ticket per line and request, which multiplied the states
by the ticket counters and took the fetch-op run past five minutes; it found no
error before it was cut.

The model runs in two configurations. The lock configuration has 3 cores, ACQ
and REL on lines 0 and 1 and fetch-ops on line 2 only. The fetch-op configuration
has 3 cores and fetch-ops on lines 2 to 4, which is the least that fills the
command queue. In both, CAS128 goes to line 2 only: with CAS128 on every data line
the fetch-op run passed 300 s and was cut down.

The model leaves out the ingress queue limits, the other domains, the bank
pipeline timing, the second lane and the response ports. LOCK_OK and REL answers
go straight to the core, and a CAS128's two beats are queued in one step.
Fetch-ops to lock lines are not sent, so a deadlock that software makes by a
fetch-op on another core's lock line is not modelled.

Pipeline model
--------------

The pipeline model (``model/murphi/bank_pipeline.m``) holds one domain and one
set of the bank's lock table, cycle by cycle. Each step is one clock cycle with
these inputs: at most one request in the bank input register (the ingress staging
has already serialized the two ports), any set of lane releases of in-flight
ways, and a lane credit or none.

.. list-table::
   :header-rows: 1

   * - Part
     - Model
   * - Lines and ways
     - 2 lines in one set, 2 ways, explicit locks limited to 1
   * - Pending queue
     - 2 entries, a read of 1 cycle into the head buffer, bypassed when empty
   * - Head buffer
     - ``HEAD_DEPTH`` 2, and 1 in a second run
   * - Release buffer
     - 1 entry, standing for the oldest REL of the bank's ring of release
       places; its lookups alternate with head lookups on the read port. Two
       RELs in flight at once are not modelled
   * - Lookup
     - lock-row read in cycle r (data of the SRAM before that cycle's write),
       compare in r+1 with the two-deep allocation bypass, result registered
       and used from r+2, then kept current against later allocations
   * - Grant
     - oldest head only, live valid and kind flops, allocation of the lowest free
       way, tag written at grant, a REL answer takes the dispatch register
   * - SRAM tags
     - any start value, stale tags kept in released ways

The model checks that no two valid ways hold one line (design review O3), that the
lock table agrees with the granted holders, that the explicit-lock limit holds,
that a line released in cycle t is granted in cycle t+1 when its waiter is the
oldest head with a finished lookup and a credit, that every REL is answered within
6 cycles and answers OK exactly when its line holds an explicit lock, and that
every lookup hits at most one way.

Per-line order is structural in this pipeline, since only the oldest head is
granted. The model leaves out the watchdog, the other domains and sets, the
scheduler's choice between domains and the CAS128 data beats.

Decisions
---------

The models needed these rules, which the specification states:

1. The allocation bypass substitutes the allocated way's tag into the compare and
   marks that way valid. A match on the line alone is not enough, because a way
   allocated to another line in the read cycle still returns its stale tag.
2. The compare qualifies every way with its valid flop in the compare cycle.
3. A finished lookup is kept current against every later allocation in its set:
   an allocation of its line makes it a hit on that way, and an allocation of
   another line into its hit way makes it a miss.
4. A registered hit on a way released since the lookup counts as a miss. An ACQ
   is then still held to the explicit-lock limit. The first run of the pipeline
   model granted an ACQ past the limit without this rule.
5. A REL lookup takes the same bypass and is kept current like a head lookup.
   Without the bypass, a REL compared in the cycle when an ACQ of its line is
   granted answers ERROR.
6. A REL answer takes the dispatch register ahead of a grant in the same cycle.
   It clears the valid flop at the end of that cycle.
7. A queue read into the head buffer starts only for a slot that is free at the
   start of the cycle, so that the grant does not drive the queue SRAM address.
8. The LLC command queue reserves places for a read's write-back beats when the
   read is queued (1, or 2 for CAS128), and a read waits while fewer than its own
   place and its beats are free.
9. The grant of the oldest request only is kept. The message model shows its
   cost: a lock holder whose fetch-op is queued behind a waiter for its own lock
   waits for the watchdog, which answers TIMEOUT to the waiter. Software must not
   issue requests behind a contended ACQ of a lock that it holds, or must accept
   that wait.

Results
-------

Figures from ``make model`` with 4 threads, rumur 2025.02.02. The whole target
takes about 5 minutes. A deliberate variant passes when it reports its
counterexample.

.. list-table::
   :header-rows: 1

   * - Check
     - Variant
     - Verdict
     - States
     - Time
   * - ``bank``
     - HEAD_DEPTH 2
     - no error
     - 6,506,831
     - 146 s
   * - ``bank_head1``
     - HEAD_DEPTH 1
     - no error
     - 494,167
     - 10 s
   * - ``bank_no_bypass``
     - no bypass, no REL
     - line granted twice
     - 40,193
     - 0 s
   * - ``bank_no_bypass_rel``
     - no bypass
     - wrong REL answer
     - 89,080
     - 1 s
   * - ``bank_no_keep``
     - no keep-current
     - line granted twice
     - 226,104
     - 3 s
   * - ``messages_locks``
     - locks, 3 cores
     - no error
     - 266,656
     - 12 s
   * - ``messages_data``
     - fetch-ops, 3 cores
     - no error
     - 1,448,696
     - 69 s
   * - ``messages_no_reserve``
     - no reservation
     - deadlock
     - 9,491
     - 0 s
   * - ``messages_no_watchdog``
     - locks, 2 cores, no watchdog
     - deadlock
     - 271
     - 0 s
   * - ``messages_no_limit``
     - locks, 2 cores, explicit limit 2 of 2
     - fetch-op timed out
     - 266
     - 0 s

State counts of the failing variants depend on the thread schedule.

Bench cases
-----------

Each counterexample is a directed case of the bench runs ``ordering`` and
``release``. All requests are of one domain.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Requests
     - Expected outcome
   * - ``ordering``
     - O3 across the bypass
     - ACQ B, then a fetch-add to B reaching the bank 2 cycles later (on one port
       2 cycles apart, and on both ports in one cycle followed by a third request
       to B), with lane credits given
     - the fetch-add waits for the REL of B and sees B's value
   * - ``ordering``
     - O3 after the lookup
     - ACQ A, then a fetch-add to A one cycle later, with lane credits withheld
       for 3 cycles so that both lookups finish before the first grant
     - the fetch-add waits for the REL of A
   * - ``release``
     - REL across the bypass
     - ACQ A, then REL A one cycle later
     - LOCK_OK, then REL OK, and the lock is free afterwards
   * - ``ordering``
     - LLC command queue full of reads
     - CAS128 to one line, then fetch-adds to other lines of the same lane until
       the lane's command queue is full; the LLC takes the CAS128 read and
       returns no credit until that read is answered (the model's case:
       CAS128 to line 2, fetch-adds to lines 3 and 4, 3 places)
     - every operation completes, the lane stops queuing reads when the places
       left are reserved
   * - ``release``
     - explicit locks in one set
     - cores 0 to 2 acquire A, B and C of one set, core 3 ACQ D of that set,
       then each holder does a fetch-add to E of that set
     - D waits, every fetch-add to E completes without TIMEOUT
   * - ``release``
     - holder behind its waiter
     - core 1 holds X, core 0 ACQ X, then core 1 fetch-add to Z
     - core 0 answers TIMEOUT after its watchdog time, then core 1's add completes
