# 978 MHz revision: a timing ECO round on each level's routed base

# Each round reads the base's routed database and writes the revision's
# under the flow variant r978, then the flow streams its GDS. The
# partitions come first, since the top is timed on their r978 views and
# takes their r978 GDS.
ECO_VARIANT := r978
ECO_PERIOD_PS := 1022.5
ECO_SETUP_MARGIN := 5
# The top times its paths into and out of the partitions on their Liberty
# views, which put the worst flat path of the revision (llcr0_valid into
# u_fop's return register) 8.9 ps better than flat timing does (+5.1 ps on
# the views, -3.8 ps flat, layout L6). The top's round therefore swaps the
# paths within 15 ps, which covers that gap.
ECO_SETUP_MARGIN_stoat_amo := 15
eco_margin = $(or $(ECO_SETUP_MARGIN_$(1)),$(ECO_SETUP_MARGIN))
eco_results = $(BUILD)/$(1)/$(ROUTE_WORK)/results/asap7/$(1)/$(ECO_VARIANT)
eco_final = $(BUILD)/$(1)/final_$(ECO_VARIANT)
eco_sdc = constraints/$(1).sdc $(wildcard constraints/$(1)_$(ECO_VARIANT).sdc)
eco_partition_views = $(foreach partition,$(PARTITION_LEVELS),$(call eco_final,$(partition))/$(partition).lef)
eco_partition_gds = $(foreach partition,$(PARTITION_LEVELS),$(call eco_final,$(partition))/final.gds)

.PHONY: eco $(foreach level,$(ROUTE_LEVELS),eco-$(level) eco-figures-$(level))

eco: $(foreach level,$(ROUTE_LEVELS),eco-$(level))

define eco_rules
eco-$(1): $(call eco_final,$(1))/final.gds $(call eco_final,$(1))/timing_func_$(ECO_PERIOD_PS).txt \
  $(if $(filter stoat_amo,$(1)),,$(call eco_final,$(1))/$(1).lef)

# Run the round on the base's routed database
# The round moves no cell and changes no wire, so the base's SPEF serves.
$(call eco_results,$(1))/6_final.odb: $(call route_results,$(1))/6_final.odb eco/r978_round.tcl \
  $(call eco_sdc,$(1)) $(if $(filter stoat_amo,$(1)),$(eco_partition_views))
	@mkdir -p $(call eco_results,$(1)) $(subst /results/,/logs/,$(call eco_results,$(1))) \
	  $(subst /results/,/reports/,$(call eco_results,$(1)))
	LEVEL=$(1) BASE=$(call route_results,$(1)) OUT=$(call eco_results,$(1)) SDC_FILES="$(call eco_sdc,$(1))" \
	  CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) STOAT_MODE=func ECO_SETUP_MARGIN=$(call eco_margin,$(1)) \
	  PARTITION_VIEWS=final_$(ECO_VARIANT) STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) \
	  $$(PNR_SCRIPT) eco/r978_round.tcl > $(call eco_results,$(1))/eco_round.log 2>&1 \
	  || { tail -n 20 $(call eco_results,$(1))/eco_round.log; exit 1; }
	grep -h '^eco:' $(call eco_results,$(1))/eco_round.log
	cp $(call route_results,$(1))/6_final.spef $(call eco_results,$(1))/6_final.spef

# Stream the revision's GDS, with the partitions' r978 GDS at the top
$(call eco_results,$(1))/6_final.gds: $(call eco_results,$(1))/6_final.odb \
  $(if $(filter stoat_amo,$(1)),$(eco_partition_gds))
	$$(call orfs_later,$(1)) FLOW_VARIANT=$(ECO_VARIANT) \
	  $(if $(filter stoat_amo,$(1)),ADDITIONAL_GDS="$(eco_partition_gds)") do-gds

# Final DEF, GDS and the figures of the revision
$(call eco_final,$(1))/final.gds: $(call eco_results,$(1))/6_final.gds
	@mkdir -p $(call eco_final,$(1))
	cp $(call eco_results,$(1))/6_final.def $(call eco_final,$(1))/final.def
	cp $(call eco_results,$(1))/eco_changes.txt $(call eco_final,$(1))/
	cp $(call eco_results,$(1))/6_final.gds $$@

