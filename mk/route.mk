# Layout flow after placement: clock tree, routing, fill, GDS and views

# Folder of the later stages under build/LEVEL. The default is the flow's own;
# a trial names another (ROUTE_WORK=orfs-trial), seeded from the placement.
ROUTE_WORK ?= orfs
ROUTE_LEVELS := amo_bank amo_fop stoat_amo
PARTITION_LEVELS := amo_bank amo_fop
route_home = $(BUILD)/$(1)/$(ROUTE_WORK)
route_results = $(call route_home,$(1))/results/asap7/$(1)/base
route_logs = $(call route_home,$(1))/logs/asap7/$(1)/base
route_reports = $(call route_home,$(1))/reports/asap7/$(1)/base
final_dir = $(BUILD)/$(1)/final
orfs_later = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call route_home,$(1)) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(THREADS)

.PHONY: $(foreach level,$(ROUTE_LEVELS),cts-$(level) grt-$(level) route-$(level) final-$(level) route-figures-$(level))
.PHONY: $(foreach level,$(PARTITION_LEVELS),views-$(level))

define route_rules
# Seed a trial folder with the placed database, keeping its time stamps
ifneq ($(ROUTE_WORK),orfs)
$(call route_results,$(1))/3_place.odb: $(call orfs_results,$(1))/3_place.odb
	@mkdir -p $$(dir $$@) $(call route_reports,$(1))
	cp -p $(call orfs_results,$(1))/3_place.odb $(call orfs_results,$(1))/3_place.sdc $$(dir $$@)
	cp -p $(call orfs_reports,$(1))/scan_chains.rpt $(call route_reports,$(1))/
endif

# Build the clock tree and repair timing behind it
$(call route_results,$(1))/4_cts.odb: $(call route_results,$(1))/3_place.odb flow/$(1)/config.mk \
  flow/hooks/cts_sram_buffers.tcl flow/hooks/post_cts.tcl flow/hooks/scan_order.tcl constraints/$(1).sdc
	$$(call orfs_later,$(1)) do-cts

# Route globally, with repair on the global routes
$(call route_results,$(1))/5_1_grt.odb: $(call route_results,$(1))/4_cts.odb flow/hooks/route_layers.tcl
	$$(call orfs_later,$(1)) do-5_1_grt

# Route in detail and fill the rows
$(call route_results,$(1))/5_route.odb: $(call route_results,$(1))/5_1_grt.odb flow/hooks/post_detail_route.tcl \
  flow/hooks/hold_eco.tcl flow/hooks/route_obstructions_off.tcl
	$$(call orfs_later,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Extract, report and stream the GDS
$(call route_results,$(1))/6_final.gds: $(call route_results,$(1))/5_route.odb
	$$(call orfs_later,$(1)) do-finish
	$$(call orfs_later,$(1)) do-gds

cts-$(1): $(call route_results,$(1))/4_cts.odb
grt-$(1): $(call route_results,$(1))/5_1_grt.odb
route-$(1): $(call route_results,$(1))/5_route.odb

# Final DEF and GDS for the sign-off, a picture, and the routed figures
# The figures have a rule of their own, so that a changed report script
# never rewrites the files that a sign-off run may be reading.
final-$(1): $(call final_dir,$(1))/final.gds $(call final_dir,$(1))/timing_func_1071.8.txt

$(call final_dir,$(1))/final.gds: $(call route_results,$(1))/6_final.gds flow/hooks/final_def.tcl
	@mkdir -p $(call final_dir,$(1))
	LEVEL=$(1) RESULTS=$(call route_results,$(1)) FINAL_DEF=$(call final_dir,$(1))/final.def \
	  $$(PNR_SCRIPT) flow/hooks/final_def.tcl
	LEVEL=$(1) PLACED_DEF=$(call final_dir,$(1))/final.def PICTURE=runs/$(1)_routed.png FLOW_HOME=$(FLOW_HOME) \
	  BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl
	cp $(call route_results,$(1))/6_final.gds $$@

$(call final_dir,$(1))/timing_func_1071.8.txt: $(call route_results,$(1))/6_final.gds constraints/$(1).sdc \
  flow/hooks/final_timing.tcl flow/hooks/eco_scope.tcl $(if $(filter stoat_amo,$(1)),$(foreach partition,$(PARTITION_LEVELS),$(BUILD)/$(partition)/final/$(partition).lef))
	$$(MAKE) --no-print-directory route-figures-$(1)

# Routed timing at SS and FF, at the base and the 978 MHz periods, the
# scope of a 978 MHz ECO, and the figures of each stage
route-figures-$(1):
	@mkdir -p $(call final_dir,$(1))
	for period in 1071.8 1022.5; do \
	  LEVEL=$(1) CLOCK_PERIOD_PS=$$$$period STOAT_MODE=func STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) \
	  RESULTS=$(call route_results,$(1)) $$(PNR_SCRIPT) flow/hooks/final_timing.tcl \
	  > $(call final_dir,$(1))/timing_func_$$$$period.txt 2>&1 || exit 1; done
	LEVEL=$(1) STOAT_MODE=shift STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) \
	  RESULTS=$(call route_results,$(1)) $$(PNR_SCRIPT) flow/hooks/final_timing.tcl \
	  > $(call final_dir,$(1))/timing_shift.txt 2>&1
	LEVEL=$(1) CLOCK_PERIOD_PS=1022.5 STOAT_MODE=func STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) \
	  RESULTS=$(call route_results,$(1)) $$(PNR_SCRIPT) flow/hooks/eco_scope.tcl \
	  > $(call final_dir,$(1))/eco_scope_1022.5.txt 2>&1
	grep -hE '^(timing|slack|clock|cells|scan_en):' $(call final_dir,$(1))/timing_*.txt
	grep -h '^eco_scope' $(call final_dir,$(1))/eco_scope_1022.5.txt | head -n 2
	grep -E 'Number of violations|Total wire length' $(call route_logs,$(1))/5_2_route.log | tail -n 3
	@for log in $(call route_logs,$(1))/[456]_*.log; do \
	  printf '%-24s %s\n' "$$$$(basename $$$$log .log)" "$$$$(grep -h '^Elapsed time' $$$$log | tail -n 1)"; done
