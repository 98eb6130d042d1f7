Release 1.2: release places and the scheduler weight
====================================================

Two faults of the RTL of release 1.1's candidate (``44a8a55``, RTL of
``6e007a5``), found by checking the block from its ports, and their mends
(RTL ``ed7c34b`` and ``df93203``, bench ``660ed95``). Every level of both
revisions was laid out again on the new RTL (layouts L6 and L7, ECO rounds
E3 and E4) on a new machine with an empty build folder; L7 and E4 are the
release's.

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

Release ring case
-----------------

The cases above show that RELs are not refused at realistic rates. The
case release ring (``release``, ``d5ead60``, after the release's sign-off
runs; the RTL is unchanged) fills one bank's ring. The mesh withholds the
response credits of one port, and another domain's RELs of free lines
spend the 15 credits that the block still holds, so no answer of that lane
leaves. Domain d then sends RELs of that lane's lines to the bank, one at a
time, each 32 cycles after the one before reached the pins. Answers that
take the dispatch register leave the ring into the 21 places behind it:
the crossbar FIFO (5), the lane's input (4), its answer buffer (4) and the
merge's buffer (8) (specification, Sizes: Buffers). The case asserts each
status and count:

- d: 28 RELs admitted (own place, 6 shared, 21 downstream), the 29th
  answered RETRY;
- e, while d holds every shared place: its first REL admitted into its own
  place, its second answered RETRY;
- once credits return: all 29 answers on the held port in admission order,
  15 OK and 14 ERROR as the model gives; the refused RELs of d and e sent
  again are admitted and answered OK.

It runs in bank 2 on lane 0 and in bank 1 on lane 1. Each faulty copy of
the RTL below, built outside the tree with the bench's verilator command,
fails the case and no other case of the run:

==============================================  ===============================================================
RTL                                             ``+test=release``
==============================================  ===============================================================
as built (``d5ead60``)                          pass; every run of ``make sim`` passes
``HEAD_DEPTH`` = 4                              pass, same figures; every run passes
``RELEASE_SHARED`` = 5                          fail: "domain 6 had 27 RELs admitted before its first RETRY, the
                                                specification gives 28", and the 28th REL "answered RETRY, the
                                                test wants ERROR"
the ingress ignores the own place                fail: "domain 3's first REL answered RETRY while domain 6 holds
(``release_own`` tied to 0)                     every shared place; its own place was free"
==============================================  ===============================================================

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

Layouts L6 and L7, rounds E3 and E4
-----------------------------------

L6 is ``make layouts`` from an empty build folder at ``ed7c34b``, 8
threads, 10 min 3 s for every level and the ECO round. The sign-off's
``rtl`` check of the bank could not read that RTL: ``read_slang`` made a
memory (``$mem_v2``) of the ring's unpacked place arrays, whose places are
written behind clock gates of their own, and no library maps it. The ring
is packed since ``df93203``; synthesis gives the same cells with the
registers named by their flat bit index, and that changed the placement.
L7 is ``make layouts`` at ``df93203`` (9 min 43 s); the fetch-op
partition's DEF equals L6's. The flow's own timing after routing, at SS
(setup) and FF (hold), mode ``func``, in ps:

=========  =======  ==============  ==============  ==========  =============  ==============
Level      Layout   Setup 1071.8    Setup 1022.5    Hold (FF)   Hold cells     Placed cells
                                    before the ECO              (1.1)          (1.1)
=========  =======  ==============  ==============  ==========  =============  ==============
bank       L6       +24.2           -23.6           +5.2        314 (280)      25,548 (25,336)
bank       L7       +21.4           +10.0           +5.3        350            25,579
fetch-op   L6, L7   +36.8           -11.0           +5.3        643 (583)      37,608 (37,882)
top        L6       +21.2           -26.6           +5.8        1,635 (815)    51,568 (48,887)
top        L7       +66.7           +17.4           +7.9        834            50,212
=========  =======  ==============  ==============  ==========  =============  ==============

The ECO round (``make eco``) swaps cells on the paths under its margin to
their SLVT twins; none is added, removed or moved, and hold is unchanged.
Round E3 on L6: bank 12 of 25,552 instances (+9.7 ps at 1022.5 ps),
fetch-op 350 of 37,612 (+8.0 ps), top 446 of 51,573 (+17.3 ps). At the
top's first margin of 5 ps, 265 swaps gave +5.1 ps on the partitions'
views but -3.8 ps flat (``llcr0_valid`` into ``u_fop``'s return register;
the views' arc is 8.9 ps kinder than the flat path), so the top's margin
is now 15 ps (``mk/route_eco.mk``), and flat timing at 1022.5 ps was
+5.0 ps. Round E4 on L7: fetch-op 350 swaps as in E3; the bank and the
top meet 1022.5 ps with none, so their r978 DEFs are byte-equal to their
bases and the sign-off's ``frozen`` check stops as it did at 1.0's top
(``signoff/pending``; stand-in ``make eco-unchanged-LEVEL``).

The top's hold cells on L6 doubled against 1.1: 460 come after the clock
tree and 1,175 at global route (``make cell-breakdown`` on L6). ``make
hold-fed`` on L6 puts 751 of the 1,635 on paths from the
top's input ports into ``u_fop``'s pins, where 1.1 had none, and 466 on
input ports to the top's flops (1.1: 416). Three of them sit on
``llcr0_valid`` into ``u_fop``, the path that set L6's flat slack in the
revision. Why L6 needed them is not analysed here. On L7 the top has 834
hold cells, 655 of them on input ports to its flops and none into
``u_fop``'s pins; the bank 350 and the fetch-op partition 643
(``runs/cell_breakdown.rst`` and ``runs/hold_fed.txt`` are of L7). Every
count stays under release 1.1's targets (4,000, 2,500 and 630).

Equivalence of the routed top: on L6, eqcheck (mode replace) ended
NOT-EQUIVALENT, with a difference at ``u_bank0.tick`` in frame 216, an
incomplete witness and 51,572 compare points undecided; mode settled gave
the same. The same job ended EQUIVALENT on L6's netlist after global
placement and on its synthesized netlist. Between the two, repair rebuilt
logic (107 ``remap`` cells; 1.1's top had 283) and the scan chains were
threaded again; every scan enable comes from ``scan_en`` with no
inversion and every flop's clock from its clock pin with none. The cause
was not found. On L7 the routed top is EQUIVALENT (``make
equiv-routed-stoat_amo``).

Reports on L7 and E4 (main build, ``3b4d550``):

- ``make flat-timing``: setup +36.8 ps at SS, hold +5.3 ps at FF
  (``u_fop``'s own scan step); ``make eco-flat-timing``: +8.0 / +5.3 ps.
- ``make clock-report``: across the hierarchy, flat, at SS, latest
  arrival 392.7 ps, spread of the mean arrivals 33.7 ps, launch to capture
  29.8 ps at most (limits 595 and 100 ps). SLVT: top 10.5%, bank 6.2%,
  fetch-op 1.9%. Utilization after routing: bank 52.1%, fetch-op 54.7%.
- ``make ir-report``: 1.70% worst end to end (top cells, VSS);
  ``make ir-r978``: 1.78%.
- ``make xcheck``: pass; ``xcheck-broken``: each faulty copy fails.
- ``make equiv-routed-LEVEL`` and ``equiv-r978-LEVEL``: every level
  EQUIVALENT in both revisions.
- ``make scan-flush-LEVEL``, ``scan-flush-broken-LEVEL`` and
  ``scan-flush-r978-LEVEL``: every chain passes at every level in both
  revisions, and each broken copy fails on its changed chains alone
  (``scan_flush.rst``).
