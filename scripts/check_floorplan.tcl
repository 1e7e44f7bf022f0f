# Floorplan and scan check

set root [expr {[info exists ::env(FBC_ROOT)] ? $::env(FBC_ROOT) : [pwd]}]
set failures 0

proc note {text} { puts "check_floorplan: $text" }
proc pass {what} { note "ok    $what" }
proc fail {what} { note "FAIL  $what" ; incr ::failures }
proc expect {condition what} {
  if {[uplevel 1 [list expr $condition]]} { pass $what } else { fail $what }
}

# Read a value that a flow script sets, or stop
proc setting {file pattern} {
  set handle [open $::root/$file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    error "no value for '$pattern' in $file"
  }
  note "read $file: $value"
  return $value
}

proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# Taps, fillers and other cells without logic
proc physical_only {master} {
  return [regexp {WELLTAP|SPACER|ENDCAP|DECAP} [$master getType]]
}

proc lane_of {name} {
  if {![regexp {g_lane\\?[\[.]([0-9]+)} $name -> lane]} { error "no lane number in $name" }
  return $lane
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside {x y box} {
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

source $::env(FBC_ROOT)/flow/trace.tcl

# Port or register reached backwards from a net through buffers, inverters
# and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Whether a net reaches a port through buffers and inverters
proc reaches_port {net name depth} {
  foreach port [$net getBTerms] {
    if {[$port getName] eq $name} { return 1 }
  }
  if {$depth == 0} { return 0 }
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[[$inst getMaster] isSequential]} continue
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
    if {[llength $inputs] != 1 || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} continue
    if {[reaches_port [[lindex $outputs 0] getNet] $name [expr {$depth - 1}]]} { return 1 }
  }
  return 0
}

if {[catch {
  if {![info exists ::env(FLOORPLAN_ODB)]} { error "set FLOORPLAN_ODB to the placed database" }
  note "reading $::env(FLOORPLAN_ODB)"
  read_db $::env(FLOORPLAN_ODB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Flow settings
  set keep_out [setting flow/floorplan.tcl {^set keep_out ([0-9.]+)$}]
  set signal_layers [setting flow/setup.tcl {set_routing_layers -signal (M[0-9]-M[0-9])}]
  set clock_layers [setting flow/setup.tcl {set_routing_layers .*-clock (M[0-9]-M[0-9])}]
  set clock_chains [setting flow/scan_common.tcl {^set clock_chains ([0-9]+)$}]
  set max_chain [setting flow/scan_common.tcl {^set max_chain ([0-9]+)$}]
  expect {$keep_out >= 4.5} "SRAM pin edges keep $keep_out um free"
  foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] bottom top
    expect {[string range $top 1 end] <= 7 && [string range $bottom 1 end] >= 1} "routing layers $range within M1 to M7"
  }
  expect {$clock_chains + 1 == 16} "flow stitches [expr {$clock_chains + 1}] chains"
  expect {$max_chain <= 1000} "flow limits chains to $max_chain flops"

  # Outline
  note [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
  expect {[$die dx] == 2 * [$die dy]} "die exactly twice as wide as tall"
  # The frozen outline (specification, Floorplan)
  expect {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == [dbu 248.94] && [$die yMax] == [dbu 124.47]} \
    "die is the frozen 248.940 x 124.470 um"
  expect {[$core xMin] == [dbu 2.16] && [$core yMin] == [dbu 2.16] && [$core xMax] == [dbu 246.78] && [$core yMax] == [dbu 122.31]} \
    "core is the frozen 244.620 x 120.150 um at (2.160, 2.160)"
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![physical_only $master]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  note [format "placed utilization %.1f%% (cells %.1f um2, SRAMs %.1f um2)" \
    [expr {100 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}] $cell_area $macro_area]

  # Macros
  set line_buffers {}
  set rate_buffers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    switch $master {
      fakeram_256x128 { dict set line_buffers [lane_of [$inst getName]] $inst }
      fakeram_256x64 { dict set rate_buffers [lane_of [$inst getName]] $inst }
      default { fail "unexpected macro $master" }
    }
  }
  set lanes [dict size $line_buffers]
  expect {$lanes >= 3 && $lanes <= 5 && [dict size $rate_buffers] == $lanes} "$lanes line buffers and [dict size $rate_buffers] rate buffers"
  set macros [concat [dict values $line_buffers] [dict values $rate_buffers]]
  set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
    expect {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} "$name inside the core"
    expect {([$box xMin] - [$core xMin]) % $site_width == 0 || [$box xMax] == [$core xMax]} "$name on the site grid or flush east"
    expect {[$box yMin] % round(2.16 * $dbu) == 0} "$name on a row and its pins on M4 tracks"
    foreach other $macros {
      if {$other eq $inst || [$other getId] < [$inst getId]} continue
      set other_box [$other getBBox]
      set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
      expect {!$overlap} "$name clear of [$other getName]"
    }
  }

  # Line buffers, one per lane column from the west, pins to the west, centred
  set previous_x -1
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set inst [dict get $line_buffers $lane]
    set box [$inst getBBox]
    expect {[$inst getOrient] eq "R0"} "line buffer $lane unrotated with pins west ([$inst getOrient])"
    expect {[$box xMin] > $previous_x} "line buffer $lane east of lane [expr {$lane - 1}]"
    set offset [um [expr {abs(([$box yMin] + [$box yMax]) / 2 - $core_middle)}]]
    expect {$offset <= 2.16} [format "line buffer %d centred (%.2f um off)" $lane $offset]
    set previous_x [$box xMax]
  }

  # Rate buffers, two columns at the east edge with pins facing the channel
  set rows [expr {($lanes + 1) / 2}]
  set west_column {}
  set east_column {}
  dict for {lane inst} $rate_buffers {
    if {$lane / $rows == 0} { lappend west_column $inst } else { lappend east_column $inst }
  }
  foreach inst $west_column {
    expect {[$inst getOrient] eq "MY"} "rate buffer [$inst getName] in the west column faces east ([$inst getOrient])"
    expect {[[$inst getBBox] xMin] >= $previous_x} "rate buffer [$inst getName] east of the lanes"
  }
  foreach inst $east_column {
    expect {[$inst getOrient] eq "R0"} "rate buffer [$inst getName] in the east column faces west ([$inst getOrient])"
    expect {[[$inst getBBox] xMax] == [$core xMax]} "rate buffer [$inst getName] flush with the east core edge"
  }
  if {[llength $west_column] && [llength $east_column]} {
    set channel [um [expr {[[[lindex $east_column 0] getBBox] xMin] - [[[lindex $west_column 0] getBBox] xMax]}]]
    expect {$channel >= 2 * $keep_out + 10} [format "merge channel %.1f um wide" $channel]
  }

  # Keep-outs beside the SRAM pin edges
  set blockages [$block getBlockages]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x0 [$box xMax]
      set x1 [expr {$x0 + round($keep_out * $dbu)}]
    } else {
      set x1 [$box xMin]
      set x0 [expr {$x1 - round($keep_out * $dbu)}]
    }
    set covered 0
    foreach blockage $blockages {
      set area [$blockage getBBox]
      if {[$area xMin] <= $x0 && [$area xMax] >= $x1 && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} { set covered 1 }
    }
    expect {$covered} "placement blockage beside the pins of [$inst getName]"
  }

  # Pins
  set sides {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap pin $pins {[[lindex [$pin getBoxes] 0] getTechLayer] getName}]]
      expect {$layers eq "M9"} "supply pins of $name on M9 ($layers)"
      continue
    }
    if {![llength $pins]} { fail "$name has no pin" ; continue }
    set pin_box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] <= [$die xMin]} { set side west } elseif {[$pin_box xMax] >= [$die xMax]} { set side east } \
    elseif {[$pin_box yMax] >= [$die yMax]} { set side north } elseif {[$pin_box yMin] <= [$die yMin]} { set side south } \
    else { set side inside }
    dict set sides $name [list $side $layer $x $y]
  }
  set wrong_side {}
  set wrong_layer {}
  set layers_used {west {} east {}}
  dict for {name place} $sides {
    lassign $place side layer
    switch -regexp -- $name {
      {^(slice_|clk$|rst_n$)} { set want west }
      {^(comp_|ring_|scan_|test_mode$)} { set want east }
      {^ft_in_} { set want north }
      {^ft_out_} { set want south }
      default { set want unknown }
    }
    if {$side ne $want} { lappend wrong_side "$name ($side, want $want)" }
    if {($side in {west east} && $layer ni {M4 M6}) || ($side in {north south} && $layer ne "M5")} {
      lappend wrong_layer "$name ($side $layer)"
    }
    if {$side in {west east}} { dict lappend layers_used $side $layer }
  }
  expect {![llength $wrong_side]} "every pin on its interface's edge [lrange $wrong_side 0 9]"
  expect {![llength $wrong_layer]} "east and west pins on M4 or M6, north and south on M5 [lrange $wrong_layer 0 9]"
  foreach side {west east} {
    set used [dict get $layers_used $side]
    set m4 [llength [lsearch -all $used M4]]
    set m6 [llength [lsearch -all $used M6]]
    expect {abs($m4 - $m6) <= 1} "$side pins alternate between M4 and M6 ($m4 on M4, $m6 on M6)"
  }
  foreach name {clk rst_n} {
    set y [lindex [dict get $sides $name] 3]
    set offset [expr {abs($y - ([$die yMin] + [$die yMax]) / 2) / double([$die dy])}]
    expect {$offset <= 0.05} [format "%s at the west centre (%.1f%% of the height off)" $name [expr {100 * $offset}]]
  }

  # Feedthrough bit i north and south at the same x, spread over the width
  set bits {}
  for {set bit 0} {$bit < 544} {incr bit} {
    set suffix [expr {$bit < 512 ? "data\[$bit\]" : "side\[[expr {$bit - 512}]\]"}]
    lappend bits [list "ft_in_$suffix" "ft_out_$suffix"]
  }
  set misaligned {}
  set xs {}
  foreach pair $bits {
    lassign $pair in out
    set x_in [lindex [dict get $sides $in] 2]
    set x_out [lindex [dict get $sides $out] 2]
    if {$x_in != $x_out} { lappend misaligned $in }
    lappend xs $x_in
  }
  expect {![llength $misaligned]} "feedthrough bits enter and leave at the same x [lrange $misaligned 0 4]"
  set pitch [expr {[$die dx] / 544.0}]
  set uneven 0
  for {set bit 1} {$bit < 544} {incr bit} {
    set step [expr {[lindex $xs $bit] - [lindex $xs [expr {$bit - 1}]]}]
    if {abs($step - $pitch) > 0.048 * $dbu} { incr uneven }
  }
  expect {$uneven == 0} "feedthrough bits evenly spread in bit order ($uneven uneven steps)"
  expect {[lindex $xs 0] - [$die xMin] <= $pitch && [$die xMax] - [lindex $xs end] <= $pitch} "feedthrough spans the full width"

  # Feedthrough bands
  foreach {stage edge} {1 north 2 south} {
    set region [$block findRegion feedthrough_stage$stage]
    if {$region eq "NULL"} { fail "no region feedthrough_stage$stage" ; continue }
    expect {[$region getRegionType] eq "EXCLUSIVE"} "band $stage is an exclusive region"
    set box [lindex [$region getBoundaries] 0]
    expect {[$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} "band $stage spans the core"
    if {$edge eq "north"} {
      expect {[$box yMax] == [$core yMax]} "band $stage along the north edge"
    } else {
      expect {[$box yMin] == [$core yMin]} "band $stage along the south edge"
    }
    set members [[$block findGroup feedthrough_stage$stage] getInsts]
    set named 0
    set outside 0
    foreach inst $members {
      if {[regexp {u_feedthrough} [$inst getName]]} { incr named }
      lassign [centre $inst] x y
      if {![inside $x $y $box]} { incr outside }
    }
    expect {[llength $members] == 544 && $named == 544} "band $stage holds the 544 feedthrough flops ([llength $members])"
    expect {$outside == 0} "band $stage flops placed inside it ($outside outside)"
    set intruders {}
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [physical_only [$inst getMaster]]} continue
      lassign [centre $inst] x y
      if {[inside $x $y $box]} { lappend intruders [$inst getName] }
    }
    expect {![llength $intruders]} "no other logic in band $stage ([llength $intruders] cells: [lrange $intruders 0 4])"
  }

  # Scan flops
  # Spare flops are tied off and stand apart
  set scan_flops {}
  set plain_flops {}
  set spare_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [regexp {^ICG} [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} {
      lappend spare_flops $inst
    } elseif {[regexp {^SDFH} [$master getName]]} {
      lappend scan_flops $inst
    } else {
      lappend plain_flops [$inst getName]
    }
  }
  note "[llength $spare_flops] spare flops, on no chain"
  set bad_plain [lsearch -all -inline -not -regexp $plain_flops {^u_(core|ring)_reset[./]}]
  expect {[llength $plain_flops] == 4 && ![llength $bad_plain]} "only the reset synchronizers' four flops are not scan flops ([llength $plain_flops]: [lrange $bad_plain 0 4])"
  set free_enable 0
  foreach inst $scan_flops {
    if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} { incr free_enable }
  }
  expect {$free_enable == 0} "every scan flop's SE on scan_en ($free_enable not)"
  set free_gates 0
  foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set driver [[[$inst findITerm SE] getNet] getFirstOutput]
    if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} { incr free_gates }
  }
  expect {$free_gates == 0} "no clock gate's test enable tied off ($free_gates)"

  # Chains, traced from each scan input
  set seen [dict create]
  set chains 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last NULL
    while {$net ne "NULL" && $length <= $max_chain + 1} {
      set next NULL
      foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "SI"} { set next [$pin getInst] ; break }
      }
      if {$next eq "NULL"} {
        set single [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
        if {[llength $single] == 1 && [llength [[[lindex $single 0] getInst] getITerms]] <= 4 && ![[[[lindex $single 0] getInst] getMaster] isSequential]} {
          set buffer [[lindex $single 0] getInst]
          set net [[lindex [lmap pin [$buffer getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
          continue
        }
        break
      }
      if {[dict exists $seen $next]} { fail "[$next getName] on two chains" ; break }
      dict set seen $next $chain
      dict set clocks [source_port [[$next findITerm CLK] getNet]] 1
      set last $next
      incr length
      set net [[$next findITerm QN] getNet]
    }
    set ends_at_port [expr {$net ne "NULL" && [reaches_port $net "scan_out\[$chain\]" 8]}]
    set want [expr {$chain < $clock_chains ? "clk" : "ring_clk"}]
    expect {$length > 0 && $length <= $max_chain} "chain $chain has $length flops"
    expect {$ends_at_port} "chain $chain ends at scan_out\[$chain\]"
    expect {[dict keys $clocks] eq $want} "chain $chain clocked by $want ([dict keys $clocks])"
    if {$last ne "NULL"} {
      set source [driving_register [[$last findITerm D] getNet]]
      set first_stage [expr {$source ne "NULL" && [source_port [[$source findITerm CLK] getNet]] ne [source_port [[$last findITerm CLK] getNet]]}]
      expect {!$first_stage} "chain $chain does not end on a synchronizer's first stage"
    }
    if {$length} { incr chains }
  }
  expect {$chains == 16} "16 chains stitched"
  expect {[dict size $seen] == [llength $scan_flops]} "every scan flop on a chain ([dict size $seen] of [llength $scan_flops])"
  set chained_spares [llength [lmap inst $spare_flops {expr {[dict exists $seen $inst] ? $inst : [continue]}}]]
  expect {$chained_spares == 0} "no spare flop on a chain ($chained_spares)"
} message]} {
  fail "could not finish: $message"
}

if {$failures} {
  note "FAIL ($failures failed)"
  exit 1
}
note "PASS"
exit 0
