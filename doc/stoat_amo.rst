=========================
Stoat-AMO specification
=========================

Stoat-AMO is the atomic and barrier ordering point of one quadrant of a
96-core server processor that is split into eight isolation domains. It is
built in ASAP7 as a top level, ``stoat_amo``, with four copies of a bank
partition and one fetch-op partition. Requests come in on the west edge, are
steered to a bank by a hash of their line, wait in per-domain queues until
their line is free, and move east through a crossbar to one of two fetch-op
lanes. The lanes read and write the lines through the LLC ports on the east
edge and send their answers back west to the mesh response ports.

This document is the specification and the plan. It follows the Stoat-AMO
requirements and the Stoat-AMO architecture and fills in formats, encodings
and corner cases. Where the two differ, the requirements hold.

.. include:: interface.rst

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Instance
     - Module
     - Contents
   * - ``u_ing``
     - top logic
     - request ports, decode, hashes, entry counters, release counts,
       configuration, staging to the four bank buses (west strip)
   * - ``u_bank0`` to ``u_bank3``
     - ``amo_bank``
     - pending queues, head buffers, lock table, release places, scheduler,
       watchdogs (hardened, placed four times, unmirrored)
   * - ``u_xbar``
     - top logic
     - forward crossbar from banks to lanes, return crossbar of releases
       (strip between the banks and ``u_fop``)
   * - ``u_fop``
     - ``amo_fop``
     - two ALU lanes, in-flight table, LLC command queues, barrier unit
       (hardened, placed once)
   * - ``u_rsp``
     - top logic
     - response merge and mesh response ports (west strip)
   * - ``u_tick``
     - top logic
     - ``ref_clk`` prescaler and tick synchronizer
   * - ``u_rst``
     - top logic
     - one reset synchronizer for each clock

The banks are stacked as four slabs between the west strip and the crossbar
strip. Each takes its bus on its west edge and dispatches from its east edge.
The only long east-to-west traffic is the two lanes' answers, and each lane
runs through its own channel between two banks.

Partition ports
===============

Every partition output is driven by a flop and every input is registered at
the side that the table gives. The partitions' port budgets are derived from
the top's budgets and the floorplan's distances and are written in each
partition's sign-off configuration.

.. list-table:: ``amo_bank``
   :header-rows: 1
   :widths: 34 7 8 8 43

   * - Port
     - Dir
     - Width
     - Side
     - Use
   * - ``clk``
     - in
     - 1
     - west
     - fabric clock
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronized reset, registered again inside
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - west
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - west
     - scan chains (outputs tied low until stitched)
   * - ``tick``
     - in
     - 1
     - west
     - watchdog tick, one cycle per tick
   * - ``cfg_valid``, ``cfg_domain``, ``cfg_weight``, ``cfg_watchdog``
     - in
     - 1, 3, 4, 16
     - west
     - weight and watchdog time of one domain
   * - ``bin_valid``, ``bin_domain``, ``bin_entry``
     - in
     - 1, 3, 128
     - west
     - bank bus: one queue entry, REL or CAS128 beat per cycle
   * - ``bdq_valid``, ``bdq_release``, ``bdq_domain``, ``bdq_triple``
     - out
     - 1, 1, 3, 1
     - west
     - notice to the ingress: release place free (``bdq_release`` = 1), or
       entries dispatched (3 if ``bdq_triple``, else 1)
   * - ``bout_valid``, ``bout_lane``, ``bout_flit``
     - out
     - 1, 1, 140
     - east
     - dispatch to the crossbar
   * - ``bcr_credit``
     - in
     - 2
     - east
     - one dispatch credit returned for each lane
   * - ``brel_valid``, ``brel_domain``, ``brel_set``, ``brel_way``
     - in
     - 2, 6, 8, 4
     - east
     - up to two releases per cycle. Slot ``k`` carries lane ``k``'s release
       in bits ``[3k+2:3k]``, ``[4k+3:4k]`` and ``[2k+1:2k]``

.. list-table:: ``amo_fop``
   :header-rows: 1
   :widths: 34 7 8 8 43

   * - Port
     - Dir
     - Width
     - Side
     - Use
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - west
     - as in ``amo_bank``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - west
     - scan chains
   * - ``linL_valid``, ``linL_flit``
     - in
     - 1, 142
     - west
     - lane input flit
   * - ``linL_credit``
     - out
     - 1
     - west
     - one lane input place freed
   * - ``lrelL_valid``, ``lrelL_bank``, ``lrelL_domain``, ``lrelL_set``,
       ``lrelL_way``
     - out
     - 1, 2, 3, 4, 2
     - west
     - release of a line held by a fetch-op or CAS128
   * - ``rspL_valid``, ``rspL_flit``
     - out
     - 1, 128
     - west
     - answer flit toward ``mrspL``
   * - ``rspL_credit``
     - in
     - 1
     - west
     - one place freed in the merge
   * - ``llcqL_*``, ``llcrL_*``
     - as the top
     - as the top
     - east
     - LLC ports with their port flops

Internal formats
================

.. list-table:: Queue entry, also the bank bus payload (128 bits)
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     -
   * - [10:4]
     - core
     -
   * - [18:11]
     - tag
     - the core's tag
   * - [56:19]
     - line
     - ``addr[43:6]``
   * - [59:57]
     - word
     - ``addr[5:3]``
   * - [123:60]
     - operand
     -
   * - [127:124]
     - zero
     -

A CAS128 beat takes one whole entry, with the 128-bit value in bits [127:0].
The domain travels beside the entry on ``bin_domain``. The 16-byte address of
a read is ``{line, word[2:1]}`` and ``addr[3]`` is ``word[0]``.

