First full layout pass (P4, L1, L2, L3)
=======================================

Every level went through the whole flow once: clock tree, repair, global and
detailed routing, fill, GDS and, for the partitions, LEF and timing views
written one corner a session. The top read the routed partitions' views and
merged their GDS into its own. The runs were made on 2026-12-23 with eight
threads, from these sources:

============  ========================================================  ==========================
Level         Netlist                                                   Flow
============  ========================================================  ==========================
``amo_bank``  synthesized from the RTL of ``f9d9140``, unchanged since  ``402106b``
``amo_fop``   synthesized from the RTL of ``aec1697``                   ``402106b``
``stoat_amo`` synthesized from the RTL of ``aec1697``                   ``0eb4bc1`` and the top
                                                                        grid of ``pdn_top.tcl``
                                                                        in the commit of this
                                                                        record
============  ========================================================  ==========================

Commit ``1d82ed9`` added only an assertion to the RTL, which synthesis drops,
so these netlists are those of the RTL at ``1d82ed9``. Each figure below comes
from ``build/LEVEL/final/timing_*.txt`` and ``eco_scope_1022.5.txt``, which
``make final-LEVEL`` writes (``flow/hooks/final_timing.tcl`` with SS and FF as
two corners, the SPEF read for each).

Placement (P4)
--------------

``make placed-timing-LEVEL`` on the placed databases, ideal clocks, before
the tree:

============  ================  ================  ==========
Level         WNS at 1071.8 ps  WNS at 1022.5 ps  TNS at 1071.8 ps
============  ================  ================  ==========
``amo_bank``  -53.6             -101.4            -757.6
``amo_fop``   +56.9             +9.1              0
``stoat_amo`` +6.5              -41.3             0
============  ================  ================  ==========

Every level is within 5% of the period (-54 ps). The top's P3 path (-152.8
ps, the response merge's look at lane 1's valid) is gone with the rule that
the fetch-op partition starts a CAS128 answer only with two credits. The
bank's loop paths (design review B3) kept their P2 slacks, since its netlist
did not change: valid bits to grant +60.0 ps at 1071.8 ps and +12.2 ps at
1022.5 ps.

Routed figures (L1)
-------------------

==================================  ============  ============  ============
Figure                              amo_bank      amo_fop       stoat_amo
==================================  ============  ============  ============
Setup, SS, 1071.8 ps                +25.0 ps      +56.5 ps      +14.2 ps
Setup, SS, 1022.5 ps                -22.8 ps      +8.7 ps       -33.6 ps
Hold, SS / FF                       +13.6 / +5.4  +24.9 / +8.0  +30.0 / +13.6
Shift mode hold, SS / FF            +13.6 / +5.4  +24.9 / +8.0  +30.0 / +13.6
Router markers                      0             0             0
Flops' clock insertion, SS, mean    224.1 ps      219.4 ps      361.1 ps
Flops' spread, SS / FF              27.7 / 20.0   31.5 / 18.6   30.9 / 21.8
Latest flop arrival, SS             260.7 ps      253.3 ps      405.9 ps
SRAM clock pins from flops' mean    +4.6 to +11.9 -3.7 to +11.9 no SRAM
Logic cells                         26,890        42,294        62,530
SLVT share                          4.1%          1.9%          9.1%
Utilization of the core             53.6%         57.1%         see below
==================================  ============  ============  ============

The top's clock reaches the partitions' clock pins at 116.6 to 125.8 ps
(early) and 134.7 to 145.2 ps (late) at SS, where each partition's own tree
adds its insertion. The figures across the hierarchy, and the top's
utilization of its strips and channels, are in ``flat_timing.rst``. The
top's own utilization above counts the partitions as macros and is not a
target figure.

The bank's 1022.5 ps miss lies on its ``bout_*`` outputs, whose budget of
860 ps outside the bank is fixed in ps (``signoff/amo_bank.toml``), so the
bank keeps 162.5 ps at 1022.5 ps against 211.8 ps at 1071.8 ps. Its worst
path to a register at 1022.5 ps is -5.3 ps.

Scope of a 978 MHz ECO
----------------------

``flow/hooks/eco_scope.tcl`` at 1022.5 ps, SS, mode ``func``, one corner in
the session:

============  ==================  ===========  ==============================
Level         Failing endpoints   Cells on     Worst
                                  their paths
============  ==================  ===========  ==============================
``amo_bank``  88                  321          -21.5 ps at ``bout_flit[125]``
``amo_fop``   0                   0            none
``stoat_amo`` 19                  260          -34.4 ps at ``u_ing`` port 1's
                                               ``port_class[0]``
============  ==================  ===========  ==============================

The top's failing endpoints are the ingress decode (``port_class``) and the
admission counters (``room``), the paths that placement P2 already showed
short of 1022.5 ps.

What changed on the way
-----------------------

