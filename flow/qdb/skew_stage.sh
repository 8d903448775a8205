#!/usr/bin/env bash
# the top's skew stage after the clean stage (flow/qdb/frame.mk passes the settings):
#   eco_skew.tcl: clock-slew buffers, input-port path copies, port buffers, late port registers moved up the
#   tree, step buffers ahead of the clock buffers of early port registers, step buffers on the clocks of
#   registers short of setup on input-port paths
#   hold and setup sessions (SKEW_SESSIONS), routing with every other net held, patch passes
#   then SKEW_FIX_SESSIONS on the routed result, and routing and patch passes again if they changed a net
#   then up to two free rounds on the markers left
# usage: skew_stage.sh; ORFS is the flow's make command, RESULTS and LOGS its folders
set -euo pipefail
shopt -s inherit_errexit

run() { flock "$LOCK" bash -c "$ORFS run $*"; }

session() {  # input output mode:corner[:repair] stem margin
  local input=$1 output=$2 spec=$3 stem=$4 margin=$5 mode corner repair
  IFS=: read -r mode corner repair <<<"$spec"
  repair=${repair:-hold}
  run RUN_SCRIPT="$FLOW/eco.tcl" RUN_LOG_NAME_STEM="$stem" ECO_STAGE=routed ECO_MODE="$mode" ECO_CORNER="$corner" \
    ECO_REPAIR="$repair" ECO_IN="$RESULTS/$input" ECO_OUT="$RESULTS/$output" ECO_HOLD_MARGIN="$margin" \
    ECO_MAX_ITERATIONS="$MAX_ITERATIONS" ECO_SETUP_GUARD="$SETUP_GUARD" ECO_SETUP_MARGIN="$SETUP_MARGIN" \
    ECO_PORT_REPEAT="$PORT_REPEAT" ECO_PORT_REPEATER="$PORT_REPEATER" ECO_ROUND=fix \
    ECO_SCAN_LINK_BUFFER="$SCAN_LINK_BUFFER"
  grep -q 'FLW-0974' "$LOGS/$stem.log"
}

route() {  # input base output stem; prints the last patch pass's database
  local input=$1 base=$2 output=$3 stem=$4 pass
  run RUN_SCRIPT="$FLOW/eco_route.tcl" RUN_LOG_NAME_STEM="${stem}_route" ECO_HOLD=all ECO_IN="$RESULTS/$input" \
    ECO_BASE="$RESULTS/$base" ECO_OUT="$RESULTS/$output" >&2
  input=$output
  for pass in $(seq "$CORNER_PASSES"); do
    run RUN_SCRIPT="$FLOW/eco_corner.tcl" RUN_LOG_NAME_STEM="${stem}_corner_$pass" ECO_IN="$RESULTS/$input" \
      ECO_OUT="$RESULTS/${output%.odb}_corner_$pass.odb" ECO_CORNER_PATCH=1 ECO_CORNER_OVERLAP="$CORNER_OVERLAP" \
      ECO_CORNER_CLEAR="$CORNER_CLEAR" >&2
    grep -q 'FLW-0999' "$LOGS/${stem}_corner_$pass.log"
    input=${output%.odb}_corner_$pass.odb
    grep -q 'FLW-0998\] eco corner: 0 patches' "$LOGS/${stem}_corner_$pass.log" && break
  done
  echo "$input"
}

run RUN_SCRIPT="$FLOW/eco_skew.tcl" RUN_LOG_NAME_STEM=skew_routed ECO_IN="$RESULTS/5_9_clean.odb" \
  ECO_OUT="$RESULTS/5_9_skew.odb" QDB_SKEW_LATE="$SKEW_LATE" QDB_SKEW_EARLY="$SKEW_EARLY" QDB_SKEW_GUARD="$SKEW_GUARD" \
  QDB_CLOCK_SLEW_SS="$CLOCK_SLEW_SS" TOP_PORT_STEP="$SKEW_STEP" QDB_CLOCK_SLEW="$FLOW/clock_slew.tcl" \
  QDB_PORT_PATHS="$FLOW/port_paths.tcl" QDB_PORT_SKEW="$FLOW/port_skew.tcl" QDB_PORT_DELAY="$FLOW/port_delay.tcl" \
  QDB_DELAY_MARGIN="$DELAY_MARGIN"
grep -q 'FLW-0960' "$LOGS/skew_routed.log"
if grep -q 'FLW-0960\] eco skew: 0 changes' "$LOGS/skew_routed.log"; then
  cp "$RESULTS/5_9_clean.odb" "$RESULTS/5_route.odb"
  exit 0
fi

input=5_9_skew.odb
for spec in $SKEW_SESSIONS; do
  IFS=: read -r mode corner repair <<<"$spec"
  output=5_9_skew_${repair:-hold}_${mode}_$corner.odb
  session "$input" "$output" "$spec" "skew_${repair:-hold}_${mode}_$corner" "$SKEW_HOLD_MARGIN"
  input=$output
done
routed=$(route "$input" 5_9_clean.odb 5_9_skewed.odb skew_routed)

# sessions on the routed result: the first sessions timed their new nets on the placement estimate
input=$routed
changed=0
for spec in $SKEW_FIX_SESSIONS; do
  IFS=: read -r mode corner repair <<<"$spec"
  stem=skew_fix_${repair:-hold}_${mode}_$corner
  output=5_9_$stem.odb
  session "$input" "$output" "$spec" "$stem" "$FIX_MARGIN"
  grep -q 'FLW-0973\] hold routed .*: 0 nets changed' "$LOGS/$stem.log" || changed=1
  input=$output
done
if [ "$changed" -eq 1 ]; then
  routed=$(route "$input" "$routed" 5_9_skew_fixed.odb skew_fix)
fi

# markers that no patch clears: their nets and those beside them routed again, as in the clean stage, twice
# at most (run 28 ended with two M3 corner-spacing markers without a clear patch)
for round in 1 2; do
  [ -s "$RESULTS/$routed.left.rpt" ] || break
  run RUN_SCRIPT="$FLOW/eco_free.tcl" RUN_LOG_NAME_STEM="skew_free_$round" ECO_IN="$RESULTS/$routed" \
    ECO_OUT="$RESULTS/5_9_skew_free$round.odb" ECO_DRC="$RESULTS/$routed.left.rpt" ECO_FREE_NEAR="$FREE_NEAR"
  grep -q 'FLW-0989' "$LOGS/skew_free_$round.log"
  routed=$(route "5_9_skew_free$round.odb" "5_9_skew_free$round.odb" "5_9_skew_freed$round.odb" "skew_free_$round")
done
cp "$RESULTS/$routed" "$RESULTS/5_route.odb"
