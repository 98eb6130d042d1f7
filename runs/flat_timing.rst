Flat timing across the hierarchy
================================

The routed top was timed flat, with each partition's own routed netlist and
SPEF in place of its timing view, at SS and FF, in modes ``func`` (at
1071.8 ps and at 1022.5 ps) and ``shift``. Each partition was also timed
alone in the same way. The flat figures are compared here with each level's
own routed figures, and the clock tree, the SLVT share and the utilization
are reported for each level and across the hierarchy.

Run: revision ``0d00442`` (``git rev-parse --short HEAD`` at run time), on
2026-12-23 at 05:12 UTC, with 4 threads, on the layouts of run L1 as the
flow at ``654d31f`` rebuilt them (the same figures at every level as L1).
A first run, at 04:43 UTC on a copy of the L1 layouts before the scan
outputs' tie nets were renamed, gave the same timing and clock figures.

Latest run (L2 partitions, L3 top)
----------------------------------

The same targets ran again on the partitions of run L2 and the top of run
L3 (``layout_1.rst``), at revision ``0f4197e`` on 2026-12-23 at 06:44 UTC,
on the frozen RTL; ``build/stoat_amo/flat/`` holds this run. The TT corner
was added to the same layouts on 2026-12-23 at 09:40 UTC (``FLAT_CORNERS``
in ``mk/hierarchy.mk``), so that the clock tree is reported at every corner
that the sign-off times. The sections below give the first run's tables, on
L1. The figures, in ps:

==========================================  ==========  ==========  ==========
Figure                                      SS          TT          FF
==========================================  ==========  ==========  ==========
Flat setup, func, 1071.8 ps                 +39.2       +232.6      +302.9
Flat hold, func                             +19.1       +14.1       +6.5
Flat setup, func, 1022.5 ps                 -8.6        +184.8      +255.1
Flat hold, shift                            +19.1       +14.1       +6.5
Latest clock arrival across the hierarchy   398.1       299.9       244.7
Spread of the mean arrivals                 38.6        33.8        32.5
Largest launch-to-capture skew              25.9        20.0        18.1
==========================================  ==========  ==========  ==========

The worst flat setup now lies inside ``u_bank1`` (``u_input.in_domain[1]`` to
``u_lookup.compare_tag[26]``), the bank's own worst path to a register, and
is the only miss at 1022.5 ps. The worst hold at FF lies inside ``u_fop``
(``u_lane1.x_data[52]`` to a scan-in of its return buffer). Inside each bank
the worst hold at FF is +7.6 ps flat; the bank's own figure, +1.9 ps, starts
at its ``cfg_watchdog`` inputs against its SDC's budget. The top's tree
reaches the five partitions' clock pins within 2.8 ps of each other at SS.
The report passes every limit.

How it runs
-----------

You repeat the run with::

   make flat-timing clock-report clock-report-check THREADS=4

``mk/hierarchy.mk`` runs ``flow/flat_timing.tcl`` once for each corner,
mode and design, so that no run mixes two corners. A flat run reads that
corner's cell Liberty and the SRAM Liberty, the ``6_final.v`` of the top and
of both partitions, the top's ``6_final.spef``, and each partition
instance's ``6_final.spef`` by ``read_spef -path``. It then reads
``constraints/stoat_amo.sdc`` after ``set ::clock_tree_built 1``. The top's
SDC names no SRAM, so the flat run adds the partitions' 10% derate on the
SRAMs, as their own SDCs have it. A partition run reads that partition's
files and its own SDC. Each run writes a log and a clock dump to
``build/stoat_amo/flat/``. ``scripts/clock_tree_report.py`` reads the dumps,
the netlists, the DEFs and the top's floorplan data, and writes
``clock_tree_report.txt`` there.

The logs, dumps and report are in ``build/stoat_amo/flat/``.

