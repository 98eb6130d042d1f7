Stoat-AMO integration notes
===========================

These notes are for the team that places Stoat-AMO in the quadrant and
for the designers of the mesh stops and LLC slices beside it. They repeat
what the specification (``doc/stoat_amo.rst``), the port-level interface
(``doc/interface.rst``), the constraints (``constraints/``) and the run
records (``runs/``) say about the block's edges, and name the run behind
each figure. Where they differ, those sources hold.

State of the handoff
--------------------

This is the handoff of release 1.3 (``doc/release_1.3.rst``): RTL of
``6a31072``, layout L8 for the partitions and L9 for the top and, at
978 MHz, ECO round E5 (``runs/mend_1_3.rst``). Against release 1.2, two
RELs of one held line now answer one OK and one ERROR when their lookups
come in consecutive cycles. The top is one 0.432 um slot narrower,
352.512 x 241.920 um (1.2: 352.944 x 241.920 um): its 532 east-edge pins,
the LLC ports, moved west with the edge, and every other pin keeps its
position. Nothing else changes at the pins. The top is
not signed off, nor is the bank's r978 revision: each stands on the tool
items of ``signoff/pending``. ``make handoff`` assembles what exists and
fails while anything is missing or cannot be tied to a recorded run. It
ran on the results of the whole runs F6 in the main build
(``runs/signoff_9.rst``), with the rows of ``runs/handoff/sources.csv``
that name them. The release runs R7 on the same results are in
``runs/release_5.rst``.

- Base (933 MHz): ``make handoff-base`` passes, 83 of 83 files
  (``runs/handoff/manifest_base.csv``). The sign-off reports are those of
  the whole runs F6: both partitions PASS; the top OPEN on its drop check
  alone, which stands in ``signoff/pending`` as a tool item.
- r978 (978 MHz): ``make handoff-r978`` passes, 91 of 91 files
  (``runs/handoff/manifest_r978.csv``). The sign-off reports are those of
  the whole runs F6: the fetch-op partition PASS; the bank OPEN on
  ``frozen`` and its goal, which stop because its r978 layout is
  byte-equal to the base's (round E5 changed no instance of it); the top
  OPEN on its drop check and on ``levels``, which finds the bank's r978
  run OPEN; the top's ``frozen`` check, which compares its 44 swapped
  cells, passes.

What ``make handoff`` delivers
------------------------------

For each revision, ``build/handoff/REVISION/`` holds the following. File
names are those of the manifest.

- ``gds/``: the top's GDS with both partitions in it, and each partition's
  GDS. ``scripts/handoff_gds_check.py`` checks that each partition's cell
  in the top equals the partition's own GDS of the same revision: the
  bounding box, the shapes on every layer and every placed cell.
- ``netlist/``, ``spef/``: each level's final netlist and SPEF. The r978
  SPEF is the base's SPEF, because the ECO round changes no wire
  (``runs/eco_r978.rst``).
- ``sdc/LEVEL.MODE.CORNER.sdc``: the constraints as the sign-off read them,
  written by the sign-off in each mode and corner. ``constraints/LEVEL.sdc``
  reads ``STOAT_MODE`` and ``CLOCK_PERIOD_PS``, and its port budgets count
  from the mean clock arrival, which depends on the layout and the corner.
  The written files resolve all of that: set periods, input and output
  delays with a ``-reference_pin`` at a register of that corner, loads,
  driving cells, case analysis and derates. Each ``signoff/LEVEL.toml`` and
  ``LEVEL_r978.toml`` sets the modes: ``func`` at the revision's period, with
  ``constraints/LEVEL_r978.sdc`` after the base SDC in r978, and ``shift``.
- ``lef/``, ``lib/``: each partition's LEF and its Liberty at SS, TT and FF.
- ``timing/LEVEL/``: the level's own final timing reports (mode ``func`` at
  the revision's period and mode ``shift``, SS and FF, with their worst
  paths), and the sign-off's setup and hold reports for each mode and
  corner.
- ``signoff/``: each level's sign-off ``report.json`` and log.
- ``eco/`` (r978): ``eco/r978_round.tcl`` and ``mk/route_eco.mk`` as they
  were at the round's commit, and each level's change list and round log.
- ``manifest.csv``: each file's size in bytes, sha256, and the commit, run
  and record that made it, from ``runs/handoff/sources.csv``.
- ``timing_summary.txt``: setup and hold of each level, mode and corner,
  and the clock insertion at each level's flops.

