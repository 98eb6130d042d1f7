Fetch-op partition bench
========================

The fetch-op partition is handed off as a hardened block with its own LEF,
Liberty and GDS. Until ``c46adc7`` its sign-off counted its bench, mutants
and coverage from the top's bench (``stoat_tb``, instance ``dut.u_fop``),
where five of its mutants could not be shown at the top's pins, and the
partition bench ran only as an ``[[extra_bench]]``, which a release does not
count. From ``c46adc7`` the partition bench ``tb/amo_fop_tb.sv`` is the
partition's own bench in ``designs/amo_fop.json`` (written by
``scripts/design_files.py`` from ``tb/amo_fop_runs.txt``), for ``amo_fop``
and ``amo_fop_r978``. The top's bench still tests the partition where it
stands, in the top's runs.

Runs of the bench
-----------------

Eleven runs (``tb/amo_fop_runs.txt``):

- ``+test=workload``: the top's workload at the partition's pins (below).
- ``+test=reset``, seeds 11 and 12 (12 from a random start state): eight
  reset cases of the partition's own reset, each followed by traffic that
  is checked in full. (1) Reset from the start state. (2) LLC stall after
  reset: the LLC gives no command credit for 80 cycles while fetch-ops come
  every cycle, so each lane fills its 16-place command queue with 8 reads;
  the run fails if fewer than 16 requests are then open. (3) Reset in
  mid-traffic. (4) Reset between a CAS128 head and its data flits. (5) Reset
  between the two flits of a CAS128 answer. (6) Resets of 2 and 3 cycles in
  mid-traffic, the shortest that the top's synchronizer gives (specification,
  Resets). (7) A second reset during the barrier SRAM's sweep.
- ``+test=random``, seeds 1 to 8 (7 and 8 from a random start state): the
  earlier random traffic, a reset with requests in flight, and traffic again.

A reset of one cycle was tried in case 6 and failed (a credit and an LLC
command of the cycle before reset reached the bench after its neighbours had
reset). The partition registers its reset once more, so it leaves and enters
reset a cycle after its pin; the top's synchronizer never gives a reset of
one cycle, so the case is outside the specification and was replaced by 2
and 3 cycles.

The workload run
----------------

``make fop-traffic`` binds a probe (``tb/probe/``) to ``amo_fop`` in both
benches, runs each ``+test=workload`` and tabulates the traffic at the
partition's pins side by side (``build/fop_traffic/compare.txt``, sources
at ``e0fad17`` with the probe not yet committed). The partition bench copies the top's run phase by phase:
72 single probe requests one every 23 cycles (8 CAS128 on lane 0), 3300
cycles of one flit per cycle on each lane in the top's mix, 2300 cycles of
fetch-ops alone, then the drain.

=================================  ===============  ===============
Figure, lane 0 / lane 1            Top's workload   Partition bench
=================================  ===============  ===============
Cycles out of reset                7363             7291
Share of cycles with a valid       0.8135           0.8210
Lin flits                          5660 / 5636      5656 / 5632
Fetch-ops ADD to UMAX              4279 / 4299      4282 / 4304
SWAP                               519 / 517        515 / 511
CAS128                             8 / 0            8 / 0
LOCK_OK + REL_OK                   454 / 456        464 / 442
BARRIVE / BPOLL                    294 / 90,        282 / 89,
                                   275 / 89         293 / 82
LLC reads / write-back beats       4806 / 4814,     4805 / 4813,
                                   4816 / 4816      4815 / 4815
LLC round trip, min / mean / max   1 / 3.69 / 4     1 / 3.92 / 10
Response flit to its credit        2 cycles         1 cycle
=================================  ===============  ===============

Two differences stand. The bench's LLC returns one read a cycle, so 2.8% of
its round trips queue behind another return and take 6 to 10 cycles; the
top's LLC model returns on a separate path for each read. The bench's merge
returns a response credit one cycle after the flit, the top's two; the
partition holds eight response credits and never waits for one in either
run.

Results from the partition's own bench
--------------------------------------

==================  ==========================  ==========================
Figure              Top's bench (before)        Own bench (after)
==================  ==========================  ==========================
Mutants, all        25 of 30 (83.3%, bar 85%)   26 of 30 (86.7%)
Mutants, control    (not a release figure)      15 of 20 (75%, bar 70%)
Lines / branches    by the top's bench          100% / 100% (347 / 197)
Power, base         36.6463 mW (378de33)        36.5976 mW (S6)
Power, r978         38.1252 mW                  38.0734 mW (S6)
==================  ==========================  ==========================


Survivors of the partition's own bench, with their reasons:

- 6: ``u_barrier.op_header[24]`` stuck at 1. The bit is opcode bit 2 of the
  barrier answer's header, and both barrier opcodes set it (BARRIVE 12,
  BPOLL 13). A bank dispatches kind 6 (BARRIER) only with those two
  opcodes (specification, Internal formats), so no legal flit at the
  partition's pins shows the change. The bench sends none of another
  opcode, since the specification defines no answer for one. No proof ran.
