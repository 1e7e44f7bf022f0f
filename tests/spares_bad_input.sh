#!/bin/bash
# Spare check on damaged databases: each damage must make it fail
set -u
odb=${1:-build/fbc/final.odb}
list=${2:-build/fbc/2_3_spares.tsv}
work=${BUILD:-build/fbc}/spares_bad_input
mkdir -p "$work"
if [ ! -f "$odb" ]; then
  echo "spares_bad_input: no database $odb"
  echo "spares_bad_input: FAIL"
  exit 1
fi

# Write the damage script into the work folder
cat > "$work/damage.tcl" <<'TCL'
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]

# First spare by name that is not a tie
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match TIE* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
if {![llength $names]} { error "no spare to damage" }
set spare [$block findInst [lindex [lsort $names] 0]]

switch $::env(DAMAGE) {
  moved {
    # Move the spare three sites east
    # A FIRM cell cannot be moved, so it is freed and fixed again.
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set box [$spare getBBox]
    $spare setPlacementStatus PLACED
    $spare setLocation [expr {[$box xMin] + 3 * $site}] [$box yMin]
    $spare setPlacementStatus FIRM
    puts "damage: moved [$spare getName] by [expr {3 * $site / 1000.0}] um"
  }
  floating {
    # Disconnect the spare's first signal input
    # The cell and its net are dont_touch, so both are released for the change.
    foreach pin [$spare getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        set net [$pin getNet]
        $spare setDoNotTouch 0
        $net setDoNotTouch 0
        $pin disconnect
        $net setDoNotTouch 1
        $spare setDoNotTouch 1
        puts "damage: left [$spare getName]/[$mterm getName] floating"
        break
      }
    }
  }
  pin {
    # Move the clock pin 0.576 um north along the west edge
    set bpin [lindex [[$block findBTerm clk] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set corners [list [$box xMin] [expr {[$box yMin] + 576}] [$box xMax] [expr {[$box yMax] + 576}]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$corners
    puts "damage: moved pin clk to [lmap value $corners {expr {$value / 1000.0}}]"
  }
  default { error "unknown damage $::env(DAMAGE)" }
}
write_db $::env(DAMAGED_ODB)
TCL

failed=0
# each damage and the failure it must cause
declare -A expected=(
  [moved]="FAIL every spare keeps the list's master, place and orientation"
  [floating]="FAIL no spare input is floating"
  [pin]="FAIL outline and pins equal the pin table"
)
for damage in moved floating pin; do
  echo "spares_bad_input: $damage"
  DAMAGE=$damage SOURCE_ODB=$odb DAMAGED_ODB=$work/$damage.odb \
    openroad -no_init -exit "$work/damage.tcl" > "$work/$damage.damage.log" 2>&1
  if [ $? -ne 0 ] || [ ! -f "$work/$damage.odb" ]; then
    echo "spares_bad_input: could not make the $damage copy (see $work/$damage.damage.log)"
    failed=1
    continue
  fi
  grep "^damage:" "$work/$damage.damage.log"
  SPARES_ODB=$work/$damage.odb SPARES_LIST=$list openroad -no_init -exit scripts/check_spares.tcl \
    > "$work/$damage.check.log" 2>&1
  status=$?
  grep -A2 -F "${expected[$damage]}" "$work/$damage.check.log"
  if [ $status -eq 0 ]; then
    echo "spares_bad_input: the check passed the $damage copy"
    failed=1
  elif ! grep -q "${expected[$damage]}" "$work/$damage.check.log"; then
    echo "spares_bad_input: the check failed the $damage copy without the expected '${expected[$damage]}' line"
    failed=1
  else
    echo "spares_bad_input: the check failed the $damage copy, as it must"
  fi
done

# Check the undamaged input
echo "spares_bad_input: undamaged"
SPARES_ODB=$odb SPARES_LIST=$list openroad -no_init -exit scripts/check_spares.tcl > "$work/clean.check.log" 2>&1
status=$?
grep "FAIL" "$work/clean.check.log" | head -6
if [ $status -ne 0 ]; then
  echo "spares_bad_input: the check failed the undamaged $odb (see $work/clean.check.log)"
  failed=1
else
  echo "spares_bad_input: the check passed the undamaged $odb"
fi

if [ $failed -ne 0 ]; then
  echo "spares_bad_input: FAIL"
  exit 1
fi
echo "spares_bad_input: PASS"
