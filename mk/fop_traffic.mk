# Traffic at the fetch-op partition's pins: the top's workload run against the partition bench's

FOP_TRAFFIC_DIR  := $(BUILD)/fop_traffic
FOP_TRAFFIC_ARGS ?= +test=workload +period_ns=$(SIM_PERIOD_NS)

.PHONY: fop-traffic

# Builds both benches with tb/probe/ bound in, runs each, writes compare.txt side by side
fop-traffic:
	python3 scripts/fop_traffic.py --compare --out $(FOP_TRAFFIC_DIR) --plusargs "$(FOP_TRAFFIC_ARGS)"
