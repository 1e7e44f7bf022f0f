# fbc scan chains

source $::env(FBC_ROOT)/flow/scan_common.tcl

# Collect the scan flops by clock
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || [is_spare $inst]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni {clk ring_clk}} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  dict set domain $inst $root
  lappend flops $inst
}

# Find each synchronizer's first stage and the flop that follows it
# A first stage takes its data from a register of the other clock and feeds
# one register of its own. It goes straight ahead of its second stage in the
# chain, so that no chain ends on it and its output feeds one scan input only.
set second_of [dict create]
foreach inst $flops {
  if {![crossing_capture $inst]} continue
  set followers [register_loads [[$inst findITerm QN] getNet] 4]
  if {[llength $followers] == 1} {
    dict set second_of $inst [lindex $followers 0]
  }
}
puts "scan: [dict size $second_of] synchronizer first stages"

# Order the flops of a domain into chains by location
# Flops are cut into vertical stripes of equal count, and each stripe runs
# north to south and south to north in turn.
proc order_chains {members count} {
  set located {}
  foreach inst $members {
    lassign [centre $inst] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set size [expr {int(ceil([llength $located] / double($count)))}]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $located [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
    set order [expr {$chain % 2 ? "-increasing" : "-decreasing"}]
    lappend chains [lmap item [lsort -integer $order -index 1 $stripe] {lindex $item 2}]
  }
  return $chains
}

set first_stages [dict keys $second_of]
set core_flops {}
set ring_flops {}
foreach inst $flops {
  if {$inst in $first_stages} continue
  if {[dict get $domain $inst] eq "clk"} { lappend core_flops $inst } else { lappend ring_flops $inst }
}
set chains [concat [order_chains $core_flops $clock_chains] [order_chains $ring_flops 1]]

# Put each first stage ahead of its second stage
dict for {first second} $second_of {
  set index 0
  foreach chain $chains {
    set at [lsearch -exact $chain $second]
    if {$at >= 0} {
      lset chains $index [linsert $chain $at $first]
      break
    }
    incr index
  }
  if {$at < 0} { error "second stage of [$first getName] is in no chain" }
}

# Start a chain, rather than end it, on a register that captures the other
# clock's data
set index 0
foreach chain $chains {
  for {set turn 0} {$turn < [llength $chain] && [crossing_capture [lindex $chain end]]} {incr turn} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  lset chains $index $chain
  incr index
}

# Stitch
set chain_index 0
foreach chain $chains {
  set length [llength $chain]
  if {$length == 0 || $length > $max_chain} {
    error "chain $chain_index has $length flops"
  }
  set previous [port_net "scan_in\[$chain_index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain_index}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  drive_port "scan_out\[$chain_index\]" $previous
  puts "scan: chain $chain_index on [dict get $domain [lindex $chain 0]], $length flops"
  incr chain_index
}
if {$chain_index != 16} { error "stitched $chain_index chains" }

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]] || [is_spare $inst]} continue
  set loads 0
  set net NULL
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      set net [$pin getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
