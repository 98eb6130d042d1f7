# Flat timing across the hierarchy and the clock tree report

FLAT_DIR := $(BUILD)/stoat_amo/flat
FLAT_CORNERS := SS TT FF
# Runs as MODE_PERIOD; shift clocks at 10 ns whatever the period
FLAT_RUNS := func_1071.8 shift_1071.8 func_1022.5
# The flat top, then each partition alone for its own figures
FLAT_DESIGNS := stoat_amo amo_bank amo_fop
FLAT_LEFS := $(addprefix $(ASAP7_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef) $(SRAM_LEFS) $(foreach level,amo_bank amo_fop,$(BUILD)/$(level)/final/$(level).lef)
flat_results = $(BUILD)/$(1)/$(ROUTE_WORK)/results/asap7/$(1)/base

define flat_newline


endef

# Time one design at one corner and mode, in a tool run of its own
define flat_run
	CORNER=$(2) STOAT_MODE=$(word 1,$(subst _, ,$(1))) CLOCK_PERIOD_PS=$(word 2,$(subst _, ,$(1))) \
	  TIMED_LEVEL=$(3) BUILD=$(BUILD) ROUTE_WORK=$(ROUTE_WORK) STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  CLOCK_DUMP=$(FLAT_DIR)/clock_$(1)_$(2)_$(3).txt \
	  $(PNR_SCRIPT) flow/flat_timing.tcl > $(FLAT_DIR)/timing_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -n 5 $(FLAT_DIR)/timing_$(1)_$(2)_$(3).log; exit 1; }
endef

.PHONY: flat-timing clock-report clock-report-check

# Time every run and corner flat, and each partition alone
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@echo "revision $$(git rev-parse --short HEAD) date $$(date -u +%Y-%m-%dT%H:%MZ)" > $(FLAT_DIR)/revision.txt
	$(foreach run,$(FLAT_RUNS),$(foreach corner,$(FLAT_CORNERS),$(foreach design,$(FLAT_DESIGNS),\
	  $(call flat_run,$(run),$(corner),$(design))$(flat_newline))))
	@grep -HE '^(slack|inside|crossing):' $(FLAT_DIR)/timing_*_stoat_amo.log | sed 's|^$(FLAT_DIR)/||'

# Report the clock tree, Vt share and utilization from the dumps
clock-report:
	python3 scripts/clock_tree_report.py \
	  $(foreach run,$(FLAT_RUNS),$(foreach corner,$(FLAT_CORNERS),$(foreach design,$(FLAT_DESIGNS),\
	  --dump $(FLAT_DIR)/clock_$(run)_$(corner)_$(design).txt))) \
	  $(foreach level,amo_bank amo_fop,--own $(level)=$(BUILD)/$(level)/final/timing_func_1071.8.txt) \
	  $(foreach level,$(FLAT_DESIGNS),--netlist $(level)=$(call flat_results,$(level))/6_final.v \
	  --def $(level)=$(call flat_results,$(level))/6_final.def) \
	  $(addprefix --lef ,$(FLAT_LEFS)) --floorplan $(BUILD)/stoat_amo/floorplan/floorplan.tcl \
	  --out $(FLAT_DIR)/clock_tree_report.txt

# See the report fail on bad dumps: a flop clocked at 700 ps, a garbled line, and
# a dump that is missing
FLAT_CHECK_DIR := $(FLAT_DIR)/check
FLAT_CHECK_RUN := func_1071.8_SS
clock-report-check:
	@mkdir -p $(FLAT_CHECK_DIR)
	awk '!done && $$1 == "sink" && $$3 == "flop" { $$5 = "700.000"; done = 1 } { print }' \
	  $(FLAT_DIR)/clock_$(FLAT_CHECK_RUN)_stoat_amo.txt > $(FLAT_CHECK_DIR)/late_flop.txt
	sed '0,/^sink /s//sink_garbled /' $(FLAT_DIR)/clock_$(FLAT_CHECK_RUN)_stoat_amo.txt > $(FLAT_CHECK_DIR)/garbled.txt
	rm -f $(FLAT_CHECK_DIR)/missing.txt
	@for case in late_flop:1 garbled:2 missing:2; do \
	  name=$${case%%:*}; want=$${case#*:}; \
	  python3 scripts/clock_tree_report.py --dump $(FLAT_CHECK_DIR)/$$name.txt \
	    $(foreach design,amo_bank amo_fop,--dump $(FLAT_DIR)/clock_$(FLAT_CHECK_RUN)_$(design).txt) \
	    $(foreach level,$(FLAT_DESIGNS),--netlist $(level)=$(call flat_results,$(level))/6_final.v \
	    --def $(level)=$(call flat_results,$(level))/6_final.def) \
	    $(addprefix --lef ,$(FLAT_LEFS)) --floorplan $(BUILD)/stoat_amo/floorplan/floorplan.tcl \
	    --out $(FLAT_CHECK_DIR)/$$name.report > $(FLAT_CHECK_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -hE 'FAIL|cannot parse|missing' $(FLAT_CHECK_DIR)/$$name.log | head -n 3; \
	  if [ $$status -ne $$want ]; then echo "clock-report-check: $$name exited $$status, not $$want"; exit 1; fi; \
	  echo "clock-report-check: $$name exited $$status as it should"; \
	done

# Flat hold at FF into the banks' cfg_watchdog registers (design review, W2)
.PHONY: flat-hold-inputs
flat-hold-inputs:
	@mkdir -p $(FLAT_DIR)
	CORNER=FF STOAT_MODE=func CLOCK_PERIOD_PS=1071.8 BUILD=$(BUILD) ROUTE_WORK=$(ROUTE_WORK) \
	  STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) CLOCK_DUMP=$(FLAT_DIR)/clock_hold_inputs_FF.txt \
	  $(PNR_SCRIPT) flow/flat_hold_inputs.tcl > $(FLAT_DIR)/hold_inputs_FF.log 2>&1 \
	  || { tail -n 5 $(FLAT_DIR)/hold_inputs_FF.log; exit 1; }
	@grep -E '^(Endpoint|Startpoint)|slack' $(FLAT_DIR)/hold_inputs_FF.log
