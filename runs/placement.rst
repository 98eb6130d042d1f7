Placement of every level
========================

Every level was taken through placement at 933 MHz (``make place``). The
netlists come from ``build/LEVEL/synth/synth.v`` (amo_bank 22,524 cells,
amo_fop 28,758, stoat_amo 24,285 of its own, SRAMs not counted), and the
top reads the placed partitions' views. Each partition is placed once, and
the top holds four unmirrored copies of the bank.

Timing is read on ``3_place.odb`` by ``flow/report_timing.tcl`` at SS with
the sign-off SDC in mode ``func`` (5% OCV, 10% on the SRAMs, setup
uncertainty 3% of the period), scan flops and clock gates in, estimated
wires and ideal clocks. The flow repairs timing only from the clock tree on,
so these are figures before any timing repair. The top's paths into and out
of the partitions use the partitions' placed views, which are estimates.

Results
-------

+------------+-------------+-------+-------------------+-----------------+-----------------+
| level      | placed      | taps  | utilization       | WNS / TNS (ps)  | WNS / TNS (ps)  |
|            | cells       |       |                   | at 1071.8 ps    | at 1022.5 ps    |
+============+=============+=======+===================+=================+=================+
| amo_bank   | 24,668      | 1,580 | 51.4% (52%)       | -54.0 / -192.5  | -101.8 / -2709  |
+------------+-------------+-------+-------------------+-----------------+-----------------+
| amo_fop    | 32,198      | 3,100 | 53.6% (54%)       | +73.7 / 0       | +25.9 / 0       |
+------------+-------------+-------+-------------------+-----------------+-----------------+
| stoat_amo  | 35,748      | 5,548 | 78.9%             | -123.4 / -4697  | -171.2 / -13189 |
+------------+-------------+-------+-------------------+-----------------+-----------------+

Utilization counts cells, taps and SRAMs (at the top, partitions) over the
core. The die sizes are 208.656 x 47.520 um (bank), 65.232 x 211.680 um
(fetch-op) and 347.760 x 224.640 um for the top (1.55:1), with a west strip
of 43.2 um, a crossbar strip of 22.0 um, response channels of 8.64 um and
plain channels of 4.32 um (``build/stoat_amo/floorplan/floorplan.rpt``). ``scripts/check_floorplan.py``
passes on all three levels. The trial global route of the top
(``make global-route-stoat_amo``, M2 to M7, clock left out) ends with no
overflow anywhere, so none at the fetch-op edges or in the two response
channels (design review B1, B2). Its tightest gcell is at the west strip's
mouth of response channel 0, at 99% of what detailed routing can fill.

The target of the stage, no worse than -54 ps at 1071.8 ps, is met by the
bank at its limit and by the fetch-op partition. The top misses it by 69 ps,
on paths that are mostly logic, in the crossbar and the ingress (below).

Scan chains
-----------

+------------+---------------------------------------------+
| level      | chains (scan_in index: flops)               |
+============+=============================================+
| amo_bank   | 0: 1,281, 1: 1,281, 2: 1,281, 3: 1,281      |
+------------+---------------------------------------------+
| amo_fop    | 0: 2,527, 1: 2,527, 2: 2,527, 3: 2,528      |
+------------+---------------------------------------------+
| stoat_amo  | clk 20: 3,211, 21: 3,211, 22: 3,211,        |
|            | ref_clk 23: 9                               |
+------------+---------------------------------------------+

The top keeps five plain flops: the four of the two reset synchronizers,
which have an asynchronous reset, and the first stage of the tick
synchronizer.

Bank: the release-and-grant loop (design review B3)
---------------------------------------------------

The loop closes in one cycle with margin at both periods. A release in cycle
t clears the valid flops, which the grant reads in cycle t+1, so there is no
path from the registered releases to the grant itself.

+-----------------------------------+--------------+--------------+
| loop path                         | 1071.8 ps    | 1022.5 ps    |
+===================================+==============+==============+
| valid bits to way allocation      | +143.0       | +95.2        |
+-----------------------------------+--------------+--------------+
| valid bits to grant               | +106.5       | +58.7        |
+-----------------------------------+--------------+--------------+
| registered hit to grant           | +240.1       | +192.3       |
+-----------------------------------+--------------+--------------+
| registered hit to way allocation  | +283.2       | +235.4       |
+-----------------------------------+--------------+--------------+
| registered releases to valid bits | +360.8       | +313.0       |
+-----------------------------------+--------------+--------------+
| valid bits to hit update          | +174.1       | +126.3       |
+-----------------------------------+--------------+--------------+

The worst path of the bank is the loop followed by the 8:1 select, from a
valid bit through blocked, eligible, round-robin and grant into the dispatch
register:

::

   u_lock.valid[443]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)      155.0  155.0
   ... 17 gates of blocked, eligible and round-robin ...
   _25238_/Y (OR2x6_ASAP7_75t_SL)  grant                       39.6  646.3
   load_slew2634/Y (BUFx3_ASAP7_75t_R)  fanout 20              99.5  774.4
   _27137_/Y (AND5x1_ASAP7_75t_L)  8:1 select                  88.9  958.5
   _27138_/Y (INVx1_ASAP7_75t_SL)                              85.3 1043.8
   u_dispatch.bout_flit[77]$_DFF_P_/D                                1063.5
   slack (1071.8 ps)                                                  -54.0

