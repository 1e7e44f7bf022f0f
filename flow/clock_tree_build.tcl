# Core clock tree from the floorplan

# Settings
set tree_leaf_most 12
set tree_leaf_least 4
set tree_stage_most 6
set tree_cells [dict create root BUFx24_ASAP7_75t_L upper BUFx16f_ASAP7_75t_L]
set tree_quad_side 65.0

# Cells by load: the first whose load bound holds
set tree_sizes [dict create \
  buffer {6 BUFx4_ASAP7_75t_L 12 BUFx6f_ASAP7_75t_L 1000 BUFx8_ASAP7_75t_L} \
  gate {6 ICGx2_ASAP7_75t_L 12 ICGx3_ASAP7_75t_L 1000 ICGx4_ASAP7_75t_L} \
  stage {4 BUFx6f_ASAP7_75t_L 10 BUFx8_ASAP7_75t_L 1000 BUFx12f_ASAP7_75t_L} \
  stage_gate {4 ICGx3_ASAP7_75t_L 10 ICGx4_ASAP7_75t_L 1000 ICGx5_ASAP7_75t_L} \
  node {4 BUFx12f_ASAP7_75t_L 1000 BUFx16f_ASAP7_75t_L}]
set tree_count 0
set tree_targets [dict create]

proc tree_master {kind {load 0}} {
  if {[dict exists $::tree_cells $kind]} {
    set name [dict get $::tree_cells $kind]
  } else {
    foreach {bound name} [dict get $::tree_sizes $kind] {
      if {$load <= $bound} break
    }
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "no cell $name" }
  return $master
}

# Move a tree cell to the centre of its loads
proc tree_centre {inst} {
  set points {}
  foreach pin [[output_net $inst] getITerms] {
    if {[$pin isInputSignal]} { lappend points [tree_point $pin] }
  }
  tree_place $inst [centroid $points]
}

# Resize a tree cell to its final load
proc tree_resize {inst kind} {
  set loads [expr {[llength [[output_net $inst] getITerms]] - 1}]
  $inst swapMaster [tree_master $kind $loads]
}

proc tree_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location" }
  return [list $x $y]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Place a cell with its centre on a point
proc tree_place {inst point} {
  dict set ::tree_targets [$inst getName] $point
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Make a cell and its output net
# Gates copy their enable and test enable from the original gate.
proc tree_cell {master name point input_net {template ""}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "could not create $name" }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set input [expr {$template eq "" ? "A" : "CLK"}]
  set output [expr {$template eq "" ? "Y" : "GCLK"}]
  if {$input_net ne "NULL"} { [$inst findITerm $input] connect $input_net }
  [$inst findITerm $output] connect $net
  if {$template ne ""} {
    foreach pin {ENA SE} { [$inst findITerm $pin] connect [[$template findITerm $pin] getNet] }
  }
  tree_place $inst $point
  incr ::tree_count
  return $inst
}

proc tree_input {inst args} {
  set pin [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  return [$pin {*}$args]
}

proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getNet] }
  }
  error "[$inst getName] has no output"
}

# Sinks below a clock port
# Each register and SRAM clock pin is listed with the chain of clock gates
# above it, outermost first.
proc clock_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set queue [list [list [[$block findBTerm $port] getNet] {}]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net chain
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$pin getMTerm] getName] ne "CLK"} continue
        if {[llength $chain] >= 2} { error "more than two gates above [$inst getName]" }
        lappend queue [list [[$inst findITerm GCLK] getNet] [concat $chain [list $inst]]]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend sinks [list $pin $chain]
      } else {
        error "clock net [$net getName] reaches [$inst getName] ([$master getName])"
      }
    }
  }
  return $sinks
}

# Split registers into groups of at most a count, halving the longer side
proc split_points {items most} {
  if {[llength $items] <= $most} { return [list $items] }
  set xs [lmap item $items {lindex $item 1 0}]
  set ys [lmap item $items {lindex $item 1 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex $a 1 $axis] - [lindex $b 1 $axis]}
  }} $axis] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $most] \
                 [split_points [lrange $sorted $half end] $most]]
}

