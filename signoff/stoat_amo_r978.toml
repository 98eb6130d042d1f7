# Stoat-AMO top level, 978 MHz revision: sign-off configuration
include = ["signoff/stoat_amo.limits.toml", "signoff/stoat_amo.common.toml"]
design = "design.json"

# The revision is a timing ECO of the routed base (eco/r978_round.tcl) with
# the partitions' r978 layouts placed in it.
[files]
synth = "build/stoat_amo/synth/synth.v"
def = "build/stoat_amo/final_r978/final.def"
gds = "build/stoat_amo/final_r978/final.gds"

# The ECO swaps cells to their SLVT twins and nothing else, so the
# netlist's logic, every placement, the clock tree, the pins and the
# outline stay those of the base.
[frozen]
start = "build/stoat_amo/final/final.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "Stoat-AMO requirements, Late change: outlines, pins, SRAM placement, power grid and RTL stay frozen"

# At most 5% of the instances resized, swapped, added or moved in the
# revision (Stoat-AMO requirements, Late change).
[[goal]]
figure = "eco_changed_share"
value = "(cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 0.05

# The power workload runs the bench at the revision's period.
[power]
workload = "test=workload +period_ns=1.0225"

# ---- modes ----------------------------------------------------------------
# The fabric clock at 978 MHz, 1022.5 ps; scan shift stays at 100 MHz.
[[mode]]
name = "func"
sdc = ["constraints/stoat_amo.sdc", "constraints/stoat_amo_r978.sdc"]
vars = { STOAT_MODE = "func", CLOCK_PERIOD_PS = "1022.5" }

[[mode]]
name = "shift"
sdc = ["constraints/stoat_amo.sdc"]
vars = { STOAT_MODE = "shift", CLOCK_PERIOD_PS = "1022.5" }

# ---- partitions -----------------------------------------------------------
# Hardened partitions: simulated as their RTL, timed by their r978 views,
# each judged by its own r978 run.
[[macro]]
name = "amo_bank"
lef = "build/amo_bank/final_r978/amo_bank.lef"
gds = "build/amo_bank/final_r978/final.gds"
report = "build/signoff/amo_bank_r978/report.json"
lib = { slow = "build/amo_bank/final_r978/amo_bank_SS.lib", typical = "build/amo_bank/final_r978/amo_bank_TT.lib", fast = "build/amo_bank/final_r978/amo_bank_FF.lib" }

[[macro]]
name = "amo_fop"
lef = "build/amo_fop/final_r978/amo_fop.lef"
gds = "build/amo_fop/final_r978/final.gds"
report = "build/signoff/amo_fop_r978/report.json"
lib = { slow = "build/amo_fop/final_r978/amo_fop_SS.lib", typical = "build/amo_fop/final_r978/amo_fop_TT.lib", fast = "build/amo_fop/final_r978/amo_fop_FF.lib" }
