Release runs of release 1.0 (run R4)
====================================

``signoff run signoff/NAME.toml --release`` judges the release bars, and
nothing may be open: a pending item counts as a failure. The six runs below
were made on 2026-12-24 with sign-off 1.6d, in the fresh clone of
``59b8834`` whose ``make signoff`` is run F2 (``signoff_6.rst``), on the
same results, into ``build/signoff-release/NAME``. Each ran after its own
whole run, since ``record`` compares its figures with the row that run
wrote in ``runs/signoff.csv``, and each top after its partitions' release
runs, since ``levels`` at a top reads them.

Threads and order were set by memory on the 47 GB machine: a top's run
held up to about 25 GB in its first half hour and about 12 GB after, and
two tops never ran at the same time in their first half hour. The
partitions' base runs ran at 4 threads beside F2's whole runs; the base
top at 6 threads from 18:23, beside the r978 partitions' whole runs and
the r978 top's whole run (lowest available memory 10.8 GB at 18:51); the
r978 partitions side by side at 4 threads each; the r978 top at 8
threads after its whole run. F2's whole runs used 8 threads; ``record``
passed in each release run, so every figure that it compares equals F2's.

Verdicts and power
------------------

Written by ``scripts/signoff_summary.py`` from each run's ``report.json``
(``python3 scripts/signoff_summary.py build/signoff-release NAME...``).

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 50 10

   * - Configuration
     - UTC
     - Verdict
     - Checks by status
     - Power (mW)
   * - ``amo_bank``
     - 17:03-17:30
     - PASS
     - n/a 5; pass 29
     - 32.3234
   * - ``amo_fop``
     - 17:31-17:53
     - PASS
     - n/a 5; pass 29
     - 36.5976
   * - ``stoat_amo``
     - 18:23-19:33
     - FAIL
     - fail 1: ir; n/a 4; pass 29
     - 181.7211
   * - ``amo_bank_r978``
     - 19:33-20:00
     - PASS
     - n/a 4; pass 30
     - 33.5897
   * - ``amo_fop_r978``
     - 19:33-19:55
     - PASS
     - n/a 4; pass 30
     - 38.0734
   * - ``stoat_amo_r978``
     - 20:00-20:59
     - FAIL
     - error 2: frozen, goals; fail 1: ir; n/a 3; pass 28
     - 189.0320

Worst slack per mode and corner
-------------------------------

In ps, as in ``signoff_6.rst``.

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

What each release run counted
-----------------------------

- ``amo_bank``, ``amo_bank_r978``: PASS. Mutants 26 of 30 and 17 of 20
  from the top's bench, lines and branches 100%, ``record`` equal.
- ``amo_fop``, ``amo_fop_r978``: PASS, with the partition's own bench
  (``tb/amo_fop_tb.sv``, twelve runs): mutants 27 of 30 and 15 of 20,
  lines and branches 100%, power 36.5976 mW (r978 38.0734 mW) from
  its own workload run, ``record`` equal. Against the release runs R3 at
  ``e0fad17`` (26 of 30), the ``+test=swap`` run adds survivor 30.
- ``stoat_amo``: FAIL, 29 passed; ``ir`` fails: the pending tool item
  counts as a failure at a release (3.74% VDD, 4.25% VSS). ``levels``
  passes on both partitions' release runs, which it read; mutants 26 of 30
  and 18 of 20, lines and branches 100%, ``record`` equal.
- ``stoat_amo_r978``: FAIL, 28 passed; ``frozen`` and the goal
  ``eco_changed_share`` end in an error ("frozen.start is the final layout
  itself") and ``ir`` fails (3.88% VDD, 4.42% VSS): the three pending tool
  items count as failures at a release, as in run R2. ``levels`` passes on
  the partitions' r978 whole runs named under ``[[macro]]``; mutants 26 of
  30 and 18 of 20, lines and branches 100%, ``record`` equal.

Excerpts: ``runs/signoff/NAME_release.txt``.

Against the release runs of ``release_1.rst``
---------------------------------------------

- Both fetch-op runs passed there too (run R3); the base top then failed
  ``levels`` as well, since it read the fetch-op partition's earlier
  failed release run. Here it fails on its pending tool item alone.
- The tops' figures are those of ``release_1.rst`` but for the base top's
  power (181.721 mW against 181.77 mW), which now takes the fetch-op
  partition's own workload run, and the r978 top's (189.032 against
  189.084 mW).
