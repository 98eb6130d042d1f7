Stoat-AMO release 1.3
=====================

Release 1.3 hands off both revisions of Stoat-AMO, the base at 933 MHz
(1071.8 ps) and the 978 MHz revision (``r978``, 1022.5 ps), with one fault
of the RTL mended: two RELs of one held line whose lock-row lookups came in
consecutive cycles both answered OK. Its RTL is that of ``6a31072``. It
keeps release 1.2's flow, with one fault of the scan order hook mended.
Release 1.2 (``doc/release_1.2.rst``) and 1.0 (``doc/release_1.0.rst``)
stay buildable from their commits.

Status
------

Declared; it replaces release 1.2 as the declared release. The figures
come from the main build: ``make layouts``
(layout L8 and round E5), the top routed again with the mended scan order
hook (layout L9, round E5 again at the top), the reports, and the six
whole sign-off runs one at a time (run F6, ``runs/signoff_9.rst``): both
partitions' base revisions and the fetch-op partition's r978 revision
PASS; the base top ends OPEN on ``ir`` alone; the bank's r978 revision
ends OPEN on its ``frozen`` tool item and goal, and the r978 top on ``ir``
and ``levels``, its ``frozen`` check passing. The six release runs on the
same results (run R7, ``runs/release_5.rst``): the same three PASS; the
bank's r978 run fails on its tool items alone and the base top on ``ir``
alone, and the r978 top on ``ir`` and ``levels``, its ``frozen`` check
passing. ``make handoff`` passes in both revisions, 83 of 83 and 91 of 91
files (``runs/handoff/``, ``doc/handoff.rst``).

**The top is not signed off in either revision, nor is the bank's r978
revision.** Each stands on the tool items of ``signoff/pending`` (Open
items), each with a stand-in of the project's own.

What changed from 1.2, and why
------------------------------

The record, with the case before and after and the layout's figures, is
``runs/mend_1_3.rst``.

1. REL compare (RTL ``6a31072``). A REL that hits clears its way's valid
   flop one cycle after its compare, and a REL of the same line that
   compared in that cycle still found the lock, so both answered OK. The
   compare now bypasses a clear that is decided but not yet written
   (specification, Release places). The mask comes from registers alone;
   the compare's worst path keeps +97.3 ps at 1071.8 ps and +48.0 ps at
   1022.5 ps (layout L8, ``make release-compare-timing``).
2. Bench (``d3658c4``). The case release twice (run ``release``) sends two
   RELs of one held line in one cycle on both ports, and one cycle apart on
   each port, in every bank and lane, and wants one OK and one ERROR from
   each pair: 24 of 24 pairs answered OK/OK before the mend, none after.
   The reference model of the lock judges two RELs of one line in flight
   against the lock as each answers.
3. Scan order (flow ``f86b48b``). The hook that threads the chains along
   the clock tree found a chain's tail by walking back from its scan output
   to the buffer next to the last flop. Where the flop's functional loads
   hung on the same buffers, moving that buffer to the chain's new last
   flop moved those loads too. On layout L8 this cut the watchdog's
   prescaler from one of its bits, and the tick could never fire; the
   project's equivalence job and the sign-off's ``gatesim``, ``equiv`` and
   ``rtl`` checks each failed on it. The walk now stops at the first net
   with other loads. The top was routed again with the mended hook
   (layout L9).
4. Layout. The bank and the fetch-op partition are layout L8 (the fetch-op
   partition byte-equal to L7 in DEF and views), the top is L9, and the
   r978 revision is round E5, which swaps 350 cells of the fetch-op
   partition and 44 of the top, none of the bank. The partitions keep
   release 1.2's outlines. The top, sized again from its netlist of
   33,200 cells (1.2: 33,262), is one 0.432 um slot narrower: 352.512 x
   241.920 um, 85,279.7 um2, 1.46:1 (1.2: 352.944 um wide, 85,384.2 um2).
   Its 532 east-edge pins moved west with the edge; every other pin keeps
   its position.

Figures
-------

See ``README.rst`` (Targets and results), ``runs/signoff_9.rst`` and
``runs/release_5.rst``; each figure there names its run.

