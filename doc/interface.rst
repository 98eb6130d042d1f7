Stoat-AMO interface
===================

Stoat-AMO orders lock acquire and release, 64-bit fetch-ops, 128-bit
compare-and-swap and barrier arrivals for the lines of one quadrant of the
processor. Requests arrive from the mesh on two request ports, are served in
four banks and two fetch-op lanes, read and write their lines through two LLC
ports, and are answered on two mesh response ports. What follows is what you
see at the pins of the top level ``stoat_amo``, written so that you can check
the block from its ports alone.

Ports
-----

Every port except ``ref_clk``, ``rst_n`` and the scan and test pins belongs to
``clk``. Inputs are sampled by a flop on the rising edge of ``clk`` and outputs
are driven by a flop, so no path runs through the block from pin to pin. Flow
control is by credits in both directions, and no ready signal crosses the
boundary. ``N`` is 0 or 1.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 14 36

   * - Port
     - Dir
     - Width
     - Side
     - Budget (func)
     - Use
   * - ``mreqN_valid``
     - in
     - 1
     - west
     - 460 ps
     - request flit present
   * - ``mreqN_flit``
     - in
     - 160
     - west
     - 460 ps
     - request head or data flit
   * - ``mreqN_credit``
     - out
     - 1
     - west
     - 460 ps
     - one request buffer place freed
   * - ``mrspN_valid``
     - out
     - 1
     - west
     - 410 ps
     - response flit present
   * - ``mrspN_flit``
     - out
     - 128
     - west
     - 410 ps
     - response flit
   * - ``mrspN_credit``
     - in
     - 1
     - west
     - 410 ps
     - one mesh response place freed
   * - ``llcqN_valid``
     - out
     - 1
     - east
     - 510 ps
     - LLC request flit present
   * - ``llcqN_flit``
     - out
     - 128
     - east
     - 510 ps
     - read and write-back commands
   * - ``llcqN_credit``
     - in
     - 1
     - east
     - 510 ps
     - one LLC command place freed
   * - ``llcrN_valid``
     - in
     - 1
     - east
     - 510 ps
     - read data present
   * - ``llcrN_tag``
     - in
     - 6
     - east
     - 510 ps
     - tag of the read being answered
   * - ``llcrN_flit``
     - in
     - 128
     - east
     - 510 ps
     - 16 bytes of read data
   * - ``llcrN_credit``
     - out
     - 1
     - east
     - 510 ps
     - one LLC return place freed
   * - ``clk``
     - in
     - 1
     - south
     - clock
     - fabric clock
   * - ``ref_clk``
     - in
     - 1
     - south
     - clock
     - watchdog reference, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous
     - block reset, active low
   * - ``test_mode``
     - in
     - 1
     - south
     - 460 ps
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - south
     - 460 ps
     - scan shift enable, clock-gate test enable
   * - ``scan_in``
     - in
     - 24
     - south
     - 460 ps
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - south
     - 460 ps
     - scan chain outputs

A budget is the part of the cycle used outside the block. For an input it is
the latest arrival after the clock edge, and for an output the time that the
receiver needs before the next edge. Budgets count from the mean clock arrival
at the block's registers, hold for both directions of an interface and for
both revisions, and are met with a ``BUFx2_ASAP7_75t_R`` driving each input
and 5 fF on each output. In scan shift every port has 3 ns.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - Base revision
     - r978 revision
     - Scan shift
   * - ``clk``
     - 933 MHz, 1071.8 ps
     - 978 MHz, 1022.5 ps
     - 100 MHz
   * - ``ref_clk``
     - 100 MHz
     - 100 MHz
     - 100 MHz

The insertion delay from the ``clk`` pin to every flop and SRAM clock pin is
at most 595 ps, with at most 100 ps of skew, in both revisions. The mesh stops
and LLC slices beside the block are balanced to that figure. ``ref_clk`` times
only the watchdogs. One watchdog tick is 1 us (100 ``ref_clk`` cycles).

Credits
-------

