Runs
====

One line for each layout run that decided something. Slacks are at SS in
mode ``func``, before repair where the stage is placement, and in ps. The
record of each run gives its paths, causes and commands.

.. list-table::
   :header-rows: 1
   :widths: 9 9 10 14 13 13 9 8 6 9

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS / TNS at 1071.8
     - WNS at 1022.5
     - Hold (SS / FF)
     - Overflow
     - DRC
     - Cells
   * - P1
     - RTL ``c9d461c``, flow ``a8c6146``
     - amo_bank
     - placement
     - -54.0 / -192.5
     - -101.8
     - not run
     - not run
     - not run
     - 24,668
   * - P1
     - same
     - amo_fop
     - placement
     - +73.7 / 0
     - +25.9
     - not run
     - not run
     - not run
     - 32,198
   * - P1
     - same
     - stoat_amo
     - placement, global route
     - -123.4 / -4,697
     - -171.2
     - not run
     - 0
     - not run
     - 35,748
   * - R1
     - netlist of P1, flow ``4012bff``
     - amo_bank
     - routed, GDS
     - +20.3 / 0
     - -27.5
     - +8.9 / +4.3
     - 0
     - 0
     - 26,863
   * - R1
     - netlist of P1, flow ``4012bff``
     - amo_fop
     - routed, GDS
     - +40.6 / 0
     - -7.2
     - not read / +7.8
     - 0
     - 0
     - see record
   * - P2
     - ``f9d9140``
     - amo_bank
     - placement
     - -53.6 / -757.6
     - -101.4
     - not run
     - not run
     - not run
     - 24,616
   * - P2
     - ``f9d9140``
     - amo_fop
     - placement
     - +73.5 / 0
     - +25.7
     - not run
     - not run
     - not run
     - 32,551
   * - P2
     - ``4b37104``
     - stoat_amo
     - placement, global route
     - -19.0 / -19.0
     - -66.8
     - not run
     - 0
     - not run
     - 44,029
   * - P4
     - ``aec1697``
     - amo_fop
     - placement
     - +56.9 / 0
     - +9.1
     - not run
     - not run
     - not run
     - see L1
   * - P4
     - ``aec1697``
     - stoat_amo
     - placement
     - +6.5 / 0
     - -41.3
     - not run
     - not run
     - not run
     - see L1
   * - L1
     - ``f9d9140``, flow ``402106b``
     - amo_bank
     - routed, GDS, views
     - +25.0 / 0
     - -22.8
     - +13.6 / +5.4
     - 0
     - 0
     - 26,890
   * - L1
     - ``aec1697``, flow ``402106b``
     - amo_fop
     - routed, GDS, views
     - +56.5 / 0
     - +8.7
     - +24.9 / +8.0
     - 0
     - 0
     - 42,294
   * - L1
     - ``aec1697``, flow ``62831ce``
     - stoat_amo
     - routed, GDS
     - +14.2 / 0
     - -33.6
     - +30.0 / +13.6
     - 0
     - 0
     - 62,530

   * - L2
     - ``f9d9140``, flow ``ebde06d``
     - amo_bank
     - routed, GDS, views
     - +18.0 / 0
     - -29.8
     - +14.6 / +1.9
     - 0
     - 0
     - 26,860
   * - L2
     - ``aec1697``, flow ``ebde06d``
     - amo_fop
     - routed, GDS, views
     - +48.3 / 0
     - +0.5
     - +19.0 / +6.5
     - 0
     - 0
     - 44,926
   * - L3
     - ``6e007a5``, flow ``f90c396``
     - stoat_amo
     - routed, GDS
     - +70.3 / 0
     - +22.5
     - +35.8 / +14.6
     - 0
     - 0
     - 60,650
   * - E1
     - ECO round on L2, ``3a9fd5d``
     - amo_bank
     - r978 database, GDS, views
     - not timed
     - +5.3 / 0
     - +14.6 / +1.9
     - none
     - no route
     - 26,860
   * - E1
     - ECO round on L2, ``3a9fd5d``
     - amo_fop
     - r978 database, GDS, views
     - not timed
     - +10.1 / 0
     - +19.0 / +6.5
     - none
     - no route
     - 44,926
   * - E1
     - ECO round on L3, ``3a9fd5d``
     - stoat_amo
     - r978 database, GDS
     - not timed
     - +21.0 / 0
     - +35.8 / +14.6
     - none
     - no route
     - 60,650
   * - L4
     - netlists of L2 and L3, flow ``d3716d6``
     - amo_bank
     - routed, GDS, views
     - +15.5 / 0
     - -32.3
     - +18.2 / +6.6
     - 7
     - 0
     - 25,336
   * - L4
     - same
     - amo_fop
     - routed, GDS, views
     - +47.0 / 0
     - -0.8
     - +29.3 / +5.6
     - 0
     - 0
     - 37,882
   * - L4
     - same
     - stoat_amo
     - routed, GDS
     - +89.0 / 0
     - +41.2
     - +27.5 / +7.9
     - 3
     - 0
     - 49,433
   * - E2
     - ECO round on L4, ``d3716d6``
     - amo_bank
     - r978 database, GDS, views
     - not timed
     - +5.7 / 0
     - +18.2 / +6.6
     - none
     - no route
     - 25,336
   * - E2
     - ECO round on L4, ``d3716d6``
     - amo_fop
     - r978 database, GDS, views
     - not timed
     - +9.9 / 0
     - +29.3 / +5.6
     - none
     - no route
     - 37,882
   * - L5
     - netlist of L4, flow ``44a8a55``
     - stoat_amo
     - routed, GDS
     - +75.3 / 0
     - +27.5
     - +21.3 / +7.3
     - 2
     - 0
     - 48,887
   * - E2
     - ECO round on L5, ``44a8a55``
     - stoat_amo
     - r978 database, GDS
     - not timed
     - +26.0 / 0
     - +21.3 / +7.3
     - none
     - no route
     - 48,887
   * - L6
     - RTL ``ed7c34b``, flow ``44a8a55``
     - all three
     - routed, GDS
     - bank +24.2 / 0, fetch-op +36.8 / 0, top +21.2 / 0
     - -23.6, -11.0, -26.6
     - +16.9 / +5.2, +27.0 / +5.3, +21.7 / +5.8
     - cleared by detailed route
     - 0
     - 25,548; 37,608; 51,568
   * - E3
     - ECO round on L6, ``660ed95``
     - all three
     - r978 database, GDS
     - not timed
     - +9.7, +8.0, +17.3 (12, 350 and 446 swaps)
     - unchanged
     - none
     - no route
     - as L6
   * - L7
     - RTL ``df93203``, flow ``3b4d550``
     - all three
     - routed, GDS
     - bank +21.4 / 0, fetch-op +36.8 / 0, top +66.7 / 0
     - +10.0, -11.0, +17.4
     - +15.9 / +5.3, +27.0 / +5.3, +27.5 / +7.9
     - 3, 1 and 0, cleared by detailed route
     - 0
     - 25,579; 37,608; 50,212
   * - E4
     - ECO round on L7, ``3b4d550``
     - all three
     - r978 database, GDS
     - not timed
     - +10.0, +8.0, +17.4 (0, 350 and 0 swaps)
     - unchanged
     - none
     - no route
     - as L7
   * - L8
     - RTL ``6a31072``, flow ``3b4d550``
     - all three
     - routed, GDS
     - bank +19.3 / 0, fetch-op +36.8 / 0, top +26.7 / 0
     - -28.5, -11.0, -21.1
     - +20.9 / +5.8, +27.0 / +5.3, +20.6 / +5.3
     - 5, 1 and 0, cleared by detailed route
     - 0
     - 25,888; 37,608; 49,631
   * - L9
     - RTL ``6a31072``, flow ``f86b48b``
     - stoat_amo
     - routed from L8's placement, GDS
     - top +60.9 / 0
     - +13.1
     - +23.1 / +5.5
     - 1, cleared by detailed route
     - 0
     - 50,440
   * - E5
     - ECO round on L8's partitions and L9, ``f86b48b``
     - all three
     - r978 database, GDS
     - not timed
     - +18.1, +8.0, +16.1 (0, 350 and 44 swaps)
     - unchanged
     - none
     - no route
     - as L8 and L9