$(call eco_final,$(1))/timing_func_$(ECO_PERIOD_PS).txt: $(call eco_final,$(1))/final.gds flow/hooks/final_timing.tcl
	$$(MAKE) --no-print-directory eco-figures-$(1)

eco-figures-$(1):
	LEVEL=$(1) CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) STOAT_MODE=func EXTRA_SDC="$(wildcard constraints/$(1)_$(ECO_VARIANT).sdc)" \
	  PARTITION_VIEWS=final_$(ECO_VARIANT) STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) \
	  RESULTS=$(call eco_results,$(1)) $$(PNR_SCRIPT) flow/hooks/final_timing.tcl \
	  > $(call eco_final,$(1))/timing_func_$(ECO_PERIOD_PS).txt 2>&1
	LEVEL=$(1) STOAT_MODE=shift PARTITION_VIEWS=final_$(ECO_VARIANT) STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  BUILD=$(BUILD) RESULTS=$(call eco_results,$(1)) $$(PNR_SCRIPT) flow/hooks/final_timing.tcl \
	  > $(call eco_final,$(1))/timing_shift.txt 2>&1
	grep -hE '^(timing|slack|clock|cells):' $(call eco_final,$(1))/timing_*.txt
	head -n 1 $(call eco_final,$(1))/eco_changes.txt
endef
$(foreach level,$(ROUTE_LEVELS),$(eval $(call eco_rules,$(level))))

# Views of a partition's r978 layout for the top, one corner a session
define eco_view_rules
$(call eco_final,$(1))/$(1).lef: $(call eco_final,$(1))/final.gds flow/hooks/final_views.tcl constraints/$(1).sdc
	for corner in SS TT FF; do \
	  LEVEL=$(1) VIEW_CORNER=$$$$corner RESULTS=$(call eco_results,$(1)) VIEWS=$(call eco_final,$(1)) \
	  STOAT_ROOT=$(CURDIR) STOAT_MODE=func CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) STOAT_DRIVING_CELL= FLOW_HOME=$(FLOW_HOME) \
	  $$(PNR_SCRIPT) flow/hooks/final_views.tcl > $(call eco_final,$(1))/views_$$$$corner.log 2>&1 || exit 1; done
endef
$(foreach level,$(PARTITION_LEVELS),$(eval $(call eco_view_rules,$(level))))

# Flat timing of the revision across the hierarchy, at each corner, with the
# ten worst setup endpoints of each run
ECO_FLAT_DIR := $(BUILD)/stoat_amo/flat_$(ECO_VARIANT)
.PHONY: eco-flat-timing
eco-flat-timing:
	@mkdir -p $(ECO_FLAT_DIR)
	@echo "revision $$(git rev-parse --short HEAD) date $$(date -u +%Y-%m-%dT%H:%MZ)" > $(ECO_FLAT_DIR)/revision.txt
	for corner in SS TT FF; do \
	  CORNER=$$corner STOAT_MODE=func CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) TIMED_LEVEL=stoat_amo RESULTS_VARIANT=$(ECO_VARIANT) \
	  EXTRA_SDC=constraints/stoat_amo_$(ECO_VARIANT).sdc BUILD=$(BUILD) ROUTE_WORK=$(ROUTE_WORK) STOAT_ROOT=$(CURDIR) \
	  FLOW_HOME=$(FLOW_HOME) CLOCK_DUMP=$(ECO_FLAT_DIR)/clock_func_$(ECO_PERIOD_PS)_$${corner}_stoat_amo.txt \
	  $(PNR_SCRIPT) flow/flat_timing.tcl > $(ECO_FLAT_DIR)/timing_func_$(ECO_PERIOD_PS)_$${corner}_stoat_amo.log 2>&1 \
	  || { tail -n 5 $(ECO_FLAT_DIR)/timing_func_$(ECO_PERIOD_PS)_$${corner}_stoat_amo.log; exit 1; }; done
	@grep -HE '^(slack|worst):' $(ECO_FLAT_DIR)/timing_*.log | sed 's|^$(ECO_FLAT_DIR)/||'

