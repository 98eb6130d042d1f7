# Layout flow: floorplan and placement of every level

LAYOUT_LEVELS := amo_bank amo_fop stoat_amo
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)
SRAM_LEFS := $(addprefix $(ASAP7_DIR)/lef/,fakeregfile_128x64.lef fakeregfile_64x64.lef fakeram7_256x34.lef)
NETLIST_amo_bank ?= $(BUILD)/amo_bank/synth/synth.v
NETLIST_amo_fop ?= $(BUILD)/amo_fop/synth/synth.v
NETLIST_stoat_amo ?= $(BUILD)/stoat_amo/synth/synth.v
netlist = $(NETLIST_$(1))
orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs_reports = $(BUILD)/$(1)/orfs/reports/asap7/$(1)/base

# The platform overwrites DONT_USE_CELLS, so it is given on the command line
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(THREADS) \
  -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc

# Remove a stage's database when one of its inputs is newer, so the flow restarts there
define redo_if_newer
	@for input in $(2); do \
	  if [ -f $(1) ] && [ $$input -nt $(1) ]; then \
	    echo "flow: $$input changed, redoing from $(notdir $(1))"; rm -f $(1); \
	  fi; \
	done
endef

.PHONY: floorplan-data place $(addprefix floorplan-,$(LAYOUT_LEVELS)) $(addprefix place-,$(LAYOUT_LEVELS))

# Size every level from its netlist; the generator rewrites only the files
# whose text changes, so a stamp marks the run
FLOORPLAN_STAMP := $(BUILD)/floorplan.stamp
floorplan-data: $(FLOORPLAN_STAMP)
$(FLOORPLAN_STAMP): flow/floorplan.py $(foreach level,$(LAYOUT_LEVELS),$(call netlist,$(level)))
	python3 flow/floorplan.py --out $(BUILD) \
	  --bank $(call netlist,amo_bank) --fop $(call netlist,amo_fop) --top $(call netlist,stoat_amo) \
	  $(addprefix --lib ,$(ASAP7_LIBS)) $(addprefix --lef ,$(SRAM_LEFS))
	touch $@

# Hand the netlist and SDC to the flow, and restart at the stage whose inputs changed
define layout_inputs
	@mkdir -p $(call orfs_results,$(1))
	@if [ ! -f $(call orfs_results,$(1))/1_2_yosys.v ] || [ $(call netlist,$(1)) -nt $(call orfs_results,$(1))/1_2_yosys.v ]; then \
	  cp $(call netlist,$(1)) $(call orfs_results,$(1))/1_2_yosys.v; rm -f $(call orfs_results,$(1))/1_synth.odb; fi
	@if [ ! -f $(call orfs_results,$(1))/1_2_yosys.sdc ] || [ constraints/$(1).sdc -nt $(call orfs_results,$(1))/1_2_yosys.sdc ]; then \
	  cp constraints/$(1).sdc $(call orfs_results,$(1))/1_2_yosys.sdc; rm -f $(call orfs_results,$(1))/1_synth.odb; fi
	$(call redo_if_newer,$(call orfs_results,$(1))/2_1_floorplan.odb,flow/$(1)/config.mk $(BUILD)/$(1)/floorplan/floorplan.tcl $(BUILD)/$(1)/floorplan/floorplan.mk flow/hooks/pins.tcl flow/hooks/scan_swap.tcl flow/hooks/parasitics.tcl)
	$(call redo_if_newer,$(call orfs_results,$(1))/2_2_floorplan_macro.odb,flow/hooks/macros.tcl flow/hooks/channels.tcl)
	$(call redo_if_newer,$(call orfs_results,$(1))/2_4_floorplan_pdn.odb,flow/hooks/pdn_partition.tcl flow/hooks/pdn_top.tcl)
	$(call redo_if_newer,$(call orfs_results,$(1))/3_2_place_iop.odb,flow/hooks/pins_fixed.tcl $(wildcard flow/$(1)/pins_*.tcl))
	$(call redo_if_newer,$(call orfs_results,$(1))/3_3_place_gp.odb,flow/hooks/scan_stitch.tcl)
endef

