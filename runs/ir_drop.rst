Static IR drop: first analysis of the routed levels
===================================================

The static drop of VDD and VSS was analyzed on the routed database of each
level by ``flow/ir_drop.tcl``, one level a session, and the two levels were
added for each partition instance by ``scripts/ir_end_to_end.py``. You
repeat the run with::

   make ir-report

which runs ``ir-amo_bank``, ``ir-amo_fop``, ``power-sources`` and
``ir-stoat_amo`` first and writes ``build/ir/LEVEL/`` (``power.txt``,
``summary.txt``, ``VDD.voltage.csv``, ``VSS.voltage.csv``) and
``build/ir/end_to_end.txt``.

Sources
-------

The first analysis was made on 2026-12-23 at commit ``1d82ed9`` with the
analysis files uncommitted beside it, on the top of 04:21, whose M8 straps
were 1.6 um wide at a 21.6 um pitch. That grid failed on the top's own
cells (Cause, Trials), and the top's grid was changed. The figures below
are from the second analysis, on the layouts of run L1 (``layout_1.rst``)
with the changed grid, at 04:41 UTC:

============  =================================================================  =======
Level         Database                                                           Written
============  =================================================================  =======
amo_bank      ``build/amo_bank/orfs/results/asap7/amo_bank/base/6_final.odb``    03:21
amo_fop       ``build/amo_fop/orfs/results/asap7/amo_fop/base/6_final.odb``      04:14
stoat_amo     ``build/stoat_amo/orfs/results/asap7/stoat_amo/base/6_final.odb``  04:37
============  =================================================================  =======

The top (die 361.584 x 233.28 um) has M5 straps at a 2.7 um pitch and M8
straps 2.0 um wide at a 10.8 um pitch with a 1.2 um gap. A first analysis
on the top of 03:58 (354.24 um wide, 0.8 um gap) gave 17.5 mV on VDD and
29.8 mV on VSS.

Latest run (L2 partitions, L3 top)
----------------------------------

``make ir-report`` ran again on the partitions of run L2 and the top of run
L3 (``layout_1.rst``) at 06:50 UTC, with the same conditions;
``build/ir/`` holds this run. The tables below the conditions give the
first runs. End to end, against 17.50 mV:

=========  ====  ========  ===========  =============  =======
Instance   Rail  Top (mV)  Inside (mV)  Total (mV)     Verdict
=========  ====  ========  ===========  =============  =======
u_bank1    VDD   3.72      6.32         10.05 (1.44%)  pass
u_bank1    VSS   5.30      4.55         9.84 (1.41%)   pass
u_fop      VDD   4.94      5.68         10.61 (1.52%)  pass
u_fop      VSS   3.32      6.07         9.39 (1.34%)   pass
top cells  VDD   7.12      0            7.12 (1.02%)   pass
top cells  VSS   12.93     0            12.93 (1.85%)  pass
=========  ====  ========  ===========  =============  =======

Conditions
----------

- Corner TT (0.70 V, 25 C). It is the sign-off's default power corner, and
  the limit is stated against 0.7 V. At SS the same layouts drew less power
  (bank 31.0 mW against 37.0 mW) and dropped less in mV.
- Cells at the power report's figure with every input toggling at 0.1 per
  cycle (``IR_ACTIVITY``), and the clocks at the SDC's periods in mode
  ``func``. The workload's activity was not available, because the
  sign-off's power check did not run.
- Each SRAM at 1.5 mW in place of its Liberty figure.
- M1 to M7 and the vias at the platform's resistances, M8 and M9 at the
  extraction rules' 8.4e-3 and 8.9e-3 per um.
- A partition is fed over its M6 pins. The analysis feeds a net that has
  block pins over those pins whatever source type it is given (BUMPS,
  STRAPS and FULL gave the same 5.52 mV on the bank).
- The top is fed at the chip grid's points alone. The chip's M9 straps run
  north to south, each rail's 43.2 um apart (VDD from x = 21.6 um, VSS from
  43.2 um), and each crossing with a top M8 strap of the same net is a
  square source of the strap's width: 168 points per rail on this top
  (``build/stoat_amo/floorplan/power_sources.csv``, and the ``[power]``
  table of ``signoff/stoat_amo.common.toml``). The chip's own drop to those
  points is outside this budget.
