#!/bin/bash
# Scan shift check on damaged netlists: each damage must make it fail
set -u
netlist=${1:-build/fbc/final.v}
work=${BUILD:-build/fbc}/scan_shift_bad_input
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
  echo "scan_shift_bad_input: no netlist $netlist"
  echo "scan_shift_bad_input: FAIL"
  exit 1
fi

failed=0
# each damage and the failure it must cause
declare -A expected=(
  [swap_si]="scan_trace: chain [0-9]+: (after .* reaches|ends on|.* is already on chain)"
  [break_si]="scan_trace: chain [0-9]+: after .* reaches nothing"
  [enable_low]="scan_shift: [0-9]+ chains failed"
  [spare_name]="scan_trace: chain [0-9]+: spare flop spare_g99_sdfhx1_0 is on the chain"
)
for damage in swap_si break_si enable_low spare_name; do
  echo "scan_shift_bad_input: $damage"
  if ! python3 tests/scan_shift/damage_netlist.py $damage "$netlist" "$work/$damage.v"; then
    echo "scan_shift_bad_input: could not make the $damage copy"
    failed=1
    continue
  fi
  SCAN_SHIFT_WORK=$work/$damage tests/scan_shift/run.sh "$work/$damage.v" > "$work/$damage.log" 2>&1
  status=$?
  grep -E "${expected[$damage]}|FAIL" "$work/$damage.log" | head -3
  if [ $status -eq 0 ]; then
    echo "scan_shift_bad_input: the check passed the $damage copy"
    failed=1
  elif ! grep -q -E "${expected[$damage]}" "$work/$damage.log"; then
    echo "scan_shift_bad_input: the check failed the $damage copy without the expected line"
    failed=1
  else
    echo "scan_shift_bad_input: the check failed the $damage copy, as it must"
  fi
done

if [ $failed -ne 0 ]; then
  echo "scan_shift_bad_input: FAIL"
  exit 1
fi
echo "scan_shift_bad_input: PASS"
