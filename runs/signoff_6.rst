Sixth whole sign-off runs: ``make signoff`` of release 1.0 (run F2)
===================================================================

On 2026-12-24 a fresh clone of ``main`` at ``59b8834``, the design commit
of release 1.0, with no build folder, ran the single target ``make signoff
SIGNOFF_THREADS=8`` from 15:52 to 19:32 UTC (3 h 40 min). It synthesized
every level, laid out both partitions and the top, made the 978 MHz ECO
round, made every report (``make reports``: bench runs, flat timing, clock
and IR reports, the four-state reset check, the scan flushes and their
broken copies, the equivalence proofs of the routed and r978 netlists) and
then ran the six whole sign-off runs one at a time with ``--record``, with
sign-off 1.6d. The release runs on the same results are run R4
(``release_2.rst``). The clone's ``build/`` is its own.

Rebuild
-------

- Layouts: every level's final DEF, base and r978, has the sha256 of the
  main build's, which the records of ``signoff_4.rst`` and
  ``eco_r978.rst`` come from (``amo_bank`` ``dbe33fd967af``, ``amo_fop``
  ``7cd5fbfab5f5``, ``stoat_amo`` ``c996b9eec0cc``; r978 ``a2f3af4836ea``,
  ``c8797b532fc7`` and again ``c996b9eec0cc``). The layouts and the ECO
  round were done at 16:01 UTC.
- GDS: each of the six differs from the main build's only in the dates of
  its BGNLIB and BGNSTR records (``scripts/gds_compare.py``: 1,888 to 2,392
  bytes in date fields, none elsewhere).
- Reports: every step of ``make reports`` passed, from 16:01 to 16:46 UTC.

Verdicts and power
------------------

The tables below are written by ``scripts/signoff_summary.py`` from each
run's ``report.json`` (``python3 scripts/signoff_summary.py build/signoff
NAME...``). Times are UTC, from the run folder's files: the oldest file and
``report.json``. The script exits 2 on a missing report and on a report
that lacks a mode and corner's slack items; both were seen once.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 50 10

   * - Configuration
     - UTC
     - Verdict
     - Checks by status
     - Power (mW)
   * - ``amo_bank``
     - 16:46-17:02
     - PASS
     - n/a 6; pass 28
     - 32.3234
   * - ``amo_fop``
     - 17:03-17:17
     - PASS
     - n/a 6; pass 28
     - 36.5976
   * - ``stoat_amo``
     - 17:17-18:08
     - OPEN
     - n/a 5; open 1: ir; pass 28
     - 181.7211
   * - ``amo_bank_r978``
     - 18:09-18:24
     - PASS
     - n/a 5; pass 29
     - 33.5897
   * - ``amo_fop_r978``
     - 18:25-18:38
     - PASS
     - n/a 5; pass 29
     - 38.0734
   * - ``stoat_amo_r978``
     - 18:38-19:32
     - OPEN
     - n/a 4; open 3: frozen, ir, goals; pass 27
     - 189.0320

Worst slack per mode and corner
-------------------------------

In ps: the least of each kind's items of the check ``slack`` (register,
input and output paths), at the revision's period in mode ``func``
(1071.8 ps base, 1022.5 ps r978) and at 6 ns in mode ``shift``.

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
     - +45.5
     - +81.5
     - +100.3
     - +17.6
     - +10.6
     - +1.9
   * - ``amo_bank``
     - shift
     - +6220.0
     - +6315.6
     - +6367.5
     - +17.6
     - +10.6
     - +1.9
   * - ``amo_fop``
     - func
     - +53.9
     - +202.3
     - +282.3
     - +18.3
     - +13.2
     - +6.5
   * - ``amo_fop``
     - shift
     - +6054.3
     - +6202.7
     - +6282.7
     - +18.3
     - +13.2
     - +6.5
   * - ``stoat_amo``
     - func
     - +74.5
     - +230.2
     - +301.9
     - +36.7
     - +25.7
     - +14.7
   * - ``stoat_amo``
     - shift
     - +6194.9
     - +6360.4
     - +6447.5
     - +36.7
     - +25.7
     - +14.7
   * - ``amo_bank_r978``
     - func
     - +4.7
     - +208.3
     - +261.0
     - +17.6
     - +10.6
     - +1.9
   * - ``amo_bank_r978``
     - shift
     - +6220.0
     - +6315.6
     - +6367.5
     - +17.6
     - +10.6
     - +1.9
   * - ``amo_fop_r978``
     - func
     - +19.7
     - +173.8
     - +238.5
     - +18.3
     - +13.2
     - +6.5
   * - ``amo_fop_r978``
     - shift
     - +6099.3
     - +6231.0
     - +6294.1
     - +18.3
     - +13.2
     - +6.5
   * - ``stoat_amo_r978``
     - func
     - +25.2
     - +180.9
     - +252.6
     - +36.7
     - +25.7
     - +14.7
   * - ``stoat_amo_r978``
     - shift
     - +6194.9
     - +6360.4
     - +6447.5
     - +36.7
     - +25.7
     - +14.7

Against the recorded runs
-------------------------

``--record`` rewrote the clone's ``runs/signoff.csv``. Against the file at
``59b8834``, two figures changed, both
power at a top:

- ``stoat_amo`` ``power_mw`` 181.77 to 181.721 mW, and ``stoat_amo_r978``
  189.084 to 189.032 mW. Every other figure of the six runs came out equal.


- The fetch-op partition's runs are the first whole runs with its twelve
  bench runs, ``+test=swap`` among them (``fop_bench.rst``, run B3): mutants
  27 of 30 (90%) and 15 of 20, lines and branches 100%, power 36.5976 mW
  (r978 38.0734 mW) from its own ``+test=workload`` run, as in run S6.
- The tops now take the fetch-op partition's power from its own run: the
  base top's power fell from 181.77 to 181.721 mW, by the 0.0487 mW that
  separates the top's workload (36.6463 mW) from the partition's own
  (36.5976 mW), and the r978 top's from 189.084 to 189.032 mW (38.1252
  against 38.0734 mW). The drop check reads the same 4.25% (VSS at ``u_bank3``),
  since it is set by the banks.
- The tool items of ``signoff/pending`` were tried again: the top's drop
  check reads 3.74% on VDD and 4.25% on VSS at the base, 3.88% on VDD and 4.42% on VSS at r978,
  and the r978 top's ``frozen`` check stops again with "frozen.start is the final layout itself". Each stays pending.

What this shows and what it does not
------------------------------------

- One make target rebuilds every layout, report and whole run of both
  revisions from the committed files of the release commit.
- The partitions are signed off in both revisions. The top of neither
  revision can pass while the tool items of ``signoff/pending`` stand.
- The runs judge the files in place in the clone: ``make signoff-inputs``
  there wrote ``runs/signoff/inputs.txt``.
