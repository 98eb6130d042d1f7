Bank partition through routing: first trial
===========================================

The placed bank was taken once through the clock tree, timing repair,
global and detailed routing, fill and GDS at 933 MHz (1071.8 ps). The run
starts from the placement of ``runs/placement.rst`` (netlist
``build/amo_bank/synth/synth.v``) and works on a copy of it in
``build/amo_bank/orfs-trial``, so the placement folder stays as it was.
The stages are ``mk/route.mk`` and the hooks ``flow/hooks/cts_*.tcl``,
``post_cts.tcl``, ``route_*.tcl`` and ``final_*.tcl``, on the layout tool with 8
threads. The fetch-op partition went through the same flow afterwards
(last section).

You repeat the run with::

   make cts-amo_bank ROUTE_WORK=orfs-trial
   make grt-amo_bank ROUTE_WORK=orfs-trial
   make route-amo_bank ROUTE_WORK=orfs-trial
   make final-amo_bank ROUTE_WORK=orfs-trial

``final-amo_bank`` writes ``build/amo_bank/final/final.def`` and
``final.gds`` (the files that the sign-off configuration names), the
views ``amo_bank_SS.lib``, ``_TT.lib``, ``_FF.lib`` and ``amo_bank.lef``
in the same folder, one corner a session from the SDC without
``set_driving_cell``, the timing reports ``timing_*.txt`` and
``runs/amo_bank_routed.png``. Without ``ROUTE_WORK`` the targets work in
the flow's own folder ``build/amo_bank/orfs``.

Timing
------

Timing is read on ``6_final.odb`` by ``flow/hooks/final_timing.tcl``, with
the extracted SPEF read for each corner (``read_spef -corner``) and the
sign-off SDC in mode ``func`` (5% OCV, 10% on the SRAMs, port budgets from
the mean clock arrival). The 1022.5 ps rows time the same layout at the
978 MHz period.

+-------------+--------------------+------------------+--------------------+------------------+
| period      | setup at SS (ps)   | hold at SS (ps)  | setup at FF (ps)   | hold at FF (ps)  |
+=============+====================+==================+====================+==================+
| 1071.8 ps   | +20.3              | +8.9             | +80.8              | +4.3             |
+-------------+--------------------+------------------+--------------------+------------------+
| 1022.5 ps   | -27.5 (TNS -352.5) | +8.9             | +33.0              | +4.3             |
+-------------+--------------------+------------------+--------------------+------------------+

Mode ``shift`` (10 ns) has +8.9 ps of hold at SS and +4.3 ps at FF. The
worst path at both periods leaves the bank on ``bout_flit``, whose budget
keeps 860 ps outside the bank at any period. Paths that end at registers
and SRAM pins have +71.6 ps at 1071.8 ps and +23.8 ps at 1022.5 ps (worst
``u_queue.u_queue_high.u_macro/raddr_in[0]``). So at 978 MHz only the
``bout_*`` budget misses, by up to 27.5 ps and by 352.5 ps in total.

Worst setup path at SS, 1071.8 ps::

   clock network delay (propagated)                           252.8
   u_dispatch.bout_flit[76]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)  63.5  316.3
   _22806_/Y (INVx4_ASAP7_75t_SL)                             12.5  328.8
   rebuffer2664/Y, rebuffer2665/Y (INVx8_ASAP7_75t_SL)        27.9  356.7
   output310/Y (BUFx12f_ASAP7_75t_SL)                         26.5  383.1
   bout_flit[76] (out)                                         2.7  385.8
   required: reference clock 1280.3, uncertainty -32.2,
   CRPR +18.0, output delay -860.0                                   406.1
   slack                                                              20.3

Worst hold path at FF, the first flop of scan chain 1::

   clock network delay (propagated)                          127.1
   scan_in[1] (in)                                       7.0  134.1
   load_slew2627/Y (BUFx5_ASAP7_75t_R)                  23.7  157.8
   g_head[7].u_head.slot[154]$_DFFE_PP_/SI              10.2  168.0
   required: clock 149.9, uncertainty 8.0, hold 5.8           163.7
   slack                                                        4.3

Clock tree
----------

