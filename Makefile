# one place for every build; results go under build/, which may be a link
SHELL := /bin/bash
BUILD ?= build
SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: all test model-test bench signoff clean

all: signoff

-include flow/flow.mk
-include scripts/checks.mk
-include scripts/sims.mk

# reference model
model-test:
	$(PYTHON) -m pytest -q model

# bench, coverage and mutants at both levels, outside the flow
bench:
	$(SIGNOFF) run signoff/qdb_tile.toml --only lock,design,bench --out $(BUILD)/signoff-bench-tile
	$(SIGNOFF) run signoff/qdb.toml --only lock,design,bench --out $(BUILD)/signoff-bench-top

# the landing test: what .ci/run calls
test:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
