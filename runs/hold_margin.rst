Hold margin of the top
======================

The top repairs hold to ``HOLD_SLACK_MARGIN`` = 20 ps over the 8 ps hold
uncertainty, once after the clock tree (``POST_CTS_TCL``, placement
estimates, corners ``slow fast`` in one session) and again at global route
(global-route estimates, same corners). Layout run L3 (RTL ``6e007a5``,
flow ``f90c396``) ends with 12,143 hold buffers in 60,650 placed cells and
+14.7 ps of hold at FF in sign-off. This record measures where the hold
slack goes between the repair and the extracted layout, tries a fix, and
gives the margin that the measurements support. All times are in ps at FF
unless a corner is named.

What the hold buffers fix
-------------------------

Each hold buffer of L3's ``6_final.odb`` was traced forward, through other
hold buffers, to the pins that it feeds, and back, through hold and plain
buffers, to the source of its chain. ``make hold-fed`` runs
``flow/hold_fed.tcl`` on the top's and the partitions' ``6_final.odb`` and
``scripts/hold_fed.py`` on the dumps, and writes ``runs/hold_fed.txt``
(generated), from which the figures of this section come:

=================================================  =======  =====
Endpoint fed                                       Buffers  Share
=================================================  =======  =====
scan shift path, SI pin of a top flop              10,093   83%
top flop D from an input port                      887      7%
top flop D from a partition output                 590      5%
logic gates only (the endpoint behind not traced)  261      2%
output port, from a partition output               211      2%
top flop D from a logic gate (source not traced)   100      0.8%
partition input from an input port                 1        0.0%
=================================================  =======  =====

An earlier count of the same database, by scripts that were not kept, gave
894, 668 and 16 for the three D and partition rows; the rows above replace
it.

Every endpoint traced has its hold check in both modes, ``func`` and
``shift``: the SI check is timed in ``func`` too, and hold does not depend
on the shift clock's period. The partitions look alike: 5,832 of the
fetch-op partition's 7,605 hold buffers (77%) and 1,251 of each bank's
1,895 (66%) sit on scan shift paths, and 98 and 137 on SRAM inputs. The
chains are stitched by location, so neighbours on a chain are close, but
of the 9,057 top flop pairs whose shift path has a hold buffer only 122
share a clock leaf net.

Measured loss
-------------

Every hold endpoint of the top was timed by ``flow/hold_endpoints.tcl`` in
sessions of the router's own timer (``PNR_SCRIPT``), with the level's SDC in the mode named, the
partitions' views of run L2 and propagated clocks:

* ``4_cts.odb`` with the flow's estimates (``flow/hooks/parasitics.tcl``,
  ``estimate_parasitics -placement``), corners ``slow fast`` loaded as the
  flow loads them, and again with FF alone;
* ``5_1_grt.odb`` with global-route estimates, both ways;
* ``6_final.odb`` with the same placement estimates, with the flow's
  ``6_final.spef`` and with sign-off's ``parasitics/FF.spef``, FF alone.

``make hold-loss`` makes these 14 dumps (7 views, each in ``func`` and
``shift``) and compares them with ``scripts/hold_loss.py``, which writes
``runs/hold_loss.txt`` (generated); each row below is one of its steps,
named in brackets. Each endpoint's slack change was split, in ``func``, into the change of
launch and capture clock arrival, of clock-to-output and data path, and of
hold time and reconvergence credit. The slack changes themselves were
compared in both modes (26,571 and 26,561 endpoints) and agreed to 0.1 ps,
so one table serves both. Each row counts the endpoints under 30 ps at its
first step: 11,612 after the post-CTS repair (10,961 SI pins of top flops,
638 D pins, 8 outputs, 5 partition inputs), 10,088 to 11,731 at the later
steps. The parts of each change are taken on the endpoints whose worst path
keeps its startpoint (all but 1 to 4 per step).

