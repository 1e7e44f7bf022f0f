#!/bin/bash
# Layout check on damaged databases: each damage must make it fail
set -u
odb=${1:-build/fbc/placed.odb}
work=${BUILD:-build/fbc}/layout_bad_input
mkdir -p "$work"
if [ ! -f "$odb" ]; then
  echo "layout_bad_input: no database $odb"
  echo "layout_bad_input: FAIL"
  exit 1
fi

# Write the damage script into the work folder
cat > "$work/damage.tcl" <<'TCL'
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
switch $::env(DAMAGE) {
  wide_die {
    # Widen the die by 10 um
    set die [$block getDieArea]
    set rect [odb::Rect]
    $rect init [$die xMin] [$die yMin] [expr {[$die xMax] + 10000}] [$die yMax]
    $block setDieArea $rect
    puts "damage: die widened to [expr {[[$block getDieArea] dx] / 1000.0}] um"
  }
  m8_wire {
    # Route a 20 um piece of ring_in_valid on M8, added to its wire if it
    # is routed already (a new wire on a routed net crashed the encoder)
    set net [$block findNet ring_in_valid]
    set encoder [odb::dbWireEncoder]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      $encoder begin [odb::dbWire_create $net]
    } else {
      $encoder append $wire
    }
    $encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
    $encoder addPoint 20000 20000
    $encoder addPoint 40000 20000
    $encoder end
    puts "damage: added an M8 wire to [$net getName]"
  }
  default { error "unknown damage $::env(DAMAGE)" }
}
write_db $::env(DAMAGED_ODB)
TCL

failed=0
# each damage and the failure it must cause
declare -A expected=(
  [wide_die]="FAIL  die height is"
  [m8_wire]="FAIL  1 signal or clock nets have wires or vias above M7"
)
for damage in wide_die m8_wire; do
  echo "layout_bad_input: $damage"
  DAMAGE=$damage SOURCE_ODB=$odb DAMAGED_ODB=$work/$damage.odb \
    openroad -no_init -exit "$work/damage.tcl" > "$work/$damage.damage.log" 2>&1
  if [ $? -ne 0 ] || [ ! -f "$work/$damage.odb" ]; then
    echo "layout_bad_input: could not make the $damage copy (see $work/$damage.damage.log)"
    failed=1
    continue
  fi
  grep "^damage:" "$work/$damage.damage.log"
  CHECK_LAYOUT_ARGS="$work/$damage.odb --placed" openroad -no_init -exit scripts/check_layout.tcl > "$work/$damage.check.log" 2>&1
  status=$?
  grep "FAIL" "$work/$damage.check.log" | head -3
  if [ $status -eq 0 ]; then
    echo "layout_bad_input: the check passed the $damage copy"
    failed=1
  elif ! grep -q "${expected[$damage]}" "$work/$damage.check.log"; then
    echo "layout_bad_input: the check failed the $damage copy without the expected '${expected[$damage]}' line"
    failed=1
  else
    echo "layout_bad_input: the check failed the $damage copy, as it must"
  fi
done

if [ $failed -ne 0 ]; then
  echo "layout_bad_input: FAIL"
  exit 1
fi
echo "layout_bad_input: PASS"
