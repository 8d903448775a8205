#!/usr/bin/env bash
# usage: scripts/run_excerpts.sh RUN_NAME > runs/qdb-RUN_NAME-excerpts.txt
set -euo pipefail
run=$1
signoff=build/signoff/qdb
# the routing log may be given (ROUTE_LOG), for a run whose logs the next run has overwritten
route_log=${ROUTE_LOG:-build/qdb/logs/asap7/qdb/base/hold_routed_route.log}
for file in $signoff/report.json $signoff/timing/func/SS/setup.rpt $signoff/timing/func/FF/hold.rpt $route_log; do
  [[ -s $file ]] || { echo "run_excerpts: missing $file" >&2; exit 1; }
done

echo "qdb $run: excerpts made by scripts/run_excerpts.sh from $signoff and $route_log"
echo
echo "== verdicts"
python3 - "$signoff/report.json" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
print("verdict", report["verdict"])
for name, check in report["checks"].items():
    failed = [item for item in check["items"] if item["status"] not in ("pass", "n/a")]
    print(f"{name:12s} {check['status']}")
    for item in failed:
        print(f"    {item['name']}: {item['text']}")
figures = report["figures"]
print()
print("== figures")
for key in ("placed_cells", "cell_area_um2", "core_area_um2", "wire_length_um", "ir_drop_pct", "ir_drop_mv",
            "power_mw", "port_skew_ns", "clock_slew_ps", "setup_slack_ns", "hold_slack_ns"):
    if key not in figures:
        sys.exit(f"run_excerpts: no figure {key}")
    value = figures[key]["value"] if isinstance(figures[key], dict) else figures[key]
    print(f"{key} {value}")
PY
echo
# the path of least slack in a report (the reports go by path group)
worst_path() {
  python3 - "$1" <<'PY'
import re, sys
paths = re.split(r'(?m)^(?=Startpoint:)', open(sys.argv[1]).read())
found = []
for path in paths:
    match = re.search(r'^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)', path, re.M)
    if match:
        found.append((float(match.group(1)), path[:match.end()]))
if not found:
    sys.exit(f"run_excerpts: no path with a slack in {sys.argv[1]}")
print(min(found)[1])
PY
}
echo "== worst setup path, func SS"
worst_path $signoff/timing/func/SS/setup.rpt
echo
echo "== worst hold path, func FF"
worst_path $signoff/timing/func/FF/hold.rpt
echo
echo "== global-route congestion, routing after the hold sessions"
grep -q 'GRT-0096' $route_log || { echo "run_excerpts: no congestion report in $route_log" >&2; exit 1; }
sed -n '/GRT-0096/,/^Total/p' $route_log
