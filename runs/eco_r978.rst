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

Results
-------

Slacks in ps at 1022.5 ps, mode ``func``, from each level's own timing
(``flow/hooks/final_timing.tcl``; the top on the partitions' r978 views).

.. list-table::
   :header-rows: 1

   * - Figure
     - amo_bank
     - amo_fop
     - stoat_amo
   * - Setup, SS, before (WNS / TNS)
     - -10.1 / -33.4
     - -1.0 / -2.2
     - +21.0 / 0
   * - Setup, SS, after (WNS / TNS)
     - +5.3 / 0
     - +10.1 / 0
     - +21.0 / 0
   * - Hold, SS / FF, before and after
     - +14.6 / +1.9
     - +19.0 / +6.5
     - +35.8 / +14.6
   * - Instances changed
     - 128 (0.48%)
     - 78 (0.17%)
     - 0
   * - Added, removed, moved
     - none
     - none
     - none
   * - SLVT share after
     - 5.1%
     - 1.3%
     - 9.4%
   * - Worst endpoint after
     - ``u_queue.queue_count[34]``
     - ``u_lane1.u_llc_queue`` beat register
     - ``u_ing`` port class register

The bank's hold at FF, +1.9 ps, is the base's path from its ``cfg_watchdog``
inputs against its input budget; flat, with the top's drivers, the whole
design holds +6.5 ps at FF. Each changed instance is listed in
``build/LEVEL/final_r978/eco_changes.txt``.

Flat timing of the revision (``make eco-flat-timing``, on the r978 netlists
and SPEF of all levels, one corner a run):

======  =========  =========
Corner  Setup      Hold
======  =========  =========
SS      +5.3       +19.1
TT      +183.3     +14.1
FF      +253.6     +6.5
======  =========  =========

Ten worst paths at 978 MHz
--------------------------

Flat, at SS, the ten worst setup endpoints (``worst:`` lines of
``build/stoat_amo/flat_r978/timing_func_1022.5_SS_stoat_amo.log``). The
four banks repeat one path, so the list holds three distinct paths, all
inside the bank: the pending-queue SRAM's read data into the queue counter
(derated 10% for its typical-only view), and the counter into the SRAM's
read address.

====  ========  ==============================================  ===============================
Rank  Margin    From                                            To
====  ========  ==============================================  ===============================
1     5.3 ps    ``u_bank1/u_queue.u_queue_low.u_macro/rdata``   ``u_queue.queue_count[34]``
2     5.3 ps    same, ``u_bank2``                               same
3     5.3 ps    same, ``u_bank0``                               same
4     5.3 ps    same, ``u_bank3``                               same
5     7.8 ps    same, ``u_bank1``                               ``u_queue.queue_count[33]``
6     7.8 ps    same, ``u_bank0``                               same
7     7.8 ps    same, ``u_bank2``                               same
8     7.8 ps    same, ``u_bank3``                               same
9     8.5 ps    ``u_bank3/u_queue.queue_count[2]``              ``u_queue.u_queue_low.u_macro``
                                                                read address
10    8.5 ps    ``u_bank2/u_queue.queue_count[2]``              same
====  ========  ==============================================  ===============================

These margins rest on the SRAMs' typical-only model, derated by 10%, and
are estimates in that part of the path.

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

The fetch-op partition's and the top's whole r978 runs had not been made
when this record was written; the top's needs both partitions' runs to
pass first.
