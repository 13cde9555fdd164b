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

# Release 1.1: the patched copy of the RTL, bench, model and cases, and the same checks on it
eco=build/eco_1_1/src/design.json
check eco-source make eco-1.1-source
check eco-model python3 -m pytest -q build/eco_1_1/src/model/test_model.py
check eco-function signoff run signoff/hinterland_lwr_1_1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-1.1 -j 8
check eco-xcheck make xcheck DESIGN=$eco
check eco-reset-random make reset-random DESIGN=$eco
check eco-bench-probes make bench-probes DESIGN=$eco

[ -n "$failures" ] && echo "ci: failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
