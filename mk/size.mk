# Size and hold margin of the layouts: the cell breakdown by kind and stage,
# the top's hold loss and hold buffers, and the hold trial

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

# Hold trial of the top: clock tree to final report from L3's placement
#
# TRIAL names the run, MARGIN sets HOLD_SLACK_MARGIN (ps) and RULES=1 takes
# the estimates from tools/parasitics_rules.tcl (flow/hold_trial/config.mk).
# The run starts from HOLD_TRIAL_FROM's 3_place.odb (and the scan chain
# report in HOLD_TRIAL_REPORTS), reads the netlist,
# floorplan and the partitions' views from SIZE_SOURCE, and writes its
# stages, the routed timing at SS and FF and a summary to BUILD/hold_trial/TRIAL.
TRIAL ?= base
MARGIN ?= 20
RULES ?= 0
TRIAL_THREADS ?= 4
HOLD_TRIAL_FROM ?= $(call size_results,stoat_amo)
HOLD_TRIAL_REPORTS ?= $(SIZE_SOURCE)/stoat_amo/orfs/reports/asap7/stoat_amo/base
hold_trial_work = $(BUILD)/hold_trial/$(TRIAL)
hold_trial_results = $(hold_trial_work)/results/asap7/stoat_amo/base
hold_trial_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_TOOLS) \
  DESIGN_CONFIG=$(CURDIR)/flow/hold_trial/config.mk WORK_HOME=$(abspath $(hold_trial_work)) \
  STOAT_BUILD=$(abspath $(SIZE_SOURCE)) DONT_USE_CELLS='$(LAYOUT_DONT_USE)' NUM_CORES=$(TRIAL_THREADS) \
  TRIAL_RULES=$(RULES) TRIAL_MARGIN=$(MARGIN)

.PHONY: hold-trial
hold-trial:
	rm -rf $(hold_trial_work)
	mkdir -p $(hold_trial_results) $(hold_trial_work)/reports/asap7/stoat_amo/base
	cp -p $(HOLD_TRIAL_FROM)/3_place.odb $(HOLD_TRIAL_FROM)/3_place.sdc $(hold_trial_results)/
	cp -p $(HOLD_TRIAL_REPORTS)/scan_chains.rpt $(hold_trial_work)/reports/asap7/stoat_amo/base/
	$(hold_trial_orfs) do-cts > $(hold_trial_work)/make_cts.log 2>&1
	$(hold_trial_orfs) do-5_1_grt > $(hold_trial_work)/make_grt.log 2>&1
	$(hold_trial_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(hold_trial_work)/make_route.log 2>&1
	$(hold_trial_orfs) do-finish > $(hold_trial_work)/make_final.log 2>&1
	for period in 1071.8 1022.5; do \
	  LEVEL=stoat_amo CLOCK_PERIOD_PS=$$period STOAT_MODE=func STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  BUILD=$(SIZE_SOURCE) RESULTS=$(hold_trial_results) $(PNR_SCRIPT) flow/hooks/final_timing.tcl \
	  > $(hold_trial_work)/timing_func_$$period.txt 2>&1 || exit 1; done
	LEVEL=stoat_amo STOAT_MODE=shift STOAT_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) \
	  BUILD=$(SIZE_SOURCE) RESULTS=$(hold_trial_results) $(PNR_SCRIPT) flow/hooks/final_timing.tcl \
	  > $(hold_trial_work)/timing_shift.txt 2>&1
	python3 scripts/hold_trial_summary.py --name $(TRIAL) --rules $(RULES) --margin $(MARGIN) \
	  --logs $(hold_trial_work)/logs/asap7/stoat_amo/base --timing $(hold_trial_work) \
	  --out $(hold_trial_work)/summary.txt
	cat $(hold_trial_work)/summary.txt

