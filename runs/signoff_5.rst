Fifth whole sign-off runs: ``make signoff`` in a fresh clone
============================================================

On 2026-12-24 a fresh clone of ``main`` at ``e2c32bc``, with no build
folder, ran the single target ``make signoff SIGNOFF_THREADS=8`` from
05:19 to 09:02 UTC. It synthesized every level, laid out both partitions
and the top, made the 978 MHz ECO round, made every report (``make
reports``: bench runs, flat timing, clock and IR reports, the four-state
reset check, the scan flushes and their broken copies, the equivalence
proofs of the routed and r978 netlists) and then ran the six whole
sign-off runs one at a time with ``--record``. The clone's ``build/`` is
its own, apart from the main build folder that the records of
``signoff_4.rst`` and ``eco_r978.rst`` come from.

Rebuild
-------

- Layouts: every level's final DEF, base and r978, has the sha256 of the
  main build's (``amo_bank`` ``dbe33fd967af``, ``amo_fop``
  ``7cd5fbfab5f5``, ``stoat_amo`` ``c996b9eec0cc``; r978 ``a2f3af4836ea``,
  ``c8797b532fc7`` and again ``c996b9eec0cc``). The layouts and the ECO
  round were done at 05:28, nine minutes after the start.
- GDS: each of the six differs from the main build's only in the dates
  of its BGNLIB and BGNSTR records, which KLayout writes at stream-out
  (``scripts/gds_compare.py`` of ``fa0c61f``: 1,888 to 2,392 bytes in date fields, none
  elsewhere, same size). The script fails on a copy with one coordinate
  byte changed and on a truncated copy.
- Reports: every step of ``make reports`` passed. The flat timing and
  clock reports equal the main build's except for the lines that name
  paths, file dates and the revision; ``build/ir/end_to_end.txt`` is
  byte-equal.

Runs
----

===============  ===========  ==================  ============================
Configuration    UTC          Verdict             Against the recorded run
===============  ===========  ==================  ============================
amo_bank         06:19-06:40  PASS, 28            same 28 checks (S4, ``378de33``)
amo_fop          06:40-06:56  PASS, 28            same 28 checks (S4)
stoat_amo        06:56-07:44  OPEN, 28 pass       same; ``ir`` open as pending (S4)
amo_bank_r978    07:44-08:00  PASS, 29            same 29 checks (S4-r978)
amo_fop_r978     08:01-08:14  PASS, 29            same 29 checks (S4-r978)
stoat_amo_r978   08:14-09:01  OPEN, 27 pass       same; ``frozen``, ``ir`` and its
                                                  goal open as pending (S5-r978)
===============  ===========  ==================  ============================

Against the recorded runs, each report lists the same inputs with the
same sha256 except the GDS (dates, above) and, at the r978 top, the
partitions' ``report.json``, and the same passed checks and figures
except ``rtl_simulation_s``, the bench's run time. ``--record`` rewrote the
clone's ``runs/signoff.csv``, and ``git status`` showed no change to it, so
every recorded figure came out equal.

What this shows and what it does not
------------------------------------

- One make target rebuilds every result of both revisions from the
  committed files, and the flow repeats exactly at its pinned threads.
- Two of the six runs cannot pass while the tool items of
  ``signoff/pending`` stand, so this is not the release 1.0 run that the
  specification asks for.
- The release runs (``release_1.rst``) were not repeated here.