L4 is release 1.1's layout: chains threaded along the clock tree and hold
repaired on the extracted routes. Its overflow is the global router's
final count of tracks over capacity (GRT-0096), which detailed routing
cleared at every level (``hold_1_1.rst``, which also gives the
trials T1 to T4 that led to it). L5 is the top of L4 again with its pins
held at release 1.0's positions (trial T5); release 1.1 takes L4's
partitions and L5's top, and E2 is round E2 on them (``eco_r978.rst``).

P3 (``c1b8b6a``, stoat_amo, placement and global route): -152.8 / -10,810
at 1071.8 ps, -200.6 at 1022.5 ps, no overflow, see ``placement_2.rst``.

P4 left the bank's placement of P2 as it was, since its netlist did not
change.

L6 and L7 are release 1.2's layouts on the RTL with release places
(``mend_1_2.rst``); L7, at the packed ring, and E4 are the release's. L8
is laid out on the RTL whose REL compare bypasses a pending clear
(``mend_1_3.rst``); the fetch-op partition's DEF and views are byte-equal
to L7's, since its netlist did not change. L8's top lost a functional
connection to the scan order hook and is not used; L9 is the top routed
again from L8's placement with the hook mended. Release 1.3 takes L8's
partitions, L9's top and round E5. The slacks of these
rows are the flow's own, at SS for setup and FF for hold, in the order
bank, fetch-op, top; a layout's figure at 1022.5 ps uses the base's
constraints, and an ECO round's the revision's. L8's bank misses 1022.5 ps
by 28.5 ps on its dispatch outputs under the base's budget of 860 ps
outside; the revision budgets them at 650 ps (``amo_bank_r978.sdc``), where
the bank meets +18.1 ps with no swap.

