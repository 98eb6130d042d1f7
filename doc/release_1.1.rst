Stoat-AMO release 1.1
=====================

Release 1.1 was to hand off both revisions of Stoat-AMO again, the base at
933 MHz (1071.8 ps) and the 978 MHz revision (``r978``, 1022.5 ps), with
hold repaired where it starts instead of by margin. The RTL (frozen at
``6e007a5``), the benches, the constraints, the outlines, the pins, the
SRAM placement and the power grid are those of release 1.0 (``59b8834``):
the partitions' netlists equal 1.0's, and the top, synthesized on the
partitions' new timing views, has 32,558 cells against 32,774, proved
equal to the RTL. The layout flow changed. Its design commit is
``44a8a55``. Every sign-off
verdict and figure below comes from one fresh clone of that commit with an
empty build folder: ``make signoff`` (run F4, ``runs/signoff_7.rst``) and
the release runs ``signoff run --release`` on the same results (run R5,
``runs/release_3.rst``). The
job's record, with its plan, trials and causes, is ``runs/hold_1_1.rst``.

Release 1.0 stays buildable from ``59b8834`` (``doc/release_1.0.rst``).

Release 1.1 was not completed and is not declared. Run F4's whole runs of
both partitions passed in both revisions and the base top ended SIGNOFF
OPEN on its tool item ``ir`` alone, as in 1.0; the base partitions'
release runs passed and the base top's failed on ``ir`` alone. The r978
top's whole run and the r978 release runs stopped unfinished, and ``make
handoff`` was not run on F4. Release 1.2 (``doc/release_1.2.rst``) keeps
1.1's flow and mends two faults of the RTL; it supersedes 1.1. The figures
below are 1.1's.

What changed from 1.0, and why
------------------------------

Release 1.0 placed 27,328 hold buffers in 213,016 cells. 83% of the top's,
77% of the fetch-op partition's and 66% of a bank's sat on scan shift
paths, because the chains were stitched by location before the clock tree
existed; and the top repaired hold to a 20 ps margin on estimated wires
whose clock arrivals were 20 to 25 ps slow and up to 12 ps off in skew
(``runs/hold_margin.rst``). Five changes, all in the layout flow:

1. Scan order along the clock tree (``flow/hooks/scan_order.tcl``, run by
   ``flow/hooks/post_cts.tcl`` before any repair). Once the tree is built,
   each clock's flops are shared among its chains by sectors about their
   scan ports, each sector is threaded in the tree's depth-first order
   (the flops of one leaf in a row, then the next leaf under the same
   parent), and each chain is turned to start and end beside its ports.
   The 24 chains keep their ports and lengths (equal within one flop per
   clock). A step between leaves whose capture clock arrives 15 ps or more
   after its launch clock at FF takes a lockup latch (``DLLx1``, open while
   the launch clock is low): one at the top, from a crossbar FIFO flop to
   ``u_xbar.bcr_credit[2]``, whose leaf arrives 15.2 ps later. The shift steps that stay within one clock leaf are
   93.7% of the bank's, 93.9% of the fetch-op partition's and 94.8% of the
   top's (``scan_order.rpt`` of each level); in 1.0 only 122 of the top's
   9,057 shift pairs with a hold buffer shared a leaf.
2. Hold repaired on the extracted routes (``flow/hooks/hold_eco.tcl``, run
   in the detailed router's session by
   ``flow/hooks/post_detail_route.tcl``). The routed wires are extracted
   and read at each corner, hold is repaired to 5 ps, only the new cells
   are placed and only the nets they cut are routed again. The earlier
   repairs take 5 ps after the tree and none at global route.
3. The kit's hold cells ``HB1xp67`` to ``HB4xp67``, which the platform's
   list of cells not to use barred with every ``*xp*`` cell, are freed for
   hold repair alone, so that one cell takes a step that needed a string of
   ``BUFx2`` cells.
4. No padding: the repair mends the ends that miss their margin and no
   other (``-hold_missed_only``, and -0.1 ps at global route).
