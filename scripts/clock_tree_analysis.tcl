# Clock tree analysis at one corner

source $::env(FBC_ROOT)/flow/setup.tcl
set corner $::env(CORNER)
set odb $::env(ANALYSIS_ODB)
set spef $::env(ANALYSIS_SPEF)
set sdc $::env(FBC_ROOT)/constraints/fbc_func.sdc

proc fail {message} {
  puts "analysis: FAIL $message"
  exit 1
}

proc say {message} {
  puts "analysis $::corner: $message"
  flush stdout
}

foreach file [list $odb $spef $sdc] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# Load one corner only, as sign-off does
read_corner_libraries $corner
say "reading $odb"
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $odb" }
set dbu [$block getDbUnitsPerMicron]

# Read the extracted parasitics with the divider the file names
say "reading $spef"
if {[catch {exec grep -m1 {^\*DIVIDER} $spef} line]} { set line "none found" }
if {![regexp {^\*DIVIDER (\S)$} $line -> divider]} { fail "cannot parse the DIVIDER line of $spef: $line" }
sta::set_path_divider $divider
if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }
sta::set_path_divider /

# Functional constraints with propagated clocks and scan_en held at 0
set ::clock_tree_built 1
read_sdc $sdc

# Check the parasitics cover every driver
sta::redirect_string_begin
report_parasitic_annotation
set report [sta::redirect_string_end]
if {![regexp -line {^Found (\d+) unannotated drivers\.$} $report -> unannotated] ||
    ![regexp -line {^Found (\d+) partially unannotated drivers\.$} $report -> partial]} {
  fail "cannot parse the parasitic annotation report: $report"
}
if {$unannotated || $partial} {
  fail "$spef leaves $unannotated drivers unannotated and $partial partially annotated"
}
say "parasitics annotate every driver"

# Timing pin of a database pin
# Database names escape the brackets of the flat names, the timer's do not.
proc plain {name} { string map {"\\" ""} $name }

proc sta_pin {inst terminal} {
  set name "[plain [$inst getName]]/$terminal"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { fail "no timing pin $name" }
  return $pin
}

# Early and late rising arrival of a pin, in ps
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

# Minimum, median, 90th percentile, maximum and mean of a list
proc summary {values} {
  if {![llength $values]} { return [list - - - - -] }
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set median [lindex $sorted [expr {int(ceil(0.5 * $count)) - 1}]]
  set p90 [lindex $sorted [expr {int(ceil(0.9 * $count)) - 1}]]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / double($count)}]
  return [list [lindex $sorted 0] $median $p90 [lindex $sorted end] $mean]
}

proc is_gate {inst} { string match ICG* [[$inst getMaster] getName] }

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![string match ICG* [$master getName]]}
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

# Hold cells of the tree stage, the input delays and the ECO
proc is_hold {inst} { regexp {^(hold|eco_hold_)} [$inst getName] }

# Clock pins of the clk registers and SRAMs
say "timing the clock network"
set registers [dict create]
set srams [dict create]
set other_clock 0
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $cell]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
    incr other_clock
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]
  if {[string match fakeram* $cell]} {
    dict set srams $name [list $iterm $pin]
  } else {
    dict set registers $name [list $iterm $pin]
  }
}
if {![dict size $registers]} { fail "no register is clocked by clk" }
if {![dict size $srams]} { fail "no SRAM is clocked by clk" }
say "[dict size $registers] clk registers, [dict size $srams] SRAMs, $other_clock clock pins on other clocks"

# Clock path of every sink as driver instances from the root
# A path is kept per net, so each branch is walked once.
set root_net ""
foreach bterm [$block getBTerms] {
  if {[$bterm getName] eq "clk"} { set root_net [$bterm getNet] }
}
if {$root_net eq ""} { fail "no clk port" }
set net_paths [dict create [$root_net getName] {}]

proc net_path {net} {
  set name [$net getName]
  if {[dict exists $::net_paths $name]} { return [dict get $::net_paths $name] }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { fail "clock net $name has no driver and is not the clk port's" }
  set inst [$driver getInst]
  set input [expr {[is_gate $inst] ? "CLK" : "A"}]
  if {![is_buffer $inst] && ![is_gate $inst]} { fail "clock net $name is driven by [$inst getName], neither buffer nor gate" }
  set path [concat [net_path [[$inst findITerm $input] getNet]] [list $inst]]
  dict set ::net_paths $name $path
  return $path
}