- At the top each partition instance draws its own run's total at its
  supply pins: ``u_bank0`` to ``u_bank3`` 37.0 mW each, ``u_fop`` 59.7 mW.
  The analysis joins every supply pin of an instance to one node, where it
  draws the power, and the top's drop at the instance is that node's drop.

Figures
-------

Each level alone:

=========  ==========  =========  =============  =============
Level      Cells (mW)  Grid (mW)  VDD (mV)       VSS (mV)
=========  ==========  =========  =============  =============
amo_bank   30.96       37.0       5.52 (0.79%)   4.93 (0.70%)
amo_fop    53.68       59.7       4.21 (0.60%)   4.86 (0.69%)
stoat_amo  57.56       265        8.30 (1.19%)   13.90 (1.99%)
=========  ==========  =========  =============  =============

The grid column is the power that the analysis draws: the cells, the
SRAMs at 1.5 mW and, at the top, the partitions.

Across the hierarchy, against 2.5% of 0.7 V (17.50 mV):

=========  ====  ========  ===========  =============  =======
Instance   Rail  Top (mV)  Inside (mV)  Total (mV)     Verdict
=========  ====  ========  ===========  =============  =======
u_bank1    VDD   3.71      5.52         9.24 (1.32%)   pass
u_bank1    VSS   5.31      4.93         10.24 (1.46%)  pass
u_fop      VDD   4.89      4.21         9.09 (1.30%)   pass
u_fop      VSS   3.29      4.86         8.15 (1.16%)   pass
top cells  VDD   8.30      0            8.30 (1.19%)   pass
top cells  VSS   13.94     0            13.94 (1.99%)  pass
=========  ====  ========  ===========  =============  =======

The table keeps the worst bank per rail; ``build/ir/end_to_end.txt`` has
every instance. Every figure passes. The top keeps within its 1.5% share at
the partition pins (at most 5.31 mV, 0.76%), and each partition within its
1.0% (at most 0.79%). The first analysis, on the grid before the change,
gave these figures:

=========  ====  ========  ===========  =============  =======
Instance   Rail  Top (mV)  Inside (mV)  Total (mV)     Verdict
=========  ====  ========  ===========  =============  =======
u_bank2    VSS   9.86      4.93         14.79 (2.11%)  pass
u_fop      VDD   10.50     4.21         14.71 (2.10%)  pass
top cells  VDD   15.92     0            15.92 (2.27%)  pass
top cells  VSS   25.23     0            25.23 (3.60%)  fail
=========  ====  ========  ===========  =============  =======

Cause
-----

The west strip (``u_ing`` and ``u_rsp``, x below 53.1 um) draws 41.6 mW of
the top's 58.3 mW in about 11,700 um2, 3.6 W/mm2. Its worst VSS cell lies at
x = 12.9 um, y = 149.3 um. The nearest VSS feed points are 30 um east on
the chip strap at x = 43.2 um, and VDD's 9 um away at x = 21.6 um, which
is why VSS drops further. Fed along every M8 strap over its whole length
the same grid still drops 10.3 mV on VDD and 10.9 mV on VSS, so the feed
alone does not close it: the current runs along M8 to a feed point and
then down through M7, the 0.12 um M5 straps every 5.4 um and the stacked
vias to the 18 nm rails.

Trials
------

Each trial rebuilt the top's grid on a copy of the routed top with a
scratch copy of ``flow/hooks/pdn_top.tcl`` (the signal wires left as they
were, so only the drop is meaningful), found the feed points again and
analyzed it as above. The committed hooks were not changed.

=================================================  =========  =========  ==========  =============
Grid of the top                                    Top cells  Top cells  Partition   End to end,
                                                   VDD (mV)   VSS (mV)   pins (mV)   worst (mV)
