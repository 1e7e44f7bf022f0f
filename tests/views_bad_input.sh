#!/bin/bash
# View check on damaged copies of the hand-off views
set -u
views=${1:-build/views}
work=${BUILD:-build/fbc}/views_bad_input
check=$(dirname "$0")/../scripts/check_views.py
files="fbc.gds fbc.v fbc_func_ss.sdc fbc_func_ff.sdc fbc_shift_ss.sdc fbc_shift_ff.sdc fbc.lef fbc.spef fbc_ss.lib fbc_ff.lib views.log"
failures=0

say() {
  echo "views_bad_input: $1"
}

fail() {
  say "$1"
  say "FAIL"
  exit 1
}

for file in $files; do
  [ -s "$views/$file" ] || fail "no view $views/$file"
done
rm -rf "$work"
mkdir -p "$work"

# Make a case folder
# The files a case leaves intact are links to the views, to save copying the
# layout and the parasitics for every case.
prepare() {
  mkdir -p "$work/$1"
  for file in $files; do
    ln -s "$(realpath "$views/$file")" "$work/$1/$file"
  done
}

# Replace one file of a case by the output of a command on the intact view
damage() {
  local name=$1 file=$2
  shift 2
  rm -f "$work/$name/$file"
  "$@" < "$views/$file" > "$work/$name/$file"
  if cmp -s "$views/$file" "$work/$name/$file"; then
    fail "$name: the damage left $file unchanged"
  fi
}

# Run the check on a case and require its reason line
expect() {
  local name=$1 reason=$2
  python3 "$check" "$work/$name" > "$work/$name.log" 2>&1
  local status=$?
  grep -E "error:|FAIL" "$work/$name.log" | sed "s/^/  $name: /"
  if [ $status -eq 0 ]; then
    say "$name: the check passed the damaged views"
    failures=$((failures + 1))
  elif ! grep -q -F -- "$reason" "$work/$name.log"; then
    say "$name: the check failed without the line: $reason"
    failures=$((failures + 1))
  elif grep -q -F -- "$reason" "$work/intact.log"; then
    say "$name: the intact views give the same line, so it shows nothing: $reason"
    failures=$((failures + 1))
  else
    say "$name: the check failed for the damage, as it must"
  fi
}

# Check the intact views
# The damaged cases need not start from views that pass, but their reason lines
# must not appear for the intact views.
prepare intact
python3 "$check" "$work/intact" > "$work/intact.log" 2>&1
say "intact views: $(tail -n 1 "$work/intact.log")"

# Remove a LEF pin
prepare lef_pin
damage lef_pin fbc.lef awk '$1 == "PIN" && $2 == "slice_data[5]" { skip = 1 } !skip { print } skip && $1 == "END" && $2 == "slice_data[5]" { skip = 0 }'
say "lef_pin: removed PIN slice_data[5] from fbc.lef"

# Turn an output of the netlist into an input
prepare netlist
damage netlist fbc.v sed '0,/^ output comp_last;$/s// input comp_last;/'
say "netlist: declared comp_last an input in fbc.v"