.. list-table:: Layouts timed (copied from ``build/LEVEL/orfs/results/asap7/LEVEL/base``)
   :header-rows: 1

   * - Level
     - ``6_final.v``, ``.spef``, ``.def`` written (UTC)
     - Own figures, ``build/LEVEL/final/timing_*.txt`` (UTC)
   * - stoat_amo
     - 04:37:55 to 04:38:01
     - 04:39:17 to 04:39:36
   * - amo_bank
     - 03:21:39 to 03:21:40
     - 04:33:04 to 04:33:14
   * - amo_fop
     - 04:14:07 to 04:14:11
     - 04:33:43 to 04:33:55

Setup and hold, flat against each level's own figures
-----------------------------------------------------

A level's own figure is the worst slack over all its paths, port paths
against their budgets included, read with SS and FF loaded together
(``flow/hooks/final_timing.tcl``). "Alone" is the same level in a run of
``flow/flat_timing.tcl`` with one corner loaded. "Inside" counts only the
paths from a register or SRAM of the level to one of the same level. For
the banks the flat figure is the worst of the four instances. All slacks
are in ps.

.. list-table:: Mode ``func`` at 1071.8 ps
   :header-rows: 1

   * - Level
     - Corner
     - Setup own
     - Setup alone, inside
     - Setup flat, inside
     - Hold own
     - Hold alone, inside
     - Hold flat, inside
   * - stoat_amo
     - SS
     - 14.2
     - not run
     - 39.2
     - 30.0
     - not run
     - 30.0
   * - stoat_amo
     - FF
     - 283.1
     - not run
     - 473.7
     - 13.6
     - not run
     - 13.6
   * - amo_bank
     - SS
     - 25.0
     - 42.5
     - 42.5
     - 13.6
     - 13.6
     - 13.6
   * - amo_bank
     - FF
     - 90.0
     - 356.0
     - 356.0
     - 5.4
     - 8.5
     - 8.5
   * - amo_fop
     - SS
     - 56.5
     - 56.5
     - 56.5
     - 24.9
     - 24.9
     - 24.9
   * - amo_fop
     - FF
     - 295.5
     - 378.2
     - 378.2
     - 8.0
     - 8.0
     - 8.0

.. list-table:: Mode ``func`` at 1022.5 ps, and mode ``shift``
   :header-rows: 1

   * - Level
     - Run, corner
     - Setup own
     - Setup flat, inside
     - Hold own
     - Hold flat, inside
   * - stoat_amo
     - 1022.5, SS
     - -33.6
     - -8.6
     - 30.0
     - 30.0
   * - stoat_amo
     - 1022.5, FF
     - 235.3
     - 425.9
     - 13.6
     - 13.6
   * - amo_bank
     - 1022.5, SS
     - -22.8
     - -5.3
     - 13.6
     - 13.6
   * - amo_bank
     - 1022.5, FF
     - 42.2
     - 308.2
     - 5.4
     - 8.5
   * - amo_fop
     - 1022.5, SS
     - 8.7
     - 8.7
     - 24.9
     - 24.9
   * - amo_fop
     - 1022.5, FF
     - 247.7
     - 330.4
     - 8.0
     - 8.0
   * - stoat_amo
     - shift, SS
     - 6134.6
     - 8699.6
     - 30.0
     - 30.0
   * - stoat_amo
     - shift, FF
     - 6403.5
     - 9134.1
     - 13.6
     - 13.6
   * - amo_bank
     - shift, SS
     - 6194.1
     - 8702.9
     - 13.6
     - 13.6
   * - amo_bank
     - shift, FF
     - 6356.7
     - 9016.4
     - 5.4
     - 8.5
   * - amo_fop
     - shift, SS
     - 6116.9
     - 8716.9
     - 24.9
     - 24.9
   * - amo_fop
     - shift, FF
     - 6297.8
     - 9038.6
     - 8.0
     - 8.0

The worst paths of the whole flat design are these.

