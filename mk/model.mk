# Murphi models of the ordering protocol

MURPHI_SRC   := model/murphi
MURPHI_BUILD := $(BUILD)/murphi
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# Each check: name, source model, constant overrides, deadlock mode, expected verdict.
# A verdict of "pass" needs "No error found". Any other verdict is a pattern for
# the error that the deliberately broken variant must report.
MURPHI_CHECKS := \
  bank:bank_pipeline:-:off:pass \
  bank_head1:bank_pipeline:HEAD_DEPTH=1:off:pass \
  bank_no_bypass:bank_pipeline:BYPASS=false,REL_REQUESTS=false:off:line.granted.twice \
  bank_no_bypass_rel:bank_pipeline:BYPASS=false:off:wrong.REL.answer \
  bank_no_keep:bank_pipeline:KEEP_CURRENT=false:off:line.granted.twice \
  messages_locks:messages:-:stuck:pass \
  messages_data:messages:LOCKS=false:stuck:pass \
  messages_no_reserve:messages:LOCKS=false,RESERVE=false:stuck:deadlock \
  messages_no_watchdog:messages:CORES=2,WATCHDOG=false:stuck:deadlock \
  messages_no_limit:messages:CORES=2,EXPLICIT_MAX=2:stuck:request.to.a.free.line.timed.out

.PHONY: model

model:
	@command -v rumur >/dev/null || { echo "model: rumur not found, install the apt package rumur"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@failed=0; \
	for check in $(MURPHI_CHECKS); do \
	  IFS=':' read -r name source overrides deadlock verdict <<< "$$check"; \
	  model=$(MURPHI_BUILD)/$$name.m; \
	  cp $(MURPHI_SRC)/$$source.m $$model; \
	  if [ "$$overrides" != "-" ]; then \
	    for pair in $${overrides//,/ }; do \
	      sed -i "s/^  $${pair%%=*}: .*;/  $${pair%%=*}: $${pair#*=};/" $$model; \
	    done; \
	  fi; \
	  echo "model: $$name ($$overrides), expecting: $$verdict"; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock \
	    --output $(MURPHI_BUILD)/$$name.c $$model || { failed=1; continue; }; \
	  cc -O2 -mcx16 -pthread -o $(MURPHI_BUILD)/$$name $(MURPHI_BUILD)/$$name.c || { failed=1; continue; }; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules' $(MURPHI_BUILD)/$$name.log | tail -1); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAIL, ran past $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ "$$verdict" = pass ] && grep -q 'No error found' $(MURPHI_BUILD)/$$name.log; then \
	    echo "model: $$name PASS, $$states, $$seconds s"; \
	  elif [ "$$verdict" != pass ] && grep -q "$$verdict" $(MURPHI_BUILD)/$$name.log; then \
	    echo "model: $$name PASS, counterexample found as expected, $$states, $$seconds s"; \
	  else \
	    echo "model: $$name FAIL, see $(MURPHI_BUILD)/$$name.log"; \
	    grep -E 'failed|deadlock|error' $(MURPHI_BUILD)/$$name.log | grep -v 'error trace' | head -3; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