=================================================  =========  =========  ==========  =============
script as it stands (M8 1.6 um at 21.6 um)         15.92      25.23      10.50       14.79 (2.11%)
routed top, chip straps each rail every 21.6 um    13.53      18.24      7.00        11.92 (1.70%)
routed top, fed along every M8 strap               10.26      10.94      5.64        10.71 (1.53%)
M8 at 10.8 um                                      11.24      17.92      5.81        10.74 (1.53%)
M5 and M6 at 2.7 um, M8 at 10.8 um                 7.49       13.72      5.81        10.74 (1.53%)
M5 at 2.7 um, M8 2.0 um wide at 10.8 um            8.09       14.47      5.31        10.24 (1.46%)
M5 and M6 at 2.7 um, M7 and M8 at 5.4 and 10.8 um  6.40       12.10      5.05        9.25 (1.32%)
=================================================  =========  =========  ==========  =============

The second and third rows change only the feed, the others only the grid.
A denser M8 also gains feed points, because the chip's straps cross every
M8 strap (168 points per rail at 10.8 um).

The change taken into the flow is the sixth row: M8 straps 2.0 um wide at a
10.8 um pitch and the M5 straps of the strips and channels at 2.7 um. M8 carries
no signal at the top, so its straps cost no tracks; the denser M5 takes
11.6% of M5's tracks in the strips in place of 5.8%. It leaves 3.0 mV
(0.43%) of margin on VSS at the assumed activity, and the top's drop at
the partition pins falls to 5.31 mV (0.76%). Denser M6 is left out,
because the response channels route on M6, and denser M7 is left out,
because M7 carries the top's signals over the partitions. The top then
routed without markers (run L1); the sign-off's deck has not yet judged the
new M7 to M8 vias.

Open
----

- The ``[power]`` list follows the top's M8 straps and die: after each
  change copy it again from ``build/stoat_amo/floorplan/power_sources.toml``
  (``make ir-report`` fails until you do, as it did once in this run).
- The workload's activity replaces the assumed 0.1 once the sign-off's
  power check runs.
- The sign-off's own ir check has not run on the top.

The top's sign-off drop check (``654fbe3``)
-------------------------------------------

The top's whole sign-off run at ``654fbe3`` (``signoff_3.rst``) failed its
``ir`` check: 3.74% on VDD and 4.25% on VSS, against 2.5%. It now draws
each partition's power from that partition's own passing run (4 x 32.3 mW
and 36.6 mW; 182 mW in all), which the run at ``fb745e8`` did not have
(0.39%). What its files show (``build/signoff/stoat_amo/ir/``):

- Each partition instance is one node of the analysis, at its centre
  (``u_bank1`` at 152.712, 141.837 um; ``u_fop`` at 319.464, 115.917 um),
  and the worst drop of each rail is at a bank's node: 26.2 mV on VDD,
  29.8 mV on VSS.
- The top's own cells drop at most 4.4 mV on VDD and 8.2 mV on VSS. In
  the channels beside ``u_bank1`` the drop is highest opposite the bank's
  centre (3.4 and 8.2 mV) and falls under 1 mV 50 um either side: the
  pattern of one point load, not of a bank fed over its width. The top
  joins each bank by 162 M6-to-M7 cuts per rail across its 199 um
  (``final.def``).

The check's treatment of a hardened block is the sign-off tool's; it is
listed as a ``tool:`` item in ``signoff/pending``, and the project's own
analysis stands in. To compare like with like, ``flow/ir_drop.tcl`` now
gives the grid the kit's sheet and cut resistances, as the sign-off's
analysis does (M8 and M9 at 0.401 ohm a square, where the flow's estimate
had set them lower). ``make ir-report`` at ``654fbe3`` with that change, on
layouts L2 and L3, at TT and 0.1 input activity (partitions 36.9 and 60.3
mW, the top 265 mW in all), end to end against 17.50 mV:

=========  ====  ========  ===========  =============  =======
Instance   Rail  Top (mV)  Inside (mV)  Total (mV)     Verdict
=========  ====  ========  ===========  =============  =======
u_bank1    VDD   3.89      6.32         10.21 (1.46%)  pass
u_bank1    VSS   5.66      4.55         10.20 (1.46%)  pass
u_fop      VDD   5.55      5.68         11.23 (1.60%)  pass
u_fop      VSS   3.63      6.07         9.69 (1.38%)   pass
top cells  VDD   7.54      0            7.54 (1.08%)   pass
top cells  VSS   13.99     0            13.99 (2.00%)  pass
=========  ====  ========  ===========  =============  =======

