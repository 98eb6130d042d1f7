Mutant survivors of release 1.2's RTL
=====================================

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic, and each must make a bench run fail. On release 1.2's RTL
(``3b4d550``) the whole runs F5 left five survivors in the top's
configuration and four in the bank's, both judged with the top's bench
(``signoff_8.rst``). Each was read in the RTL; where a pin can show the
change, the bench gained a case that shows it, and where none can, the
reason is below. The RTL did not change.

Each new case was seen to fail on a copy of the RTL with the mutant's
change made by hand, built outside the tree with the bench's verilator
command (``mk/sim.mk``), and to pass on the RTL as built.

Figures
-------

``signoff run CONFIG --only bench,mutants`` (sign-off 1.6d), mutants caught
over all modules and in control logic:

===============  ========================  ==============================  ==============================
Configuration    Runs F5 (``3b4d550``)     After the new cases             Run
===============  ========================  ==============================  ==============================
``stoat_amo``    27 of 30, 18 of 20        28 of 30, 18 of 20              ``385ae61``, ``-j 4``; CI at
                                                                           ``8c61749`` the same
``amo_bank``     28 of 30, 18 of 20        28 of 30, 18 of 20              ``936c91d``, ``-j 6``
===============  ========================  ==============================  ==============================

In the bank's run at ``936c91d`` control mutant 103, proved equivalent in
F5, was set aside by the sign-off's rule for RAM pins and redrawn; in a run
at ``-j 4`` beside other jobs its proof was cut off and it counted as a
survivor (17 of 20). The bars are 26 of 30 and 14 of 20.

Top's configuration
-------------------

- 4, ``rtl/amo_bank_head.sv:197``, bit 1 of ``state[read_index]`` stuck
  at 1 in the test for LOOKUP_DONE: bank 0's head of domain 2 reports its
  oldest entry ready while that entry still waits for its lock-row
  lookup, and the scheduler judges it on the match bits of the slot's last
  entry (``amo_bank_sched.sv:59-74``). It shows when a fetch-op refills an
  empty head in the cycle that another domain's REL takes the lookup port,
  which alternates when both ask (``amo_bank_lookup.sv:88-98``): the
  fetch-op to a line locked by its own domain is then granted at once.
  Caught by the case lock wait after a lost lookup (run ``ordering``,
  ``872fdf0``): on the mutated copy "SMIN done while its line is locked"
  and "answered OK in cycle 5155 while domain 2 held its line, REL of
  another line 1 cycles behind"; the other 11 runs pass. It also fails at
  Verilator seeds 1, 5 and 9.
- 13, ``rtl/amo_fop_inflight.sv:77``, lane 0's valid bit of in-flight
  entry 17 inverted at allocation, and 106, ``amo_fop_inflight.sv:101``,
  lane 1's header 19 clock gate inverted: not visible. A fetch-op
  allocates only with at most 14 command-queue places used
  (``amo_fop_llc_queue.sv:84``), each holds two, and a CAS128 takes even
  entries only (``amo_fop_lane.sv:217, 232``), so entries 17 and 19 are
  never allocated; a return's tag is a read's entry, so header 19 is never
  read (``amo_fop_lane.sv:265, 277-279, 329, 513``). Over all 12 runs the
  highest entry allocated was 20 on each lane, and odd entries above 14
  were allocated 0 times (specification, Sizes).
- 16, ``rtl/amo_fop_barrier.sv:169``, bit 12 of domain 1's cached
  counter inverted at reset: not visible. The counter is loaded with
  ``line_valid`` under one clock gate (lines 168-178), reset clears
  ``line_valid``, and the counter is read only on a hit or a victim
  write-back, both of which need ``line_valid`` (lines 69-72, 95-101).
- 97, ``rtl/stoat_ing_stage.sv:81``, bank 1's staging entry 1 free while
  the stage is full beside a CAS128 beat: not visible. A CAS128 head goes
  only with the stage empty and no beat under way (``stoat_ing.sv:189``),
  its port sends no head during its beats (lines 158-160), and one arrival
  a cycle is staged, so the stage holds at most one entry at the last
  beat. A probe counted 0 cycles of a full stage beside a beat in all 4
  banks over all 12 runs.

Bank's configuration
--------------------

- 12, ``rtl/amo_bank_config.sv:37``, domain 6's watchdog field without its
  reset: not visible. The field's gate is open in reset, so it loads the
  ingress's broadcast value, which the ingress resets to the same 1000
  ticks one clock before the bank leaves reset (``stoat_ing.sv:45``,
  ``stoat_amo.sv:79``, ``amo_bank.sv:147``); two clock edges of reset
  suffice, and the interface asks for 16 (Stoat-AMO interface, Reset). A
  shadow copy of the logic differed only on reset edges and in 0 cycles
  out of reset over all 12 runs. The case watchdog every domain
  (``e941312``) came from reading it: every domain of every bank is timed
  after its own write, 2 to 16 ticks. It catches a lost watchdog write of
  domain 6 in bank 0 (copy with that fault: "answered OK, the test wants
  TIMEOUT"), not survivor 12.
- 21, ``rtl/amo_bank_head.sv:102``, head 1's ``occupied`` with
  ``read_index`` stuck at 1: not visible. It marks an empty slot occupied,
  whose ``match`` bits then change on an allocation; a slot reaches
  LOOKUP_DONE only on the edge that overwrites ``match`` (lines 141-146,
  156-157), and ``match`` is read only with ``oldest_ready``. The shadow
  copy's slots differed in up to 34,157 slot-cycles and its ready oldest
  matches in 0 of about 1.17 million reads.
- 90, ``rtl/amo_bank_queue.sv:83``, the bypass without its
  ``beats_left == 0`` term: not visible. ``beats_left`` is non-zero with
  an empty queue only between a bypassed CAS128 head and its first beat,
  and then every valid flit on the bank bus is a beat, not a request
  (``amo_bank_input.sv:64-77``; refills wait, line 115). The shadow's
  bypass differed in 0 cycles, with the window met up to 700 times a run.
- 97, ``rtl/amo_bank_lock.sv:93``, domain 6's set 4 writes ``explicit``
  with ``allocate`` stuck at 1: not visible. The write goes to the free way
  that ``allocate_way`` names; a way becomes valid only through ``take``,
  which writes the bit again (line 82), and every reader masks
  ``explicit`` with ``valid`` (``amo_bank_lock.sv:113``,
  ``amo_bank_sched.sv:61``). The shadow's valid ways differed in 0
  set-cycles.

The fetch-op partition's own bench, which is locked, still leaves
survivor 29 without a test (``fop_bench.rst``).
