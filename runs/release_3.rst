Release runs of release 1.1 (run R5)
====================================

``signoff run signoff/NAME.toml --release`` judges the release bars, and
nothing may be open: a pending item counts as a failure. The runs below
were made on 2026-12-25 with sign-off 1.6d, in the fresh clone of
``44a8a55`` whose ``make signoff`` is run F4 (``signoff_7.rst``), on the
same results, into ``build/signoff-release/NAME``. Each ran after its own
whole run, since ``record`` compares its figures with the row that run
wrote in ``runs/signoff.csv``, and each top after its partitions' release
runs, since ``levels`` at a top reads them. A script in the clone started
each when its inputs were there: the base partitions at 4 threads one
after the other beside F4's whole runs, the base top at 6 threads beside
F4's r978 runs; the r978 runs after those.

Verdicts and power
------------------

Written by ``scripts/signoff_summary.py`` from each run's ``report.json``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 50 10

   * - Configuration
     - UTC
     - Verdict
     - Checks by status
     - Power (mW)
   * - ``amo_bank``
     - 07:33-08:00
     - PASS
     - n/a 5; pass 29
     - 32.2707
   * - ``amo_fop``
     - 08:00-08:20
     - PASS
     - n/a 5; pass 29
     - 36.0877
   * - ``stoat_amo``
     - 08:34-09:40
     - FAIL
     - fail 1: ir; n/a 4; pass 29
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

Excerpts: ``signoff/amo_bank_release_1_1.txt``,
``signoff/amo_fop_release_1_1.txt``, ``signoff/stoat_amo_release_1_1.txt``.

Each base partition passes every release bar (29 checks, 5 not
applicable), ``record`` included, so every figure that it compares equals
F4's. The base top fails on its pending tool item ``ir`` alone, as in 1.0's
R4; ``levels`` and ``record`` pass. When this record was written (09:47
UTC) the r978 partitions' release runs had started at 09:40 UTC and the
r978 top's whole run (F4) was still running; the three r978 release runs
are not in this record.
