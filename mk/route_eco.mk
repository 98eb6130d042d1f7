# 978 MHz revision: a timing ECO round on each level's routed base

# Each round reads the base's routed database and writes the revision's
# under the flow variant r978, then the flow streams its GDS. The
# partitions come first, since the top is timed on their r978 views and
# takes their r978 GDS.
ECO_VARIANT := r978
ECO_PERIOD_PS := 1022.5
ECO_SETUP_MARGIN := 5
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
	  CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) STOAT_MODE=func ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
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
