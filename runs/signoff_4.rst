Fourth whole sign-off runs: both revisions rebuilt from an empty build folder
==========================================================================

The build folder began empty on a new machine, so every result was made
again from the committed files, as ``make signoff`` orders it: ``make
layouts`` (synthesis, each partition through routing, GDS and views, the
top, then the 978 MHz ECO round), then one whole ``signoff run`` at a time,
with ``--record``, from a worktree of ``main`` whose ``build/`` is the main
build folder.

Rebuild
-------

- ``make layouts`` at ``378de33`` rebuilt both partitions with the SHA-1
  of their L2 databases (``6_final.odb``: ``218394bd284e`` for
  ``amo_bank``, ``d256f324d78d`` for ``amo_fop``, ``cell_breakdown.rst``).
  A second rebuild in a separate build folder gave the same DEF at every
  level, so the flow repeats at its pinned 8 threads.
- The top did not come out as L3. From an empty build folder ``make
  layouts`` synthesized the top before the partitions' views existed, and
  ``tools/synth.tcl`` reads them only where they exist: the top was
  synthesized with the partitions untimed (32,834 cells against L3's
  32,774) and routed to 64,149 placed cells against 60,650, setup +36.0 ps
  against +70.3 ps at SS, 15,225 hold buffers against 12,143. Cause: the
  order of ``make layouts``. Fix (``5a9bc3c``): the top is synthesized
  again once the views exist, and its synthesis log says which views it
  read (``082589a``). The top then rebuilt to L3's netlist and database
  (SHA-1 ``273c1beaad6d``), with L3's figures: setup +70.3 ps at
  1071.8 ps and +22.5 ps at 1022.5 ps, hold +35.8 / +14.6 ps, 60,650
  placed cells, SLVT 9.4%. The ECO round E1 gave the same changes as its
  record: 128, 78 and 0 cells swapped to SLVT.
- A top sign-off run on the blind top had started; it was stopped before
  any verdict, and its layout is not used.

Runs
----

===============  ====================  ============  =============================
Level            Sources, layout       Verdict       Excerpt
===============  ====================  ============  =============================
amo_bank         ``378de33``, L2       PASS, 28      ``signoff/amo_bank_4.txt``
amo_fop          ``378de33``, L2       PASS, 28      ``signoff/amo_fop_4.txt``
stoat_amo        ``5a9bc3c``, L3       OPEN (ir)     ``signoff/stoat_amo_4.txt``
===============  ====================  ============  =============================

The partitions' runs were made from a checkout of ``378de33``, the others
from ``5a9bc3c``. ``make signoff-inputs`` (``scripts/signoff_inputs.py``)
compares every input that a run's ``report.json`` lists with its sha256
(netlists, DEF, GDS, RTL, bench, model, constraints, design file) with the
files in place: at ``6e18c21`` all six runs of both revisions (base here,
r978 in ``eco_r978.rst``) judged the same files, 342 inputs in all, none
changed or missing (``signoff/inputs.txt``). The script fails on a run
whose report lists a changed or missing file (seen on a copy with one
hash altered and one file added). The commits between change the top's
synthesis order, a log line, make rules and records.

amo_bank
--------

SIGNOFF PASS, 28 checks, from 22:08 to 22:26 UTC on 2026-12-23 with 8
cores. Every figure equals the third run's (``signoff_3.rst``): setup
+45.5 ps (``bout_flit[79]`` against its 860 ps output budget), hold +1.9
ps at FF (``cfg_watchdog`` against its own budget), latency 231.7 ps, skew
25.6 ps, power 32.3 mW, IR drop 0.45%, die 9,893.9 um2. The bench now holds
the cases of ``fb534b1``; all 16 pass. Mutants 26 of 30 and 17 of 20, from
the top's bench, as a release counts them.

amo_fop
-------

SIGNOFF PASS, 28 checks, from 22:26 to 22:45 UTC with 8 cores. Figures as
the third run: setup +53.9 ps, hold +6.5 ps at FF on a scan path, latency
230.4 ps, skew 25.1 ps, power 36.6 mW, IR drop 0.57%, die 15,704 um2.
Mutants with the partition bench 26 of 30 and 16 of 20; from the top's
bench alone, as a release counts, 25 of 30 (83.3%, under the bar of 26)
and 16 of 20 (80.0%). Coverage 100% of lines and branches from the top's
bench alone.

stoat_amo
---------

SIGNOFF OPEN, 28 checks passed and ``ir`` open, from 22:58 to 23:52 UTC
with 8 cores (3,193 s to its last check). Every figure equals the third
run's on L3 (``signoff_3.rst``): setup +74.5 ps from ``mreq0_flit[28]``,
hold +14.7 ps at FF into a crossbar FIFO's scan input, latency 355.0 ps,
skew 30.1 ps, power 181.8 mW at TT with the partitions' own runs' power,
die 84,350 um2 and aspect 1.55 (goals met), DRC on 178 of 888 windows
with no marker outside the stock rules, LVS, gate simulation 24 of 24,
bench 16 of 16, coverage 100%, mutants 26 of 30 and 18 of 20, ``levels``
on the two partition runs above.

The drop check was tried again with sign-off 1.6d. It reads as before:
``drop/VDD`` 3.74% (26.2 mV) at ``u_bank1``'s centre and ``drop/VSS``
4.25% (29.8 mV) at ``u_bank3``'s, against 2.5%, at the node where the
check puts each partition's whole current. The row in ``signoff/pending``
stands (a ``tool:`` item), so the verdict is OPEN, not PASS; the project's
``make ir-report`` stands in, 2.00% worst end to end (``ir_drop.rst``).

Reports on the rebuilt layouts
------------------------------

``make reports`` ran at ``881401b`` on 2026-12-24 from 01:56 to 02:41 UTC,
beside the release runs, on the rebuilt layouts: the bench, flat timing
and clock report, ``ir-report``, the four-state reset check and its three
faulty copies, the scan flush of each level and its nine broken copies,
equivalence of the routed and the r978 netlists (six EQUIVALENT, exit 0),
and the revision's flat timing. Every figure that was compared equals its
record: flat setup +39.2 / +232.6 / +302.9 ps and hold +19.1 / +14.1 /
+6.5 ps at SS / TT / FF (``flat_timing.rst``), r978 flat setup +5.3 ps
(``eco_r978.rst``), drop 2.00% end to end (``ir_drop.rst``), 13 answer
flits in the reset check (``xcheck.rst``). Each faulty or broken copy
failed as it must.
