Release 1.1: hold repaired at its cause
=======================================

This record holds the plan of release 1.1, its trials and the choice made.
Release 1.0 (design commit ``59b8834``, runs F2 and R4) is the reference:
its figures below come from ``runs/cell_breakdown.rst``,
``runs/hold_fed.txt``, ``runs/hold_loss.txt`` and ``runs/hold_margin.rst``
(layouts L2 and L3, which F2 rebuilt bit for bit) and from
``runs/signoff.csv`` (run F2). Times are in ps, power in mW.

Plan
----

Measured causes, by share of the hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Scan shift paths. 10,093 of the top's 12,143 hold buffers (83%), 5,832
   of the fetch-op partition's 7,605 (77%) and 1,251 of a bank's 1,895 (66%)
   feed SI pins (``runs/hold_fed.txt``). The chains are stitched by location
   after global placement, before the clock tree exists, so neighbours on a
   chain sit on different clock leaves: of the top's 9,057 flop pairs with a
   hold buffer on their shift path, 122 share a leaf net; in the fetch-op
   partition none of 5,560, in a bank 14 of 1,142. Each step between leaves
   carries their skew, which the repair buys back with buffers.
2. The repair's view. Hold is repaired after the tree and at global route,
   both on estimated wires. At the top these put the clock wires 20 to
   25 ps slow and the skew between two branches up to 12.3 ps off
   (``runs/hold_loss.txt``, steps ``total`` and ``global_route``), so the top
   repairs to a 20 ps margin over the 8 ps uncertainty. The flow's own
   extraction and sign-off's agree within 3.6 ps on every endpoint under
   30 ps (step ``signoff``), except on the ``u_rsp.g_lane[0].u_lane.u_west_gate``
   branch, which sign-off reads 9 to 18 ps later.
3. The repair's cells. The platform's list of cells not to use bars every
   ``*xp*`` cell, which takes the kit's hold cells ``HB1xp67`` to ``HB4xp67``
   with it. The repair therefore strings ``BUFx2`` and ``BUFx4`` cells, one
   for each 10 to 15 ps, where one hold cell would take the step (an SRAM
   input needs about 50 ps at every corner).
4. The rest, by what it feeds. A bank's 380 hold buffers behind input ports
   and 137 on SRAM inputs; the fetch-op partition's 1,503 on flop D pins
   behind AO32 cells; the top's 887 behind input ports, 590 behind
   partition outputs and 12,620 design-repair cells, 9,579 of them added by
   the timing-driven repair of global placement.

Changes, made together
~~~~~~~~~~~~~~~~~~~~~~

1. Scan order along the tree (``flow/hooks/scan_order.tcl``, sourced by
   ``flow/hooks/post_cts.tcl`` before any repair). The chains are threaded
   again once the tree is built: depth first through the tree, the flops of
   one leaf in a row, then the next leaf under the same parent, subtrees
   entered nearest first. Each clock's flops are cut into its chains as
   before, so the 24 chains keep their ports and lengths. A step between
   leaves whose capture clock arrives ``SCAN_LOCKUP_PS`` (15 ps) or more
   after its launch clock at the fast corner takes a lockup latch
   (``DLLx1``, open while the launch clock is low), clocked from the
   launching leaf.
2. Hold repaired on the extracted routes (``flow/hooks/hold_eco.tcl``,
   sourced by ``flow/hooks/post_detail_route.tcl`` in the detailed router's
   session). It extracts the routed wires with the flow's rules, reads them
   for each corner, repairs hold to ``ROUTE_HOLD_SLACK_MARGIN``, places only
   the new cells and routes only the nets that they cut. Its margin is the
   measured step from this view to sign-off's (3.6 ps at the top in 1.0),
   taken as 5 ps at every level until the trials measure it again. The
   earlier repairs keep the 8 ps uncertainty of the SDC and add 5 ps after
   the tree (``CTS_HOLD_SLACK_MARGIN``) and none at global route
   (``HOLD_SLACK_MARGIN``), since their views err by up to 12 ps either way.
3. The hold cells freed for hold repair alone: each hold repair unsets the
   list's bar on ``HB*xp67`` for its own call and sets it again after.
