978 MHz revision, ECO round E1
==============================

The 978 MHz revision (r978) is a timing ECO of the routed base: layouts L2
(partitions) and L3 (top), on the frozen RTL. Round E1 ran at commit
``3a9fd5d`` on 2026-12-23 at 09:47 UTC with 4 threads (``make eco
THREADS=4``). Each level's round reads the base's ``6_final.odb`` and
``6_final.spef`` and writes the revision's database under the flow variant
``r978``; the flow then streams its GDS, the top's with the partitions' r978
GDS in it.

How the round works
-------------------

``eco/r978_round.tcl`` times the base at 1022.5 ps at SS and FF and swaps
every logic cell on a path under 5 ps of setup slack at SS to its SLVT twin,
pass by pass, until no path is under 5 ps. A twin has the same footprint and
pins, so no cell moves, no wire changes and the base's SPEF stays valid.
Registers and clock gates keep their cells, so that no clock arrival and no
hold path changes. The round fails if it changes more than 5% of the level's
instances (fill, decoupling and tap cells not counted).

Constraints of the revision
---------------------------

Each level reads its base SDC with ``CLOCK_PERIOD_PS`` at 1022.5 ps and then
``constraints/LEVEL_r978.sdc``:

- Setup uncertainty stays at 32.2 ps, the specification's limit (3% of the
  base period); 3% of 1022.5 ps would be 30.7 ps.
- The bank's ``bout_*`` outputs get 650 ps outside instead of 860 ps. The
  860 ps came from the first plan, in which a dispatch crossed a crossbar
  bypass into the fetch-op lane in the same cycle. The cycle plan writes
  every dispatch into the crossbar's FIFO (cycle 7), so the time outside is
  the FIFO's push decode and clock-gate enable (estimate 560 ps,
  ``signoff/amo_bank.common.toml``). Flat timing of the base at 1022.5 ps
  shows those paths met by 212 ps (bank 3) to 432 ps (bank 1). With 860 ps
  the bank missed by 29.8 ps on 139 of these outputs. A trial on
  global-route estimates moved each port buffer to its pin and let repair
  resize the flop, inverter and buffer: the worst slack went from -39.3 to
  -21.4 ps, still short. The base keeps 860 ps, which it meets.

Round E1
--------

