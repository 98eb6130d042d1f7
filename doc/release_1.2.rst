Stoat-AMO release 1.2
=====================

Release 1.2 hands off both revisions of Stoat-AMO, the base at
933 MHz (1071.8 ps) and the 978 MHz revision (``r978``, 1022.5 ps), with
two faults of the RTL mended. Its design commit is ``3b4d550``. It keeps
release 1.1's layout flow (``doc/release_1.1.rst``: scan order along the
clock tree, hold repaired on the extracted routes, the kit's hold cells,
the top's pins at release 1.0's positions). Release 1.1 was not completed
and is not declared; 1.2 supersedes it. Release 1.0 stays buildable from
``59b8834`` (``doc/release_1.0.rst``).

Status
------

Declared; it replaces release 1.0 as the declared release. The figures
come from the main build on a new machine, which began empty: ``make
layouts`` (layout L7 and ECO round E4), the reports, and the six whole
sign-off runs one at a time (run F5, ``runs/signoff_8.rst``): both
partitions' base revisions and the fetch-op partition's r978 revision
PASS; the base top ends OPEN on ``ir`` alone; the bank's r978 revision and
the r978 top end OPEN on their tool items. The six release runs on the
same results (run R6, ``runs/release_4.rst``): the same three PASS; the
bank's r978 run fails on its tool items alone, the base top on ``ir``
alone, and the r978 top on its tool items and on ``levels``, which finds
the bank's r978 run OPEN. ``make handoff`` passes in both revisions, 83 of
83 and 91 of 91 files (``runs/handoff/``, ``doc/handoff.rst``).

**The top is not signed off in either revision, nor is the bank's r978
revision.** Each stands on the tool items of ``signoff/pending`` (Open
items), each with a stand-in of the project's own.

What changed from 1.1, and why
------------------------------

Checking 1.1's candidate from its ports found two faults of the RTL and
two checks weaker than the requirements ask. The record, with each case
before and after, is ``runs/mend_1_2.rst``.

1. Release places (RTL ``ed7c34b``, ``df93203``). A domain's RELs to one
   bank answered RETRY when they came within 6 cycles of each other: the
   one-entry release buffer of each (bank, domain) was held from the
   ingress to the answer's dispatch notice. A sustained workload whose
   ACQ/REL pairs share (bank, domain)s fell to 1.87 to 1.90 requests per
   cycle. Each bank now holds its RELs in 14 places, one of each domain's
   own and 6 shared; the ingress keeps a release count per (bank, domain)
   and admits a REL while its count is zero or a shared place is free.
   RELs answer in arrival order, and no grant is dispatched while a
   looked-up REL waits, so no ACQ of a released line leaves ahead of its
   REL (specification, Ingress and Release places; interface, RETRY).
2. Scheduler weight (RTL ``ed7c34b``). A lowered weight applied only after
   the run of grants in progress, so a domain kept up to 15 grants in a
   row while others were eligible. The scheduler now compares the run's
   grants with the present weight in every cycle (specification,
   Scheduler).
3. The top-level bench (``660ed95``) has cases for both faults, each
   failing before the mend and passing after: release places, release
   train, release buffer (run ``release``), workload mix (run
   ``workload``, whose ACQ/REL pairs now share (bank, domain)s) and weight
   change (run ``isolation``).
4. CI (``0b655c3``) runs the top's coverage and the fetch-op partition's
   own bench, coverage and mutants.
5. Layout. The bank's netlist grew by 91 um2 of cells (2.8%), and
   ``flow/floorplan.py`` solved every outline again from the netlists:
   bank 195.264 x 51.840 um (10,122.5 um2, goal at most 10,200), fetch-op
   68.688 x 228.960 um, top 352.944 x 241.920 um (1.46:1). The top's pins
   stay at 1.0's positions, those of the east edge moved with it; the
   chip's feed points follow the outline. The top's ECO round takes paths
   within 15 ps (``660ed95``), since on layout L6 its views put a flat
   path 8.9 ps kinder than flat timing found it.

Figures
-------

See ``README.rst`` (Targets and results) and ``runs/signoff_8.rst``; each
figure there names its run.

What each revision delivers
---------------------------

