# Pin positions of release 1.0's top, which later releases keep

# The top's pin placement comes from release 1.0's own flow: its commit is
# checked out beside the project, built to the top's placement in its own
# build folder, and the flow's pin placement file is copied into
# flow/stoat_amo with a header (scripts/pin_file.py).
PINS_RELEASE_COMMIT := 59b8834
PINS_RELEASE_DIR := $(abspath $(BUILD))/release_1_0
PINS_RELEASE_FILE := flow/stoat_amo/pins_release_1_0.tcl

.PHONY: pins-release-1.0
pins-release-1.0:
	rm -rf $(PINS_RELEASE_DIR)
	git worktree prune
	git worktree add --detach $(PINS_RELEASE_DIR)/src $(PINS_RELEASE_COMMIT)
	mkdir -p $(PINS_RELEASE_DIR)/src/build
	for target in synth place-amo_bank final-amo_bank views-amo_bank place-amo_fop final-amo_fop views-amo_fop \
	  synth-stoat_amo place-stoat_amo; do \
	  $(MAKE) --no-print-directory -C $(PINS_RELEASE_DIR)/src $$target > $(PINS_RELEASE_DIR)/$$target.log 2>&1 \
	  || { tail -n 20 $(PINS_RELEASE_DIR)/$$target.log; exit 1; }; done
	python3 scripts/pin_file.py \
	  $(PINS_RELEASE_DIR)/src/build/stoat_amo/orfs/results/asap7/stoat_amo/base/3_2_place_iop.tcl \
	  --commit $(PINS_RELEASE_COMMIT) --out $(PINS_RELEASE_FILE)
	git worktree remove --force $(PINS_RELEASE_DIR)/src
