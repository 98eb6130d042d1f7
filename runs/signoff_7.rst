Seventh whole sign-off runs: ``make signoff`` of release 1.1 (run F4)
=====================================================================

On 2026-12-25 a fresh clone of ``main`` at ``44a8a55``, the design commit
of release 1.1, with no build folder, ran the single target ``make signoff
SIGNOFF_THREADS=8 THREADS=8`` from 06:31 UTC. It synthesized every level,
laid out both partitions and the top, made the 978 MHz ECO round E2, made
every report (``make reports``) and then ran the six whole sign-off runs
one at a time with ``--record``, with sign-off 1.6d. The release runs on
the same results are run R5 (``release_3.rst``). The clone's ``build/`` is
its own.

An earlier fresh clone of ``d3716d6`` (run F3) was stopped after its
partitions' whole runs, both PASS, when the top's pins were found moved
(``hold_1_1.rst``, T5); nothing of F3 is used below.

Rebuild
-------

- Layouts: every level's final DEF, base and r978, has the sha256 of the
  main build's L4 (partitions) and L5 (top), which the records of
  ``hold_1_1.rst``, ``cell_breakdown.rst``, ``hold_fed.txt``,
  ``hold_loss.txt`` and ``eco_r978.rst`` come from (``amo_bank``
  ``5ee4e7019b2c``, ``amo_fop`` ``d25226366123``, ``stoat_amo``
  ``0f702d660b8b``; r978 ``9685803de4b5``, ``ff59e614696a`` and again
  ``0f702d660b8b``). The layouts and the ECO round were done by 06:39 UTC.
- GDS: each of the six differs from the main build's only in the dates of
  its records (``scripts/gds_compare.py``: 1,236 to 1,542 bytes in date
  fields, none elsewhere).
- Reports: every step of ``make reports`` passed, by 07:18 UTC: the bench
  runs, flat timing and the clock report (``flat_timing.rst``), the drop
  report (``ir_drop.rst``), the four-state reset check and its faulty
  copies, the scan flushes and their broken copies (``scan_flush.rst``),
  and six equivalence proofs, each ``EQUIVALENT (exit 0)``: the routed and
  the r978 netlist of each level against its RTL.

Verdicts and power
------------------

Written by ``scripts/signoff_summary.py`` from each run's ``report.json``
(``python3 scripts/signoff_summary.py build/signoff NAME...``); times are
UTC, from the run folder's files. Release 1.0's power (run F2) beside it:
bank 32.3234, fetch-op 36.5976, top 181.7211 mW.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 50 10

   * - Configuration
     - UTC
     - Verdict
     - Checks by status
     - Power (mW)
   * - ``amo_bank``
     - 07:18-07:33
     - PASS
     - n/a 6; pass 28
     - 32.2707
   * - ``amo_fop``
     - 07:33-07:47
     - PASS
     - n/a 6; pass 28
     - 36.0877
   * - ``stoat_amo``
     - 07:47-08:34
     - OPEN
     - n/a 5; open 1: ir; pass 28
     - 180.4743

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
     - +31.7
     - +78.1
     - +97.9
     - +18.2
     - +13.2
     - +6.7
   * - ``amo_bank``
     - shift
     - +6205.1
     - +6304.5
     - +6358.8
     - +18.2
     - +13.2
     - +6.7
   * - ``amo_fop``
     - func
     - +53.4
     - +236.6
     - +297.1
     - +29.2
     - +16.0
     - +4.6
   * - ``amo_fop``
     - shift
     - +6119.3
     - +6247.0
     - +6307.5
     - +29.2
     - +16.0
     - +4.6
   * - ``stoat_amo``
     - func
     - +86.4
     - +236.3
     - +305.4
     - +20.8
     - +14.1
     - +5.5
   * - ``stoat_amo``
     - shift
     - +4509.4
     - +4571.6
     - +4607.7
     - +20.8
     - +14.1
     - +5.5

Excerpts: ``signoff/amo_bank_6.txt``, ``signoff/amo_fop_7.txt``,
``signoff/stoat_amo_6.txt``.

The top's ``ir`` is open on its tool item, as in 1.0: 3.7323% on VDD
(26.1 mV at ``u_bank1``'s strap nearest its centre) and 4.2481% on VSS
(29.7 mV at ``u_bank3``'s), against 3.74% and 4.25% in run F2. Mutants and
coverage gave 1.0's figures: top 26 of 30 and 18 of 20, bank 26 and 17
(from the top's bench), fetch-op 27 and 15 (its own bench); lines and
branches 100% at every level.

The 978 MHz revision
--------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 50 10

   * - Configuration
     - UTC
     - Verdict
     - Checks by status
     - Power (mW)
   * - ``amo_bank_r978``
     - 08:34-08:49
     - PASS
     - n/a 5; pass 29
     - 33.5303
   * - ``amo_fop_r978``
     - 08:49-09:02
     - PASS
     - n/a 5; pass 29
     - 37.5408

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
     - +8.2
     - +203.2
     - +258.6
     - +18.2
     - +13.2
     - +6.7
   * - ``amo_bank_r978``
     - shift
     - +6205.1
     - +6304.5
     - +6358.8
     - +18.2
     - +13.2
     - +6.7
   * - ``amo_fop_r978``
     - func
     - +14.4
     - +187.3
     - +247.8
     - +29.2
     - +16.0
     - +4.6
   * - ``amo_fop_r978``
     - shift
     - +6119.3
     - +6247.0
     - +6307.5
     - +29.2
     - +16.0
     - +4.6

Excerpts: ``signoff/amo_bank_r978_5.txt``, ``signoff/amo_fop_r978_5.txt``.
Release 1.0's r978 power (run F2): bank 33.5897, fetch-op 38.0734, top
189.0320 mW.

When this record was written (09:06 UTC) the r978 top's whole run had
started at 09:05 UTC and was still running; its verdict and figures are
not in this record.

``runs/signoff.csv`` takes the rows that F4's ``--record`` wrote in the
clone for the five finished runs; the ``stoat_amo_r978`` rows are still
those of run F2 at ``59b8834``.
