SHELL := /bin/bash
# results under build/, which may be a link
BUILD ?= build
SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: all test model-test bench signoff clean

all: signoff

-include flow/flow.mk
-include scripts/checks.mk
-include scripts/sims.mk
-include model/model.mk
-include scripts/handoff.mk

# reference model
model-test:
	$(PYTHON) -m pytest -q model

# bench, coverage and mutants
bench:
	$(SIGNOFF) run signoff/qdb_tile.toml --only lock,design,bench --out $(BUILD)/signoff-bench-tile
	$(SIGNOFF) run signoff/qdb.toml --only lock,design,bench --out $(BUILD)/signoff-bench-top

# whole build and sign-off from committed files
signoff: qdb_tile-final qdb-final
	$(SIGNOFF) run signoff/qdb_tile.toml -j $(NUM_CORES); tile=$$?; \
	$(SIGNOFF) run signoff/qdb.toml -j $(NUM_CORES); top=$$?; \
	$(MAKE) sims ir-sum bump-check && [ $$tile -eq 0 ] && [ $$top -eq 0 ]

# the landing test: what .ci/run calls
test:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
