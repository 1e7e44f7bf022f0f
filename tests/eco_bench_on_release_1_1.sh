#!/bin/bash
# Patched testbench on release 1.1's RTL, which must fail its new checks
set -u
out=${1:-build/eco/bench_release_1_1}
log=$out.log

say() {
  echo "eco_bench_on_release_1_1: $1"
}

[ -f build/eco/src/tb/fbc_tb.sv ] || { say "no patched testbench; run make eco-src"; say "FAIL"; exit 1; }

# Run the design and bench checks with release 1.1's RTL
say "running the patched bench on rtl/"
signoff run signoff/fbc_eco.toml -D rtl=_release_1_1 --only design,bench --out "$out" > "$log" 2>&1
grep -E "^(PASS|FAIL|ERROR) +(design|bench)" "$log"

if ! grep -q "^PASS  *design" "$log"; then
  say "the design check did not pass, so the bench result says nothing (see $log)"
  say "FAIL"
  exit 1
fi
if ! grep -q "^FAIL  *bench" "$log"; then
  say "the patched bench passed on release 1.1's RTL"
  say "FAIL"
  exit 1
fi

# Show the runs that failed and a first miss of each
for run in "$out"/bench/run.*.log; do
  [ -f "$run" ] || continue
  if grep -q "MISS\|BENCH FAIL" "$run"; then
    say "$(basename "$run" .log | sed "s/^run\.//"): $(grep -m1 "MISS" "$run")"
  fi
done
say "PASS: the bench fails on release 1.1's RTL"
