# Handoff: the results of each revision, copied into one folder with a manifest

# make handoff assembles build/handoff/base and build/handoff/r978 from the
# results in place. It builds, times and streams nothing: the results are
# not its prerequisites, so that a stale time stamp never starts a layout.
# A missing result fails it, with the make target that makes the result.
# Each revision is attempted, and the target fails if either fails. The
# manifest and timing summary of each revision are also copied into
# runs/handoff/, where they are committed.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_REVISIONS := base r978
HANDOFF_RECORDS := runs/handoff

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff:
	@status=0; \
	for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-$$revision || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL, see the lines above"; else echo "handoff: PASS"; fi; \
	exit $$status

# Copy, check the top's GDS, write the manifest and the timing summary; each
# step runs even when an earlier one failed, so that the manifest lists
# every missing file
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_RECORDS)
	@status=0; \
	python3 scripts/handoff_collect.py $* --out $(HANDOFF_DIR)/$* || status=1; \
	if [ -f $(HANDOFF_DIR)/$*/gds/stoat_amo.gds ]; then \
	  python3 scripts/handoff_gds_check.py --top $(HANDOFF_DIR)/$*/gds/stoat_amo.gds \
	    $(foreach partition,$(PARTITION_LEVELS),--partition $(partition)=$(HANDOFF_DIR)/$*/gds/$(partition).gds) \
	    || status=1; \
	else echo "handoff_gds_check: $*: no top GDS to check"; status=1; fi; \
	python3 scripts/handoff_manifest.py $* --out $(HANDOFF_DIR)/$* || status=1; \
	python3 scripts/handoff_excerpt.py $* --out $(HANDOFF_DIR)/$* --summary $(HANDOFF_DIR)/$*/timing_summary.txt \
	  || status=1; \
	cp $(HANDOFF_DIR)/$*/manifest.csv $(HANDOFF_RECORDS)/manifest_$*.csv; \
	cp $(HANDOFF_DIR)/$*/timing_summary.txt $(HANDOFF_RECORDS)/timing_$*.txt; \
	if [ $$status -ne 0 ]; then echo "handoff-$*: FAIL"; else echo "handoff-$*: PASS"; fi; \
	exit $$status
