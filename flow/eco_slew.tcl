# Upsize the drivers of nets whose pins still come near the slew limit
# repair_design leaves some nets alone: in the run of commit 4531bb5 the
# test_mode inverter _062697_ (INVx1, held constant by case analysis in both
# modes) drove 7 loads over 60 um at 324 ps against the 320 ps limit at SS.
# This step reads the slew of every pin at the current parasitics and gives
# the driver of each net whose worst pin lies within the margin of the limit
# the smallest cell of its family with at least twice the drive, in the same
# Vt. A driver without a larger size keeps the nearer half of its loads, and
# the farther half moves to a new buffer. In the run of commit 0ffe29b a BUFx4
# put after such a driver (a BUFx24 on scan_en) took all of its 60-odd loads
# and left 89 pins at up to 439 ps.

# Drive strength from a cell name, as a number: INVx1 1, NOR2x1p5 1.5,
# HB1xp67 0.67. Returns the family and the strength, or an error.
proc cell_drive {name} {
  if {![regexp {^(.+?)x(\d*)(?:p(\d+))?(f?)_ASAP7_75t_(L|R|SL)$} $name -> family whole frac fast vt]} {
    error "eco: cell name $name has no drive strength"
  }
  if {$whole eq ""} { set whole 0 }
  set drive [expr {$frac eq "" ? double($whole) : double("$whole.$frac")}]
  return [list $family $drive $fast $vt]
}

# Larger usable cells of the family of a master, in the same Vt, smallest
# first
proc larger_cells {master_name dont_use} {
  lassign [cell_drive $master_name] family drive fast vt
  set found {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_${vt}] {
    set name [get_name $cell]
    if {[catch {cell_drive $name} info]} continue
    lassign $info other_family other_drive
    if {$other_family ne $family || $other_drive <= $drive} continue
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $name]} { set barred 1 }
    }
    if {$barred} continue
    lappend found [list $name $other_drive]
  }
  return [lsort -unique -real -index 1 $found]
}

# Driver instances of the nets with a pin within margin_percent of the limit
proc slew_near_limit_drivers {limit margin_percent} {
  set threshold [expr {$limit * (1.0 - $margin_percent / 100.0)}]
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" } { error "eco: no slew on [get_full_name $pin]" }
    if {$slew <= $threshold} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      dict set drivers [get_full_name $inst] [list $inst $net [get_full_name $pin] $slew]
    }
  }
  return $drivers
}

# Timer pins of the farther half of a net's loads, by distance from its driver
proc farther_loads {inst sta_net} {
  lassign [$inst getLocation] origin_x origin_y
  set loads {}
  foreach pin [get_pins -of_objects $sta_net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "eco: no place for [get_full_name $pin]" }
    lappend loads [list $pin [expr {abs($x - $origin_x) + abs($y - $origin_y)}]]
  }
  if {[llength $loads] < 2} { error "eco: fewer than two loads on [get_full_name $sta_net] to split" }
  set far {}
  foreach load [lrange [lsort -real -index 1 $loads] [expr {[llength $loads] / 2}] end] {
    lappend far [lindex $load 0]
  }
  return $far
}

# Upsize or buffer each such driver. Clock nets are left to the tree and
# reported. Returns the number of drivers changed.
proc upsize_slew_drivers {limit margin_percent dont_use buffer_cell} {
  set changed 0
  dict for {name info} [slew_near_limit_drivers $limit $margin_percent] {
    lassign $info sta_inst sta_net pin slew
    # Names with brackets differ between the timer and the database, so the
    # objects are converted rather than looked up by name.
    set inst [sta::sta_to_db_inst $sta_inst]
    set net [sta::sta_to_db_net $sta_net]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      puts "eco: slew $slew ps at $pin left: driver $name ($master) is on a clock net or held"
      continue
    }
    set larger [larger_cells $master $dont_use]
    set target ""
    lassign [cell_drive $master] family drive
    foreach candidate $larger {
      lassign $candidate cell cell_drive
      set target $cell
      if {$cell_drive >= 2.0 * $drive} break
    }
    if {$target ne ""} {
      replace_cell $sta_inst $target
      puts "eco: slew $slew ps at $pin: $name $master -> $target"
    } else {
      set far [farther_loads $inst $sta_net]
      insert_buffer -buffer_cell $buffer_cell -load_pins $far \
        -buffer_name eco_slew_$changed -net_name eco_slew_net_$changed
      puts "eco: slew $slew ps at $pin: $name ($master, no larger size) split, [llength $far] loads to a buffer"
    }
    incr changed
  }
  return $changed
}