.. list-table:: Dispatch flit, bank to crossbar (140 bits)
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - [127:0]
     - entry
     - queue entry or CAS128 beat
   * - [129:128]
     - way
     - lock way held by the request
   * - [133:130]
     - set
     -
   * - [136:134]
     - domain
     -
   * - [139:137]
     - kind
     - 0 OP (fetch-op or CAS128 head holding a way), 1 DATA (CAS128 beat),
       2 LOCK_OK, 3 REL_OK, 4 REL_ERR, 5 TIMEOUT, 6 BARRIER

The two DATA beats follow their head in the next two cycles, from the same
bank to the same lane. The lane input flit (142 bits) is ``{bank[1:0],
dispatch flit}``. In a REL_OK or REL_ERR flit the entry's operand field is
zero. A release is ``{bank, domain, set, way}`` (11 bits) and names one way of
one lock row.

.. list-table:: In-flight entry header (flops)
   :header-rows: 1
   :widths: 28 12 60

   * - Field
     - Bits
     - Use
   * - opcode, domain, core, tag
     - 4, 3, 7, 8
     - the answer
   * - bank, set, way
     - 2, 4, 2
     - the release
   * - word
     - 3
     - which half is operated on and written back
   * - valid, returned
     - 1, 1
     - entry in use, LLC data seen

.. list-table:: Barrier SRAM row (34 bits)
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - [7:0]
     - count
     - arrivals so far in this generation
   * - [33:8]
     - generation
     -

Ingress
=======

Each request port has an input flop and an input buffer with one place per
credit. Head flit bits [159:130] are not sampled. The ingress decodes the head,
makes the error checks, hashes the line to its bank and then does one of three
things. It answers at once (RETRY, ERROR and configuration), passes a REL to
its bank, or passes a queued request to its bank. The queue entry has no lane
field, so the bank computes the lane from the entry's line.

For each (bank, domain) it keeps an entry counter of 0 to 16 and a release
count of 0 to 7. An entry counter rises when a request is admitted and falls
by 1 or 3 on the bank's dispatch notice. A release count rises when a REL is
passed on and falls by 1 on the bank's release notice. A REL is passed on
while its count is zero, for its domain's own place in the bank, or while the
bank's counts above one add up to fewer than ``RELEASE_SHARED``, for a shared
place (`Release places`_). A notice takes effect in the cycle after
it arrives. The ingress holds each domain's limit, weight and watchdog time,
and sends a written weight and watchdog time to all banks on the ``cfg_*``
bus. A limit written in cycle ``t`` applies from cycle ``t + 1``.

When the ingress takes a head from each port in one cycle, port 0's goes first
for the limit check, the release places and the order on the bank bus. When
both ports contend for the last staging place or the last answer place, or
both carry a configuration request, a favoured port goes first, and the favour
alternates every cycle.

Decode stalls whenever the answer buffer lacks a place for a possible answer.
It does not wait for the limit check, so while the mesh withholds response
credits a request that would be admitted waits too.

A staging buffer of two entries per bank absorbs two same-cycle requests to
one bank, and each bank bus carries one entry per cycle. A CAS128 head is
decoded only when both its data flits are in the input buffer. Its three
entries then go onto the bank bus in consecutive cycles. A CAS128 never shares
its bank with the other port's request in one cycle, so that request waits in
its input buffer for a cycle.

Bank
====

Pending queues
--------------

Each bank keeps eight circular queues of 16 entries, one per domain, in two
128x64 SRAMs. The row is ``{domain, slot}`` and each SRAM holds one half of
the entry (bits [63:0] and [127:64]). The queues take one enqueue and one
dequeue per cycle. An entry that arrives at an empty queue with a free head
entry goes straight into the head buffer.

Head buffers
------------

Each domain has ``HEAD_DEPTH`` head entries in flops, refilled from its queue
in order. Only the oldest entry, the head, can be granted. Each new head entry
reads its lock row once when it arrives, so its lookup is done by the time it
becomes the oldest. A queue read into a head entry starts only for an entry
that is free at the start of the cycle (decision 7 of `Decisions`_).

Refilling a head entry from the queue takes 4 cycles. With ``HEAD_DEPTH`` = 2
a domain is granted about once every two cycles in one bank, and with
``HEAD_DEPTH`` = 1 once every four cycles. The bank as a whole grants one
request per cycle across its domains.

A CAS128's beats stay in the queue and never enter the head buffer, and refill
stops behind a CAS128 head until its beats have left. When the head is ready
and not blocked, its first beat is copied into the bank's one staging
register, straight from the bus when the head bypassed the queue and otherwise
from the queue. The copy stays queued, so another domain may take the register
from a CAS128 head that has become blocked since. The second beat is read from
the queue in the cycle before it enters the dispatch register, and that read
goes ahead of refills. A CAS128 head is eligible only when its first beat is
staged.

Lock table
----------

Each bank has a lock row for every ``{domain, set}``, 128 rows of four ways.
The 32-bit tags are in two 128x64 SRAMs (ways 0 and 1 in one, ways 2 and 3 in
the other), written only at allocation with a mask of one way. The valid bit
and the kind (explicit lock or fetch-op in flight) of all 512 ways are flops,
so a release is a flop clear and any number of releases fit in one cycle.

A lookup reads the row and compares the four tags with the line's tag. A
tag is written into the SRAM in the cycle after its grant, from a register, so
the compare also takes in the allocations of its domain made in the cycle
before its read, in its read cycle and in its compare cycle. That gives the
same result as the plan's write at the grant with a two-deep bypass of
``{set, way, tag}``. The result is registered as one match bit per way. After
that, every allocation of the domain updates it: an allocation of the line
sets that way's bit, and an allocation of another line clears it. The valid
bits are applied live at the grant, so a way released since the lookup counts
as a miss.

This is how the bank meets decisions 1 to 4 of `Decisions`_. The live valid
bits at the grant take the place of the valid check in the compare cycle and
give the same result.

A head is blocked when it hits a valid way, or when it misses and no way that
it may take is free. An ACQ may take a way only while fewer than three ways of
its row hold explicit locks, also after its hit way was released (decision 4).
A grant allocates the lowest free way.