.. list-table::
   :header-rows: 1

   * - Run, corner
     - Setup (ps), path
     - Hold (ps), path
   * - func 1071.8, SS
     - 11.6, ``u_bank0/g_head[7].u_head.slot[107]`` to ``scan_out[0]``
     - 13.6, ``u_bank3/u_dispatch.bout_flit[83]`` to ``u_bank3/u_release.g_domain[4].payload[30]/SI``
   * - func 1071.8, FF
     - 275.9, as at SS
     - 8.0, ``u_fop/u_lane0.u_response.g_reply[4].stored[55]`` to ``u_fop/u_lane0.u_response.g_reply[3].stored[55]/SI``
   * - func 1022.5, SS
     - -36.2, as at 1071.8
     - 13.6, as at 1071.8
   * - func 1022.5, FF
     - 228.1, as at 1071.8
     - 8.0, as at 1071.8
   * - shift, SS
     - 6132.0, as in ``func``
     - 13.6, as in ``func``
   * - shift, FF
     - 6396.3, as in ``func``
     - 8.0, as in ``func``

What the comparison shows:

- Inside every level, flat and alone agree to 0.1 ps, setup and hold, at
  both corners and in every run. The 4 to 6 ps of hold that a block has
  lost flat elsewhere did not show here. Inside the top, flat hold equals
  the top's own (30.0 ps at SS, 13.6 ps at FF).
- The top's port paths move flat. Their budgets count from the mean clock
  arrival at the registers, which flat takes over the partitions'
  registers too, and at_mean_arrival picks its reference pin from that
  mean. At SS the path to ``scan_out[0]`` has 11.6 ps flat against 18.1 ps
  in the top's own figures: its required time moves 7.3 ps earlier and its
  arrival 0.9 ps. The path from ``mreq1_flit[90]`` to
  ``u_ing.g_port[1].u_port.port_class[0]/D`` has 23.8 ps against 14.2 ps,
  its arrival 9.6 ps earlier. So the worst setup of the design is 11.6 ps
  flat, against the top's own 14.2 ps.
- Where a partition's own figure is lower than flat, the path is a port
  path against the partition's budget: the bank's setup at SS (25.0 ps, on
  output ``bout_flit``) and its hold at FF (5.4 ps, from input
  ``bcr_credit[1]``). Flat, its boundary paths have at least 12.4 ps of
  hold (next table). Setup out of ``u_bank0`` is 11.6 ps, on the path above
  to the top's ``scan_out[0]``.
- The bank alone with one corner loaded gives 5.0 ps of hold at FF on that
  port path, against 5.4 ps with two corners loaded. That 0.4 ps comes from
  the budget's reference pin, which at_mean_arrival picks over the corners
  loaded.
- At 1022.5 ps the design misses setup by 36.2 ps flat (top's own figure
  -33.6 ps), and the bank inside by 5.3 ps, flat as alone.

Paths across a partition's boundary
-----------------------------------

Worst slack in ps of the paths through each partition's inputs ("into")
and outputs ("out of"), mode ``func`` at 1071.8 ps. At 1022.5 ps the setup
figures are 47.8 ps lower and hold is the same. The worst crossing setup at
1022.5 ps and SS is -36.2 ps, out of ``u_bank0``.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - into u_bank0
     - 164.2
     - 159.4
     - 353.6
     - 75.8
   * - out of u_bank0
     - 11.6
     - 117.0
     - 275.9
     - 61.8
   * - into u_bank1
     - 194.1
     - 130.5
     - 376.8
     - 69.6
   * - out of u_bank1
     - 92.7
     - 117.4
     - 335.3
     - 59.2
   * - into u_bank2
     - 261.1
     - 94.7
     - 411.1
     - 39.4
   * - out of u_bank2
     - 91.9
     - 103.8
     - 342.1
     - 50.4
   * - into u_bank3
     - 300.2
     - 46.3
     - 440.1
     - 12.4
   * - out of u_bank3
     - 216.9
     - 103.5
     - 408.5
     - 55.8
   * - into u_fop
     - 89.6
     - 56.4
     - 305.6
     - 22.0
   * - out of u_fop
     - 85.1
     - 171.9
     - 329.4
     - 66.3

