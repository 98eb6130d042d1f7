# Bank partition (amo_bank): sign-off settings of both revisions

# ---- macros ---------------------------------------------------------------
# Pending queues and lock-table tags, two of each.
[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# The fetch-op partition's SRAMs: the top's bench, which tests this
# partition where it stands, instantiates them.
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
# Figures used, at SS: flop clock to output 100 ps (DFFHQNx1, 80 ps slew,
# 5 fF), port buffer 30 ps on each side of a pin, repeated wire 0.5 ps per um,
# setup 30 ps. Distances from the architecture's first floorplan cut:
# die 260 x 175 um, banks 180 x 40 um stacked between the west strip (u_ing,
# about 20 um) and the crossbar strip (about 20 um), u_fop 37 x 175 um.
#
# | pins       | source and path outside                              | estimate | budget | inside |
# | bin_*      | u_ing bus register, at most 60 um to the west edge   | 160      | 250    | 790    |
# | cfg_*      | u_ing configuration registers, broadcast over 175 um | 218      | 300    | 740    |
# | tick       | u_tick pulse register, broadcast over 175 um         | 218      | 300    | 740    |
# | bcr_credit | u_xbar credit register, at most 60 um to the east    | 160      | 250    | 790    |
# | brel_*     | u_xbar release registers, shared over 175 um         | 218      | 300    | 740    |
# | rst_n      | u_rst synchroniser and bypass, over 260 um           | 280      | 350    | 690    |
# | bdq_*      | 60 um, then u_ing's counter update (200 ps) to setup | 290      | 350    | 690    |
# | bout_*     | 60 um to u_xbar (30 ps), its FIFO's push decode and  | 560      | 860,   | 180,   |
# |            | clock-gate enable (400 ps), the gate's setup (70 ps) |          | 650    | 342    |
# |            | on a clock 60 ps ahead of the flops                  |          |        |        |
# | test, scan | the top's 460 ps, then up to 175 um from the south   | 578      | 600    | 440    |
#
# Every input is registered at the edge and every output leaves a register,
# so the inside column holds a pin, a buffer and a flop. A dispatch on bout_*
# is written into the crossbar's FIFO in the next cycle (cycle 7 of the
# request plan). The base keeps the first plan's 860 ps for bout_*, from a
# crossbar bypass to the fetch-op lane that the plan no longer has, and meets
# it; the 978 MHz revision budgets the FIFO write, 650 ps (342 ps inside at
# 1022.5 ps). Each revision's file states its bout_* budget.
# In shift every port takes the top's 3 ns plus 260 um of wire: 3.2 ns.

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["bin_*", "bcr_credit*"]
modes = ["func"]
input_ns = [0.0, 0.250]
against = "mean"

[[timing.port]]
name = ["cfg_*", "tick", "brel_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
against = "mean"

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.350]
against = "mean"

[[timing.port]]
name = "bdq_*"
modes = ["func"]
output_ns = [0.0, 0.350]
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
