Eighth whole sign-off runs: release 1.2's candidate (run F5)
============================================================

On 2026-12-25, on a new machine whose build folder began empty, the main
checkout ran ``make layouts`` (layout L7 and ECO round E4 at ``df93203``),
the project's reports (``mend_1_2.rst``) and then the six whole sign-off
runs one at a time with ``--record``, ``-j 10``, sign-off 1.6d, in the
main build. The partitions ran at ``3b4d550``. The top's first run there
failed its structure check on one item, an ``[[allow]]`` for a lockup
latch that L7 no longer has; it was stopped after 13 minutes, the entry
was taken out (``b163694``) and the top ran again. The release runs on the
same results are run R6 (``release_4.rst``).

An earlier start at ``ed7c34b`` (layout L6) was stopped: the bank's
``rtl`` check could not read the RTL's unpacked release ring
(``mend_1_2.rst``).

Base revision
-------------

Written by ``scripts/signoff_summary.py`` from each run's ``report.json``
(``python3 scripts/signoff_summary.py build/signoff NAME...``); times are
UTC. Release 1.1's power (run F4) beside it: bank 32.2707, fetch-op
36.0877, top 180.4743 mW.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 50 10

   * - Configuration
     - UTC
     - Verdict
     - Checks by status
     - Power (mW)
   * - ``amo_bank``
     - 18:26-18:41
     - PASS
     - n/a 6; pass 28
     - 32.1464
   * - ``amo_fop``
     - 18:41-18:52
     - PASS
     - n/a 6; pass 28
     - 36.1630
   * - ``stoat_amo``
     - 19:06-19:44
     - OPEN
     - n/a 5; open 1: ir; pass 28
     - 179.5737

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

Excerpts: ``signoff/amo_bank_7.txt``, ``signoff/amo_fop_8.txt``,
``signoff/stoat_amo_7.txt``.

The top's ``ir`` is open on its tool item: 3.5336% on VDD (24.7 mV at
``u_bank0``'s strap nearest its centre) and 4.3209% on VSS (30.2 mV at
``u_bank2``'s), against 3.73% and 4.25% in run F4. Mutants: top 27 of 30
and 18 of 20, bank 28 and 18 (from the top's bench), fetch-op 27 and 15
(its own bench); lines and branches 100% at every level. The top's bench
gives 2.0000 requests per cycle with the new workload mix, and a victim
ratio of 1.0005.

The 978 MHz revision
--------------------

The revision's runs ran at ``b163694``. Release 1.1's r978 power (run F4):
bank 33.5303, fetch-op 37.5408 mW; its r978 top did not finish (1.0's
F2: 189.032 mW).

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 50 10

   * - Configuration
     - UTC
     - Verdict
     - Checks by status
     - Power (mW)
   * - ``amo_bank_r978``
     - 19:44-19:57
     - OPEN
     - n/a 5; open 2: frozen, goals; pass 27
     - 33.3998
   * - ``amo_fop_r978``
     - 19:57-20:08
     - PASS
     - n/a 5; pass 29
     - 37.6415
   * - ``stoat_amo_r978``
     - 20:08-20:46
     - OPEN
     - n/a 4; open 4: frozen, ir, levels, goals; pass 26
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

Excerpts: ``signoff/amo_bank_r978_6.txt``, ``signoff/amo_fop_r978_6.txt``,
``signoff/stoat_amo_r978_4.txt``.

Round E4 changed no instance of the bank or the top, so their r978 DEFs
equal their bases' byte for byte, and ``frozen`` stops with "frozen.start
is the final layout itself"; it and the goal ``eco_changed_share``, whose
figures come from it, stand as tool items (``signoff/pending``; stand-ins
``make eco-unchanged-amo_bank`` and ``eco-unchanged-stoat_amo``). The
fetch-op partition's round swapped 350 of 37,612 instances (0.93%), and
its ``frozen`` check and goal pass. The top's ``levels`` is open because
the bank's r978 run is OPEN on those items, which the check takes as
listed at the bank's level. The top's drop check reads 3.6714% on VDD
(25.7 mV at ``u_bank0``'s strap nearest its centre) and 4.4894% on VSS
(31.4 mV at ``u_bank2``'s); ``make ir-r978`` stands in at 1.78%.

Inputs
------

``make signoff-inputs`` after the six runs: every run judged the files in
place at ``7c81812`` (344 inputs, none changed or missing;
``signoff/inputs.txt``).