Slacks in ps at 1022.5 ps, mode ``func``, from each level's own timing in
the round (the ``eco:`` lines of
``build/LEVEL/orfs/results/asap7/LEVEL/r978/eco_round.log``; SS and FF
loaded together, the top on the partitions' r978 views). TNS is the
round's ``report_tns -max`` over both corners; at FF every setup slack is
positive, so it is the SS figure, and FF's TNS is 0. No hold slack is
negative, so hold TNS is 0 before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - amo_bank
     - amo_fop
     - stoat_amo
   * - Base layout the round started from
     - L2 (``6_final.odb`` of 05:55 UTC)
     - L2 (05:58 UTC)
     - L3 (06:37 UTC)
   * - Commit of the round
     - ``3a9fd5d``
     - ``3a9fd5d``
     - ``3a9fd5d``
   * - Instances counted (no fill, decap or tap cells)
     - 26,864
     - 44,930
     - 60,655
   * - Resized
     - 0
     - 0
     - 0
   * - Vt-swapped to SLVT
     - 128 (64 from LVT, 64 from RVT)
     - 78 (14 from LVT, 64 from RVT)
     - 0
   * - Added, removed
     - 0, 0
     - 0, 0
     - 0, 0
   * - Moved
     - 0
     - 0
     - 0
   * - Share of the level's instances changed (limit 5%)
     - 0.48%
     - 0.17%
     - 0.00%
   * - SS setup WNS / TNS, before
     - -10.1 / -33.4
     - -1.0 / -2.2
     - +21.0 / 0
   * - SS setup WNS / TNS, after
     - +5.3 / 0
     - +10.1 / 0
     - +21.0 / 0
   * - FF setup WNS / TNS, before
     - +250.7 / 0
     - +230.2 / 0
     - +254.8 / 0
   * - FF setup WNS / TNS, after
     - +250.7 / 0
     - +237.2 / 0
     - +254.8 / 0
   * - Hold WNS at SS / FF, before
     - +14.6 / +1.9
     - +19.0 / +6.5
     - +35.8 / +14.6
   * - Hold WNS at SS / FF, after
     - +14.6 / +1.9
     - +19.0 / +6.5
     - +35.8 / +14.6
   * - Passes (paths under 5 ps in pass 1)
     - 2 (18)
     - 2 (16)
     - 1 (0)
   * - SLVT share after (before)
     - 5.1% (4.6%)
     - 1.3% (1.1%)
     - 9.4% (9.4%)
   * - Worst endpoint after
     - ``u_queue.queue_count[34]``
     - ``u_lane1.u_llc_queue`` beat register
     - ``u_ing`` port class register

Where the counts come from:

- ``build/LEVEL/final_r978/eco_changes.txt`` lists each changed instance
  (``grep -c '^swapped'``; the LVT and RVT split by the master's suffix,
  ``_L`` or ``_R``, in each line). Its first line states that none was
  added, removed or moved; the round writes that line without measuring
  it, so it was checked against the layouts.
- ``diff`` of the base's and the revision's ``6_final.def`` (in
  ``build/LEVEL/orfs/results/asap7/LEVEL/base`` and ``.../r978``) differs in
  128 component lines at the bank, 78 at the fetch-op partition and none at
  the top, each the master of one listed instance, besides the writer's
  header line: no placement, orientation, net or wire changed. ``cmp``
  finds each level's two ``6_final.spef`` byte-equal, so the base's
  parasitics are the revision's. The SLVT counts of the routed netlists
  (``clock_tree_report.txt``, below, against ``build/stoat_amo/flat/``)
  rise by exactly 128 and 78.

The bank's hold at FF, +1.9 ps, is the base's path from its ``cfg_watchdog``
inputs against its input budget; flat, with the top's drivers, the worst
hold inside a bank at FF is +7.6 ps and the whole design holds +6.5 ps.

Figures of the revision
-----------------------

Run on 2026-12-23 from revision ``654fbe3`` with the scripts and targets
that this record adds (``flow/flat_paths.tcl``, ``scripts/path_triage.py``,
the targets below in ``mk/route_eco.mk``, and the stop in
``flow/flat_timing.tcl`` that lets ``flat_paths.tcl`` read the design through
it), not yet committed at run time. Four threads throughout. Each reads the
r978 ``6_final.v``, ``.spef``, ``.def`` and ``.odb`` of every level written
at 09:45 and 09:46 UTC.

=============================================  ===================  =====  ===================================
Command                                        UTC                  Time   Writes
=============================================  ===================  =====  ===================================
``make eco-flat-paths THREADS=4``              16:03                49 s   ``flat_r978/paths_*.rpt``
``make eco-path-triage``                       16:05                1 s    ``flat_r978/path_triage.txt``
``make eco-flat-modes THREADS=4``              16:07 to 16:11       241 s  ``flat_r978/timing_*``, ``clock_*``
``make eco-clock-report``                      16:47                31 s   ``flat_r978/clock_tree_report.txt``
``make ir-r978``                               16:47 to 16:48       30 s   ``build/r978-figures/ir/``
=============================================  ===================  =====  ===================================

``flat_r978`` is ``build/stoat_amo/flat_r978/``.

Flat timing
~~~~~~~~~~~

``eco-flat-modes`` times the top flat (each partition instance by its own
r978 netlist and SPEF) and each partition alone, at SS, TT and FF, in mode
``func`` at 1022.5 ps and in mode ``shift`` (10 ns), one corner and mode a
session, with ``constraints/LEVEL_r978.sdc`` after the base SDC and the 10%
derate on the SRAMs' delays. Whole flat design, in ps (``slack:`` and
``tns`` lines of ``flat_r978/timing_MODE_1022.5_CORNER_stoat_amo.log``):

