Stoat-AMO release 1.0
=====================

Release 1.0 hands off both revisions of Stoat-AMO: the base at 933 MHz
(1071.8 ps) and the 978 MHz revision (``r978``, 1022.5 ps), made from the
base by timing ECO round E1. Its design commit is ``59b8834``. Every
sign-off verdict and figure below comes from one fresh clone of that commit
with an empty build folder:
``make signoff`` (run F2, ``runs/signoff_6.rst``), then the six release runs
``signoff run --release`` on the same results (run R4,
``runs/release_2.rst``), then ``make handoff`` (``runs/handoff/``).

The top is not signed off. Both partitions pass sign-off and their release
runs in both revisions. The top of each revision ends SIGNOFF OPEN on the
tool items of ``signoff/pending``, and its release run fails on them, since
a release counts a pending item as a failure. Each tool item has a stand-in
of the project's own (Open items).

What is signed off
------------------

Sign-off 1.6d on the locked limits, runs F2 and R4 at ``59b8834``. A whole
run may end OPEN on a pending item; a release run counts it as a failure.

.. list-table::
   :header-rows: 1
   :widths: 12 9 18 18 43

   * - Level
     - Revision
     - Whole run (F2)
     - Release run (R4)
     - Open: pending row, and its stand-in
   * - ``amo_bank``
     - base
     - **PASS**, 28 checks
     - **PASS**, 29 checks
     - nothing: signed off
   * - ``amo_bank``
     - r978
     - **PASS**, 29 checks
     - **PASS**, 30 checks
     - nothing: signed off
   * - ``amo_fop``
     - base
     - **PASS**, 28 checks
     - **PASS**, 29 checks
     - nothing: signed off
   * - ``amo_fop``
     - r978
     - **PASS**, 29 checks
     - **PASS**, 30 checks
     - nothing: signed off
   * - ``stoat_amo``
     - base
     - OPEN, 28 pass; ``ir`` open
     - FAIL, 29 pass; ``ir`` fails
     - **not signed off.** ``stoat_amo:ir`` (tool: the drop check draws each
       partition's current at the midpoints of its M6 straps; 3.74% VDD,
       4.25% VSS against 2.5%). Stand-in: ``make ir-report``, 2.00% worst
       end to end (``runs/ir_drop.rst``)
   * - ``stoat_amo``
     - r978
     - OPEN, 27 pass; ``frozen``, ``ir`` and ``goals`` open
     - FAIL, 28 pass; ``frozen``, ``ir`` and ``goals`` fail
     - **not signed off.** ``stoat_amo_r978:ir`` (as the base; 3.88% VDD,
       4.42% VSS). Stand-in: ``make ir-r978``, 2.09% end to end.
       ``stoat_amo_r978:frozen`` and ``stoat_amo_r978:goals:eco_changed_share``
       (tool: the check stops when the revision's layout equals its start,
       as the top's does byte for byte). Stand-in: ``make
       eco-unchanged-stoat_amo``, 0 of 60,655 instances changed
       (``runs/eco_r978.rst``)

Figures of the whole runs
-------------------------

From the whole runs F2 (``runs/signoff_6.rst``, which also gives every
mode and corner): worst setup at SS and worst hold at FF in mode ``func``,
in ps; power in mW from each level's own workload run (a top's includes its
partitions'); placed cells and die area of the level alone.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 10 10 12 12

   * - Level
     - Revision
     - Setup, SS
     - Hold, FF
     - Power
     - Placed cells
     - Die (um2)
   * - ``amo_bank``
     - base
     - +45.5
     - +1.9
     - 32.3234
     - 26,860
     - 9,893.9
   * - ``amo_bank``
     - r978
     - +4.7
     - +1.9
     - 33.5897
     - 26,860
     - 9,893.9
   * - ``amo_fop``
     - base
     - +53.9
     - +6.5
     - 36.5976
     - 44,926
     - 15,704.4
   * - ``amo_fop``
     - r978
     - +19.7
     - +6.5
     - 38.0734
     - 44,926
     - 15,704.4
   * - ``stoat_amo``
     - base
     - +74.5
     - +14.7
     - 181.721
     - 60,650
     - 84,350.3
   * - ``stoat_amo``
     - r978
     - +25.2
     - +14.7
     - 189.032
     - 60,650
     - 84,350.3

What each revision delivers
---------------------------

Both revisions have the same RTL (frozen at ``6e007a5``), floorplan,
placement, clock tree and wires.

- Base, 933 MHz: the top ``stoat_amo`` with four copies of the bank
  partition ``amo_bank`` and one fetch-op partition ``amo_fop``, 20 SRAMs in
  all (specification, Levels and units). Mode ``func`` at 1071.8 ps and mode
  ``shift`` (scan at 6 ns) at SS, TT and FF.
- r978, 978 MHz: round E1 swaps logic cells on paths under 5 ps of setup
  slack at SS to their SLVT twins, with the same footprint and pins, so that
  no cell moves and no wire changes (``eco/r978_round.tcl``,
  ``runs/eco_r978.rst``). It swapped 128 cells in the bank (0.48% of its instances) and 78 in the
  fetch-op partition (0.17%), against a limit of 5%. The top's round changed
  no instance: its r978 layout is byte-equal to the base's, timed on the
  partitions' r978 views.

Hand-off views
--------------

``make handoff`` copies each revision's views into
``build/handoff/REVISION/`` with a manifest of sizes, sha256 and the run
that made each file (``runs/handoff/manifest_base.csv``,
``manifest_r978.csv``; the integration notes, What ``make handoff``
delivers). On run F2's results it passed at ``1bf8669``: 83 of 83 files
for the base and 91 of 91 for r978, each sign-off report tied to its F2
run by sha256, and each partition's cell in the top's GDS equal to the
partition's own GDS. Each revision holds:

- GDS of the top with both partitions in it, and each partition's GDS;
- each level's final netlist and SPEF (r978 uses the base's SPEF, since
  the round changes no wire);