set sink_paths [dict create]
dict for {name entry} [dict merge $registers $srams] {
  dict set sink_paths $name [net_path [[lindex $entry 0] getNet]]
}

# Kind of each clock path instance
proc kind {inst} {
  set name [$inst getName]
  if {[is_gate $inst]} { return gate }
  foreach {pattern label} {clkbalance_* balance clkleaf_clk_* tree_leaf clkleaf_ring_clk_* tree_leaf \
                             clkleaf_* leaf_twin clkbuf_sram_* sram_buffer clksram_* sram_buffer \
                             delaybuf_* delay clkbuf_leaf_* tree_leaf clkbuf_* tree clkroot_* tree clknode_* tree \
                             clkstage_* stage} {
    if {[string match $pattern $name]} { return $label }
  }
  return other
}

set kinds {tree stage tree_leaf delay leaf_twin balance sram_buffer gate other}
set counts [dict create]
foreach kind [concat $kinds depth] { dict set counts $kind {} }
dict for {name entry} $registers {
  set tally [dict create]
  foreach kind $kinds { dict set tally $kind 0 }
  set path [dict get $sink_paths $name]
  foreach inst $path { dict incr tally [kind $inst] }
  dict for {kind count} $tally { dict lappend counts $kind $count }
  dict lappend counts depth [llength $path]
}
say "clock path levels over [dict size $registers] registers (min / median / p90 / max / mean)"
foreach kind [concat $kinds depth] {
  lassign [summary [dict get $counts $kind]] low median p90 high mean
  say [format "  levels %-12s %3d %3d %3d %3d %6.2f" $kind $low $median $p90 $high $mean]
}

# Insertion at the register clock pins
set insertion [dict create]
dict for {name entry} $registers {
  lassign [arrivals [lindex $entry 1]] early late
  dict set insertion $name [expr {($early + $late) / 2}]
}
lassign [summary [dict values $insertion]] low median p90 high mean
say [format "insertion clk: mean %.1f ps, min %.1f, median %.1f, max %.1f (mean of early and late)" \
  $mean $low $median $high]
dict for {name entry} $srams {
  lassign [arrivals [lindex $entry 1]] early late
  say [format "insertion SRAM %s: %.1f ps, %d levels" [plain $name] [expr {($early + $late) / 2}] \
    [llength [dict get $sink_paths $name]]]
}

# Arrival at the output of a clock path instance, cached
set output_arrivals [dict create]
proc output_arrivals {inst} {
  set name [$inst getName]
  if {![dict exists $::output_arrivals $name]} {
    dict set ::output_arrivals $name [arrivals [sta_pin $inst [expr {[is_gate $inst] ? "GCLK" : "Y"}]]]
  }
  return [dict get $::output_arrivals $name]
}

# Insertion by kind of level and by gates on the path
# Each level is charged with its arrival less the previous level's, so the
# wire it drives is counted with it, and the last wire with the leaf.
say "insertion by kind of level, mean ps over the registers with 0, 1 and 2 gates on the path"
set by_gates [dict create]
dict for {name entry} $registers {
  set path [dict get $sink_paths $name]
  set gates_on_path 0
  set previous 0.0
  set charged [dict create]
  foreach inst $path {
    lassign [output_arrivals $inst] early late
    set time [expr {($early + $late) / 2}]
    dict set charged $inst [expr {$time - $previous}]
    set previous $time
    if {[is_gate $inst]} { incr gates_on_path }
  }
  set leaf [lindex $path end]
  dict set charged $leaf [expr {[dict get $charged $leaf] + [dict get $insertion $name] - $previous}]
  foreach key [list $gates_on_path all] {
    dict update by_gates $key tally {
      if {![info exists tally]} { set tally [dict create registers 0 depth 0 insertion 0.0] }
      dict incr tally registers
      dict incr tally depth [llength $path]
      dict set tally insertion [expr {[dict get $tally insertion] + [dict get $insertion $name]}]
      dict for {inst time} $charged {
        set kind [kind $inst]
        if {![dict exists $tally $kind]} { dict set tally $kind 0.0 }
        dict set tally $kind [expr {[dict get $tally $kind] + $time}]
      }
    }
  }
}
foreach gates_on_path [concat [lsort [lsearch -all -inline -not [dict keys $by_gates] all]] all] {
  set tally [dict get $by_gates $gates_on_path]
  set count [dict get $tally registers]
  set parts {}
  foreach kind $kinds {
    if {[dict exists $tally $kind]} { lappend parts [format "%s %.1f" $kind [expr {[dict get $tally $kind] / $count}]] }
  }
  say [format "  %s gates: %5d registers, %.1f levels, insertion %.1f ps: %s" $gates_on_path $count \
    [expr {double([dict get $tally depth]) / $count}] [expr {[dict get $tally insertion] / $count}] [join $parts ", "]]
}

