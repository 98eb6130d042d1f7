# Fetch-op partition (amo_fop): sign-off settings of both revisions

# ---- macros ---------------------------------------------------------------
# In-flight operands (three) and barrier counters (one).
[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["model/macros/fakeram7_256x34.sv"]

# ---- allowed ----------------------------------------------------------------
# The partition declares the whole scan interface of the Stoat-AMO
# architecture, section 5 (Clocks, reset, test). Its registers take their
# reset from the top's synchroniser, which holds the test bypass, and its
# clock gates take scan_en, so nothing inside reads test_mode.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "scan interface port kept for the partition's LEF; the reset bypass it controls lies in the top's synchroniser"

# An LLC return's tag names the in-flight entry; its top bit names the lane,
# which the port it arrives on already gives.
[[allow]]
what = "unread_input"
names = ["llcr0_tag[5]", "llcr1_tag[5]"]
reason = "the tag's top bit is the lane number, implied by the LLC port"

# ---- scan -----------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# ---- port budgets ---------------------------------------------------------
# Each budget is the time outside the partition, from the mean clock arrival,
# in the base revision (1071.8 ps, 1039.6 ps after setup uncertainty).
#
# Figures used, at SS: flop clock to output 100 ps, port buffer 30 ps on each
# side of a pin, repeated wire 0.5 ps per um, setup 30 ps. Distances from the
# architecture's first floorplan cut: u_fop 37 x 175 um on the east, lane 0
# north and lane 1 south; the crossbar strip (about 20 um) on its west; the
# response channels about 220 um long to u_rsp in the west strip; the LLC
# pins on the top's east edge behind a strip of a few um.
#
# | pins          | source and path outside                              | estimate | budget | inside |
# | linL_valid,   | u_xbar's FIFO register (100 ps), round robin and 4:1 | 455      | 540    | 500    |
# |  linL_flit    | select (250 ps), 150 um to the lane (75 ps), buffers |          |        |        |
# | linL_credit   | 150 um to u_xbar, its credit counter, setup          | 215      | 300    | 740    |
# | lrelL_*       | 150 um to u_xbar's release registers, bank decode    | 185      | 250    | 790    |
# | rspL_*        | 220 um of response channel to u_rsp, its CAS128 pair | 300      | 350    | 690    |
# |               | check and buffer space, setup                        |          |        |        |
# | rspL_credit   | u_rsp credit register, 220 um back                   | 270      | 350    | 690    |
# | llcqL_*,      | the top's 510 ps at its pins, plus the east strip's  | 540      | 550    | 490    |
# |  llcrL_*      | port buffer and a few um                             |          |        |        |
# | rst_n         | u_rst synchroniser and bypass, over 260 um           | 280      | 350    | 690    |
# | test, scan    | the top's 460 ps, then up to 175 um from the south   | 578      | 600    | 440    |
#
# linL_* carries cycle 8 of the request plan: the crossbar's FIFO register,
# round robin and select take 540 ps, and the lane's in-flight allocation and
# lane register keep 500 ps. In shift every port takes the top's 3 ns plus
# 260 um of wire: 3.2 ns. Both revisions use these budgets.

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["lin0_valid", "lin0_flit*", "lin1_valid", "lin1_flit*"]
modes = ["func"]
input_ns = [0.0, 0.540]
against = "mean"

[[timing.port]]
name = ["lin0_credit", "lin1_credit"]
modes = ["func"]
output_ns = [0.0, 0.300]
against = "mean"

[[timing.port]]
name = ["lrel0_*", "lrel1_*"]
modes = ["func"]
output_ns = [0.0, 0.250]
against = "mean"

[[timing.port]]
name = ["rsp0_*", "rsp1_*"]
modes = ["func"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]
against = "mean"

[[timing.port]]
name = ["llcq0_*", "llcq1_*", "llcr0_*", "llcr1_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.550]
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.350]
against = "mean"

[[timing.port]]
name = ["test_mode", "scan_en", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
against = "mean"