Release places
--------------

Each bank holds its RELs in one ring of ``RELEASE_PLACES`` = 14 places, in
arrival order: one of each domain's own, so that a holder can always
release, and ``RELEASE_SHARED`` = 6 that the domains share. The ingress
passes a REL on only to a free place (`Ingress`_), so the ring never
overflows. A place keeps the line's tag, set and lane, the domain, the core
and the transaction tag.

The oldest REL that has not read its lock row reads it with the same bypass
as a head (decision 5), so it sees an ACQ of its line granted in its compare
cycle; an arriving REL with none ahead of it goes straight to the read port.
Head and REL lookups alternate on the read port when both wait. A REL that
hits a valid explicit way clears the way's valid flop in the cycle after its
compare and dispatches as REL_OK; otherwise it dispatches as REL_ERR. The
compare bypasses a clear that is decided but not yet written: a REL that
compares in the cycle of a pending clear of its row does not see that way,
so of two RELs of one line that compare in consecutive cycles the second
dispatches as REL_ERR. The
answers dispatch in arrival order. While the oldest looked-up REL waits for
the dispatch register or for its lane's credit, no grant is dispatched, so no
ACQ of a released line leaves ahead of its REL's answer (decision 6). The
dispatch frees the place and sends the release notice to the ingress.

A place is held 6 cycles at idle, from the REL's head on ``mreqN`` to the
cycle in which the ingress sees the notice. The 7 places that one domain can
hold in a bank therefore take its RELs to that bank at one per cycle, as fast
as the bank bus brings them.

Scheduler
---------

A domain is eligible when its head is valid and not blocked, and its lane has
a dispatch credit. A CAS128 head also needs its first beat staged and three
credits.
Barrier heads are never blocked. One domain is granted per cycle by weighted
round robin. The weight is the number of consecutive grants that a domain may
take while other domains are eligible:

- The scheduler keeps a current domain and the number of grants it has taken
  in a row. After reset these are domain 0 and zero.
- If the current domain is eligible and has taken fewer grants than its
  weight, it is granted again. The weight is read in every cycle, so a new
  weight applies to the run in progress.
- Otherwise the first eligible domain after the current one, in increasing
  order and wrapping, is granted and becomes current with one grant. If no
  other domain is eligible, the current one is granted and its count restarts
  at one.

A grant allocates a way (for ACQ, fetch-ops and CAS128), writes its tag and
moves the head through an 8:1 select into the dispatch register. The bank
dispatches one flit per cycle. A CAS128's beats come first, then REL answers
and TIMEOUTs, which take turns, and then a grant, so a REL answer goes ahead
of a grant in the same cycle (decision 6 of `Decisions`_). Each dispatch costs
one lane credit. A grant or TIMEOUT sends the dispatch notice.

Release and grant loop
----------------------

A line released in cycle ``t`` can be granted in cycle ``t + 1``. The loop
runs in one cycle from the registered hit way and the live valid bits through
blocked, eligible, round robin and grant to the way allocation and the valid
update. A REL's release is the cycle after its lookup's compare.
A lane's release is the cycle in which it reaches the bank's east input
register. The 8:1 select shares the loop's cycle but is not part of the loop,
and the lock-row compare is registered in the cycle before.

At the bank's pins, a release on ``brel`` in cycle 0 is in the east input
register in cycle 1, clears the valid flop, and the waiter's grant is on
``bout`` in cycle 3. An uncontended request on ``bin`` in cycle 2 of the cycle
plan is on ``bout`` in cycle 6. At the mesh response pins, the waiter's answer
follows the REL's answer by one cycle (``release_to_grant_cycles``).

Watchdog
--------

Each domain has a 16-bit counter of ticks while its head is blocked, cleared
whenever the head is not blocked. When it reaches the domain's watchdog time
the head dispatches as TIMEOUT and leaves its queue, with its beats for a
CAS128. A head whose count has reached the watchdog time times out even if
its line is released before the TIMEOUT takes the dispatch register.

Crossbars
=========

The forward crossbar takes the four banks' dispatches to the two lanes by the
lane bit. Each lane takes one flit per cycle, picks banks in round robin, and
stays on one bank for a CAS128's three flits. Each (bank, lane) has a FIFO
with one place per dispatch credit (``LANE_CREDITS``). Every dispatch is
written into its FIFO, and the round robin and the select read only the
crossbar's registers, so a flit on ``bout`` in cycle 6 of the cycle plan is in
the lane register in cycle 8. A credit returns to the bank in the cycle after
its flit leaves the FIFO. A dispatch credit therefore comes back 5 cycles after
the grant that took it, and the 5 credits of each (bank, lane) let one bank
send one flit per cycle to one lane. Each lane input has ``FOP_IN_DEPTH`` credits, which come back 3 cycles
after the flit that took them, so each lane takes one flit per cycle. These
internal credit counters, like the merge's, start full when their partition
leaves reset. The return crossbar carries each lane's release to its bank, two
per cycle.

Fetch-op partition
==================

Lane ``L`` serves LLC port ``L`` and answers toward mesh response port ``L``.

In-flight table
---------------

The table has 64 entries and the LLC tag is the entry index. Lane ``L`` owns
entries ``32L`` to ``32L + 31``, and a CAS128 takes an even entry. An entry is
allocated when an OP flit enters the lane register and freed when its last
write-back beat is queued and its answer written. The lane input waits when
the lane has no free entry (or no free even entry for a CAS128).

Operand SRAMs
-------------

Each lane has a 64x64 SRAM with two words per entry (row ``{entry[4:0],
word}``). Word 0 holds a fetch-op's operand. Words 0 and 1 hold a CAS128's
compare value. A third 64x64 SRAM holds the swap value of CAS128s, row
``{entry[5:1], word}``, and is shared by the lanes. Each SRAM does at most one
write and one read per cycle, so a 128-bit beat is written over two cycles and
the lanes take turns on the shared SRAM, alternating when both want it.

