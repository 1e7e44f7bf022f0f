# fbc global placement and scan chains

source $::env(FBC_ROOT)/flow/setup.tcl
load_stage $build/2_3_spares.odb
set block [ord::get_db_block]
set_parasitics
set_dont_use $dont_use

# Place the feedthrough flops at their pins
# Each flop sits in its band straight below or above the pin of its bit, so
# the wire between the stages runs straight down. The rows of a band take the
# bits in turn, and a flop moves to the nearest free site past a tap or a
# neighbour.
proc pin_x_of {net depth} {
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {$depth == 0} { return "" }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    foreach output [[$pin getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set x [pin_x_of [$output getNet] [expr {$depth - 1}]]
        if {$x ne ""} { return $x }
      }
    }
  }
  return ""
}

foreach stage {1 2} {
  set region [$block findRegion feedthrough_stage$stage]
  set box [lindex [$region getBoundaries] 0]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} { lappend rows $row }
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $rows]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} continue
    dict lappend taken [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
  }
  set flops {}
  foreach inst [[$block findGroup feedthrough_stage$stage] getInsts] {
    set net [[$inst findITerm [expr {$stage == 1 ? "D" : "QN"}]] getNet]
    set x [pin_x_of $net 2]
    if {$x eq ""} { error "[$inst getName] reaches no feedthrough pin" }
    lappend flops [list $x $inst]
  }
  set index 0
  foreach item [lsort -integer -index 0 $flops] {
    lassign $item x inst
    set row [lindex $rows [expr {$index % [llength $rows]}]]
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set site [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set last [expr {([$row_box xMax] - $width - [$row_box xMin]) / $site}]
    set target [expr {max(0, min($last, ($x - $width / 2 - [$row_box xMin]) / $site))}]
    set left ""
    for {set step 0} {$step <= 2 * $last && $left eq ""} {incr step} {
      set candidate [expr {$target + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
      if {$candidate < 0 || $candidate > $last} continue
      set from_x [expr {[$row_box xMin] + $candidate * $site}]
      set free 1
      foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
        lassign $span from to
        if {$from_x < $to && $from < $from_x + $width} { set free 0 ; break }
      }
      if {$free} { set left $from_x }
    }
    if {$left eq ""} { error "no room for [$inst getName] in band $stage" }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $left [expr {$left + $width}]]
    incr index
  }
  puts "place: $index flops fixed in band $stage"
}

# Stand the bands aside during global placement
# The placer diverges (GPL-0304) on a region whose cells are all fixed, so
# each band becomes a hard blockage for the run and a region again after it.
set bands {}
foreach stage {1 2} {
  set region [$block findRegion feedthrough_stage$stage]
  set box [lindex [$region getBoundaries] 0]
  set group [$block findGroup feedthrough_stage$stage]
  set members [$group getInsts]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  set blockage [odb::dbBlockage_create $block {*}$area]
  lappend bands [list $stage $area $members $blockage]
}

# Place
# Timing-driven placement spent over ten minutes in repair on each iteration
# at 90,000 cells, so timing is left to the repair stage.
global_placement -density 0.72 -pad_left 1 -pad_right 1 -routability_driven

foreach band $bands {
  lassign $band stage area members blockage
  odb::dbBlockage_destroy $blockage
  set region [odb::dbRegion_create $block feedthrough_stage$stage]
  odb::dbBox_create $region {*}$area
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region feedthrough_stage$stage]
  foreach inst $members { $group addInst $inst }
}

# Stitch the chains by location
source $::env(FBC_ROOT)/flow/scan_stitch.tcl

# Legalize, so that the bands and keep-outs can be checked from here on
detailed_placement

# Report
estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $build/3_1_global_place.odb
puts "place: wrote $build/3_1_global_place.odb"
