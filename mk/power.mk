# Static IR drop of each routed level and across the hierarchy

IR_HOME ?= $(BUILD)/ir
IR_CORNER ?= TT
IR_ACTIVITY ?= 0.1
IR_THREADS ?= 4
SRAM_POWER_MW ?= 1.5
IR_LIMIT_PCT ?= 2.5
POWER_SOURCES_DIR := $(BUILD)/stoat_amo/floorplan
IR_LEVELS := amo_bank amo_fop stoat_amo

.PHONY: power-sources ir-report $(addprefix ir-,$(IR_LEVELS))
$(addprefix ir-,$(IR_LEVELS)): THREADS = $(IR_THREADS)

# Find the chip grid's feed points on the top's M8 pins
power-sources:
	python3 flow/power_sources.py --floorplan $(POWER_SOURCES_DIR)/floorplan.tcl \
	  --def $(call orfs_results,stoat_amo)/6_final.def --out $(POWER_SOURCES_DIR)

# Analyze one routed level; the top takes each partition's power from its own run
define ir_level
	@mkdir -p $(IR_HOME)/$(1)
	LEVEL=$(1) IR_CORNER=$(IR_CORNER) IR_ACTIVITY=$(IR_ACTIVITY) SRAM_POWER_MW=$(SRAM_POWER_MW) \
	  IR_OUT=$(IR_HOME)/$(1) IR_HOME=$(IR_HOME) IR_SOURCES=$(POWER_SOURCES_DIR)/power_sources.csv \
	  RESULTS=$(call orfs_results,$(1)) FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) STOAT_ROOT=$(CURDIR) \
	  $(PNR_SCRIPT) flow/ir_drop.tcl > $(IR_HOME)/$(1)/log.txt 2>&1 || (tail -20 $(IR_HOME)/$(1)/log.txt; exit 1)
	@cat $(IR_HOME)/$(1)/summary.txt
endef

ir-amo_bank ir-amo_fop:
	$(call ir_level,$(@:ir-%=%))

ir-stoat_amo: ir-amo_bank ir-amo_fop power-sources
	$(call ir_level,stoat_amo)

# Add the top's drop at each partition to the partition's own, against the limit
ir-report: ir-stoat_amo
	python3 scripts/ir_end_to_end.py --top $(IR_HOME)/stoat_amo \
	  --partition $(IR_HOME)/amo_bank --partition $(IR_HOME)/amo_fop \
	  --supply 0.7 --limit-pct $(IR_LIMIT_PCT) \
	  --sources $(POWER_SOURCES_DIR)/power_sources.csv --config signoff/stoat_amo.common.toml \
	  --out $(IR_HOME)/end_to_end.txt
