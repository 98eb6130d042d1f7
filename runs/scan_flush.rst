Scan flush of the routed netlists
=================================

The sign-off does not trace scan chains, so the project checks them itself
with a flush simulation of each level's routed netlist, as the Stoat-AMO
requirements ask (Verification and sign-off). The bench
``tb/scan/scan_flush_tb.sv`` holds the shift mode of the level's SDC
(``scan_en`` = 1 and ``test_mode`` = 1, ``rst_n`` high), runs ``clk`` and
``ref_clk`` at 100 MHz and shifts a pseudo-random stream into every
``scan_in`` bit, with a different stream for each chain. At every
``scan_out`` bit it finds the delay at which the chain's own stream comes
out (64 bits must line up), and it then compares every later bit against
the stream delayed by the chain's recorded length. A chain passes only when
the delay found equals the recorded length, its inversion is the one that
length gives, and no bit differs. ASAP7's scan flop SDFH has only QN, so a
chain of N flops inverts when N is odd. When a chain's own stream is not
found, the bench names the chain whose stream it carries instead.

You repeat the runs with::

   make scan-flush-amo_bank
   make scan-flush-amo_fop
   make scan-flush-stoat_amo
   make scan-flush-broken-amo_bank
   make scan-flush-broken-amo_fop
   make scan-flush-broken-stoat_amo

Each target rebuilds the bench on whatever netlists are in place and
writes its files under ``build/scan/``. ``sources.txt`` in each folder gives
the date of the run, the commit and each netlist read, with its time and
the start of its MD5 sum. A build stops when a level's ``scan_chains.rpt``
is newer than its ``6_final.v``, since the two then come from different
runs of the flow. A target takes about 2 minutes for the bank, 3 to 4
minutes for the fetch-op partition and 12 to 15 minutes for the top, in
Verilator with 4 threads. Nearly all of it is the build. The run itself
takes 1 s, 10 s and 40 s.

Inputs
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Input
     - Source
   * - Netlists
     - ``build/LEVEL/orfs/results/asap7/LEVEL/base/6_final.v``. The top
       reads its own and those of ``amo_bank`` (for all four banks) and
       ``amo_fop``.
   * - Expected lengths
     - ``build/LEVEL/orfs/reports/asap7/LEVEL/base/scan_chains.rpt``,
       written by the stitching hook. ``scripts/scan_chain_table.py`` turns
       them into ``build/scan/LEVEL/scan_chains.svh``. At the top, a
       partition's chains are expected at the top scan bits that
       ``rtl/stoat_amo.sv`` connects it to, with the partition's own
       lengths.
   * - Cell models
     - Written from the SS Liberty functions of the RVT, LVT and SLVT cells
       by Yosys into ``build/scan/cells/asap7_cells.v`` (576 cells). The
       clock gate model is ``model/cells/ICGx1_ASAP7_75t_R.sv`` and the SRAM
       models are those of ``model/macros``.

Results
-------

Every chain of every level passed, from a random start state with seed 1.
The lengths found equal the recorded ones, and so do the inversions (odd
lengths invert). Bits compared are those from the chain's length to the end
of the shift.

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 26 14 12

   * - Level
     - Chains (scan bits)
     - Clock
     - Length found = recorded, flops
     - Bits compared
     - Result
   * - amo_bank
     - 0, 1, 2, 3
     - ``clk``
     - 1281, 1282, 1281, 1282
     - 576 to 577
     - PASS
   * - amo_fop
     - 0, 1, 2, 3
     - ``clk``
     - 3148, 3148, 3148, 3149
     - 576 to 577
     - PASS
   * - stoat_amo
     - ``u_bank0`` to ``u_bank3`` (0 to 15)
     - ``clk``
     - 1281, 1282, 1281, 1282 in each bank
     - 3398 to 3399
     - PASS
   * - stoat_amo
     - ``u_fop`` (16 to 19)
     - ``clk``
     - 3148, 3148, 3148, 3149
     - 1531 to 1532
     - PASS
   * - stoat_amo
     - top logic (20, 21, 22)
     - ``clk``
     - 4103, 4103, 4104
     - 576 to 577
     - PASS
   * - stoat_amo
     - top logic (23)
     - ``ref_clk``
     - 9
     - 4671
     - PASS