5. The top's pins held at 1.0's positions (``flow/hooks/pins_fixed.tcl``,
   ``flow/stoat_amo/pins_release_1_0.tcl`` from ``make
   pins-release-1.0``). The flow orders the pins of each region by the
   placement of the cells they meet, and the top's netlist changed with the
   partitions' views; without this, 376 of the top's 1,169 pins moved
   within their regions (trial T4).

Figures, 1.0 and 1.1
--------------------

Hold cells from ``make cell-breakdown`` and ``make hold-fed``
(``runs/cell_breakdown.rst``, ``runs/hold_fed.txt``; 1.0 from the records
of L2 and L3). Placed cells leave out macros, taps, fill and decap. Slacks
in ps, power in mW from each level's own workload run (a top's includes its
partitions').

.. list-table::
   :header-rows: 1
   :widths: 12 8 13 13 13 13 14

   * - Level
     - Revision
     - Hold cells (1.0)
     - Placed cells (1.0)
     - Setup SS, ps (1.0)
     - Hold FF, ps (1.0)
     - Power, mW (1.0)
   * - ``amo_bank``
     - base
     - 280 (1,895)
     - 25,336 (26,860)
     - +31.7 (+45.5)
     - +6.7 (+1.9)
     - 32.271 (32.323)
   * - ``amo_bank``
     - r978
     - 280 (1,895)
     - 25,336 (26,860)
     - +8.2 (+4.7)
     - +6.7 (+1.9)
     - 33.530 (33.590)
   * - ``amo_fop``
     - base
     - 583 (7,605)
     - 37,882 (44,926)
     - +53.4 (+53.9)
     - +4.6 (+6.5)
     - 36.088 (36.598)
   * - ``amo_fop``
     - r978
     - 583 (7,605)
     - 37,882 (44,926)
     - +14.4 (+19.7)
     - +4.6 (+6.5)
     - 37.541 (38.073)
   * - ``stoat_amo``
     - base
     - 815 and a lockup latch (12,143)
     - 48,887 (60,650)
     - +86.4 (+74.5)
     - +5.5 (+14.7)
     - 180.474 (181.721)
   * - ``stoat_amo``
     - r978
     - 815 and a lockup latch (12,143)
     - 48,887 (60,650)
     - - (+25.2)
     - - (+14.7)
     - - (189.032)

Setup and hold are the sign-off's own worst in mode ``func`` (shift's
hold is the same or better), from runs F4 and F2; a dash marks a run not
finished when this was written. Placed cells leave out macros, taps, fill
and decap; the whole block places 188,113 (1.0: 213,016). Other figures:
flat across the hierarchy +26.6 ps setup and +5.6 ps hold at 1071.8 ps
(1.0: +39.2, +6.5), +5.7 and +5.6 ps at 1022.5 ps (1.0: +5.3, +6.5); clock
402.8 ps latest arrival and 37.6 ps spread at SS (1.0: 398.1, 38.6); SLVT
top 13.3%, bank 6.3%, fetch-op 2.2% (1.0: 9.4%, 4.6%, 1.1%); drop end to
end 1.84% base, 1.93% r978 (1.0: 2.00%, 2.09%).

Hold-loss steps, the causes of the hold cells left and every trial are in
``runs/hold_1_1.rst``. The 978 MHz round E2 on the new base swapped 32
cells in the bank (0.13% of its instances) and 119 in the fetch-op
partition (0.31%) to SLVT, against a limit of 5%; the top's round changed
none (``runs/eco_r978.rst``, beside round E1's 128, 78 and 0).

What each revision delivers
---------------------------

As in 1.0 (``doc/release_1.0.rst``, What each revision delivers and
Hand-off views), with the layouts of 1.1: the top ``stoat_amo`` with four
copies of ``amo_bank`` and one ``amo_fop``, 20 SRAMs in all, in modes
``func`` and ``shift`` at SS, TT and FF; the r978 revision by round E2, which
swaps logic cells on paths under 5 ps of setup slack at SS to their SLVT
twins, so that no cell moves and no wire changes. The top's scan chain 20
holds one lockup latch, ``scan_lockup_1``, which the sign-off's structure
check allows by name (``signoff/stoat_amo.common.toml``).

Hand-off views are those of 1.0 in kind (``doc/release_1.0.rst``,
Hand-off views), made by ``make handoff`` on run F4's results: not yet run.

Open items
----------

These stand in ``signoff/pending`` as tool items. While they stand, the top
of neither revision is signed off.

1. ``stoat_amo:ir`` and ``stoat_amo_r978:ir``, the top's drop check. It
   draws each hardened partition's current at the midpoint of each of its
   M6 supply straps and reads the drop at the strap nearest the instance's
   centre: 3.73% VDD, 4.25% VSS at the base and not measured in F4 yet; 3.88% VDD, 4.42% VSS in 1.0's F2 at r978 (runs F4, against
   2.5%). In the layout the partition's cells feed each strap along its
   whole length through the partition's own grid, which each partition's
   own run judges and passes. Stand-ins: ``make ir-report``,
   1.84% worst end to end at the base (run F4), and ``make
   ir-r978``, 1.93% at r978, with the kit's sheet resistances
   (``runs/ir_drop.rst``, ``runs/eco_r978.rst``).