4. The rest is given its cause from the new layouts' ``make hold-fed``;
   port budgets, constraints, RTL, outlines, pins, SRAM placement and the
   power grid stay as in 1.0.

Each change is judged after the tree and at global route on the bank first,
then routed on both partitions, before the top is routed.

Targets
~~~~~~~

Hold buffers (``make cell-breakdown``, ``make hold-fed``): top 4,000 at most,
fetch-op partition 2,500, each bank 630. Power lower than 1.0's at each
level in each revision. Nothing that 1.0 met is given up.

Trials
------

Every trial ran the flow from each level's placement through detailed
routing. The partitions' netlists equal 1.0's. The top is synthesized on
the partitions' timing views, so each trial's top was synthesized again on
the views of the partitions routed before it; L4's top netlist has 32,558
cells against 1.0's 32,774, and the sign-off's ``equiv`` and ``rtl`` checks
prove it against the RTL (run F3). Hold cells
are the instances named ``hold*`` of each stage's database (the flow's
repair names them so), counted after the tree, after global route and in
the routed database; for T1 to T3 by a short script that was not kept, for
L4 by ``make cell-breakdown``. Flow slacks come from ``flow/hooks/final_timing.tcl``
(SS and FF loaded together, the flow's extraction read at each corner);
sign-off slacks from ``signoff run signoff/LEVEL.toml --only slack -j 4``
on the trial's final DEF. Times in ps.

T1: tree order and the routed repair, as planned
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Working tree before ``0c226b6``: changes 1 to 3 of the plan, with the
margins 5 ps after the tree, 0 at global route and 5 on the routes, the
partitions only (build folder ``trial_b``).

- The tree order took the partitions' shift steps between leaves from
  nearly all to 176 of 5,122 (bank) and 599 of 12,589 (fetch-op). The
  latest capture on a step between leaves was 6.4 and 9.0 ps, so no
  lockup latch was needed at 15 ps.
- Hold cells: bank 421 (296 after the tree, 66 at global route, 59 on the
  routes), fetch-op 1,488 (744, 528, 216). 1.0 had 1,895 and 7,605.
- Cause of the rest: at global route the bank's repair reported no hold
  miss and still added 66 cells, and the fetch-op partition's found 2 and
  added 528. The place-and-route tool's repair pads ends that meet the
  margin narrowly, unless ``-hold_missed_only`` is given or the margin is
  under 0 (its ``help repair_timing``).

T2: no padding (``0c226b6``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``-hold_missed_only`` after the tree and on the routes, and a margin of
-0.1 ps at global route, where the stock flow gives the repair no other
option; all three levels.

- Hold cells: bank 237, fetch-op 819, top 678.
- Flow: setup at 1071.8 bank +17.9, fetch-op +27.9, top +26.1; hold at FF
  +6.4, +6.5, +5.1.
- Sign-off slack: bank setup +29.3, hold +5.0; fetch-op +31.4, +5.6.
- Miss: the top's worst setup moved to ``scan_out[2]`` (-21.7 at 1022.5):
  the bank's chains, cut from the tree order in pieces, ended up to 57 um
  from their scan ports, and the top's scan outputs leave through the
  banks.

T3: each chain turned to end beside its ports (working tree)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each chain cut between the two neighbours nearest its ports, its old ends
joined.

- Hold cells: bank 302, fetch-op 582, top 515.
- Top: setup +40.8 at 1071.8, -7.0 at 1022.5 (``scan_out[3]``); sign-off
  slack +64.7 setup, +4.0 hold. The 978 MHz round could not mend
  ``scan_out[3]`` (-8.5 after it): every cell on the path was SLVT already.
- Cause: a chain cut from the tree order covers one region; where that
  region lies away from the ports (the bank's chains 2 and 3 at x = 142 um,
  ports at x = 199 um), turning it does not bring its ends nearer.

T4: sectors about the ports (``d3716d6``, layout L4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock's flops cut into as many equal sectors, by angle about the
middle of its scan ports, as it has chains; each sector in the tree's
order, then turned as in T3.

- Steps between leaves: bank 324 of 5,122, fetch-op 763 of 12,589, top
  637 of 12,315. Latest capture on such a step: 6.6, 9.0 and 16.4 ps. The
  top's one step over 15 ps, from a crossbar FIFO flop to
  ``u_rsp.g_lane[1].u_lane.west_flit[124]`` behind the response lane's
  west clock gate, took a lockup latch (``scan_lockup_1``).
- Hold cells: bank 280, fetch-op 583, top 629 (and the latch).
- Flow: setup at 1071.8 bank +15.5, fetch-op +47.0, top +89.0; at 1022.5
  before the round -32.3, -0.8, +41.2; hold at FF +6.6, +5.6, +7.9.
- Sign-off slack: top setup +95.4, hold +6.4; r978 top +46.1, +6.4; bank
  +31.7, +6.7; fetch-op +53.4, +4.6.
- 978 MHz round on L4: bank 32 cells swapped to SLVT (setup +5.7 after
  it), fetch-op 119 (+9.9), top none (+39.7).
- The scan flush passes on all three levels' routed netlists (24 chains at
  the top, through the lockup latch), each broken copy fails on its
  changed chains alone, and the routed netlists are proved equal to the
  RTL (``make scan-flush-LEVEL scan-flush-broken-LEVEL equiv-routed-LEVEL``).

A fresh clone of ``d3716d6`` (run F3, stopped after the partitions' whole
runs) wrote the same final DEFs as L4 byte for byte, base and r978. Its
bank and fetch-op whole runs passed. It was stopped for T5.

T5: the top's pins held (``44a8a55``, layout L5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

L4's top placed 376 of its 1,169 pins elsewhere than 1.0 within their
regions: the flow's pin placement orders the pins of a region by the
placement of the cells they meet, and the top is synthesized on the
partitions' timing views, so its netlist changed with them (32,558 cells
against 32,774). The pins are part of what the top hands off. The top now
places every port at release 1.0's position before the flow's pin
placement (``flow/hooks/pins_fixed.tcl``), from
``flow/stoat_amo/pins_release_1_0.tcl``, which ``make pins-release-1.0``
writes from release 1.0's own flow at ``59b8834``. The partitions' pins,
whose netlists did not change, were already 1.0's.

- L5's final DEF has every top pin at 1.0's position and shape (only the
  status reads FIXED where 1.0 had some PLACED).
- Steps between leaves 638 of 12,315; latest capture 15.2 ps, one lockup
  latch (from a crossbar FIFO flop to ``u_xbar.bcr_credit[2]``).
- Hold cells: 815 (460 after the tree, 355 at global route, none on the
  routes), and the latch.
- Flow: setup +75.3 at 1071.8, +27.5 at 1022.5 before the round (+26.0
  in the round's own session, which changed none of its 48,892 instances);
  hold at FF +7.3.

Lockup latch trial
~~~~~~~~~~~~~~~~~~

The bank of L4's netlists with ``SCAN_LOCKUP_PS=3`` (its own build
folder): 20 lockup latches, one on each step between leaves whose capture
was 3 ps late or more. The routed hold at FF was +5.3 ps in the flow; the scan flush passed
on all 4 chains, and the skip, cut and cross copies each failed on their
changed chains alone. This is the only run in which a partition carries
latches; the design's own threshold stays 15 ps.

Not adopted: the test pins bounded into ``ref_clk`` in the flow's mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the flow's own SDC mode (``flow``: func clocks, test pins free) the
top's worst path is ``scan_en`` into the SE pins of the ``ref_clk``
registers, timed against ``clk`` at the clocks' worst alignment: -978 ps,
9,634 ps of the placement's TNS. This mode exists for layout alone; sign-off
holds the pins by case analysis. A trial bounded ``scan_en`` and
``test_mode`` into ``ref_clk`` to one fabric period in that mode alone and
placed the top again: the placement's timing-driven repair still added
13.9% of area at its first pass, before any timing (14.2% without the
bound), and its database held 12,068 rebuffer cells against 11,189
(counted by a script that was not kept). The constraint was left as it was. The
top's 12,261 design-repair cells (9,683 from global placement) come from
that first pass, which buffers for slew, load and fanout on the top's long
nets and the scan enable's 12,319 loads (placement log, GPL-0107 and
GPL-9047).

