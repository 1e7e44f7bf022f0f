#!/bin/bash
# CI steps: each runs even when an earlier one failed, and the last line counts them
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()

run_step() {
  local name=$1
  shift
  echo "ci: step $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED"
  fi
}

# signoff prints SIGNOFF PARTIAL with exit 0 when what it ran passed
signoff_partial() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q "^SIGNOFF PARTIAL" "$log"
}

mkdir -p build/ci
run_step model make test-model
# the SRAM views that the sign-off configuration names
run_step sram-views make sram-power
run_step vectors make vectors-check
run_step function signoff_partial build/ci/function.log \
  run signoff/fbc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function
run_step flow make ci-flow
run_step spares-repeat make spares-repeat
run_step early signoff_partial build/ci/early.log \
  run signoff/fbc.toml --early build/fbc/3_1_global_place.odb --out build/signoff/early

[ "$failed" -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
