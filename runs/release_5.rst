Release runs of release 1.3 (run R7)
====================================

``signoff run signoff/NAME.toml --release`` judges the release bars, and
nothing may be open: a pending item counts as a failure. The runs below
were made on 2026-12-26 with sign-off 1.6d, in the main build whose whole
runs are run F6 (``signoff_9.rst``), on the same results, into
``build/signoff-release/NAME``, one at a time at ``-j 12``, each after its
own whole run, since ``record`` compares its figures with the row that run
wrote in ``runs/signoff.csv``, and each top after its partitions' release
runs. The base partitions ran at ``c5359bb``, the r978 partitions at
``7a3546a`` and ``a15a700``, the tops at ``27d8c6e`` and ``35be30a``; the
commits between change records and the README only.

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
     - 05:20-05:34
     - PASS
     - n/a 5; pass 29
     - 32.1735
   * - ``amo_fop``
     - 05:35-05:53
     - PASS
     - n/a 5; pass 29
     - 36.1630
   * - ``stoat_amo``
     - 07:58-08:39
     - FAIL
     - fail 1: ir; n/a 4; pass 29
     - 179.7351
   * - ``amo_bank_r978``
     - 07:30-07:44
     - FAIL
     - error 2: frozen, goals; n/a 4; pass 28
     - 33.4275
   * - ``amo_fop_r978``
     - 07:44-07:58
     - PASS
     - n/a 4; pass 30
     - 37.6415
   * - ``stoat_amo_r978``
     - 08:39-09:22
     - FAIL
     - fail 2: ir, levels; n/a 3; pass 29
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

Excerpts: ``signoff/amo_bank_release_1_3.txt``,
``signoff/amo_fop_release_1_3.txt``,
``signoff/stoat_amo_release_1_3.txt``,
``signoff/amo_bank_r978_release_1_3.txt``,
``signoff/amo_fop_r978_release_1_3.txt``,
``signoff/stoat_amo_r978_release_1_3.txt``.

Both base partitions and the fetch-op partition's r978 revision pass every
release bar. The bank's r978 run fails on its ``frozen`` tool item and the
goal that rests on it alone; the base top fails on ``ir`` alone (3.4911%
VDD, 4.3070% VSS); the r978 top fails on ``ir`` (3.6271% VDD, 4.4749%
VSS) and on ``levels``, which finds the bank's r978 run OPEN, while its
``frozen`` check, its goals and ``record`` pass. Against run R6 (release
1.2), the r978 top's ``frozen`` check and goal now pass, since its round
swaps 44 cells.
