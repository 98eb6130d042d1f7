Release runs toward 1.0
=======================

``signoff run signoff/NAME.toml --release`` judges the release bars, and
nothing may be open. Each run below was made after the plain whole runs
of ``signoff_4.rst`` and ``eco_r978.rst``, one at a time, with 8 cores,
from a checkout of ``5a9bc3c`` whose judged inputs equal those of the
plain runs (``make signoff-inputs``), into ``build/signoff-release/NAME``.

The top's r978 release run was made later, on 2026-12-24 from a checkout
of ``0a0032d``, after the plain run of the same commit (``eco_r978.rst``,
run S5-r978), into ``build/signoff-release/stoat_amo_r978``.

Release 1.0 is not declared: the top of both revisions stands on tool
items (``signoff/pending``), and the fetch-op partition misses the
release's mutant bar from the top's bench.

===============  ===========  ===================  =====================================
Configuration    UTC          Verdict              What the release counted
===============  ===========  ===================  =====================================
amo_bank         01:21-01:37  PASS, 29 checks      ``record``: 22 figures equal to
                                                   ``runs/signoff.csv``; mutants 26 of 30
                                                   and 17 of 20 from the top's bench
amo_fop          01:37-01:51  FAIL, 28 of 29       ``mutants``: 25 of 30 (83.3%, bar 85%)
                                                   from the top's bench alone; the
                                                   partition bench's catch of the CAS128
                                                   pair sent with one credit does not
                                                   count. Control 16 of 20 passes;
                                                   ``record`` passes
stoat_amo        01:51-02:40  FAIL, 28 of 30       ``ir``: the pending tool item counts
                                                   as a failure at a release (4.25%);
                                                   ``levels``: the fetch-op partition's
                                                   release run above says FAIL. Mutants
                                                   26 of 30 and 18 of 20, coverage 100%,
                                                   ``record`` 25 figures equal
amo_bank_r978    02:40-02:55  PASS, 30 checks      ``record`` equal; frozen, both goals
                                                   (changed share 0.48%), mutants 26 of
                                                   30 and 17 of 20
amo_fop_r978     02:55-03:10  FAIL, 29 of 30       ``mutants``: 25 of 30, as for the base;
                                                   ``record`` equal
stoat_amo_r978   04:19-05:16  FAIL, 28 of 31       ``frozen``, ``ir`` and the goal
                                                   ``eco_changed_share``: the three
                                                   pending tool items fail at a release,
                                                   with the lines of the plain run.
                                                   ``levels`` passes (see below); mutants
                                                   26 of 30 and 18 of 20, coverage 100%,
                                                   ``record`` 25 figures equal
===============  ===========  ===================  =====================================

Items that a release counts and a plain run does not, as seen here:

- ``record``: a plain run with ``--record`` writes its figures to
  ``runs/signoff.csv`` and compares nothing; a release compares each
  figure with that file, and passes only on equal figures.
- ``mutants`` and ``coverage`` count the design's own bench alone, not an
  ``[[extra_bench]]``. The plain runs print that count in a note.
- ``levels`` at the base top read the partitions' release runs (the
  reports in the same output folder,
  ``build/signoff-release/amo_fop/report.json``), not their plain runs. At
  the r978 top it read the plain r978 runs named under ``[[macro]]``
  (``build/signoff/amo_fop_r978/report.json`` says PASS), although
  ``build/signoff-release/amo_fop_r978/report.json`` held the failed
  release run. The r978 top's ``levels`` pass therefore does not show
  that the partitions meet the release bars; the fetch-op partition does
  not.
- A pending row does not stand at a release: its item fails.

Fetch-op partition with its own bench (run R3)
----------------------------------------------

On 2026-12-24, after the whole runs S6 (``runs/fop_bench.rst``), the
fetch-op partition's release runs were made again from a checkout of
``e0fad17``, where ``tb/amo_fop_tb.sv`` is the partition's own bench, two
side by side with 7 cores each, into ``build/signoff-release/NAME``.

===============  ===========  ===================  =====================================
Configuration    UTC          Verdict              What the release counted
===============  ===========  ===================  =====================================
amo_fop          15:01-15:17  PASS, 29 checks      mutants 26 of 30 and 15 of 20, lines
                                                   and branches 100%, from the
                                                   partition's own bench; ``record``:
                                                   the figures of S6; power 36.598 mW
amo_fop_r978     15:01-15:18  PASS, 30 checks      the same bars; frozen and both goals
                                                   (changed share 0.17%); power
                                                   38.073 mW
===============  ===========  ===================  =====================================

The tops' release runs still read the fetch-op partition's earlier failed
release run at ``5a9bc3c`` in their ``levels`` check; they run again with
the release's fresh-clone runs.