The manifest checks each sign-off report.json against the sha256 that
``runs/handoff/sources.csv`` holds for its recorded run. It checks that the
log is from the same run: the verdict, each check's status and end time,
and the figures. The run's other files pass only with its report.json and
must not be newer than it, since a run empties its folder first and writes
report.json last. Each copied file that a sign-off run read as an input
(GDS, DEF, LEF, Liberty, SDC) must equal that input's sha256 in
report.json. A newer run therefore fails the handoff until it is recorded
and its row in ``sources.csv`` is updated.

Pins and budgets of the top
---------------------------

Every port but ``ref_clk``, ``rst_n`` and the scan and test pins belongs
to ``clk``. Inputs go to a flop and outputs come from a flop
(``doc/interface.rst``, Ports). A budget is the time used outside the
block, counted from the mean clock arrival at the block's registers. The
same budgets hold in both revisions (``constraints/stoat_amo.sdc``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - func
     - shift
   * - ``mreqN_*`` in, ``mreqN_credit`` out
     - west
     - 460 ps
     - 3 ns
   * - ``mrspN_*`` out, ``mrspN_credit`` in
     - west
     - 410 ps
     - 3 ns
   * - ``llcqN_*``, ``llcrN_*``, both directions
     - east
     - 510 ps
     - 3 ns
   * - ``test_mode``, ``scan_en``, ``scan_*``
     - south
     - 460 ps
     - 3 ns
   * - ``rst_n``
     - south
     - asynchronous
     - asynchronous
   * - ``clk``, ``ref_clk``
     - south
     - clocks
     - clocks

The budgets are met with a ``BUFx2_ASAP7_75t_R`` driving each input and
5 fF on each output. Hold counts from the clock edge (every ``-min`` is
0). ``scan_in[23]`` and ``scan_out[23]`` belong to ``ref_clk``.
``rst_n`` is bounded to one ``clk`` period and has no hold check.
``clk`` is 1071.8 ps in the base and 1022.5 ps in r978, with 32.2 ps of
setup uncertainty in both and 8 ps of hold uncertainty. ``ref_clk`` is
10 ns. In ``shift`` both clocks run at 10 ns.

Clock insertion
---------------

The specification allows 595 ps of insertion from the top's ``clk`` pin to
every flop and SRAM clock pin and 100 ps of skew, in both revisions and at
every corner. Balance the mesh stops' and LLC slices' registers to the
mean arrival at the top's registers, since every port budget counts from
it:

- Mean arrival at the top's 12,377 flops: 349.0 ps at SS and 216.4 ps at
  FF; latest 391.3 ps and 242.2 ps; spread 26.1 ps and 17.5 ps (the top's
  own final timing report, layout L9; ``runs/handoff/timing_base.txt``).
  The r978 round swaps logic cells alone, no clock cell, and its report
  gives the same figures.
- The sign-off's mean arrival at the top's own registers: 360.6 ps at SS,
  274.9 ps at TT and 226.1 ps at FF (``clock_arrival_clk_func_*`` in the
  whole run F6 of the base top, ``runs/signoff_9.rst``).
- Across the hierarchy, flat, at SS: latest arrival 404.6 ps, spread of
  the mean arrivals 36.8 ps, largest skew on a path 29.0 ps (``make
  clock-report`` on L8's partitions and L9's top, ``runs/mend_1_3.rst``).
- The partitions' ``clk`` pins are reached at 118.3 to 127.9 ps early and
  136.0 to 147.9 ps late at SS, and 72.6 to 78.0 ps early and 83.1 to
  89.5 ps late at FF (L9 report).

Credits and reset at the neighbours
-----------------------------------

From ``doc/interface.rst`` (Credits, Reset):

- A credit is one cycle with the credit signal high and stands for one
  place. A flit costs one credit; a CAS128 request costs three and a
  CAS128 answer two.
- The block issues 4 credits on ``mreqN`` and on ``llcrN``. The mesh
  issues 2 to 15 on ``mrspN``; the LLC 1 to 15 on ``llcqN``. Never hand
  out more than 15: the block counts no further.
- Every credit counter starts at zero on reset. The block's first
  ``mreqN_credit`` and ``llcrN_credit`` come within 8 ``clk`` cycles after
  its reset ends. A neighbour issues its ``mrspN_credit`` only after it
  has seen the block's first ``mreqN_credit`` on that port, and its
  ``llcqN_credit`` only after the block's first ``llcrN_credit``.
- A valid flit without a credit is a protocol error. The block never sends
  without one.
- The credit round trip is 3 cycles, so each port carries one flit per
  cycle when the neighbour sends in the cycle after a credit.
- Hold ``rst_n`` low for at least 4 ``ref_clk`` and 16 ``clk`` cycles with
  both clocks running. The mesh stops and LLC slices reset from the same
  ``rst_n``, drop all old traffic and start with zero credits.
- The LLC applies a flit's write-back beat before its read, applies one
  port's flits in order, answers every read exactly once and may answer
  in any order (``doc/interface.rst``, LLC flits).

LLC round trip
--------------

Each lane keeps one fetch-op per cycle while the LLC round trip, from a
read on the ``llcqN`` pins to its data on the ``llcrN`` pins, is at most
10 cycles. Above that a lane completes 15 / (5 + round trip) fetch-ops
per cycle, 0.94 at 11 and 0.79 at 14. The 16-place command
queue sets this limit, not the 32-entry in-flight table: a lane holds at
most 15 fetch-ops in flight, and its in-flight entries above 20 are never
used (specification, Sizes). A slower LLC slice needs a deeper command
queue, which is an RTL change.

Partition port budgets
----------------------

Each partition's budgets are derived from the top's budgets and the
floorplan's distances (``signoff/amo_bank.common.toml``,
``signoff/amo_fop.common.toml``). Every port has a ``BUFx2_ASAP7_75t_R``
driver and 5 fF. In ``shift`` every port has 3.2 ns.

