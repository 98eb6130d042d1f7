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
	@grep -E 'FLOW-040|PROOF-001|^synth: partition view' $(or $(SYNTH_DIR),$(BUILD)/$*/synth)/log.txt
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
# of the netlist. PLACED_DB names another database, EQ_PLACED_DIR the folder.
EQ_PLACED_SOURCES = rtl/stoat_pkg.sv $(filter-out rtl/stoat_pkg.sv,$(sort $(wildcard rtl/*.sv)))
EQ_BOXES          = $(if $(filter stoat_amo,$(1)),--blackbox amo_bank --blackbox amo_fop,)
EQ_PLACED_DIR    ?= eqcheck_placed
equiv-placed-%:
	rm -rf $(BUILD)/$*/$(EQ_PLACED_DIR)
	mkdir -p $(BUILD)/$*/$(EQ_PLACED_DIR)/in
	gatesyn ref --top $* $(addprefix --lib ,$(SS_LIBERTY) $(call EQ_VIEWS,$*)) $(call EQ_BOXES,$*) \
	  --ignore-assertions --remove-port scan_out --findings $(BUILD)/$*/$(EQ_PLACED_DIR)/ref.findings \
	  -o $(BUILD)/$*/$(EQ_PLACED_DIR)/in/ref.v $(EQ_PLACED_SOURCES) > $(BUILD)/$*/$(EQ_PLACED_DIR)/ref.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/$(EQ_PLACED_DIR)/ref.log; exit 1)
	DATABASE=$(or $(PLACED_DB),$(call orfs_results,$*)/3_3_place_gp.odb) REMOVE_PORTS=scan_out \
	  NETLIST=$(BUILD)/$*/$(EQ_PLACED_DIR)/placed.v CHECK_NETLIST=$(BUILD)/$*/$(EQ_PLACED_DIR)/in/placed.v \
	  $(PNR_SCRIPT) tools/eqcheck/placed_netlist.tcl > $(BUILD)/$*/$(EQ_PLACED_DIR)/netlist.log 2>&1 \
	  || (tail -20 $(BUILD)/$*/$(EQ_PLACED_DIR)/netlist.log; exit 1)
	grep '^placed_netlist' $(BUILD)/$*/$(EQ_PLACED_DIR)/netlist.log
	cp -r $(BUILD)/$*/synth/stages $(BUILD)/$*/$(EQ_PLACED_DIR)/in/
	sed -e "s|@TOP@|$*|g" \
	    -e "s|@LIBS@|$(shell echo $(SS_LIBERTY) $(call EQ_VIEWS,$*) | sed -e "s/ /', '/g" -e "s/^/'/" -e "s/$$/'/")|" \
	    -e "s|@CLOCKS@|$(call EQ_CLOCKS,$*)|" \
	    -e "s|@EXTRA@|$(call EQ_EXTRA,$*)|" \
	    -e "s|@THREADS@|$(TOOL_THREADS)|" \
	    tools/eqcheck/placed.yaml.in > $(BUILD)/$*/$(EQ_PLACED_DIR)/job.yaml
	cd $$(realpath $(BUILD)/$*/$(EQ_PLACED_DIR)) && eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -1 run.log; exit $$status

# Prove the routed netlist equal to the RTL, by the same job on the final database
equiv-routed-%:
	$(MAKE) --no-print-directory equiv-placed-$* PLACED_DB=$(BUILD)/$*/orfs/results/asap7/$*/base/6_final.odb \
	  EQ_PLACED_DIR=eqcheck_routed

# Early sign-off of a level: the placed DEF where the flow has written it, else the netlist
early-%:
	signoff run signoff/$*.toml --early \
	  $(or $(EARLY_INPUT),$(wildcard $(BUILD)/$*/placed.def),$(BUILD)/$*/synth/synth.v)

# Gather the cell counts of the last syntheses
cell-counts:
	python3 scripts/cell_counts.py $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/cells.txt)

# Four-state reset check of the top, on poppy
# The bench, its file list and the fault patches stand in tb/xcheck.
# xcheck-broken runs the same bench where it must fail: on two copies of
# the RTL with one deliberate fault each, and on the RTL with every register
# started at 0, and passes only when each fails for its own reason.
XCHECK_DIR     := $(BUILD)/xcheck
XCHECK_SEED    ?= 1
XCHECK_THREADS ?= 2
XCHECK_SIM      = poppy sim --top stoat_xcheck_tb --timescale 1ns/1ps --seed $(XCHECK_SEED) \
                  --threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS)

