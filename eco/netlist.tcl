# fbc release 1.2 ECO: netlist change

source $::env(FBC_ROOT)/flow/setup.tcl
source $::env(FBC_ROOT)/flow/scan_restitch.tcl
package require json
set eco $::env(ECO_BUILD)
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set ::block $block

proc say {message} {
  puts "eco_netlist: $message"
  flush stdout
}

# Names without the database's escapes
proc plain {object} {
  return [string map {"\\" ""} [$object getName]]
}

proc escaped {name} {
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# Record the start cells
set start_cells [dict create]
set instances [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  dict set start_cells [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
  if {![regexp {^(FILLER|TAPCELL)} $master]} { dict set instances [plain $inst] $inst }
}
say "[dict size $start_cells] cells in the start database"

# The one flop of a register, by its RTL name
proc register_flop {name} {
  set found {}
  dict for {flop inst} $::instances {
    if {[string first "$name\$" $flop] == 0} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco_netlist: [llength $found] flops for register $name" }
  return [lindex $found 0]
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco_netlist: [plain $inst]/$pin drives no net" }
  return $net
}

proc driver_inst {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "eco_netlist: net [plain $net] has no driving cell" }
  return [$driver getInst]
}

proc centre_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets touched by the change
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  return $old
}

# Remove the cells left without loads
# Only combinational cells whose every output is unloaded are removed, and
# their input nets are checked in turn.
set removed {}
proc remove_unloaded {nets} {
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { error "eco_netlist: flop [plain $inst] would be left without loads" }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [$pin getNet] ne $net} {
        error "eco_netlist: [plain $inst] drives another net"
      }
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    lappend ::removed [$inst getName]
    say "remove [plain $inst] ([[$inst getMaster] getName]), whose output [plain $net] has no load left"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs { touch $input }
    lappend nets {*}$inputs
  }
}

# Remove the fill
# The fill is placed again once the ECO is routed.
set fill 0
foreach inst [$block getInsts] {
  if {[regexp {^FILLER} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
say "removed $fill fill cells"

# Core reset tree
# u_core_reset gives the reset as an AO21 of the second stage's output; the
# tree below it is buffers and inverters. Each net keeps its polarity.
set sync_output [output_net [register_flop u_core_reset.sync_q] QN]
set reset_root {}
foreach pin [$sync_output getITerms] {
  if {[$pin isInputSignal] && [regexp {^AO21} [[[$pin getInst] getMaster] getName]]} {
    lappend reset_root [output_net [$pin getInst] Y]
  }
}
if {[llength $reset_root] != 1} { error "eco_netlist: [llength $reset_root] AO21 cells take the core reset" }
set reset_nets [dict create]
set pending [list [list [lindex $reset_root 0] 1]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net polarity
  if {[dict exists $reset_nets $net]} continue
  dict set reset_nets $net $polarity
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set master [[[$pin getInst] getMaster] getName]
    if {[regexp {^(BUF|HB[0-9])} $master]} {
      lappend pending [list [output_net [$pin getInst] Y] $polarity]
    } elseif {[regexp {^INV} $master]} {
      lappend pending [list [output_net [$pin getInst] Y] [expr {!$polarity}]]
    }
  }
}
say "core reset tree: [dict size $reset_nets] nets"

proc nearest_reset {point} {
  set best ""
  dict for {net polarity} $::reset_nets {
    if {!$polarity} continue
    set gap [distance [centre_point [driver_inst $net]] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  return $best
}

# Flops on ungated clk leaves
# A leaf qualifies when its path to the clk port passes buffers and
# inverters only, because the new flops must run while the lane is off.
proc free_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {[$bterm getName] eq "clk"}] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}

set leaf_flops {}
set leaf_free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_free $net]} { dict set leaf_free $net [free_leaf $net] }
  # A synchronizer's first stage keeps its second stage straight behind it
  if {[regexp {\.meta_q} [plain $inst]]} continue
  if {[dict get $leaf_free $net]} { lappend leaf_flops $inst }
}
say "[llength $leaf_flops] scan flops on ungated clk leaves"