# Build the tree of one clock
proc build_clock_tree {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set tile_w [expr {double([$core dx]) / $::tree_tiles_x}]
  set tile_h [expr {double([$core dy]) / $::tree_tiles_y}]

  # Group the registers by tile and gate chain
  set groups [dict create]
  set srams {}
  set gates [dict create]
  foreach sink [clock_sinks $port] {
    lassign $sink pin chain
    foreach gate $chain { dict set gates [$gate getName] $gate }
    if {[[[$pin getInst] getMaster] isBlock]} {
      lappend srams $sink
      continue
    }
    set point [tree_point $pin]
    lassign $point x y
    set tx [expr {min($::tree_tiles_x - 1, max(0, int(($x - [$core xMin]) / $tile_w)))}]
    set ty [expr {min($::tree_tiles_y - 1, max(0, int(($y - [$core yMin]) / $tile_h)))}]
    set key [lmap gate $chain {$gate getName}]
    dict lappend groups [list $tx $ty] [list $key [list $pin $point]]
  }
  puts "tree $port: [dict size $groups] tiles, [dict size $gates] gates, [llength $srams] SRAMs"

  # Move small groups to the nearest tile with the same chain
  set by_key [dict create]
  dict for {tile items} $groups {
    foreach item $items {
      lassign $item key entry
      dict lappend by_key $key [list $tile $entry]
    }
  }
  set leaf_groups [dict create]
  dict for {key entries} $by_key {
    set tiles [dict create]
    foreach entry $entries {
      lassign $entry tile pin_point
      dict lappend tiles $tile $pin_point
    }
    set moved 1
    while {$moved} {
      set moved 0
      dict for {tile members} $tiles {
        if {[llength $members] >= $::tree_leaf_least || [dict size $tiles] < 2} continue
        lassign $tile tx ty
        set best ""
        dict for {other other_members} $tiles {
          if {$other eq $tile || [llength $other_members] < $::tree_leaf_least} continue
          lassign $other ox oy
          set distance [expr {abs($ox - $tx) + abs($oy - $ty)}]
          if {$distance <= 2 && ($best eq "" || $distance < $best_distance)} {
            set best $other
            set best_distance $distance
          }
        }
        if {$best eq ""} continue
        dict set tiles $best [concat [dict get $tiles $best] $members]
        dict unset tiles $tile
        set moved 1
        break
      }
    }
    dict for {tile members} $tiles {
      dict lappend leaf_groups $tile [list $key $members]
    }
  }

  # Leaf and stage cells of each tile
  # Every register sits two cells below the tree's last node. An ungated
  # register gets two buffers, a gated one a buffer and its gate's clone, and
  # a register below a lane gate the lane gate's clone and then a buffer or a
  # clone of its own gate. A stage cell drives at most a few leaves.
  set stages_of [dict create]
  set clones 0
  set leaves {}
  dict for {tile keyed} $leaf_groups {
    lassign $tile tx ty
    set under [dict create]
    foreach entry $keyed {
      lassign $entry key members
      set outer [expr {[llength $key] == 2 || ([llength $key] == 1 && [regexp {u_clock_gate} [lindex $key 0]])}]
      set stage_key [expr {$outer ? [lindex $key 0] : ""}]
      set inner [expr {$outer ? [lrange $key 1 end] : $key}]
      foreach cluster [split_points $members $::tree_leaf_most] {
        set point [centroid [lmap member $cluster {lindex $member 1}]]
        if {[llength $inner] == 0} {
          set leaf [tree_cell [tree_master buffer [llength $cluster]] clkleaf_${port}_$::tree_count $point NULL]
        } else {
          set template [dict get $gates [lindex $inner 0]]
          set leaf [tree_cell [tree_master gate [llength $cluster]] "[lindex $inner 0]_$::tree_count" $point NULL \
            $template]
          incr clones
        }
        set leaf_net [output_net $leaf]
        foreach member $cluster {
          set pin [lindex $member 0]
          $pin disconnect
          $pin connect $leaf_net
        }
        lappend leaves [list $leaf $key]
        dict lappend under $stage_key [list $leaf $point]
      }
    }
    set stages {}
    dict for {stage_key items} $under {
      foreach group [split_points $items $::tree_stage_most] {
        set point [centroid [lmap item $group {lindex $item 1}]]
        if {$stage_key eq ""} {
          set stage [tree_cell [tree_master stage [llength $group]] clkstage_${port}_$::tree_count $point NULL]
        } else {
          set stage [tree_cell [tree_master stage_gate [llength $group]] "${stage_key}_$::tree_count" $point NULL \
            [dict get $gates $stage_key]]
          incr clones
        }
        set stage_net [output_net $stage]
        foreach item $group {
          set leaf [lindex $item 0]
          [$leaf findITerm [expr {[string match ICG* [[$leaf getMaster] getName]] ? "CLK" : "A"}]] connect $stage_net
        }
        lappend stages $stage
      }
    }
    dict set stages_of $tile $stages
  }
  puts "tree $port: [dict size $stages_of] tiles, [llength $leaves] leaves, $clones gate clones"

  # Upper tree over the tiles
  # Regions split in two across their longer side, down to single tiles,
  # whose stage cells the last node drives. Each node sits at the centre of
  # its region, so the wires of a level are equal. Above the first region
  # with two loaded parts, single chains are left out.
  set root_net [[$block findBTerm $port] getNet]
  set top [tree_region $port $stages_of 0 0 $::tree_tiles_x $::tree_tiles_y 1 $core $tile_w $tile_h 1]
  set root_pin [$block findBTerm $port]
  set pin_box [[lindex [$root_pin getBPins] 0] getBBox]
  set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  lassign $pin_point px py
  set px [expr {max([$core xMin], min([$core xMax], $px))}]
  set py [expr {max([$core yMin], min([$core yMax], $py))}]
  set root [tree_cell [tree_master root] clkroot_$port [list $px $py] $root_net]
  foreach child $top { tree_input $child connect [output_net $root] }

  puts "tree $port: $::tree_count cells so far"
  return [list $leaves $srams [dict values $gates]]
}