======  ======  ===========  ===========  ==========  ==========
Mode    Corner  Setup WNS    Setup TNS    Hold WNS    Hold TNS
======  ======  ===========  ===========  ==========  ==========
func    SS      +5.3         0            +19.1       0
func    TT      +183.3       0            +14.1       0
func    FF      +253.6       0            +6.5        0
shift   SS      +6,192.9     0            +19.1       0
shift   TT      +6,353.0     0            +14.1       0
shift   FF      +6,432.5     0            +6.5        0
======  ======  ===========  ===========  ==========  ==========

The worst setup at SS is inside the banks (next section); at TT and FF it is
a crossing, ``u_bank0`` to ``scan_out[0]`` at TT and ``llcr1_valid`` into
``u_fop`` at FF. The worst hold at every corner and in both modes is inside
``u_fop``, into a scan input (listed below at FF). 270 drivers have no
parasitics in each flat run, as in the base's flat runs of the same
layouts.

Clock tree and Vt share
~~~~~~~~~~~~~~~~~~~~~~~

From ``flat_r978/clock_tree_report.txt`` (``scripts/clock_tree_report.py``
on the 18 clock dumps, the r978 netlists and DEFs; verdict PASS). Insertion
is the latest late arrival of ``clk`` at a flop, latch or SRAM clock pin;
skew is the spread of the mean arrivals over those sinks, and pair skew the
largest difference between the launch and capture register of a timed
path. Limits: 595 ps and 100 ps. Mode ``shift`` gives the same figures as
``func`` at every corner.

====================================================  ========  ========  ========
Across the hierarchy, 45,449 sinks, in ps             SS        TT        FF
====================================================  ========  ========  ========
Insertion, flat                                       398.1     299.9     244.7
Skew, flat                                            38.6      33.8      32.5
Pair skew, flat (all timed pairs)                     25.9      20.0      18.1
Pair skew, pairs that cross a partition boundary      25.5      18.6      15.6
Insertion, composed (pin arrival plus partition)      401.2     301.6     245.8
Skew, composed                                        34.3      28.5      28.1
Largest difference, composed against flat, one sink   12.3      7.7       5.2
====================================================  ========  ========  ========

Every figure passes. Alone, from its own ``clk`` pin, the bank's tree has
25.7 ps of skew at SS and the fetch-op partition's 25.3 ps; the top's tree
reaches the five partition pins at 127.7 to 130.8 ps (late) at SS. The
round changed no register or clock cell, and every clock figure equals the
base's at 1022.5 ps in ``build/stoat_amo/flat/clock_tree_report.txt``; only
the number of timed register pairs differs, by one or two, since the worst
path to a few endpoints now starts elsewhere.

SLVT share of the cells in the routed r978 netlists (limit 35%): top 9.4%
(5,702 of 60,650), bank 5.1% (1,370 of 26,860), fetch-op partition 1.3%
(573 of 44,926), whole chip with each partition instance counted 5.5%
(11,755 of 213,016). All pass.

IR drop
~~~~~~~

``make ir-r978`` runs ``flow/ir_drop.tcl`` on each level's r978
``6_final.odb`` and SPEF as ``make ir-report`` does for the base
(``ir_drop.rst``): TT, 0.70 V, every input toggling at 0.1 per cycle, SRAMs
at 1.5 mW each, here with the clock at 1022.5 ps; the top takes each
partition's total from that partition's own r978 analysis, and
``scripts/ir_end_to_end.py`` adds the top's drop at each partition
instance to the partition's own. Power that the analysis draws, against
the sign-off's power at the workload (``test=workload +period_ns=1.0225``):

=========  ========================  ====================================================
Level      Analysis, grid (mW)       Sign-off, workload (mW)
=========  ========================  ====================================================
amo_bank   38.4 (cells 32.4)         33.6, ``build/signoff-r978/bank_power/report.json``
amo_fop    63.0 (cells 57.0)         38.1, ``build/signoff/amo_fop_r978/report.json``
stoat_amo  277 (cells 60.1)          not available: no r978 sign-off run of the top
=========  ========================  ====================================================

