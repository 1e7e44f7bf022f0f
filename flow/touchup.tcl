# fbc touch-up ECO on the routed database
# The ECO stage routes every net again, and its new wires move slack by a
# few ps: in the run of commit 7006f03 one scan input
# (g_lane[2].u_lane.u_linebuf.assembly_q[7]/SI) ended at -6.8 ps of hold at
# FF, after the stage's own hold repair had left none under 5 ps. This stage
# mends what is left without a full reroute: it times the ECO database on the
# ECO stage's extracted parasitics, puts a delay cell ahead of each hold
# endpoint under the margin and sizes up drivers near the slew limit, places
# only the new and changed cells, and routes only the nets whose pins changed.

source $::env(FBC_ROOT)/flow/setup.tcl
source $::env(FBC_ROOT)/flow/stage_report.tcl
source $::env(FBC_ROOT)/flow/eco_slew.tcl
read_db $build/5_3_eco.odb
read_libraries
set_dont_use $dont_use
set_parasitics
set block [ord::get_db_block]

# Parasitics from the ECO stage's file
# They are read, not extracted here, because extraction drops the router's
# patches from the database in memory, and this stage keeps the routed wires.
proc annotate_file {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
annotate_file $build/5_3_eco_after.spef
set ::scan_enable_free 1
set ::clock_tree_built 1
read_sdc $::env(FBC_ROOT)/constraints/fbc_func.sdc

proc report_touchup_state {label} {
  puts "touchup: $label"
  report_stage_timing
  report_check_types -max_slew -max_capacitance -violators
}
report_touchup_state "timing before the touch-up"

# Every instance as it stands, to find what the edits add, resize or move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] \
    [$inst getPlacementStatus]]
}

# Hold endpoints under the margin with wide setup slack get a delay cell
# ahead of them; the path objects are read before any other timing query,
# since they do not survive one.
proc hold_endpoints_under {margin} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                  -slack_max $margin] {
    lappend endpoints [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
  }
  return $endpoints
}

global_route -start_incremental
set delay_cell [lindex [get_lib_cells */HB2xp67_ASAP7_75t_L] 0]
set added 0
foreach endpoint [hold_endpoints_under 5] {
  lassign $endpoint name hold
  set setup [get_property [get_pins $name] slack_max]
  if {$setup < 150} {
    puts "touchup: hold endpoint $name left: hold slack $hold ps, setup slack $setup ps"
    continue
  }
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
    -buffer_name touchup_hold_$added -net_name touchup_hold_net_$added
  puts "touchup: delay cell before $name (hold slack $hold ps, setup slack $setup ps)"
  incr added
}
puts "touchup: $added delay cells added"
set upsized [upsize_slew_drivers 320 10 $dont_use [lindex [get_lib_cells */BUFx4_ASAP7_75t_R] 0]]
puts "touchup: $upsized drivers upsized or buffered for slew"

# Place only the new and changed cells
# The others are locked while the placer runs, so that their wires stay valid.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    $inst setPlacementStatus LOCKED
  }
}
# A free site on each side of a new or changed cell leaves its neighbours'
# pins room. It did not prevent the router's stop on a scan enable pin
# without an access point (DRT-1231) in the first runs of this stage, which
# the route below handles.
foreach inst $changed {
  if {[$inst getPlacementStatus] in {LOCKED FIRM}} { $inst setPlacementStatus PLACED }
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master status
    if {[$inst getPlacementStatus] ne $status} { $inst setPlacementStatus $status }
    if {[$inst getLocation] ne $location && $inst ni $changed} {
      error "touchup: $name moved although it was locked"
    }
  }
}
check_placement -verbose
puts "touchup: [llength $changed] instances added or resized"

# Drop the wires of every net on a new, resized or moved pin
set dropped 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
}
puts "touchup: dropped the wires of $dropped nets"
global_route -end_incremental -congestion_report_file $build/5_4_touchup_congestion.rpt

# Route the dropped nets
# The router stops with DRT-1231 when a pin of an untouched net has lost its
# access points to a new neighbour. The wires of that net are then dropped
# too, and the route runs again. The router's messages of each try are read
# for the pin names (log_begin wrote nothing here, so they are teed to a
# string).
proc route_touched {build tries} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= $tries} {incr try} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $build/5_4_touchup_drc.rpt -output_maze $build/5_4_touchup_maze.log \
        -drc_report_iter_step 5 -verbose 1
    } message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      puts "touchup: routed in try $try"
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$message ne "DRT-1231" || [llength $pins] == 0} {
      error "touchup: detailed route failed in try $try: $message"
    }
    foreach {line pin} $pins {
      if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term]} { error "touchup: unparsed pin $pin" }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
      if {$inst eq "NULL"} { error "touchup: no instance $inst_name for pin $pin" }
      set net [[$inst findITerm $term] getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "touchup: $pin had no access point in try $try; dropped the wires of [$net getName]"
    }
  }
  error "touchup: detailed route still stopped by DRT-1231 after $tries tries"
}
set_routing_layers -signal M2-M7 -clock M4-M7
route_touched $build 10
if {![design_is_routed]} { error "nets are left unrouted" }
check_antennas -report_file $build/5_4_touchup_antennas.rpt

# Write the database before extraction, which drops the router's patches
write_db $build/5_4_touchup.odb
puts "touchup: wrote $build/5_4_touchup.odb"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $build/5_4_touchup.spef
annotate_file $build/5_4_touchup.spef
read_sdc $::env(FBC_ROOT)/constraints/fbc_func.sdc
report_touchup_state "timing on extracted parasitics after the touch-up"
report_vt_mix
report_design_area
