Release 1.2: release places and the scheduler weight
====================================================

Two faults of the RTL of release 1.1's candidate (``44a8a55``, RTL of
``6e007a5``), found by checking the block from its ports, and their mends
(RTL ``ed7c34b``, bench ``660ed95``). Every level of both revisions was laid
out again on the new RTL (layout L6, ECO round E3) on a new machine with an
empty build folder.

Faults and their cases
----------------------

Both cases run in the top's bench (``tb/stoat_tb.sv``) and were run on the
RTL before the mend (``9d83462``) and after it (``ed7c34b``).

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Case (run)
     - Compares
     - Before
     - After
   * - release places (``release``)
     - RELs A and B of one bank and domain on ``mreq0`` and ``mreq1``, 1 to 5
       cycles apart, held locks and free lines; answers against the model
     - 10 of 20 RELs RETRY
     - none
   * - release train (``release``)
     - four trains, one per bank, of 12 RELs of one domain at one per cycle
     - 40 of 48 RETRY
     - none
   * - release buffer (``release``)
     - two RELs of one bank and domain in one cycle
     - OK and RETRY (the old rule)
     - OK and OK (the check now asks for both)
   * - workload mix and sustained (``workload``)
     - ACQ/REL pairs that share (bank, domain)s: 8 locks per bank in one
       domain, released 0 to 2 cycles after their OK; at least 100 RELs
       within 6 cycles of the last of their (bank, domain)
     - 1.8990 requests per cycle, 278 RETRY (seed 1); 1.87 to 1.89 and
       306 to 371 on seeds 2 to 7
     - 2.0000, no RETRY, seeds 1 to 7
   * - weight change (``isolation``)
     - H's weight written 15 and 1 in turn beside X and Y with full queues in
       bank 3; grant order read on ``llcq0``; at weight 1 no H grant may
       follow an H grant from 24 cycles after the CONFIG answer
     - 35 H grants after an H grant, in 5 of 8 phases; runs up to 15
     - longest run 1 at weight 1, 15 at weight 15

The weight case paces the LLC's command credits (one every 2 cycles, data
in 2), so that a read leaves about 24 cycles after its grant. With a 30-cycle
round trip the reads leave in bursts, and neither RTL could be told apart by
a fixed skip. The last pair granted before the change reached ``llcq0`` 13
to 21 cycles after the answer on the mended RTL (seeds 1 to 7), so the skip
of 24 cycles has 3 cycles of margin.

Causes and mends
----------------

1. The one-entry release buffer of each (bank, domain) was held from the
   ingress, through the bank bus, the lock-row lookup and the wait for the
   dispatch register and a lane credit, to the release notice's return:
   6 cycles at idle, more under load. Each bank now holds its RELs in a
   ring of 14 places, one of each domain's own and 6 shared
   (``amo_bank_release.sv``); the ingress keeps a count per (bank, domain)
   and admits a REL while its count is zero or a shared place is free
   (``stoat_ing.sv``). RELs read their rows and answer in arrival order;
   no grant is dispatched while a looked-up REL waits for the dispatch
   register or a credit.
2. The scheduler loaded a countdown with the granted domain's weight when
   a run started, so a new weight was read only at the next run. It now
   counts the run's grants and compares the count with the present weight
   in every cycle (``amo_bank_sched.sv``), from registers alone.

Sizing the places
-----------------

The bank's die is held to 10,200 um2 (locked goal) at the specification's
52% utilization. Bank synthesis (``gatesyn``, SS, 1071.8 ps) of each
trial, and the die that ``flow/floorplan.py`` gives or that the area
implies:

=====================================  ===========  =================  ==========
Release storage                        Cell um2     Die um2            Fits
=====================================  ===========  =================  ==========
one buffer a domain (``9d83462``)      3,224.6      9,893.9 (1.1)      yes
16 places of 71 bits (full entry)      3,485.7      10,525.6 (solved)  no
16 places of 58 bits                   3,367.3      about 10,235       no
12 places of 58 bits                   3,270.4      about 9,996        yes
14 places of 58 bits (chosen)          3,315.7      10,122.5 (solved)  yes
=====================================  ===========  =================  ==========

A place keeps the line's tag (32 bits) and set (4), its lane, domain, core
and transaction tag, and the lookup's hit and way. The lane's answer reads
no line or word from a REL answer (``amo_fop_lane.sv``), so the rest of the
entry is not kept. 14 places let one domain hold 7 in a bank, against the 6
cycles that a place is held at idle. The lane parity of a REL is written one
cycle after it arrives; with the lane written on arrival, synthesis put
16 loads on the 38-bit parity tree.

Outline
-------