# Hold loss of the top: every hold endpoint dumped from each view, compared step by step
#
# Each dump (flow/hold_endpoints.tcl) takes one database of the top's run
# in SIZE_SOURCE, one corner set and one parasitics source, in func and in
# shift; BUILD/hold_loss holds them. runs/hold_loss.txt gets the table.
HOLD_LOSS_WORK = $(BUILD)/hold_loss
HOLD_LOSS_OUT ?= runs/hold_loss.txt
HOLD_RESULTS ?= $(call size_results,stoat_amo)
HOLD_SIGNOFF_SPEF ?= $(SIZE_SOURCE)/signoff/stoat_amo/parasitics/FF.spef
HOLD_DUMPS := cts_2c cts_1c grt_2c grt_1c rte_2c eco_2c fin_est fin_spef fin_signoff
hold_db_cts_2c = 4_cts.odb
hold_db_cts_1c = 4_cts.odb
hold_db_grt_2c = 5_1_grt.odb
hold_db_grt_1c = 5_1_grt.odb
hold_db_rte_2c = 5_2_route_pre_hold.odb
hold_db_eco_2c = 5_2_route.odb
hold_db_fin_est = 6_final.odb
hold_db_fin_spef = 6_final.odb
hold_db_fin_signoff = 6_final.odb
hold_corners = $(if $(filter %_2c,$(1)),slow fast,fast)
hold_rc_cts_2c = placement
hold_rc_cts_1c = placement
hold_rc_grt_2c = global_routing
hold_rc_grt_1c = global_routing
hold_rc_rte_2c = $(HOLD_RESULTS)/5_2_route_pre_hold.spef
hold_rc_eco_2c = $(HOLD_RESULTS)/5_2_route_hold.spef
hold_rc_fin_est = placement
hold_rc_fin_spef = $(HOLD_RESULTS)/6_final.spef
hold_rc_fin_signoff = $(HOLD_SIGNOFF_SPEF)
# Steps of the table: LABEL=FROM,TO
HOLD_STEPS := corners=cts_2c,cts_1c netlist=cts_1c,fin_est extraction=fin_est,fin_spef total=cts_2c,fin_spef \
  global_route=grt_2c,fin_spef global_route_ff=grt_1c,fin_spef routed=rte_2c,fin_spef \
  routed_repair=eco_2c,fin_spef signoff=fin_spef,fin_signoff routed_signoff=eco_2c,fin_signoff

# Dump one view in one mode: $(1) the view, $(2) the mode
define hold_dump_rule
$(HOLD_LOSS_WORK)/$(1)_$(2).txt: flow/hold_endpoints.tcl flow/hooks/parasitics.tcl constraints/stoat_amo.sdc
	@mkdir -p $(HOLD_LOSS_WORK)
	DB=$(HOLD_RESULTS)/$(hold_db_$(1)) CORNERS="$(call hold_corners,$(1))" PARASITICS=$(hold_rc_$(1)) \
	  STOAT_MODE=$(2) STOAT_ROOT=$(CURDIR) BUILD=$(SIZE_SOURCE) FLOW_HOME=$(FLOW_HOME) OUT=$$@.part \
	  $(PNR_SCRIPT) flow/hold_endpoints.tcl > $(HOLD_LOSS_WORK)/$(1)_$(2).log 2>&1 \
	  || (tail -5 $(HOLD_LOSS_WORK)/$(1)_$(2).log; exit 1)
	mv $$@.part $$@
endef
$(foreach view,$(HOLD_DUMPS),$(foreach mode,func shift,$(eval $(call hold_dump_rule,$(view),$(mode)))))

.PHONY: hold-loss hold-fed
hold-loss: $(foreach view,$(HOLD_DUMPS),$(HOLD_LOSS_WORK)/$(view)_func.txt $(HOLD_LOSS_WORK)/$(view)_shift.txt)
	python3 scripts/hold_loss.py $(foreach view,$(HOLD_DUMPS),--dump func:$(view)=$(HOLD_LOSS_WORK)/$(view)_func.txt \
	  --dump shift:$(view)=$(HOLD_LOSS_WORK)/$(view)_shift.txt) $(addprefix --step ,$(HOLD_STEPS)) --out $(HOLD_LOSS_OUT)

# What the hold buffers feed, in the top's and each partition's final database
HOLD_FED_RUNS ?= stoat_amo amo_fop amo_bank
HOLD_FED_OUT ?= runs/hold_fed.txt
hold-fed:
	@mkdir -p $(BUILD)/hold_fed
	for level in $(HOLD_FED_RUNS); do \
	  DB=$(SIZE_SOURCE)/$$level/orfs/results/asap7/$$level/base/6_final.odb OUT=$(BUILD)/hold_fed/$$level.txt \
	  $(PNR_SCRIPT) flow/hold_fed.tcl > $(BUILD)/hold_fed/$$level.log 2>&1 || { tail -5 $(BUILD)/hold_fed/$$level.log; exit 1; }; \
	done
	python3 scripts/hold_fed.py $(foreach level,$(HOLD_FED_RUNS),--level $(level)=$(BUILD)/hold_fed/$(level).txt) \
	  --out $(HOLD_FED_OUT)
