# Tool bindings: synthesis, place and route, simulation, equivalence
#
# Synthesis runs on gatesyn, equivalence on eqcheck. The layout flow's own
# targets stand in mk/flow.mk.

LEVELS        := amo_bank amo_fop stoat_amo
TOOL_THREADS  ?= 4
ASAP7_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBERTY    := $(foreach vt,RVT LVT SLVT, \
                   $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(ASAP7_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                 $(foreach macro,fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x34, \
                   $(ASAP7_NLDM)/$(macro).lib)
EQ_COMMA      := ,
EQ_CLOCKS     = $(if $(filter stoat_amo,$(1)),'clk'$(EQ_COMMA) 'ref_clk','clk')
EQ_EXTRA      = $(if $(filter stoat_amo,$(1)),control_rule: off,)
EQ_VIEWS      = $(if $(filter stoat_amo,$(1)),$(realpath $(wildcard $(BUILD)/amo_bank/final/amo_bank_SS.lib $(BUILD)/amo_fop/final/amo_fop_SS.lib)))

# The per-level targets are pattern rules, which make skips when they are phony
.PHONY: synth cell-counts

# Synthesize every level
synth: $(addprefix synth-,$(LEVELS))

# Synthesize one level; STOAT_PACKAGE replaces the package and SYNTH_DIR the folder, for a trial
synth-%:
	mkdir -p $(or $(SYNTH_DIR),$(BUILD)/$*/synth)
	THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl $* $(or $(SYNTH_DIR),$(BUILD)/$*/synth) $(STOAT_PACKAGE) \
	  > $(or $(SYNTH_DIR),$(BUILD)/$*/synth)/log.txt 2>&1 || (tail -20 $(or $(SYNTH_DIR),$(BUILD)/$*/synth)/log.txt; exit 1)
	@grep -E 'FLOW-040|PROOF-001' $(or $(SYNTH_DIR),$(BUILD)/$*/synth)/log.txt
	python3 scripts/cell_counts.py $(or $(SYNTH_DIR),$(BUILD)/$*/synth)/cells.txt

# Prove the synthesized netlist equal to the RTL
# eqcheck refuses links and inputs beside its job, so it runs in the real
# folder with its inputs one folder below.
equiv-%:
	rm -rf $(BUILD)/$*/eqcheck
	mkdir -p $(BUILD)/$*/eqcheck/in
	cp -r $(BUILD)/$*/synth/synth.v $(BUILD)/$*/synth/ref.v $(BUILD)/$*/synth/ref.v.boxes \
	  $(BUILD)/$*/synth/stages $(BUILD)/$*/eqcheck/in/
	sed -e "s|@TOP@|$*|g" \
	    -e "s|@LIBS@|$(shell echo $(SS_LIBERTY) $(call EQ_VIEWS,$*) | sed -e "s/ /', '/g" -e "s/^/'/" -e "s/$$/'/")|" \
	    -e "s|@CLOCKS@|$(call EQ_CLOCKS,$*)|" \
	    -e "s|@EXTRA@|$(call EQ_EXTRA,$*)|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    tools/eqcheck/synth.yaml.in > $(BUILD)/$*/eqcheck/job.yaml
	cd $$(realpath $(BUILD)/$*/eqcheck) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

# Prove the netlist after global placement equal to the RTL
# The scan chains are stitched by then, so scan_en is held at 0 and the
# scan outputs, which the RTL ties low, leave both the reference and a copy
# of the netlist. PLACED_DB names another database.
EQ_PLACED_SOURCES = rtl/stoat_pkg.sv $(filter-out rtl/stoat_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EQ_BOXES          = $(if $(filter stoat_amo,$(1)),--blackbox amo_bank --blackbox amo_fop,)
equiv-placed-%:
	rm -rf $(BUILD)/$*/eqcheck_placed
	mkdir -p $(BUILD)/$*/eqcheck_placed/in
	gatesyn ref --top $* $(addprefix --lib ,$(SS_LIBERTY) $(call EQ_VIEWS,$*)) $(call EQ_BOXES,$*) \
	  --ignore-assertions --remove-port scan_out --findings $(BUILD)/$*/eqcheck_placed/ref.findings \
	  -o $(BUILD)/$*/eqcheck_placed/in/ref.v $(EQ_PLACED_SOURCES) > $(BUILD)/$*/eqcheck_placed/ref.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/eqcheck_placed/ref.log; exit 1)
	DATABASE=$(or $(PLACED_DB),$(call orfs_results,$*)/3_3_place_gp.odb) REMOVE_PORTS=scan_out \
	  NETLIST=$(BUILD)/$*/eqcheck_placed/placed.v CHECK_NETLIST=$(BUILD)/$*/eqcheck_placed/in/placed.v \
	  $(PNR_SCRIPT) tools/eqcheck/placed_netlist.tcl > $(BUILD)/$*/eqcheck_placed/netlist.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/eqcheck_placed/netlist.log; exit 1)
	grep '^placed_netlist' $(BUILD)/$*/eqcheck_placed/netlist.log
	cp -r $(BUILD)/$*/synth/stages $(BUILD)/$*/eqcheck_placed/in/
	sed -e "s|@TOP@|$*|g" \
	    -e "s|@LIBS@|$(shell echo $(SS_LIBERTY) $(call EQ_VIEWS,$*) | sed -e "s/ /', '/g" -e "s/^/'/" -e "s/$$/'/")|" \
	    -e "s|@CLOCKS@|$(call EQ_CLOCKS,$*)|" \
	    -e "s|@EXTRA@|$(call EQ_EXTRA,$*)|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    tools/eqcheck/placed.yaml.in > $(BUILD)/$*/eqcheck_placed/job.yaml
	cd $$(realpath $(BUILD)/$*/eqcheck_placed) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -1 run.log; exit $$status

# Early sign-off of a level: the placed DEF where the flow has written it, else the netlist
early-%:
	signoff run signoff/$*.toml --early \
	  $(or $(EARLY_INPUT),$(wildcard $(BUILD)/$*/placed.def),$(BUILD)/$*/synth/synth.v)

# Gather the cell counts of the last syntheses
cell-counts:
	python3 scripts/cell_counts.py $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/cells.txt)

# Layout flow bindings
include tools/flow.mk