ALU lanes
---------

Each lane has a 64-bit adder, the logic operations, signed and unsigned
compares for min and max, swap, and a 128-bit equality compare for CAS128.
The lane operates on the half of the returned 16 bytes that ``word[0]``
selects.

LLC command queue
-----------------

Each lane keeps its LLC commands in ``LLC_CMD_DEPTH`` places, in two queues
in order of arrival: one for reads and one for write-back beats. When a read is
queued it also reserves places for its beats (one, or two for a CAS128), which
it keeps until those beats leave. A new read waits when no places remain. So
the lane input waits rather than the queue hanging. The release of a
fetch-op's or CAS128's line is sent when its last beat is queued. When a read
and write-back beats enter the queue in the same cycle, the read counts as
older.

A flit carries the oldest beat and the oldest read. The read goes only when no
older beat stays behind, so a read never leaves ahead of an older beat. A beat
may leave ahead of an older read, in an earlier flit or in the same one, where
the LLC applies the beat first. That read is always of another line. The
beat's line stays held until the beat is queued, so no request to that line
was granted before, and the read was queued at its grant. Each read notes how
many beats were queued before it, and each flit needs an ``llcqL`` credit. At
one fetch-op per cycle every flit carries a read and a beat, also after an LLC
credit stall, so the lane keeps pace with its LLC port.

LLC returns
-----------

A return goes into a return buffer of ``FOP_IN_DEPTH`` places, the port flop
included, with one place per ``llcrL`` credit, bypassed when empty. It leaves
when the lane's answer buffer has room for its answer (one flit, or two for a
CAS128) and its operand reads can be done. A CAS128 return takes two cycles of
operand reads. A credit is issued for each free place, so no return is
dropped. It is held back during the second operand-read cycle of a CAS128 and
while the answer buffer is short of room, so a stalled response port holds
back only the LLC's returns.

A CAS128's read goes to the LLC with its head flit, so its return can arrive
before the lane holds its swap value. The return then waits for the swap
value, and its first answer flit must still reach the pins in cycle 6 of the
cycle plan.

Each lane has three answer buffers. Answers of LLC returns wait in one of
``REPLY_BUF_DEPTH`` places. Lock, REL and TIMEOUT answers wait in one of
``ANSWER_BUF_DEPTH`` places, and barrier answers in another of the same size,
so a lock answer and a barrier answer can arrive in one cycle. Fetch-op
answers reach the port about 10 cycles after the lane input, while lock and
barrier answers take 1 to 3, so at one request per cycle the fetch-op answers
queue behind the others. The reply buffer's 8 places hold that backlog, and
the ALU never waits for the port. When answers of the LLC buffer and of the
other two wait together, the two groups take turns at the lane's response
port, and lock and barrier answers take turns between themselves. No answer
leaves between the two flits of a CAS128, and a CAS128's first flit leaves
only with two of the merge's credits, so its second flit always follows in
the next cycle. Answers of different buffers leave in no defined order (Order
and isolation).

A TIMEOUT of a CAS128 answers with one flit. The banks never send the
following flits, and the lane handles them so that it cannot hang. It drops a
DATA flit with no CAS128 waiting for it and a flit of dispatch kind 7, and
returns their credits. An OP flit whose opcode is neither a fetch-op nor
CAS128 writes the old value back and answers OK.

Barrier unit
------------

The barrier counters are in one 256x34 single-port SRAM, row ``{domain,
barrier}``, behind a write-back cache of one row per domain in flops. An
operation on the cached row takes one cycle. A miss writes the cached row back
if it is dirty, then reads the new row, one cycle each. Both lanes share the
unit, which takes one operation per cycle and alternates between lanes when
both have one. Each lane hands its barrier operations to the unit through a
queue of two places, bypassed when empty, so a barrier operation leaves the
lane input while the unit serves the other lane. After reset the cache is empty and a sweep writes zero to all
256 rows, one per cycle, before the first barrier operation is served.

The barrier run measured 1.0000 answers per cycle for arrivals at one cached
barrier and 0.5006 for one domain alternating between two barriers
(``barrier_cached_rpc`` and ``barrier_alternating_rpc``, ``+test=barrier``).

Response merge
==============

``u_rsp`` takes lane ``L``'s answers through a register in the west strip to
``mrspL``. Each lane has ``RSP_BUF_DEPTH`` credits toward the merge. Answers
from the ingress wait in one buffer of ``ANSWER_BUF_DEPTH`` places shared by
both ports. In each cycle, each port
sends its lane's answer if it has one and a mesh credit, and otherwise the
oldest ingress answer, if any. Lane answers never wait for ingress answers.
The first flit of a CAS128 answer leaves only when the port holds two mesh
credits. ``u_fop`` sends the second flit in the cycle after the first (LLC returns),
so it is in the merge in the next cycle, and the two flits leave in
consecutive cycles. The merge therefore never looks at the lane's input in the
cycle it arrives. The testbench's model fails any run in which a CAS128
answer's second flit does not leave the mesh port in the cycle after its
first. The top's bench sees only the top's ports, so it does not hold
``u_fop``'s own port to the rule: in a trial with the rule taken out of
``u_fop``, all its runs still passed. The partition bench
(``tb/amo_fop_tb.sv``) drives ``amo_fop`` at its own pins, keeps exactly
one response credit free for spells, and fails any CAS128 answer whose
first flit leaves with fewer than two credits or whose second flit does not
follow in the next cycle; it fails with the rule taken out.

The partition bench is the fetch-op partition's own bench in its sign-off
(``designs/amo_fop.json``, runs in ``tb/amo_fop_runs.txt``). Its
``+test=workload`` run gives the partition the traffic that the top's
workload run gives it at its pins: 72 single probe requests, 3300 cycles of
one flit per cycle on each lane in the top's mix, 2300 cycles of fetch-ops
alone, and LLC round trips of 1 to 4 cycles (``make fop-traffic`` tabulates
both side by side). Its ``+test=reset`` run takes eight reset cases: from a
random start, an LLC stall of 80 cycles right after reset that fills each
lane's command queue with 8 reads, and resets in mid-traffic, inside a
CAS128, inside a CAS128 answer, of 2 and 3 cycles, and inside the barrier
sweep. The partition's power is taken from its workload run
(``runs/fop_bench.rst``).

