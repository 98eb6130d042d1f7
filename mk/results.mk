# Every result from the committed files, in order

# The layout of each level and the 978 MHz revision's ECO, then the
# project's own reports across the hierarchy, then one whole sign-off run at
# a time, the partitions first since the top takes their power from their
# own runs, and the base before the revision. The top is synthesized again
# once the partitions' views exist, since its synthesis times the paths into
# and out of them by those views (tools/synth.tcl); the first synthesis only
# sizes the floorplans.
SIGNOFF_THREADS ?= 6
SIGNOFF_CONFIGS := amo_bank amo_fop stoat_amo amo_bank_r978 amo_fop_r978 stoat_amo_r978

.PHONY: signoff results layouts reports signoff-runs

signoff: results
results: layouts reports signoff-runs

layouts:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place-amo_bank
	$(MAKE) --no-print-directory final-amo_bank views-amo_bank
	$(MAKE) --no-print-directory place-amo_fop
	$(MAKE) --no-print-directory final-amo_fop views-amo_fop
	$(MAKE) --no-print-directory synth-stoat_amo
	$(MAKE) --no-print-directory place-stoat_amo
	$(MAKE) --no-print-directory final-stoat_amo
	$(MAKE) --no-print-directory eco

reports:
	$(MAKE) --no-print-directory sim
	$(MAKE) --no-print-directory flat-timing clock-report clock-report-check
	$(MAKE) --no-print-directory ir-report
	$(MAKE) --no-print-directory xcheck xcheck-broken
	$(MAKE) --no-print-directory $(foreach level,$(LEVELS),scan-flush-$(level) scan-flush-broken-$(level))
	$(MAKE) --no-print-directory $(foreach level,$(LEVELS),equiv-routed-$(level))
	$(MAKE) --no-print-directory eco-flat-timing
	$(MAKE) --no-print-directory $(foreach level,$(LEVELS),equiv-r978-$(level))

signoff-runs:
	mkdir -p $(BUILD)/signoff
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$$config \
	    > $(BUILD)/signoff/$$config.log 2>&1; \
	  tail -n 1 $(BUILD)/signoff/$$config.log; \
	done

# Compare the inputs that each whole run judged (its report.json) with the
# files in place, so that runs made from other checkouts are tied to this one
.PHONY: signoff-inputs
signoff-inputs:
	python3 scripts/signoff_inputs.py $(SIGNOFF_CONFIGS) --out runs/signoff/inputs.txt
