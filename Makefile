SHELL := /bin/bash
.DEFAULT_GOAL := ci

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIGNOFF_CONFIG = signoff/roi_reducer.toml
VECTORS = build/vectors

include tools/flow.mk
include tools/equiv.mk
include tools/sim.mk
include tools/checks.mk

.PHONY: ci model-test vectors bench signoff-ci clean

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

# CONTINUOUS INTEGRATION
ci: model-test signoff-ci flow-ci equiv-synth equiv-place equiv-fault xcheck checks checks-bad

clean:
	rm -rf build/*