What each revision delivers
---------------------------

As in 1.2 (``doc/release_1.2.rst``), with the layouts of 1.3: the top
``stoat_amo`` with four copies of ``amo_bank`` and one ``amo_fop``, 20
SRAMs in all, in modes ``func`` and ``shift`` at SS, TT and FF; the r978
revision by round E5, which swaps logic cells on paths under 5 ps of setup
slack at SS (15 ps at the top) to their SLVT twins, so that no cell moves
and no wire changes.

Open items
----------

These stand in ``signoff/pending`` as tool items, each with a stand-in.

1. ``stoat_amo:ir`` and ``stoat_amo_r978:ir``, the top's drop check. It
   draws each hardened partition's current at the midpoint of each of its
   M6 supply straps and reads the drop at the strap nearest the instance's
   centre. In the layout the partition's cells feed each strap along its
   whole length through the partition's own grid, which each partition's
   own run judges. Stand-ins: ``make ir-report``, 1.65% worst end to end,
   and ``make ir-r978``, 1.73%, with the kit's sheet resistances (L8 and
   L9).
2. ``amo_bank_r978:frozen`` and its goal ``eco_changed_share``. The check
   stops with "frozen.start is the final layout itself" when a revision's
   layout equals its start, and compares nothing; round E5 changed no
   instance of the bank. Stand-in: ``make eco-unchanged-amo_bank``. The
   top's round swaps 44 cells, so its ``frozen`` rows are no longer
   pending.

Known weaknesses
----------------

1. LLC round trip of a fetch-op lane (as in 1.0): one fetch-op per cycle
   only for an LLC round trip of up to 10 cycles, 15 / (5 + round trip)
   above, 0.94 at 11 and 0.79 at 14 (review row W1).
2. SRAM views (as in 1.0): typical-only timing views with a 10% derate on
   their delays and none on their setup and hold times. Every margin at an
   SRAM is an estimate.
3. Thin hold, by choice (as in 1.1): the routed repair keeps 5 ps over the
   8 ps uncertainty; flat timing reads +3.0 ps at FF from
   ``scan_in[12]`` into ``u_bank3`` (L8 and L9), and the sign-off +4.9 ps
   at the top's input port ``mreq0_flit[29]`` (run F6).
4. The random runs do not send two RELs of one line in flight: on the RTL
   before the mend, with the new reference model, runs ``random`` 1 and 2
   passed. Only the case release twice finds the fault.
5. The other reads of the lock table were shown safe by reasoning, not by
   cases of their own: the scheduler's row reads see a pending clear as
   held for one cycle, which delays a grant by one cycle at most, and a
   lane's release clears only fetch-op ways, which a REL never reads
   (``runs/mend_1_3.rst``).
6. The weight case's skip of 24 cycles lies 3 cycles above the latest
   measured offset (21 cycles).
7. The partitions were not laid out again with the mended scan order hook;
   their netlists are proved equal to the RTL, so the fault did not touch
   them, and the mended hook finds the same tails where no net on the walk
   has other loads (``runs/mend_1_3.rst``).
8. Layout L6's routed top failed the equivalence job with the signature of
   the scan order fault; its databases are gone, so that cause is likely
   but not shown.
9. Placed size: 191,600 cells in L8 and L9 against about 116,000
   (1.65 times); the top keeps 12,631 design-repair cells
   (``runs/cell_breakdown.rst``, ``runs/hold_1_1.rst``).
10. The drop analysis of the project uses an input activity of 0.1 at TT.
11. Mutant survivor 29 of the fetch-op partition's own bench has no test
    (``runs/fop_bench.rst``).
12. The swap-store case's floor (0.44 CAS128 per cycle together) lies
    close to the measured 0.4511.

Rebuilding the release
----------------------

In a clone of the commit that declares the release, with an empty build
folder:

1. ``make signoff SIGNOFF_THREADS=10``: every layout, the ECO, every report
   and the six whole runs.
2. ``signoff run signoff/LEVEL.toml --release --out
   build/signoff-release/LEVEL`` for the six configurations, each after its
   own whole run and each top after its partitions.
3. ``make handoff``.