# Typical deepest path
# Among the deepest registers, the one at the median arrival is shown.
set deepest [tcl::mathfunc::max {*}[dict get $counts depth]]
set candidates {}
dict for {name entry} $registers {
  if {[llength [dict get $sink_paths $name]] == $deepest} {
    lappend candidates [list $name [dict get $insertion $name]]
  }
}
set candidates [lsort -real -index 1 $candidates]
set typical [lindex $candidates [expr {([llength $candidates] - 1) / 2}] 0]
say "deepest path: $deepest levels at [llength $candidates] registers, shown for [plain $typical]"
set level 0
foreach inst [dict get $sink_paths $typical] {
  incr level
  lassign [output_arrivals $inst] early late
  say [format "  level %2d %-44s %-20s %-11s %6.1f ps" $level [plain [$inst getName]] \
    [[$inst getMaster] getName] [kind $inst] [expr {($early + $late) / 2}]]
}
say [format "  pin      %-44s %-20s %-11s %6.1f ps" "[plain $typical]/CLK" \
  [[[$block findInst $typical] getMaster] getName] register [dict get $insertion $typical]]

# Branch of every sink: its nearest clock gate, or the root
proc branch {path} {
  set nearest root
  foreach inst $path {
    if {[is_gate $inst]} { set nearest [$inst getName] }
  }
  return $nearest
}

# Gate placement against the centroid of its registers
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]
}

set members [dict create]
dict for {name entry} $registers {
  dict lappend members [branch [dict get $sink_paths $name]] $name
}
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} { lappend gates $inst }
}
set distances {lane {} other {}}
set worst {lane {} other {}}
set empty 0
foreach gate $gates {
  set name [$gate getName]
  set group [expr {[string match *u_clock_gate.u_icg* $name] ? "lane" : "other"}]
  if {![dict exists $members $name]} {
    incr empty
    continue
  }
  set x 0.0
  set y 0.0
  foreach register [dict get $members $name] {
    lassign [centre [$block findInst $register]] register_x register_y
    set x [expr {$x + $register_x}]
    set y [expr {$y + $register_y}]
  }
  set count [llength [dict get $members $name]]
  lassign [centre $gate] gate_x gate_y
  set distance [expr {(abs($gate_x - $x / $count) + abs($gate_y - $y / $count)) / 2.0 / $dbu}]
  dict lappend distances $group $distance
  dict lappend worst $group [list $distance [plain $name] $count]
}
say "[llength $gates] clock gates, $empty clocking no register directly"
foreach group {lane other} {
  if {![llength [dict get $distances $group]]} { fail "gate to centroid: no $group gate has registers directly below" }
  lassign [summary [dict get $distances $group]] low median p90 high mean
  say [format "gate to centroid, %s gates: %d, min %.1f um, median %.1f, p90 %.1f, max %.1f, mean %.1f" \
    $group [llength [dict get $distances $group]] $low $median $p90 $high $mean]
  foreach item [lrange [lsort -real -decreasing -index 0 [dict get $worst $group]] 0 9] {
    say [format "  %-8.1f um %-44s %4d registers" {*}$item]
  }
}

