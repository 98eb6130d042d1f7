# Top-level testbench in Verilator

SIM_DIR       := $(BUILD)/sim
SIM_THREADS   ?= 4
SIM_PERIOD_NS ?= 1.0718
SIM_RTL       := rtl/stoat_pkg.sv $(filter-out rtl/stoat_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                 $(sort $(wildcard model/macros/*.sv)) $(sort $(wildcard model/cells/*.sv))
SIM_BENCH     := model/stoat_model.sv tb/stoat_llc_model.sv tb/stoat_tb.sv
SIM_BIN       := $(SIM_DIR)/obj/Vstoat_tb


.PHONY: sim sim-build

sim-build: $(SIM_BIN)

# Build the bench once for every run
$(SIM_BIN): $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module stoat_tb --Mdir $(SIM_DIR)/obj -o Vstoat_tb \
	  $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

# Run every entry of tb/runs.txt; each passes when its last line is BENCH PASS
sim: $(SIM_BIN)
	@failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | sed -e 's/^+test=//' -e 's/ +seed=/-/' -e 's/ .*//'); \
	  start=$$(date +%s.%N); \
	  $(SIM_BIN) $$args +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v "^- " $(SIM_DIR)/$$name.log | tail -1); \
	  printf '%-12s %-11s %5.1f s\n' "$$name" "$$verdict" "$$seconds"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < tb/runs.txt; \
	exit $$failed

# Run one entry by name, for example make sim-random-2
sim-%: $(SIM_BIN)
	@args=$$(while read -r line; do \
	  [ "$$(echo "$$line" | sed -e 's/^+test=//' -e 's/ +seed=/-/' -e 's/ .*//')" = "$*" ] && echo "$$line"; \
	done < tb/runs.txt); \
	[ -n "$$args" ] || (echo "no run named $*"; exit 1); \
	$(SIM_BIN) $$args +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $(SIM_DIR)/$*.log | grep -E 'case|FIGURE|MISMATCH|compared|answers|BENCH'; \
	[ "$$(grep -v "^- " $(SIM_DIR)/$*.log | tail -1)" = "BENCH PASS" ]