=============================================================  =========  =========  ======================================
Step (from, to)                                                Worst      1st pct.   Cause
=============================================================  =========  =========  ======================================
repair's session (2 corners) to FF alone, same estimates       -5.1       -5.1       port-launched paths only: their
                                                                                     launch counts 5.1 ps later with both
                                                                                     corners loaded
4_cts to 6_final netlist, same estimates, FF alone             -8.8       -0.3       global-route repair took loads off
                                                                                     launching flops (clock-to-QN up to
                                                                                     11.6 ps faster); every clock buffer,
                                                                                     gate and sink connection stayed
placement estimates to the flow's extraction, 6_final          -11.9      -4.5       clock arrival 20.1 ps earlier
                                                                                     (median), by 0.9 to 26.5 ps from
                                                                                     clock net to clock net (median per
                                                                                     net): skew error up to 10.2 ps
repair's view to the flow's extraction, total                  -13.0      -4.7
global-route repair's view to the flow's extraction            -12.3      -5.1       clock 24.8 to 25.3 ps earlier
                                                                                     (median, launch and capture), skew
                                                                                     error up to 12.5 ps
flow's extraction to sign-off's, 6_final                       -3.6       -2.1       clock 3.3 ps later (median); 9 to
                                                                                     11 ps later on one branch (below)
=============================================================  =========  =========  ======================================

The rows are the steps ``corners``, ``netlist``, ``extraction``, ``total``,
``global_route`` and ``signoff`` of ``runs/hold_loss.txt``, in that order.
The same steps in ``shift`` gave the same worst and 1st-percentile figures,
and no endpoint's change differs between the modes by 0.05 ps or more.
From the global-route repair's view with FF alone (``global_route_ff``) the
loss is the same, -12.3 ps.

Data paths, hold buffers included, changed by at most 0.8 ps (1st
percentile; the worst single endpoint by 13.5 ps) from estimate to
extraction, so neither long top wires in the
data paths nor the hold buffers themselves lose the slack. The loss is the
clock: the estimates put the clock wires about 20 to 25 ps too slow, and
unevenly, so the skew between a launching and a capturing branch is off
by up to 12 ps. The flow's own extraction and sign-off's agreed within
3.6 ps on every endpoint under 30 ps, and the figures of the sign-off run
were reproduced within 0.2 ps (+14.65 against +14.75 at
``u_xbar.g_fifo_lane[0].g_fifo_bank[0].u_fifo.g_entry[3].word[68]$_DFF_P_/SI``).

One branch breaks that agreement. Earlier scripts, not kept, gave 7.1 ps for the clock-to-QN change, 13.5 to
25.9 ps for the spread from branch to branch (grouped otherwise), 24.9 and
12.4 ps at global route and 1.6 ps for the data paths; the figures above
are those of ``runs/hold_loss.txt``.

The clock gate
``u_rsp.g_lane[0].u_lane.u_west_gate`` stands in the channel between ``u_bank1`` and ``u_bank0``, and the clock
nets before and after it (142 and 208 um long in L3) run along the channel
and over ``u_bank0``. Sign-off reads the capture clock of the 128
``u_rsp.g_lane[0].u_lane.west_flit`` flops 8.9 to 11.3 ps later than the
flow's extraction does (read from the ``fin_spef`` and ``fin_signoff``
dumps of ``make hold-loss``; ``runs/hold_loss.txt`` gives the largest median
per clock net, 9.1 ps). In L3 these endpoints have 58 ps of hold slack or
more, so it does not show. Why the two extractions differ there was not found; that sign-off counts the
partitions' own metal below the wires is a guess, not checked.

Fix tried
---------

