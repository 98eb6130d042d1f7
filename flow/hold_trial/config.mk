# Hold trial of the top: layout settings
#
# Takes flow/stoat_amo/config.mk as committed and changes only what the
# trial sets (mk/size.mk, make hold-trial): TRIAL_RULES=1 takes the
# estimates' parasitics from tools/parasitics_rules.tcl, calibrated to the
# extraction rules; TRIAL_MARGIN sets HOLD_SLACK_MARGIN (ps). The inputs
# (netlist, floorplan, the partitions' views) are read from STOAT_BUILD,
# which the target sets to the build that holds the layouts.
# The trials of runs/hold_margin.rst ran on release 1.0's flow (4bee96d),
# where HOLD_SLACK_MARGIN set the repair after the tree and at global route.
# Since release 1.1 it sets the repair at global route alone; the repairs
# after the tree and on the extracted routes take CTS_HOLD_SLACK_MARGIN and
# ROUTE_HOLD_SLACK_MARGIN.

STOAT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(STOAT_ROOT)/flow/stoat_amo/config.mk
ifeq ($(TRIAL_RULES),1)
export LAYER_PARASITICS_FILE = $(STOAT_ROOT)/tools/parasitics_rules.tcl
endif
export HOLD_SLACK_MARGIN = $(TRIAL_MARGIN)
