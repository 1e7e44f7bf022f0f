# Clock branch levelling after the tree

# The tree builder levels the branches below the clock gates by its own delay
# model, and leaves their registers up to 150 ps apart at SS. Each branch is
# therefore delayed here, by buffers ahead of its entry, until the mean
# arrival of its registers is within half a buffer (about 12 ps) of the
# latest branch. A branch is the set of registers whose nearest clock gate is
# the same, or that have none. Arrivals are the late ones at SS.

set balance_cell BUFx4_ASAP7_75t_L
set balance_buffers 0

# Nearest clock gate above a register clock pin, or the clock root
proc nearest_gate {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] ; break }
    }
  }
  error "no clock source above [[$pin getInst] getName]"
}

# Mean late arrival of each branch: {branch {clock mean count}}
proc branch_arrivals {} {
  set sums [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|fakeram)} $cell]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    set clock [get_name [lindex $clocks 0]]
    set iterm [sta::sta_to_db_pin $pin]
    set branch [nearest_gate $iterm]
    if {$branch eq ""} { set branch "root:$clock" }
    dict update sums $branch entry {
      if {![info exists entry]} { set entry [list $clock 0.0 0] }
      lassign $entry clock_name sum count
      set entry [list $clock_name [expr {$sum + [get_property $pin arrival_max_rise]}] [incr count]]
    }
  }
  return [dict map {branch entry} $sums {
    lassign $entry clock sum count
    list $clock [expr {$sum / $count}] $count
  }]
}

# Pin at which a branch's delay goes in
# A gate's branch is entered at the gate's clock input. The registers without
# a gate, and those right below a lane gate, hang on a net that the tree
# builder split off for registers (NAME_regs), entered at its driver's input.
proc branch_entry {branch} {
  set block [ord::get_db_block]
  if {[regexp {^root:(.*)$} $branch -> clock]} {
    set net [$block findNet ${clock}_regs]
    if {$net eq "NULL"} { return "" }
  } else {
    set gate [$block findInst $branch]
    set output [[$gate findITerm GCLK] getNet]
    set net [$block findNet "[$output getName]_regs"]
    if {$net eq "NULL"} { return [list [$gate findITerm CLK] 0] }
  }
  if {$net eq "NULL"} { error "no register net for $branch" }
  set driver [[$net getFirstOutput] getInst]
  foreach input [$driver getITerms] {
    if {[$input isInputSignal]} { return [list $input 1] }
  }
}

# Timing pin of a database pin
# Database names escape the brackets of the flat names, the timer's do not.
proc sta_pin {iterm} {
  set name [string map {"\\" ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "no timing pin $name" }
  return $pin
}

# Put a chain of buffers ahead of one pin
proc delay_pin {iterm count tag} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    incr ::balance_buffers
    insert_buffer -buffer_cell $::balance_cell -load_pins [sta_pin $iterm] -location $location \
      -buffer_name clkbalance_$::balance_buffers -net_name clkbalance_net_$::balance_buffers
  }
}

# Level the branches of every clock, in rounds
# A lane gate's own registers sit on its _regs net, so delaying them leaves
# the gates below it alone, and every branch can be set in the same round.
proc balance_clock_branches {step rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set arrivals [branch_arrivals]
    set latest [dict create]
    dict for {branch entry} $arrivals {
      lassign $entry clock mean count
      if {![dict exists $latest $clock] || $mean > [dict get $latest $clock]} {
        dict set latest $clock $mean
        dict set latest_branch $clock $branch
      }
    }
    set added 0
    set spread [dict create]
    dict for {branch entry} $arrivals {
      lassign $entry clock mean count
      set short [expr {[dict get $latest $clock] - $mean}]
      if {![dict exists $spread $clock] || $short > [dict get $spread $clock]} { dict set spread $clock $short }
      # Round down until the last round, so that no branch passes the latest
      set buffers [expr {$round < $rounds ? int(floor($short / $step)) : int(floor($short / $step + 0.5))}]
      if {$buffers < 1} continue
      set entry_pin [branch_entry $branch]
      if {$entry_pin eq ""} continue
      delay_pin [lindex $entry_pin 0] $buffers $branch
      incr added $buffers
    }
    dict for {clock short} $spread {
      puts [format "balance: round %d, %s branches within %.1f ps of the latest, %s at %.1f ps" \
        $round $clock $short [dict get $latest_branch $clock] [dict get $latest $clock]]
    }
    puts "balance: round $round added $added buffers"
    if {!$added} break
    estimate_parasitics -placement
  }
}