``amo_bank``, time outside in mode ``func``:

- ``bin_*``, ``bcr_credit``: 250 ps in.
- ``cfg_*``, ``tick``, ``brel_*``: 300 ps in.
- ``rst_n``: 350 ps in. ``bdq_*``: 350 ps out.
- ``bout_*``: 860 ps out in the base, 650 ps out in r978.
- ``test_mode``, ``scan_en``, ``scan_*``: 600 ps, both directions.

``amo_fop``, the same in both revisions:

- ``linL_valid``, ``linL_flit``: 540 ps in. ``linL_credit``: 300 ps out.
- ``lrelL_*``: 250 ps out. ``rspL_*``: 350 ps, both directions.
- ``llcqL_*``, ``llcrL_*``: 550 ps, both directions.
- ``rst_n``: 350 ps in. Test and scan pins: 600 ps, both directions.

Why ``bout_*`` differs: the 860 ps came from the first plan, in which a
dispatch crossed a crossbar bypass into the fetch-op lane in the same
cycle. The cycle plan writes every dispatch into the crossbar's FIFO
(cycle 7), so the time outside is the FIFO's push decode and clock-gate
enable, estimated at 560 ps. At 1022.5 ps the bank missed 860 ps by
29.8 ps on 139 outputs, while flat timing showed those paths met by 212 to
432 ps. r978 budgets the FIFO write, 650 ps (342 ps inside). The base keeps
860 ps, which it meets (``runs/eco_r978.rst``, Constraints of the
revision). An integrator who times a bank alone must use the revision's
own figure.

SRAM timing views and derates
-----------------------------

The three SRAMs (``fakeregfile_128x64`` in the banks, ``fakeregfile_64x64``
and ``fakeram7_256x34`` in ``u_fop``) have only a typical Liberty view, read
at every corner. Each partition's SDC derates their cell delays by 10%,
0.90 early and 1.10 late, on top of the 5% early and late derate on every
cell and net that every level's SDC sets. The top's SDC has no SRAM derate,
because the top times the partitions by their views, which were written
with the partitions' SDCs (``flow/hooks/final_views.tcl``). A flat run must
add the 10% itself, as ``flow/flat_timing.tcl`` does. Every path from or to
an SRAM is therefore an estimate. The bank's worst r978 path in its own
report starts at ``u_queue.u_queue_low.u_macro``, ends at
``u_queue.u_queue_high.u_macro/raddr_in[2]`` and has 18.1 ps at SS (L8,
round E5, ``build/amo_bank/final_r978/timing_func_1022.5.txt``, in the
handoff as ``timing/amo_bank/func_1022.5.txt``).

IR drop and feed points
-----------------------

The chip feeds the top from its own M9 straps, which run north to south,
each rail's 43.2 um apart (VDD from x = 21.6 um, VSS from 43.2 um). Every
crossing with a top M8 strap of the same net is a feed point: 176 per
rail on this top, whose M8 straps are 2.0 um wide at a 10.8 um pitch.
``flow/power_sources.py`` writes the list from the routed top, and
``signoff/stoat_amo.common.toml`` holds the same list. The chip's own drop
to those points is outside the block's budget. The block's supply pins
are on M8.

