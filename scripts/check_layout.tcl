# Layout figures and layer rules

# CHECK_LAYOUT_ARGS holds the database and, for a placed one, --placed,
# because openroad passes no arguments to its command file.
set failures 0
proc note {text} { puts "check_layout: $text" }
proc pass {what} { note "ok    $what" }
proc fail {what} { note "FAIL  $what" ; incr ::failures }
proc finish {} {
  if {$::failures} {
    note "$::failures items failed"
    note "FAIL"
    exit 1
  }
  note "PASS"
  exit 0
}

if {![info exists ::env(CHECK_LAYOUT_ARGS)]} {
  fail "no CHECK_LAYOUT_ARGS (database and optional --placed)"
  finish
}
set placed_only 0
set odb ""
foreach word $::env(CHECK_LAYOUT_ARGS) {
  if {$word eq "--placed"} {
    set placed_only 1
  } elseif {$odb eq ""} {
    set odb $word
  } else {
    fail "unexpected argument $word"
    finish
  }
}
if {$odb eq "" || ![file exists $odb]} {
  fail "no database '$odb'"
  finish
}
note "reading $odb[expr {$placed_only ? ", as a placed database" : ""}]"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Outline and rows
set die [$block getDieArea]
set core [$block getCoreArea]
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "no rows"
  finish
}
set row_height [[[lindex $rows 0] getSite] getHeight]
note [format "die %.3f x %.3f um, aspect %.4f" [um [$die dx]] [um [$die dy]] [expr {[$die dx] / double([$die dy])}]]
note [format "core %.3f x %.3f um, aspect %.4f" [um [$core dx]] [um [$core dy]] [expr {[$core dx] / double([$core dy])}]]
set off [expr {abs([$die dx] - 2 * [$die dy]) / 2.0}]
if {$off <= $row_height} {
  pass [format "die height is within one row (%.3f um) of half its width, off by %.3f um" [um $row_height] [um $off]]
} else {
  fail [format "die height is %.3f um from half its width, over one row (%.3f um)" [um $off] [um $row_height]]
}

# Utilization of cells and macros over the core
# Taps, fillers and decaps are left out, so the figure stays comparable from
# placement to the filled layout.
set cell_area 0
set macro_area 0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {WELLTAP|SPACER|ENDCAP|DECAP} [$master getType]] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
note [format "%d cells %.1f um2, %d macros %.1f um2, core %.1f um2" $cells [expr {$cell_area / $dbu / $dbu}] \
        $macros [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
note [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if {$cells == 0} { fail "no standard cells" }

# Signal pins on M4 to M6
set pins 0
set wrong_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  set boxes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr boxes
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M4 M5 M6}} {
        incr wrong_pins
        if {$wrong_pins <= 5} { note "pin [$bterm getName] on $layer" }
      }
    }
  }
  if {$boxes == 0} {
    incr wrong_pins
    note "pin [$bterm getName] has no shape"
  }
}
if {$pins == 0} {
  fail "no signal pins"
} elseif {$wrong_pins == 0} {
  pass "$pins signal pins, every one on M4 to M6"
} else {
  fail "$wrong_pins of $pins signal pins off M4 to M6 or without a shape"
}

# Supply straps on M9
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  incr supplies
  set m9 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} { incr m9 }
    }
  }
  if {$m9 > 0} {
    pass "supply [$net getName] has $m9 shapes on M9"
  } else {
    fail "supply [$net getName] has no shape on M9"
  }
}
if {$supplies < 2} { fail "$supplies supply nets, expected VDD and VSS" }

# Signal and clock wiring up to M7
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set routed 0
set open_nets 0
set high_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set high 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? [[$box getTechVia] getTopLayer] : [$box getTechLayer]}]
      if {[$layer getRoutingLevel] > $top_level} { set high [$layer getName] }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr open_nets }
  } else {
    incr routed
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        set layer [$decoder getLayer]
      }
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { set high [$layer getName] }
    }
  }
  if {$high ne "0"} {
    incr high_nets
    if {$high_nets <= 5} { note "net [$net getName] reaches $high" }
  }
}
if {$high_nets > 0} {
  fail "$high_nets signal or clock nets have wires or vias above M7"
} elseif {$routed > 0} {
  pass "$routed routed signal and clock nets, none above M7"
}
if {$routed == 0} {
  if {$placed_only} {
    note "wiring: not routed, not checked on a placed database"
  } else {
    fail "wiring: not routed"
  }
} elseif {$open_nets > 0} {
  if {$placed_only} {
    note "wiring: $open_nets nets not routed, not checked on a placed database"
  } else {
    fail "wiring: $open_nets nets not routed"
  }
}

finish
