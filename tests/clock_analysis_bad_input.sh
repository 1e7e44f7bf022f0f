#!/bin/bash
# Clock tree analysis on a database whose hold buffers are renamed
set -u
export FBC_ROOT=${FBC_ROOT:-$(pwd)}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export THREADS=${THREADS:-4}
export BUILD=${BUILD:-build/fbc}
odb=${1:-$BUILD/final.odb}
signoff=${2:-build/signoff/final}
spef=$signoff/parasitics/FF.spef
work=$BUILD/clock_analysis_bad_input

fail() {
  echo "clock_analysis_bad_input: $1"
  echo "clock_analysis_bad_input: FAIL"
  exit 1
}

[ -f "$odb" ] || fail "no database $odb"
[ -f "$spef" ] || fail "no parasitics $spef"
rm -rf "$work"
mkdir -p "$work/parasitics"

# Rename the hold buffers of the repair
# The input delay cells (hold_port_*) keep their names, so hold cells are
# still found, but every endpoint behind them is launched at a port and the
# table of hold endpoints by cause has no pair.
cat > "$work/damage.tcl" <<'TCL'
read_db $::env(SOURCE_ODB)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} continue
  $inst rename renamed_$name
  incr renamed
}
if {!$renamed} { error "no hold buffer named hold<count>" }
puts "damage: renamed $renamed hold buffers"
write_db $::env(DAMAGED_ODB)
TCL
echo "clock_analysis_bad_input: renaming the hold buffers of $odb"
SOURCE_ODB=$odb DAMAGED_ODB=$work/renamed.odb openroad -no_init -exit "$work/damage.tcl" > "$work/damage.log" 2>&1
if [ $? -ne 0 ] || [ ! -f "$work/renamed.odb" ]; then
  tail -3 "$work/damage.log"
  fail "could not make the renamed copy (see $work/damage.log)"
fi
grep "^damage:" "$work/damage.log"

# Rename them in the parasitics too
# Only the name map lines of the instances change, so every driver stays
# annotated.
sed -E 's/^(\*[0-9]+ )(hold[0-9]+)$/\1renamed_\2/' "$spef" > "$work/parasitics/FF.spef"
echo "clock_analysis_bad_input: renamed $(grep -c -E '^\*[0-9]+ renamed_hold[0-9]+$' "$work/parasitics/FF.spef") hold buffers in the parasitics"

# Run the analysis at FF, which must fail on the empty table
echo "clock_analysis_bad_input: running the analysis at FF on the renamed copy"
CORNER=FF ANALYSIS_ODB=$work/renamed.odb ANALYSIS_SPEF=$work/parasitics/FF.spef \
  timeout 3600 openroad -no_init -exit scripts/clock_tree_analysis.tcl > "$work/analysis.log" 2>&1
status=$?
grep -E "hold buffers,|FAIL" "$work/analysis.log" | head -3
if [ $status -eq 0 ]; then
  fail "the analysis passed the renamed copy"
fi
if ! grep -q "^analysis: FAIL hold endpoints by cause: no endpoint" "$work/analysis.log"; then
  fail "the analysis failed without the empty table line (see $work/analysis.log)"
fi
echo "clock_analysis_bad_input: the analysis failed the renamed copy, as it must"
echo "clock_analysis_bad_input: PASS"