A credit is one cycle in which the credit signal is high, and it stands for one
place in the receiver's buffer. A sender sends a flit only while it holds a
credit, and each flit costs one credit. A CAS128 request costs three (a head
and two data flits) and a CAS128 answer two.

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - Interface
     - Credits issued by
     - Count
     - Returned when
   * - ``mreqN``
     - the block
     - 4
     - the flit leaves the port's input buffer
   * - ``mrspN``
     - the mesh
     - 2 to 15, because a CAS128 answer's two flits leave together
     - the mesh frees a response place
   * - ``llcqN``
     - the LLC
     - 1 to 15
     - the LLC frees a command place
   * - ``llcrN``
     - the block
     - 4
     - the return leaves the lane's return buffer

The credit counters of these four interfaces start at zero on reset. Each
receiver issues its full count after its own reset ends, one credit per cycle.
The block's first ``mreqN_credit`` and ``llcrN_credit`` pulses come within 8
``clk`` cycles after its reset ends (see Reset), and the rest follow in the
next cycles. The block's logic leaves reset a few cycles after ``rst_n``
rises, because the reset is synchronized and registered again in each unit,
and it ignores a credit that arrives before then. So a neighbour issues its
``mrspN_credit`` only after it has seen the block's first ``mreqN_credit`` on
the same port, and its ``llcqN_credit`` only after the block's first
``llcrN_credit`` on the same port. The block issues those first credits only
when every credit counter behind the port is out of reset. The block counts up to 15 credits on ``mrspN`` and ``llcqN``, so a
neighbour must never hand out more. A valid flit that arrives without a credit
is a protocol error and its result is not defined. The block never sends
without a credit.

The request and return buffers are sized so that each port carries one flit
per cycle when the neighbour sends in the cycle after it receives a credit.
The round trip from a credit to the flit that uses it and back to the next
credit is 3 cycles, so one place is spare.

Addresses
---------

A request carries a 44-bit byte address ``addr``. The line is ``addr[43:6]``
(38 bits) and the 64-bit word within the line is ``addr[5:3]``. The line
decides where the request is served. The functions are in the package
``stoat_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Name
     - Definition
   * - lock tag
     - ``line[37:6]``, 32 bits
   * - bank
     - ``line[1:0]`` XOR every 2-bit group of the lock tag (``line_bank``)
   * - set
     - ``line[5:2]`` XOR every 4-bit group of the lock tag (``line_set``)
   * - lane
     - XOR of all 38 line bits (``line_lane``)

Bank, set and lock tag together give back the line (``line_from_hash``). A
line always uses the same lane, and lane ``L`` always uses LLC port ``L`` and
answers on mesh response port ``L``.

Mesh request flits
------------------

Every request begins with a head flit. A CAS128 head is followed by two data
flits, which are the next two flits with valid high on the same port. Cycles
without valid may come between them, but no other request's flit. The block
decodes a CAS128 only when both its data flits have arrived, so its cycle
counts start from its second data flit, and the requests behind it on that
port wait until then.

.. list-table:: Head flit, ``mreqN_flit``
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - [3:0]
     - opcode
     - operation, see Operations
   * - [6:4]
     - domain
     - isolation domain, stamped by the mesh
   * - [13:7]
     - core
     - requesting core, returned in the answer
   * - [21:14]
     - tag
     - the core's transaction tag, returned in the answer
   * - [65:22]
     - addr
     - byte address ``addr[43:0]``
   * - [129:66]
     - operand
     - 64-bit operand
   * - [159:130]
     - ignored
     -

.. list-table:: CAS128 data flits
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Meaning
   * - [127:0]
     - the compare value in the first flit, the swap value in the second.
       Bits [63:0] are the
       word at ``addr`` and bits [127:64] the word at ``addr`` + 8.
   * - [159:128]
     - ignored

.. list-table:: Configuration operand (opcode 14)
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - [4:0]
     - limit
     - queue limit in entries
   * - [11:8]
     - weight
     - scheduler weight
   * - [31:16]
     - watchdog
     - watchdog time in ticks
   * - [58:56]
     - target
     - domain whose fields are read or written
   * - [63]
     - write
     - 1 writes the three fields, 0 reads them

.. list-table:: Barrier operand (opcodes 12 and 13)
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - [4:0]
     - barrier
     - barrier number within the domain, 0 to 31
   * - [15:8]
     - count
     - participants (arrive only), 1 to 255

Operand bits that no table names are ignored.

Response flit
-------------

Every request gets exactly one answer of one flit, except a CAS128 that is
granted, which gets two. The second flit of a CAS128 answer follows the first
on the same port in the next cycle. The first leaves only when the port holds
two mesh credits.

