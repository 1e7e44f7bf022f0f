#!/bin/bash
# Scan shift simulation of a flow netlist
set -u
netlist=${1:-build/fbc/final.v}
here=$(dirname "$0")
work=${SCAN_SHIFT_WORK:-${BUILD:-build/fbc}/scan_shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
liberty=$flow_home/platforms/asap7/lib/NLDM
mkdir -p "$work"

fail() {
  echo "scan_shift: $1"
  echo "scan_shift: FAIL"
  exit 1
}

for tool in yosys iverilog vvp python3; do
  command -v $tool > /dev/null || fail "no $tool"
done
[ -f "$netlist" ] || fail "no netlist $netlist"

# Write cell models from the Liberty functions of every Vt flavour
files=()
for vt in LVT RVT SLVT; do
  files+=("$liberty/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
          "$liberty/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
          "$liberty/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
          "$liberty/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
          "$liberty/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
script=""
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "no Liberty file $file"
  script+="read_liberty -ignore_miss_func -ignore_miss_dir $file; "
done
echo "scan_shift: writing cell models from ${#files[@]} Liberty files"
yosys -q -l "$work/models.log" -p "$script write_verilog -noattr $work/cells.v" > /dev/null 2>&1 \
  || fail "yosys could not write the cell models (see $work/models.log)"

# Trace the chains and write their lengths for the testbench
python3 "$here/trace_chains.py" "$netlist" --models "$work/cells.v" \
  --clock-gate "$here/../models/icg_model.v" --out "$work" || fail "the chains do not trace"

# Shift through every chain
echo "scan_shift: compiling $netlist"
rm -f "$work/scan_shift.vvp"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  "$work/cells.v" "$work/extra_cells.v" tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
  "$netlist" "$here/scan_shift_tb.sv" > "$work/compile.log" 2>&1
status=$?
grep -E ": (error|sorry)" "$work/compile.log" | head -10
[ $status -eq 0 ] && [ -f "$work/scan_shift.vvp" ] || fail "iverilog could not compile the netlist (see $work/compile.log)"

echo "scan_shift: simulating"
timeout 3600 vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1
status=$?
grep -E "^scan_shift:" "$work/sim.log" | grep -v -E ": (PASS|FAIL)$"
[ $status -eq 0 ] || fail "vvp stopped with status $status (see $work/sim.log)"
grep -q "^scan_shift: FAIL" "$work/sim.log" && fail "a chain shifted wrongly"
grep -q "^scan_shift: PASS" "$work/sim.log" || fail "the simulation gave no result line"
echo "scan_shift: PASS"