# The nearest ungated flop on a leaf that has no new flop yet, as the
# reference for a group's clock and scan position
set leaves_used [dict create]
proc reference_flop {point} {
  set best ""
  foreach inst $::leaf_flops {
    if {[dict exists $::leaves_used [[$inst findITerm CLK] getNet]]} continue
    set gap [distance [centre_point $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  if {$best eq ""} { error "eco_netlist: no free clk leaf left" }
  dict set ::leaves_used [[$best findITerm CLK] getNet] 1
  return $best
}

# Tap a start net through a buffer of its own
# The buffer stands beside the net's driver, or its input port, so the new
# loads and their wire hang on the buffer and the start net's timing stays.
set taps [dict create]
set tap_master [$db findMaster BUFx4_ASAP7_75t_L]
proc tap {net} {
  if {[dict exists $::taps $net]} { return [dict get $::taps $net] }
  set index [dict size $::taps]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set point [centre_point [$driver getInst]]
  } else {
    set ports [$net getBTerms]
    if {[llength $ports] != 1} { error "eco_netlist: net [plain $net] has no driving cell and [llength $ports] ports" }
    set box [[lindex $ports 0] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set buffer [odb::dbInst_create $::block $::tap_master eco_tap_$index]
  set output [odb::dbNet_create $::block eco_tap_net_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  touch $net
  touch $output
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  lappend ::added $buffer
  dict set ::taps $net $output
  say "tap [plain $net] through eco_tap_$index"
  return $output
}

# Add one lane's unit
# The unit's cells come from its own synthesis (eco/unit_synth.tcl). Its
# ports connect to the nets given in ports, and its flops become scan flops.
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set added {}
proc add_unit {lane json ports point} {
  set prefix "g_lane\[$lane\].u_lane."
  set file [open $json]
  set module [dict get [json::json2dict [read $file]] modules fbc_eco_frame_marks]
  close $file

  # Map each bit to a net
  set nets [dict create]
  dict for {name port} [dict get $module ports] {
    set bits [dict get $port bits]
    if {$name eq "clk"} continue
    if {![dict exists $ports $name]} { error "eco_netlist: no net for port $name" }
    if {[llength $bits] != [llength [dict get $ports $name]]} { error "eco_netlist: port $name has [llength $bits] bits" }
    foreach bit $bits net [dict get $ports $name] {
      dict set nets $bit $net
    }
  }

  set flops {}
  set index 0
  dict for {cell body} [dict get $module cells] {
    set type [dict get $body type]
    if {[regexp {^DFFHQNx1_} $type]} {
      set master $::scan_master
      set name $prefix[regsub {\$_DFF_P_$} $cell {}]
    } else {
      set master [$::db findMaster $type]
      set name ${prefix}u_frame_marks.eco_cell_$index
      incr index
    }
    if {$master eq "NULL"} { error "eco_netlist: no master $type" }
    set inst [odb::dbInst_create $::block $master [escaped $name]]
    lappend ::added $inst
    dict for {pin bits} [dict get $body connections] {
      if {[llength $bits] != 1} { error "eco_netlist: $cell/$pin has [llength $bits] bits" }
      set bit [lindex $bits 0]
      if {$bit in {0 1 x z}} { error "eco_netlist: $cell/$pin is tied to $bit" }
      if {![dict exists $nets $bit]} {
        dict set nets $bit [odb::dbNet_create $::block [escaped "${prefix}u_frame_marks.eco_net_$bit"]]
      }
      if {$pin eq "CLK"} continue
      [$inst findITerm $pin] connect [dict get $nets $bit]
      touch [dict get $nets $bit]
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    if {$master eq $::scan_master} { lappend flops $inst }
  }
  say "lane $lane: [expr {$index + [llength $flops]}] cells, [llength $flops] of them flops"
  return [list $flops $nets]
}

# Stitch flops into the chain after a reference flop
# The pin that took the reference's scan output now takes the last new flop's.
proc stitch_after {reference flops} {
  set output [output_net $reference QN]
  set found [scan_reach $output 16]
  if {[llength $found] != 1} { error "eco_netlist: [plain $reference] reaches [llength $found] scan inputs" }
  set hop [lindex $found 0 2]
  set previous $output
  foreach inst $flops {
    reconnect [$inst findITerm SI] $previous
    set previous [output_net $inst QN]
  }
  if {[string match *dbBTerm* $hop]} {
    $hop disconnect
    $hop connect $previous
    touch $previous
  } else {
    reconnect $hop $previous
  }
}

set frames_gates {}

# Lanes, by their frames-done counters
set lanes {}
dict for {name inst} $instances {
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.u_input\.frames_done\[0\]\$} $name -> lane]} { lappend lanes $lane }
}
set lanes [lsort -integer $lanes]
say "lanes [join $lanes {, }]"
if {[llength $lanes] != 3} { error "eco_netlist: [llength $lanes] lanes" }

# Change each lane
set chains_before [lmap chain [trace_scan_chains] {llength [lindex $chain 0]}]
foreach lane $lanes {
  set prefix "g_lane\[$lane\].u_lane."

  # Enable of the frames-done clock gate
  # Synthesis built it as AO21 (ending's terms on A1 and A2, status_clear on
  # B). The ECO keeps the cell and the clear, and gives it the new terms.
  set gates {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set clock [[[register_flop "${prefix}u_input.frames_done\[$bit\]"] findITerm CLK] getNet]
    set gate [driver_inst $clock]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} { error "eco_netlist: frames_done\[$bit\] of lane $lane is not gated" }
    dict set gates $gate 1
  }
  set enables [lsort -unique [lmap gate [dict keys $gates] {[$gate findITerm ENA] getNet}]]
  if {[llength $enables] != 1} { error "eco_netlist: lane $lane's frames-done gates have [llength $enables] enables" }
  dict for {gate unused} $gates { lappend ::frames_gates [$gate getName] }
  set enable [driver_inst [lindex $enables 0]]
  if {![regexp {^AO21} [[$enable getMaster] getName]]} {
    error "eco_netlist: lane $lane's frames-done enable is [[$enable getMaster] getName], not AO21"
  }
  set status_clear [[$enable findITerm B] getNet]
  set point [centre_point $enable]
  say "lane $lane: frames-done enable [plain $enable], status_clear [plain $status_clear]"

  # Connect the unit
  set ports [dict create \
    core_reset [list [tap [nearest_reset $point]]] \
    status_clear [list [tap $status_clear]] \
    pixel_valid_n [list [tap [output_net [register_flop "${prefix}u_input.pixel_valid"] QN]]] \
    last_column_n [list [tap [output_net [register_flop "${prefix}u_input.last_column"] QN]]] \
    in_frame_n [list [tap [output_net [register_flop "${prefix}u_input.in_frame"] QN]]] \
    comp_valid [list [tap [[$block findBTerm comp_valid] getNet]]] \
    comp_ready [list [tap [[$block findBTerm comp_ready] getNet]]] \
    comp_last [list [tap [[$block findBTerm comp_last] getNet]]] \
    comp_slice [lmap bit {0 1 2} {tap [[$block findBTerm "comp_slice\[$bit\]"] getNet]}] \
    line_left [list [odb::dbNet_create $block [escaped "${prefix}u_frame_marks.line_left"]]] \
    frame_left [list [odb::dbNet_create $block [escaped "${prefix}u_frame_marks.frame_left"]]]]
  dict for {name nets} $ports {
    foreach net $nets {
      if {$net eq "" || $net eq "NULL"} { error "eco_netlist: no net for $name" }
    }
  }
  lassign [add_unit $lane $eco/unit_$lane.json $ports $point] flops nets

  # Give the enable its new terms
  set old_terms {}
  lappend old_terms [reconnect [$enable findITerm A1] [lindex [dict get $ports line_left] 0]]
  lappend old_terms [reconnect [$enable findITerm A2] [lindex [dict get $ports frame_left] 0]]
  remove_unloaded $old_terms

  # Clock and scan
  # At most five new flops share one leaf, no leaf takes two groups, and each
  # group follows its reference flop in the chain.
  for {set group 0} {5 * $group < [llength $flops]} {incr group} {
    set members [lrange $flops [expr {5 * $group}] [expr {5 * $group + 4}]]
    set reference [reference_flop [centre_point [lindex $members 0]]]
    set leaf [[$reference findITerm CLK] getNet]
    set scan_enable [[$reference findITerm SE] getNet]
    foreach inst $members {
      [$inst findITerm CLK] connect $leaf
      [$inst findITerm SE] connect $scan_enable
      touch $leaf
      touch $scan_enable
    }
    stitch_after $reference $members
    say "lane $lane: [llength $members] flops on leaf [plain $leaf] after [plain $reference]"
  }
}

# Check the chains
set chains_after [lmap chain [trace_scan_chains] {llength [lindex $chain 0]}]
say "chain lengths before: $chains_before"
say "chain lengths after: $chains_after"
foreach length $chains_after {
  if {$length > $max_chain} { error "eco_netlist: a chain has $length flops, more than $max_chain" }
}
set new_flops [llength [lsearch -all -inline [lmap inst $added {[$inst getMaster] getName}] SDFH*]]
if {[tcl::mathop::+ {*}$chains_after] != [tcl::mathop::+ {*}$chains_before] + $new_flops} {
  error "eco_netlist: the chains hold [tcl::mathop::+ {*}$chains_after] flops, not $new_flops more than before"
}

# Check that no other start cell is gone
foreach name [dict keys $start_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {$name ni $removed && ![regexp {^FILLER} [lindex [dict get $start_cells $name] 0]]} {
      error "eco_netlist: start cell $name is gone"
    }
    continue
  }
}

# Lists for the next steps
set file [open $eco/1_netlist_added.txt w]
foreach inst $added { puts $file [$inst getName] }
close $file
set file [open $eco/1_netlist_gates.txt w]
foreach name $frames_gates { puts $file $name }
close $file
set file [open $eco/1_netlist_removed.txt w]
foreach name $removed { puts $file $name }
close $file
set file [open $eco/1_netlist_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $file $name }
}
close $file
say "[llength $added] cells added, [llength $removed] removed, [dict size $touched] nets touched"

write_db $eco/1_netlist.odb
say "wrote $eco/1_netlist.odb"