.. list-table:: ``mrspN_flit``
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - [2:0]
     - status
     - 0 OK, 1 FAIL, 2 RETRY, 3 TIMEOUT, 4 ERROR
   * - [9:3]
     - core
     - the request's core
   * - [17:10]
     - tag
     - the request's tag
   * - [18]
     - second
     - 1 on the second flit of a CAS128 answer
   * - [21:19]
     - domain
     - the request's domain
   * - [25:22]
     - opcode
     - the request's opcode
   * - [63:26]
     - zero
     -
   * - [127:64]
     - value
     - as Operations gives it, zero for RETRY, TIMEOUT and ERROR

LLC flits
---------

A lane sends its reads in order and its write-back beats in order. A request
flit carries the lane's oldest write-back beat, its oldest read, or both. A
read never leaves ahead of a write-back beat that the lane queued before it,
so at the earliest it shares a flit with the last such beat. A write-back beat
may leave ahead of an older read, in an earlier flit or in the same one, and is
then always of another line. A read is addressed by its 16-byte address and a
6-bit tag. A write-back beat is addressed by the tag alone, and the LLC keeps
each read's address until that tag's beat with ``wb_last`` set.

.. list-table:: ``llcqN_flit``
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - [0]
     - rd_valid
     - the flit carries a read
   * - [6:1]
     - rd_tag
     - the read's tag
   * - [46:7]
     - rd_addr
     - ``addr[43:4]`` of the 16 bytes to read
   * - [47]
     - wb_valid
     - the flit carries a write-back beat
   * - [53:48]
     - wb_tag
     - the tag of the read that this beat completes
   * - [54]
     - wb_word
     - which 64-bit half of the 16 bytes is written
   * - [55]
     - wb_last
     - the last beat of this tag
   * - [119:56]
     - wb_data
     - the 64 bits written
   * - [127:120]
     - zero
     -

.. list-table:: LLC return, ``llcrN_tag`` and ``llcrN_flit``
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Meaning
   * - ``llcrN_tag``
     - tag of the read
   * - ``llcrN_flit[63:0]``
     - the word at the read's 16-byte address
   * - ``llcrN_flit[127:64]``
     - the word at that address + 8

The LLC must apply a flit's write-back beat before its read and apply the
flits of one port in the order it receives them. It may answer reads in any
order. Every read gets exactly one return. Lane ``L`` uses tags ``32L`` to
``32L + 31`` (the index of its in-flight entry). A tag is used again only in a
read that leaves with or after the previous user's last beat.

Every fetch-op read is followed by exactly one beat, with ``wb_word`` =
``addr[3]`` and ``wb_last`` set, which writes the new word. The other half is
not written. Every CAS128 read is followed by two beats, word 0 first and
word 1 with ``wb_last``. A failed CAS128 writes the old value back unchanged.
Lock, release, barrier and configuration requests never reach the LLC.

Operations
----------

.. list-table::
   :header-rows: 1
   :widths: 7 12 46 35

   * - Code
     - Name
     - Effect
     - OK answer value
   * - 0
     - ACQ
     - takes the line's lock in the domain, answers when granted
     - 0
   * - 1
     - REL
     - frees the line's explicit lock in the domain
     - 0 (ERROR if the line holds no explicit lock)
   * - 2
     - ADD
     - word = word + operand, modulo 2^64
     - old word
   * - 3
     - AND
     - word = word AND operand
     - old word
   * - 4
     - OR
     - word = word OR operand
     - old word
   * - 5
     - XOR
     - word = word XOR operand
     - old word
   * - 6
     - SMIN
     - word = the smaller as signed 64-bit numbers
     - old word
   * - 7
     - SMAX
     - word = the larger as signed 64-bit numbers
     - old word
   * - 8
     - UMIN
     - word = the smaller as unsigned 64-bit numbers
     - old word
   * - 9
     - UMAX
     - word = the larger as unsigned 64-bit numbers
     - old word
   * - 10
     - SWAP
     - word = operand
     - old word
   * - 11
     - CAS128
     - if the 16 bytes at ``addr`` equal the compare value, write the swap
       value (OK), else leave them (FAIL)
     - old value: ``[63:0]`` in the first flit, ``[127:64]`` in the second,
       both OK or both FAIL
   * - 12
     - BARRIVE
     - counts an arrival at the barrier
     - ``[25:0]`` generation before this arrival, ``[32]`` last arrival
   * - 13
     - BPOLL
     - reads the barrier
     - ``[25:0]`` current generation
   * - 14
     - CONFIG
     - reads or writes a domain's configuration
     - the target's fields after the operation
   * - 15
     - none
     - answers ERROR
     -