.PHONY: xcheck xcheck-broken

# Run the bench on the RTL folder $(1) in the build folder $(2), with extra options $(3)
define xcheck_run
	rm -rf $(2)
	mkdir -p $(2)
	python3 tb/xcheck/file_list.py --rtl $(1) --out $(2)/files.f
	{ echo "date $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; echo "commit $$(git rev-parse --short HEAD)"; \
	  echo "uncommitted rtl files $$(git status --short rtl | wc -l)"; \
	  echo "sources md5 $$(cat $$(cat $(2)/files.f) | md5sum | cut -c1-12)"; } > $(2)/sources.txt
	cat $(2)/sources.txt
	$(XCHECK_SIM) $(3) -f $(2)/files.f > $(2)/sim.log 2>&1; echo $$? > $(2)/exit_code
	@grep -E '^xcheck:|^BENCH' $(2)/sim.log
endef

# Pass when the run in folder $(1) failed and its log holds the text $(2)
define xcheck_failed
	@log=$(1)/sim.log; \
	  if [ "$$(cat $(1)/exit_code)" != 0 ] && [ "$$(grep '^BENCH' $$log | tail -1)" = "BENCH FAIL" ] \
	    && grep -q -E '$(2)' $$log; then \
	    echo "xcheck-broken: $(notdir $(1)) failed on '$(2)', as it must"; \
	  else \
	    echo "xcheck-broken: $(notdir $(1)) was not caught on '$(2)'"; exit 1; \
	  fi
endef

# Check the RTL; passes on exit 0 and BENCH PASS
xcheck:
	$(call xcheck_run,rtl,$(XCHECK_DIR)/rtl)
	@[ "$$(cat $(XCHECK_DIR)/rtl/exit_code)" = 0 ] \
	  && [ "$$(grep '^BENCH' $(XCHECK_DIR)/rtl/sim.log | tail -1)" = "BENCH PASS" ]

# Check where the bench must fail
xcheck-broken:
	python3 tb/xcheck/break_rtl.py --fault credit-reset --out $(XCHECK_DIR)/credit-reset-rtl
	$(call xcheck_run,$(XCHECK_DIR)/credit-reset-rtl,$(XCHECK_DIR)/credit-reset)
	$(call xcheck_failed,$(XCHECK_DIR)/credit-reset,X-CHECK mreq0_credit is x)
	python3 tb/xcheck/break_rtl.py --fault flit-bit --out $(XCHECK_DIR)/flit-bit-rtl
	$(call xcheck_run,$(XCHECK_DIR)/flit-bit-rtl,$(XCHECK_DIR)/flit-bit)
	$(call xcheck_failed,$(XCHECK_DIR)/flit-bit,X-CHECK llcq[01]_flit \(valid\))
	$(call xcheck_run,rtl,$(XCHECK_DIR)/zero-start,--x-initial 0)
	$(call xcheck_failed,$(XCHECK_DIR)/zero-start,^start state of u_tick.prescale)

# Layout flow bindings
include tools/flow.mk

# Prove the 978 MHz revision's netlist equal to the RTL, by the same job
equiv-r978-%:
	$(MAKE) --no-print-directory equiv-placed-$* PLACED_DB=$(BUILD)/$*/orfs/results/asap7/$*/r978/6_final.odb \
	  EQ_PLACED_DIR=eqcheck_r978