Insertion is the mean of early and late arrival at each clock pin, from
``clk``. Spread is the largest minus the smallest insertion over the flops.
The SRAM rows give each SRAM's read clock pin, which shares its net with
the write clock pin.

+--------+------------------+--------------+-------------+-------------------------+
| corner | flop insertion   | latest late  | spread over | SRAMs against the flops'|
|        | mean (min, max)  | arrival      | 5,124 flops | mean                    |
+========+==================+==============+=============+=========================+
| SS     | 228.5 ps         | 270.1 ps     | 31.1 ps     | +4.3 to +15.1 ps        |
|        | (217.5, 248.6)   |              |             |                         |
+--------+------------------+--------------+-------------+-------------------------+
| FF     | 137.8 ps         | 163.8 ps     | 23.4 ps     | +5.1 to +12.4 ps        |
|        | (128.2, 151.6)   |              |             |                         |
+--------+------------------+--------------+-------------+-------------------------+

The tree builder reports 238.2 to 255.7 ps and 17.6 ps of skew at SS with
estimated wires. The largest clock-pin slew is 60.8 ps at SS and 47.2 ps at
TT, against the sign-off's 60 ps at TT. The tool's own ``report_clock_skew``
reads 175.3 ps at SS, since it also counts the clock gates' enable checks,
whose clock pins sit higher in the tree by design. The bank's insertion of
at most 270.1 ps leaves 325 ps of the 595 ps for the top's tree.

Layout
------

+-------------------------------------------+-------------------------------+
| figure                                    | value                         |
+===========================================+===============================+
| logic cells (no taps, fill, decap, SRAMs) | 26,863, 3,993.3 um2           |
+-------------------------------------------+-------------------------------+
| of which hold buffers, clock buffers      | 1,923, 204 (4 at the SRAMs)   |
+-------------------------------------------+-------------------------------+
| utilization (cells, taps, SRAMs / core)   | 53.6% of 9,639.8 um2 (51.4%   |
|                                           | placed)                       |
+-------------------------------------------+-------------------------------+
| SLVT share of the logic cells             | 2,599, 9.7% (limit 35%)       |
+-------------------------------------------+-------------------------------+
| global route overflow                     | 17 gcells on M6, 1 track each,|
|                                           | over ``u_tags_high``          |
+-------------------------------------------+-------------------------------+
| router violations (final database)        | 0, and 0 wiring faults        |
+-------------------------------------------+-------------------------------+
| signal wire                               | 188,855 um, M2 to M6          |
+-------------------------------------------+-------------------------------+
| ``scan_en`` tree                          | 268 buffers, 5,149 sinks,     |
|                                           | fanout at most 64, depth 10   |
+-------------------------------------------+-------------------------------+

The router count comes from ``detailed_route -check_only`` on
``6_final.odb``, after fill. The picture is ``runs/amo_bank_routed.png``:
the four SRAMs sit in the west half, and the picture shows mostly M6,
the top routing layer, which carries east-west wiring over the whole die.

Run time
--------

Wall time of each stage on 8 threads, from the flow's logs.

+------------------------------------------+----------+
| stage                                    | time (s) |
+==========================================+==========+
| clock tree and repair (4_1_cts)          | 23.7     |
+------------------------------------------+----------+
| global route and repair (5_1_grt)        | 15.3     |
+------------------------------------------+----------+
| detailed route (5_2_route)               | 10.2     |
+------------------------------------------+----------+
| fill cells (5_3_fillcell)                | 1.4      |
+------------------------------------------+----------+
| final database (6_1_fill)                | 2.0      |
+------------------------------------------+----------+
| extraction and report (6_report)         | 6.2      |
+------------------------------------------+----------+
| GDS merge (6_1_merge)                    | 12.9     |
+------------------------------------------+----------+
| ``final-amo_bank`` in all (finish, GDS,  | 60.4     |
| DEF, three views, timing, picture)       |          |
+------------------------------------------+----------+

What the trial changed
----------------------

Three settings were decided by this run, each on what its reports showed.

