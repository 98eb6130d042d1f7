# Scan flush simulation of the routed netlists

SCAN_DIR         := $(BUILD)/scan
SCAN_THREADS     ?= 4
SCAN_SEED        ?= 1
SCAN_CELLS       := $(SCAN_DIR)/cells/asap7_cells.v
SCAN_MODELS      := $(sort $(wildcard model/cells/*.sv)) $(sort $(wildcard model/macros/*.sv))
SCAN_BENCH       := tb/scan/scan_flush_tb.sv

# Liberty of the standard cells; the SRAMs and the clock gate have models of their own
SCAN_LIBERTY      = $(filter-out $(ASAP7_NLDM)/fake%,$(SS_LIBERTY))

# Netlists of a level: its own, then those of the partitions it instantiates
# (the 978 MHz revision's from the flow variant r978)
SCAN_PARTITIONS_stoat_amo := amo_bank amo_fop
scan_netlists = $(foreach level,$(SCAN_PARTITIONS_$(1)),$(call orfs_results,$(level))/6_final.v)
scan_r978_netlist = $(BUILD)/$(1)/orfs/results/asap7/$(1)/r978/6_final.v
scan_r978_netlists = $(foreach level,$(SCAN_PARTITIONS_$(1)),$(call scan_r978_netlist,$(level)))

# Chains changed in the broken copies, the level's own: one, and a second to cross it with
SCAN_BREAK_CHAIN_amo_bank  := 1
SCAN_CROSS_CHAIN_amo_bank  := 2
SCAN_BREAK_CHAIN_amo_fop   := 2
SCAN_CROSS_CHAIN_amo_fop   := 3
SCAN_BREAK_CHAIN_stoat_amo := 21
SCAN_CROSS_CHAIN_stoat_amo := 22

.PHONY: scan-cells

# Write cell models from the Liberty functions
# read_liberty leaves out the clock gate, whose model is in model/cells.
scan-cells: $(SCAN_CELLS)
$(SCAN_CELLS): $(SCAN_LIBERTY)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/yosys.log \
	  -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) opt_clean; write_verilog -noattr $@"
	@echo "scan-cells: $$(grep -c '^module' $@) cell models in $@"

# Levels whose netlists a level's bench reads
scan_levels = $(1) $(SCAN_PARTITIONS_$(1))

# Build the bench in folder $(1) for level $(2) on its own netlist $(3), and
# the partitions' netlists $(4) (the base's where empty)
# A chain report newer than its level's netlist comes from a later run of
# the flow than the netlist, so the build stops there. The C++ is compiled
# without optimization, which cuts the partitions' compile from 80 to 30 s,
# at the cost of a 40 s run at the top.
define scan_build
	@$(foreach level,$(call scan_levels,$(2)),\
	  [ ! $(call orfs_reports,$(level))/scan_chains.rpt -nt $(call orfs_results,$(level))/6_final.v ] \
	  || { echo "scan: $(level)'s scan_chains.rpt is newer than its 6_final.v, from another run"; exit 1; };)
	rm -rf $(1)
	mkdir -p $(1)
	python3 scripts/scan_chain_table.py --level $(2) --build $(BUILD) --out $(1)
	{ echo "date $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; echo "commit $$(git rev-parse --short HEAD)"; \
	  for file in $(3) $(or $(4),$(call scan_netlists,$(2))); do \
	    echo "netlist $$file $$(date -u -r $$file +%Y-%m-%dT%H:%M:%SZ) $$(md5sum < $$file | cut -c1-12)"; done; } \
	  > $(1)/sources.txt
	cat $(1)/sources.txt
	verilator --binary --timing -j $(SCAN_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module scan_flush_tb --Mdir $(1)/obj -o Vscan_flush_tb -I$(1) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  $(SCAN_CELLS) $(SCAN_MODELS) $(3) $(or $(4),$(call scan_netlists,$(2))) $(SCAN_BENCH) \
	  > $(1)/build.log 2>&1 || (tail -30 $(1)/build.log; exit 1)
endef

# Run the bench in folder $(1), from a random start state
define scan_run
	$(1)/obj/Vscan_flush_tb +seed=$(SCAN_SEED) +verilator+seed+$(SCAN_SEED) +verilator+rand+reset+2 \
	  > $(1)/flush.log 2>&1; echo $$? > $(1)/exit_code
	@grep -E '^scan_flush: (chain|[0-9]+ of [0-9]+ chains)|^BENCH' $(1)/flush.log
endef

# Flush every chain of a level's routed netlist
scan-flush-%: $(SCAN_CELLS)
	$(call scan_build,$(SCAN_DIR)/$*,$*,$(call orfs_results,$*)/6_final.v)
	$(call scan_run,$(SCAN_DIR)/$*)
	@[ "$$(cat $(SCAN_DIR)/$*/exit_code)" = 0 ] && [ "$$(grep '^BENCH' $(SCAN_DIR)/$*/flush.log | tail -1)" = "BENCH PASS" ]

# Flush every chain of a level's 978 MHz netlist: the ECO round swaps cells
# to SLVT and keeps every register and link, so the base's chain table holds
scan-flush-r978-%: $(SCAN_CELLS)
	$(call scan_build,$(SCAN_DIR)/$*-r978,$*,$(call scan_r978_netlist,$*),$(call scan_r978_netlists,$*))
	$(call scan_run,$(SCAN_DIR)/$*-r978)
	@[ "$$(cat $(SCAN_DIR)/$*-r978/exit_code)" = 0 ] && [ "$$(grep '^BENCH' $(SCAN_DIR)/$*-r978/flush.log | tail -1)" = "BENCH PASS" ]

# Flush a copy with a link moved (skip), cut or crossed, which must fail
# It passes only when the bench fails, on the changed chains and no other.
define scan_broken
	python3 scripts/scan_break.py --netlist $(call orfs_results,$(1))/6_final.v \
	  --report $(call orfs_reports,$(1))/scan_chains.rpt --mode $(2) \
	  --chain $(SCAN_BREAK_CHAIN_$(1)) --cross-chain $(SCAN_CROSS_CHAIN_$(1)) \
	  --out $(SCAN_DIR)/$(1)-broken-$(2)-netlist/6_final.v
	$(call scan_build,$(SCAN_DIR)/$(1)-broken-$(2),$(1),$(SCAN_DIR)/$(1)-broken-$(2)-netlist/6_final.v)
	$(call scan_run,$(SCAN_DIR)/$(1)-broken-$(2))
	@log=$(SCAN_DIR)/$(1)-broken-$(2)/flush.log; \
	  broken="$$(cat $(SCAN_DIR)/$(1)-broken-$(2)-netlist/broken_chains.txt)"; \
	  caught=1; \
	  for chain in $$broken; do grep "scan_out\[$$chain\] " $$log | grep -q 'FAIL$$' || caught=0; done; \
	  [ "$$(grep '^scan_flush: chain' $$log | grep -c 'FAIL$$')" = "$$(echo $$broken | wc -w)" ] || caught=0; \
	  [ "$$(cat $(SCAN_DIR)/$(1)-broken-$(2)/exit_code)" != 0 ] || caught=0; \
	  [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH FAIL" ] || caught=0; \
	  if [ $$caught = 1 ]; then \
	    echo "scan-flush-broken-$(1): $(2): chains $$broken failed and every other chain passed, as it must"; \
	  else \
	    echo "scan-flush-broken-$(1): $(2): chains $$broken were not caught, or other chains failed"; exit 1; \
	  fi
endef

# Break the level's own chains in each way
scan-flush-broken-%: $(SCAN_CELLS)
	$(call scan_broken,$*,skip)
	$(call scan_broken,$*,cut)
	$(call scan_broken,$*,cross)
