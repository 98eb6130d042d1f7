Ninth whole sign-off runs: release 1.3's candidate (run F6)
===========================================================

On 2026-12-26, in the main build, after ``make layouts`` (layout L8 and
round E5 at ``6a31072``) and the project's reports (``mend_1_3.rst``), the
six whole sign-off runs ran one at a time with ``--record``, ``-j 12``,
sign-off 1.6d. The bank ran at ``6a31072``, the fetch-op partition at
``d48e796``; the r978 partitions at ``f86b48b`` and ``f195124``; the tops
at ``753a6d8`` and ``732b728``. The commits between change records, the
README, the pending rows' text and the scan order hook, which only the
top's layout L9 used.

The first run of the top (``d48e796``, 04:06 to 04:51 UTC) judged L8's
top, whose scan order had cut ``u_tick.prescale[1]`` from its loads: it
ended SIGNOFF FAIL on ``gatesim`` (run ``watchdog`` without its TIMEOUT
answers), ``equiv`` and ``rtl`` (7 registers of ``u_tick.prescale``), and
OPEN on ``ir`` (excerpt ``signoff/stoat_amo_8.txt``; ``mend_1_3.rst``). The
top was routed again (L9) and its run below judged L9.

The release runs on the same results are run R7 (``release_5.rst``).

Base revision
-------------

Written by ``scripts/signoff_summary.py`` from each run's ``report.json``
(``python3 scripts/signoff_summary.py build/signoff NAME...``); times are
UTC. Release 1.2's power (run F5) beside it: bank 32.1464, fetch-op
36.1630, top 179.5737 mW.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 50 10

   * - Configuration
     - UTC
     - Verdict
     - Checks by status
     - Power (mW)
   * - ``amo_bank``
     - 03:37-03:48
     - PASS
     - n/a 6; pass 28
     - 32.1735
   * - ``amo_fop``
     - 03:49-04:05
     - PASS
     - n/a 6; pass 28
     - 36.1630
   * - ``stoat_amo``
     - 05:54-06:42
     - OPEN
     - n/a 5; open 1: ir; pass 28
     - 179.7351

.. list-table::
   :header-rows: 1
   :widths: 20 8 9 9 9 9 9 9

   * - Configuration
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``amo_bank``
     - func
     - +40.6
     - +74.4
     - +93.0
     - +20.4
     - +13.0
     - +5.5
   * - ``amo_bank``
     - shift
     - +6219.6
     - +6315.5
     - +6368.6
     - +20.4
     - +13.0
     - +5.5
   * - ``amo_fop``
     - func
     - +47.4
     - +249.3
     - +309.1
     - +26.9
     - +15.1
     - +4.4
   * - ``amo_fop``
     - shift
     - +6141.7
     - +6259.7
     - +6319.6
     - +26.9
     - +15.1
     - +4.4
   * - ``stoat_amo``
     - func
     - +69.4
     - +249.8
     - +314.3
     - +22.9
     - +14.1
     - +4.9
   * - ``stoat_amo``
     - shift
     - +6222.6
     - +6377.8
     - +6463.8
     - +22.9
     - +14.1
     - +4.9

Excerpts: ``signoff/amo_bank_8.txt``, ``signoff/amo_fop_9.txt``,
``signoff/stoat_amo_9.txt``.

The top's ``ir`` is open on its tool item: 3.4911% on VDD (24.4 mV at
``u_bank0``'s strap nearest its centre) and 4.3070% on VSS (30.1 mV at
``u_bank2``'s), against 3.5336% and 4.3209% in run F5. Mutants: top 28 of
30 and 18 of 20 (survivors 13, 16, 97 and 106, answered in
``mutants_1_2.rst``), bank 29 and 17 (survivors 12, 90, 97 and 103,
``mend_1_3.rst``), both from the top's bench; fetch-op 27 and 15 (its own
bench). Lines and branches 100% at every level. The top's bench check
passes 16 of 16 items, among them the case release twice (0 wrong pairs).

The 978 MHz revision
--------------------

Release 1.2's r978 power (run F5): bank 33.3998, fetch-op 37.6415, top
186.7868 mW.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 50 10

   * - Configuration
     - UTC
     - Verdict
     - Checks by status
     - Power (mW)
   * - ``amo_bank_r978``
     - 04:52-05:05
     - OPEN
     - n/a 5; open 2: frozen, goals; pass 27
     - 33.4275
   * - ``amo_fop_r978``
     - 05:05-05:20
     - PASS
     - n/a 5; pass 29
     - 37.6415
   * - ``stoat_amo_r978``
     - 06:42-07:30
     - OPEN
     - n/a 4; open 2: ir, levels; pass 28
     - 186.9543

