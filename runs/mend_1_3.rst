Release 1.3: a REL's compare and a pending clear
================================================

One fault of the RTL of release 1.2 (``5fbd195``, RTL of ``df93203``),
found by checking the block from its ports, and its mend (RTL ``6a31072``,
bench ``d3658c4``). The bank partition was laid out again on the new RTL
(layout L8) with the fetch-op partition and the top, and the 978 MHz
revision made again by its ECO round (E5); every level of both revisions
was signed off again (whole runs F6, release runs R7).

Fault
-----

Two RELs of one held line, sent by two cores of the lock's domain, both
answered OK when their lock-row lookups read the row in consecutive
cycles. The interface asks for one OK and one ERROR: a lock held once is
freed once (Stoat-AMO interface, ACQ and REL).

A REL that hits registers its clear (``clear_valid``, ``clear_way``) at
the end of its compare cycle, and ``amo_bank_lock.sv`` clears the way's
valid flop at the end of the next cycle. A REL that compares in that next
cycle read the valid and explicit flops of the row (``compare_explicit``)
with the lock still shown, and hit it again. In release 1.1 a second REL of
one (bank, domain) answered RETRY while the first was held, so a compare
never met a pending clear; the release ring of 1.2 lets two RELs of one
line read the row in consecutive cycles. No lock was lost: no grant is
dispatched while a REL answer waits, so the second clear fell on a way
that was already free. Only the second answer was wrong.

Mend
----

``amo_bank_lookup.sv`` takes the pending clear's way out of the REL
compare when ``clear_valid`` is set and ``clear_domain`` and ``clear_set``
equal the compared row (``6a31072``). The mask comes from registers alone
and meets the row's explicit flops at one AND (specification, Release
places).

The other reads of the lock table were worked through by reasoning, not by
a test of their own:

- The scheduler reads each oldest head's row (``row_valid``,
  ``row_explicit``) from the same flops. A pending clear there shows a way
  as still held for one cycle, which can only block a head one cycle
  longer; no grant is dispatched while the REL's answer waits, and the
  case release-to-grant measures 1 cycle from the REL's answer to the
  waiter's grant, as before (run ``release``).
- A lane's release (``brel``) clears a fetch-op's way one cycle after it is
  sampled. Those ways are never explicit, so a REL's compare, which reads
  only explicit ways, cannot hit them; a head reads them as held for one
  more cycle, as above.

Case
----

``release twice`` in run ``release`` (``tb/stoat_tb.sv``, ``d3658c4``):
in each of the 4 banks and on both lanes, a held line gets two RELs in one
cycle on ``mreq0`` and ``mreq1``, and two RELs one cycle apart on
``mreq0`` and again on ``mreq1``: 24 pairs. Each pair must answer one OK
and one ERROR. The reference model of the lock (``model/stoat_model.sv``)
judges two RELs of one line in flight against the lock as each answers.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - RTL ``df93203`` (before)
     - RTL ``6a31072`` (after)
   * - ``release``, case release twice
     - BENCH FAIL: 24 of 24 pairs OK/OK (``FIGURE release_twice_wrong_pairs
       24``); 48 mismatches, two a pair: the model's "REL answered OK for a
       line with no explicit lock" and the case's own check
     - BENCH PASS: 0 of 24 pairs wrong; 9 cases passed
   * - ``random`` seeds 1 and 2
     - BENCH PASS on both: the random lock traffic never sends two RELs of
       one line in flight, so it does not find the fault
     - BENCH PASS
   * - ``make sim``, every run
     - not run as a whole
     - 12 of 12 pass

The run before the mend used a bench built from the committed bench and
model of ``d3658c4`` on the RTL of ``df93203``, in a folder of its own.

Timing of the compare
---------------------

``make release-compare-timing`` (``flow/release_compare_timing.tcl``) on
layout L8 at SS, mode ``func``: the worst setup path into the compare's
result registers (the clear registers and the REL's place in the release
ring) and the worst path through the new bypass.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - base, 1071.8 ps
     - r978, 1022.5 ps
   * - into the compare's results (``u_lookup.compare_domain[2]`` to
       ``u_release.place_way[16]``)
     - +97.3 ps
     - +48.0 ps
   * - from the pending-clear registers to the compare's results
       (``u_lookup.clear_set[0]`` to ``u_release.place_way[0]``)
     - +323.4 ps
     - +274.1 ps

Layout
------