Records: P1 in ``placement.rst``, R1 in ``amo_bank_route_trial.rst``, P2 in
``placement_2.rst``, P4, L1, L2 and L3 in ``layout_1.rst``, E1 (the 978 MHz
revision's first ECO round, slacks at 1022.5 ps with the revision's
constraints) in ``eco_r978.rst``, cell counts of both syntheses in
``cell_counts.rst``. DRC is the router's own check; the
sign-off's runs stand in ``signoff_1.rst``.

Sign-off and analysis runs
--------------------------

One line for each whole sign-off run, and each analysis run that decided
something. Verdicts are the last line of ``signoff run``.

.. list-table::
   :header-rows: 1
   :widths: 8 12 14 16 50

   * - Run
     - Commit
     - Level, layout
     - Verdict
     - What it decided, record
   * - S1
     - ``1d82ed9``, ``43a890c``, ``0f4197e``
     - each, L1 and L3
     - FAIL
     - first whole runs: the faults fixed for L2 (``signoff_1.rst``)
   * - S2
     - ``7174132``
     - amo_bank, L2
     - PASS, 27 checks
     - the bank signed off before the outline goals (``signoff_2.rst``)
   * - S2
     - ``f1e6dbc``
     - amo_fop, L2
     - PASS, 27 checks
     - as for the bank; mutant bar met only with the partition bench
   * - S2
     - ``fb745e8``
     - stoat_amo, L3
     - FAIL, 28 of 29
     - only ``levels`` failed, before the partitions had passed; passes alone
       at ``ffa1541``
   * - S2-r978
     - ``ffa1541``
     - amo_bank_r978, E1
     - FAIL, 27 pass
     - power and IR ran the workload at the base period; fixed in
       ``37cf0de``, both pass alone (``eco_r978.rst``)
   * - S3
     - ``654fbe3``
     - amo_bank, L2
     - PASS, 28 checks
     - signed off on the lock with the outline goals (``signoff_3.rst``)
   * - S3
     - ``654fbe3``
     - amo_fop, L2
     - PASS, 28 checks
     - as for the bank
   * - S3
     - ``654fbe3``
     - stoat_amo, L3
     - FAIL, 28 of 29
     - only ``ir``: each partition's current at one node; pending as a
       tool item, the project's analysis stands in (``signoff_3.rst``,
       ``ir_drop.rst``)
   * - S3-r978
     - ``224ddb9``
     - amo_bank_r978, E1
     - PASS, 29 checks
     - the bank's revision signed off on the current lock (``eco_r978.rst``)
   * - S3-r978
     - ``224ddb9``
     - amo_fop_r978, E1
     - PASS, 29 checks
     - the fetch-op partition's revision signed off on the current lock
   * - S4
     - ``378de33``
     - amo_bank, L2
     - PASS, 28 checks
     - rebuilt from an empty build folder, same database and figures; the
       bench with the cases of ``fb534b1`` (``signoff_4.rst``)
   * - S4
     - ``378de33``
     - amo_fop, L2
     - PASS, 28 checks
     - as for the bank; from the top's bench 25 of 30 mutants, under the
       release bar
   * - S4
     - ``5a9bc3c``
     - stoat_amo, L3
     - OPEN, 28 checks
     - the top rebuilt to L3 once its synthesis follows the partitions'
       views; only ``ir`` open, on the pending tool item, with sign-off
       1.6d as with 1.6
   * - S4-r978
     - ``5a9bc3c``
     - amo_bank_r978, E1
     - PASS, 29 checks
     - the bank's revision again on the rebuilt layouts (``eco_r978.rst``)
   * - S4-r978
     - ``5a9bc3c``
     - amo_fop_r978, E1
     - PASS, 29 checks
     - as for the bank
   * - S4-r978
     - ``5a9bc3c``
     - stoat_amo_r978, E1
     - FAIL, 27 pass
     - the top's first r978 run: timing passes (+25.2 ps); ``ir`` as at the
       base, and ``frozen`` with its goal stop because the top's r978
       layout equals the base's; all three pending as tool items
   * - S5-r978
     - ``0a0032d``
     - stoat_amo_r978, E1
     - OPEN, 27 pass
     - the same run with the three tool items in ``signoff/pending``: the
       same 27 checks pass with the same figures, and ``ir``, ``frozen``
       and its goal are open as pending (``eco_r978.rst``)
   * - R1
     - ``5a9bc3c``
     - amo_bank, amo_bank_r978
     - PASS, 29 / 30 checks
     - release runs: the bank passes both revisions' release bars
       (``release_1.rst``)
   * - R1
     - ``5a9bc3c``
     - amo_fop, amo_fop_r978
     - FAIL, mutants
     - release runs: 25 of 30 mutants from the top's bench, under 85%
   * - R1
     - ``5a9bc3c``
     - stoat_amo
     - FAIL, ir and levels
     - release run: the pending tool item fails at a release, and
       ``levels`` reads the fetch-op partition's failed release run
   * - F1
     - ``e2c32bc``
     - all six, fresh clone
     - 4 PASS, 2 OPEN
     - ``make signoff`` from an empty build folder: every DEF with the
       recorded sha256, every run with the recorded checks and figures
       (``signoff_5.rst``)
   * - R2
     - ``0a0032d``
     - stoat_amo_r978
     - FAIL, 28 of 31
     - release run: its three pending tool items fail at a release;
       ``levels`` passes on the partitions' plain r978 runs
       (``release_1.rst``)
   * - H1
     - ``6c54c41``
     - flat, L2 and L3
     - report
     - ``make flat-hold-inputs``: the bank's ``cfg_watchdog`` inputs hold by
       +69.6 ps or more at FF flat, against +1.9 ps from the bank's own
       budget (``doc/design_review.rst``, W2)
   * - B1
     - ``1dbbaaa``, own bench
     - amo_fop
     - mutants 25 of 30
     - ``--only design,bench,coverage,mutants`` with the partition bench as
       the design's own bench and its eight earlier runs: survivor 25 (the
       LLC queue's read count at 8 reads) shows that no run stalled the LLC
       from an empty queue (``fop_bench.rst``)
   * - B2
     - ``c46adc7``
     - amo_fop
     - mutants 26 of 30, 15 of 20
     - the same with the eleven runs of the own bench (workload, reset
       cases with the LLC stall, random); lines and branches 100%
       (``fop_bench.rst``)
   * - S6
     - ``e0fad17``
     - amo_fop, amo_fop_r978
     - PASS, 28 / 29 checks
     - whole runs with the partition's own bench, ``--record``: power
       36.5976 / 38.0734 mW from its workload run, 0.13% / 0.14% under the
       top's (``fop_bench.rst``, ``signoff/amo_fop_5.txt``,
       ``signoff/amo_fop_r978_3.txt``)
   * - R3
     - ``e0fad17``
     - amo_fop, amo_fop_r978
     - PASS, 29 / 30 checks
     - release runs with the partition's own bench: the mutant bar is met,
       26 of 30 (``release_1.rst``)
   * - B3
     - ``3c5e859``
     - amo_fop
     - mutants 27 of 30, 15 of 20
     - ``--only design,bench,coverage,mutants`` with run 12, ``+test=swap``:
       survivor 30 (a fixed swap-store turn) caught; lines and branches
       100% (``fop_bench.rst``)
   * - F2
     - ``59b8834``
     - all six, fresh clone
     - 4 PASS, 2 OPEN
     - release 1.0: ``make signoff`` from an empty build folder in 3 h 40
       min, every DEF with the recorded sha256; the fetch-op partition's
       own bench with its twelve runs (mutants 27 of 30); the tops take
       its power (181.721 / 189.032 mW) and stay OPEN on their tool items
       alone (``signoff_6.rst``)
   * - R4
     - ``59b8834``
     - all six, release runs
     - 4 PASS, 2 FAIL
     - release 1.0: both partitions pass in both revisions; each top fails
       on its pending tool items alone, ``levels`` and ``record`` passing
       (``release_2.rst``)
   * - F4
     - ``44a8a55``
     - all six, fresh clone
     - 4 PASS, 1 OPEN, 1 running
     - release 1.1 candidate: every DEF equal to L4 and L5; every report
       passed; partitions PASS in both revisions (power 32.271 / 33.530
       and 36.088 / 37.541 mW), base top OPEN on ``ir`` alone (180.474 mW);
       the r978 top still running at the record (``signoff_7.rst``)
   * - R5
     - ``44a8a55``
     - base, release runs
     - 2 PASS, 1 FAIL, r978 not finished
     - release 1.1 candidate: both base partitions pass every release bar;
       the base top fails on its pending tool item alone, ``levels`` and
       ``record`` passing; the r978 runs not finished at the record
       (``release_3.rst``)
   * - F5
     - ``3b4d550``, top and r978 ``b163694``
     - all six, main build
     - 3 PASS, 3 OPEN
     - release 1.2 candidate: the main build on a new machine, begun empty;
       bank and fetch-op base PASS (32.146 and 36.163 mW), fetch-op r978
       PASS (37.642 mW); the base top OPEN on ``ir`` (179.574 mW), the r978
       bank and top OPEN on their tool items (33.400 and 186.787 mW);
       every run judged the files in place (``signoff_8.rst``)
   * - R6
     - ``007a9e8``, tops ``600f3c6``
     - all six, release runs
     - 3 PASS, 3 FAIL
     - release 1.2: both base partitions and the fetch-op partition's r978
       revision pass every release bar; the bank's r978 run fails on its
       frozen tool item alone, the base top on ``ir`` alone, the r978 top
       on its tool items and on ``levels`` (the bank's r978 run is OPEN);
       ``make handoff`` on F5 passes (``release_4.rst``)
   * - F6
     - ``6a31072`` to ``732b728``
     - all six, main build
     - 3 PASS, 3 OPEN
     - release 1.3 candidate: bank and fetch-op base PASS (32.174 and
       36.163 mW), fetch-op r978 PASS (37.642 mW); the base top OPEN on
       ``ir`` (179.735 mW); the r978 bank OPEN on its frozen tool item, the
       r978 top on ``ir`` and ``levels``, its frozen check passing
       (186.954 mW); a first top run on L8's top FAIL on ``gatesim``,
       ``equiv`` and ``rtl`` (the scan order fault); every run judged the
       files in place (``signoff_9.rst``)
   * - R7
     - ``c5359bb`` to ``35be30a``
     - all six, release runs
     - 3 PASS, 3 FAIL
     - release 1.3: both base partitions and the fetch-op partition's r978 revision pass every release bar; the bank's r978 run fails on its frozen tool item alone, the base top on ``ir`` alone, the r978 top on ``ir`` and ``levels``, its frozen check passing (``release_5.rst``)
   * - M1
     - ``385ae61`` (top), ``936c91d`` (bank)
     - ``bench,mutants`` of the top's and the bank's configurations
     - 2 PASS
     - mutant survivors of F5 answered: the case lock wait after a lost
       lookup catches the top's survivor 4 (28 of 30, 18 of 20); the bank
       stays at 28 of 30 and 18 of 20; the rest reach no pin
       (``mutants_1_2.rst``)