endef
$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_rules,$(level))))

# Views of a routed partition for the top, one corner a session, so that
# each keeps its own clock-to-output; the clock port's driver stays out of
# every arc (STOAT_DRIVING_CELL empty)
define view_rules
views-$(1): $(call final_dir,$(1))/$(1).lef

$(call final_dir,$(1))/$(1).lef: $(call final_dir,$(1))/final.gds flow/hooks/final_views.tcl constraints/$(1).sdc
	for corner in SS TT FF; do \
	  LEVEL=$(1) VIEW_CORNER=$$$$corner RESULTS=$(call route_results,$(1)) VIEWS=$(call final_dir,$(1)) \
	  STOAT_ROOT=$(CURDIR) STOAT_MODE=func STOAT_DRIVING_CELL= FLOW_HOME=$(FLOW_HOME) \
	  $$(PNR_SCRIPT) flow/hooks/final_views.tcl > $(call final_dir,$(1))/views_$$$$corner.log 2>&1 || exit 1; done
endef
$(foreach level,$(PARTITION_LEVELS),$(eval $(call view_rules,$(level))))

# Floorplan picture of the routed base top for the README: the partitions'
# outlines and names, the top's own cells, the channels and the pins, with
# the layers above M5, the supply nets and the wires hidden. It reads the
# final DEF and the partitions' LEFs in place and builds nothing.
FLOORPLAN_PICTURE ?= runs/stoat_amo_floorplan.png
FLOORPLAN_PICTURE_DIR = $(BUILD)/picture
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
.PHONY: floorplan-picture
floorplan-picture:
	@mkdir -p $(FLOORPLAN_PICTURE_DIR)
	BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) FINAL_DEF=$(call final_dir,stoat_amo)/final.def \
	  PICTURE=$(FLOORPLAN_PICTURE_DIR)/floorplan_full.png LABELS=$(FLOORPLAN_PICTURE_DIR)/floorplan_labels.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/floorplan_picture.tcl \
	  > $(FLOORPLAN_PICTURE_DIR)/floorplan_picture.log 2>&1 || (tail -5 $(FLOORPLAN_PICTURE_DIR)/floorplan_picture.log; exit 1)
	$(PICTURE_PYTHON) scripts/picture_halve.py $(FLOORPLAN_PICTURE_DIR)/floorplan_full.png $(FLOORPLAN_PICTURE) \
	  --labels $(FLOORPLAN_PICTURE_DIR)/floorplan_labels.png