Each bench ended with BENCH PASS and exit 0. The runs and the netlists they
read are these (time of the netlist file and the start of its MD5 sum):

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 48

   * - Level
     - Run (UTC)
     - Commit
     - Netlists
   * - amo_bank
     - 2026-12-23 06:05
     - ``51fb9e7``
     - ``build/amo_bank/orfs/results/asap7/amo_bank/base/6_final.v``
       (05:55:34, ``d72c0d47``)
   * - amo_fop
     - 2026-12-23 06:07
     - ``51fb9e7``
     - ``build/amo_fop/orfs/results/asap7/amo_fop/base/6_final.v``
       (05:58:30, ``322e77e0``)
   * - stoat_amo
     - 2026-12-23 06:44
     - ``0f4197e``
     - ``build/stoat_amo/orfs/results/asap7/stoat_amo/base/6_final.v``
       (06:37:50, ``756b567f``, run L3 on the frozen RTL), with the two
       partition netlists above

The top's chains on L3 are 4103, 4103 and 4104 flops long, and 9 on
``ref_clk``; on the L2 top of 06:02 (``f90c396``, ``64ca336f``) they were
4101, 4102 and 4102, and that run passed too. Every level had passed in the
same way twice before, on the netlists in
place from 04:19 to 04:39 (bank ``a9c5f022``, fetch-op ``e62596b1``, top
``0f3b6df9``) and from 05:45 to 05:50 (bank ``a9c5f022``, fetch-op
``63726175``, top ``a95d5d91``). The fetch-op chains have been 3148 and
3149 flops long since its 04:14 build. Before that build they were 2737 and
2738. The logs of every run are in ``build/scan/*_runs.log``.

Broken copies
-------------

``scripts/scan_break.py`` follows the chosen chain in the netlist from its
first flop, through SI and QN and any buffers between them, and changes one
link in a copy of the netlist. In ``skip`` the SI pin of the flop after the
middle one takes the net that feeds the middle flop's SI, so the chain
loses a flop. In ``cut`` that SI pin is tied low. In ``cross`` it is
swapped with the same pin of a second chain. The broken target passes only
when the bench exits nonzero with BENCH FAIL, the changed chains fail and
every other chain passes.

The table gives each broken copy, the line of each changed chain and the
run's verdict. Every other chain of each copy passed, and every broken
target passed. The copies were made from the netlist that was in place when
the target ran, which was rebuilt between runs (column Netlist, by time and
the start of its MD5 sum).

.. list-table::
   :header-rows: 1
   :widths: 11 8 10 30 22 19

   * - Level
     - Change
     - Chains
     - Bench line of each changed chain
     - Netlist (commit)
     - Verdict
   * - amo_bank
     - skip
     - 1
     - length 1281, expected 1282, inverted, 294 of 576 bits differ
     - 03:21:39 ``a9c5f022`` (``189a94c``)
     - BENCH FAIL, exit 1
   * - amo_bank
     - cut
     - 1
     - length none, 295 of 576 bits differ
     - same (``8ab51be``)
     - BENCH FAIL, exit 1
   * - amo_bank
     - cross
     - 1 and 2
     - length none, each carries the other's stream (after 1281 and 1282
       cycles)
     - same (``8ab51be``)
     - BENCH FAIL, exit 1
   * - amo_fop
     - skip
     - 2
     - length 3147, expected 3148, inverted, 265 of 577 bits differ
     - 04:14:07 ``e62596b1`` (``1d82ed9``)
     - BENCH FAIL, exit 1
   * - amo_fop
     - cut
     - 2
     - length none, 302 of 577 bits differ
     - same (``1d82ed9``)
     - BENCH FAIL, exit 1
   * - amo_fop
     - cross
     - 2 and 3
     - length none, each carries the other's stream (after 3148 and 3149
       cycles)
     - same (``1d82ed9``)
     - BENCH FAIL, exit 1
   * - stoat_amo
     - skip
     - 21
     - length 4101, expected 4102, inverted, 311 of 576 bits differ
     - 04:37:55 ``0f3b6df9`` (``fc7acc6``)
     - BENCH FAIL, exit 1
   * - stoat_amo
     - cut
     - 21
     - length none, 293 of 576 bits differ
     - 05:07:49 ``a95d5d91`` (``0d00442``)
     - BENCH FAIL, exit 1
   * - stoat_amo
     - cross
     - 21 and 22
     - length none, each carries the other's stream (after 4102 cycles)
     - same (``33d1a28``)
     - BENCH FAIL, exit 1

On the L3 top (netlist of 06:37:50, ``756b567f``) the three copies were made
again from 07:00 to 07:35 UTC: skip gave chain 21 a length of 4102 against
4103, cut and cross left it with no length (cross carried ``scan_in[22]``'s
stream after 4104 cycles), and in each only the changed chains failed, as
they must.

The top's copies changed the top's own chains. The partitions' netlists
that the top read with them were those in place at the time (bank
``a9c5f022``, fetch-op ``e62596b1`` for skip and ``63726175`` for cut and
cross).

Note that Verilator prints its own ``%Fatal`` and ``Aborting...`` lines
after BENCH FAIL, since ``$fatal`` is its only way to exit nonzero. The
make targets take the verdict from the last line that begins with
``BENCH``.

978 MHz revision
----------------

``make scan-flush-r978-LEVEL`` flushed the revision's routed netlists
(flow variant ``r978``, round E1) with the same bench and the base's chain
tables, since the round swaps cells to SLVT and keeps every register and
link. Run at ``5a9bc3c`` on 2026-12-23 from 23:27 to 23:38 UTC, seed 1:

=========  ==================================  ================
Level      Netlists (md5, first 12)            Result
=========  ==================================  ================
amo_bank   ``f463a81ef99b``                    0 of 4 chains failed, BENCH PASS
amo_fop    ``4ef8d466e76b``                    0 of 4 chains failed, BENCH PASS
stoat_amo  ``f35b86db3497`` with both above    0 of 24 chains failed, BENCH PASS
=========  ==================================  ================

Every chain had its recorded length and inversion. No broken copy was
flushed on the revision; the base's broken copies show that the bench
fails on a changed chain.

What is not checked
-------------------

- A lengthened chain was not built. The bench measures the length of a
  chain up to 512 flops longer than the longest chain, and the shortened
  copies show that one flop of difference fails.
- The flush runs without delays, so it shows the connections of the chains
  and not their hold timing, which the sign-off's shift mode covers.
- The functional inputs are left unconnected in the bench. In shift every
  scan flop takes SI, so they do not reach the chains.
- Capture (``scan_en`` = 0 between shifts) was not simulated.
- Flops outside every chain are not seen by a flush. The stitching reports
  give none in the partitions and 5 plain flops at the top. These are the
  four flops of the two reset synchronizers, which have an asynchronous
  clear, and the first stage of the tick synchronizer.

Release 1.1 (layouts L4 and L5)
-------------------------------

Since release 1.1 the chains are threaded again after the clock tree, in
the tree's order (``flow/hooks/scan_order.tcl``); every chain keeps its
ports and its length, and ``scan_chains.rpt`` is written again by that
step, which the bench reads. The top's chain 20 passes through one lockup
latch (``scan_lockup_1``, ``DLLx1``), whose model the bench takes from
Liberty like every other cell.

- Main build, on the netlists of L4 (partitions) and L5 (top), commit
  ``44a8a55``: every chain of every level passes the flush (4, 4 and 24
  chains); the skip, cut and cross copies each fail on their changed
  chains alone (bank 1; 1; 1 and 2, fetch-op 2; 2; 2 and 3, top 21; 21;
  21 and 22); the r978 netlists pass (``make scan-flush-r978-LEVEL``).
- Run F4 (the fresh clone of ``44a8a55``, ``make reports``): the same
  results on the same netlists (``signoff_7.rst``).
- Trial: the bank with a lockup threshold of 3 ps, in a build folder of its
  own, put 20 lockup latches into its four chains; the flush passed and
  the three broken copies failed as they must (``hold_1_1.rst``, Lockup
  latch trial).

The broken copies break a chain at a flop's SI; none of them breaks it at
the latch.

Release 1.2
-----------

Main build, on the netlists of layout L7 (``3b4d550``), with no lockup
latch at any level: every chain of every level passes the flush (4, 4 and
24 chains); the skip, cut and cross copies each fail on their changed
chains alone (bank 1; 1; 1 and 2, fetch-op 2; 2; 2 and 3, top 21; 21; 21
and 22); the r978 netlists pass, 4, 4 and 24 chains (``make
scan-flush-r978-LEVEL``).

Release 1.3
-----------

Main build, on the netlists of layout L8's partitions (``6a31072``) and
L9's top (``f86b48b``, the scan order hook mended), with no lockup latch
at any level: every chain of every level passes the flush (4, 4 and 24
chains); the skip, cut and cross copies each fail on their changed chains
alone (bank 1; 1; 1 and 2, fetch-op 2; 2; 2 and 3, top 21; 21; 21 and
22); the r978 netlists of round E5 pass, 4, 4 and 24 chains (``make
scan-flush-r978-LEVEL``). L8's own top, whose chain 23 had taken
``u_tick.prescale[1]``'s functional loads to ``u_tick.ref_reset``, also
passed its flush: the flush follows the chains and cannot see a
functional load moved (``mend_1_3.rst``).
