#!/bin/bash
# Vt check on a netlist whose RVT cells are renamed to SLVT
set -u
netlist=${1:-build/fbc/final.v}
work=${BUILD:-build/fbc}/vt_bad_input
mkdir -p "$work"

fail() {
  echo "vt_bad_input: $1"
  echo "vt_bad_input: FAIL"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"

# Rename every RVT instance
sed -E 's/^( [A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' "$netlist" > "$work/renamed.v"
echo "vt_bad_input: renamed $(grep -c -E '^ [A-Za-z0-9]+_ASAP7_75t_R ' "$netlist") RVT instances to SLVT"

python3 scripts/check_vt.py "$work/renamed.v" > "$work/check.log" 2>&1
status=$?
grep -E "SLVT|FAIL" "$work/check.log"
[ $status -ne 0 ] || fail "the check passed the renamed netlist"
grep -q "is over the limit" "$work/check.log" || fail "the check failed without the over-limit line"
echo "vt_bad_input: the check failed the renamed netlist, as it must"
echo "vt_bad_input: PASS"
