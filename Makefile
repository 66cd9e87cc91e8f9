SHELL := /bin/bash
.DEFAULT_GOAL := ci

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIGNOFF_CONFIG = signoff/roi_reducer.toml
VECTORS = build/vectors

include tools/flow.mk
include tools/equiv.mk
include tools/sim.mk
include tools/checks.mk
-include tools/eco_bench.mk tools/eco_flow.mk tools/handoff.mk eco/eco.mk

.PHONY: ci model-test vectors bench signoff-ci signoff fit-enables fit-enables-bad clean

# MODEL AND VECTORS
model-test:
	python3 -m pytest -q -p no:cacheprovider model

vectors: $(VECTORS)/stamp

$(VECTORS)/stamp: model/roi_model.py model/generate.py $(wildcard tests/cases/*.json)
	python3 model/generate.py --out $(VECTORS)
	touch $@

# FUNCTION
bench: vectors
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

signoff-ci: vectors
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# ENABLES FOR THE FUNCTIONAL CHANGE
fit-enables: $(PLACED_DEF)
	python3 tests/fit_enables/check_fit_enables.py $(PLACED_DEF)

fit-enables-bad: $(PLACED_DEF)
	mkdir -p build/checks
	python3 tests/cases/deliberate_fault_merged_enable.py $(PLACED_DEF) build/checks/merged_enable.def
	! python3 tests/fit_enables/check_fit_enables.py build/checks/merged_enable.def

# SIGN-OFF
# The whole level from a clean checkout to GDS, the sign-off command and the project's checks on
# the routed layout. It runs outside CI.
signoff: vectors flow-final
	signoff run $(SIGNOFF_CONFIG)
	$(MAKE) checks xcheck CHECK_DEF=$(FLOW_RESULTS)/6_final.def
	python3 tests/fit_enables/check_fit_enables.py $(FLOW_RESULTS)/6_final.def

# CONTINUOUS INTEGRATION
ci: model-test signoff-ci flow-ci equiv-synth equiv-place equiv-fault xcheck checks checks-bad fit-enables fit-enables-bad

clean:
	rm -rf build/*