Cycle plan
==========

Cycles count pin to pin: a flit on the input pins in cycle 0 shows on the
output pins in the cycle given. Each row is a register.

.. list-table:: Request to LLC read, uncontended
   :header-rows: 1
   :widths: 80 20

   * - Register
     - Cycle
   * - mesh port flop (``u_ing``)
     - 1
   * - decode, hash, limit check
     - 2
   * - staging, bank input register
     - 3
   * - queue bypass into head entry, lock-row SRAM read
     - 4
   * - tag compare with allocation bypass, registered hit
     - 5
   * - eligible, round robin, grant, way allocation, 8:1 select: dispatch
       register
     - 6
   * - crossbar FIFO register (``u_xbar``)
     - 7
   * - round robin and 4:1 select from the FIFO registers, in-flight
       allocation: lane register
     - 8
   * - ``llcqN`` port flop, read on the pins
     - 9

.. list-table:: LLC data to mesh response
   :header-rows: 1
   :widths: 80 20

   * - Register
     - Cycle
   * - LLC port flop (``u_fop``, east edge)
     - 1
   * - operand read, header
     - 2
   * - ALU: write-back, release and response registers
     - 3
   * - register in the west strip
     - 4
   * - ``mrspN`` port flop, answer on the pins
     - 5

The request path takes exactly the specification's 9 cycles, so no cycle can
be added to it. The response path leaves one cycle of slack against its limit.
A CAS128 counts from its second data flit, since its head is decoded only
then. A CAS128 return reads its operands in cycles 2 and 3, so its first
answer flit is on the pins in cycle 6 and its second in cycle 7.

Clocks, resets and test
=======================

Clock distribution
------------------

One ``clk`` tree reaches every flop and both clock pins of every SRAM. The
partitions' ``clk`` pins face the top's tree trunks in the west and crossbar
strips. ``ref_clk`` drives only ``u_tick``. There a prescaler toggles a flop
once per tick, a two-flop synchronizer brings the toggle into ``clk``, and an
edge detector, reset by the ``clk`` reset, makes a one-cycle tick pulse, which
a top register sends to the banks. The synchronizer's first stage is the only
flop that samples a signal of the other clock.

Resets
------

``u_rst`` has one reset synchronizer per clock, with asynchronous assert and
release over two flops, bypassed by ``test_mode``. These are the only flops
with an asynchronous reset. Every other flop has a synchronous reset, since
ASAP7's scan flops have none. The synchronizer's output falls at once when
``rst_n`` falls, so the top registers it once more for each partition, and
the raw reset ends at the top's own flops. Each partition registers its
reset input again, and each group of gated flops has a local reset register
beside it. A partition therefore leaves reset one ``clk`` cycle after the
top's units. That is safe: the first request reaches a bank no sooner than
three cycles after the ingress leaves reset (its first credit, the mesh's
flit, and the ingress stages), and every unit that sends to a partition on
credits waits for the partition's first credit. The reset run's access in
the first cycle after reset passes with it.

Clock gating
------------

Register groups with a common enable are clock-gated with the kit's ICG cell
behind a wrapper: head buffers, queue-side registers, in-flight headers and
configuration. Each gate's enable is the functional enable ORed with the local
reset, so reset reaches every gated flop. The gate's test enable is
``scan_en``, so every gate is open in ``shift``.

Scan
----

Every flop is a scan flop in one of the 24 chains that the scan chain table
gives, four in each partition, three for the top's ``clk`` logic and one for
its ``ref_clk`` logic. The exceptions are the reset synchronizers' flops,
whose asynchronous reset ASAP7's scan flops lack, and the tick synchronizer's
first stage (``u_tick.u_sync.first_stage``). No chain crosses a clock or
starts on a synchronizer's first stage. Each partition's
RTL declares its scan ports. Flops are swapped to scan flops after the
floorplan and stitched by location after global placement.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 20 38

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Timed
   * - ``func``
     - 0
     - 0
     - ``clk`` at its revision's frequency
     - port budgets, setup and hold at SS and FF
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz
     - every port at the shift budget, setup and hold

Power grid
----------

Static IR drop is at most 2.5% per rail from the block's supply pins to any
cell, with 1.5 mW per SRAM. It is planned as at most 1.5% at the top, to the
partitions' pins, and 1.0% inside each partition. Each level's sign-off holds
2.5%, and a script of the project adds the two.

Each partition has rails on M1 and M2, M5 and M6 straps at a 5.4 um pitch
(M5 at 2.16 um over its SRAMs) and its supply pins on M6. The top has rails on M1 and M2, M5 straps at a 2.7 um pitch and M6
straps at 5.4 um in its strips and channels, M7 straps 0.544 um wide at
10.8 um over the whole die, and M8 straps 2.0 um wide at 10.8 um, where its
supply pins are. M7 joins the partitions' M6 pins. The west strip draws about
3.6 W/mm2, which sets the M5 pitch there.

Bench runs and figures
======================