1. The first top route left 11 spacing markers between the VDD and VSS
   straps on M8, which stood 0.8 um apart. Straps wider than 1 um need 1 um
   there. They now stand 1.2 um apart.
2. The first top route lost up to 14 ps of hold between the repair after
   the tree and the extracted layout (-3.9 ps at FF, on scan-in pins of the
   crossbar FIFOs). The top's hold margin went from 10 to 20 ps, which gave
   +7.4 ps at FF.
3. The top's own cells in the west strip dropped 3.6% on VSS (``ir_drop.rst``).
   The top's M5 straps went to a 2.7 um pitch and its M8 straps to 2.0 um
   width at a 10.8 um pitch. The top then routed without markers, with setup
   +14.2 ps and hold +13.6 ps at FF.
4. The routed timing report counted the partitions' clock pins as flops,
   which showed a 263.5 ps spread at the top. They are now reported apart.

Second pass (L2)
----------------

The first whole sign-off runs (``signoff_1.rst``) found two faults of the
scan stitch, and every level was laid out again from global placement with
the flow of ``ebde06d``, from the same netlists:

1. The tie net behind a stitched scan output kept the port's name and still
   fed constant flit bits (``654d31f`` renames it ``scan_tie_N``).
2. A scan output without a port buffer met the last flop's functional net.
   The stitch now adds a buffer for each such port: 4 in each partition and
   4 at the top (``scan_chains.rpt``).

==================================  ============  ============  ============
Figure                              amo_bank      amo_fop       stoat_amo
==================================  ============  ============  ============
Setup, SS, 1071.8 ps                +18.0 ps      +48.3 ps      +22.5 ps
Setup, SS, 1022.5 ps                -29.8 ps      +0.5 ps       -25.3 ps
Hold, SS / FF                       +14.6 / +1.9  +19.0 / +6.5  +36.5 / +12.2
Router markers                      0             0             0
Flops' clock insertion, SS, mean    229.5 ps      232.3 ps      360.4 ps
Flops' spread, SS                   25.7 ps       25.3 ps       37.5 ps
Latest flop arrival, SS             269.3 ps      270.4 ps      406.5 ps
Logic cells                         26,860        44,926        60,203
SLVT share                          4.6%          1.1%          11.2%
Utilization of the core             53.6%         58.3%         see above
978 MHz ECO scope: endpoints/cells  144 / 515     0 / 0         16 / 229
==================================  ============  ============  ============

The bank's chains are 1281, 1282, 1281 and 1282 flops long and the fetch-op
partition's 3148, 3148, 3148 and 3149. The bank's own hold at FF fell from
+5.4 to +1.9 ps; that path starts at its ``cfg_watchdog`` inputs, timed
against its SDC's input budget. Flat, with the top's real drivers, the
bank's worst hold at FF is +7.6 ps, and the whole design's is +6.5 ps, inside
the fetch-op partition (L2 flat timing, ``flat_timing.rst``).

Top on the frozen RTL (L3)
--------------------------

The top was synthesized again from the RTL of ``6e007a5``, which registers
each partition's reset at the top, and laid out again on the partitions of
L2 with the flow of ``f90c396``:

=====================================  ================
Figure                                 stoat_amo
=====================================  ================
Setup, SS, 1071.8 ps                   +70.3 ps
Setup, SS, 1022.5 ps                   +22.5 ps
Hold, SS / FF                          +35.8 / +14.6
Router markers                         0
Flops' clock insertion, SS, mean       350.9 ps
Flops' spread, SS / FF                 34.3 / 19.3
Latest flop arrival, SS                398.1 ps
Partitions' clock pins, SS             110.1 to 112.6 (early), 127.6 to 130.4 (late)
Logic cells                            60,650
SLVT share                             9.4%
978 MHz ECO scope                      no failing endpoint
Chains                                 4103, 4103, 4104, and 9 on ``ref_clk``
=====================================  ================

With the five added registers the top was placed anew. Its worst path is
still the ingress decode, now at +70.3 ps against +22.5 ps in L2; the cause
of that difference was not traced.

Equivalence of the routed netlists
----------------------------------

``make equiv-routed-LEVEL`` proved each level's routed netlist equal to its
RTL at ``c1948e9`` (the frozen RTL), with ``scan_en`` held at 0 and the scan
outputs left out, at 07:00 UTC: ``amo_bank`` and ``amo_fop`` of L2 and
``stoat_amo`` of L3 (with the partitions as black boxes compared at their
pins), each ``EQUIVALENT (exit 0)``.

Not yet done
------------

- No ECO stage has run. The 978 MHz revision is not closed: the bank misses
  1022.5 ps on its ``bout_*`` outputs (L2).
- The partitions' hold margin stays at 10 ps. The flat timing
  (``flat_timing.rst``) shows how much of it the top's view keeps.