As in 1.0 (``doc/release_1.0.rst``, What each revision delivers and
Hand-off views), with the layouts of 1.2: the top ``stoat_amo`` with four
copies of ``amo_bank`` and one ``amo_fop``, 20 SRAMs in all, in modes
``func`` and ``shift`` at SS, TT and FF; the r978 revision by round E4,
which swaps logic cells on paths under 5 ps of setup slack at SS (15 ps at
the top) to their SLVT twins, so that no cell moves and no wire changes.
On L7 it swaps 350 cells of the fetch-op partition and none in the bank or
the top. The top has no lockup latch on L7.

Open items
----------

These stand in ``signoff/pending`` as tool items, each with a stand-in.

1. ``stoat_amo:ir`` and ``stoat_amo_r978:ir``, the top's drop check. It
   draws each hardened partition's current at the midpoint of each of its
   M6 supply straps and reads the drop at the strap nearest the instance's
   centre. In the layout the partition's cells feed each strap along its
   whole length through the partition's own grid, which each partition's
   own run judges. Stand-ins: ``make ir-report``, 1.70% worst end to end,
   and ``make ir-r978``, 1.78%, with the kit's sheet resistances (L7).
2. ``amo_bank_r978:frozen``, ``stoat_amo_r978:frozen`` and their goals
   ``eco_changed_share``. The check stops with "frozen.start is the final
   layout itself" when a revision's layout equals its start, and compares
   nothing; round E4 changed no instance of the bank or the top. Stand-ins:
   ``make eco-unchanged-amo_bank`` and ``eco-unchanged-stoat_amo``.

Known weaknesses
----------------

1. LLC round trip of a fetch-op lane (as in 1.0): one fetch-op per cycle
   only for an LLC round trip of up to 10 cycles, 15 / (5 + round trip)
   above, 0.94 at 11 and 0.79 at 14 (review row W1).
2. SRAM views (as in 1.0): typical-only timing views with a 10% derate on
   their delays and none on their setup and hold times. Every margin at an
   SRAM is an estimate.
3. Thin hold, by choice (as in 1.1): the routed repair keeps 5 ps over the
   8 ps uncertainty; the bank's sign-off reads +3.4 ps on its input port
   ``bin_entry[0]`` (run F5).
4. The weight case's skip of 24 cycles lies 3 cycles above the latest
   measured offset (21 cycles); on the RTL before the mend the case catches
   the fault in 4 to 8 of its 8 phases. The case release ring, which
   fills a bank's ring and shows RETRY exactly when the domain's own place
   and every shared one are taken, came after the release's runs
   (``d5ead60``; the RTL is unchanged): ``make sim`` and CI run it, the
   bench checks of runs F5 and R6 did not. The model does not model the
   ring, so the case states each status it expects. Likewise after the
   runs: the cases lock wait after a lost lookup (it catches the top's
   survivor 4) and watchdog every domain; the other survivors of runs F5
   reach no pin (``runs/mutants_1_2.rst``).
5. Layout L6's routed top was not proved equal to its RTL (eqcheck: a
   difference at frame 216 with an incomplete witness), and the cause was
   not found; L7 replaced it and is proved in both revisions.
6. Placed size: 190,136 cells in L7 against about 116,000; the top keeps
   12,375 design-repair cells (``runs/hold_1_1.rst``).
7. The drop analysis of the project uses an input activity of 0.1 at TT.
8. Mutant survivor 29 of the fetch-op partition's own bench has no test
   (``runs/fop_bench.rst``).
9. The swap-store case's floor (0.44 CAS128 per cycle together) lies close
   to the measured 0.4511.

Rebuilding the release
----------------------

In a clone of ``1f416ab``, which declares the release, with an empty build
folder (``3b4d550`` still carries the top's lockup-latch ``[[allow]]``
that L7's structure check rejects, taken out at ``b163694``):

1. ``make signoff SIGNOFF_THREADS=10``: every layout, the ECO, every report
   and the six whole runs.
2. ``signoff run signoff/LEVEL.toml --release --out
   build/signoff-release/LEVEL`` for the six configurations, each after its
   own whole run and each top after its partitions.
3. ``make handoff``.
