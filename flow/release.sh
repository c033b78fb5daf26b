#!/bin/bash
set -u

LOGS=build/release
mkdir -p "$LOGS"
SEED=${SEED:?the Makefile passes the committed seed}
ROUTED=build/pnr/seed-$SEED
passed=0
failed=0

step() {
  local name=$1 begin status
  shift
  begin=$(date +%s)
  "$@" > "$LOGS/$name.log" 2>&1 < /dev/null
  status=$?
  tail -n 15 "$LOGS/$name.log"
  printf 'release: %-12s %6d s  %s\n' "$name" $(( $(date +%s) - begin )) \
    "$([ $status -eq 0 ] && echo pass || echo FAIL)"
  if [ $status -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

clean_checkout() {
  test -z "$(git status --porcelain --untracked-files=normal)" || { git status --short; return 1; }
}

# STEPS
# A piece that does not exist yet fails its step.
step checkout   clean_checkout
step ci         make --no-print-directory test
step seeds      make --no-print-directory seeds
step hold       python3 tools/hold_check.py "$ROUTED"
step globals    python3 tools/global_check.py "$ROUTED"
step crossings  python3 tools/cdc_check.py "$ROUTED/report.json" constraints/crossings.tsv \
                  --lpf constraints/osier.lpf --netlist "$ROUTED/routed.json"
step io_budgets python3 tools/io_budget.py "$ROUTED/report.json" doc/io_budgets.rst --lpf constraints/osier.lpf
step full       python3 tests/run.py full
step coverage   python3 tests/run.py coverage
step gate       python3 tests/run.py gate
step fourstate  python3 tests/run.py top -k fourstate_smoke
step bitstream  make --no-print-directory bitstream SEED="$SEED"

echo "release: $passed passed, $failed failed"
[ $failed -eq 0 ]