2. ``stoat_amo_r978:frozen`` and its goal ``eco_changed_share``. The check
   stops with "frozen.start is the final layout itself" when a revision's
   layout equals its start, and compares nothing. Round E2 changed no
   instance of the top, so its r978 DEF equals the base's byte for byte.
   Stand-in: ``make eco-unchanged-stoat_amo``: the two DEFs byte-equal and
   an empty change list (0 of 48,892 instances changed, at most 5%).

Each was tried again with sign-off 1.6d in run F4. The rows' text in
``signoff/pending`` still gives release 1.0's figures.

Known weaknesses
----------------

1. LLC round trip of a fetch-op lane (as in 1.0): one fetch-op per cycle
   only for an LLC round trip of up to 10 cycles, 15 / (5 + round trip)
   above, 0.94 at 11 and 0.79 at 14 (review row W1).
2. SRAM views (as in 1.0): typical-only timing views with a 10% derate on
   their delays and none on their setup and hold times. Every margin at an
   SRAM is an estimate; the worst flat setup path of 1.1 starts at the
   bank's pending-queue SRAM.
3. Thin hold, by choice. The routed repair keeps 5 ps over the 8 ps
   uncertainty; sign-off reads +5.5 ps at the top, +4.6 ps at the fetch-op
   partition and +6.7 ps at the bank. Its measured step to sign-off is
   -1.8 ps at worst. The estimates before routing put the clock 17 to 36 ps
   slow, and the repair's two-corner session counts a port's launch 6 to 8
   ps late; only the routed repair sees the wires as sign-off does
   (``runs/hold_1_1.rst``).
4. Placed size: 188,113 cells (bank 25,336 a copy, fetch-op 37,882, top
   48,887) against about 116,000. The top keeps 12,146 design-repair
   cells, 9,381 from the first repair pass of its timing-driven global
   placement; their cause is in ``runs/hold_1_1.rst`` and no fix was
   found.
5. The drop analysis of the project uses an input activity of 0.1 at TT.
6. The top's synthesis reads the partitions' views: its netlist changes
   with them, and its pins are held at 1.0's positions to keep the
   interface.
7. Mutant survivors of the fetch-op partition's own bench: survivor 29 has
   no test, and the benches are now locked (``runs/fop_bench.rst``).
8. The swap-store case's floor (0.44 CAS128 per cycle together) lies close
   to the measured 0.4511.
9. The lockup latch path is in the layout and the flush; no broken copy
   of the flush cuts a chain at the latch.

The bank's hold on its ``cfg_watchdog`` inputs, 1.0's weakness 5, is now
+6.7 ps in its own run (F4) and +69.4 ps or more flat (``make
flat-hold-inputs`` on L4 and L5).

Rebuilding the release
----------------------

In a fresh clone of ``44a8a55`` with an empty build folder:

1. ``make signoff SIGNOFF_THREADS=8``: every layout, the ECO, every report
   and the six whole runs.
2. ``signoff run signoff/LEVEL.toml --release --out
   build/signoff-release/LEVEL`` for the six configurations, each after its
   own whole run and each top after its partitions.
3. ``make signoff-inputs``, then ``make handoff``.
