Third whole sign-off runs: the 933 MHz base on the current lock
===============================================================

The locked limits now carry the outline as goals: the die area of each
level (at most 10,200 um2 for ``amo_bank``, 17,000 um2 for ``amo_fop``,
87,000 um2 for ``stoat_amo``) and the top's aspect (die width over height,
1.4 to 1.6). Each level was judged again by one whole ``signoff run`` in
both modes, with ``--record``, one run at a time on the machine, from a
worktree checked out at ``654fbe3`` (its ``build/`` the main build). The
layouts are unchanged: the partitions stand on L2, the top on L3
(``layout_1.rst``), all on the frozen RTL (``6e007a5``). The excerpts in
``runs/signoff/`` come from ``scripts/signoff_excerpt.py``;
``runs/signoff.csv`` holds the figures that each run recorded (the
partitions' figures equal those of ``signoff_2.rst``).

===========  ==============================  =========  ===============================
Level        Sources and layout              Verdict    Excerpt
===========  ==============================  =========  ===============================
amo_bank     ``654fbe3``, layout L2          PASS       ``signoff/amo_bank_3.txt``
amo_fop      ``654fbe3``, layout L2          PASS       ``signoff/amo_fop_3.txt``
stoat_amo    ``654fbe3``, layout L3          FAIL (ir)  ``signoff/stoat_amo_3.txt``
===========  ==============================  =========  ===============================

amo_bank
--------

SIGNOFF PASS, 28 checks. The run started at 15:52 UTC on 2026-12-23 with 8
cores and ended at 16:24 UTC. Slack in both modes at SS, TT and FF: setup
+45.5 ps (``bout_flit[79]``, against its 860 ps output budget), hold +1.9
ps at FF (``cfg_watchdog`` inputs against their own budget; flat they hold
by +69.6 ps or more, ``doc/design_review.rst``, W2). Clocks: latency 231.7
ps, skew 25.6 ps. DRC, LVS, equivalence and the RTL match, crossings, gate
simulation (24 of 24), coverage (100% of lines and branches). Mutants: 26 of
30 over all and 17 of 20 in control; the bank has no partition bench, so
these are the counts that a release takes. Power 32.3 mW at TT, IR drop
0.45%. Goal: die area 9,893.9 um2 (at most 10,200).

amo_fop
-------

SIGNOFF PASS, 28 checks. The run started at 16:25 UTC with 8 cores and
ended at 17:00 UTC. Slack in both modes at SS, TT and FF: setup +53.9 ps,
hold +6.5 ps at FF on a scan path. Clocks: latency 230.4 ps, skew 25.1 ps.
DRC, LVS, equivalence, gate simulation (24 of 24), coverage (100% of lines
and branches, also from the top's bench alone). Mutants: 26 of 30 and 15 of
20 with the partition bench ``tb/amo_fop_tb.sv``; from the top's bench
alone, which a release counts, 25 of 30 (83.3%) and 14 of 20. Power 36.6 mW
at TT, IR drop 0.57%. Goal: die area 15,704 um2 (at most 17,000).

stoat_amo
---------

SIGNOFF FAIL, 28 of 29 judged checks passed; only ``ir`` failed. The run
started at 17:01 UTC with 4 cores and ended at 20:04 UTC (10,927 s to its
last check, DRC). Passed, among others: ``levels`` (both partitions' runs
above say PASS), the eight goals (die area 84,350 um2, at most 87,000;
aspect 1.55, within 1.4 to 1.6), slack in both modes at SS, TT and FF
(setup +74.5 ps from ``mreq0_flit[28]``, hold +14.7 ps at FF into a
crossbar FIFO's scan input), clocks (latency 355.0 ps, skew 30.1 ps, slew
44.1 ps at TT), DRC (178 of 888 windows, no marker outside the stock
rules), LVS, routing, gate simulation (24 of 24), coverage (100% of lines
and branches) and mutants (26 of 30, 16 of 20). Power is 181.8 mW at TT,
the partitions counted with their own runs' power (4 x 32.3 mW and
36.6 mW).

The failure, by class:

- Power and IR: ``drop/VDD`` 3.74% (26.2 mV) at ``u_bank1``'s centre,
  ``drop/VSS`` 4.25% (29.8 mV) at ``u_bank3``'s centre, against 2.5%. The
  check puts each partition's whole current on one node at its instance's
  centre; the top's cells beside the banks drop at most 3.4 mV (VDD) and
  8.2 mV (VSS), and the drop falls off within 50 um of the centre, which
  a bank fed by 162 cuts per rail across its width would not show
  (``runs/ir_drop.rst``). Cause: the sign-off tool's model of a hardened
  block's current, listed as a ``tool:`` item in ``signoff/pending``
  (``6732615``). Fix: none in the design; the project's own analysis, now
  on the kit's sheet resistances, stands in: 2.00% worst end to end
  (``make ir-report``). The run at ``fb745e8`` passed this check (0.39%)
  because it had no partition power to draw.

With the pending row, a run at ``6732615`` or later would end in SIGNOFF
OPEN, not PASS; it has not been made. Nothing was eased to pass.
