# Stoat-AMO top level: sign-off settings of both revisions

# The top is read flat, about 213,000 placed cells with its partitions, so
# every tool gets three times its usual time.
patience = 3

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

# ---- allowed ----------------------------------------------------------------
# A scan step between clock branches whose capture clock arrives 15 ps or
# more after its launch clock would take a lockup latch
# (flow/hooks/scan_order.tcl). The top's layout L7 has none, and an [[allow]]
# that matches nothing fails the structure check, so none is listed; a
# layout that inserts one needs the entry back: what = "latch", names =
# ["scan_lockup_*"].

# Bits [159:130] of a mesh request flit are ignored in every flit kind
# (Stoat-AMO interface, Mesh request flits), so the ingress never reads them.
[[allow]]
what = "unread_input"
names = [
  "mreq0_flit[130]", "mreq0_flit[131]", "mreq0_flit[132]", "mreq0_flit[133]", "mreq0_flit[134]", "mreq0_flit[135]",
  "mreq0_flit[136]", "mreq0_flit[137]", "mreq0_flit[138]", "mreq0_flit[139]", "mreq0_flit[140]", "mreq0_flit[141]",
  "mreq0_flit[142]", "mreq0_flit[143]", "mreq0_flit[144]", "mreq0_flit[145]", "mreq0_flit[146]", "mreq0_flit[147]",
  "mreq0_flit[148]", "mreq0_flit[149]", "mreq0_flit[150]", "mreq0_flit[151]", "mreq0_flit[152]", "mreq0_flit[153]",
  "mreq0_flit[154]", "mreq0_flit[155]", "mreq0_flit[156]", "mreq0_flit[157]", "mreq0_flit[158]", "mreq0_flit[159]",
  "mreq1_flit[130]", "mreq1_flit[131]", "mreq1_flit[132]", "mreq1_flit[133]", "mreq1_flit[134]", "mreq1_flit[135]",
  "mreq1_flit[136]", "mreq1_flit[137]", "mreq1_flit[138]", "mreq1_flit[139]", "mreq1_flit[140]", "mreq1_flit[141]",
  "mreq1_flit[142]", "mreq1_flit[143]", "mreq1_flit[144]", "mreq1_flit[145]", "mreq1_flit[146]", "mreq1_flit[147]",
  "mreq1_flit[148]", "mreq1_flit[149]", "mreq1_flit[150]", "mreq1_flit[151]", "mreq1_flit[152]", "mreq1_flit[153]",
  "mreq1_flit[154]", "mreq1_flit[155]", "mreq1_flit[156]", "mreq1_flit[157]", "mreq1_flit[158]", "mreq1_flit[159]",
]
reason = "bits [159:130] of a mesh request flit are ignored: the head flit ends at the operand, bit 129"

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