Fetch-ops act on the aligned word ``addr[43:3]`` and ignore ``addr[2:0]``.
A CAS128 acts on the aligned 16 bytes at ``addr`` and needs ``addr[3:0]`` = 0.
ACQ and REL act on the line and ignore ``addr[5:0]``. The operand of ACQ, REL
and CAS128 heads is ignored.

ACQ and REL
~~~~~~~~~~~

An ACQ waits until the line holds no lock of its domain, then takes an
explicit lock on it and answers OK. The lock stays until a REL of that line in
that domain, from any core, since REL has no owner check. An ACQ of a line
that its domain already holds, by an explicit lock or by a fetch-op in flight,
waits. A fetch-op or CAS128 to a line with an explicit lock of its domain waits
until a REL frees it, even when the fetch-op comes from the holder.

A REL never enters a pending queue and does not count against the queue limit.
It acts on the lock table as it is when its lookup reads it, ahead of every
queued request of its domain. It frees the explicit lock and answers OK, or
answers ERROR when the line holds no explicit lock of its domain (a line held
only by a fetch-op in flight included). So a core must wait for its ACQ's
answer before it sends the REL.

Explicit locks may take at most 3 of the 4 ways of a domain's set. An ACQ to a
free line whose set already holds 3 explicit locks of its domain waits for one
of them to be released. A fetch-op or CAS128 to a free line uses the remaining
way, which it frees by itself, so a fetch-op to a free line always completes.

Only the oldest request of a (bank, domain) queue can be granted, and every
request behind it waits, whatever its line. Take a core that holds lock X
while another core's ACQ of X waits as the head of its queue. If the holder
now sends a fetch-op to another line of the same bank, that fetch-op queues
behind the waiter and is granted only after the watchdog answers TIMEOUT to
the waiter. At the reset watchdog time that is 1000 ticks, or 1 ms. A holder
that needs fetch-ops inside its critical section should therefore use lines
of other banks (``line_bank``), or its domain should use a short watchdog
time. Its REL is not affected, since a REL is never queued.

Fetch-ops and CAS128
~~~~~~~~~~~~~~~~~~~~~

A fetch-op or CAS128 holds its line in the lock table from its grant until its
last write-back beat is queued to the LLC behind every earlier command of its
lane. The next request to the line is granted after that, so it sees the new
value.

Barriers
~~~~~~~~

Each domain has 32 barriers. A barrier holds an 8-bit arrival count and a
26-bit generation, both zero after reset. An arrival adds one to the count.
When the count reaches at least the arrival's own participant count, the
arrival is the last. The count then returns to zero and the generation adds
one, modulo 2^26. With a participant count of 1, every arrival is the last. A
poll returns the generation. Barrier requests go to a bank and lane by their
address like any other request, take no lock and are never blocked.

Configuration
~~~~~~~~~~~~~

A configuration request reads or writes the fields of the target domain named
in its operand. It is answered by the ingress and never queued. The block
takes configuration requests from every domain, and the mesh decides which
cores may send them.

.. list-table::
   :header-rows: 1
   :widths: 18 20 18 44

   * - Field
     - Legal range
     - Reset value
     - Effect
   * - limit
     - 1 to 16
     - 16
     - entries that one (bank, domain) queue may hold
   * - weight
     - 1 to 15
     - 1
     - grants in a row that the domain may take while others are eligible
   * - watchdog
     - 1 to 65535 ticks
     - 1000
     - wait of a blocked head before TIMEOUT

A write with a limit of 0 or above 16, a weight of 0 or a watchdog time of 0
changes nothing and answers ERROR. Otherwise it writes all three fields. The
OK answer's value has the target's limit, weight and watchdog time in the
operand's bit positions and the target in ``[58:56]``, with every other bit
zero. A new limit applies from the cycle after the ingress takes the
configuration request. So it applies to every later request on the same port
and to every request accepted after the configuration answer has appeared at
the pins. For a request on the other port accepted in between, it may apply
or not, and a request that the ingress takes in the same cycle sees the old
limit. A new weight or watchdog time reaches every bank before the
configuration answer appears at the pins. A new weight applies to the run of
grants in progress: a domain that has taken as many grants in a row as its
new weight takes no more while another domain is eligible.