# Flat timing of the revision in both modes at each corner: the top flat and
# each partition alone, as mk/hierarchy.mk does for the base, so that the
# clock tree report can compose and compare them
ECO_FLAT_MODES := func shift
ECO_FLAT_CORNERS := SS TT FF
ECO_FLAT_DESIGNS := stoat_amo amo_bank amo_fop
ECO_FLAT_LEFS := $(addprefix $(ASAP7_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef) $(SRAM_LEFS) \
  $(foreach level,$(PARTITION_LEVELS),$(call eco_final,$(level))/$(level).lef)

# Time one design of the revision at one corner ($(2)) and mode ($(1))
define eco_flat_run
	CORNER=$(2) STOAT_MODE=$(1) CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) TIMED_LEVEL=$(3) RESULTS_VARIANT=$(ECO_VARIANT) \
	  EXTRA_SDC=constraints/$(3)_$(ECO_VARIANT).sdc BUILD=$(BUILD) ROUTE_WORK=$(ROUTE_WORK) STOAT_ROOT=$(CURDIR) \
	  FLOW_HOME=$(FLOW_HOME) CLOCK_DUMP=$(ECO_FLAT_DIR)/clock_$(1)_$(ECO_PERIOD_PS)_$(2)_$(3).txt \
	  $(PNR_SCRIPT) flow/flat_timing.tcl > $(ECO_FLAT_DIR)/timing_$(1)_$(ECO_PERIOD_PS)_$(2)_$(3).log 2>&1 \
	  || { tail -n 5 $(ECO_FLAT_DIR)/timing_$(1)_$(ECO_PERIOD_PS)_$(2)_$(3).log; exit 1; }
endef

.PHONY: eco-flat-modes eco-clock-report eco-flat-paths eco-path-triage eco-path-triage-check ir-r978

eco-flat-modes:
	@mkdir -p $(ECO_FLAT_DIR)
	@echo "revision $$(git rev-parse --short HEAD) date $$(date -u +%Y-%m-%dT%H:%MZ)" > $(ECO_FLAT_DIR)/revision_modes.txt
	$(foreach mode,$(ECO_FLAT_MODES),$(foreach corner,$(ECO_FLAT_CORNERS),$(foreach design,$(ECO_FLAT_DESIGNS),\
	  $(call eco_flat_run,$(mode),$(corner),$(design))$(flat_newline))))
	@grep -HE '^(slack|tns)' $(ECO_FLAT_DIR)/timing_*_stoat_amo.log | sed 's|^$(ECO_FLAT_DIR)/||'

# Report the revision's clock tree, Vt share and utilization from its dumps
eco-clock-report:
	python3 scripts/clock_tree_report.py \
	  $(foreach mode,$(ECO_FLAT_MODES),$(foreach corner,$(ECO_FLAT_CORNERS),$(foreach design,$(ECO_FLAT_DESIGNS),\
	  --dump $(ECO_FLAT_DIR)/clock_$(mode)_$(ECO_PERIOD_PS)_$(corner)_$(design).txt))) \
	  $(foreach level,$(PARTITION_LEVELS),--own $(level)=$(call eco_final,$(level))/timing_func_$(ECO_PERIOD_PS).txt) \
	  $(foreach level,$(ROUTE_LEVELS),--netlist $(level)=$(call eco_results,$(level))/6_final.v \
	  --def $(level)=$(call eco_results,$(level))/6_final.def) \
	  $(addprefix --lef ,$(ECO_FLAT_LEFS)) --floorplan $(BUILD)/stoat_amo/floorplan/floorplan.tcl \
	  --out $(ECO_FLAT_DIR)/clock_tree_report.txt