# Hold buffer chains
# Each chain is followed through buffers of any name to the pins that
# end it. A register or SRAM pin found so is a direct endpoint. Logic
# pins are followed on through the logic to the endpoints behind it.
# Pins at the end of a chain of buffers
proc buffered_sinks {net} {
  set sinks {}
  set queue [list $net]
  set nets [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      if {[is_buffer [$pin getInst]]} {
        lappend queue [[[$pin getInst] findITerm Y] getNet]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

set holds 0
set direct [dict create]
set logic_pins [dict create]
set fed [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr holds
  set labels [dict create]
  foreach pin [buffered_sinks [[$inst findITerm Y] getNet]] {
    set sink [$pin getInst]
    if {[[$sink getMaster] isBlock]} {
      dict set labels SRAM 1
    } elseif {[is_gate $sink]} {
      dict set labels gate 1
    } elseif {[is_register $sink]} {
      dict set labels [[$pin getMTerm] getName] 1
    } else {
      dict set labels logic 1
      dict set logic_pins $pin 1
      continue
    }
    dict set direct $pin 1
  }
  dict incr fed [expr {[dict size $labels] == 1 ? [dict keys $labels] : "mixed"}]
}
if {!$holds} { fail "no hold buffers in the database" }
say "$holds hold buffers, [dict size $direct] endpoints behind them through buffers, [dict size $logic_pins] logic pins"

# Count hold buffers by the pins they feed through buffers
dict for {label count} $fed {
  say "  hold buffers feeding $label: $count"
}

set behind [dict create]
set visited [dict create]
set queue [lmap pin [dict keys $logic_pins] {$pin getInst}]
while {[llength $queue]} {
  set queue [lassign $queue inst]
  if {[dict exists $visited $inst]} continue
  dict set visited $inst 1
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach pin [[$output getNet] getITerms] {
      if {![$pin isInputSignal]} continue
      set sink [$pin getInst]
      if {[is_register $sink] || [[$sink getMaster] isBlock] || [is_gate $sink]} {
        if {![dict exists $direct $pin]} { dict set behind $pin 1 }
      } else {
        lappend queue $sink
      }
    }
  }
}
say "[dict size $behind] further endpoints behind logic"

# Launch of an endpoint
# Through buffers only, the launching register is found in the database.
# Otherwise it is the start of the worst hold path at this corner.
proc launch {pin} {
  set holds_only 1
  set net [$pin getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list port "" 0] }
    set inst [$driver getInst]
    if {![is_buffer $inst]} break
    if {![is_hold $inst]} { set holds_only 0 }
    set net [[$inst findITerm A] getNet]
  }
  if {[is_register $inst] || [[$inst getMaster] isBlock]} {
    return [list register $inst $holds_only [[$driver getMTerm] getName]]
  }
  set name "[plain [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
  set ends [find_timing_paths -path_delay min -to [sta::find_pin $name] -group_path_count 1]
  if {![llength $ends]} { return [list unresolved "" 0] }
  set start [get_property [lindex $ends 0] startpoint]
  if {[$start is_top_level_port]} { return [list port "" 0] }
  return [list register [[sta::sta_to_db_pin $start] getInst] 0 logic]
}

proc sink_arrivals {name} {
  if {[dict exists $::registers $name]} { return [arrivals [lindex [dict get $::registers $name] 1]] }
  return [arrivals [lindex [dict get $::srams $name] 1]]
}

# Original gate above a sink, or the root
# The tree names each clone after its gate and a count (_119527__1007), and
# an SRAM's clone after its gate, _sram and an index.
proc gate_of {path} {
  set gate root
  foreach inst $path {
    if {![is_gate $inst]} continue
    set name [$inst getName]
    if {![regexp {^(.+)_[0-9]+$} $name -> gate]} { fail "cannot parse clock gate $name as a clone of its gate" }
    regsub {_sram$} $gate {} gate
  }
  return $gate
}

# Where two clock paths part
# Below the root and its nodes, a register has a stage cell and a leaf cell,
# each a buffer or a gate clone, and an SRAM has one cell of its own.
# Balancing buffers go with the leaf that they delay.
proc relation {common capture_path launch_path} {
  set capture_rest [lmap inst [lrange $capture_path $common end] {kind $inst}]
  set launch_rest [lmap inst [lrange $launch_path $common end] {kind $inst}]
  if {[lsearch -not -exact [concat $capture_rest $launch_rest] balance] < 0} { return same_leaf }
  if {!$common} { return upper }
  if {[kind [lindex $capture_path [expr {$common - 1}]]] ne "tree"} { return same_stage }
  if {"tree" ni $capture_rest || "tree" ni $launch_rest} { return same_node }
  return upper
}