Causes of the hold cells left
-----------------------------

From ``runs/hold_fed.txt`` (partitions L4, top L5):

- Scan shift paths: 11 (bank), 14 (fetch-op), 17 (top), against 1,251,
  5,832 and 10,093 in 1.0.
- Input ports: the bank's 158 and the top's 416 on flop D pins fed from
  input ports, and 544 of the fetch-op partition's 545 on D pins behind
  AO32 cells, each of which takes a port buffer's output (the registers'
  enable mux; traced by a script that was not kept). The locked budgets
  let input data change from the clock edge on (minimum input delay 0 ps
  against the mean clock arrival), so a register whose clock comes later
  than the mean needs the difference in delay. The budgets stay; each such
  end now takes one hold cell where 1.0 strung BUFx2 cells.
- Partition outputs at the top: 197 on flop D pins and 90 on output ports,
  fed from the partitions' pins; the partitions' clock-to-output is short
  against the top's later leaves and the output ports' 0 ps minimum
  budget.
- SRAM inputs: the bank's 81 and the fetch-op partition's 12. The SRAM
  views ask about 50 ps of hold at every corner.
- The hold repair also resized input port buffers to hold cells where that
  served: 9 in the bank, 3 in the fetch-op partition, 7 at the top (their
  names stay ``input*``, so they count as port buffers, not as added hold
  cells; counted by a script that was not kept).