Both sign-off reports name source files byte-equal to those of
``654fbe3`` (the sha256 in their ``inputs``). Each partition's analysis
draws more than its sign-off figure, so the drop below bounds the
partitions' share from above; the top's own cells have no r978 figure to
compare. End to end, against 2.5% of 0.7 V (17.50 mV), from
``build/r978-figures/ir/end_to_end.txt`` (verdict PASS; the worst bank per
rail shown):

=========  ====  ========  ===========  =============  =======
Instance   Rail  Top (mV)  Inside (mV)  Total (mV)     Verdict
=========  ====  ========  ===========  =============  =======
u_bank1    VDD   3.88      6.63         10.50 (1.50%)  pass
u_bank1    VSS   5.51      4.76         10.28 (1.47%)  pass
u_fop      VDD   5.16      5.95         11.11 (1.59%)  pass
u_fop      VSS   3.47      6.36         9.83 (1.40%)   pass
top cells  VDD   7.47      0            7.47 (1.07%)   pass
top cells  VSS   13.56     0            13.56 (1.94%)  pass
=========  ====  ========  ===========  =============  =======

The sign-off's own static drop inside each partition at the workload is
3.29 mV (0.47%) for the bank and 4.13 mV (0.59%) for the fetch-op
partition, against 6.63 mV and 6.36 mV here.

The analysis above ran before ``flow/ir_drop.tcl`` took the kit's sheet
resistances (``6732615``, ``ir_drop.rst``). ``make ir-r978`` was run again
at ``5a9bc3c`` plus its new ``power-sources`` prerequisite (the feed
points), on 2026-12-24 at 01:07 UTC on the rebuilt layouts, with the
same settings; ``build/r978-figures/ir/end_to_end.txt``, verdict PASS:

=========  ====  ========  ===========  =============  =======
Instance   Rail  Top (mV)  Inside (mV)  Total (mV)     Verdict
=========  ====  ========  ===========  =============  =======
u_bank1    VDD   4.05      6.62         10.68 (1.53%)  pass
u_bank1    VSS   5.89      4.76         10.65 (1.52%)  pass
u_fop      VDD   5.80      5.95         11.75 (1.68%)  pass
u_fop      VSS   3.79      6.36         10.15 (1.45%)  pass
top cells  VDD   7.90      0            7.90 (1.13%)   pass
top cells  VSS   14.66     0            14.66 (2.09%)  pass
=========  ====  ========  ===========  =============  =======

The revision's end-to-end drop is therefore 2.09% at worst, against 2.00%
for the base on the same resistances.

Ten worst paths at 978 MHz
--------------------------

Flat, at SS, mode ``func``, 1022.5 ps, from ``flat_r978/path_triage.txt``
(``make eco-flat-paths eco-path-triage``). ``flow/flat_paths.tcl`` writes
the worst path to each of the 200 worst endpoints, with every pin of its data
path, and ``scripts/path_triage.py`` folds a path that repeats in the four
banks into one row. Distinct means one path per endpoint, after that fold.
Levels are those that the data path crosses, in order. SRAM says where the
data path meets an SRAM: every one here is a ``fakeregfile_128x64`` of the
bank's pending queue, whose only timing view is typical. Its delays carry
the 10% derate; its setup time (50.0 ps) does not, since the derate is set
with ``-cell_delay`` only. The last column is the margin with the same 10%
on the SRAMs' setup checks as well (the report's section
``worst_setup_sram_checks_derated``, with ``set_timing_derate -late
1.10 -cell_check`` on the SRAMs).