Answers from the ingress
------------------------

Some answers come from the ingress at once and the request has no other
effect. A CAS128 answered this way gets one flit, and its two data flits are
still taken and dropped.

.. list-table::
   :header-rows: 1
   :widths: 55 15

   * - Case
     - Answer
   * - opcode 15
     - ERROR
   * - CAS128 with ``addr[3:0]`` not zero
     - ERROR
   * - BARRIVE with a participant count of 0
     - ERROR
   * - CONFIG write with an illegal field
     - ERROR
   * - CONFIG read or legal write
     - OK
   * - queued request that would exceed its queue limit
     - RETRY
   * - REL while its domain's own release place and every shared one in
       its bank are occupied
     - RETRY

The error checks come first, so an erroneous request never answers RETRY.

RETRY
~~~~~

Each (bank, domain) pair has a pending queue. Its occupancy is counted in
entries. A CAS128 takes three and every other queued request one. The ingress
takes each port's heads in order, no earlier than the cycle after their
acceptance, and admits or refuses each when it takes it. An admitted request's
entries count from then until the bank grants it or times it out, and the
bank's notice of that always reaches the ingress before the request's answer
reaches the mesh response pins. A request is admitted when its entries, added
to the occupancy, do not exceed its domain's limit. Otherwise it answers RETRY
and is not queued.

- Empty queue: a request to a queue with zero occupancy is always admitted, so
  a CAS128 passes with limits of 1 and 2. With a limit of 3 or less, every
  later request to that queue then answers RETRY until its entries leave.
- Same cycle: when the ingress takes a head from each port in one cycle,
  port 0's counts first and port 1's sees its entries. Since the cycle in
  which the ingress takes a head is not seen at the pins, two requests that
  arrive in one cycle may still be counted in either order.
- Lowered limit: a limit lowered below the occupancy keeps every queued
  request, and new requests answer RETRY until the occupancy falls below the
  new limit.
- REL: each bank has 14 release places, one of each domain's own and 6 that
  the domains share. A REL takes its domain's own place if that is free, else
  a shared place, and answers RETRY only while its domain's own place and
  every shared place of its bank are taken. A place is taken when the ingress
  takes the REL and freed before its answer reaches the mesh response pins,
  6 cycles after its head at idle. So one domain holds up to 7 places in a
  bank, and its RELs to one bank are taken at one per cycle at idle. Of two
  RELs for one bank taken in one cycle, port 0's takes its place first.

The ingress stops taking flits from its input buffers whenever its answer
buffer lacks a place for a possible answer, before it knows whether the
request would be queued. So while the mesh withholds response credits, even
requests that would be admitted wait, and the mesh runs out of request
credits rather than answers being lost.

TIMEOUT
~~~~~~~

The oldest request of a (bank, domain) queue is its head. A head is blocked
when its line is held in its domain, or when its set has no way that it may
take. The watchdog counts ticks while the head is blocked and clears when the
head is not blocked. When the count reaches the domain's watchdog time, the
head leaves the queue and answers TIMEOUT with no other effect. Because ticks
are not aligned to the wait, a TIMEOUT comes between W - 1 and W ticks after
the head became blocked, for a watchdog time W, plus up to 20 ``clk`` cycles
from the ``ref_clk`` edge that ends the tick, while its response port has
credits. A lowered watchdog time applies
from the next tick.

Order and isolation
-------------------

Within one domain, the requests to one line that take its lock (ACQ,
fetch-ops and CAS128) and enter on one port take effect in the order of that
port, and so do the line's barrier requests among themselves. A barrier
request takes no lock, so its order against the line's other requests is
free. Between the two ports the order is free while both requests are
outstanding, because each port's input buffer can hold its head back behind
other traffic. A request accepted after another request's answer has reached
the response pins (a CAS128 is accepted with its second data flit) takes
effect after it. REL is the exception given above.
Requests that answer RETRY or ERROR take no effect. Between different lines,
order is free.

