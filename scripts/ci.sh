#!/bin/bash
# Landing checks
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@"; then
    echo "=== $name: passed"
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Judge a signoff run by its verdict line, since PARTIAL and OPEN exit 0
signoff_step() {
  local log=$1
  shift
  signoff run signoff/pcc.toml "$@" 2>&1 | tee "$log"
  grep -qE "^SIGNOFF (PASS|PARTIAL|OPEN)" "$log"
}

mkdir -p build/ci
step lock signoff lock
step function signoff_step build/ci/function.log --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
step reset-port make reset-port
step reset-sim make reset-sim
step reset-sim-selftest make reset-sim-selftest
step flow make ci-flow
step floorplan make check-floorplan
step floorplan-selftest make check-floorplan-selftest
step early signoff_step build/ci/early.log --early build/pcc/place_global.odb

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
