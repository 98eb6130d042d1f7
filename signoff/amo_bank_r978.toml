# Bank partition (amo_bank), 978 MHz revision: sign-off configuration
include = ["signoff/amo_bank.limits.toml", "signoff/amo_bank.common.toml"]
design = "designs/amo_bank.json"

# The revision is a timing ECO of the routed base (eco/r978_round.tcl).
[files]
synth = "build/amo_bank/synth/synth.v"
def = "build/amo_bank/final_r978/final.def"
gds = "build/amo_bank/final_r978/final.gds"

# The ECO swaps cells to their SLVT twins and nothing else, so the
# netlist's logic, every placement, the clock tree, the pins and the
# outline stay those of the base.
[frozen]
start = "build/amo_bank/final/final.def"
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
sdc = ["constraints/amo_bank.sdc", "constraints/amo_bank_r978.sdc"]
vars = { STOAT_MODE = "func", CLOCK_PERIOD_PS = "1022.5" }

[[mode]]
name = "shift"
sdc = ["constraints/amo_bank.sdc"]
vars = { STOAT_MODE = "shift", CLOCK_PERIOD_PS = "1022.5" }

# ---- port budget of the revision ------------------------------------------
[[timing.port]]
name = "bout_*"
modes = ["func"]
output_ns = [0.0, 0.650]
against = "mean"
