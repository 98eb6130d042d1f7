# Stoat-AMO top level (stoat_amo): the limits that the requirements fix.
# Sources: Requirements 2 (size), Targets (clocks, uncertainty, I/O budgets, layers, IR drop)
# and Exit criteria 3 (sustained rate, domain isolation), plus Requirements 3 (fixed timing).
# Port budgets count from the mean clock arrival at the block's registers: the
# neighbouring mesh stops and LLC slices are balanced to the block's insertion delay.
kind = "block"
kit = "asap7"
cells = 24000                 # ceiling: twice the top's own estimate of 12,000 cells

[limits]
ir_drop_pct = 2.5             # static drop per rail

[routing]
top_layer = "M7"              # the top routes to M7

# ---- clocks ---------------------------------------------------------------
# Fabric clock: 933 MHz in the base revision. Setup uncertainty 3% of the period, hold 8 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0718
uncertainty_ns = [0.008, 0.0322]

# Scan shift runs at 100 MHz on the fabric clock pin.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# 100 MHz reference clock for the watchdogs, asynchronous to clk.
[[timing.clock]]
name = "ref_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# ---- ports ----------------------------------------------------------------
# Driver and load for every port in every mode.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Functional mode. Each interface's budget holds for both directions of that
# interface (data and its credit or valid return).
[[timing.port]]
name = ["mreq0_*", "mreq1_*"]          # mesh request ports, west edge
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
against = "mean"

[[timing.port]]
name = ["mrsp0_*", "mrsp1_*"]          # mesh response ports, west edge
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
against = "mean"

[[timing.port]]
name = ["llcq0_*", "llcq1_*"]          # LLC request ports, east edge
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
against = "mean"

[[timing.port]]
name = ["llcr0_*", "llcr1_*"]          # LLC response ports, east edge
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]
against = "mean"

# Scan and test pins that are timed in functional mode (south edge).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
against = "mean"

# Scan shift mode: every timed port against the 10 ns shift clock.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"

# ---- goals from the bench (the top-level testbench prints FIGURE lines) ----
# Sustained run: requests accepted per cycle at the two mesh request ports.
[[goal]]
figure = "bench_req_per_cycle"
min = 1.999

# Isolation: a victim domain's completed requests per cycle while another
# domain hammers one lock, over the same figure with that domain idle.
[[goal]]
figure = "victim_ratio"
value = "bench_victim_hammer_rpc / bench_victim_alone_rpc"
min = 0.999

# Fixed timing, uncontended: mesh request accepted to LLC read request.
[[goal]]
figure = "bench_req_to_llc_cycles"
max = 9

# Fixed timing: LLC read data to mesh response.
[[goal]]
figure = "bench_llc_to_rsp_cycles"
max = 6

# Fixed timing: a line released in one cycle is granted in the next.
[[goal]]
figure = "bench_release_to_grant_cycles"
max = 1

# ---- outline (set at RTL freeze) -------------------------------------------
# Four banks and the fetch-op partition at their utilization outlines
# (4 x 10,200 + 17,000 um2) and the top's own strips, channels and ring
# (29,070 um2 in layout L3, plain channels at most 12 um) give about
# 86,870 um2. The top is a rectangle of about 1.5:1 (Targets, Outline).
[[goal]]
figure = "die_area_um2"
max = 87000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.4
max = 1.6