- 11: the operand SRAM's read enable of lane 1 stuck at 1. The extra reads
  come in cycles whose data the lane never uses, so no output changes. No
  proof ran.
- 29 and 30: two changes of the swap store's write turn (a fixed priority
  for lane 1, and a turn that is not kept). They change only in which cycle
  a swap word waits; no answer, order or count checked at the pins moves.
  A test that saturates both lanes with CAS128 and compares their rates is
  the next test to try; it was not written.
- Control 93, 102, 104, 106, 109: a FIFO entry's reset gate, the in-flight
  table's even-entry search (stuck at 1, at entries never used), two clock
  gates of in-flight headers 20 and 28 (entries 21 to 31 are never used,
  specification, Sizes) and the LLC queue's read-empty flag at the read
  head pointer. The control bar (14 of 20) is met with 15.

The test that raised the count from 25 to 26 is the LLC stall of the reset
run: mutant 25 (bit 3 of the read count's sum stuck at 0 in
``u_lane1.u_llc_queue``) shows only with 8 reads queued, which needs the
LLC to give no credit from an empty queue. Before it, the partition bench
alone caught 25 of 30 (run B1).

Runs
----

=====  =========  ==============================================  ==============================
Run    Commit     Command                                         Result
=====  =========  ==============================================  ==============================
B1     1dbbaaa    ``signoff run signoff/amo_fop.toml --only       mutants 25 of 30 and 15 of 20,
       and the    design,bench,coverage,mutants``, the            lines and branches 100%
       new        partition bench with its eight earlier random
       design     runs as the design's bench
       file
B2     c46adc7    the same, with the eleven runs                  mutants 26 of 30 and 15 of 20,
                                                                  lines and branches 100%
S6     e0fad17    whole runs ``amo_fop`` and ``amo_fop_r978``,    both SIGNOFF PASS, 28 and 29
                  ``-j 7 --record``                               checks (``runs/signoff/
                                                                  amo_fop_5.txt``,
                                                                  ``amo_fop_r978_3.txt``)
R3     e0fad17    release runs of both, ``--release``             both SIGNOFF PASS, 29 and 30
                                                                  checks (``release_1.rst``)
=====  =========  ==============================================  ==============================

Power from the partition's workload is 0.13% and 0.14% under the top's
(36.5976 against 36.6463 mW, 38.0734 against 38.1252 mW). The traffic table
above shows the same flits within 0.2% each and the same mix; the run is 72
cycles shorter, and its busy share is 0.8210 against 0.8135. The tops'
``levels`` and power read the partition's runs, so the tops' whole runs
must run again on these; they have not yet.

Trial after the runs: both lanes full of CAS128
-----------------------------------------------

After R3, a copy of the bench outside the repository got a trial case: both
lanes send only CAS128, back to back, 600 each, with the LLC answering in 1
to 2 cycles and the merge freeing every place at once. It ran on the RTL and
on a copy with survivor 30 put in by hand (the swap store's write turn
fixed to lane 1), three seeds each:

=====  ===================  ======================
Seed   RTL, session cycles  Survivor 30, cycles
=====  ===================  ======================
1      2452                 2750 (+12%)
2      3509                 3499
3      2466                 3041 (+23%)
=====  ===================  ======================

So the two lanes can fill the swap store at the partition's pins, and a
fixed priority then slows the stream. A run of this case that checks both
lanes' CAS128 rates against each other is the test to add for survivors
29 and 30; it is not in the bench yet.

The same trial found a fault in the bench's final memory check, seed 1 on
the RTL: it failed "LLC 0 word ... written, model never wrote it" for a
line whose every CAS128 failed. A failed CAS128 writes the old pair back
(specification, LLC returns), so the LLC holds a written word equal to the
model's, which the check takes as a write the model never made. The check
must compare the value; until it does, a seed whose lines see only failed
CAS128 fails falsely. No run of ``tb/amo_fop_runs.txt`` hits it.

The swap run (run B3)
---------------------

The trial became run 12 of the bench, ``+test=swap`` (seed 21): both lanes
send 600 CAS128 each with a fast LLC and a free merge, and the run fails
when, as one lane has sent all 600, the other has sent under 90% of them.
On the RTL the lanes stood at 599 and 600; with survivor 30 put in by hand,
at 301 and 600, and the run failed. The same commit makes the final memory
check compare a written word's value with the model's, so a failed
CAS128's write-back of an unchanged word passes. From the bench alone
(``--only design,bench,coverage,mutants`` at ``3c5e859``): mutants 27 of 30 and 15 of 20, lines and branches 100%.
Survivor 29 (the turn is not kept while only lane 0 writes) stands: with
both lanes full the counts stay at 599 and 600, and no other trial was
run. The whole runs S6 and release runs R3 were made on the bench before
this run; the release's fresh-clone runs take it.
