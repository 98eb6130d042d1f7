# stoat_amo layout settings

STOAT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
STOAT_BUILD ?= $(STOAT_ROOT)/build

export DESIGN_NAME = stoat_amo
export DESIGN_NICKNAME = stoat_amo
export PLATFORM = asap7

# Design inputs: the partitions as hardened blocks, by their routed views,
# with their GDS merged into the top's
export SYNTH_NETLIST_FILES ?= $(STOAT_BUILD)/stoat_amo/synth/synth.v
export SDC_FILE = $(STOAT_ROOT)/constraints/stoat_amo.sdc
export STOAT_MODE = flow
PARTITION_VIEWS = $(STOAT_BUILD)/amo_bank/final/amo_bank $(STOAT_BUILD)/amo_fop/final/amo_fop
export ADDITIONAL_LEFS = $(addsuffix .lef,$(PARTITION_VIEWS))
export ADDITIONAL_GDS = $(STOAT_BUILD)/amo_bank/final/final.gds $(STOAT_BUILD)/amo_fop/final/final.gds
export GDS_ALLOW_EMPTY = fake.*

# Corners: slow for setup, fast for hold, each with the partitions' views
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(addsuffix _SS.lib,$(PARTITION_VIEWS))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(addsuffix _FF.lib,$(PARTITION_VIEWS))

# Floorplan: partitions at their slots, unmirrored
export FLOORPLAN_DATA = $(STOAT_BUILD)/stoat_amo/floorplan/floorplan.tcl
include $(STOAT_BUILD)/stoat_amo/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(STOAT_ROOT)/flow/hooks/macros.tcl
# Keep cells and rows 1.08 um off each macro; the platform's 10 um halo would
# close the channels and the pockets between facing SRAMs
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(STOAT_ROOT)/flow/hooks/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The pins stay where release 1.0 put them: the flow would order them
# within their regions by the top's netlist, which its synthesis on the
# partitions' views changes
export PRE_IO_PLACEMENT_TCL = $(STOAT_ROOT)/flow/hooks/pins_fixed.tcl
export PIN_POSITIONS = $(STOAT_ROOT)/flow/stoat_amo/pins_release_1_0.tcl
export POST_MACRO_PLACE_TCL = $(STOAT_ROOT)/flow/hooks/channels.tcl
export PDN_TCL = $(STOAT_ROOT)/flow/hooks/pdn_top.tcl

# Scan: three chains on clk from scan_in[20], one on ref_clk at scan_in[23]
export POST_FLOORPLAN_TCL = $(STOAT_ROOT)/flow/hooks/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(STOAT_ROOT)/flow/hooks/scan_stitch.tcl
export SCAN_CHAINS = clk 20 3 ref_clk 23 1

# Placement
export PLACE_DENSITY = 0.60
export LAYER_PARASITICS_FILE = $(STOAT_ROOT)/flow/hooks/parasitics.tcl

# Routing layers: signals to M7 over the partitions
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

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

# Final report: M8 straps need a resistance for the drop analysis
export PRE_FINAL_REPORT_TCL = $(STOAT_ROOT)/flow/hooks/final_report_rc.tcl