The estimates were made to follow the extraction rules that the final
report extracts with (``rcx_patterns.rules``), in
``tools/parasitics_rules.tcl``, which sources ``flow/hooks/parasitics.tcl``
and adds the router's own command for it. The top then ran from L3's
``3_place.odb`` through clock tree, global and detailed route and final
report, with ``flow/hold_trial/config.mk``, which includes
``flow/stoat_amo/config.mk`` and sets only the parasitics file and
``HOLD_SLACK_MARGIN``, against the partitions' L2 views:
``make hold-trial TRIAL=NAME MARGIN=PS RULES=0|1 THREADS=4
SIZE_SOURCE=BUILD`` (4 threads) writes ``build/hold_trial/NAME``, with the
routed timing of ``flow/hooks/final_timing.tcl`` and a summary row from
``scripts/hold_trial_summary.py``. The run named ``base`` changes nothing:
rerun with the committed target (162 s), it reproduced L3's
``4_1_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb`` and ``6_final.odb`` bit
for bit. ``rules20`` rerun with the committed target (171 s, 1.6 GB peak)
reproduced its row below and its earlier ``6_final.odb`` bit for bit. The
other runs were made before the target was committed, by the same settings
and steps, and were not rerun. Each run took 129 to 171 s, in 1.6 GB at
most. Detailed routing ended with 0 violations in every run.

With the rules, the global-route estimate's clock came within 6 ps of the
flow's extraction (median, against 25 ps), and the worst loss from the
global-route repair to the flow's extraction fell from 12.3 to 10.1 to
11.2 ps. The clock tree also changed, since the tree builder reads the
estimates (643 clock buffers against 681).

Placed cells, cell area and slack by run, hold from the flow's extraction
with FF alone in both modes, setup from ``flow/hooks/final_timing.tcl`` at
SS, sign-off from ``signoff run signoff/stoat_amo.toml --only slack -j 4``
on the run's ``6_final.def``. Margins and slacks are in ps, the setup
columns at the periods of 1071.8 and 1022.5 ps:

=========  =====  ======  ============  ============  ========  =======  ===============  ===============  ================
Run        Rules  Margin  Hold buffers  Placed cells  Cell um2  Hold FF  Setup SS 1071.8  Setup SS 1022.5  Sign-off hold FF
=========  =====  ======  ============  ============  ========  =======  ===============  ===============  ================
L3 / base  no     20      12,143        60,650        9,113.0   +14.6    +70.3            +22.5            +14.7
rules20    yes    20      11,005        58,938        8,962.5   +12.2    +73.4            +25.6            +1.8
rules12    yes    12      6,217         54,137        8,608.5   +8.6     +74.4            +26.6            -4.9 (fail)
rules10    yes    10      5,982         53,904        8,580.6   +9.2     +74.1            +26.3            not run
norules12  no     12      7,990         56,995        8,836.8   +7.4     +31.4            -16.4            not run
norules10  no     10      7,714         56,579        8,774.0   +5.3     +4.8             -43.0            not run
=========  =====  ======  ============  ============  ========  =======  ===============  ===============  ================

The sign-off column comes from the earlier runs' ``6_final.def``; it was not
rerun, but the rerun ``rules20`` database is the same bit for bit.
Sign-off's setup at SS was +67.9 ps (rules20) and +67.3 ps (rules12),
against +74.5 ps for L3. The runs without the rules lost setup: in
``norules10`` the worst path has 57 ps of clock skew against it (launch
380.1 ps, capture 323.2 ps); that was not followed further.

``rules12`` fails sign-off's hold at FF in both modes, by up to 4.9 ps on 7
endpoints, all ``u_rsp.g_lane[0].u_lane.west_flit[*]$_DFF_P_/D`` fed from
``u_fop/rsp0_flit[*]``. The flow's extraction gave them +13.2 ps or more.
The new tree lengthened that branch (``clknet_leaf_2_clk`` 196 um against
142 um), and sign-off now reads it 14.3 to 18.0 ps later than the flow's
extraction. From the global-route repair's view to sign-off's extraction
these endpoints lost up to 27.3 ps. ``rules20`` passes, but its worst hold
at FF (+1.8 ps) sits on the same branch.

Recommendation
--------------

