# Bank partition (amo_bank), placed four times: the limits that the requirements fix.
# Sources: Requirements 2 (size) and Targets (clocks, uncertainty, layers, IR drop, SRAM power).
# The partition's port budgets follow the top's budget split and are the project's own.
kind = "block"
kit = "asap7"
cells = 42000                 # ceiling: twice the partition's estimate of 21,000 cells

[limits]
ir_drop_pct = 2.5             # static drop per rail

[routing]
top_layer = "M6"              # partitions route to M6

[power]
macro_mw.fakeregfile_128x64 = 1.5   # each pending-queue and lock-table SRAM

# Fabric clock: 933 MHz in the base revision. Setup uncertainty 3% of the period, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0718
uncertainty_ns = [0.008, 0.0322]

# Scan shift runs at 100 MHz on the same clock pin.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ---- outline (set at RTL freeze) -------------------------------------------
# Utilization 52% (Targets) of the routed bank's cells, taps and SRAMs
# (5,156 um2 in layout L2) gives a core of 9,915 um2; with the 0.54 um ring
# round the core, the die is about 10,180 um2.
[[goal]]
figure = "die_area_um2"
max = 10200