The narrowest crossings are setup at SS out of ``u_bank0`` (11.6 ps, to
the top's ``scan_out[0]``), and hold at FF into ``u_bank3`` (12.4 ps, from
``scan_in[14]`` to ``u_bank3/g_head[1].u_head.slot[42]/SI``) and into
``u_fop`` (22.0 ps, from ``llcr1_flit[60]`` to
``u_fop/u_lane1.u_return.port_data[60]/D``). The flat log prints the worst
crossing paths in full.

Clock tree
----------

The clock dumps hold the early and late arrival of ``clk`` at every flop,
at both clock pins of every SRAM (``rclk`` and ``wclk``, or ``clk``), at
each clock gate and at each partition's ``clk`` pin. Insertion is the
latest late arrival. Skew is the spread of the mean arrivals (midway
between early and late) over the sinks. Pair skew is the largest
difference of mean arrivals between the launch and the capture register
of a timed path, over the worst setup and the worst hold path to each
endpoint. Clock gates count in neither. "Composed" adds the flat arrival at
a partition's ``clk`` pin to that partition's latency alone. The limits are
the specification's, 595 ps of insertion and 100 ps of skew. The figures
at 1022.5 ps and in ``shift`` are the same as these.

.. list-table:: Clock ``clk``, mode ``func``, in ps
   :header-rows: 1

   * - Part
     - Sinks
     - Insertion SS
     - Skew SS
     - Pair skew SS
     - Insertion FF
     - Skew FF
     - Pair skew FF
   * - amo_bank alone, from its pin
     - 5,134
     - 260.7
     - 27.7
     - 25.3
     - 156.3
     - 20.0
     - 17.2
   * - amo_fop alone, from its pin
     - 12,600
     - 253.3
     - 31.5
     - 24.8
     - 152.8
     - 24.2
     - 20.7
   * - stoat_amo flops
     - 12,308
     - 405.9
     - 30.9
     - 20.7
     - 252.8
     - 21.8
     - 14.3
   * - stoat_amo tree to the 5 partition pins
     - 5
     - 142.0
     - 6.9
     - 
     - 87.8
     - 4.4
     - 
   * - u_bank0 to u_bank3, flat (worst)
     - 5,134 each
     - 399.2
     - 27.7
     - 25.3
     - 243.6
     - 20.0
     - 17.2
   * - u_fop, flat
     - 12,600
     - 388.1
     - 31.5
     - 24.9
     - 237.0
     - 24.1
     - 20.7
   * - Across the hierarchy, flat
     - 45,444
     - 405.9 PASS
     - 48.7 PASS
     - 42.1 PASS
     - 252.8 PASS
     - 39.0 PASS
     - 33.7 PASS
   * - Across the hierarchy, composed
     - 45,444
     - 405.9 PASS
     - 42.9 PASS
     - 36.5 PASS
     - 252.8 PASS
     - 38.1 PASS
     - 32.8 PASS

The mean arrival at the partitions' pins is 126 to 133 ps at SS and 78 to
82 ps at FF. The largest pair skew across the hierarchy (42.1 ps at SS,
33.7 ps at FF) is between registers of two levels. Composed and flat
differ by up to 5.8 ps at one sink at SS and 0.9 ps at FF, in ``u_fop``,
whose tree alone comes later than in place; in the banks by 0.4 ps at
most. The cause was not looked into. The top's own clock figures (flops only) equal the flat ones
for its flops: 405.9 ps and 30.9 ps at SS, 252.8 ps and 21.8 ps at FF. The
partitions' own figures count flops only. For the bank they match the run
alone within 0.1 ps. For the fetch-op partition at FF they are 4.9 ps
lower (147.9 ps) and 5.6 ps narrower (18.6 ps), because its SRAM clock pins
arrive later than its flops there.

Vt mix, utilization and channels
--------------------------------

