#!/usr/bin/env bash
# Runs every CI check in turn, logs each under build/ci, and ends with the count of passed and failed checks.
set -u
cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=""

check() {
  local name=$1
  shift
  echo "ci: $name: $*"
  if "$@" >"$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED, last lines of $logs/$name.log:"
    tail -n 30 "$logs/$name.log"
  fi
}

check model python3 -m pytest -q model/test_model.py
check function signoff run signoff/hinterland_lwr.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8
check flow make ci-flow
check early signoff run signoff/hinterland_lwr.toml --early build/flow/placed/hinterland_lwr.odb --out build/signoff/ci-early -j 8
check xcheck make xcheck
check reset-random make reset-random
check bench-probes make bench-probes
check scan-flush make scan-flush
check spares make spares-check
check antenna-case make antenna-case

[ -n "$failures" ] && echo "ci: failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