``make layouts THREADS=8`` (10 min 28 s) laid out every level on the new
RTL: layout L8. The partitions' floorplans equal L7's
(``build/LEVEL/floorplan/floorplan.tcl`` byte-equal): the bank's netlist
grew by 14 cells (22,869 to 22,883) within its outline, and the fetch-op
partition's netlist did not change, so its DEF and views came out
byte-equal to L7's. The top's floorplan did not stay L7's. Its netlist went
from 33,262 to 33,200 cells, ``flow/floorplan.py`` sized its west strip
for its logic at 45% one 0.432 um slot narrower (50.112 to 49.680 um), and
everything east of that strip moved 0.432 um west with the east edge: the
top is 352.512 x 241.920 um, 85,279.7 um2, 1.4571:1 (L7: 352.944 x
241.920 um, 85,384.2 um2, 1.4589:1), and its 532 east-edge pins (the LLC
ports) moved 0.432 um west with the edge (x = 352.470 um in L9's DEF). The
pin file holds every other pin where release 1.0 put it, and the chip
grid's feed points are L7's (``power_sources.csv`` byte-equal), since no
M9 strap crossing lies in the 0.432 um given up.

L8's top was not equal to its RTL, and the cause was in the flow's scan
order hook, not in the RTL:

- ``make equiv-routed-stoat_amo`` ended NOT-EQUIVALENT: ``u_bank0.tick``
  differs in frame 216, with an incomplete witness. The same job on the
  top's synthesized netlist and on its netlists after global and detailed
  placement (``3_3_place_gp``, ``3_5_place_dp``) ended EQUIVALENT, and on
  its netlists after the clock tree (``4_1_cts``) and after global route
  NOT-EQUIVALENT.
- Tracing ``u_tick``'s logic in the placed and the clock-tree netlists
  found it: where the placed netlist reads ``u_tick.prescale[1]``, the
  netlist after the clock tree reads ``u_tick.ref_reset``. Chain 23 ended
  on ``prescale[1]``, whose output fed the scan output and the counter's
  own logic through the same ``load_slew`` buffers. ``scan_order.tcl``
  found the chain's tail pin by walking back from ``scan_out[23]`` to the
  buffer next to the flop, and connected that buffer to the chain's new
  last flop, ``ref_reset``, with ``prescale[1]``'s functional loads on it.
  The prescale compare then never met 99, so the watchdog tick could never
  fire.
- The whole run of the top on that layout (first run ``stoat_amo`` of F6,
  ``d48e796``, excerpt ``signoff/stoat_amo_8.txt``) ended SIGNOFF FAIL on
  the same fault: ``gatesim`` (run ``watchdog`` without its TIMEOUT
  answers, every seed), ``equiv`` and ``rtl`` (7 registers of
  ``u_tick.prescale`` whose next states differ).
- The hook now stops the walk at the first net that has other loads
  (``f86b48b``), so the last flop keeps its functional loads.
- Layout L6's top failed the same job with the same signature
  (``u_bank0.tick``, frame 216), and its cause was not found then. Its
  databases are gone, so that it had this cause is likely but not shown.

The partitions were not laid out again with the mended hook. Their routed
netlists are proved equal to the RTL, so their chains' tails shared no
buffer with functional loads: a shared buffer would have moved those loads
and broken the proof. Where no net on the walk has other loads, the mended
hook finds the same tail pin, so it would lay them out alike. Only the top
was routed again from the clock tree, on L8's placement (``make
final-stoat_amo``, 3 min 37 s): layout L9. ``make eco`` then made the
revision again (round E5).

Mutant survivors
----------------

The sign-off draws its mutants from the RTL, so the new RTL draws a new
set. In the bank's whole run F6 (``6a31072``) 29 of 30 and 17 of 20 were
caught (bars 26 and 14); 12, 90 and 97 are the survivors of release 1.2
that ``mutants_1_2.rst`` shows not to reach a pin. The new one:

- 103, ``rtl/amo_bank_lookup.sv:207``, domain 1's ``head_result`` stuck at
  1: not visible. A head entry takes ``result_match`` only while it is in
  LOOKUP_FLIGHT (``amo_bank_head.sv:141, 156``), and it is in that
  state only in the cycle after its own issue (lines 143-146), which is the compare cycle
  of that issue, when ``head_result`` of its domain is 1 anyway
  (``amo_bank_lookup.sv:207``). Shown by reading the RTL, not by a shadow
  copy.

Reports on L8, L9 and E5
------------------------

Main build, the partitions at ``6a31072`` (``make reports``, stopped at the
top's routed equivalence as above) and the top again at ``f86b48b``, each
report on the results in place. Before: L7 and E4 (``mend_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Report (command)
     - L7 and E4
     - L8, L9 and E5
   * - flat setup at SS / hold at FF, base (``make flat-timing``)
     - +36.8 / +5.3 ps
     - +36.8 / +3.0 ps; hold from ``scan_in[12]`` into ``u_bank3``
   * - the same, r978 (``make eco-flat-timing``)
     - +8.0 / +5.3 ps
     - +8.0 / +3.0 ps
   * - clock across the hierarchy, flat, SS: latest arrival, spread of
       the mean arrivals, largest on a path (``make clock-report``)
     - 392.7, 33.7, 29.8 ps
     - 404.6, 36.8, 29.0 ps
   * - SLVT share: top, bank, fetch-op
     - 10.5%, 6.2%, 1.9%
     - 10.7%, 9.2%, 1.9%
   * - utilization after routing: bank, fetch-op
     - 52.1%, 54.7%
     - 52.4%, 54.7%
   * - static drop end to end at TT, worst (``make ir-report``,
       ``make ir-r978``)
     - 1.70%, r978 1.78%
     - 1.65%, r978 1.73% (the top's own cells, VSS)
   * - routed netlists against the RTL (``make equiv-routed-LEVEL``,
       ``equiv-r978-LEVEL``)
     - all EQUIVALENT
     - all EQUIVALENT (L9's top; L8's top NOT-EQUIVALENT, above)
   * - scan flush (``make scan-flush-LEVEL``, ``scan-flush-broken-LEVEL``)
     - 24 of 24; each broken copy fails on its changed chains alone
     - the same
   * - four-state reset check (``make xcheck``, ``xcheck-broken``)
     - pass; each faulty copy fails
     - the same
   * - hold cells: bank, fetch-op, top (``make cell-breakdown``)
     - 350, 643, 834
     - 322, 643, 870
   * - placed cells (``make cell-breakdown``)
     - 190,136
     - 191,600
   * - r978 round: cells swapped in bank, fetch-op, top
     - 0, 350, 0
     - 0, 350, 44
   * - ``make eco-unchanged-LEVEL``
     - bank and top pass
     - bank passes; the top fails, as it must, since its round swaps 44
       cells