The top-level testbench ``tb/stoat_tb.sv`` runs once for each entry below and
checks every answer and every LLC write-back against the reference model.
Its mesh and LLC neighbours have random latency and credit stalls unless a run
says otherwise. A figure is printed as ``FIGURE name value``.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Run
     - Content
     - Review rows
   * - ``+test=workload``
     - sustained mixed load with ACQ/REL pairs that share (bank, domain)s,
       latency probes
     - R1, C1
   * - ``+test=isolation``
     - victim domain alone, then beside a domain that hammers one lock;
       scheduler weights; single requests of two domains answered within
       100 cycles while six domains keep bank 0 granting every cycle
       (refill turns); a weight written 15 and 1 in turn during a backlog
       (weight change)
     - R5, C2
   * - ``+test=opcodes``
     - every opcode and error answer, CAS128 match and mismatch,
       configuration write and read
     - R6
   * - ``+test=ordering``
     - one line on both ports in one cycle and back to back, CAS128 and
       fetch-ops on one line with LLC credit stalls, back-to-back CAS128
       returns on both lanes, the lanes taking turns at the swap store, the
       swap store at its limit (below), a fetch-op to a line locked by its
       own domain that refills into an empty head while another domain's
       REL takes the lock-row lookup port (lock wait after a lost lookup)
     - O2, O3, O4, L5, R1
   * - ``+test=limits``
     - limits 1, 2, 15 and 16 with CAS128 on both ports, a limit lowered in
       traffic, RETRY
     - O5, L4
   * - ``+test=release``
     - REL behind a full queue, release to grant, three explicit locks in
       one set in each of the four banks; RELs of one bank and domain 1 to 5
       cycles apart, in trains of 12 at one per cycle, and two in one cycle
       (release places, release train, release buffer); two RELs of one
       held line in one cycle on both ports and one cycle apart on each
       port, in every bank and lane, one OK and one ERROR each (release
       twice); a bank's ring
       filled by one domain while a mesh port's answers are held: 28 RELs
       admitted (own place, 6 shared, 21 answers in the buffers behind the
       dispatch register), the 29th RETRY, another domain's first REL
       admitted into its own place and its second RETRY, then every answer
       in order (release ring)
     - O1, L2, R3, C1, C3
   * - ``+test=watchdog``
     - TIMEOUT of a blocked head in bank 1 and in bank 0, REL answers and
       TIMEOUTs of one bank taking turns at a lane after its LLC credits
       return, each domain timed by its own watchdog time in all four banks
       (domains 0 and 1 at 2 and 6 ticks, written in that order), all eight
       domains written 2 to 16 ticks in steps of 2 and each timed in all
       four banks (watchdog every domain)
     -
   * - ``+test=barrier``
     - cached and alternating arrivals, participant counts, count zero
     - B5, R6
   * - ``+test=credits``
     - credits withheld on every interface, RETRY load with response credits
       withheld, the LLC command queue full, LLC returns out of order on each
       lane (below)
     - L1, R2
   * - ``+test=reset``
     - random start then reset, reset in mid-traffic with the neighbours
       reset too, a request in the first cycle after reset, ``test_mode``
       raised inside a reset (the synchronizers bypassed, first credits 2
       cycles sooner)
     - L3, R4
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random mix with random latencies and stalls
     - R2

.. list-table:: Figures
   :header-rows: 1
   :widths: 26 14 60

   * - Figure
     - Limit
     - Definition
   * - ``req_per_cycle``
     - at least 1.999
     - Request head flits accepted at ``mreq0`` and ``mreq1`` together,
       divided by the window's length in cycles. The window is at least
       2,000 cycles of the workload run in steady state, from 200 cycles
       after the first request.
   * - ``req_to_llc_cycles``
     - at most 9
     - Worst, over the probes, of the cycles from a fetch-op's head on the
       ``mreqN`` pins (cycle 0) to its read on the ``llcqN`` pins.
   * - ``llc_to_rsp_cycles``
     - at most 6
     - Worst, over the probes, of the cycles from the read data on the
       ``llcrN`` pins (cycle 0) to the answer on the ``mrspN`` pins.
   * - ``release_to_grant_cycles``
     - at most 1
     - Worst, over the release run's measurements, of the cycles on one
       ``mrspN`` port from a REL's OK answer to the OK answer of the ACQ of
       the same line that was waiting as its queue's head. The one-cycle loop
       makes it 1.
   * - ``victim_alone_rpc``
     -
     - The victim domain's OK answers at the ``mrspN`` pins, divided by the
       window's length, over a window of at least 2,000 cycles with the
       other domains idle.
   * - ``victim_hammer_rpc``
     - at least 0.999 of ``victim_alone_rpc``
     - The same, with the same victim traffic and window length, while a
       second domain hammers one lock.
   * - ``barrier_cached_rpc``
     - at least 0.99
     - Barrier answers per cycle over at least 200 arrivals of one domain at
       one barrier, from the first answer to the last.
   * - ``barrier_alternating_rpc``
     - at least 0.49
     - The same, with the arrivals alternating between two barriers.

Workload run. Both ports send a head flit in every cycle of the window. The
requests are one-flit requests only, since a CAS128 takes three flit cycles
of its port. At least half are fetch-ops, and the rest are ACQ and REL pairs
and barrier operations. Each bank has one lock domain with 8 locks of its
own lines, and a holder sends its REL 0 to 2 cycles after its ACQ's OK, so
RELs of one (bank, domain) follow each other within 6 cycles (at least 100
in the window, or the run fails). Their lines are spread evenly over the four banks and
the two lanes, with each port sending to both lanes in turn. The LLC model
answers in 1 to 4 cycles and the neighbours return every credit in the next
cycle. The run fails if any request in the window is answered RETRY, so every
counted request is served. The probes are at least 16 single fetch-ops, sent
one at a time with the block otherwise idle and every credit held by its
sender, over all four banks and both lanes.

Isolation run. The victim domain sends one fetch-op per cycle on ``mreq1``,
all to lines of lane 0 spread over the four banks, so its answers fill
``mrsp0``. The hammering domain holds one lock and sends an ACQ of that line
on ``mreq0`` in every cycle. Its queue fills to its limit and the rest of its
requests draw RETRY, which must leave on ``mrsp1``.

The isolation run's LLC model and credits behave as in the workload run.

Release run. The measurement is made with no other traffic on that lane and
with the mesh holding response credits.

