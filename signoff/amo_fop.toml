# Fetch-op partition (amo_fop), base revision at 933 MHz: sign-off configuration
include = ["signoff/amo_fop.limits.toml", "signoff/amo_fop.common.toml"]
design = "designs/amo_fop.json"

[files]
synth = "build/amo_fop/synth/synth.v"
def = "build/amo_fop/final/final.def"
gds = "build/amo_fop/final/final.gds"

# ---- modes ----------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/amo_fop.sdc"]
vars = { STOAT_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/amo_fop.sdc"]
vars = { STOAT_MODE = "shift" }
