Cell counts after synthesis
===========================

The first synthesis ran on the working tree of 2026-12-22 at 22:54, before
the RTL was committed (the RTL of commits ``80f9b32``, ``9adc1d9`` and
``c9d461c``). The second ran at commit ``f9d9140`` (the top at ``4b37104``,
same RTL), after the crossbar stage, the LLC flit pairing and the credit
change. Every level was built with ``make synth-LEVEL`` at the slow corner
against the 1071.8 ps clock. The top was built with ``amo_bank`` and
``amo_fop`` as black boxes timed by their placed views. Cells count
everything in the netlist, macros, buffers and tie cells included. Cell area
leaves the macros out.

======================  ======  ======  ======  =======  ======  ======  ======  =========  =====
Level                   Run     Cells   Logic   Buffers  Flops   Gates   Macros  Cell um2   SLVT
======================  ======  ======  ======  =======  ======  ======  ======  =========  =====
``amo_bank``            first   22,528  12,370  5,003    5,124   25      4       3,236.1    5.5%
``amo_fop``             first   28,762  14,815  3,695    10,109  137     4       5,062.6    6.1%
``stoat_amo`` (own)     first   24,290  10,462  4,098    9,647   76      5       4,374.8    6.9%
``amo_bank``            second  22,494  12,112  5,225    5,126   25      4       3,224.6    5.2%
``amo_fop``             second  29,065  14,227  3,728    10,951  153     4       5,178.4    4.9%
``stoat_amo`` (own)     second  31,428  14,474  4,572    12,283  92      5       5,658.3    2.7%
======================  ======  ======  ======  =======  ======  ======  ======  =========  =====

Buffers include inverters. Gates are the instantiated ICG cells. The top's
five macros are its partition instances.

In the second run the whole block holds 4 x 22,494 + 29,065 + 31,428 =
150,469 cells, against the architecture's estimate of about 116,000. The
bank is 7% over its 21,000, the fetch-op partition 45% over its 20,000 and
the top's own logic 2.6 times its 12,000. Flops explain most of it: the
package's buffer depths, each sized for one flit per cycle over its credit
loop, fix about 12,000 flops at the top (crossbar FIFOs of 5 places per
(bank, lane), ingress and staging buffers, response buffers), and most of
the fetch-op partition's 10,951 flops are its in-flight headers, its two
16-place LLC command queues and its return and answer buffers. No
function was cut or padded to meet the estimates. The top's own count is
over the 24,000 cells of its locked planned size, within the size check's
allowance of 1.5 times that.

Head-buffer depth
-----------------

Only ``amo_bank`` depends on ``HEAD_DEPTH``. Each trial synthesized the bank
from a copy of the package with the depth changed, kept in the build folder,
with the same RTL and settings::

    make synth-amo_bank SYNTH_DIR=build/amo_bank/depth/N \
      STOAT_PACKAGE=build/amo_bank/depth/stoat_pkg_depthN.sv

==========  ======  ======  =======  =====  =========  ===================
HEAD_DEPTH  Cells   Logic   Buffers  Flops  Cell um2   Against 21,000
==========  ======  ======  =======  =====  =========  ===================
1           17,146  9,195   3,940    3,980  2,484.3    -18%
2           22,528  12,370  5,003    5,124  3,236.1    +7%
3           27,800  15,008  6,493    6,268  4,004.5    +32%
4           32,952  17,943  7,566    7,412  4,749.0    +57%
==========  ======  ======  =======  =====  =========  ===================

Each entry of head buffer adds about 5,300 cells and 1,144 flops to a bank.
A depth of 2 comes nearest the estimate, so it stays. The trials ran on the
first run's RTL. With a depth of 2 a domain is granted about every other
cycle in one bank, because a head entry takes 4 cycles to refill, and with
a depth of 1 about one cycle in four.