1. SRAM clock pins. The first runs took the SRAM clock pins off the net
   before the tree and connected them after it. On the nearest leaf net,
   the four 25 fF pins of two SRAMs slowed that leaf's flops by about
   60 ps at FF, and repair added 3,547 hold buffers (setup -24.9 ps after the
   tree). With a buffer of their own fed beside the nearest leaf, the
   SRAMs came 38 to 59 ps after the flops at SS with an 81 ps slew, and the
   shared feed net slowed its other leaves (1,963 hold buffers, -15.6 ps).
   ``cts_sram_buffers.tcl`` now puts each SRAM's buffer in before the
   tree. The builder then balances it as a branch of the register tree, and
   the SRAMs come 4 to 15 ps after the flops' mean, with 1,147 hold buffers
   at the tree and +5.8 ps of setup.
2. Clock buffers. The tree of RVT buffers had 289 to 300 ps of insertion
   at SS (the tree alone, in a session of its own). With the LVT buffers
   of ``CTS_ARGS`` it had 225 to 243 ps, near the 250 ps aim.
3. SRAM pin access. The first detailed route ended with 746 violations
   that did not fall, 610 of them on M4 at the west pin edges of
   ``u_queue_high`` and ``u_tags_high``. There an M5 track lies over the
   24 nm pins, and the router's V4 on a pin brought M4 within spacing of the
   SRAM's own supply rail 24 nm inside. The mirrored SRAMs, whose pins lie
   off the M5 tracks, routed clean from M4. ``route_layers.tcl`` now puts a
   V4 obstruction over each SRAM's pin edge, and
   ``route_obstructions_off.tcl`` removes it after routing. The route then
   ended with 0 violations in 10.2 s.

Global routing uses capacity adjustments of 0.5 on M2, 0.35 on M3 and
0.15 above, set before global routing only, so that placement is not
changed. The 17 gcells over capacity lie over an SRAM, where M2 and M3 are
blocked. Detailed routing cleared them, so the setting was not changed.

Fetch-op partition, same flow
-----------------------------

``amo_fop`` went through the same targets once, from its placement of
``runs/placement.rst``. That netlist is older than the fetch-op RTL now in
the work tree, so these figures hold for that netlist only.

+---------------------------------------+---------------------------------------+
| figure                                | value                                 |
+=======================================+=======================================+
| setup at SS, 1071.8 / 1022.5 ps       | +40.6 / -7.2 ps (SRAM read to         |
|                                       | ``u_lane1.u_llc_queue``)              |
+---------------------------------------+---------------------------------------+
| hold at SS / FF                       | +18.9 / +7.8 ps                       |
+---------------------------------------+---------------------------------------+
| flop insertion at SS, mean (max)      | 208.0 ps (219.1), spread 20.0 ps,     |
|                                       | SRAMs -3.4 to 0.0 ps from the mean    |
+---------------------------------------+---------------------------------------+
| flop insertion at FF, mean (max)      | 120.2 ps (130.3), spread 21.3 ps      |
+---------------------------------------+---------------------------------------+
| logic cells, utilization, SLVT        | 35,965, 56.3%, 1.5%                   |
+---------------------------------------+---------------------------------------+
| hold buffers                          | 3,488                                 |
+---------------------------------------+---------------------------------------+
| global route, router violations       | no overflow, 0                        |
+---------------------------------------+---------------------------------------+
| clock-pin slew at SS                  | at most 58.4 ps                       |
+---------------------------------------+---------------------------------------+

Stages took 22.3 s (tree), 14.9 s (global route), 9.7 s (detailed route)
and 12.0 s (GDS merge). The picture is ``runs/amo_fop_routed.png``.

What is open
------------

1. The sign-off was not run on these files. Its timing, routing, drc and
   lvs checks on ``build/amo_bank/final`` come next.
2. Hold at FF is +4.3 ps in the bank and +7.8 ps in the fetch-op
   partition, on a flow margin of 10 ps. Flat timing at the top may read
   hold inside a partition 4 to 6 ps worse, so the margin may have to rise.
3. Hold repair adds most of the new cells: 1,923 buffers in the bank and
   3,488 in the fetch-op partition. Of these, 1,272 and 2,116 lie on
   scan-in pins, where a flop's QN drives the next flop's SI directly, and
   most of the rest on flop D pins and SRAM write pins.
4. At 1022.5 ps the bank misses only on ``bout_*`` (the port budget) and
   the fetch-op partition on an SRAM read path (-7.2 ps).
5. The top level has the later-stage settings in its configuration but
   was not run.
