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

# whole build and sign-off from committed files: both sign-off runs, the structural checks on the final
# databases of both levels (summary in build/checks/summary.txt), the netlist simulations and the VDD_SE drop
# sum. Every step runs, and the target fails if one failed
signoff: qdb_tile-final qdb-final
	failed=; \
	$(SIGNOFF) run signoff/qdb_tile.toml -j $(NUM_CORES) || failed="$$failed sign-off-qdb_tile"; \
	$(SIGNOFF) run signoff/qdb.toml -j $(NUM_CORES) || failed="$$failed sign-off-qdb"; \
	$(MAKE) --no-print-directory checks CHECK_STAGE_qdb_tile=final CHECK_STAGE_qdb=final CHECK_LEVELS='qdb_tile qdb' \
	  || failed="$$failed checks"; \
	$(MAKE) --no-print-directory -k sims || failed="$$failed sims"; \
	$(MAKE) --no-print-directory ir-sum || failed="$$failed ir-sum"; \
	$(MAKE) --no-print-directory bump-check || failed="$$failed bump-check"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# the landing test: what .ci/run calls
test:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