Swap store at its limit (``ordering``). Each port sends 60 CAS128 to its own
lane, each head with one credit and its data flits as credits come, with an
LLC answering in 2 cycles. CAS128 ``i`` of port ``p`` goes to bank
(``i`` + 2\ ``p``) mod 4, from any domain. Each CAS128 writes two words into the shared swap
store, which takes one write per cycle, so the store bounds the two lanes
together at 0.5 CAS128 per cycle. The case fails under 0.44 CAS128 per cycle
together (88% of that bound); the rate counts from the first answer to the
last. The model checks every answer, write-back beat and word.

LLC returns out of order (``credits``). On each lane in turn, the LLC model
holds the returns of 15 fetch-op reads, then answers the odd tags and keeps
the even ones, and three CAS128 follow while the even reads stay open. The
CAS128 must take three even tags of the lane, the highest above entry 15,
since entries are allocated lowest free first. The model checks every answer
and beat once all returns go.

Partition bench. ``tb/amo_fop_tb.sv`` tests ``amo_fop`` alone, at the pins
that the top never drives freely: both lanes' inputs at the credit rate with
CAS128 heads back to back, the LLC side with latency from 1 to 20 cycles and
withheld credits, and the response side with spells of one free credit. It
checks every answer flit, LLC read, write-back beat and release against the
reference model's arithmetic and word store, and the CAS128 pair rule at
the partition's response port. It runs with eight seeds, two of them from
random register states. The sign-off of ``amo_fop`` counts it for coverage
and mutants as an extra bench, which a release does not count.

Sizes
=====

