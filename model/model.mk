# Protocol and pipeline models, run outside CI

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 2
MODEL_SECONDS ?= 300
MODEL_BUILD ?= build/model
MODEL_SOURCES := $(wildcard model/murphi/*.m)
MODEL_CHECKS := $(patsubst model/murphi/%.m,$(MODEL_BUILD)/%.log,$(MODEL_SOURCES))

.PHONY: model model-reference

model: $(MODEL_CHECKS)

# A verifier that is cut at the time limit exits with 124 and fails the target, as does any error it finds.
$(MODEL_BUILD)/%.log: model/murphi/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$* > $@.partial 2>&1 || { tail -n 40 $@.partial; exit 1; }
	grep -q "No error found" $@.partial
	grep -A2 "State Space Explored" $@.partial | tail -n 1
	mv $@.partial $@

model-reference:
	cd model && python3 -m pytest -q -p no:cacheprovider test_rfc_model.py
