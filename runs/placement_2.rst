Placement after the crossbar stage and the credit change
========================================================

Every level was synthesized and placed again at commit ``f9d9140`` (the top
at ``4b37104``, whose RTL is the same) with ``make synth-LEVEL``,
``make place-LEVEL``, ``make placed-timing-LEVEL`` and
``make global-route-stoat_amo``, 8 threads. Timing is read as in the first
placement (``runs/placement.rst``): SS, the sign-off SDC in mode ``func``,
estimated wires, ideal clocks, before any timing repair.

Cause and fix
-------------

The first placement missed the stage's target at the top by 69 ps. Its worst
path ran from a bank's dispatch register through about 35 cells of round
robin, FIFO bypass and credit logic and a select of 140 bits into the
fetch-op lane register (-123.4 ps). The crossbar now writes every dispatch
into its (bank, lane) FIFO and arbitrates from registered state only, which
costs one cycle: request to LLC read is now 9 cycles, the limit. That made
the bank's credit round trip 5 cycles, so the dispatch credits per (bank,
lane) went from 3 to 5. The ingress admission now works from per-(bank,
domain) room registers.

Results
-------

+------------+--------+--------+---------------+------------------+------------------+
| level      | cells  | taps   | utilization   | WNS / TNS (ps)   | WNS / TNS (ps)   |
|            | placed |        |               | at 1071.8 ps     | at 1022.5 ps     |
+============+========+========+===============+==================+==================+
| amo_bank   | 24,616 | 1,603  | 51.3% (52%)   | -53.6 / -757.6   | -101.4 / -4,265  |
+------------+--------+--------+---------------+------------------+------------------+
| amo_fop    | 32,551 | 3,196  | 53.4% (54%)   | +73.5 / 0        | +25.7 / 0        |
+------------+--------+--------+---------------+------------------+------------------+
| stoat_amo  | 44,029 | 6,171  | 77.4%         | -19.0 / -19.0    | -66.8 / -443.4   |
+------------+--------+--------+---------------+------------------+------------------+

Placed cells include the SRAMs and, at the top, the five partitions. The
top's die is 352.08 x 233.28 um (1.51:1). Its trial global route has no
overflow in any gcell, so none at the fetch-op edges or in the two response
channels (design review B1, B2). ``scripts/check_floorplan.py`` passes on
all three levels. The scan chains hold 1,281 or 1,282 flops in each bank
chain, 2,737 or 2,738 in each fetch-op chain, 4,089 or 4,090 in each of the
top's three ``clk`` chains and 9 in its ``ref_clk`` chain.

Every level is now within the stage's target of -54 ps at 1071.8 ps, the
bank by 0.4 ps. The worst path of the top has moved into the ingress::

   u_ing.notice_domain[1][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   46.5
   ... 33 cells, two full adders ...
   u_ing.u_answer.write_pointer[1]$_DFF_P_/D                 1034.3
   data required                                              967.5
   slack                                                      -66.8 at 1022.5 ps

The crossbar path into ``u_fop/lin0_flit`` no longer appears among the worst
paths. The bank's loop paths (design review B3) at 1071.8 ps and 1022.5 ps:

=================================  ===========  ===========
loop path                          1071.8 ps    1022.5 ps
=================================  ===========  ===========
valid bits to way allocation       +101.5       +53.7
valid bits to grant                +60.0        +12.2
registered hit to grant            +245.5       +197.7
valid bits to hit update           +117.6       +69.8
registered hit to dispatch         +138.8       +91.0
=================================  ===========  ===========

The bank's worst path (-53.6 ps) runs from the valid bits through the grant
and the 8:1 select into the dispatch register, outside the loop. Timing
repair after the clock tree is expected to recover it, as it did in the
routed trial (``runs/amo_bank_route_trial.rst``: +20.3 ps).

Not checked here: hold, the clock tree, routing, IR drop.

Third placement of the top (P3)
-------------------------------

The top was synthesized and placed again at commit ``c1b8b6a``, with the
ingress counter updates precomputed for every admission outcome (32,232
cells of its own). Its trial global route again has no overflow. Timing
got worse, on a path that had met before::

   u_fop/rsp1_valid (amo_fop)                                  149.6
   load_slew16375 ... load_slew16379 (BUFx2, the wire west)    568.2
   ... second_ready, send_lane, 4 full adders ...
   u_rsp.g_lane[1].u_lane.count[3]$_DFF_P_/D                  1151.9
   slack                                   -152.8 at 1071.8 ps, -200.6 at 1022.5 ps

The response from lane 1 crosses about 250 um from the fetch-op partition's
west edge to the response strip, and ``u_rsp`` uses its valid bit in the
same cycle to decide whether a CAS128 pair may leave ("the second flit is
arriving"). In P2 the placer happened to put that logic nearer; here it did
not. The cause is the RTL: the long-haul input must only be registered
first. The fix is to drop the same-cycle term, which keeps the 6-cycle limit
only if the fetch-op partition sends a CAS128's first flit when it holds
credits for both, so that the second always follows in the next cycle. That
change, in both ``amo_fop_response`` and ``stoat_rsp_lane``, is open. The
figures of P2 (commit ``4b37104``) stand for the stage's target; at
``c1b8b6a`` the top misses it by 99 ps.
