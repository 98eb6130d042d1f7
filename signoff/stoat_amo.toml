# Stoat-AMO top level, base revision at 933 MHz: sign-off configuration
include = ["signoff/stoat_amo.limits.toml", "signoff/stoat_amo.common.toml"]
design = "design.json"

[files]
synth = "build/stoat_amo/synth/synth.v"
def = "build/stoat_amo/final/final.def"
gds = "build/stoat_amo/final/final.gds"

# ---- modes ----------------------------------------------------------------
# One SDC for both modes; STOAT_MODE picks clocks and case analysis.
[[mode]]
name = "func"
sdc = ["constraints/stoat_amo.sdc"]
vars = { STOAT_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/stoat_amo.sdc"]
vars = { STOAT_MODE = "shift" }

# ---- partitions -----------------------------------------------------------
# Hardened partitions: simulated as their RTL, timed by their own views.
[[macro]]
name = "amo_bank"
lef = "build/amo_bank/final/amo_bank.lef"
gds = "build/amo_bank/final/final.gds"
lib = { slow = "build/amo_bank/final/amo_bank_SS.lib", typical = "build/amo_bank/final/amo_bank_TT.lib", fast = "build/amo_bank/final/amo_bank_FF.lib" }

[[macro]]
name = "amo_fop"
lef = "build/amo_fop/final/amo_fop.lef"
gds = "build/amo_fop/final/final.gds"
lib = { slow = "build/amo_fop/final/amo_fop_SS.lib", typical = "build/amo_fop/final/amo_fop_TT.lib", fast = "build/amo_fop/final/amo_fop_FF.lib" }
