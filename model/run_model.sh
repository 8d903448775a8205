#!/usr/bin/env bash
# usage: run_model.sh MODEL.m OUTDIR DEADLOCK [SED_SCRIPT], or run_model.sh --parse LOG
# a copy whose sed script has an "# expect:" line (a planted fault) must fail on the property that it names
set -uo pipefail

if [ "${1:-}" = --parse ]; then
  parse_only=$2
  set -- "$parse_only" "$(dirname "$parse_only")" off
fi
model=$1
out=$2
deadlock=$3
case_file=${4:-}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
name=$(basename "$model" .m)

fail() {
  echo "MODEL $name FAIL: $*"
  exit 1
}

if [ -n "${parse_only:-}" ]; then
  name=$(basename "$parse_only" .log)
fi

for tool in rumur "${CC:-cc}" timeout; do
  command -v "$tool" >/dev/null || fail "tool $tool not found"
done
[ -f "$model" ] || fail "no file $model"
mkdir -p "$out" || fail "cannot make $out"

# sed copy of the model
source=$model
expect=
if [ -n "$case_file" ]; then
  [ -f "$case_file" ] || fail "no case $case_file"
  name=$(basename "$case_file" .sed)
  expect=$(sed -n 's/^# expect: //p' "$case_file")
  source=$out/$name.m
  sed -f "$case_file" "$model" >"$source" || fail "sed of $case_file failed"
  if cmp -s "$model" "$source"; then
    fail "case $case_file changes nothing in $model"
  fi
fi

log=$out/$name.log
seconds=0
status=0
if [ -n "${parse_only:-}" ]; then
  log=$parse_only
else
  rumur --threads "$threads" --colour off --deadlock-detection "$deadlock" --output "$out/$name.c" "$source" \
    >"$out/$name.rumur.log" 2>&1 || fail "rumur could not generate $out/$name.c (see $out/$name.rumur.log)"
  "${CC:-cc}" -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1 \
    || fail "compile failed (see $out/$name.cc.log)"

  start=$(date +%s.%N)
  timeout "$limit" "$out/$name" >"$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  seconds=$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')
  [ "$status" -ne 124 ] || fail "did not finish within $limit s"
fi

# verifier summary
explored=$(awk '/^State Space Explored:/ { getline; getline; print; exit }' "$log")
if ! [[ $explored =~ ^[[:space:]]*([0-9]+)\ states,\ ([0-9]+)\ rules\ fired\ in\ ([0-9.]+)s\.$ ]]; then
  fail "cannot parse the summary of $log (exit $status)"
fi
states=${BASH_REMATCH[1]}
rules=${BASH_REMATCH[2]}
error=$(awk '/^The following is the error trace for the error:/ { getline; getline; print; exit }
             /liveness property .* violated:/ { print; exit }' "$log" | sed 's/^[[:space:]]*//')
figures="states $states, rules fired $rules, $seconds s, $threads threads"

if [ -z "$expect" ]; then
  if [ "$status" -eq 0 ] && grep -q '^[[:space:]]*No error found\.' "$log"; then
    echo "MODEL $name PASS: $figures"
    exit 0
  fi
  [ -n "$error" ] || fail "exit $status and no error line in $log"
  fail "$error; $figures"
fi

[ "$status" -ne 0 ] || fail "the planted fault was not found; $figures"
grep -q 'error(s) found' "$log" || fail "exit $status without an error count in $log"
[ -n "$error" ] || fail "exit $status and no error line in $log"
case $error in
  *"$expect"*) echo "MODEL $name FAILS AS EXPECTED: $error; $figures" ;;
  *) fail "expected a failure of '$expect', got: $error; $figures" ;;
esac
