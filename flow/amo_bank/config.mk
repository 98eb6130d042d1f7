# amo_bank layout settings

STOAT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
STOAT_BUILD ?= $(STOAT_ROOT)/build

export DESIGN_NAME = amo_bank
export DESIGN_NICKNAME = amo_bank
export PLATFORM = asap7

# Design inputs
export SYNTH_NETLIST_FILES ?= $(STOAT_BUILD)/amo_bank/synth/synth.v
export SDC_FILE = $(STOAT_ROOT)/constraints/amo_bank.sdc
export STOAT_MODE = flow
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners: slow for setup, fast for hold, each with the SRAM's one view
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export FLOORPLAN_DATA = $(STOAT_BUILD)/amo_bank/floorplan/floorplan.tcl
include $(STOAT_BUILD)/amo_bank/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(STOAT_ROOT)/flow/hooks/macros.tcl
# Keep cells and rows 1.08 um off each macro; the platform's 10 um halo would
# close the channels and the pockets between facing SRAMs
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(STOAT_ROOT)/flow/hooks/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(STOAT_ROOT)/flow/hooks/pdn_partition.tcl

# Scan: swap after the floorplan, stitch four chains after global placement
export POST_FLOORPLAN_TCL = $(STOAT_ROOT)/flow/hooks/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(STOAT_ROOT)/flow/hooks/scan_stitch.tcl
export SCAN_CHAINS = clk 0 4

# Placement
export PLACE_DENSITY = 0.60
export LAYER_PARASITICS_FILE = $(STOAT_ROOT)/flow/hooks/parasitics.tcl

# Routing layers: signals to M6, supply pins on M6
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Repair and runs
# Hold is repaired three times: after the tree (CTS_HOLD_SLACK_MARGIN, below),
# at global route (HOLD_SLACK_MARGIN) and on the extracted routes
# (ROUTE_HOLD_SLACK_MARGIN), whose view alone matches sign-off's within a few
# ps. The estimates before it put clock arrivals up to 12 ps off, in either
# direction, so the earlier repairs take little margin beyond the SDC's
# uncertainty, and the last one takes what is measured from its view to
# sign-off's. Just under 0 at global route, the repair mends misses only and
# pads no end that meets hold.
export HOLD_SLACK_MARGIN ?= -0.1
export SKIP_CTS_REPAIR_TIMING = 1
export SKIP_REPORT_METRICS = 1
export NUM_CORES = 8
export OR_SEED = 1

# Clock tree
# Each SRAM gets a clock buffer first, so that the builder balances it with
# the flops. The skew bound keeps the builder from spending skew on timing,
# and the slew aim at the slow corner keeps the sign-off's 60 ps at TT. LVT
# buffers took the bank's insertion at SS from 290 to 230 ps.
export PRE_CTS_TCL = $(STOAT_ROOT)/flow/hooks/cts_sram_buffers.tcl
export CTS_ARGS = -max_skew 40 -max_slew 60 -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Repair after the tree
# The SDC is read again with the tree built. SDC_FILE is unset by then.
export POST_CTS_TCL = $(STOAT_ROOT)/flow/hooks/post_cts.tcl
# The chains are threaded again along the tree before repair; a step whose
# capture clock arrives SCAN_LOCKUP_PS or more after its launch clock takes
# a lockup latch
export SCAN_ORDER_TCL = $(STOAT_ROOT)/flow/hooks/scan_order.tcl
export SCAN_LOCKUP_PS ?= 15
export CTS_HOLD_SLACK_MARGIN ?= 5
export STOAT_SDC_FILE = $(STOAT_ROOT)/constraints/$(DESIGN_NAME).sdc

# Routing, with no antenna repair, since ASAP7 has no antenna rules
export PRE_GLOBAL_ROUTE_TCL = $(STOAT_ROOT)/flow/hooks/route_layers.tcl
# Hold is repaired once more on the extracted routes, before the SRAM pins'
# obstructions come off
export POST_DETAIL_ROUTE_TCL = $(STOAT_ROOT)/flow/hooks/post_detail_route.tcl
export ROUTE_HOLD_SLACK_MARGIN ?= 5
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
