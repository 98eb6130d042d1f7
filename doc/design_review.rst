Design review
=============

The plan was reviewed twice before any RTL. The first review hunted ordinary
operation (O), limits, errors and mode changes (L), and budgets (B). The
second worked six further cases (R). Checks of release 1.1's candidate from
its ports found two faults (C1, C2), checks of release 1.2 from its
ports one more (C3), and the plan's weaknesses stand as W. Each row gives the failing case, its
severity, the fix now in the specification and the bench run or layout run
that must show it closed. A state changes only when that run has passed.
Where the model check (Model check of the ordering protocol) covers a row,
its state gives the model's checks, which pass, and the variant whose
counterexample shows the failing case. A bench state names the case that
passed and the commit of the run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 14 16

   * - Id
     - Failing case
     - Severity
     - Fix in the specification
     - Covered by
     - State
   * - O1
     - A lock holder's REL draws RETRY for as long as its domain's queue is
       full behind the waiter, and only the watchdog moves the lock.
     - high
     - REL is never queued or counted. Each domain has a release place of
       its own in each bank, and a REL answers RETRY only while that place
       and every shared one are occupied (RETRY, Release places).
     - ``+test=release``
     - passed: ``release`` case O1 (f9d9140)
   * - O2
     - A read of a line leaves ahead of the previous write-back to it while
       LLC credits are withheld, and returns the old value.
     - high
     - One ordered command queue per lane, and the LLC applies a flit's
       write-back first (LLC flits, LLC command queue).
     - ``+test=ordering``
     - passed: ``ordering`` case O2 (f9d9140)
   * - O3
     - Two requests to one line on both ports in one cycle both miss in the
       lock row and take two ways.
     - high
     - Two-deep allocation bypass into the lookup, hit way kept current
       (Lock table).
     - ``make model``, ``+test=ordering``
     - model: ``bank`` and ``bank_head1`` pass, ``bank_no_bypass`` and
       ``bank_no_keep`` grant a line twice. Bench passed: ``ordering``
       case O3 (f9d9140)
   * - O4
     - CAS128 returns on both lanes need more operand reads than the SRAMs
       give, and the LLC cannot be held off.
     - high
     - ``llcrN_credit``. A CAS128 return takes two read cycles and its lane
       holds LLC returns meanwhile (LLC returns).
     - ``+test=ordering``
     - passed: ``ordering`` case O4 (f9d9140)
   * - O5
     - Six CAS128s, 18 entries, are admitted to a 16-entry queue, and two
       CAS128s to one bank interleave their beats.
     - high
     - The limit counts entries and a CAS128 takes three. Its beats stay
       together on the bank bus and the crossbar, and its grant needs three
       lane credits (RETRY, Ingress, Crossbars).
     - ``+test=limits``
     - passed: ``limits`` case O5 (f9d9140)
   * - L1
     - RETRY load on one port halves a lane's response slots, and LLC results
       are overwritten after memory has changed.
     - high
     - ``llcrN_credit``. The lane holds returns while its response buffer
       cannot take the answer (LLC returns).
     - ``+test=credits``
     - passed: ``credits`` case L1 (f9d9140)
   * - L2
     - O1 seen from the limit side, with the REL of a lock whose waiters fill
       the queue.
     - high
     - As O1.
     - ``+test=release``
     - passed: ``release`` case L2 (f9d9140)
   * - L3
     - After a scan shift, gated configuration flops keep shifted values such
       as a limit of 0, and the first barrier arrival reads a random count.
     - high
     - Clock-gate enables ORed with the local reset, legal reset values, and
       a barrier sweep before the first barrier operation (Reset, Clock
       gating, Barrier unit).
     - ``+test=reset``, gate-level runs from random starts
     - passed: ``reset`` case L3 (f9d9140). Gate-level runs passed: the
       sign-off's ``gatesim`` check runs the bench on the synthesized and
       routed netlists from three random starts and from all ones, 24 of 24
       at each level (whole runs F2 of release 1.0 at ``59b8834``,
       ``runs/signoff_6.rst``)
   * - L4
     - Two same-cycle requests at 15 of 16 entries, or requests after a
       lowered limit, overrun the queue.
     - high
     - The second of two same-cycle requests counts the first, the check
       compares "would exceed", and a lowered limit keeps queued requests
       (RETRY).
     - ``+test=limits``
     - passed: ``limits`` case L4 (f9d9140)
   * - L5
     - O4 seen from the LLC side.
     - high
     - As O4.
     - ``+test=ordering``
     - passed: ``ordering`` case L5 (f9d9140)
   * - B1
     - About 530 LLC signals cannot reach ``u_fop`` when all its pins are on
       its west edge and the top routes only vertical M7 over it.
     - high
     - LLC pins and port flops on ``u_fop``'s east edge behind a narrow top
       strip (Partition ports).
     - run: floorplan pin report, run: global route of the top
     - passed: the top routed without overflow and without router markers,
       LLC pins on ``u_fop``'s east edge (run L1, ``runs/layout_1.rst``)
   * - B2
     - A spine between two rows of banks needs at least 46 um for about 834
       signals, against about 10 um of logic.
     - high
     - Banks stacked as four slabs from west to east. Only the two lanes'
       answers run westward, one lane in each of two channels (Levels and
       units).
     - run: global route of the top, run: floorplan channel widths
     - passed: no overflow in the response channels at global route and no
       router marker after detailed routing (run L1); channel widths held by
       ``check_floorplan.py`` (P2)
   * - B3
     - Lock-row SRAM read, tag compare, grant loop and 8:1 select in one cycle
       miss the 978 MHz period.
     - high
     - Compare registered in cycle 5, loop and select in cycle 6, LLC read
       on the pins in cycle 9, the limit (Cycle plan).
     - run: placed timing of ``amo_bank``
     - passed at 933 MHz: the routed bank meets 1071.8 ps by +45.5 ps at SS
       (whole run F2 at ``59b8834``, ``runs/signoff_6.rst``). At 1022.5 ps
       the base missed by 10.1 ps, and ECO round E1 (SLVT twins, no moves)
       meets it by +5.3 ps in its own timing (``runs/eco_r978.rst``); the
       revision's whole and release runs pass, setup +4.7 ps
       (``amo_bank_r978``, runs F2 and R4)
   * - B4
     - A partition and the top that each pass 2.5% static IR drop can drop up
       to 5% end to end.
     - medium
     - At most 1.5% at the top and 1.0% in each partition, added by the
       project's own script (Power grid).
     - run: IR report per level and combined
     - passed by the project's analysis: worst end to end 1.60% at a
       partition (``u_fop`` VDD: 5.55 mV at the top, 5.68 mV inside) and
       2.00% for the top's own cells, at TT with 0.1 input activity and the
       kit's sheet resistances (``6732615``, ``runs/ir_drop.rst``). The
       top's sign-off drop check fails at the midpoints of each
       partition's M6 supply straps, where it draws the partition's
       current (4.25%, run F2 at ``59b8834``); pending as a tool item
   * - B5
     - Arrivals at two barriers in consecutive cycles need a write and a read
       of the single-port barrier SRAM in one cycle.
     - medium
     - A counter cache of one barrier per domain. The worst case, one domain
       alternating between two barriers, gets one arrival per two cycles
       (Rates, Barrier unit).
     - ``+test=barrier``
     - passed: ``barrier`` case B5, 1.0000 and 0.5006 per cycle (f9d9140)
   * - R1
     - A read and a word-addressed write-back need 151 bits and do not fit one
       128-bit LLC flit, so a lane completes a fetch-op only every other cycle.
     - high
     - Write-back beats are addressed by the read's tag, so a read and a beat
       take 120 bits (LLC flits).
     - ``+test=workload``, ``+test=ordering``
     - passed: ``workload`` case 1 at 2.0000 fetch-ops per cycle, every LLC
       flit with a read and a beat, and the sustained case at 2.0000 with no
       RETRY (1d82ed9)
   * - R2
     - Reads fill the LLC command queue and leave no place for their
       write-back beats, so the lane hangs or loses a beat.
     - high
     - Each queued read reserves places for its beats until they leave, and
       a read waits when none remain (LLC command queue).
     - ``make model``, ``+test=credits``, ``+test=random``, ``+test=ordering``
     - model: ``messages_data`` passes, ``messages_no_reserve`` deadlocks.
       Bench passed: ``credits`` case 2 (f9d9140)
   * - R3
     - Four explicit locks in one set block a fetch-op to a free line of that
       set for ever, through repeated TIMEOUTs.
     - high
     - Explicit locks take at most three of the four ways of a domain's set
       (ACQ and REL).
     - ``make model``, ``+test=release``
     - model: ``messages_locks`` passes, ``messages_no_limit`` times a
       fetch-op out. Bench passed: ``release`` case 3 (f9d9140)
   * - R4
     - After a reset in mid-traffic, an old LLC return with a reused tag
       answers a new read, and credits overrun a neighbour that was not
       reset.
     - high
     - The neighbours are reset with the block, every credit starts at zero
       and each receiver issues its credits after its own reset (Credits,
       Reset).
     - ``+test=reset``
     - passed: ``reset`` case 4 and one credit (f9d9140)
   * - R5
     - RETRY answers of a hammering domain, merged in turn into the victim's
       response port, halve the victim's throughput.
     - high
     - A lane's answers go first on its own port, and ingress answers leave
       through either port from a shared buffer (Response merge).
     - ``+test=isolation``
     - passed: ``isolation`` case 5, ratio 1.0005 (f9d9140)
   * - R6
     - Nothing tells a barrier how many arrivals complete it, so software and
       the barrier unit can disagree and every core polls for ever.
     - high
     - Every arrival carries its participant count, and a count of zero
       answers ERROR (Barriers).
     - ``+test=barrier``, ``+test=opcodes``
     - passed: ``barrier`` case 6 (f9d9140)
   * - W1
     - The LLC's round trip is not given by the requirements. Above 10
       cycles a fetch-op lane's command queue (16 places, one per open read)
       fills, and one fetch-op per cycle per lane (two in all) no longer
       holds: a lane then keeps 15 / (5 + round trip) per cycle, 0.94 at
       11 and 0.79 at 14. The in-flight
       entries 21 to 31 of each lane are never used (a CAS128 with
       out-of-order LLC returns reaches entry 20).
     - medium
     - None in this release. The integration notes give the LLC's designer
       the 10-cycle round trip (Sizing).
     - ``+test=workload`` (2.0000 per cycle at the bench's LLC round trip)
     - open: a known weakness, listed in the README
   * - W2
     - The bank's hold at FF is +1.9 ps, on its ``cfg_watchdog`` inputs
       against its own input budget (minimum input delay 0 ps from the mean
       clock arrival).
     - low
     - None needed: the budget assumes data that changes at the clock edge,
       which no source at the top does (the configuration registers in
       ``u_ing`` and 175 um of wire come first).
     - ``make flat-hold-inputs``, sign-off ``slack``
     - passed: +6.7 ps in the bank's own run of release 1.1 (F4 at
       ``44a8a55``; +1.9 ps in 1.0's F2 at ``59b8834``); flat at FF,
       mode ``func``, these inputs hold by +69.6 ps (``u_bank3``) to
       +131.3 ps (``u_bank0``) from ``u_ing.u_config`` (layouts L2 and L3,
       ``make flat-hold-inputs`` at ``e1b9183``), +69.4 ps or more on L4 and
       L5 (``44a8a55``). The budget is right and safe by about 68 ps.
   * - C1
     - RELs of one (bank, domain) that follow each other within 6 cycles,
       as a domain's cores release locks of one bank: the one-entry release
       buffer was held from the ingress to the answer's dispatch notice, so
       the second REL answered RETRY, and a workload whose ACQ/REL pairs
       share (bank, domain)s fell to 1.87 to 1.90 requests per cycle.
     - high
     - Each bank holds its RELs in 14 release places, one of each domain's
       own and 6 shared (Ingress, Release places).
     - ``+test=release``, ``+test=workload``
     - passed: ``release`` cases release places, release train and release
       buffer; ``workload`` 2.0000 per cycle, no RETRY, with the case
       workload mix (``660ed95``); ``release`` case release ring, which
       fills a bank's ring (``d5ead60``)
   * - C2
     - A weight lowered during a domain's run of grants took effect only
       after that run, so the domain kept up to 15 grants in a row while
       others were eligible.
     - medium
     - The scheduler compares the grants of the current run with the
       current domain's present weight in every cycle (Scheduler).
     - ``+test=isolation``
     - passed: ``isolation`` case weight change (``660ed95``)
   * - C3
     - Two RELs of one held line whose lookups read the lock row in
       consecutive cycles, as when two cores of a domain both release it:
       the second compare read the way's valid flop before the first REL's
       clear was written, so both answered OK.
     - medium
     - A REL's compare bypasses a clear of its row that is decided but not
       yet written (Release places).
     - ``+test=release``
     - passed: ``release`` case release twice (``6a31072``)
