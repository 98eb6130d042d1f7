# Continuous integration

# Function checks of the sign-off, coverage included since the RTL freeze;
# mutants below their bars stand in signoff/pending, so a run with them open
# ends OPEN. The fetch-op partition's own configuration runs its own bench
# (tb/amo_fop_tb.sv), on which its coverage and mutant figures rest.
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_FOP_CHECKS      ?= bench,coverage,mutants

# The main partition runs through global placement
CI_LEVEL       := amo_bank
CI_DIR         := $(BUILD)/$(CI_LEVEL)/ci
CI_DB           = $(call orfs_results,$(CI_LEVEL))/3_3_place_gp.odb
CI_DEF         := $(CI_DIR)/placed.def
CI_LEGAL_DEF   := $(CI_DIR)/legal.def
CI_STEPS       := ci-function ci-function-fop ci-xcheck ci-synth ci-place ci-equiv ci-early ci-floorplan
CHECK_PLACED_MODES ?= func shift

.PHONY: ci $(CI_STEPS) $(addprefix check-placed-,$(LEVELS))

# Run every step in order, stop at the first failure, and time each
ci:
	@mkdir -p $(BUILD)
	@: > $(BUILD)/ci_times.txt
	@for step in $(CI_STEPS); do \
	  echo "ci: $$step started $$(date +%T)"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$$step $$seconds s status $$status" >> $(BUILD)/ci_times.txt; \
	  if [ $$status -ne 0 ]; then \
	    echo "ci: $$step FAILED after $$seconds s"; \
	    cat $(BUILD)/ci_times.txt; \
	    exit 1; \
	  fi; \
	  echo "ci: $$step passed in $$seconds s"; \
	done; \
	cat $(BUILD)/ci_times.txt; \
	echo "ci: PASS"

# Check the function: lock, design, bench, coverage, then mutants
# Each run has a folder of its own, since a run empties its folder first.
ci-function:
	signoff run signoff/stoat_amo.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff/ci_stoat_amo

ci-function-fop:
	signoff run signoff/amo_fop.toml --only $(CI_FOP_CHECKS) --out $(BUILD)/signoff/ci_amo_fop

# Run the four-state reset check, and see it fail on its faulty copies
ci-xcheck:
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory xcheck-broken

# Synthesize every level
ci-synth:
	$(MAKE) --no-print-directory synth TOOL_THREADS=$(THREADS)

# Place the main partition globally, check it and write its DEF
# The flow stops after global placement, where the scan chains are
# stitched. write_def.tcl reads a folder's 3_place.odb, so the global
# placement is copied under that name into the folder of this run.
ci-place:
	$(MAKE) --no-print-directory floorplan-data
	$(call layout_inputs,$(CI_LEVEL))
	$(call orfs,$(CI_LEVEL)) 3_3_place_gp
	$(MAKE) --no-print-directory check-placed-$(CI_LEVEL) PLACED_DB=$(CI_DB)
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	cp $(CI_DB) $(CI_DIR)/3_place.odb
	LEVEL=$(CI_LEVEL) RESULTS=$(CI_DIR) PLACED_DEF=$(CI_DEF) $(PNR_SCRIPT) flow/write_def.tcl > $(CI_DIR)/write_def.log 2>&1 \
	  || (tail -20 $(CI_DIR)/write_def.log; exit 1)
	grep '^write_def' $(CI_DIR)/write_def.log

# Prove the last netlist of that flow equal to the RTL
ci-equiv:
	$(MAKE) --no-print-directory equiv-placed-$(CI_LEVEL) PLACED_DB=$(CI_DB) TOOL_THREADS=$(THREADS)

# Run the early sign-off on the placed DEF, and on the netlist elsewhere
# The inputs are named, so that an older placed.def in the build folder is
# never taken instead.
ci-early:
	$(MAKE) --no-print-directory early-$(CI_LEVEL) EARLY_INPUT=$(CI_DEF)
	for level in $(filter-out $(CI_LEVEL),$(LEVELS)); do \
	  $(MAKE) --no-print-directory early-$$level EARLY_INPUT=$(BUILD)/$$level/synth/synth.v || exit 1; \
	done

# Hold the placed partition to the floorplan and scan targets
# Cells still overlap the SRAM keep-outs after global placement, so the
# flow legalizes that placement first (resizing and detailed placement,
# about 15 s). The script needs a placed DEF, so the levels that CI doesn't
# place are not checked here.
ci-floorplan:
	$(call orfs,$(CI_LEVEL)) place
	LEVEL=$(CI_LEVEL) RESULTS=$(call orfs_results,$(CI_LEVEL)) PLACED_DEF=$(CI_LEGAL_DEF) \
	  $(PNR_SCRIPT) flow/write_def.tcl > $(CI_DIR)/write_legal_def.log 2>&1 \
	  || (tail -20 $(CI_DIR)/write_legal_def.log; exit 1)
	grep '^write_def' $(CI_DIR)/write_legal_def.log
	python3 scripts/check_floorplan.py $(CI_LEVEL) --def $(CI_LEGAL_DEF) \
	  --floorplan $(BUILD)/$(CI_LEVEL)/floorplan/floorplan.tcl --config flow/$(CI_LEVEL)/config.mk \
	  --chains $(call orfs_reports,$(CI_LEVEL))/scan_chains.rpt $(addprefix --lef ,$(CELL_LEFS))
	@echo "ci: $(filter-out $(CI_LEVEL),$(LAYOUT_LEVELS)) not held to the floorplan targets, as CI doesn't place them"

# Check a placed database for open constraints, illegal macros and open supplies
# PLACED_DB names the database, by default the level's detailed placement.
$(addprefix check-placed-,$(LEVELS)): check-placed-%:
	@mkdir -p $(BUILD)/$*
	@for mode in $(CHECK_PLACED_MODES); do \
	  LEVEL=$* STOAT_MODE=$$mode DATABASE=$(or $(PLACED_DB),$(call orfs_results,$*)/3_place.odb) \
	    STOAT_ROOT=$(CURDIR) BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR_SCRIPT) flow/check_placed.tcl > $(BUILD)/$*/check_placed_$$mode.log 2>&1; \
	  status=$$?; \
	  grep -E '^check_placed|^  [^ ]' $(BUILD)/$*/check_placed_$$mode.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "check-placed-$*: FAIL in mode $$mode, see $(BUILD)/$*/check_placed_$$mode.log"; \
	    exit 1; \
	  fi; \
	done
