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

Trials are listed as they are run, with their commit and figures.