Its last gates drive long wires with small cells, which timing repair after
the tree will size. At 1022.5 ps the same path misses by 101.8 ps, so the
r978 revision is likely to need the grant and the select decoupled in the
RTL (for example a select driven by a one-hot grant registered earlier).

Fetch-op partition
------------------

The worst path runs inside the lane's LLC command queue, from
``u_lane1.u_llc_queue.head[1]`` through the queue count's adders to
``u_lane1.u_llc_queue.count[4]``: +73.7 ps at 1071.8 ps.

Top: long paths in the RTL
--------------------------

1. Crossbar into the lanes, from ``u_bank3/bout_valid`` through lane 0's
   round-robin and bank select to ``u_fop/lin0_flit[46]``: -123.4 ps at
   1071.8 ps, -171.2 ps at 1022.5 ps. Of its 1044 ps, 117 ps lie inside the
   bank view, 119 ps of setup inside the fetch-op view (the in-flight
   allocation shares the cycle), about 30 gates of arbitration and select in
   the crossbar strip, and some 120 um of wire from the southern bank to
   lane 0's pins. The cycle 7 row of the cycle plan holds more logic than
   the period leaves.
2. Ingress answer and limit counters, in ``u_ing``. From an input buffer's
   read pointer (``u_ing.g_port[0].u_port.read_pointer[0]``) through decode,
   bank hash, the per-(bank, domain) limit check with the other port's
   request and two adders to ``u_ing.u_answer.answer_count[1]`` (-108.0 ps)
   and ``u_ing.g_stage[1].u_stage.stage_count[1]`` (-80.8 ps; -141.0 ps in
   the run before). The path has about 35 gates on short wires, and
   synthesis already gave it -67 ps with ideal wires, so the fix belongs in
   the RTL (cycle 2 of the cycle plan).

Runs that decided the floorplan
-------------------------------

+---------------------------------------------+-----------------+--------------------------+
| change (reason)                             | top WNS (ps)    | top global route         |
+=============================================+=================+==========================+
| first run: the platform's 10 um macro halo  | -957.6          | not run                  |
| soft-blocked the strips, and the crossbar   |                 |                          |
| was placed in the west strip                |                 |                          |
+---------------------------------------------+-----------------+--------------------------+
| halo 1.08 um, the SRAMs' keep-out           | -351.0          | 81 tracks over, at the   |
|                                             | (scan_out[22])  | mouth of response        |
|                                             |                 | channel 1 and u_fop's    |
|                                             |                 | west edge                |
+---------------------------------------------+-----------------+--------------------------+
| soft blockages over the channels between    | -1326.0         | 332 gcells over, in the  |
| the banks (crossbar strip still sized from  | (crossbar spilt | rows south and north of  |
| its registers alone)                        | round u_fop)    | u_fop                    |
+---------------------------------------------+-----------------+--------------------------+
| crossbar strip sized from all its cells     | -1067.9         | 1 gcell over, at the     |
| (gates take their neighbours' unit) at 50%; | (crossbar spilt | mouth of channel 0       |
| blockages also south and north of u_fop     | east of u_fop)  |                          |
+---------------------------------------------+-----------------+--------------------------+
| strips at 40%                               | -202.5          | no overflow              |
|                                             | (scan_in[20])   |                          |
+---------------------------------------------+-----------------+--------------------------+
| chains out and back, so both ends lie at    | -141.0 (u_ing,  | no overflow              |
| the scan ports; lane inputs of u_fop next   | RTL)            |                          |
| to the middle of its west edge              |                 |                          |
+---------------------------------------------+-----------------+--------------------------+
| the top's growth measured (23.3%) and the   | -123.4          | no overflow              |
| strips sized at 45% of it                   | (crossbar)      |                          |
+---------------------------------------------+-----------------+--------------------------+

In the bank, the netlist of 22,524 cells gave -61.9 ps. Moving the
lock-table pair west of the head buffers, so that the 8:1 select no longer
crosses an SRAM pair, gave -57.4 ps, and the dispatch pins in the middle of
the east edge gave -53.2 ps (-54.0 ps after the chain order changed). The
growth that placement repair adds to the synthesized area (6.9% bank, 5.6%
fetch-op, 23.3% top with its port buffers and repeaters) was measured on the
first placements and is now part of the sizing, which brought utilization from 54.4% and 55.9% to 51.4% and 53.6%.

The floorplan check
-------------------

``scripts/check_floorplan.py`` was seen to fail on two bad inputs made from
the placed bank. With ``bin_valid`` moved to the east edge of the DEF::

   FAIL pin sides: 339 pins on their interface's edge; 1 off it, such as
   bin_valid on right at 28.72, wants left 1.0-46.52

With ``MAX_ROUTING_LAYER = M7`` in a copy of the bank's settings::

   FAIL routing layer: MAX_ROUTING_LAYER M7, wants M6

Both runs exit 1.

What was not run
----------------

Clock tree, hold repair, detailed routing and extraction were not run, so
hold, clock insertion and skew are not known yet. Global routing of the
partitions was not run. The partitions' views are written from placement
(``flow/views.tcl``), and the top's timing across them is an estimate.
``signoff run --early`` on each level's placed DEF (``build/LEVEL/placed.def``)
gives SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions
passed, at every level.
