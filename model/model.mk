# protocol models (rumur), outside CI
MODEL_OUT ?= $(BUILD)/model
MODEL_CASES := $(wildcard tests/cases/model/*.sed)

.PHONY: model model-faults

# both models must finish with no error, and the pipeline at four quads without the drain property; the
# summary keeps their figures
model:
	@mkdir -p $(MODEL_OUT)
	@set -o pipefail; { \
	  status=0; \
	  bash model/run_model.sh model/messages.m $(MODEL_OUT) stuck || status=1; \
	  bash model/run_model.sh model/pipeline.m $(MODEL_OUT) off || status=1; \
	  bash model/run_model.sh model/pipeline.m $(MODEL_OUT) off model/pipeline_wide.sed || status=1; \
	  exit $$status; \
	} | tee $(MODEL_OUT)/summary.txt

# each planted fault must fail on its expected property, and a cut log must not parse
model-faults:
	@mkdir -p $(MODEL_OUT)/faults
	@[ -n "$(MODEL_CASES)" ] || { echo "MODEL no fault cases in tests/cases/model"; exit 1; }
	@set -o pipefail; { \
	  status=0; \
	  for case in $(MODEL_CASES); do \
	    base=$$(basename $$case .sed); model=model/$${base%%_*}.m; \
	    grep -q '^# expect: ' $$case || { echo "MODEL $$base FAIL: no '# expect:' line"; status=1; continue; }; \
	    deadlock=off; [ "$${base%%_*}" = messages ] && deadlock=stuck; \
	    bash model/run_model.sh $$model $(MODEL_OUT)/faults $$deadlock $$case || status=1; \
	  done; \
	  if bash model/run_model.sh --parse tests/cases/model/cut.log; then \
	    echo "MODEL parser accepted the cut log tests/cases/model/cut.log"; status=1; \
	  else \
	    echo "MODEL parser rejects the cut log tests/cases/model/cut.log"; \
	  fi; \
	  exit $$status; \
	} | tee $(MODEL_OUT)/faults/summary.txt