# Write the path reports of the flat revision: setup at SS in mode func,
# hold at FF in both modes
ECO_PATH_RUNS := func:SS:setup func:FF:hold shift:FF:hold
eco_path_report = $(ECO_FLAT_DIR)/paths_$(1)_$(ECO_PERIOD_PS)_$(2)_$(3).rpt
eco-flat-paths:
	@mkdir -p $(ECO_FLAT_DIR)
	@echo "revision $$(git rev-parse --short HEAD) date $$(date -u +%Y-%m-%dT%H:%MZ)" > $(ECO_FLAT_DIR)/revision_paths.txt
	$(foreach run,$(ECO_PATH_RUNS),$(foreach mode,$(word 1,$(subst :, ,$(run))),$(foreach corner,$(word 2,$(subst :, ,$(run))),\
	  $(foreach check,$(word 3,$(subst :, ,$(run))),\
	  CORNER=$(corner) STOAT_MODE=$(mode) CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) TIMED_LEVEL=stoat_amo RESULTS_VARIANT=$(ECO_VARIANT) \
	  EXTRA_SDC=constraints/stoat_amo_$(ECO_VARIANT).sdc BUILD=$(BUILD) ROUTE_WORK=$(ROUTE_WORK) STOAT_ROOT=$(CURDIR) \
	  FLOW_HOME=$(FLOW_HOME) PATH_CHECK=$(check) PATH_REPORT=$(call eco_path_report,$(mode),$(corner),$(check)) \
	  $(PNR_SCRIPT) flow/flat_paths.tcl > $(ECO_FLAT_DIR)/paths_$(mode)_$(ECO_PERIOD_PS)_$(corner)_$(check).log 2>&1 \
	  || { tail -n 5 $(ECO_FLAT_DIR)/paths_$(mode)_$(ECO_PERIOD_PS)_$(corner)_$(check).log; exit 1; }$(flat_newline)))))

# Triage the path reports: the ten worst distinct setup paths, the worst
# setup inside each level and the worst hold in each mode
ECO_TRIAGE_INPUTS = --setup $(call eco_path_report,func,SS,setup) \
  --hold $(call eco_path_report,func,FF,hold) --hold $(call eco_path_report,shift,FF,hold)
eco-path-triage:
	python3 scripts/path_triage.py $(ECO_TRIAGE_INPUTS) --rows 10 --out $(ECO_FLAT_DIR)/path_triage.txt

# See the triage fail on bad reports: a garbled path row, a missing section,
# and a report that is missing
ECO_TRIAGE_CHECK_DIR := $(ECO_FLAT_DIR)/triage_check
eco-path-triage-check:
	@mkdir -p $(ECO_TRIAGE_CHECK_DIR)
	sed '0,/ (SDFHx1_ASAP7_75t_L)$$/s//SDFHx1_ASAP7_75t_L/' $(call eco_path_report,func,SS,setup) \
	  > $(ECO_TRIAGE_CHECK_DIR)/garbled.rpt
	sed '/^flat_paths: section level_setup u_fop$$/,/^flat_paths: end level_setup u_fop$$/d' \
	  $(call eco_path_report,func,SS,setup) > $(ECO_TRIAGE_CHECK_DIR)/no_section.rpt
	rm -f $(ECO_TRIAGE_CHECK_DIR)/missing.rpt
	@for name in garbled no_section missing; do \
	  python3 scripts/path_triage.py --setup $(ECO_TRIAGE_CHECK_DIR)/$$name.rpt \
	    --hold $(call eco_path_report,func,FF,hold) --hold $(call eco_path_report,shift,FF,hold) \
	    --rows 10 --out $(ECO_TRIAGE_CHECK_DIR)/$$name.txt > $(ECO_TRIAGE_CHECK_DIR)/$$name.log 2>&1; \
	  status=$$?; head -n 2 $(ECO_TRIAGE_CHECK_DIR)/$$name.log; \
	  if [ $$status -ne 2 ]; then echo "eco-path-triage-check: $$name exited $$status, not 2"; exit 1; fi; \
	  echo "eco-path-triage-check: $$name exited 2 as it should"; \
	done

