# fbc scan chains by clock leaf

source $::env(FBC_ROOT)/flow/scan_common.tcl

# Sibling branches whose mean late arrivals at SS lie within this band (ps)
# are visited by distance alone. Outside it the later branch goes first, so
# that a hop between branches launches later than it captures.
set scan_arrival_band 10.0

# Cut points may move this many flops off an even split, so the core chains
# differ by at most four times as many, and one more for rounding
set scan_cut_slack 2

# Net on the clock input of the cell that drives a clock net, or NULL at the
# clock port
proc clock_input {net} {
  if {[llength [$net getBTerms]]} { return NULL }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { error "scan: clock net [$net getName] has no driver" }
  set inst [$driver getInst]
  if {[regexp {^ICG} [[$inst getMaster] getName]]} { return [[$inst findITerm CLK] getNet] }
  set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
  if {[llength $inputs] != 1} { error "scan: clock net [$net getName] is driven by [$inst getName]" }
  return [[lindex $inputs 0] getNet]
}

# Scan inputs and scan outputs that a net reaches through buffers and inverters
# Each comes with the pin or port on the net through which it is reached.
proc scan_reach {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $bterm]
    }
  }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      if {[[$pin getMTerm] getName] eq "SI"} { lappend found [list flop $inst $pin] }
    } elseif {$depth > 0 && [regexp {^(BUF|HB[0-9]|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      foreach item [scan_reach $output [expr {$depth - 1}]] {
        lappend found [lreplace $item 2 2 $pin]
      }
    }
  }
  return $found
}

# Pin that a chain's last flop drives at its scan output
# The path from the last flop to the port can pass through buffers that also
# feed logic, so the chain ends at the input of the port's own buffer, or at
# the port, and never at a buffer on the way.
proc chain_exit {bterm} {
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] &&
      [llength [$net getITerms]] == 1} {
    return [[$driver getInst] findITerm A]
  }
  return $bterm
}

# Follow every chain from its scan input: {flops entry_net exit_term}
proc trace_scan_chains {} {
  set chains {}
  set seen [dict create]
  for {set index 0} {$index <= $::clock_chains} {incr index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set members {}
    set entry NULL
    while {1} {
      if {$net eq "NULL"} { error "scan: chain $index: [[lindex $members end] getName] drives no net" }
      set found [scan_reach $net 16]
      if {[llength $found] != 1} {
        set where [expr {[llength $members] ? [[lindex $members end] getName] : "scan_in\[$index\]"}]
        error "scan: chain $index: after $where the chain reaches [llength $found] scan inputs and ports"
      }
      lassign [lindex $found 0] kind object pin
      if {$kind eq "port"} {
        if {$object ne "scan_out\[$index\]"} { error "scan: chain $index ends on $object" }
        set pin [chain_exit [$::block findBTerm $object]]
        break
      }
      if {[dict exists $seen $object]} {
        error "scan: chain $index: [$object getName] is already on chain [dict get $seen $object]"
      }
      dict set seen $object $index
      if {![llength $members]} { set entry [[$object findITerm SI] getNet] }
      lappend members $object
      set net [[$object findITerm QN] getNet]
    }
    lappend chains [list $members $entry $pin]
  }
  return $chains
}

# Location of a pin or port
proc term_point {term} {
  if {[string match *dbBTerm* $term]} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$term getAvgXY] found x y
  return [list $x $y]
}

proc manhattan {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Late arrival at SS of a register's clock pin (ps)
# Database names escape the brackets of the flat names, the timer's do not.
proc clock_pin_arrival {inst} {
  set name [string map {"\\" ""} "[$inst getName]/CLK"]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "scan: no timing pin $name" }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "scan: $name has no clock arrival ($arrival), so the clocks must be propagated first"
  }
  return $arrival
}

# Order the units of one leaf, nearest first
proc order_units {units point} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_length ""
    set index 0
    foreach unit $units {
      set length [manhattan $point [centre [lindex $unit end]]]
      if {$best_length eq "" || $length < $best_length} {
        set best $index
        set best_length $length
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order {*}$unit
    set point [centre [lindex $unit end]]
  }
  return [list $order $point]
}

