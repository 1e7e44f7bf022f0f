#!/bin/bash
# Flow check on damaged constraints: without the reset's bound it must fail.
set -u
odb=${1:-build/fbc/3_1_global_place.odb}
work=${BUILD:-build/fbc}/flow_check_bad_input
if [ ! -f "$odb" ]; then
  echo "flow_check_bad_input: no database $odb"
  exit 1
fi

# copy the flow and constraints, and drop the bound on rst_n
rm -rf "$work" && mkdir -p "$work/constraints"
cp -r flow "$work/"
cp constraints/fbc_shift.sdc "$work/constraints/"
grep -v 'set_max_delay 1250 -ignore_clock_latency -from \[get_ports rst_n\]' constraints/fbc_func.sdc \
  > "$work/constraints/fbc_func.sdc"
if cmp -s constraints/fbc_func.sdc "$work/constraints/fbc_func.sdc"; then
  echo "flow_check_bad_input: the bound on rst_n was not found in the constraints"
  exit 1
fi

echo "flow_check_bad_input: flow check with rst_n unbounded"
FBC_ROOT=$(realpath "$work") FLOW_ODB=$odb BUILD=${BUILD:-build/fbc} THREADS=${THREADS:-4} \
  FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} openroad -no_init -exit scripts/check_flow.tcl > "$work/check.log" 2>&1
status=$?
grep "^check_flow: \(unconstrained\|FAIL\)" "$work/check.log" | head -3
if [ $status -eq 0 ]; then
  echo "flow_check_bad_input: the check passed the damaged constraints"
  echo "flow_check_bad_input: FAIL"
  exit 1
fi
if ! grep -q "^check_flow: unconstrained: u_core_reset" "$work/check.log"; then
  echo "flow_check_bad_input: the check failed without naming the unbounded reset endpoint"
  echo "flow_check_bad_input: FAIL"
  exit 1
fi
echo "flow_check_bad_input: PASS"