Keep ``HOLD_SLACK_MARGIN`` at 20 ps on the top. The loss from the last
repair's view to the flow's extraction is up to 12.3 ps, and the flow's
extraction can be off from sign-off's by a further 18 ps on a clock branch
in the bank channel. A lower margin failed sign-off, and no lower margin
is supported until the repair sees that branch as sign-off does. The
comment in ``flow/stoat_amo/config.mk`` should give the measured reason:
up to 12 ps lost to the clock estimates, plus the bank-channel branch.

The estimates calibrated to the extraction rules save 1,712 placed cells
(2.8%) and 150.5 um2 at the same margin, but they leave only +1.8 ps of
hold at sign-off, and sign-off's setup at SS fell from +74.5 to
+67.9 ps. Adopt them only with the channel branch mended. What the next trial should try, by priority:

1. Find why sign-off reads the ``u_west_gate`` branch 9 to 18 ps slower, and
   keep that tree out of the channel over ``u_bank0``, or give the repair
   the same reading of it.
2. Repair hold once more on sign-off's parasitics after routing (an ECO
   round on ``6_final.odb``). With that, the margin of the earlier repairs
   only has to cover the ECO's own change. In ``rules12`` the ECO would
   have 7 endpoints to mend.
3. Stitch the scan chains so that neighbours share a clock leaf. 83% of the
   hold buffers sit on shift paths, nearly all between flops of different
   leaves.

Not done: no trial ran through GDS or a whole sign-off. Sign-off's slack
check ran on ``rules20`` and ``rules12`` alone, and its clock checks not at
all. The slowest clock edge in the flow's report (SS and FF) reached 60.7 to
62.7 ps in the calibrated runs (L3: 60.3 ps). Sign-off's limit of 60 ps
applies at TT, which was not checked.

Cell growth of the fetch-op partition
-------------------------------------

``runs/cell_breakdown.rst`` accounts for the growth from 32,266
synthesized to 44,926 placed cells (run L2), without a trial: 7,605 hold
buffers at a margin of 10 ps (5,763 after the tree, 1,842 at global
route), 1,868 buffers of the timing-driven repair in global placement,
1,108 port buffers, 911 tie cells that repair split off shared ties, 777
clock-tree buffers and 922 setup-repair cells, less 531 synthesized cells
that repair removed. Hold is again mostly scan: 5,831 of its hold buffers
feed SI pins.

For the specification's sizing section
--------------------------------------

The requirements estimate 21,000 cells for a bank, 20,000 for the fetch-op
partition and 12,000 of the top's own logic, about 116,000 in all
(Stoat-AMO requirements, item 2: Size). Standard cells, without SRAMs, partition instances,
taps, fill and decap (``runs/cell_breakdown.rst``, runs L2 and L3):

=========================  ========  ===========  =======  ===============
Level                      Estimate  Synthesized  Placed   Placed/estimate
=========================  ========  ===========  =======  ===============
``amo_bank`` (each of 4)   21,000    22,490       26,860   1.28
``amo_fop``                20,000    32,266       44,926   2.25
``stoat_amo`` (own)        12,000    32,774       60,650   5.05
block                      116,000   155,000      213,016  1.84
=========================  ========  ===========  =======  ===============

Synthesis exceeds the estimates mostly in flops, whose number the buffer
depths of ``stoat_pkg`` fix: 12,324 at the top and 12,593 in the fetch-op
partition. Placement and routing then add 27,328 hold buffers over the
five partitions and the top, three quarters of them on scan shift paths,
and 19,724 cells of design repair. Of these, 9,579 come from the top's
timing-driven global placement, where they drove the 12,319 scan enable
pins and the inputs of the crossbar FIFOs' wide select gates, and 2,146
are repeaters and slew buffers on the top's long wires at global route.
Nearly every port of each level also gets a buffer (1,077 at the top,
1,104 in the fetch-op partition, 325 in a bank). Scan flops take 25% more
area than the plain flops that they replace.
