# Every result from the committed files, in order

# The layout of each level, then the project's own reports across the
# hierarchy, then one whole sign-off run at a time, the partitions first
# since the top takes their power from their own runs.
SIGNOFF_THREADS ?= 6

.PHONY: results layouts reports signoff-runs

results: layouts reports signoff-runs

layouts:
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory place-amo_bank
	$(MAKE) --no-print-directory final-amo_bank views-amo_bank
	$(MAKE) --no-print-directory place-amo_fop
	$(MAKE) --no-print-directory final-amo_fop views-amo_fop
	$(MAKE) --no-print-directory place-stoat_amo
	$(MAKE) --no-print-directory final-stoat_amo

reports:
	$(MAKE) --no-print-directory sim
	$(MAKE) --no-print-directory flat-timing clock-report clock-report-check
	$(MAKE) --no-print-directory ir-report
	$(MAKE) --no-print-directory xcheck xcheck-broken
	$(MAKE) --no-print-directory $(foreach level,$(LEVELS),scan-flush-$(level) scan-flush-broken-$(level))
	$(MAKE) --no-print-directory $(foreach level,$(LEVELS),equiv-routed-$(level))

signoff-runs:
	mkdir -p $(BUILD)/signoff
	for level in amo_bank amo_fop stoat_amo; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$$level \
	    > $(BUILD)/signoff/$$level.log 2>&1; \
	  tail -n 1 $(BUILD)/signoff/$$level.log; \
	done