- the constraints as the sign-off read them, for each level, mode and
  corner;
- each partition's abstract LEF and its Liberty at SS, TT and FF, each
  corner written in a session of its own and without the clock port's
  driving cell;
- each level's timing reports and the sign-off's setup and hold reports;
- each level's sign-off ``report.json`` and log, and for r978 the ECO
  round's script, change lists and logs.

Open items
----------

These stand in ``signoff/pending`` as tool items. While they stand, the top
of neither revision is signed off.

1. ``stoat_amo:ir`` and ``stoat_amo_r978:ir``, the top's drop check. The
   sign-off draws each hardened partition's current at the midpoint of each
   of its M6 supply straps and reads the drop at the strap nearest the
   instance's centre: 3.74% on VDD and 4.25% on VSS at the base and 3.88% and 4.42% at r978 (runs
   F2, against 2.5%). In the layout the partition's cells feed each strap
   along its whole length through the partition's own grid, which each
   partition's own run judges and passes. Stand-ins: ``make ir-report``,
   2.00% worst end to end at the base, and ``make ir-r978``, 2.09% at r978,
   with the kit's sheet resistances (``runs/ir_drop.rst``,
   ``runs/eco_r978.rst``).
2. ``stoat_amo_r978:frozen`` and its goal ``eco_changed_share``. The check
   stops with "frozen.start is the final layout itself" when a revision's
   layout equals its start, and compares nothing. The top's round changed
   no instance, so its r978 DEF equals the base's byte for byte, which is
   what the check asks for. Stand-in: ``make eco-unchanged-stoat_amo``, the
   two DEFs byte-equal and an empty change list (0 of 60,655 instances
   changed, at most 5%).

Each was tried again with sign-off 1.6d in run F2, with the same
result.

Known weaknesses
----------------

1. LLC round trip of a fetch-op lane. A lane keeps one fetch-op per cycle
   only for an LLC round trip of up to 10 cycles. Above that it keeps
   15 / (5 + round trip) per cycle, 0.94 at 11 and 0.79 at 14, since every open read holds
   a place in the 16-place command queue. The requirements give no round
   trip; the integration notes give the LLC's designer the 10 cycles
   (review row W1).
2. SRAM views. The SRAMs have typical-only timing views. Their delays carry
   a 10% derate at SS and FF; their setup and hold times carry none. With
   the same derate on the setup time, the worst 978 MHz path would keep
   3.5 ps instead of 8.5 ps (``runs/eco_r978.rst``). Every margin at an
   SRAM is an estimate.
3. The top's hold margin. The top repairs hold to 20 ps. Its clock
   estimates lose up to 12.3 ps to extraction, and the sign-off reads one
   clock branch over ``u_bank0`` up to 18 ps slower still; a 12 ps trial
   failed sign-off hold (``runs/hold_margin.rst``). 83% of the top's 12,143
   hold buffers sit on scan shift paths.
4. Placed size. The design places 213,016 (bank 26,860 a copy, fetch-op 44,926, top
   60,650) cells against the estimate of
   about 116,000: flops fixed by the buffer depths, hold buffers (three
   quarters on scan paths) and repair (``runs/cell_breakdown.rst``;
   specification, Sizes).
5. The bank's hold at FF is +1.9 ps against its own input budget on
   ``cfg_watchdog`` (0 ps minimum input delay from the mean clock arrival);
   flat, these inputs hold by +69.6 ps or more (review row W2).
6. The drop analysis of the project (the stand-in for the top's drop check)
   uses an input activity of 0.1 at TT and the kit's sheet resistances
   (``runs/ir_drop.rst``); a workload with more switching draws more current.
7. The top's synthesis reads the partitions' slow views. A build that
   synthesizes the top before the views exist gives another netlist and
   layout; ``make layouts`` orders it.
8. Mutant survivors of the fetch-op partition's own bench: survivor 29 (the
   swap store keeps no turn while only lane 0 writes) has no test, and
   survivors 6 and 11 change nothing that its pins show
   (``runs/fop_bench.rst``). The bank's four survivors from the top's bench
   change nothing at its pins.
9. The swap-store case's floor (0.44 CAS128 per cycle together, 88% of the
   store's bound of 0.5) lies close to the measured 0.4511 (specification,
   Bench runs and figures).

Rebuilding the release
----------------------

In a fresh clone of ``59b8834`` with an empty build folder:

1. ``make signoff SIGNOFF_THREADS=8``: every layout, the ECO, every report
   and the six whole runs (3 h 40 min in run F2).
2. ``signoff run signoff/LEVEL.toml --release --out
   build/signoff-release/LEVEL`` for the six configurations, partitions
   before their top.
3. ``make signoff-inputs``, then ``make handoff``.