The budget is 2.5% of 0.7 V per rail (17.50 mV), planned as 1.5% in the
top and 1.0% inside each partition. At TT, with an assumed toggle rate of
0.1 and 1.5 mW per SRAM, the worst end-to-end drop is 11.57 mV (1.65%,
the top's own cells, VSS); ``u_fop`` reaches 1.48% and each bank 1.15%
(``make ir-report`` on L8's partitions and L9's top, ``runs/mend_1_3.rst``). In r978 the worst is 1.73% (``make ir-r978``). The top's
sign-off drop check reads 3.49% on VDD and 4.31% on VSS, with each
partition's current drawn at the midpoints of its M6 straps; it stands in
``signoff/pending`` as a tool item (whole run F6, ``runs/signoff_9.rst``,
power 179.735 mW).

Scan and test pins
------------------

There are 24 chains (``doc/interface.rst``, Scan and test pins): four per
bank on ``scan_in[4b+3:4b]``, four for ``u_fop`` on ``[19:16]``, three for the
top's ``clk`` logic on ``[22:20]`` and one for its ``ref_clk`` logic on
``[23]``. In ``shift``, ``test_mode`` and ``scan_en`` are 1 and both clocks
run at 100 MHz. ``test_mode`` also bypasses the reset synchronizers.
After a shift, return to ``func`` and reset the block. ASAP7's scan flop
has only QN, so a chain of odd length inverts.

Chain lengths on the netlists of layouts L8 and L9, in flops: 1348 in each of a
bank's four; 3148, 3148, 3148 and 3149 in ``u_fop``; 4124, 4125 and 4125
for the top's ``clk`` logic; 9 on ``ref_clk``. No level has a lockup
latch. Every chain passed the flush simulation, and broken copies fail it
(``runs/scan_flush.rst``, Release 1.3). The r978 netlists pass the same
flush, all 24 chains (``make scan-flush-r978-LEVEL`` at ``f86b48b``).

Open items and known weaknesses
-------------------------------

By priority:

1. The top's sign-off drop check puts each partition's current at the
   midpoint of each of its M6 supply straps and fails there (3.49% VDD,
   4.31% VSS; r978 3.63% and 4.47%); the project's analysis gives 1.65% end to
   end, 1.73% in r978 (``runs/ir_drop.rst``, L8 and L9). It is pending as
   a tool item, so the top cannot reach SIGNOFF PASS until the tool
   changes; its whole runs F6 ended SIGNOFF OPEN.
2. r978: the bank's ``frozen`` check and its goal ``eco_changed_share``,
   tool items. Round E5 changed no instance of the bank, so its r978 DEF
   equals its base's, and the check stops instead of comparing (``make
   eco-unchanged-amo_bank`` stands in; ``runs/mend_1_3.rst``). The top's
   round swaps 44 cells, and its ``frozen`` check compares them. The
   top's r978 ``levels`` check is open because the bank's r978 run is
   OPEN.
3. SRAM paths rest on typical-only views. The 10% derate covers their
   delays, not their setup and hold times; the bank's worst r978 path in
   its own report, 18.1 ps at SS, runs between its queue SRAMs.
4. Hold at FF is thin by choice: the routed repair keeps 5 ps over the
   8 ps uncertainty. Sign-off reads +5.5 ps in the bank and +4.4 ps in the
   fetch-op partition (both from a ``scan_in`` port) and +4.9 ps at the
   top (input port ``mreq0_flit[29]``); flat timing +3.0 ps (run F6, L8
   and L9).
5. Mutants: the bank 29 of 30 and the top 28 of 30 from the top's bench,
   the bar being 26; the fetch-op partition's own bench gives 27 of 30,
   and its survivor 29 (the swap store's turn while only lane 0 writes)
   has no test (``runs/fop_bench.rst``). The other survivors of these runs
   are answered in ``runs/mutants_1_2.rst`` and ``runs/mend_1_3.rst``.
6. The random runs never send two RELs of one line in flight; only the
   case release twice shows the REL compare's bypass
   (``runs/mend_1_3.rst``).
7. IR drop was analyzed at an assumed activity of 0.1, not the workload's.
8. The handoff ties the netlists, SPEF and own timing reports to their
   layout runs by the sources table alone. No sign-off input hash covers
   them. The GDS, LEF and Liberty are covered where a recorded sign-off run
   read them.
9. The handoff carries no DEF. The sign-off read each level's
   ``build/LEVEL/final*/final.def``.

Repeating the handoff
---------------------

``make handoff`` copies and writes manifests. It starts no layout, timing
or streaming run; ``make -n handoff`` shows only ``rm``, ``mkdir``, ``cp``
and the four scripts of each revision. It takes about 1 minute and writes about 460 MB per revision.
After a new sign-off or layout run, record it in ``runs/``, update its row
in ``runs/handoff/sources.csv``, then run ``make handoff`` again and commit
``runs/handoff/manifest_*.csv`` and ``timing_*.txt``.
