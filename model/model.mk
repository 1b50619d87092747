# Ordering models

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 3
MODEL_TIME_LIMIT ?= 600
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_RUMUR ?= rumur
MODEL_NAMES := vlsu_messages vlsu_pipeline
MODEL_REASON := awk 'f && NF { sub(/^[[:space:]]+/, ""); print; exit } /violated/ { sub(/^[[:space:]]+/, ""); print; exit } /error trace for the error/ { f = 1 }'

# The pipeline model runs forever in its final state, so its deadlock check is the liveness property
MODEL_DEADLOCK_vlsu_messages := stuck
MODEL_DEADLOCK_vlsu_pipeline := off

# Planted faults and replayed findings, as model:constant:value; each must fail
MODEL_FAULTS := \
	vlsu_messages:FAULT:1 \
	vlsu_messages:FAULT:2 \
	vlsu_messages:FAULT:3 \
	vlsu_messages:STORE_SLOT_FREE_AT_DRAIN:true \
	vlsu_messages:STALE_AFTER_RESTART:true \
	vlsu_pipeline:FAULT:1 \
	vlsu_pipeline:FAULT:2 \
	vlsu_pipeline:FAULT:3 \
	vlsu_pipeline:RESERVE_IDLE_STREAMS:false \
	vlsu_pipeline:REFUSE_STRIDE_ZERO:false \
	vlsu_pipeline:REFUSE_WIDER_STORE:false \
	vlsu_pipeline:CHECK_OLDER_STORES:false \
	vlsu_pipeline:LOAD_POINT_AT_LANES:false

.PHONY: model model-faults model-clean model-tools

model-tools:
	@command -v $(MODEL_RUMUR) >/dev/null || { echo "model: $(MODEL_RUMUR) not found, install the Debian package rumur"; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m | model-tools
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $(MODEL_DEADLOCK_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .verifier,$(MODEL_NAMES)))
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  result=$$?; \
	  summary=$$(grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$result -eq 0 ]; then \
	    echo "model: $$name PASS ($$summary)"; \
	  elif [ $$result -eq 124 ]; then \
	    echo "model: $$name FAIL, over $(MODEL_TIME_LIMIT) s"; status=1; \
	  else \
	    echo "model: $$name FAIL ($$summary), trace in $(MODEL_BUILD)/$$name.log"; \
	    $(MODEL_REASON) $(MODEL_BUILD)/$$name.log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Each variant is rebuilt from a copy with one constant changed
model-faults: | model-tools
	@mkdir -p $(MODEL_BUILD)/faults
	@status=0; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; setting=$${fault#*:}; constant=$${setting%%:*}; value=$${setting#*:}; \
	  variant=$(MODEL_BUILD)/faults/$$name.$$constant.$$value; \
	  echo "model: $$name with $$constant = $$value"; \
	  sed "s/^  $$constant: .*;/  $$constant: $$value;/" $(MODEL_DIR)/$$name.m > $$variant.m; \
	  grep -q "^  $$constant: $$value;" $$variant.m || { echo "model: no constant $$constant in $$name"; status=1; continue; }; \
	  deadlock=stuck; [ $$name = vlsu_pipeline ] && deadlock=off; \
	  $(MODEL_RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection $$deadlock --output $$variant.c $$variant.m || { status=1; continue; }; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$variant.verifier $$variant.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_TIME_LIMIT) $$variant.verifier > $$variant.log 2>&1; \
	  result=$$?; \
	  if [ $$result -ne 0 ] && [ $$result -ne 124 ] && grep -q "error(s) found" $$variant.log; then \
	    echo "model:   caught: $$($(MODEL_REASON) $$variant.log)"; \
	  else \
	    echo "model:   NOT caught (exit $$result)"; status=1; \
	  fi; \
	done; \
	exit $$status

model-clean:
	rm -rf $(MODEL_BUILD)