# Remove the arcs of an output from the slow model
prepare lib_arcs
damage lib_arcs fbc_ss.lib awk '
  /^[ \t]*pin\(/ { inside = ($0 ~ /pin\("comp_valid"\)/) }
  inside && !skip && /^[ \t]*timing\(\)/ { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
  { print }'
say "lib_arcs: removed the timing groups of comp_valid from fbc_ss.lib"

# Rename a pin in the fast model
prepare lib_pin
damage lib_pin fbc_ff.lib sed 's/pin("comp_ready")/pin("comp_ready_n")/'
say "lib_pin: renamed comp_ready to comp_ready_n in fbc_ff.lib"

# Give the fast model the slow corner's timing
prepare corners
rm -f "$work/corners/fbc_ff.lib"
sed 's/^library (fbc_ss)/library (fbc_ff)/' "$views/fbc_ss.lib" > "$work/corners/fbc_ff.lib"
grep -q '^library (fbc_ff)' "$work/corners/fbc_ff.lib" || fail "corners: the slow model does not begin with library (fbc_ss)"
say "corners: wrote the slow model, renamed fbc_ff, as fbc_ff.lib"

# Drop the SPEF ports
prepare spef_ports
damage spef_ports fbc.spef awk '
  /^\*PORTS/ { skip = 1; next }
  skip && /^\*[A-Z]/ { skip = 0 }
  !skip { print }'
say "spef_ports: removed the *PORTS section from fbc.spef"

# Change the shift constraints
prepare sdc
damage sdc fbc_shift_ss.sdc sed '0,/-period 10000/s//-period 10001/'
say "sdc: changed the clk period in fbc_shift_ss.sdc"

# Change one port delay
prepare sdc_delay
damage sdc_delay fbc_func_ff.sdc awk '!done && /^set_output_delay -clock clk -max/ { $5 = $5 + 20; done = 1 } { print }'
say "sdc_delay: added 20 ps to the first maximum output delay in fbc_func_ff.sdc"

# Bring back the sign-off SDC procedures
prepare sdc_procedures
damage sdc_procedures fbc_func_ss.sdc sed '0,/^# Clocks$/s//source \/opt\/signoff\/sdc.tcl\n\n# Clocks/'
say "sdc_procedures: added the source line of the sign-off SDC procedures to fbc_func_ss.sdc"

# Drop the generator line
prepare sdc_header
damage sdc_header fbc_shift_ff.sdc sed '1d'
say "sdc_header: removed the first line of fbc_shift_ff.sdc"

# Lose the record of the slack comparison
prepare views_log
damage views_log views.log grep -v "fbc_func_ff.sdc reproduces"
say "views_log: removed the slack comparison of fbc_func_ff.sdc from views.log"

# Obstruct M8
prepare lef_obs
damage lef_obs fbc.lef awk '{ print } $1 == "OBS" { print "    LAYER M8 ;"; print "     RECT  0 0 10 10 ;" }'
say "lef_obs: added an M8 obstruction to fbc.lef"

# Drop the M8 straps of VDD
prepare lef_supply
damage lef_supply fbc.lef awk '
  $1 == "PIN" && $2 == "VDD" { inside = 1 }
  inside && $1 == "LAYER" && $2 == "M8" { skip = 1; next }
  skip && $1 == "RECT" { next }
  { skip = 0; print }
  $1 == "END" && $2 == "VDD" { inside = 0 }'
say "lef_supply: removed the M8 shapes of VDD from fbc.lef"

# Move a signal pin to M7
prepare lef_layer
damage lef_layer fbc.lef awk '
  $1 == "PIN" && $2 == "comp_last" { inside = 1 }
  inside && $1 == "LAYER" { sub(/M[456]/, "M7") }
  { print }
  $1 == "END" && $2 == "comp_last" { inside = 0 }'
say "lef_layer: moved comp_last to M7 in fbc.lef"

# Draw into an SRAM cell
prepare gds_sram
rm -f "$work/gds_sram/fbc.gds"
"${PYTHON_EXE:-python3}" - "$views/fbc.gds" "$work/gds_sram/fbc.gds" <<'PYTHON' || fail "gds_sram: could not write the damaged layout"
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
cell = layout.cell("fakeram_256x128")
cell.shapes(layout.layer(19, 0)).insert(klayout.db.Box(0, 0, 1000, 1000))
layout.write(sys.argv[2])
PYTHON
say "gds_sram: drew a box into fakeram_256x128 in fbc.gds"

# Leave out a view
prepare missing
rm -f "$work/missing/fbc_ff.lib"
say "missing: removed fbc_ff.lib"

expect lef_pin "fbc.lef: netlist port bits missing from the LEF: slice_data[5]"
expect netlist "fbc.lef: comp_last is output in the LEF but input in the netlist"
expect lib_arcs "fbc_ss.lib: output comp_valid has no rising_edge arc related to clk"
expect lib_pin "fbc_ff.lib: netlist port bits missing from the Liberty: comp_ready"
expect corners "is not larger than fbc_ff.lib's"
expect spef_ports "fbc.spef: no *PORTS section"
expect sdc "fbc_shift_ss.sdc: commands differ from constraints/fbc_shift.sdc"
expect sdc_delay "fbc_func_ff.sdc: 1 of"
expect sdc_procedures "fbc_func_ss.sdc: needs the sign-off tool's SDC procedures: source"
expect sdc_header "fbc_shift_ff.sdc: the first line does not name the generator"
expect views_log "fbc_func_ff.sdc: views.log does not show"
expect lef_obs "fbc.lef: obstructions on M1, M2, M3, M4, M5, M6, M7, M8, not M1 to M7"
expect lef_supply "fbc.lef: supply pin VDD lacks the M8 or M9 straps"
expect lef_layer "fbc.lef: signal pins off M4 to M6: comp_last"
expect gds_sram "fbc.gds: fakeram_256x128 has layout"
expect missing "fbc_ff.lib: missing"

[ $failures -eq 0 ] || fail "$failures damaged copies were not failed for their damage"
say "the check failed every damaged copy for its damage, as it must"
say "PASS"