# Static IR drop of the revision's layouts, as ir-report does for the base:
# each level's r978 database at the revision's period, the top with each
# partition's power from its own r978 analysis, then added end to end
ECO_IR_HOME := $(BUILD)/r978-figures/ir
define eco_ir_level
	@mkdir -p $(ECO_IR_HOME)/$(1)
	LEVEL=$(1) IR_CORNER=$(IR_CORNER) IR_ACTIVITY=$(IR_ACTIVITY) SRAM_POWER_MW=$(SRAM_POWER_MW) \
	  CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) IR_OUT=$(ECO_IR_HOME)/$(1) IR_HOME=$(ECO_IR_HOME) \
	  IR_SOURCES=$(POWER_SOURCES_DIR)/power_sources.csv RESULTS=$(call eco_results,$(1)) FLOW_HOME=$(FLOW_HOME) \
	  BUILD=$(BUILD) STOAT_ROOT=$(CURDIR) \
	  $(PNR_SCRIPT) flow/ir_drop.tcl > $(ECO_IR_HOME)/$(1)/log.txt 2>&1 || (tail -20 $(ECO_IR_HOME)/$(1)/log.txt; exit 1)
	@cat $(ECO_IR_HOME)/$(1)/summary.txt
endef
ir-r978: THREADS = $(IR_THREADS)
ir-r978: power-sources
	$(call eco_ir_level,amo_bank)
	$(call eco_ir_level,amo_fop)
	$(call eco_ir_level,stoat_amo)
	python3 scripts/ir_end_to_end.py --top $(ECO_IR_HOME)/stoat_amo \
	  --partition $(ECO_IR_HOME)/amo_bank --partition $(ECO_IR_HOME)/amo_fop \
	  --supply 0.7 --limit-pct $(IR_LIMIT_PCT) \
	  --sources $(POWER_SOURCES_DIR)/power_sources.csv --config signoff/stoat_amo.common.toml \
	  --out $(ECO_IR_HOME)/end_to_end.txt

# Stand-in for the sign-off's frozen check where a revision's layout equals
# its start: when a level's round changes no instance, its r978 DEF must be
# byte-equal to the base's and its change list empty. Fails otherwise.
# ECO_UNCHANGED_BASE, _REV and _LIST name other files, for its bad inputs.
.PHONY: $(addprefix eco-unchanged-,$(ROUTE_LEVELS))
$(addprefix eco-unchanged-,$(ROUTE_LEVELS)): eco-unchanged-%:
	cmp $(or $(ECO_UNCHANGED_BASE),$(BUILD)/$*/final/final.def) $(or $(ECO_UNCHANGED_REV),$(call eco_final,$*)/final.def)
	@changes=$$(grep -c '^swapped' $(or $(ECO_UNCHANGED_LIST),$(call eco_final,$*)/eco_changes.txt)); \
	if [ "$$changes" -ne 0 ]; then echo "eco-unchanged: $$changes changed instances listed"; exit 1; fi
	@echo "eco-unchanged: $* r978 DEF equals the base's ($$(sha256sum < $(or $(ECO_UNCHANGED_REV),$(call eco_final,$*)/final.def) | cut -c1-12)), no instance changed"

# Setup slack of the bank's REL compare and its pending-clear bypass, on the
# routed base at 1071.8 ps and on the r978 layout at 1022.5 ps
.PHONY: release-compare-timing
release-compare-timing:
	LEVEL=amo_bank RESULTS=$(call route_results,amo_bank) CLOCK_PERIOD_PS=1071.8 STOAT_MODE=func \
	  STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) $(PNR_SCRIPT) flow/release_compare_timing.tcl \
	  > $(BUILD)/amo_bank/release_compare_base.txt 2>&1 || (tail -5 $(BUILD)/amo_bank/release_compare_base.txt; exit 1)
	LEVEL=amo_bank RESULTS=$(call eco_results,amo_bank) CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) STOAT_MODE=func \
	  EXTRA_SDC=constraints/amo_bank_$(ECO_VARIANT).sdc STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  $(PNR_SCRIPT) flow/release_compare_timing.tcl \
	  > $(BUILD)/amo_bank/release_compare_r978.txt 2>&1 || (tail -5 $(BUILD)/amo_bank/release_compare_r978.txt; exit 1)
	grep -h '^release_compare:' $(BUILD)/amo_bank/release_compare_base.txt $(BUILD)/amo_bank/release_compare_r978.txt
