#!/usr/bin/env bash
# the landing test: each step must pass; a step that cannot run fails
set -uo pipefail
cd "$(dirname "$0")/.."

# CI_LOGS moves the logs, CI_ONLY names the steps to run (all by default), CI_JOBS limits sign-off's cores
LOGS=${CI_LOGS:-build/ci}
ONLY=${CI_ONLY:-}
JOBS=(${CI_JOBS:+-j "$CI_JOBS"})
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  if [[ -n $ONLY && " $ONLY " != *" $name "* ]]; then
    return 0
  fi
  local start=$SECONDS
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log" | sed 's/^/    /'
  fi
}

# coverage runs beside mutants within each sign-off run
CHECKS=lock,design,bench,coverage,mutants

step model make model-test
step signoff-tile signoff run signoff/qdb_tile.toml --only "$CHECKS" "${JOBS[@]}" --out "$LOGS/signoff-tile"
step signoff-top signoff run signoff/qdb.toml --only "$CHECKS" "${JOBS[@]}" --out "$LOGS/signoff-top"
step tile-place make qdb_tile-place
step tile-early make qdb_tile-early
step top-synth make qdb-synth VIEWS_STAGE_qdb_tile=place
step top-early make qdb-early VIEWS_STAGE_qdb_tile=place
# the checks read the tile's placed database and the top's synthesised netlist: CI builds no layout of the top,
# so the top's scan and floorplan checks run only in make signoff
STAGES=(CHECK_STAGE_qdb_tile=place CHECK_STAGE_qdb=synth)
step upf make upf-check "${STAGES[@]}"
step scan-chains make scan-check CHECK_LEVELS=qdb_tile "${STAGES[@]}"
step floorplan-targets make floorplan-check CHECK_LEVELS=qdb_tile "${STAGES[@]}"
step slvt make vt-check "${STAGES[@]}"
step bumps make bump-check
step check-selftest make check-selftest "${STAGES[@]}"

if ((failed > 0)); then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
exit $((failed > 0))