# ---- power ----------------------------------------------------------------
# Feed points of the chip grid: the chip's M9 straps, each rail's every 43.2 um
# (VDD from x = 21.6 um, VSS from 43.2 um), cross the top's M8 supply straps,
# and every crossing of one net is a feed point. flow/power_sources.py writes
# this list from the routed top (make power-sources, then copy
# build/stoat_amo/floorplan/power_sources.toml here); make ir-report fails
# while the two differ. Power is taken at the typical corner, the default.
# Written by flow/power_sources.py: chip M9 straps every 43.2 um per rail crossing the top's M8 straps
[power]
sources.VDD = [
  ["M8", 21.6, 9.36], ["M8", 64.8, 9.36], ["M8", 108, 9.36], ["M8", 151.2, 9.36], ["M8", 194.4, 9.36], ["M8", 237.6, 9.36], ["M8", 280.8, 9.36], ["M8", 324, 9.36],
  ["M8", 21.6, 20.16], ["M8", 64.8, 20.16], ["M8", 108, 20.16], ["M8", 151.2, 20.16], ["M8", 194.4, 20.16], ["M8", 237.6, 20.16], ["M8", 280.8, 20.16], ["M8", 324, 20.16],
  ["M8", 21.6, 30.96], ["M8", 64.8, 30.96], ["M8", 108, 30.96], ["M8", 151.2, 30.96], ["M8", 194.4, 30.96], ["M8", 237.6, 30.96], ["M8", 280.8, 30.96], ["M8", 324, 30.96],
  ["M8", 21.6, 41.76], ["M8", 64.8, 41.76], ["M8", 108, 41.76], ["M8", 151.2, 41.76], ["M8", 194.4, 41.76], ["M8", 237.6, 41.76], ["M8", 280.8, 41.76], ["M8", 324, 41.76],
  ["M8", 21.6, 52.56], ["M8", 64.8, 52.56], ["M8", 108, 52.56], ["M8", 151.2, 52.56], ["M8", 194.4, 52.56], ["M8", 237.6, 52.56], ["M8", 280.8, 52.56], ["M8", 324, 52.56],
  ["M8", 21.6, 63.36], ["M8", 64.8, 63.36], ["M8", 108, 63.36], ["M8", 151.2, 63.36], ["M8", 194.4, 63.36], ["M8", 237.6, 63.36], ["M8", 280.8, 63.36], ["M8", 324, 63.36],
  ["M8", 21.6, 74.16], ["M8", 64.8, 74.16], ["M8", 108, 74.16], ["M8", 151.2, 74.16], ["M8", 194.4, 74.16], ["M8", 237.6, 74.16], ["M8", 280.8, 74.16], ["M8", 324, 74.16],
  ["M8", 21.6, 84.96], ["M8", 64.8, 84.96], ["M8", 108, 84.96], ["M8", 151.2, 84.96], ["M8", 194.4, 84.96], ["M8", 237.6, 84.96], ["M8", 280.8, 84.96], ["M8", 324, 84.96],
  ["M8", 21.6, 95.76], ["M8", 64.8, 95.76], ["M8", 108, 95.76], ["M8", 151.2, 95.76], ["M8", 194.4, 95.76], ["M8", 237.6, 95.76], ["M8", 280.8, 95.76], ["M8", 324, 95.76],
  ["M8", 21.6, 106.56], ["M8", 64.8, 106.56], ["M8", 108, 106.56], ["M8", 151.2, 106.56], ["M8", 194.4, 106.56], ["M8", 237.6, 106.56], ["M8", 280.8, 106.56], ["M8", 324, 106.56],
  ["M8", 21.6, 117.36], ["M8", 64.8, 117.36], ["M8", 108, 117.36], ["M8", 151.2, 117.36], ["M8", 194.4, 117.36], ["M8", 237.6, 117.36], ["M8", 280.8, 117.36], ["M8", 324, 117.36],
  ["M8", 21.6, 128.16], ["M8", 64.8, 128.16], ["M8", 108, 128.16], ["M8", 151.2, 128.16], ["M8", 194.4, 128.16], ["M8", 237.6, 128.16], ["M8", 280.8, 128.16], ["M8", 324, 128.16],
  ["M8", 21.6, 138.96], ["M8", 64.8, 138.96], ["M8", 108, 138.96], ["M8", 151.2, 138.96], ["M8", 194.4, 138.96], ["M8", 237.6, 138.96], ["M8", 280.8, 138.96], ["M8", 324, 138.96],
  ["M8", 21.6, 149.76], ["M8", 64.8, 149.76], ["M8", 108, 149.76], ["M8", 151.2, 149.76], ["M8", 194.4, 149.76], ["M8", 237.6, 149.76], ["M8", 280.8, 149.76], ["M8", 324, 149.76],
  ["M8", 21.6, 160.56], ["M8", 64.8, 160.56], ["M8", 108, 160.56], ["M8", 151.2, 160.56], ["M8", 194.4, 160.56], ["M8", 237.6, 160.56], ["M8", 280.8, 160.56], ["M8", 324, 160.56],
  ["M8", 21.6, 171.36], ["M8", 64.8, 171.36], ["M8", 108, 171.36], ["M8", 151.2, 171.36], ["M8", 194.4, 171.36], ["M8", 237.6, 171.36], ["M8", 280.8, 171.36], ["M8", 324, 171.36],
  ["M8", 21.6, 182.16], ["M8", 64.8, 182.16], ["M8", 108, 182.16], ["M8", 151.2, 182.16], ["M8", 194.4, 182.16], ["M8", 237.6, 182.16], ["M8", 280.8, 182.16], ["M8", 324, 182.16],
  ["M8", 21.6, 192.96], ["M8", 64.8, 192.96], ["M8", 108, 192.96], ["M8", 151.2, 192.96], ["M8", 194.4, 192.96], ["M8", 237.6, 192.96], ["M8", 280.8, 192.96], ["M8", 324, 192.96],
  ["M8", 21.6, 203.76], ["M8", 64.8, 203.76], ["M8", 108, 203.76], ["M8", 151.2, 203.76], ["M8", 194.4, 203.76], ["M8", 237.6, 203.76], ["M8", 280.8, 203.76], ["M8", 324, 203.76],
  ["M8", 21.6, 214.56], ["M8", 64.8, 214.56], ["M8", 108, 214.56], ["M8", 151.2, 214.56], ["M8", 194.4, 214.56], ["M8", 237.6, 214.56], ["M8", 280.8, 214.56], ["M8", 324, 214.56],
  ["M8", 21.6, 225.36], ["M8", 64.8, 225.36], ["M8", 108, 225.36], ["M8", 151.2, 225.36], ["M8", 194.4, 225.36], ["M8", 237.6, 225.36], ["M8", 280.8, 225.36], ["M8", 324, 225.36],
  ["M8", 21.6, 236.16], ["M8", 64.8, 236.16], ["M8", 108, 236.16], ["M8", 151.2, 236.16], ["M8", 194.4, 236.16], ["M8", 237.6, 236.16], ["M8", 280.8, 236.16], ["M8", 324, 236.16],
]
sources.VSS = [
  ["M8", 43.2, 6.16], ["M8", 86.4, 6.16], ["M8", 129.6, 6.16], ["M8", 172.8, 6.16], ["M8", 216, 6.16], ["M8", 259.2, 6.16], ["M8", 302.4, 6.16], ["M8", 345.6, 6.16],
  ["M8", 43.2, 16.96], ["M8", 86.4, 16.96], ["M8", 129.6, 16.96], ["M8", 172.8, 16.96], ["M8", 216, 16.96], ["M8", 259.2, 16.96], ["M8", 302.4, 16.96], ["M8", 345.6, 16.96],
  ["M8", 43.2, 27.76], ["M8", 86.4, 27.76], ["M8", 129.6, 27.76], ["M8", 172.8, 27.76], ["M8", 216, 27.76], ["M8", 259.2, 27.76], ["M8", 302.4, 27.76], ["M8", 345.6, 27.76],
  ["M8", 43.2, 38.56], ["M8", 86.4, 38.56], ["M8", 129.6, 38.56], ["M8", 172.8, 38.56], ["M8", 216, 38.56], ["M8", 259.2, 38.56], ["M8", 302.4, 38.56], ["M8", 345.6, 38.56],
  ["M8", 43.2, 49.36], ["M8", 86.4, 49.36], ["M8", 129.6, 49.36], ["M8", 172.8, 49.36], ["M8", 216, 49.36], ["M8", 259.2, 49.36], ["M8", 302.4, 49.36], ["M8", 345.6, 49.36],
  ["M8", 43.2, 60.16], ["M8", 86.4, 60.16], ["M8", 129.6, 60.16], ["M8", 172.8, 60.16], ["M8", 216, 60.16], ["M8", 259.2, 60.16], ["M8", 302.4, 60.16], ["M8", 345.6, 60.16],
  ["M8", 43.2, 70.96], ["M8", 86.4, 70.96], ["M8", 129.6, 70.96], ["M8", 172.8, 70.96], ["M8", 216, 70.96], ["M8", 259.2, 70.96], ["M8", 302.4, 70.96], ["M8", 345.6, 70.96],
  ["M8", 43.2, 81.76], ["M8", 86.4, 81.76], ["M8", 129.6, 81.76], ["M8", 172.8, 81.76], ["M8", 216, 81.76], ["M8", 259.2, 81.76], ["M8", 302.4, 81.76], ["M8", 345.6, 81.76],
  ["M8", 43.2, 92.56], ["M8", 86.4, 92.56], ["M8", 129.6, 92.56], ["M8", 172.8, 92.56], ["M8", 216, 92.56], ["M8", 259.2, 92.56], ["M8", 302.4, 92.56], ["M8", 345.6, 92.56],
  ["M8", 43.2, 103.36], ["M8", 86.4, 103.36], ["M8", 129.6, 103.36], ["M8", 172.8, 103.36], ["M8", 216, 103.36], ["M8", 259.2, 103.36], ["M8", 302.4, 103.36], ["M8", 345.6, 103.36],
  ["M8", 43.2, 114.16], ["M8", 86.4, 114.16], ["M8", 129.6, 114.16], ["M8", 172.8, 114.16], ["M8", 216, 114.16], ["M8", 259.2, 114.16], ["M8", 302.4, 114.16], ["M8", 345.6, 114.16],
  ["M8", 43.2, 124.96], ["M8", 86.4, 124.96], ["M8", 129.6, 124.96], ["M8", 172.8, 124.96], ["M8", 216, 124.96], ["M8", 259.2, 124.96], ["M8", 302.4, 124.96], ["M8", 345.6, 124.96],
  ["M8", 43.2, 135.76], ["M8", 86.4, 135.76], ["M8", 129.6, 135.76], ["M8", 172.8, 135.76], ["M8", 216, 135.76], ["M8", 259.2, 135.76], ["M8", 302.4, 135.76], ["M8", 345.6, 135.76],
  ["M8", 43.2, 146.56], ["M8", 86.4, 146.56], ["M8", 129.6, 146.56], ["M8", 172.8, 146.56], ["M8", 216, 146.56], ["M8", 259.2, 146.56], ["M8", 302.4, 146.56], ["M8", 345.6, 146.56],
  ["M8", 43.2, 157.36], ["M8", 86.4, 157.36], ["M8", 129.6, 157.36], ["M8", 172.8, 157.36], ["M8", 216, 157.36], ["M8", 259.2, 157.36], ["M8", 302.4, 157.36], ["M8", 345.6, 157.36],
  ["M8", 43.2, 168.16], ["M8", 86.4, 168.16], ["M8", 129.6, 168.16], ["M8", 172.8, 168.16], ["M8", 216, 168.16], ["M8", 259.2, 168.16], ["M8", 302.4, 168.16], ["M8", 345.6, 168.16],
  ["M8", 43.2, 178.96], ["M8", 86.4, 178.96], ["M8", 129.6, 178.96], ["M8", 172.8, 178.96], ["M8", 216, 178.96], ["M8", 259.2, 178.96], ["M8", 302.4, 178.96], ["M8", 345.6, 178.96],
  ["M8", 43.2, 189.76], ["M8", 86.4, 189.76], ["M8", 129.6, 189.76], ["M8", 172.8, 189.76], ["M8", 216, 189.76], ["M8", 259.2, 189.76], ["M8", 302.4, 189.76], ["M8", 345.6, 189.76],
  ["M8", 43.2, 200.56], ["M8", 86.4, 200.56], ["M8", 129.6, 200.56], ["M8", 172.8, 200.56], ["M8", 216, 200.56], ["M8", 259.2, 200.56], ["M8", 302.4, 200.56], ["M8", 345.6, 200.56],
  ["M8", 43.2, 211.36], ["M8", 86.4, 211.36], ["M8", 129.6, 211.36], ["M8", 172.8, 211.36], ["M8", 216, 211.36], ["M8", 259.2, 211.36], ["M8", 302.4, 211.36], ["M8", 345.6, 211.36],
  ["M8", 43.2, 222.16], ["M8", 86.4, 222.16], ["M8", 129.6, 222.16], ["M8", 172.8, 222.16], ["M8", 216, 222.16], ["M8", 259.2, 222.16], ["M8", 302.4, 222.16], ["M8", 345.6, 222.16],
  ["M8", 43.2, 232.96], ["M8", 86.4, 232.96], ["M8", 129.6, 232.96], ["M8", 172.8, 232.96], ["M8", 216, 232.96], ["M8", 259.2, 232.96], ["M8", 302.4, 232.96], ["M8", 345.6, 232.96],
]