Cells are counted by Vt from each level's ``6_final.v``. The whole chip
counts each partition once for each instance. Utilization is cells, taps
and macros (SRAMs, or the partitions at the top) over the core, from
``6_final.def``, fill and decap cells left out.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - SLVT share (limit 35%)
     - Utilization (target)
   * - stoat_amo
     - 62,530
     - 5,681
     - 9.1% PASS
     - 79.1% of 81,799.2 um2, partitions included
   * - amo_bank
     - 26,890
     - 1,099
     - 4.1% PASS
     - 53.6% of 9,626.3 um2 (52%)
   * - amo_fop
     - 42,294
     - 809
     - 1.9% PASS
     - 57.1% of 15,390.6 um2 (54%)
   * - whole chip
     - 212,384
     - 10,886
     - 5.1% PASS
     - 

Both partitions stand above their utilization targets, the bank by 1.6
points and the fetch-op partition by 3.1.

The top's channels, measured between the partitions' outlines in the DEF
and named by the floorplan data, are 4.32 um high for the three plain
channels (limit 12 um, PASS) and 8.64 um for the two response channels.
The west strip is 50.98 um wide, the crossbar strip 31.54 um and the port
strip 4.32 um.

Open and doubtful
-----------------

- SRAM timing rests on a typical-only model with a 10% derate, so every
  path from or to an SRAM is an estimate. Among them is the bank's worst
  inside path at SS (``u_queue.u_queue_low.u_macro/rdata_out[1]``).
- The top's SDC has no derate for the SRAMs. Flat, the 10% is added by the
  run, not by the SDC that the sign-off reads.
- Flat, 273 drivers have no parasitics in the top's run at SS (22 in the
  bank alone, 28 in the fetch-op partition alone). In the first run they
  were the two scan outputs' tie cells and full-adder ``CON`` outputs that
  drive nothing. Since the tie nets were renamed, the scan outputs'
  parasitics are read; the remaining drivers were not listed again.
- The pair skew covers one setup and one hold path for each endpoint, not
  every pair of registers that a path joins.
- ``clock-report-check`` sees the report fail on a bad input. A copy of the
  SS dump with one flop's late arrival at 700 ps fails insertion and both
  skews (exit 1). A garbled line and a missing dump each stop it (exit 2).

Release 1.1
-----------

``make flat-timing clock-report`` in run F4 (the fresh clone of
``44a8a55``, layouts L4 and L5), at 1071.8 ps:

- Setup at SS +26.6 ps, inside ``u_bank0`` from its pending-queue SRAM's
  read data (1.0: +39.2 ps); hold at FF +5.6 ps, inside ``u_fop`` into
  its operand SRAM's write data (1.0: +6.5 ps). Shift: hold +5.6 ps at FF;
  the lockup latch's path into ``u_xbar.bcr_credit[2]`` has 4,500.7 ps of
  setup at SS, half the shift clock, as a latch open while the clock is
  low gives.
- Clock across the hierarchy at SS: latest arrival 402.8 ps, spread of the
  mean arrivals 37.6 ps, largest skew on a path 25.3 ps (limits 595 and
  100 ps).
- SLVT: top 13.3%, bank 6.3%, fetch-op 2.2%, chip 7.3%. Utilization after
  routing: bank 52.3%, fetch-op 55.0%.

Release 1.2
-----------

``make flat-timing clock-report`` on layout L7 (``3b4d550``, main build),
at 1071.8 ps:

- Setup at SS +36.8 ps, inside ``u_fop`` into its LLC command queue
  (1.1: +26.6 ps); hold at FF +5.3 ps, inside ``u_fop``, a scan shift step
  of its LLC command queue (1.1: +5.6 ps). At 1022.5 ps (``make
  eco-flat-timing``, round E4): +8.0 ps setup at SS, +5.3 ps hold at FF.
- Clock across the hierarchy at SS, flat: latest arrival 392.7 ps, spread
  of the mean arrivals 33.7 ps, largest skew on a path 29.8 ps (limits 595
  and 100 ps).
- SLVT: top 10.5%, bank 6.2%, fetch-op 1.9%, chip 6.5%. Utilization after
  routing: bank 52.1%, fetch-op 54.7%.

On layout L6 (``ed7c34b``) the revision's flat setup was -3.8 ps after a
round with the top's margin at 5 ps, and +5.0 ps with 15 ps
(``mend_1_2.rst``).