The answers of a line leave on its lane's response port. Within each of these
groups they keep the order in which their requests took effect:

- fetch-op and CAS128 answers;
- ACQ, REL and TIMEOUT answers;
- barrier answers.

Between the groups the order of the answers is free, because the lane takes
answers of LLC returns and its other answers in turns, and barrier answers
come from the shared barrier unit. So an ACQ's OK answer can leave before the
answer of a fetch-op of the same line that was granted first, though the ACQ
was granted only after that fetch-op's write-back was queued. Answers from the
ingress may leave on either port at any time.

Domains are isolation domains and never share lines. Requests of two domains
to one line are not ordered against each other, and the line's contents
afterwards are not defined, though every request is still answered. The
testbench sends none. A held line in one domain never blocks another domain's
request, even to the same set. A domain that hammers a held lock, and the
RETRY answers that it draws, leave another domain's throughput unchanged.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - One line, one domain, on both ports while both are outstanding
     - Free order. One takes effect first and the other sees its result, and
       for RETRY the second counts the entries of the first.
   * - One line, one domain, back to back on one port
     - The second takes effect after the first and sees its result. A
       barrier request keeps this order only against other barrier requests.
   * - One line, two domains
     - Not ordered. Each is answered and the line's value is not defined.
   * - REL against a waiting ACQ of the same line
     - The REL answers OK and the waiting ACQ, if it is its queue's head, is
       granted one cycle later at the earliest. Both answers leave on the
       line's response port, the REL's first.
   * - REL of a line with no lock held, whose ACQ is queued and not yet
       granted
     - The REL sees no lock and answers ERROR. The ACQ is granted later as
       usual.
   * - REL in the cycle in which its waiter's watchdog expires
     - The REL answers OK. The waiter answers either OK or TIMEOUT.
   * - Configuration write and a request of the target domain on the other
       port in one cycle
     - Free order. The request sees the old or the new limit.
   * - Two configuration writes to one domain in one cycle
     - Applied one after the other in a free order. Each answer shows the
       fields after its own write, and the later write stays.
   * - Barrier arrivals at one barrier from both lanes
     - Both are counted, one at a time, in a free order. When every arrival
       carries the same participant count P, exactly one of each P answers
       last.
   * - Arrive and poll of one barrier from both lanes
     - Free order. The poll sees the generation before or after the arrival.
   * - RETRY, ERROR or configuration answers and lane answers
     - A lane's answers have priority on their own port. Ingress answers take
       a free slot on either port. Their order against lane answers is free.
   * - A fetch-op or CAS128 answer and an ACQ, REL, TIMEOUT or barrier answer
       on one lane
     - Free order. When both wait, the lane takes them in turns, and no
       answer comes between the two flits of a CAS128.
   * - Read and write-back in one LLC flit
     - The LLC applies the write-back first, so a read of the same line sees
       it.

Rates
-----

- Each request port takes one flit per cycle, so the block accepts two
  one-flit requests per cycle to different banks. Each bank takes one request
  per cycle from its bus, and further requests to it wait in the input
  buffers. A CAS128 takes three flit cycles of its port.
- An uncontended fetch-op's read is on the ``llcqN`` pins 9 cycles after its
  head is on the ``mreqN`` pins, the specification's limit. Its answer is on the
  ``mrspN`` pins 5 cycles after the read data is on the ``llcrN`` pins.
- Each bank grants one request per cycle across its domains. One domain is
  granted about once every two cycles in one bank with two head buffer
  entries per domain (``HEAD_DEPTH`` = 2), and once every four cycles with
  one, because refilling an entry from the queue takes 4 cycles.
- Each lane answers one flit per cycle on its response port and sends one LLC
  flit per cycle. Two answers per cycle therefore need requests spread evenly
  over the two lanes.
- A lane keeps at most 16 LLC commands, counting the write-back beats that it
  reserves for every read it has sent and not yet completed. It completes one
  fetch-op per cycle while the LLC's round trip (cycles from a read on the
  ``llcqN`` pins to its data on the ``llcrN`` pins) is at most 10. Beyond that
  it completes 15 / (5 + round trip) fetch-ops per cycle, 0.94 at 11 and 0.79
  at 14.
- The barrier unit serves one arrival or poll per cycle for both lanes
  together while each domain uses one barrier. One domain that alternates
  between two barriers gets one arrival per two cycles.