# Split slow leaves
# The tree builder gives the branches below the clock gates no leaf clusters,
# so a last-level buffer can drive 20 flops spread over 60 um, and their clock
# slew reaches 100 ps at TT against a limit of 60. The flops of every leaf
# whose slew passes the threshold (at SS) are split by location into
# clusters of a few flops. The first cluster keeps the leaf's driver, and each
# other one gets a twin of it on the same input net, placed at the cluster's
# centre, so the leaf keeps its depth.
proc split_cluster {pins most span} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $pins] <= $most && $width + $height <= $span} { return [list $pins] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lmap pin $pins x $xs y $ys {list $pin $x $y}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 0}]
  set second [lmap item [lrange $sorted $half end] {lindex $item 0}]
  return [concat [split_cluster $first $most $span] [split_cluster $second $most $span]]
}

proc split_slow_leaves {threshold most span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slow_nets [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    if {[get_property $pin slew_max_rise] <= $threshold} continue
    set iterm [sta::sta_to_db_pin $pin]
    dict set slow_nets [[$iterm getNet] getName] 1
  }
  set added 0
  set nets 0
  foreach name [dict keys $slow_nets] {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf_driver [$driver getInst]
    set sinks {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} { lappend sinks $pin }
    }
    # A gate that drives its flops itself gets one buffer after it
    if {[string match ICG* [[$leaf_driver getMaster] getName]]} {
      incr ::balance_buffers
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [lmap pin $sinks {sta_pin $pin}] \
        -buffer_name clkleaf_$::balance_buffers -net_name clkleaf_net_$::balance_buffers
      incr added
      continue
    }
    if {![string match BUF* [[$leaf_driver getMaster] getName]]} continue
    set input_net ""
    foreach pin [$leaf_driver getITerms] {
      if {[$pin isInputSignal]} { set input_net [$pin getNet] }
    }
    set clusters [split_cluster $sinks $most $span]
    if {[llength $clusters] < 2} continue
    incr nets
    foreach cluster [lrange $clusters 1 end] {
      set x 0
      set y 0
      foreach pin $cluster {
        lassign [$pin getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
      }
      set count [llength $cluster]
      incr ::balance_buffers
      set twin [odb::dbInst_create $block [$leaf_driver getMaster] clkleaf_$::balance_buffers]
      set twin_net [odb::dbNet_create $block clkleaf_net_$::balance_buffers]
      $twin_net setSigType CLOCK
      [$twin findITerm A] connect $input_net
      [$twin findITerm Y] connect $twin_net
      foreach pin $cluster {
        $pin disconnect
        $pin connect $twin_net
      }
      $twin setLocation [expr {$x / $count}] [expr {$y / $count}]
      $twin setPlacementStatus PLACED
      incr added
    }
  }
  puts "balance: split $nets slow leaves with $added twin buffers"
}

# Bring early port registers up to the mean
# Registers on port paths must lie within 30 ps of the mean arrival. A leaf
# that holds port registers and lies early by more than the tolerance gets
# buffers ahead of its driver. Where the leaf's net also feeds tree buffers,
# its registers alone go behind the buffers instead, so that the branch below
# keeps its timing. Late leaves are left, because only the tree above them
# could make them earlier.
proc balance_port_leaves {step tolerance} {
  set ports [port_registers]
  set sum 0.0
  set count 0
  set leaves [dict create]
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(ICG|fakeram)} $cell]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
    set late [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $late}]
    incr count
    set iterm [sta::sta_to_db_pin $pin]
    if {![dict exists $ports [plain_name [$iterm getInst]]]} continue
    dict lappend leaves [[$iterm getNet] getName] [list $late $iterm]
  }
  set mean [expr {$sum / $count}]
  set block [ord::get_db_block]
  set added 0
  dict for {name items} $leaves {
    set times [lmap item $items {lindex $item 0}]
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set short [expr {$mean - $leaf_mean}]
    if {$short <= $tolerance} continue
    set buffers [expr {max(1, int(floor($short / $step + 0.5)))}]
    set net [$block findNet $name]
    set feeds_tree 0
    set registers {}
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      if {[is_register [$pin getInst]] || [[[$pin getInst] getMaster] isBlock]} {
        lappend registers $pin
      } else {
        set feeds_tree 1
      }
    }
    if {$feeds_tree} {
      incr ::balance_buffers
      insert_buffer -buffer_cell $::balance_cell -load_pins [lmap pin $registers {sta_pin $pin}] \
        -buffer_name clkbalance_$::balance_buffers -net_name clkbalance_net_$::balance_buffers
      set entry [[[[lindex $registers 0] getNet] getFirstOutput] getInst]
      set entry [$entry findITerm A]
      if {$buffers > 1} { delay_pin $entry [expr {$buffers - 1}] $name }
    } else {
      foreach pin [[[$net getFirstOutput] getInst] getITerms] {
        if {[$pin isInputSignal]} { delay_pin $pin $buffers $name }
      }
    }
    incr added $buffers
  }
  puts [format "balance: port leaves brought to within %.0f ps of the mean (%.1f ps) with %d buffers" \
    $tolerance $mean $added]
}
