#!/bin/bash
# Floorplan check on damaged databases: each damage must make it fail.
set -u
export FBC_ROOT=${FBC_ROOT:-$(pwd)}
odb=${1:-build/fbc/3_1_global_place.odb}
work=${BUILD:-build/fbc}/floorplan_bad_input
mkdir -p "$work"
if [ ! -f "$odb" ]; then
  echo "floorplan_bad_input: no database $odb"
  exit 1
fi

failed=0
# each damage and the failure it must cause
declare -A expected=(
  [rotate_sram]="unrotated with pins west"
  [move_pin]="enter and leave at the same x"
  [grow_die]="die is the frozen"
)
for damage in rotate_sram move_pin grow_die; do
  echo "floorplan_bad_input: $damage"
  DAMAGE=$damage SOURCE_ODB=$odb DAMAGED_ODB=$work/$damage.odb \
    openroad -no_init -exit tests/damage_floorplan.tcl > "$work/$damage.damage.log" 2>&1
  if [ $? -ne 0 ] || [ ! -f "$work/$damage.odb" ]; then
    echo "floorplan_bad_input: could not make the $damage copy (see $work/$damage.damage.log)"
    failed=1
    continue
  fi
  FLOORPLAN_ODB=$work/$damage.odb openroad -no_init -exit scripts/check_floorplan.tcl > "$work/$damage.check.log" 2>&1
  status=$?
  grep "FAIL " "$work/$damage.check.log" | head -3
  if [ $status -eq 0 ]; then
    echo "floorplan_bad_input: the check passed the $damage copy"
    failed=1
  elif ! grep "FAIL " "$work/$damage.check.log" | grep -q "${expected[$damage]}"; then
    echo "floorplan_bad_input: the check failed the $damage copy without the expected '${expected[$damage]}' line"
    failed=1
  else
    echo "floorplan_bad_input: the check failed the $damage copy, as it must"
  fi
done

if [ $failed -ne 0 ]; then
  echo "floorplan_bad_input: FAIL"
  exit 1
fi
echo "floorplan_bad_input: PASS"