# Remove the original gates once their loads have moved
# A lane gate loses its last loads when the gates below it go.
proc sweep_gates {gates} {
  set left $gates
  while {[llength $left]} {
    set kept {}
    foreach gate $left {
      set net [[$gate findITerm GCLK] getNet]
      if {[llength [$net getITerms]] > 1} {
        lappend kept $gate
        continue
      }
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
    }
    if {[llength $kept] == [llength $left]} {
      error "gates [lmap gate $kept {$gate getName}] still have loads"
    }
    set left $kept
  }
  puts "tree: [llength $gates] original gates replaced by their clones"

}

# One region of the upper tree
# Returns the cell that drives the region, or nothing when it holds no tap.
proc tree_region {port stages_of x0 y0 x1 y1 level core tile_w tile_h top} {
  set nx [expr {$x1 - $x0}]
  set ny [expr {$y1 - $y0}]
  if {$nx == 1 && $ny == 1} {
    if {[dict exists $stages_of [list $x0 $y0]]} { return [dict get $stages_of [list $x0 $y0]] }
    return {}
  }
  set mx [expr {$x0 + $nx / 2}]
  set my [expr {$y0 + $ny / 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {$nx * $tile_w / $dbu}]
  set height [expr {$ny * $tile_h / $dbu}]
  if {$nx > 1 && $ny > 1 && max($width, $height) <= $::tree_quad_side} {
    set parts [list [list $x0 $y0 $mx $my] [list $mx $y0 $x1 $my] [list $x0 $my $mx $y1] [list $mx $my $x1 $y1]]
  } elseif {$nx * $tile_w >= $ny * $tile_h} {
    set parts [list [list $x0 $y0 $mx $y1] [list $mx $y0 $x1 $y1]]
  } else {
    set parts [list [list $x0 $y0 $x1 $my] [list $x0 $my $x1 $y1]]
  }
  set loaded {}
  foreach part $parts {
    lassign $part a b c d
    dict for {tile stages} $stages_of {
      lassign $tile tx ty
      if {$tx >= $a && $tx < $c && $ty >= $b && $ty < $d} {
        lappend loaded $part
        break
      }
    }
  }
  if {![llength $loaded]} { return {} }

  # Pass a single loaded part through while no region above has branched
  set single [expr {$top && [llength $loaded] == 1}]
  set children {}
  foreach part $loaded {
    lassign $part a b c d
    lappend children {*}[tree_region $port $stages_of $a $b $c $d [expr {$single ? $level : $level + 1}] \
      $core $tile_w $tile_h $single]
  }
  if {$single} { return $children }
  set kind [expr {$level <= 2 ? "upper" : "node"}]
  set fanout [llength $children]
  set point [list [expr {round([$core xMin] + ($x0 + $x1) / 2.0 * $tile_w)}] \
                  [expr {round([$core yMin] + ($y0 + $y1) / 2.0 * $tile_h)}]]
  set buffer [tree_cell [tree_master $kind $fanout] clknode_${port}_${level}_${x0}_$y0 $point NULL]
  set net [output_net $buffer]
  foreach child $children { tree_input $child connect $net }
  return [list $buffer]
}

# Hang each SRAM on a cell of its own, levels above the nearest leaf
# An SRAM needs 50 ps of hold on its inputs and has over 200 ps of setup to
# spare, so its clock is taken from the net the given number of levels above
# the nearest leaf with the same gates, through a buffer or a clone of its
# gate. The cell is a large one, because an SRAM clock pin loads like forty
# flops.
proc attach_srams {port leaves srams levels} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  foreach sram $srams {
    lassign $sram pin chain
    if {[llength $chain] > 1} { error "SRAM [[$pin getInst] getName] has more than one gate" }
    set key [lmap gate $chain {$gate getName}]
    lassign [tree_point $pin] x y
    set best ""
    foreach entry $leaves {
      lassign $entry leaf leaf_key
      if {$leaf_key ne $key || ![string match BUF* [[$leaf getMaster] getName]]} continue
      lassign [tree_point [$leaf findITerm A]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "no leaf for SRAM [[$pin getInst] getName]" }
    set net [tree_input $best getNet]
    for {set level 0} {$level < $levels} {incr level} {
      set net [tree_input [[$net getFirstOutput] getInst] getNet]
    }
    incr index
    set point [list [expr {$x - 2 * $dbu}] $y]
    if {$levels == 0 || ![llength $chain]} {
      set cell [tree_cell [tree_master stage 1000] clksram_${port}_$index $point $net]
    } else {
      set cell [tree_cell [tree_master stage_gate 1000] "[lindex $key 0]_sram_$index" $point $net [lindex $chain 0]]
    }
    $pin disconnect
    $pin connect [output_net $cell]
    puts [format "tree %s: %s clocked %d levels above %s, %.1f um away" $port [[$pin getInst] getName] \
      $levels [$best getName] [expr {$best_distance / double($dbu)}]]
  }
}

# Level the stage and leaf cells by their size
# Each cell whose registers' mean late arrival lies more than a tolerance
# ahead of the clock's mean moves one size down its ladder, unless its output
# slew at SS is already near the limit. Larger sizes only load the cell
# above, so late leaves are left as they are. The gate ladder stops at
# ICGx2: in the first full run, leaves sized down to ICGx1 reached 67.8 ps of
# clock pin slew at TT in sign-off, against 60, and ICGx2 there read 54.5.
set tree_slew_most 55.0
set tree_ladders {
  {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
   BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
}

proc leaf_arrivals {depth} {
  set sums [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|fakeram)} $cell]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    for {set level 1} {$level < $depth && $driver ne "NULL"} {incr level} {
      set driver [[tree_input [$driver getInst] getNet] getFirstOutput]
    }
    if {$driver eq "NULL"} continue
    dict lappend sums [[$driver getInst] getName] [list [get_name [lindex $clocks 0]] \
      [get_property $pin arrival_max_rise]]
  }
  return $sums
}

