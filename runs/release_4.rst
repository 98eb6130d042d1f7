Release runs of release 1.2 (run R6)
====================================

``signoff run signoff/NAME.toml --release`` judges the release bars, and
nothing may be open: a pending item counts as a failure. The runs below
were made on 2026-12-25 with sign-off 1.6d, in the main build whose whole
runs are run F5 (``signoff_8.rst``), on the same results, into
``build/signoff-release/NAME``, one at a time at ``-j 10`` after the last
whole run: the partitions at ``007a9e8``, the tops at ``600f3c6`` (no
input changed since F5: ``make signoff-inputs``; the commits between
change records and the README only). Each ran after its own whole run,
since ``record`` compares its figures with the row that run wrote in
``runs/signoff.csv``, and each top after its partitions' release runs.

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
     - 20:46-21:00
     - PASS
     - n/a 5; pass 29
     - 32.1464
   * - ``amo_fop``
     - 21:01-21:13
     - PASS
     - n/a 5; pass 29
     - 36.1630
   * - ``amo_fop_r978``
     - 21:13-21:25
     - PASS
     - n/a 4; pass 30
     - 37.6415
   * - ``amo_bank_r978``
     - 21:25-21:43
     - FAIL
     - error 2: frozen, goals; n/a 4; pass 28
     - 33.3998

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
     - +47.9
     - +73.5
     - +87.2
     - +15.8
     - +9.8
     - +3.4
   * - ``amo_bank``
     - shift
     - +6241.0
     - +6326.2
     - +6371.7
     - +15.8
     - +9.8
     - +3.4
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
   * - ``amo_bank_r978``
     - func
     - +15.3
     - +201.3
     - +247.9
     - +15.8
     - +9.8
     - +3.4
   * - ``amo_bank_r978``
     - shift
     - +6241.0
     - +6326.2
     - +6371.7
     - +15.8
     - +9.8
     - +3.4

The tops, on the same day:

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 50 10

   * - Configuration
     - UTC
     - Verdict
     - Checks by status
     - Power (mW)
   * - ``stoat_amo``
     - 22:02-22:41
     - FAIL
     - fail 1: ir; n/a 4; pass 29
     - 179.5737
   * - ``stoat_amo_r978``
     - 22:41-23:17
     - FAIL
     - error 2: frozen, goals; fail 2: ir, levels; n/a 3; pass 27
     - 186.7868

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
   * - ``stoat_amo``
     - func
     - +78.0
     - +239.3
     - +322.2
     - +29.1
     - +18.5
     - +5.3
   * - ``stoat_amo``
     - shift
     - +6198.4
     - +6359.7
     - +6447.3
     - +29.1
     - +18.5
     - +5.3
   * - ``stoat_amo_r978``
     - func
     - +28.7
     - +190.0
     - +272.9
     - +29.1
     - +18.5
     - +5.3
   * - ``stoat_amo_r978``
     - shift
     - +6198.4
     - +6359.7
     - +6447.3
     - +29.1
     - +18.5
     - +5.3

Excerpts: ``signoff/amo_bank_release_1_2.txt``,
``signoff/amo_fop_release_1_2.txt``,
``signoff/amo_fop_r978_release_1_2.txt``,
``signoff/amo_bank_r978_release_1_2.txt``,
``signoff/stoat_amo_release_1_2.txt``,
``signoff/stoat_amo_r978_release_1_2.txt``.

Both base partitions and the fetch-op partition's r978 revision pass every
release bar, ``record`` included. The bank's r978 run fails on its tool
items alone: ``frozen`` stops with "frozen.start is the final layout
itself", since round E4 changed no instance of the bank, and the goal
``eco_changed_share`` takes its figures from that check
(``signoff/pending``; stand-in ``make eco-unchanged-amo_bank``).

The base top fails on its drop check alone (3.53% on VDD, 4.32% on VSS,
at the midpoints of the partitions' M6 straps), a tool item in
``signoff/pending``; ``levels`` and ``record`` pass. The r978 top fails on
its drop check (3.67%, 4.49%), on ``frozen`` and its goal (round E4
changed no instance of the top), and on ``levels``, which reads the bank's
r978 whole run and finds it OPEN. Every other check passes in both, with
the same slacks and power as the whole runs F5.

The ``[open: ...]`` reasons in these reports are the rows of
``signoff/pending`` as they stood at the runs. The row of ``stoat_amo:ir``
then quoted 1.85% for its stand-in, release 1.0's figure; it was corrected
afterwards to name the figure of each layout in ``ir_drop.rst`` (L7:
1.70%), and ``stoat_amo_r978:ir`` to name the same record. Only the
reasons' text changed; the rows' names, which decide what a whole run may
leave open, are the same.
