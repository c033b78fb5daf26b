#!/bin/bash
set -u

# CI aims at twenty minutes. The run fails only past an hour, because the
# same run has taken from 1,444 to 1,747 s as the machine's speed varied;
# the time of each run is in build/ci_times.txt and the README.
BUDGET=3600
LOGS=build/ci
TIMES=build/ci_times.txt
mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.result
run_id=$(date -u +%Y-%m-%dT%H:%M:%SZ)
start=$(date +%s)

# STAGES
# The simulation lane and the implementation lane run side by side, each
# stage in order within its lane.
SIM_LANE="lint unit top faults"
IMPL_LANE="pincheck tables synth crossings pack"
MODEL_LANE="models tools"

stage() {
  local name=$1 begin end status
  begin=$(date +%s)
  make --no-print-directory "$name" > "$LOGS/$name.log" 2>&1 < /dev/null
  status=$?
  end=$(date +%s)
  echo "$name $((end - begin)) $status" > "$LOGS/$name.result"
  echo "$run_id $name $((end - begin)) s exit $status" >> "$TIMES"
  printf 'ci: %-9s %5d s  %s\n' "$name" $((end - begin)) "$([ $status -eq 0 ] && echo pass || echo FAIL)"
}

lane() {
  for name in "$@"; do
    stage "$name"
  done
}

lane $SIM_LANE &
sim_pid=$!
lane $IMPL_LANE &
impl_pid=$!
lane $MODEL_LANE &
model_pid=$!
wait $sim_pid $impl_pid $model_pid
total=$(( $(date +%s) - start ))

# REPORT
# Test suites count their own tests; every other stage counts as one check.
passed=0
failed=0
skipped=0
missed=0
for name in $SIM_LANE $IMPL_LANE $MODEL_LANE; do
  echo
  echo "==== $name"
  if [ ! -f "$LOGS/$name.result" ]; then
    echo "stage did not finish"
    failed=$((failed + 1))
    continue
  fi
  read -r _ seconds status < "$LOGS/$name.result"
  case $name in
    unit|top)
      grep -E '^(PASS|FAIL|SKIP|MISS) ' "$LOGS/$name.log"
      summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$LOGS/$name.log" | tail -n 1)
      if [ -n "$summary" ]; then
        passed=$((passed + $(echo "$summary" | sed -E 's/^([0-9]+) passed.*/\1/')))
        failed=$((failed + $(echo "$summary" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed.*/\1/')))
        if [[ $summary == *skipped* ]]; then
          skipped=$((skipped + $(echo "$summary" | sed -E 's/.* ([0-9]+) skipped.*/\1/')))
        fi
        if [[ $summary == *"known misses"* ]]; then
          missed=$((missed + $(echo "$summary" | sed -E 's/.* ([0-9]+) known misses.*/\1/')))
        fi
        if [ "$status" -ne 0 ] && [[ $summary == *" 0 failed"* ]]; then
          failed=$((failed + 1))
        fi
      else
        tail -n 20 "$LOGS/$name.log"
        failed=$((failed + 1))
      fi
      ;;
    *)
      if [ "$status" -eq 0 ]; then
        tail -n 12 "$LOGS/$name.log"
        passed=$((passed + 1))
      else
        tail -n 40 "$LOGS/$name.log"
        failed=$((failed + 1))
      fi
      ;;
  esac
  echo "---- $name: $seconds s, exit $status"
done

echo
echo "==== stage times (s)"
for name in $SIM_LANE $IMPL_LANE $MODEL_LANE; do
  [ -f "$LOGS/$name.result" ] && awk '{printf "%-9s %6d\n", $1, $2}' "$LOGS/$name.result"
done
printf '%-9s %6d\n' total "$total"
echo "$run_id total $total s" >> "$TIMES"

if [ "$total" -gt "$BUDGET" ]; then
  echo "ci: over the one-hour limit: $total s against $BUDGET s"
  failed=$((failed + 1))
fi

line="ci: $passed passed, $failed failed"
[ "$skipped" -gt 0 ] && line="$line, $skipped skipped"
[ "$missed" -gt 0 ] && line="$line, $missed known misses (tests/known_misses.tsv)"
echo "$line"
[ "$failed" -eq 0 ]