proc level_leaves {depth tolerance rounds} {
  set block [ord::get_db_block]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set arrivals [leaf_arrivals $depth]
    set totals [dict create]
    dict for {leaf items} $arrivals {
      foreach item $items {
        lassign $item clock time
        dict update totals $clock entry {
          if {![info exists entry]} { set entry {0.0 0} }
          set entry [list [expr {[lindex $entry 0] + $time}] [expr {[lindex $entry 1] + 1}]]
        }
      }
    }
    set changed 0
    dict for {leaf items} $arrivals {
      set clock [lindex $items 0 0]
      lassign [dict get $totals $clock] sum count
      set mean [expr {$sum / $count}]
      set leaf_mean [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
      if {$leaf_mean >= $mean - $tolerance} continue
      set step -1
      set inst [$block findInst $leaf]
      set name [[$inst getMaster] getName]
      set output [[output_net $inst] getFirstOutput]
      set slew [get_property [sta::find_pin [string map {\\ {}} $leaf]/[[$output getMTerm] getName]] slew_max_rise]
      if {$slew > $::tree_slew_most} continue
      foreach ladder $::tree_ladders {
        set at [lsearch -exact $ladder $name]
        if {$at < 0} continue
        set next [lindex $ladder [expr {$at + $step}]]
        if {$next ne "" && $at + $step >= 0} {
          $inst swapMaster [[ord::get_db] findMaster $next]
          incr changed
        }
      }
    }
    puts "tree: levelling round $round resized $changed cells $depth above the registers"
    if {!$changed} break
  }
}

# Report how far legalization moved the tree cells
proc report_tree_moves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  dict for {name point} $::tree_targets {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    lassign $point x y
    lappend moves [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)) \
      / double($dbu)}]
  }
  set moves [lsort -real $moves]
  set count [llength $moves]
  puts [format "tree: legalization moved %d cells, median %.2f um, 99%% %.2f um, most %.2f um" $count \
    [lindex $moves [expr {$count / 2}]] [lindex $moves [expr {int($count * 0.99)}]] [lindex $moves end]]
}