The project's analysis also puts each partition's power at one node of its
instance, but there the node shows 3.89 mV. The cause of the difference
between the two analyses at that node was not found; the sign-off tool's
own scripts were not examined.

Where the sign-off tool draws a partition's current (``0a0032d``)
------------------------------------------------------------------

The drop files of the top's r978 run at ``0a0032d`` (S5-r978,
``build/signoff/stoat_amo_r978/ir/``, sign-off 1.6d) show where the check
draws each partition's current. The files were read; the tool's own
scripts were not.

- ``VDD.current.csv`` has a node at x = 152.712 um, the bank's centre
  line, on each of ``u_bank1``'s nine M6 VDD straps (y = 120.237 to
  163.437 um, 5.4 um apart). The segments that leave those nine nodes
  carry 47.99 mA together, which is the bank's 33.59 mW at 0.70 V, so
  each strap takes a ninth of the bank's current at its midpoint (for
  example 1.97 and 3.24 mA leave the node on the strap at y = 141.837
  um, toward x = 145.36 and 156.16 um).
- From each midpoint the current runs along the 0.288 um strap to the
  nearest cuts to the top's M7 straps, 10.8 um apart (x = 145.36 and
  156.16 um for VDD), and spreads from there.
- ``VDD.voltage.csv`` gives the instance one terminal, at the midpoint of
  the strap nearest the centre (152.712, 141.837 um; the bank's centre is
  at 152.712, 143.640 um). Its 27.2 mV is the figure that the check
  reports.

In the layout the bank's cells sit across its whole width, and their
current reaches each strap all along it through the bank's own grid,
whose drop the bank's own run judges (0.47% at r978). The check puts the
whole current of each strap at its middle, between two cuts, instead.
The project's analysis joins all of an instance's supply pins to one
node, where it draws the partition's current, so that current enters the
top over all nine straps of each rail and their cuts; it reads 3.89 mV at
the bank from the top (``make ir-report``, above). This is why the tool
item stays.

Release 1.1
-----------

``make ir-report`` in run F4 (the fresh clone of ``44a8a55``, layouts L4
and L5, same method, activity and sheet resistances): every figure passes.
End to end, in % of 0.7 V at TT:

=============  =====  =====
Instance       VDD    VSS
=============  =====  =====
each bank      1.24   1.33
``u_fop``      1.61   1.32
top cells      1.04   1.84
=============  =====  =====

The worst, 1.84% (12.89 mV) on the top's VSS, stands against 2.00% in
release 1.0. ``make ir-r978`` on the same layouts in the main build gives
1.93% at worst (``eco_r978.rst``). The top's sign-off drop check is still a
tool item; its figures in run F4 are in ``signoff_7.rst``.

Release 1.2
-----------

``make ir-report`` on layout L7 (``3b4d550``, main build; the top of
352.944 x 241.920 um with its 352 feed points copied into
``signoff/stoat_amo.common.toml``), same method, activity and sheet
resistances. End to end, in % of 0.7 V at TT:

=============  =====  =====
Instance       VDD    VSS
=============  =====  =====
each bank      1.21   1.04
``u_fop``      1.36   1.46
top cells      0.99   1.70
=============  =====  =====

The worst, 1.70% (11.91 mV) on the top's VSS, stands against 1.84% in
release 1.1. ``make ir-r978`` on the same layouts gives 1.78% at worst.
The top's sign-off drop check is still a tool item; its figures in run F5
are in ``signoff_8.rst``.

Release 1.3
-----------

``make ir-report`` on layout L8's partitions and L9's top (``f86b48b``,
main build; the top of 352.512 x 241.920 um with release 1.2's 352 feed
points, the partitions in release 1.2's outlines), same method, activity
and sheet resistances. End to end, in % of 0.7 V at TT:

=============  =====  =====
Instance       VDD    VSS
=============  =====  =====
each bank      1.15   1.15
``u_fop``      1.34   1.48
top cells      0.97   1.65
=============  =====  =====

The worst, 1.65% (11.57 mV) on the top's VSS, stands against 1.70% in
release 1.2. ``make ir-r978`` on the same layouts and round E5 gives 1.73%
at worst (12.13 mV, the top's VSS). The top's sign-off drop check is still
a tool item; its figures in run F6 are in ``signoff_9.rst``.
