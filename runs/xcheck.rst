Four-state reset check of the top
=================================

The top ``stoat_amo`` was simulated as RTL in the four-state simulator, with
the SRAM models of ``model/macros`` and the clock-gate model of
``model/cells``. Every register and every SRAM word starts unknown. The
testbench ``tb/xcheck/stoat_xcheck_tb.sv`` confirms this at time 0 on
``u_tick.prescale`` and on word 0 of two SRAMs, and fails if any of them is
known. The Stoat-AMO requirements (Verification and sign-off) ask for this
check.

You repeat the runs with::

   make xcheck
   make xcheck-broken
   make xcheck XCHECK_SEED=3

Each run takes about 2 s and writes its log, file list and ``sources.txt``
under ``build/xcheck/``.

Stimulus
--------

``rst_n`` is held low from time 0 for the specification's minimum reset
length (Stoat-AMO interface, Reset). That length is at least 4 ``ref_clk``
cycles (40 ns) and 16 ``clk`` cycles, with both clocks running. ``clk`` runs
at 933 MHz (1.0718 ns) and ``ref_clk`` at 100 MHz with a phase drawn from the
seed. ``test_mode`` and ``scan_en`` are 0. During reset and for 400 cycles
after it the neighbours are idle. They send no valid and no credit, and the
data inputs (``mreqN_flit``, ``llcrN_tag``, ``llcrN_flit``) and ``scan_in``
are unknown, since the block must ignore them.

Then the bench issues mesh response credits after the block's first
``mreqN_credit``, the two LLC slice models of the main testbench start, and
12 requests are sent over both ports. These are ADD (two on one line), XOR,
SWAP, UMAX, ACQ and its REL, a CAS128 that matches and swaps, two BARRIVE
to one barrier, a BPOLL and one request with the unused opcode. The
reference model compares every answer flit, LLC command and LLC return, and
the LLC memory at the end. The check runs in the middle of every ``clk``
cycle from the end of reset until 100 cycles after the last answer.

Outputs checked
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Output
     - Judged
   * - ``mreq0_credit``, ``mreq1_credit``
     - every cycle, must be 0 or 1
   * - ``mrsp0_valid``, ``mrsp1_valid``
     - every cycle, must be 0 or 1
   * - ``llcq0_valid``, ``llcq1_valid``
     - every cycle, must be 0 or 1
   * - ``llcr0_credit``, ``llcr1_credit``
     - every cycle, must be 0 or 1
   * - ``mrspN_flit``, ``llcqN_flit``
     - data, every bit known while its valid is 1
   * - ``scan_out``
     - data, counted only, because it has no meaning in ``func``

The top has no other one-bit output, so the eight valid and credit outputs
are all of its control outputs.

Result
------

The run used commit ``c1948e9`` on 2026-12-23 (06:48 UTC), with no
uncommitted RTL (sources checksum ``fca802ea9307`` in ``sources.txt``), the
frozen RTL of ``6e007a5``. Earlier runs at 04:08 and 04:35 UTC, on the RTL
before the top registered the partitions' resets, gave the same results.

============================================  ============================
Item                                          Seed 1
============================================  ============================
``rst_n`` low                                 42.880 ns, 40 ``clk`` and
                                              4 ``ref_clk`` rising edges
Cycles checked after reset                    561 (400 idle)
Requests sent and answered                    12 of 12, 13 answer flits
Unknown control values                        0 in every output
Valid flits with unknown bits                 0
``scan_out`` known                            561 of 561 cycles
Start-state errors, model mismatches          0, 0
Verdict                                       BENCH PASS
============================================  ============================

Seeds 2, 3, 4 and 5 also gave BENCH PASS, with ``rst_n`` low for 40.7 to
44.0 ns.

Runs that must fail
-------------------

``make xcheck-broken`` runs the same bench three times and passes only if
each run ends in BENCH FAIL with a failing exit code and names its own
fault. The broken RTL is a copy under ``build/xcheck/`` made by
``tb/xcheck/break_rtl.py``, so ``rtl/`` is never changed.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Fault
     - Result
     - Caught by
   * - Reset of the mesh request port's owed-credit counter removed
     - ``mreq0_credit`` and ``mreq1_credit`` unknown in 3497 of 3500 cycles,
       from cycle 4 after reset. No request could be sent. BENCH FAIL
     - control check
   * - Bit 127 of each LLC request flit register never loaded
     - Every control output known. 13 valid ``llcqN`` flits had an unknown
       bit, which the model's comparison missed. BENCH FAIL
     - valid-flit check
   * - Every register started at 0 instead of unknown
     - 3 start-state errors. Every other check passed. BENCH FAIL
     - start-state check

All three were caught as required at the same commit and sources.

Not covered
-----------

- Mode ``shift``. In the RTL ``scan_out`` is tied low until the chains are
  stitched in layout, so the check on ``scan_out`` belongs to the netlist.
- A reset in mid-traffic, a reset with one clock stopped, and the netlist.
  This check covers only the RTL from an unknown start.
- The start-state check names three internal signals, so a rename of
  ``u_tick.prescale``, ``u_fop.u_barrier.u_counters`` or
  ``u_bank0.u_queue.u_queue_low`` stops the bench from compiling.