Hold loss by step (L5)
----------------------

From ``runs/hold_loss.txt`` (``make hold-loss`` on the top of L5, with the
sign-off's FF parasitics from ``signoff run signoff/stoat_amo.toml --only
slack`` on the same layout): each step compares the top's hold endpoints
under 30 ps in its first view with the same endpoints in its second, at FF,
worst and 1st percentile, in ps.

=========================================================  ======  ========
Step (``runs/hold_loss.txt``)                              Worst   1st pct.
=========================================================  ======  ========
after the tree to the flow's extraction (``total``)        -13.3   -4.0
global route to the flow's extraction (``global_route``)   -12.9   -4.8
routed repair's view to the flow's extraction
(``routed_repair``)                                        -7.9    -7.8
flow's extraction to sign-off's parasitics (``signoff``)   -5.8    -1.7
routed repair's view to sign-off's parasitics
(``routed_signoff``)                                       -10.6   -9.2
=========================================================  ======  ========

The routed repair's session loads SS and FF together, and there a port's
launch counts later than with FF alone (the ``corners`` step gives the
same, -6.0 ps, after the tree); every other part of the ``routed_repair``
step is under 0.5 ps. The ``routed_signoff`` loss falls on input-port ends,
which the repair's view keeps well above the margin. Sign-off's own hold
check reads +5.5 ps at the top (L5), +6.7 ps at the bank and +4.6 ps at
the fetch-op partition (L4), against +7.3, +6.6 and +5.6 ps in the routed
repair's view after it: a step of -1.8, +0.1 and -1.0 ps. The routed
repair's 5 ps margin covers the worst of them with 3.2 ps to spare and is
kept. The estimates after the tree and at global route still put the
clock 17 and 36 ps slow (median) and the skew up to 8 and 12 ps off; with
almost no scan path under them this now costs few cells, and the routed
repair mends what they leave.

Choice
------

Release 1.1 takes T5 (``44a8a55``): the partitions of L4 and the top of
L5. By priority:

1. It meets every hold-cell target by a wide margin (bank 280 against
   630, fetch-op 583 against 2,500, top 815 against 4,000). Every trial met
   them at each level it routed, so no level needed the three attempts
   that the targets allow for a miss.
2. It keeps what 1.0 met, in the sign-off's own slack check: setup at SS
   and hold at FF positive in both revisions at every level (top +86.4 /
   +5.5 ps base, +37.1 / +5.5 ps r978; bank +31.7 / +6.7 ps; fetch-op
   +53.4 / +4.6 ps), and the top's pins, outlines, SRAM placement and power
   grid are 1.0's.
3. T4 had more setup at the top (+95.4 ps) but moved 376 top pins; T2 and
   T3 lost setup on the scan outputs.

The whole and release runs of this choice are runs F4 and R5.
