# fbc scan chains

set clock_chains 15
set max_chain 1000

# Clock port that reaches a register's clock pin
# The trace passes clock gates and single-input buffers and inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

source $::env(FBC_ROOT)/flow/trace.tcl

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Collect the scan flops by clock
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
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
proc crossing_capture {inst} {
  set source [driving_register [[$inst findITerm D] getNet]]
  if {$source eq "NULL" || ![dict exists $::domain $source]} { return 0 }
  return [expr {[dict get $::domain $source] ne [dict get $::domain $inst]}]
}

# Registers whose D a net reaches through buffers and inverters
proc register_loads {net depth} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[dict exists $::domain $inst]} {
      if {[[$pin getMTerm] getName] eq "D"} { lappend found $inst }
      continue
    }
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {$depth > 0 && [llength $inputs] == 1 && [llength $outputs] == 1} {
      lappend found {*}[register_loads [[lindex $outputs 0] getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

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

# Connect a net to a top-level input, making the net if needed
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a scan output from a net
# The RTL ties the scan outputs low, through a port buffer where synthesis
# added one, so the tie is replaced at the buffer's input or at the port.
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set port_net [$bterm getNet]
  set driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
  if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set source [driving_cell_name [$input getNet]]
    if {![regexp {^TIE} $source]} { error "$name is driven from $source" }
    $input disconnect
    $input connect $net
    return
  }
  if {$driver ne "NULL" && ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    error "$name is driven by [[$driver getInst] getName]"
  }
  $bterm disconnect
  $bterm connect $net
}

proc driving_cell_name {net} {
  if {$net eq "NULL"} { return "" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  return [[[$driver getInst] getMaster] getName]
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
  if {![regexp {^TIE} [[$inst getMaster] getName]]} continue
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