# Partitions: floorplan, then placement, then a DEF and a picture
define partition_rules
floorplan-$(1): $(FLOORPLAN_STAMP)
	$$(call layout_inputs,$(1))
	$$(call orfs,$(1)) floorplan

place-$(1): $(FLOORPLAN_STAMP)
	$$(call layout_inputs,$(1))
	$$(call orfs,$(1)) place
	$$(MAKE) --no-print-directory placed-outputs-$(1)
endef
$(foreach level,amo_bank amo_fop,$(eval $(call partition_rules,$(level))))

# Top: the partitions routed and their views written first
floorplan-stoat_amo: $(FLOORPLAN_STAMP) partition-views
	$(call layout_inputs,stoat_amo)
	$(call orfs,stoat_amo) floorplan

place-stoat_amo: $(FLOORPLAN_STAMP) partition-views
	$(call layout_inputs,stoat_amo)
	$(call orfs,stoat_amo) place
	$(MAKE) --no-print-directory placed-outputs-stoat_amo

# Place every level in order: the top reads the partitions' routed views
place:
	$(MAKE) --no-print-directory place-amo_bank
	$(MAKE) --no-print-directory place-amo_fop
	$(MAKE) --no-print-directory place-stoat_amo

# The top reads the routed partitions' views (mk/route.mk)
.PHONY: partition-views
partition-views: $(foreach level,amo_bank amo_fop,$(BUILD)/$(level)/final/$(level).lef)

# DEF for the early sign-off and a picture of each placed level
.PHONY: $(addprefix placed-outputs-,$(LAYOUT_LEVELS))
$(addprefix placed-outputs-,$(LAYOUT_LEVELS)): placed-outputs-%:
	@mkdir -p runs
	LEVEL=$* RESULTS=$(call orfs_results,$*) PLACED_DEF=$(BUILD)/$*/placed.def $(PNR_SCRIPT) flow/write_def.tcl
	LEVEL=$* PLACED_DEF=$(BUILD)/$*/placed.def PICTURE=runs/$*_placed.png FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl

# Hold each placed level to the floorplan and scan targets
CELL_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEFS)
.PHONY: check-floorplan $(addprefix check-floorplan-,$(LAYOUT_LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LAYOUT_LEVELS))
$(addprefix check-floorplan-,$(LAYOUT_LEVELS)): check-floorplan-%:
	python3 scripts/check_floorplan.py $* --def $(BUILD)/$*/placed.def \
	  --floorplan $(BUILD)/$*/floorplan/floorplan.tcl --config flow/$*/config.mk \
	  --chains $(call orfs_reports,$*)/scan_chains.rpt $(addprefix --lef ,$(CELL_LEFS)) \
	  $(if $(filter stoat_amo,$*),--lef $(BUILD)/amo_bank/final/amo_bank.lef --lef $(BUILD)/amo_fop/final/amo_fop.lef \
	  --congestion $(BUILD)/stoat_amo/congestion.rpt)

# Time each placed level against the base and the 978 MHz periods
.PHONY: $(addprefix placed-timing-,$(LAYOUT_LEVELS))
$(addprefix placed-timing-,$(LAYOUT_LEVELS)): placed-timing-%:
	for period in 1071.8 1022.5; do \
	  LEVEL=$* CLOCK_PERIOD_PS=$$period STOAT_MODE=func STOAT_ROOT=$(CURDIR) BUILD=$(BUILD) \
	  RESULTS=$(call orfs_results,$*) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_SCRIPT) flow/report_timing.tcl > $(BUILD)/$*/placed_timing_$$period.txt 2>&1 || exit 1; \
	  grep -E '^worst slack|^tns|^loop' $(BUILD)/$*/placed_timing_$$period.txt; done

# Route the placed top globally and hold the channels and fetch-op edges to no overflow
.PHONY: global-route-stoat_amo
global-route-stoat_amo:
	LEVEL=stoat_amo RESULTS=$(call orfs_results,stoat_amo) CONGESTION=$(BUILD)/stoat_amo/congestion.rpt \
	  $(PNR_SCRIPT) flow/global_route.tcl > $(BUILD)/stoat_amo/global_route.log 2>&1
	grep -E 'GRT-0096|GRT-0097|overflow|Total' $(BUILD)/stoat_amo/global_route.log | tail -n 12
