# Cell breakdown of the layouts: synthesized and placed cells by kind and stage

# Each level's run name; the databases are read from SIZE_SOURCE (the build
# folder that holds the layouts), the listings written to BUILD/size
CELL_BREAKDOWN_RUNS ?= amo_bank=L2 amo_fop=L2 stoat_amo=L3
SIZE_SOURCE ?= $(BUILD)
size_results = $(SIZE_SOURCE)/$(1)/orfs/results/asap7/$(1)/base
size_level = $(word 1,$(subst =, ,$(1)))
CELL_BREAKDOWN_LEVELS ?= $(foreach entry,$(CELL_BREAKDOWN_RUNS), \
  $(call size_level,$(entry))=$(call size_results,$(call size_level,$(entry)))=$(word 2,$(subst =, ,$(entry))))
CELL_BREAKDOWN_OUT ?= runs/cell_breakdown.rst

.PHONY: cell-breakdown

# List every stage database of each level and write the tables
cell-breakdown:
	python3 scripts/cell_breakdown.py --pnr "$(PNR_SCRIPT)" --work $(BUILD)/size \
	  $(addprefix --level ,$(strip $(CELL_BREAKDOWN_LEVELS))) --out $(CELL_BREAKDOWN_OUT)
