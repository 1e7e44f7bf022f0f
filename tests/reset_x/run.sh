#!/bin/bash
# Four-state reset simulation of the RTL
set -u
rtl=${1:-rtl}
here=$(dirname "$0")
work=${RESET_X_WORK:-${BUILD:-build/fbc}/reset_x}
mkdir -p "$work"

fail() {
  echo "reset_x: $1"
  echo "reset_x: FAIL"
  exit 1
}

command -v iverilog > /dev/null || fail "no iverilog"
command -v vvp > /dev/null || fail "no vvp"
[ -f "$rtl/fbc.sv" ] || fail "no $rtl/fbc.sv"
[ -f "$rtl/fbc_pkg.sv" ] || fail "no $rtl/fbc_pkg.sv"

# Compile the package first, then the rest of the RTL
sources=("$rtl/fbc_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/fbc_pkg.sv" ] || sources+=("$file")
done
sources+=(tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv "$here/../models/icg_model.v" "$here/reset_x_tb.sv")

echo "reset_x: compiling ${#sources[@]} files from $rtl with $(iverilog -V 2>&1 | head -1)"
iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "${sources[@]}" > "$work/compile.log" 2>&1
status=$?

# Icarus reports constant selects in always_comb as "sorry" but builds them
# with a wider sensitivity, which does not change a four-state result.
grep -v "sorry: constant selects in always_\* processes" "$work/compile.log" | grep -E ": (error|sorry)" | head -20
if [ $status -ne 0 ] || [ ! -f "$work/reset_x.vvp" ]; then
  fail "iverilog could not compile the RTL (see $work/compile.log)"
fi

echo "reset_x: simulating"
timeout 1200 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E "^reset_x:" "$work/sim.log" | grep -v -E "PASS|FAIL"
if [ $status -ne 0 ]; then
  tail -5 "$work/sim.log"
  fail "vvp stopped with status $status"
fi
if grep -q "^reset_x: FAIL" "$work/sim.log"; then
  echo "reset_x: FAIL"
  exit 1
fi
grep -q "^reset_x: PASS" "$work/sim.log" || fail "the simulation gave no result line"
echo "reset_x: PASS"