# Common path of each launch and capture pair
# Separate ps are the capture's late and the launch's early arrival, each
# less the arrival at the output of the last instance the two paths share.
say "tracing launch and capture clock paths"
set root_pin [sta::find_pin clk]
if {$root_pin eq "NULL" || $root_pin eq ""} { fail "no timing pin for the clk port" }
set root_arrivals [arrivals $root_pin]
say [format "clk port arrival %.1f / %.1f ps" {*}$root_arrivals]
set groups {scan_hop data data_behind_logic sram scan_enable gate_enable}
set tallies [dict create]
foreach group $groups {
  dict set tallies $group [dict create pairs 0 levels {} common_ps {} separate {} same_leaf 0 same_stage 0 \
    same_node 0 upper 0 other_gates 0 port 0 other_clock 0 unresolved 0]
}
set done 0
foreach {pins origin} [list [dict keys $direct] direct [dict keys $behind] behind] {
  foreach pin $pins {
    if {[incr done] % 2000 == 0} { say "  $done endpoints traced" }
    set capture [$pin getInst]
    set terminal [[$pin getMTerm] getName]
    lassign [launch $pin] source launcher holds_only output
    if {[[$capture getMaster] isBlock]} {
      set group sram
    } elseif {[is_gate $capture]} {
      set group gate_enable
    } elseif {$terminal eq "SI" && $source eq "register" && $output eq "QN" && $holds_only} {
      set group scan_hop
    } elseif {$terminal eq "SE"} {
      set group scan_enable
    } elseif {$origin eq "direct" && $output ne "logic"} {
      set group data
    } else {
      set group data_behind_logic
    }
    if {$source ne "register"} {
      dict with tallies $group { incr [expr {$source eq "port" ? "port" : "unresolved"}] }
      continue
    }
    set capture_name [$capture getName]
    set launch_name [$launcher getName]
    if {[is_gate $capture] || ![dict exists $sink_paths $capture_name] || ![dict exists $sink_paths $launch_name]} {
      dict with tallies $group { incr other_clock }
      continue
    }
    set capture_path [dict get $sink_paths $capture_name]
    set launch_path [dict get $sink_paths $launch_name]
    set common 0
    foreach a $capture_path b $launch_path {
      if {$a ne $b || $a eq ""} break
      incr common
    }
    if {$common} {
      lassign [output_arrivals [lindex $capture_path [expr {$common - 1}]]] common_early common_late
    } else {
      lassign $root_arrivals common_early common_late
    }
    lassign [sink_arrivals $capture_name] capture_early capture_late
    lassign [sink_arrivals $launch_name] launch_early launch_late
    set apart [expr {$capture_late - $common_late + $launch_early - $common_early}]
    set relation [relation $common $capture_path $launch_path]
    set other_gate [expr {[gate_of $capture_path] ne [gate_of $launch_path]}]
    dict with tallies $group {
      incr pairs
      incr $relation
      incr other_gates $other_gate
      lappend levels $common
      lappend common_ps $common_late
      lappend separate $apart
    }
  }
}

say "hold endpoints by cause, clk to clk (levels and ps as median; separate median / p90)"
say [format "  %-18s %6s %6s %6s %8s %8s %10s %10s %10s %10s %10s %6s %6s" group pairs levels common \
  separate p90 same_leaf same_stage same_node upper other_gate ports other]
set total_pairs 0
dict for {group tally} $tallies {
  dict with tally {
    incr total_pairs $pairs
    lassign [summary $levels] - median_levels
    lassign [summary $common_ps] - median_common
    lassign [summary $separate] - median_separate p90_separate
    set other_share [expr {$pairs ? 100.0 * $other_gates / $pairs : 0}]
    say [format "  %-18s %6d %6s %6s %8s %8s %10d %10d %10d %10d %9.1f%% %6d %6d" $group $pairs \
      [expr {$pairs ? $median_levels : "-"}] [expr {$pairs ? [format %.1f $median_common] : "-"}] \
      [expr {$pairs ? [format %.1f $median_separate] : "-"}] [expr {$pairs ? [format %.1f $p90_separate] : "-"}] \
      $same_leaf $same_stage $same_node $upper $other_share $port [expr {$other_clock + $unresolved}]]
  }
}
if {!$total_pairs} { fail "hold endpoints by cause: no endpoint has its launch and capture on clk" }
say "done"