Reset
-----

``rst_n`` resets the whole block, both clock domains, and is the only reset. It
asserts at once and is released on the second rising edge of each clock through
that clock's synchronizer. For the rules here, the reset ends at the first
rising edge of ``clk`` at which ``rst_n`` is high. Hold ``rst_n`` low for at
least 4 ``ref_clk`` cycles and 16 ``clk`` cycles, with both clocks running. At
the functional frequency of ``clk`` the ``ref_clk`` figure binds. With both
clocks at 100 MHz the ``clk`` figure binds. Outputs can stay active until the
7th rising edge of ``clk`` after ``rst_n`` falls (table below). The
neighbours, reset by the same ``rst_n``, ignore them.

.. list-table:: Derivation of the minimum reset length
   :header-rows: 1
   :widths: 62 19 19

   * - Step
     - ``clk`` edges
     - ``ref_clk`` edges
   * - first edge after the asynchronous fall, which may miss setup
     - 1
     - 1
   * - flops of the top and of ``u_tick`` reset
     - 2
     - 2
   * - the top's register of each partition's reset
     - 3
     -
   * - partition reset input register, partition flops reset
     - 4
     -
   * - local reset register, clock-gate enables open
     - 5
     -
   * - gated flops reset
     - 6
     -
   * - register on the reset fanout that layout may add
     - 7
     -
   * - tick synchronizer and its edge detector flushed after the ``ref_clk``
       side is reset
     - 3 after ``ref_clk`` edge 2
     -
   * - required: twice the need, rounded up to a power of two
     - 16
     - 4

A reset does the following:

- Every flop takes its reset value, the flops behind clock gates included.
  Every port credit counter is zero and every queue, head buffer, lock, release
  buffer and in-flight entry is empty. The configuration fields take their
  reset values and the scheduler starts at domain 0.
- Requests without an answer are dropped and get none.
- Barrier counters are cleared by a sweep of 256 cycles that starts within 8
  cycles after the reset ends. A barrier request accepted before the sweep
  ends is served after it, and a request behind it in its lane waits with it.
  Every other request is served at once.
- The ``ref_clk`` prescaler restarts, so the first watchdog tick ends at the
  103rd rising edge of ``ref_clk`` after ``rst_n`` rises (the 104th where the
  synchronizer's first edge misses setup).
- The block accepts no transfer while the logic behind a port is in reset.
  It ignores every valid input during reset, and the mesh and LLC hold no
  credits until the block issues them.

The mesh stops and LLC slices beside the block are reset with it, from the
same ``rst_n``. They drop every credit, flit in flight and outstanding LLC
command and return of the old traffic, and they too start with zero credits
and issue theirs after their own reset. After a reset in mid-traffic, a line
that had a fetch-op or CAS128 in flight holds an undefined value. Every other
line keeps its value. A request sent with the first credit after reset is
served normally.

With one clock stopped during a reset, that domain's synchronizer holds its
logic in reset until two edges of its clock after ``rst_n`` rises. That resets
the ``ref_clk`` domain completely but not every ``clk`` register, so a reset
counts only with both clocks running.

Scan and test pins
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - ``func``
     - 0
     - 0
     - Normal operation. ``scan_in`` is ignored and ``scan_out`` has no
       meaning.
   * - ``shift``
     - 1
     - 1
     - Both clocks run at 100 MHz. Every chain shifts one bit per edge of its
       clock from ``scan_in`` to ``scan_out``. Every clock gate is open and
       the reset synchronizers pass ``rst_n`` straight through.

After a shift, return to ``func`` and reset the block before use. The reset
clears every control flop, the gated ones included, and the barrier counters.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 15 55

   * - Pins
     - Clock
     - Chains
   * - ``scan_in[4b+3:4b]``, ``scan_out[4b+3:4b]``
     - ``clk``
     - bank ``b`` (``u_bank0`` to ``u_bank3``)
   * - ``scan_in[19:16]``, ``scan_out[19:16]``
     - ``clk``
     - ``u_fop``
   * - ``scan_in[22:20]``, ``scan_out[22:20]``
     - ``clk``
     - the top's ``clk`` logic
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``ref_clk``
     - the top's ``ref_clk`` logic

Chain lengths come from stitching and are recorded with the layout.
