# fbc release 1.2 ECO: placement and repair of the change

source $::env(FBC_ROOT)/flow/setup.tcl
source $::env(FBC_ROOT)/flow/stage_report.tcl
set eco $::env(ECO_BUILD)
read_db $eco/1_netlist.odb
read_libraries
set_dont_use $dont_use
set_parasitics
set block [ord::get_db_block]

proc say {message} {
  puts "eco_place: $message"
  flush stdout
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $lines ""]
}

# Start cells and the change's own cells and nets
set added [dict create]
foreach name [read_lines $eco/1_netlist_added.txt] { dict set added $name 1 }
set touched [dict create]
foreach name [read_lines $eco/1_netlist_nets.txt] { dict set touched $name 1 }
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
say "[dict size $added] cells added to [dict size $start_cells] start cells, [dict size $touched] nets touched"

# Legalize every cell that is not a start cell
# The start cells are locked, and the script fails if one of them moved.
proc place_new_cells {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  set moved 0
  dict for {name state} $::start_cells {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco_place: start cell $name is gone" }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} { incr moved }
  }
  if {$moved} { error "eco_place: $moved start cells moved or changed" }
}

global_route -start_incremental
place_new_cells
say "new cells placed, no start cell moved"

# Timing of the change
# Start nets take the parasitics extracted from the start database, and the
# new nets are estimated from placement. A start net that the change joined
# keeps its extracted wire, which leaves out the short branch to the new pins.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FBC_ROOT)/constraints/fbc_func.sdc

# Endpoints of the change: the new flops' inputs and the frames-done clock
# gates' enables
set endpoints {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name] && [[$inst getMaster] isSequential]} {
    foreach pin {D SI} { lappend endpoints [get_pins [string map {"\\" ""} $name]/$pin] }
  }
}
foreach name [read_lines $eco/1_netlist_gates.txt] {
  lappend endpoints [get_pins [string map {"\\" ""} $name]/ENA]
}
say "[llength $endpoints] endpoints in the change"

proc report_change {label} {
  set worst_setup ""
  set worst_hold ""
  foreach pin $::endpoints {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup; set setup_pin $pin }
    if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold; set hold_pin $pin }
  }
  say [format "%s: worst setup %.2f ps at %s, worst hold %.2f ps at %s" $label \
    $worst_setup [get_full_name $setup_pin] $worst_hold [get_full_name $hold_pin]]
  report_checks -path_delay max -to $setup_pin -format full_clock_expanded
  report_checks -path_delay min -to $hold_pin -format full_clock_expanded
}
report_change "before the repairs"

# Mend hold in the change
# Each endpoint of the change under the margin, whose setup slack is wide,
# gets a delay cell ahead of it.
set margin 5
set mended 0
foreach pin $endpoints {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$hold >= $margin} continue
  if {$setup < 150} { error "eco_place: [get_full_name $pin] misses hold by [expr {$margin - $hold}] ps with $setup ps of setup slack" }
  insert_buffer -buffer_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_L] 0] -load_pins $pin \
    -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
  say [format "delay cell before %s (hold %.2f ps, setup %.2f ps)" [get_full_name $pin] $hold $setup]
  incr mended
}
say "$mended endpoints mended for hold"
if {$mended} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(ECO_START_SPEF)
  read_spef -corner fast $::env(ECO_START_SPEF)
  place_new_cells
}
report_change "after the repairs"
report_check_types -max_slew -max_capacitance -violators
global_route -end_incremental -congestion_report_file $eco/5_3_eco_congestion.rpt

# Nets to route: the touched ones and every net of a cell that is not a start cell
set reroute $touched
set repairs 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  if {![dict exists $added [$inst getName]]} { incr repairs }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set reroute [$net getName] 1
  }
}
set file [open $eco/5_3_eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} { puts $file [$inst getName] }
}
close $file
set file [open $eco/5_3_eco_nets.txt w]
foreach name [lsort [dict keys $reroute]] {
  if {[$block findNet $name] ne "NULL"} { puts $file $name }
}
close $file
say "$repairs cells added by the repairs, [dict size $reroute] nets to route"

write_db $eco/5_3_eco_placed.odb
say "wrote $eco/5_3_eco_placed.odb"
