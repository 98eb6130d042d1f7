# Bank partition (amo_bank), base revision at 933 MHz: sign-off configuration
include = ["signoff/amo_bank.limits.toml", "signoff/amo_bank.common.toml"]
design = "designs/amo_bank.json"

[files]
synth = "build/amo_bank/synth/synth.v"
def = "build/amo_bank/final/final.def"
gds = "build/amo_bank/final/final.gds"

# ---- modes ----------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/amo_bank.sdc"]
vars = { STOAT_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/amo_bank.sdc"]
vars = { STOAT_MODE = "shift" }

# ---- port budget of the base ----------------------------------------------
[[timing.port]]
name = "bout_*"
modes = ["func"]
output_ns = [0.0, 0.860]
against = "mean"
