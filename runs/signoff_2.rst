Second whole sign-off runs
==========================

Each level was judged again by one whole ``signoff run`` in both modes,
with ``--record``, one run at a time on the machine, from a worktree checked
out at the commit named (its ``build/`` the main build). The partitions
stand on layout L2, the top on L3 (``layout_1.rst``), all on the frozen RTL.
The excerpts in ``runs/signoff/`` come from ``scripts/signoff_excerpt.py``;
``runs/signoff.csv`` holds the figures that each run recorded.

===========  ==============================  =========  ===============================
Level        Sources and layout              Verdict    Excerpt
===========  ==============================  =========  ===============================
amo_bank     ``7174132``, layout L2          PASS       ``signoff/amo_bank_2.txt``
amo_fop      ``f1e6dbc``, layout L2          PASS       ``signoff/amo_fop_2.txt``
stoat_amo    ``fb745e8``, layout L3          FAIL       ``signoff/stoat_amo_2.txt``
===========  ==============================  =========  ===============================

amo_bank
--------

SIGNOFF PASS. The run started at 12:30 UTC with 8 cores and ended at 13:06
UTC. All 27 judged checks passed: slack in both modes at SS, TT and FF
(setup +45.5 ps on ``bout_flit[79]``, hold +1.9 ps at FF from the
``cfg_watchdog`` inputs), clocks (latency 231.7 ps, skew 25.6 ps), DRC,
LVS, equivalence and the RTL match, crossings, gate simulation (24 of 24),
coverage (100% of lines and branches) and mutants (26 of 30 over all, 17 of
20 in control, on the bench with the refill-turns case). Power is 32.3 mW
at TT for the instance that the top's workload drives hardest.

amo_fop
-------

SIGNOFF PASS. The run started at 13:07 UTC with 8 cores and ended at 13:32
UTC. All 27 judged checks passed: slack in both modes at SS, TT and FF
(setup +53.9 ps into a ``lin1`` input register, hold +6.5 ps at FF on a scan
path), clocks (latency 230.4 ps, skew 25.1 ps), DRC, LVS, equivalence,
gate simulation (24 of 24), coverage (100%) and mutants (26 of 30, 15 of
20, counting the partition bench ``tb/amo_fop_tb.sv``; the top's bench alone
catches 25 and 14, which a release would count). The electrical fault of
L1 (an unbuffered scan output) is gone.

stoat_amo
---------

The run started at 09:12 UTC with 3 cores and ended at 12:30 UTC (11,902 s
to its last check). 28 of 29 judged checks passed, among them slack in both
modes at SS, TT and FF (setup +74.5 ps, hold +14.7 ps), clocks (latency
355.0 ps, skew 30.1 ps), sdc, constrained, exceptions, DRC (178 of the die's
888 windows, none over the stock rules), LVS, routing, the bench, gate
simulation (24 of 24), coverage (100% of lines and branches) and mutants
(26 of 30, 16 of 20). Power is 15.8 mW at TT.

One check failed:

- levels: neither partition had a passing whole run of its own on this GDS.
  Their runs on L1 had failed (``signoff_1.rst``), and the L2 runs had not
  been made yet. After both passed, ``signoff run signoff/stoat_amo.toml
  --only levels`` at ``ffa1541`` passed 2 of 2. The top's whole run is to be
  made again for a verdict; it was not, within this record.