# Order every flop below a clock net
# The branches of the net are visited one after the other, so that a hop
# leaves a branch only once it is done. The next branch is the nearest of
# those whose arrival is within the band of the latest one left. The net's own
# registers count as one more branch.
proc order_clock_net {net point} {
  set items {}
  foreach child [dict get $::scan_children $net] {
    lappend items [list $child {*}[dict get $::scan_subtree $child]]
  }
  if {[dict exists $::scan_units $net]} {
    lappend items [list "" {*}[dict get $::scan_own $net]]
  }

  set order {}
  while {[llength $items]} {
    set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 4}]]
    set best ""
    set index 0
    foreach item $items {
      lassign $item key x y count arrival
      if {$arrival >= $latest - $::scan_arrival_band} {
        set length [manhattan $point [list $x $y]]
        if {$best eq "" || $length < $best_length} {
          set best $index
          set best_length $length
        }
      }
      incr index
    }
    set key [lindex $items $best 0]
    set items [lreplace $items $best $best]
    if {$key eq ""} {
      lassign [order_units [dict get $::scan_units $net] $point] part point
    } else {
      lassign [order_clock_net $key $point] part point
    }
    lappend order {*}$part
  }
  return [list $order $point]
}

# Cut one clock's order into chains of nearly equal length
# A cut lands where the last flop of a chain captures no data of the other
# clock, and where possible between two leaves.
proc cut_order {order count} {
  set total [llength $order]
  set cuts {0}
  for {set chain 1} {$chain < $count} {incr chain} {
    set target [expr {round($chain * $total / double($count))}]
    set best ""
    for {set slack $::scan_cut_slack} {$best eq "" && $slack < $total} {incr slack} {
      for {set cut [expr {$target - $slack}]} {$cut <= $target + $slack} {incr cut} {
        if {$cut <= [lindex $cuts end] || $cut >= $total} continue
        set last [lindex $order [expr {$cut - 1}]]
        if {[dict exists $::scan_captures $last]} continue
        set same [expr {[scan_leaf $last] eq [scan_leaf [lindex $order $cut]]}]
        set score [list $same [expr {abs($cut - $target)}]]
        if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
            ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
          set best $cut
          set best_score $score
        }
      }
    }
    if {$best eq ""} { error "scan: no cut for chain $chain" }
    lappend cuts $best
  }
  lappend cuts $total
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
  }
  return $chains
}

proc scan_leaf {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Check the chain rules on a list of chains
proc check_scan_chains {chains} {
  if {[llength $chains] != $::clock_chains + 1} { error "scan: [llength $chains] chains" }
  set place [dict create]
  set index 0
  foreach chain $chains {
    set clock [expr {$index < $::clock_chains ? "clk" : "ring_clk"}]
    set length [llength $chain]
    if {$length == 0 || $length > $::max_chain} { error "scan: chain $index has $length flops" }
    set position 0
    foreach inst $chain {
      if {[dict exists $place $inst]} { error "scan: [$inst getName] is on two chains" }
      if {![dict exists $::domain $inst] || [dict get $::domain $inst] ne $clock} {
        error "scan: [$inst getName] is not clocked from $clock, chain $index"
      }
      dict set place $inst [list $index $position]
      incr position
    }
    if {[dict exists $::scan_captures [lindex $chain end]]} {
      error "scan: chain $index ends on [[lindex $chain end] getName], which captures the other clock's data"
    }
    incr index
  }
  dict for {inst clock} $::domain {
    if {![dict exists $place $inst]} { error "scan: [$inst getName] is on no chain" }
  }
  dict for {first second} $::second_of {
    lassign [dict get $place $first] index position
    if {[lindex $chains $index [expr {$position + 1}]] ne $second} {
      error "scan: first stage [$first getName] is not straight ahead of [$second getName]"
    }
  }
  set lengths [lmap chain [lrange $chains 0 end-1] {llength $chain}]
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 4 * $::scan_cut_slack + 1} { error "scan: core chain lengths differ by $spread flops" }
}