``flow/floorplan.py`` solves every outline from the netlists, so the new
bank netlist moved every level (``build/*/floorplan/floorplan.rpt``):

========== ========================= =========================== ============================
Level      1.1 (``44a8a55``)         1.2 (``ed7c34b``)           Locked goal
========== ========================= =========================== ============================
bank       199.152 x 49.680 um,      195.264 x 51.840 um,        at most 10,200 um2
           9,893.9 um2               10,122.5 um2
fetch-op   71.280 x 220.320 um,      68.688 x 228.960 um,        at most 17,000 um2
           15,704.4 um2              15,726.8 um2
top        361.584 x 233.280 um,     352.944 x 241.920 um,       at most 87,000 um2,
           84,350 um2, 1.55:1        85,385 um2, 1.46:1          1.4 to 1.6:1
========== ========================= =========================== ============================

The top's pins stay at release 1.0's positions
(``flow/stoat_amo/pins_release_1_0.tcl``); those of the east edge move
with it, 8.64 um west. The chip's feed points follow the outline
(``signoff/stoat_amo.common.toml``, [power]).

Layout L6 and round E3
----------------------

``make layouts`` from an empty build folder at ``ed7c34b``, 8 threads,
10 min 3 s for every level and the ECO round. The flow's own timing,
after routing, at SS (setup) and FF (hold), mode ``func``:

=========  ============  ============  ==========  =============  ==============
Level      Setup 1071.8  Setup 1022.5  Hold (FF)   Hold cells     Placed cells
           ps            before E3     ps          (1.1)          (1.1)
=========  ============  ============  ==========  =============  ==============
bank       +24.2         -23.6         +5.2        314 (280)      25,548 (25,336)
fetch-op   +36.8         -11.0         +5.3        643 (583)      37,608 (37,882)
top        +21.2         -26.6         +5.8        1,635 (815)    51,568 (48,887)
=========  ============  ============  ==========  =============  ==============

Round E3 (``make eco``) swaps cells on the paths under its margin to their
SLVT twins: bank 12 of 25,552 instances (setup +9.7 ps at 1022.5 ps),
fetch-op 350 of 37,612 (+8.0 ps), top 446 of 51,573 (+17.3 ps); none
added, removed or moved; hold unchanged. At the top's first margin of
5 ps, 265 swaps gave +5.1 ps on the partitions' views but -3.8 ps flat
(``llcr0_valid`` into ``u_fop``'s return register; the views' arc is 8.9 ps
kinder than the flat path). The top's margin is now 15 ps
(``mk/route_eco.mk``), and flat timing at 1022.5 ps is +5.0 ps at SS.

The top's hold cells doubled against 1.1: 460 come after the clock tree
and 1,175 at global route (``runs/cell_breakdown.rst``). ``make
hold-fed`` (``runs/hold_fed.txt``) puts 751 of the 1,635 on paths from
the top's input ports into ``u_fop``'s pins, where 1.1 had none, and 466
on input ports to the top's flops (1.1: 416). Three of them sit on
``llcr0_valid`` into ``u_fop``, the path that set the revision's flat
slack. Why the new outline needs them is not analysed here. The count
stays under the 4,000 of release 1.1's target.

Reports on L6 and E3 (main build, ``660ed95``):

- ``make flat-timing``: base setup +21.4 ps at SS, hold +5.3 ps at FF
  (``u_fop``'s own scan step); r978 +5.0 / +5.3 ps.
- ``make clock-report``: across the hierarchy, flat, latest arrival
  445.5 ps, spread of mean arrivals 76.8 ps, launch to capture 62.1 ps
  (limits 595 and 100 ps). SLVT: top 10.9%, bank 8.5%, fetch-op 1.9%.
  Utilization after routing: bank 52.2%, fetch-op 54.7%.
- ``make ir-report``: 1.85% worst end to end (top cells, VSS);
  ``make ir-r978``: 1.96%.
- ``make xcheck``, ``xcheck-broken``: pass, and the faulty copies fail.
- ``make scan-flush-LEVEL`` and ``scan-flush-broken-LEVEL``: pass at every
  level, each broken copy fails.
- ``make equiv-routed-LEVEL``: bank and fetch-op EQUIVALENT, base and r978.
  The top's routed netlist is NOT-EQUIVALENT by eqcheck (mode replace): a
  difference at ``u_bank0.tick`` in frame 216 with an incomplete witness,
  and 51,572 compare points undecided. The same job on the top's netlist
  after global placement (``make equiv-placed-stoat_amo``) and on its
  synthesized netlist (``make equiv-stoat_amo``) ends EQUIVALENT. Between
  the two, the flow's repair rebuilt logic (99 ``remap`` cells) and the
  scan chains were threaded again; every scan enable comes from
  ``scan_en`` with no inversion (12,383 flops). The cause is open; the
  sign-off's ``rtl`` and ``gatesim`` checks judge the routed top in run F5.