.. list-table::
   :header-rows: 1
   :widths: 20 8 9 9 9 9 9 9

   * - Configuration
     - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``amo_bank_r978``
     - func
     - +26.4
     - +206.1
     - +253.7
     - +20.4
     - +13.0
     - +5.5
   * - ``amo_bank_r978``
     - shift
     - +6219.6
     - +6315.5
     - +6368.6
     - +20.4
     - +13.0
     - +5.5
   * - ``amo_fop_r978``
     - func
     - +18.3
     - +200.1
     - +259.9
     - +26.9
     - +15.1
     - +4.4
   * - ``amo_fop_r978``
     - shift
     - +6141.7
     - +6259.7
     - +6319.6
     - +26.9
     - +15.1
     - +4.4
   * - ``stoat_amo_r978``
     - func
     - +27.9
     - +200.6
     - +265.0
     - +22.9
     - +14.1
     - +4.9
   * - ``stoat_amo_r978``
     - shift
     - +6222.6
     - +6377.8
     - +6463.8
     - +22.9
     - +14.1
     - +4.9

Excerpts: ``signoff/amo_bank_r978_7.txt``, ``signoff/amo_fop_r978_7.txt``,
``signoff/stoat_amo_r978_5.txt``.

The bank's revision is OPEN on ``frozen`` and its goal, tool items: its
round changed no instance, so its layout equals its start. The top's
round swaps 44 cells, and its ``frozen`` check and goal
``eco_changed_share`` pass (0.087%, at most 5%), where in F5 they were
open. The top's ``ir`` is open on its tool item (3.6271% VDD, 4.4749% VSS;
F5 3.67% and 4.49%), and ``levels`` finds the bank's r978 run OPEN.

``make signoff-inputs`` after the six runs: every run judged the files in
place (``signoff/inputs.txt``).

Before and after
----------------

The figures of the whole runs that moved from F5 (release 1.2, layout L7
and round E4) to F6, read from each run's ``report.json``: every figure
that a run records (``--record``) and the others that the README quotes.
The rest, which no run records and the README does not quote, are left
out: slack and clock arrival by corner and mode, port skew, clock slew,
power by kind, workload energy, wire length by layer, wire capacitance,
vias, logic cells, ``drc_stock_markers`` and simulation times. The new
case release twice adds one recorded figure, its wrong pairs, 0 in every
run that has it (bank and top, both revisions). The r978 top's ``frozen``
check, which stopped in F5, now counts its changes: 44 cells resized,
none added, removed or moved, no net rerouted. None of the fetch-op
partition's figures in this scope moved in either revision.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - ``amo_bank``, F5 to F6
     - ``stoat_amo``, F5 to F6
     - r978: bank; top
   * - setup slack, ps
     - +47.9 to +40.6
     - +78.0 to +69.4
     - +15.3 to +26.4; +28.7 to +27.9
   * - hold slack, ps
     - +3.4 to +5.5
     - +5.3 to +4.9
     - +3.4 to +5.5; +5.3 to +4.9
   * - power, mW
     - 32.146 to 32.174
     - 179.574 to 179.735
     - 33.400 to 33.428; 186.787 to 186.954
   * - drop, % (the top's: the tool item)
     - 0.36 to 0.46
     - 4.32 to 4.31
     - 0.37 to 0.48; 4.49 to 4.47
   * - die, um
     - 195.264 x 51.840, unchanged
     - 352.944 x 241.920 to 352.512 x 241.920
     - as the base
   * - die area, um2
     - 10,122.5, unchanged
     - 85,384.2 to 85,279.7
     - as the base
   * - die aspect
     - not a figure of the bank's runs
     - 1.4589 to 1.4571
     - as the base
   * - core area, um2
     - 9,856.8, unchanged
     - 82,833.1 to 82,730.4
     - as the base
   * - cell area, um2
     - 3,960.66 to 3,989.28
     - 8,290.39 to 8,285.76
     - as the base
   * - placed cells
     - 25,579 to 25,888
     - 50,212 to 50,440
     - as the base
   * - synthesized cells
     - 22,869 to 22,883
     - 33,262 to 33,200
     - as the base
   * - utilization, %
     - 52.07 to 52.36
     - 78.10 to 78.19
     - as the base
   * - clock latency / skew, ps
     - 226.0 / 29.2 to 229.8 / 21.9
     - 351.5 / 27.0 to 360.6 / 31.2
     - as the base
   * - wire length, um
     - 191,051 to 196,551
     - 472,652 to 474,059
     - as the base
   * - mutants caught, all / control
     - 28 / 18 to 29 / 17
     - 27 / 18 to 28 / 18
     - as the base
   * - ``eco_changed_share``
     - 
     - 
     - bank none (tool item); top none to 0.087%