# Count the hops by clock sharing, and the scan wire
proc report_scan_chains {label traced} {
  set same_leaf 0
  set same_parent 0
  set other 0
  set hop_wire 0
  set port_wire 0
  foreach item $traced {
    lassign $item chain entry exit
    set driver [$entry getFirstOutput]
    if {$driver eq "NULL"} { set driver [lindex [$entry getBTerms] 0] }
    set port_wire [expr {$port_wire + [manhattan [term_point $driver] [term_point [[lindex $chain 0] findITerm SI]]]}]
    set port_wire [expr {$port_wire + [manhattan [term_point [[lindex $chain end] findITerm QN]] [term_point $exit]]}]
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
      set hop_wire [expr {$hop_wire + [manhattan [term_point [$from findITerm QN]] [term_point [$to findITerm SI]]]}]
      set from_leaf [scan_leaf $from]
      set to_leaf [scan_leaf $to]
      if {$from_leaf eq $to_leaf} {
        incr same_leaf
      } elseif {[dict get $::scan_parent $from_leaf] eq [dict get $::scan_parent $to_leaf]} {
        incr same_parent
      } else {
        incr other
      }
    }
  }
  set dbu [$::block getDbUnitsPerMicron]
  puts [format "scan %s: hops %d in one leaf, %d between leaves of one parent, %d other" \
    $label $same_leaf $same_parent $other]
  puts [format "scan %s: scan wire %.0f um between flops, %.0f um to and from the ports" \
    $label [expr {$hop_wire / double($dbu)}] [expr {$port_wire / double($dbu)}]]
  puts "scan $label: chain lengths [lmap item $traced {llength [lindex $item 0]}]"
}

# Remove nets left without loads, and the buffers that drove only them
proc remove_unloaded_nets {nets} {
  set gone [dict create]
  set cells 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $gone $net]} continue
    set loads [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} { incr loads }
    }
    if {$loads} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^(BUF|HB[0-9]|INV)} [[[$driver getInst] getMaster] getName]]} {
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      incr cells
      if {$input ne "NULL"} { lappend nets $input }
    }
    dict set gone $net 1
    odb::dbNet_destroy $net
  }
  puts "scan: removed [dict size $gone] nets without loads and $cells buffers"
}

# Driver of every input pin other than a scan input
# The restitch may change scan inputs and the scan outputs' own buffers only,
# so this map must come out the same after it.
proc functional_drivers {exits} {
  set drivers [dict create]
  foreach inst [$::block getInsts] {
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SI" || $pin in $exits} continue
      set net [$pin getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      dict set drivers "[$inst getName]/[[$pin getMTerm] getName]" \
        [expr {$driver eq "NULL" ? ($net eq "NULL" ? "" : [$net getName]) : [[$driver getInst] getName]}]
    }
  }
  return $drivers
}

