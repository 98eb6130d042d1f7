Cell counts after synthesis
===========================

Synthesis ran on the working tree of 2026-12-22 at 22:54, before the RTL was
committed, so each figure below comes from commit "working tree". Every level
was built with ``make synth-LEVEL`` at the slow corner against the 1071.8 ps
clock. The top was built with ``amo_bank`` and ``amo_fop`` as black boxes
timed by their placed views. Cells count everything in the netlist, macros,
buffers and tie cells included. Cell area leaves the macros out.

======================  ==========  ======  ======  =======  ======  ======  ======  =========  =====
Level                   HEAD_DEPTH  Cells   Logic   Buffers  Flops   Gates   Macros  Cell um2   SLVT
======================  ==========  ======  ======  =======  ======  ======  ======  =========  =====
``amo_bank``            2           22,528  12,370  5,003    5,124   25      4       3,236.1    5.5%
``amo_fop``             2           28,762  14,815  3,695    10,109  137     4       5,062.6    6.1%
``stoat_amo`` (own)     2           24,290  10,462  4,098    9,647   76      5       4,374.8    6.9%
======================  ==========  ======  ======  =======  ======  ======  ======  =========  =====

Buffers include inverters. Gates are the instantiated ICG cells. The top's
five macros are its partition instances.

The whole block holds 4 x 22,528 + 28,762 + 24,290 = 143,164 cells, against
the architecture's estimate of about 116,000. The bank is 7% over its 21,000,
the fetch-op partition 44% over its 20,000, and the top's own logic about
twice its 12,000 (its flops alone are 9,647, most of them in the crossbar
FIFOs, the ingress buffers and the staging buffers).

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
A depth of 2 comes nearest the estimate, and it is also the depth at which a
domain can be granted in every cycle, so it stays.