.. list-table::
   :header-rows: 1

   * - Rank
     - Margin (ps)
     - From
     - To (same instance)
     - Levels
     - SRAM
     - Margin with SRAM setup +10% (ps)
   * - 1
     - 5.3
     - ``u_queue.u_queue_low.u_macro`` ``rdata_out[1]``, ``u_bank0`` to ``3``
     - ``u_queue.queue_count[34]`` D
     - amo_bank
     - start
     - 5.3
   * - 2
     - 7.8
     - same, ``u_bank0`` to ``3``
     - ``u_queue.queue_count[33]`` D
     - amo_bank
     - start
     - 7.8
   * - 3
     - 8.5
     - ``u_queue.queue_count[2]`` QN, ``u_bank0`` to ``3``
     - ``u_queue.u_queue_low.u_macro`` ``raddr_in[3]``
     - amo_bank
     - end
     - 3.5
   * - 4
     - 10.0
     - same, ``u_bank0`` to ``3``
     - ``u_queue.u_queue_high.u_macro`` ``raddr_in[3]``
     - amo_bank
     - end
     - 5.0
   * - 5
     - 10.1
     - ``u_fop/u_lane1.x_phase`` QN
     - ``u_lane1.u_llc_queue.g_beat[0].stored[54]`` D
     - amo_fop
     - none
     - 10.1
   * - 6
     - 10.8
     - same
     - ``u_lane1.u_llc_queue.g_beat[2].stored[54]`` D
     - amo_fop
     - none
     - 10.8
   * - 7
     - 10.9
     - same
     - ``u_lane1.u_llc_queue.g_beat[6].stored[67]`` D
     - amo_fop
     - none
     - 10.9
   * - 8
     - 11.0
     - ``u_fop/u_lane0.u_response.reply_head[1]`` QN
     - ``u_lane0.u_response.credits[3]`` D
     - amo_fop
     - none
     - 11.0
   * - 9
     - 11.7
     - ``u_lookup.compare_domain[1]`` QN, ``u_bank0`` to ``3``
     - ``u_release.answer_way[5]`` D
     - amo_bank
     - none
     - 11.7
   * - 10
     - 11.9
     - ``u_fop/u_lane1.x_phase`` QN
     - ``u_lane1.u_llc_queue.g_beat[14].stored[69]`` D
     - amo_fop
     - none
     - 11.9

Each bank row holds all four instances at the same margin to 0.1 ps; an end
lies in the same instance as its start. No path among the ten crosses a
partition boundary: the worst crossing at SS has 40.3 ps (``llcr1_valid``
into ``u_fop``). Four of the ten rest on the typical-only SRAM view: ranks 1
and 2 through the SRAM's derated read delay (239.8 ps of clock to
``rdata_out[1]``), ranks 3 and 4 on its setup time, which is not derated.
With that setup time derated as well, rank 3 falls to 3.5 ps and becomes
the worst path of the design, under the round's 5 ps aim but still met.

Worst path of each kind, from the same triage:

.. list-table::
   :header-rows: 1

   * - Kind
     - Margin (ps)
     - From
     - To
     - Levels, SRAM
   * - Setup, SS, top only (ports included)
     - 23.2
     - input ``mreq0_flit[40]``
     - ``u_ing.g_port[0].u_port.port_class[7]`` D
     - top, none
   * - Setup, SS, top only, register to register
     - 46.3
     - ``u_ing.g_port[1].u_port.g_entry[0].word[123]`` QN
     - ``u_ing.room[0][7][4]`` D
     - top, none
   * - Setup, SS, within a bank (all four at 5.3)
     - 5.3
     - ``u_bankN/u_queue.u_queue_low.u_macro`` ``rdata_out[1]``
     - ``u_bankN/u_queue.queue_count[34]`` D
     - amo_bank, SRAM start
   * - Setup, SS, within fop
     - 10.1
     - ``u_fop/u_lane1.x_phase`` QN
     - ``u_fop/u_lane1.u_llc_queue.g_beat[0].stored[54]`` D
     - amo_fop, none
   * - Hold, FF, mode ``func``
     - 6.5
     - ``u_fop/u_lane1.x_data[52]`` QN
     - ``u_fop/u_lane1.u_return.u_fifo.g_entry[2].stored[99]`` SI
     - amo_fop, none
   * - Hold, FF, mode ``shift``
     - 6.5
     - as in ``func``
     - as in ``func``
     - amo_fop, none

A top-only path is one whose data pins all lie in the top; the triage takes
the worst such path from the top's registers and inputs to its registers
and outputs, and skips any that passes through a partition.

Checks run
----------

- ``make equiv-r978-LEVEL``: each level's r978 netlist is EQUIVALENT to the
  RTL (scan_en held at 0, scan outputs left out; the top with its
  partitions as boxes), at 09:50 UTC.
