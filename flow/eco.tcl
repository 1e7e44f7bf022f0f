# fbc ECO on the routed database: the repairs
# Slew and hold read worse on the routed wires than on the global route's
# estimate: in the first routed run 87 pins broke the 320 ps slew limit at SS
# (feedthrough first-stage flops driving about 110 um) and 87 endpoints missed
# hold at FF by up to 14 ps. The stage runs in four sessions (Makefile):
#   flow/eco_parasitics.tcl  extracts the routed wires and times them
#   flow/eco.tcl             repairs slew and hold on those parasitics, places
#                            the new and resized cells, and lists the nets
#                            whose wires no longer fit (this file)
#   flow/eco_route.sh        routes those nets again on the routed database
#   flow/eco_parasitics.tcl  extracts and times the result
#
# This session reads the parasitics from a file rather than extracting them,
# so that the database keeps the router's patches and can be routed again
# incrementally.

source $::env(FBC_ROOT)/flow/setup.tcl
source $::env(FBC_ROOT)/flow/stage_report.tcl
source $::env(FBC_ROOT)/flow/eco_slew.tcl
source $::env(FBC_ROOT)/flow/ports.tcl
source $::env(FBC_ROOT)/flow/eco_clock.tcl
read_db $build/5_2_route.odb
read_libraries
# The database keeps no cell restrictions, so they are set again here. In the
# run of commit 4531bb5 they were missing, and repair_design buffered a long
# wire with the delay cell HB1xp67 (load_slew23572, 341 ps at SS).
set_dont_use $dont_use
set_parasitics
set block [ord::get_db_block]

# Parasitics of the routed wires, from the extraction session
read_spef -corner slow $build/5_3_eco_before.spef
read_spef -corner fast $build/5_3_eco_before.spef
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FBC_ROOT)/constraints/fbc_func.sdc

# Cells and connections before the repairs
# Each cell is kept with its master and place, each signal net with the pins
# that it connects, so that the nets whose wires no longer fit can be listed
# after the repairs.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc signal_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set cells_before [cell_states]
set pins_before [signal_net_pins]

# Repair slew and load, then hold, under incremental global routing
# The slew margin keeps the repaired pins clear of the limit once the new
# buffers' wires are extracted. The delay cells are offered to the hold
# repair, as after the tree.
# In the run of commit 0e1fb93, a margin of 10% left 7 pins up to 329 ps at
# SS after the new route, so the margin is 20%.
global_route -start_incremental
delay_early_port_registers 30.0 BUFx4_ASAP7_75t_L
repair_design -slew_margin 20 -cap_margin 10
set upsized [upsize_slew_drivers 320 10 $dont_use [lindex [get_lib_cells */BUFx16f_ASAP7_75t_R] 0]]
puts "eco: $upsized drivers upsized or buffered for slew"
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
# A margin of 15 ps found 6,677 endpoints and stopped at 5% of buffers
# (RSZ-0060), so the margin stays at 5 ps.
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# Mend the endpoints that the hold repair leaves
# repair_timing can leave a few hold endpoints (one scan input at -6.6 ps at FF
# in the run of commit 0e1fb93). Each endpoint still under the margin, whose
# setup slack is wide, gets a delay cell ahead of it.
proc mend_hold_leftovers {margin min_setup cell} {
  # Read every endpoint before any other timing query: the path objects do
  # not survive a new search or a netlist edit.
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $margin] {
    lappend endpoints [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
  }
  set mended 0
  foreach endpoint $endpoints {
    lassign $endpoint name hold
    set setup [get_property [get_pins $name] slack_max]
    if {$setup < $min_setup} {
      puts "eco: hold endpoint $name left: hold slack $hold ps, setup slack $setup ps"
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    puts "eco: delay cell before $name (hold slack $hold ps, setup slack $setup ps)"
    incr mended
  }
  return $mended
}
set mended [mend_hold_leftovers 5 150 [lindex [get_lib_cells */HB2xp67_ASAP7_75t_L] 0]]
puts "eco: $mended hold endpoints mended by delay cells"
set_dont_use $dont_use

# The list of nets to route again, one name a line
proc write_net_list {path names} {
  set file [open $path w]
  foreach name $names { puts $file $name }
  close $file
}

# Cells that the repairs added or resized
set changed {}
dict for {name state} [cell_states] {
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend changed $name
  }
}
puts "eco: [llength $changed] cells added or resized"

# Keep the routed database when nothing was repaired
if {![llength $changed]} {
  file copy -force $build/5_2_route.odb $build/5_3_eco_placed.odb
  write_net_list $build/5_3_eco_nets.txt {}
  puts "eco: nothing to repair, so $build/5_2_route.odb is kept"
  exit
}

# Place the new and resized cells
# Every other placed cell is locked, so that only the changed cells move and
# every other wire still fits.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $changed} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/5_3_eco_congestion.rpt

# Nets to route again: those whose pins changed and those on a cell that was
# added, resized or moved
set moved 0
set reroute [dict create]
set cells_after [cell_states]
dict for {name state} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [lindex $state 0]} {
    incr moved
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set reroute [$net getName] 1
  }
}
dict for {name pins} [signal_net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set reroute $name 1 }
}
if {$moved} { error "eco: $moved unchanged cells moved in placement, though they were locked" }
puts "eco: [dict size $reroute] nets to route again"
write_net_list $build/5_3_eco_nets.txt [lsort [dict keys $reroute]]
write_db $build/5_3_eco_placed.odb
puts "eco: wrote $build/5_3_eco_placed.odb"
