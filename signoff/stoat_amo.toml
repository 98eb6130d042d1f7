# Stoat-AMO top level: sign-off configuration
include = "signoff/stoat_amo.limits.toml"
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

# ---- macros ---------------------------------------------------------------
# The SRAMs sit inside the partitions; each needs its entry at both levels.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["model/macros/fakeram7_256x34.sv"]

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

# ---- scan -----------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# ---- crossings ------------------------------------------------------------
# Watchdog tick: u_tick toggles a ref_clk flop once per microsecond, and a
# two-flop synchroniser brings the level into clk.
[[crossing]]
scheme = "synchroniser"
from = ["u_tick.toggle$*"]
reason = "the tick toggle is a level that changes once per 1 us; u_tick.u_sync samples it in clk"

# Reset in shift: test_mode bypasses both synchronisers, so the tester drives
# every register's reset straight from the pin.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode hands rst_n straight to the registers, and the tester holds it steady while the clocks run"

# Reset in func: asynchronous assert, release through two flops per clock.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous; u_rst holds one synchroniser for clk and one for ref_clk"