- ``signoff run signoff/amo_bank_r978.toml --only
  frozen,slack,sdc,electrical,clocks`` at ``3a9fd5d`` (09:44 to 10:08 UTC,
  4 cores): all five pass. frozen 7 of 7 (logic, placement, clock tree,
  ports, pins, pin order, outline of the base's DEF), slack 36 of 36, sdc
  20 of 20, electrical 13 of 13, clocks 10 of 10. The sign-off's figures:
  setup +4.7 ps, hold +1.9 ps, at 1.0225 ns.
- ``signoff run signoff/amo_fop_r978.toml --only
  frozen,placement,goals,slack,sdc,electrical,clocks`` at ``4d2e448`` (10:29
  to 10:48 UTC, 4 cores): all seven pass, frozen 7 of 7, slack 36 of 36,
  sdc 20 of 20, and the goal of at most 5% changed instances (0.17%). The
  sign-off's figures: setup +19.7 ps, hold +6.5 ps.
- ``make eco-path-triage-check`` (16:07 UTC): the triage exits 2 on a copy
  of the SS report with one path row garbled ("cannot parse row", at line
  67), on a copy without the section ``level_setup u_fop`` ("no section"),
  and on a report that is missing. ``make eco-clock-report`` and ``make
  ir-r978`` reuse ``scripts/clock_tree_report.py`` and
  ``scripts/ir_end_to_end.py``, whose own failure cases stand in
  ``flat_timing.rst`` and ``ir_drop.rst``; they were not run again here.

Whole sign-off runs of the revision
-----------------------------------

``amo_bank_r978`` (sources ``ffa1541``, 13:33 to 14:03 UTC, 8 cores,
excerpt ``signoff/amo_bank_r978_1.txt``): 27 checks passed, among them
frozen, the 5% goal, slack in both modes at three corners (setup +4.7 ps,
hold +1.9 ps), clocks, sdc, DRC, LVS, gate simulation (24 of 24), coverage
and mutants (26 of 30, 17 of 20). Two failed: power, because the workload
ran the bench at the base's 1.072 ns while mode ``func`` signs off
1.0225 ns, and IR drop, which needs that power. ``37cf0de`` gives each r978
configuration ``power.workload = "test=workload +period_ns=1.0225"``; a
run of ``--only power,ir`` on the bank's r978 configuration at
``e92579c`` then passed both (power 33.6 mW, 2 of 2 IR items). The whole
run was not repeated.

``amo_bank_r978`` again, on the lock with the outline goals (sources
``224ddb9``, 20:15 to 20:50 UTC, 8 cores, ``--record``, excerpt
``signoff/amo_bank_r978_2.txt``): SIGNOFF PASS, 29 checks. Frozen, both
goals (die area 9,893.9 um2; changed share 0.48%, at most 5%), slack in
both modes at SS, TT and FF (setup +4.7 ps, hold +1.9 ps), power 33.6 mW at
the revision's period, IR drop 0.47%, DRC, LVS, gate simulation, coverage
(100%) and mutants (26 of 30, 17 of 20).

``amo_fop_r978`` on the current lock (sources ``224ddb9``, 20:51 to 21:21
UTC, 8 cores, ``--record``, excerpt ``signoff/amo_fop_r978_1.txt``):
SIGNOFF PASS, 29 checks. Frozen, both goals (die area 15,704 um2; changed
share 0.17%), slack in both modes at SS, TT and FF (setup +19.7 ps, hold
+6.5 ps), power 38.1 mW, IR drop 0.59%, DRC, LVS, gate simulation,
coverage (100%) and mutants (26 of 30, 15 of 20 with the partition bench;
25 of 30, 14 of 20 from the top's bench alone).

``amo_fop_r978``, before the outline goals: ``build/signoff/amo_fop_r978/report.json`` held a whole
run that ended at 15:01 UTC with SIGNOFF PASS (29 checks passed; power
38.1 mW, IR 4.13 mV, setup +19.7 ps, hold +6.5 ps), whose source files are
byte-equal to those of ``654fbe3``. Its excerpt is not committed yet, and
the run table does not hold it.

Fourth runs, rebuilt from an empty build folder (``signoff_4.rst``): the
round E1 gave the same changes on the rebuilt base (128, 78 and 0 cells
swapped to SLVT; every base database with the SHA-1 of its record), and
each level was judged again at ``5a9bc3c`` with 8 cores and ``--record``:

- ``amo_bank_r978`` (23:56 to 00:13 UTC on 2026-12-23/24, excerpt
  ``signoff/amo_bank_r978_3.txt``): SIGNOFF PASS, 29 checks, every figure
  as the second run: setup +4.7 ps, hold +1.9 ps, power 33.6 mW, IR drop
  0.47%, changed share 0.48%, mutants 26 of 30 and 17 of 20.
- ``amo_fop_r978`` (00:14 to 00:29 UTC, excerpt
  ``signoff/amo_fop_r978_2.txt``): SIGNOFF PASS, 29 checks: setup +19.7
  ps, hold +6.5 ps, power 38.1 mW, IR drop 0.59%, changed share 0.17%;
  mutants with the bench of ``fb534b1`` 26 of 30 and 16 of 20 with the
  partition bench, 25 of 30 and 16 of 20 from the top's bench alone.
- ``stoat_amo_r978`` (00:33 to 01:22 UTC, excerpt
  ``signoff/stoat_amo_r978_1.txt``), the top's first whole r978 run:
  SIGNOFF FAIL, 27 checks passed, among them ``levels`` on the two runs
  above, slack in both modes at SS, TT and FF (setup +25.2 ps from
  ``mreq0_flit[28]`` at 1022.5 ps, hold +14.7 ps at FF), clocks, power
  189.1 mW at the revision's period, DRC, LVS, gate simulation, coverage
  100% and mutants 26 of 30 and 18 of 20, and the goals of die area and
  aspect. Three failed, by class:

  - Power and IR: ``ir`` reads 3.88% (27.2 mV, VDD) and 4.42% (31.0 mV,
    VSS) at the partitions' centre nodes, the tool item of the base.
  - Structure: ``frozen`` stops with "frozen.start is the final layout
    itself". The top's round changed no instance, so its r978 DEF is
    byte-equal to the base's (sha256 ``c996b9eec0cc``), and the check
    compares nothing. Goals: ``eco_changed_share`` has no figure, since
    it takes them from ``frozen``.

  Cause: in each case the sign-off tool, not the layout: the revision's
  top is the base's top unchanged, which is what the frozen rule asks.
  Fix: none in the design. The three items stand in ``signoff/pending``
  as tool items, added after this run; ``make eco-unchanged-stoat_amo``
  stands in for ``frozen`` and the goal (the DEFs equal byte for byte, an
  empty change list; it fails on a copy with one cell moved and on a list
  with one change), and ``make ir-r978`` for ``ir`` (2.09%).

``stoat_amo_r978`` again, with those rows in ``signoff/pending`` (sources
``0a0032d``, 2026-12-24 03:29 to 04:19 UTC, 8 cores, ``--record``,
sign-off 1.6d, excerpt ``signoff/stoat_amo_r978_2.txt``): SIGNOFF OPEN.
The same 27 checks passed, with every figure of the first run (setup +25.2
ps, hold +14.7 ps, power 189.1 mW, mutants 26 of 30 and 18 of 20; the
recorded figures in ``signoff.csv`` came out unchanged). The three tool
items gave the same lines as before and are open as pending: ``ir`` 3.88%
(27.2 mV at ``u_bank1``'s centre, VDD) and 4.42% (31.0 mV at ``u_bank3``'s,
VSS), ``frozen`` "frozen.start is the final layout itself", and the goal
``eco_changed_share`` with no figure. The run judged the same layout files
as the first (sha256 of every input equal, ``make signoff-inputs``).

Open and doubtful
-----------------

- The SRAMs' 10% derate covers their delays, not their setup and hold
  times (``-cell_delay`` only, in each partition's SDC and in the flat
  run). Ranks 3 and 4 end at the pending-queue SRAM's read address and
  keep 8.5 and 10.0 ps against its typical 50.0 ps setup time; with that
  time derated by 10% as well they keep 3.5 and 5.0 ps, and rank 3 becomes
  the worst path of the design. The sign-off's sdc check accepts the
  derate as set. Every margin that starts or ends at an SRAM is an
  estimate.
- Composed clock arrivals (pin arrival plus the partition alone) differ
  from flat ones by up to 12.3 ps at one sink at SS, against 5.8 ps
  reported on L1 in ``flat_timing.rst``; the cause was not looked into.
  Every flat and composed figure passes its limit by more than 60 ps.
- The IR analysis takes an activity of 0.1 per cycle, not the workload's,
  and the top's session links the partitions through their base Liberty
  views (``build/LEVEL/final``), which carry no power it uses: each
  partition instance draws its r978 analysis's total. The top's cells at
  the workload have no r978 figure.
- The first line of each ``eco_changes.txt`` is written by the round, not
  measured; the DEF comparison above stands in for it.
- 270 drivers have no parasitics in every flat run; they were not listed
  again.

Round E2 (release 1.1)
----------------------

Round E2 is the same script, ``eco/r978_round.tcl``, run by ``make eco`` on
the routed base of release 1.1 (layouts L4 and, at the top, L5, flow
``44a8a55``, whose chains
follow the clock tree and whose hold is repaired on the extracted routes;
``runs/hold_1_1.rst``). RTL, outlines, pins, SRAM placement and power grid
are those of 1.0. The figures come from each level's ``eco_round.log`` and
``eco_changes.txt`` in the main build, the partitions' at ``d3716d6`` and
the top's at ``44a8a55``. Slacks in ps at 1022.5 ps, mode
``func``, SS and FF loaded together, as for E1.

.. list-table::
   :header-rows: 1

   * - Figure
     - amo_bank E1 / E2
     - amo_fop E1 / E2
     - stoat_amo E1 / E2
   * - Base layout
     - L2 / L4
     - L2 / L4
     - L3 / L5
   * - Instances counted (no fill, decap or tap cells)
     - 26,864 / 25,340
     - 44,930 / 37,886
     - 60,655 / 48,892
   * - Vt-swapped to SLVT (from LVT, from RVT)
     - 128 (64, 64) / 32 (19, 13)
     - 78 (14, 64) / 119 (28, 91)
     - 0 / 0
   * - Resized, added, removed, moved
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Share of the level's instances changed (limit 5%)
     - 0.48% / 0.13%
     - 0.17% / 0.31%
     - 0.00% / 0.00%
   * - SS setup WNS / TNS, before
     - -10.1 / -33.4; -22.7 / -27.2
     - -1.0 / -2.2; -2.3 / -6.9
     - +21.0 / 0; +26.0 / 0
   * - SS setup WNS / TNS, after
     - +5.3 / 0; +5.7 / 0
     - +10.1 / 0; +9.9 / 0
     - +21.0 / 0; +26.0 / 0
   * - Hold WNS at SS / FF, after
     - +14.6 / +1.9; +18.2 / +6.6
     - +19.0 / +6.5; +29.3 / +5.6
     - +35.8 / +14.6; +21.3 / +7.3
   * - SLVT share after
     - 5.1% / 6.4%
     - 1.3% / 2.5%
     - 9.4% / 13.3%

The SLVT shares of E2 come from ``make eco-clock-report`` on the main
build (L4 and L5); E1's from its own record above. The top's round again changed
nothing, so its r978 DEF equals its base DEF and the sign-off's ``frozen``
check stops as before (a pending tool item; ``make
eco-unchanged-stoat_amo`` passes). Flat across the hierarchy at 1022.5 ps
(``make eco-flat-timing`` and ``eco-flat-modes`` on the main build, L4 and
L5): setup +5.7 ps at SS (inside ``u_bank0``), hold +5.6 ps at FF (inside
``u_fop``), TNS 0 at every corner in both modes; clock insertion 402.8 ps
at the latest and 37.6 ps of spread across the hierarchy at SS. Static drop
end to end (``make ir-r978``): 1.93% worst, the top's cells on VSS; every
partition 1.69% or less. With L4's top (before its pins were held) the
drop was 2.30%.