# Restitch every chain after the clock tree
# Consecutive flops share a leaf where they can, so that a scan hop sees
# little of the on-chip variation of the tree.
proc restitch_scan_chains {} {
  set ::block [ord::get_db_block]

  # Collect the scan flops by clock
  set ::domain [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || [is_spare $inst]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {clk ring_clk}} { error "scan: [$inst getName] is clocked from '$root'" }
    dict set ::domain $inst $root
  }
  puts "scan: [dict size $::domain] scan flops"

  # Find the synchronizer first stages and the capture registers
  set ::scan_captures [dict create]
  set ::second_of [dict create]
  set seconds [dict create]
  dict for {inst clock} $::domain {
    if {![crossing_capture $inst]} continue
    dict set ::scan_captures $inst 1
    set followers [register_loads [[$inst findITerm QN] getNet] 4]
    if {[llength $followers] != 1} continue
    set second [lindex $followers 0]
    if {[dict exists $seconds $second]} { error "scan: [$second getName] follows two first stages" }
    dict set ::second_of $inst $second
    dict set seconds $second $inst
  }
  puts "scan: [dict size $::scan_captures] registers capture the other clock, [dict size $::second_of] of them synchronizer first stages"

  # Trace the present chains
  set before [trace_scan_chains]
  set ::scan_parent [dict create]
  dict for {inst clock} $::domain {
    set leaf [scan_leaf $inst]
    if {![dict exists $::scan_parent $leaf]} { dict set ::scan_parent $leaf [clock_input $leaf] }
  }
  report_scan_chains before $before

  # Group the units by leaf
  # A first stage travels with its second stage, on the second stage's leaf.
  set ::scan_units [dict create]
  set ::scan_own [dict create]
  set sums [dict create]
  dict for {inst clock} $::domain {
    if {[dict exists $::second_of $inst]} continue
    set unit [expr {[dict exists $seconds $inst] ? [list [dict get $seconds $inst] $inst] : [list $inst]}]
    dict lappend ::scan_units [scan_leaf $inst] $unit
  }
  puts "scan: [dict size $::scan_units] clock leaves hold scan flops"

  # Weigh each leaf and each branch above it by location and arrival
  set ::scan_children [dict create]
  set ::scan_subtree [dict create]
  dict for {leaf units} $::scan_units {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach unit $units {
      foreach inst $unit {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    set arrival [clock_pin_arrival [lindex $units 0 end]]
    set weight [list $sum_x $sum_y $count [expr {$arrival * $count}]]
    dict set ::scan_own $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count $arrival]
    set net $leaf
    while {$net ne "NULL"} {
      set parent [clock_input $net]
      if {![dict exists $sums $net]} {
        dict set sums $net {0 0 0 0.0}
        if {![dict exists $::scan_children $net]} { dict set ::scan_children $net {} }
        if {$parent ne "NULL"} { dict lappend ::scan_children $parent $net }
      }
      dict set sums $net [lmap total [dict get $sums $net] part $weight {expr {$total + $part}}]
      set net $parent
    }
  }
  dict for {net total} $sums {
    lassign $total sum_x sum_y count arrival
    dict set ::scan_subtree $net [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count \
      [expr {$arrival / $count}]]
  }

  # Order each clock from its first scan input
  set chains {}
  foreach {clock port count} [list clk "scan_in\[0\]" $::clock_chains ring_clk "scan_in\[$::clock_chains\]" 1] {
    set root [[$::block findBTerm $clock] getNet]
    set start [term_point [$::block findBTerm $port]]
    lassign [order_clock_net $root $start] order
    lappend chains {*}[cut_order $order $count]
    puts "scan: $clock ordered into $count chains"
  }
  check_scan_chains $chains

  # Rewire the scan inputs and the scan outputs
  set exits [lmap item $before {lindex $item 2}]
  set drivers [functional_drivers $exits]
  set loose {}
  set index 0
  foreach chain $chains item $before {
    lassign $item old entry exit
    set previous $entry
    foreach inst $chain {
      set input [$inst findITerm SI]
      set net [$input getNet]
      if {$net ne $previous} {
        if {$net ne "NULL"} {
          lappend loose $net
          $input disconnect
        }
        $input connect $previous
      }
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $::block "scan_chain${index}_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
    }
    set net [$exit getNet]
    if {$net ne $previous} {
      lappend loose $net
      $exit disconnect
      $exit connect $previous
    }
    incr index
  }
  remove_unloaded_nets $loose
  set changed 0
  dict for {name driver} [functional_drivers $exits] {
    if {![dict exists $drivers $name] || [dict get $drivers $name] ne $driver} {
      if {$changed < 5} { puts "scan: $name now driven by $driver" }
      incr changed
    }
  }
  if {$changed} { error "scan: the restitch changed the drivers of $changed pins that are not scan inputs" }

  # Check the chains as wired
  set after [trace_scan_chains]
  check_scan_chains [lmap item $after {lindex $item 0}]
  report_scan_chains after $after
}