.. list-table:: Cells and SRAMs (the requirements' estimates)
   :header-rows: 1
   :widths: 30 14 16 40

   * - Level
     - Copies
     - Cells each
     - SRAMs each
   * - ``amo_bank``
     - 4
     - 21,000
     - four fakeregfile_128x64 (two queue, two lock table)
   * - ``amo_fop``
     - 1
     - 20,000
     - three fakeregfile_64x64 (operands), one fakeram7_256x34 (barriers)
   * - top logic
     - 1
     - 12,000
     -
   * - total
     -
     - about 116,000
     - 20

``HEAD_DEPTH`` moves the size most. It is planned at 2 and may be set from 1
to 4. Each entry adds 1,024 flops to a bank (eight domains of 128 bits) and
widens the refill select. The first synthesis counts the cells with 2, and
``HEAD_DEPTH`` is then set to the value that comes nearest the estimates.

The placed size, against the estimates above (Stoat-AMO requirements, item 2: Size), counts
standard cells without SRAMs, partition instances, taps, fill and decap.
Synthesis is that of release 1.3's RTL (``6a31072``); placed cells are
those of layout L8 for the partitions and L9 for the top, by kind and
adding stage in ``runs/cell_breakdown.rst``:

.. list-table:: Placed size (layouts L8 and L9)
   :header-rows: 1
   :widths: 26 14 15 15 15

   * - Level
     - Estimate
     - Synthesized
     - Placed
     - Placed / estimate
   * - ``amo_bank`` (each of 4)
     - 21,000
     - 22,883
     - 25,888
     - 1.23
   * - ``amo_fop``
     - 20,000
     - 32,266
     - 37,608
     - 1.88
   * - top logic
     - 12,000
     - 33,200
     - 50,440
     - 4.20
   * - total
     - about 116,000
     - 156,998
     - 191,600
     - 1.65

Why the design is larger than estimated, by weight:

- Flops. The buffer depths of ``stoat_pkg`` (below) fix the registers:
  12,388 flops at the top (crossbar FIFOs, ingress and response buffers)
  and 12,593 in the fetch-op partition, against 5,392 in a bank. Synthesis
  exceeds the estimates mostly there. Scan flops take 25% more area than
  the plain flops that they replace.
- Design repair: 20,152 cells, 12,631 of them at the top: 9,993 from its
  timing-driven global placement, driving the scan-enable pins and the
  crossbar FIFOs' wide select gates, and 2,139 repeaters and slew buffers
  on its long wires at global route.
- Setup repair after the clock tree: 2,110 cells at the top, 739 in a
  bank, 511 in the fetch-op partition.
- Port buffers on nearly every port of each level: 1,056 at the top, 1,104
  in the fetch-op partition, 328 in a bank.
- Hold repair: 2,801 cells over the four banks (322 each), the fetch-op
  partition (643) and the top (870). The routed repair keeps 5 ps over the
  8 ps uncertainty (``runs/hold_1_1.rst``).

``HEAD_DEPTH`` stays at 2: at the first synthesis (``6e007a5``) the bank
was within 7% of its estimate (22,490 cells); the release places bring it
to 22,869 and the bypass of a pending clear to 22,883 (9.0% over). Nothing was cut or added to meet the estimates.

.. list-table:: Buffers (``stoat_pkg``)
   :header-rows: 1
   :widths: 28 10 62

   * - Parameter
     - Value
     - Reason
   * - ``MREQ_BUF_DEPTH``
     - 4
     - the credit round trip (Credits) and one spare place
   * - ``STAGE_DEPTH``
     - 2
     - two same-cycle requests to one bank
   * - ``LANE_CREDITS``
     - 5
     - the bank's credit round trip of 5 cycles, so that one bank can send
       one flit per cycle to one lane (a CAS128 needs three)
   * - ``RELEASE_SHARED``
     - 6
     - a REL holds its place 6 cycles at idle, so a domain's own place and
       6 shared ones take its RELs to one bank at one per cycle; the bank's
       die budget leaves room for no more (14 places in all,
       ``RELEASE_PLACES``)
   * - ``FOP_IN_DEPTH``
     - 4
     - one flit per cycle over the crossbar's credit round trip, and over the
       LLC's return credit round trip. Both buffers count their port flop as
       one place
   * - ``RSP_BUF_DEPTH``
     - 8
     - the round trip to the merge with a CAS128 answer's two flits waiting
   * - ``ANSWER_BUF_DEPTH``
     - 4
     - two ingress answers per cycle, one per request port, over the two
       registers to the port flops. Also each lane's lock and barrier answer
       buffers
   * - ``REPLY_BUF_DEPTH``
     - 8
     - the backlog of fetch-op answers behind lock and barrier answers at one
       request per cycle per lane (5 places used in ``+test=workload``)
   * - ``LLC_CMD_DEPTH``
     - 16
     - one fetch-op per cycle for an LLC round trip of up to 10 cycles
   * - ``LANE_ENTRIES``
     - 32
     - fixed by the architecture (64 entries, 32 per lane); the command
       queue binds first (below)
   * - ``MAX_LINK_CREDITS``
     - 15
     - the neighbours' credit counts on ``mrspN`` and ``llcqN``

Each lane holds a fetch-op's write-back reservation from cycle 8 of the
request path until its beat leaves after the return, that is for about 6
cycles plus the LLC's round trip. The same span bounds the in-flight entry.
The requirements give no LLC round trip. With 16 places a lane keeps one
fetch-op per cycle for an LLC round trip of up to 10 cycles. A slower LLC
slice lowers the fetch-op rate to 15 / (5 + round trip) per lane, 0.94 at 11
and 0.79 at 14, and a deeper queue would then be needed. The integration notes repeat this
figure for the LLC's designer.

Every open read keeps a place in the 16-place command queue, so a lane
holds at most 15 fetch-ops in flight. Entries are allocated lowest free
first and a CAS128 takes three even entries, so when the LLC answers out of
order a lane can reach entry 20 (bench case ``LLC out of order``, run
``credits``); entries 21 to 31 are never used. The command queue, not the
in-flight table, sets the longest LLC round trip at full rate. The
sign-off's mutants in the unused entries survive for that reason.

Floorplan
=========

The floorplan follows the Stoat-AMO architecture, Floorplan. The generator
``flow/floorplan.py`` sizes every level from its synthesized netlist each
time the netlist changes, so the figures below are rules and the sizes of a
given run stand in its record (``runs/placement.rst`` and
``build/LEVEL/floorplan/floorplan.rpt``).

Partitions
----------

Each partition's core holds its cells at the specification's utilization:
52% for ``amo_bank`` and 54% for ``amo_fop``, counting cells, taps and SRAMs
over the core. The cell area is the synthesized area plus the growth that
placement repair added in the first placement (6.9% in the bank, 5.6% in
the fetch-op partition). The bank is a slab about four times as wide as it
is high, because the four banks stack between the ingress strip and the
crossbar strip. Its bank bus, configuration bus, tick and notices enter on
its west edge, and its dispatch, credit and release pins sit at the middle
of its east edge. The queue SRAMs stand behind the input register and the
lock-table SRAMs beside the head buffers and the scheduler, with their pin
edges facing that logic. The fetch-op partition is a tall column. Its lane
inputs, releases and responses enter at the middle of its west edge, and its
LLC pins and port flops are on its east edge. Each lane's operand SRAM sits
beside its lane, the swap SRAM between the lanes and the barrier SRAM beside
the barrier unit. Every SRAM has a 1.08 um halo and 4 um of rows on its pin
edge for the hold buffers that its pins need. Partitions route signals to M6
and have their supply pins on M6.

Top
---

The top is a rectangle of about 1.5:1. From west to east it holds the
ingress and response strip with ``u_ing`` and ``u_rsp``, the four bank
slabs, the crossbar strip with ``u_xbar``, the fetch-op partition and a
4.32 um strip for the LLC port buffers. The strips are sized for their own
logic at 45%, because logic in a strip that is filled past the placement
density spills round the partitions, far from its pins. The two response
channels, between ``u_bank0`` and ``u_bank1`` and between ``u_bank2`` and
``u_bank3``, each carry one lane's responses westward (about 130 signals)
on M4 and M6 at half use, 18.2 signals per um, which gives 7.1 um plus a
repeater row, rounded to 8.64 um. The plain channels are 4.32 um, under the
12 um limit. Mesh pins are on the west edge, LLC pins on the east edge, and
``clk``, ``ref_clk``, ``rst_n``, ``test_mode`` and the scan pins on the south
edge, with ``clk`` facing the crossbar strip, where the tree's trunk enters
the partitions' clock pins. The top routes signals to M7 and joins the
partitions' grids from M7 and above. ``scripts/check_floorplan.py`` holds
each placed level to these rules.

The chip feeds the top from its own M9 straps, which run north to south
with each rail's straps 43.2 um apart (VDD from x = 21.6 um, VSS from
43.2 um), and every crossing with a top M8 strap of the same net is a feed
point. ``flow/power_sources.py`` lists these points, and the top's sign-off
configuration holds the same list. The 2.5% static IR drop is shared as
1.5% in the top, from the feed points to each partition's M6 pins, and
1.0% inside each partition, from its pins to its cells, so you add the two
levels' drops for each partition instance (``make ir-report``), and the
top's own cells may take the whole 2.5%.

Clock tree
==========

One ``clk`` tree reaches every flop and both clock pins of every SRAM. The
budget across the hierarchy is 595 ps of insertion delay from the top's
``clk`` pin and 100 ps of skew, in both revisions, at every corner. Each
partition spends about 250 ps of it inside, and the top's tree to the
partitions' clock pins and to its own flops takes the rest. The partitions
build their trees with LVT clock buffers, with the clock wires estimated on
M5, and with a skew bound so that the tree builder does not trade skew for
slack. Each SRAM clock pin gets a buffer of its own ahead of the tree, so the
builder balances it with the flops. The first routed bank reached 228.5 ps
mean insertion at SS with a 31.1 ps spread over its flops, and its SRAM clock
pins came 4 to 15 ps after the flops' mean (``runs/amo_bank_route_trial.rst``).
The top's tree and the figure across the hierarchy come with the top's clock
tree.

.. include:: model_check.rst

.. include:: design_review.rst
