# Spare cell check

set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/spare_common.tcl

set failures 0
set shown 5
proc note {text} { puts "spares: $text" }
proc pass {text} { note "pass $text" }
proc fail {text} { note "FAIL $text" ; incr ::failures }
proc finish {} {
  if {$::failures} {
    note "$::failures requirements failed"
    note "FAIL"
    exit 1
  }
  note "PASS"
  exit 0
}

# Report a requirement from its list of faults
proc judge {faults what} {
  if {![llength $faults]} {
    pass $what
    return
  }
  fail "$what: [llength $faults] faults"
  foreach fault [lrange $faults 0 [expr {$::shown - 1}]] { note "  $fault" }
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set odb [setting SPARES_ODB ""]
set list_path [setting SPARES_LIST build/fbc/2_3_spares.tsv]
set pins_path [setting SPARES_PINS tests/cases/pins_release_1_2.tsv]
set stage [setting SPARES_STAGE placed]
note "database $odb"
note "list $list_path"
note "pin table $pins_path"
note "stage $stage"
if {$odb eq "" || ![file isfile $odb]} {
  fail "no database '$odb' (SPARES_ODB)"
  finish
}

# Read the stage's list of spares
set listed [dict create]
set list_kinds [dict create]
set list_faults {}
if {![file isfile $list_path] || [catch {open $list_path} list_file]} {
  lappend list_faults "cannot read the list $list_path"
} else {
  set lines [split [string trimright [read $list_file] \n] \n]
  close $list_file
  if {[lindex $lines 0] ne "group\tkind\tname\tmaster\tx\ty\torient"} {
    lappend list_faults "the list's first line is not the column header"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    lassign $fields group kind name master x y orient
    if {[llength $fields] != 7 || ![regexp {^g[0-9]+$} $group] || $kind ni {standard deep}
        || ![string match "$spare_prefix${group}_*" $name] || $master eq ""
        || ![string is double -strict $x] || ![string is double -strict $y]
        || $orient ni {R0 R90 R180 R270 MX MY MXR90 MYR90}} {
      lappend list_faults "line $number of the list is not understood: '$line'"
      continue
    }
    if {[dict exists $listed $name]} {
      lappend list_faults "line $number lists $name again"
      continue
    }
    if {[dict exists $list_kinds $group] && [dict get $list_kinds $group] ne $kind} {
      lappend list_faults "line $number gives $group the kind $kind after [dict get $list_kinds $group]"
    }
    dict set list_kinds $group $kind
    dict set listed $name [list $group $master $x $y $orient]
  }
  if {![dict size $listed]} { lappend list_faults "the list $list_path holds no spares" }
}
judge $list_faults "list of spares read, [dict size $listed] spares"

# Pin table of the database
# Lines are formatted as scripts/pin_table.py writes them from the abstract.
proc decimal {value} { return [format %.3f [expr {$value / double($::dbu)}]] }
proc pin_lines {} {
  set die [$::block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set width [$die dx]
  set height [$die dy]
  set rows [dict create]
  set faults {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set touching {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set left [expr {[$box xMin] - $x0}]
        set bottom [expr {[$box yMin] - $y0}]
        set right [expr {[$box xMax] - $x0}]
        set top [expr {[$box yMax] - $y0}]
        set edges {}
        if {$left == 0} { lappend edges west }
        if {$right == $width} { lappend edges east }
        if {$top == $height} { lappend edges north }
        if {$bottom == 0} { lappend edges south }
        if {[llength $edges]} {
          lappend touching [list [[$box getTechLayer] getName] $left $bottom $right $top $edges]
        }
      }
    }
    if {[llength $touching] != 1} {
      lappend faults "pin $name has [llength $touching] shapes on the outline, not one"
      continue
    }
    lassign [lindex $touching 0] layer left bottom right top edges
    if {[llength $edges] != 1} {
      lappend faults "pin $name touches the [join $edges { and }] edges"
      continue
    }
    dict set rows $name [list [$bterm getIoType] $layer $left $bottom $right $top $edges]
  }

  # Number the pins of each edge from the south or from the west
  set order [dict create]
  foreach edge {west east north south} {
    set axis [expr {$edge in {west east} ? 3 : 2}]
    set places {}
    dict for {name row} $rows {
      if {[lindex $row 6] eq $edge} { lappend places [list [lindex $row $axis] $name] }
    }
    set index 0
    foreach place [lsort -integer -index 0 [lsort -ascii -index 1 $places]] {
      dict set order [lindex $place 1] $index
      incr index
    }
  }

  set lines [list "outline\t[decimal $width]\t[decimal $height]"]
  foreach name [lsort -ascii [dict keys $rows]] {
    lassign [dict get $rows $name] direction layer left bottom right top edge
    lappend lines [join [list $name $direction $layer [decimal $left] [decimal $bottom] \
      [decimal $right] [decimal $top] $edge [dict get $order $name]] \t]
  }
  return [list $lines $faults]
}

# Pins against the table
proc check_pins {} {
  global pins_path
  set pin_faults {}
  set table {}
  set table_lines {}
  if {![file isfile $pins_path] || [catch {open $pins_path} pins_file]} {
    lappend pin_faults "cannot read the pin table $pins_path"
  } else {
    set number 0
    foreach line [split [string trimright [read $pins_file] \n] \n] {
      incr number
      if {[string match #* $line]} continue
      set fields [llength [split $line \t]]
      if {!([llength $table] == 0 && $fields == 3 && [string match outline\t* $line]) && $fields != 9} {
        lappend pin_faults "line $number of the pin table is not understood: '$line'"
      }
      lappend table $line
      lappend table_lines $number
    }
    close $pins_file
    if {[llength $table] < 2} { lappend pin_faults "the pin table $pins_path holds no pins" }
  }
  lassign [pin_lines] database_lines shape_faults
  lappend pin_faults {*}$shape_faults
  note "pins in the database [expr {[llength $database_lines] - 1}]"
  note "pins in the table [expr {max(0, [llength $table] - 1)}]"
  if {[llength $table]} {
    set differences 0
    set count [expr {max([llength $table], [llength $database_lines])}]
    for {set index 0} {$index < $count} {incr index} {
      set expected [lindex $table $index]
      set found [lindex $database_lines $index]
      if {$expected eq $found} continue
      incr differences
      set place [expr {$index < [llength $table_lines] ? "table line [lindex $table_lines $index]" : "after the table's end"}]
      lappend pin_faults "$place: table '[string map {\t { }} $expected]', database '[string map {\t { }} $found]'"
    }
    note "pin lines compared $count"
    note "pin lines that differ $differences"
  }
  judge $pin_faults "outline and pins equal the pin table"
}

note "reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

# Spares of the database by group
set spares {}
set groups [dict create]
foreach inst [$block getInsts] {
  if {![is_spare $inst]} continue
  lappend spares $inst
  if {[catch {spare_group $inst} group]} {
    fail $group
    continue
  }
  dict lappend groups $group $inst
}
if {![llength $spares]} {
  fail "no spares in the database (no instance named $spare_prefix*)"
  check_pins
  finish
}

proc master_name {inst} { return [[$inst getMaster] getName] }
proc group_of {inst} {
  if {[catch {spare_group $inst} group]} { return "" }
  return $group
}
proc is_tie {inst} { return [regexp {^TIE(LO|HI)} [master_name $inst]] }
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc function {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} short
  return $short
}
# Sequential cells other than clock gates, macros and spares
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![regexp {^ICG} [$master getName]] && ![is_spare $inst]}]
}

# Counts by master
set by_master [dict create]
foreach inst $spares { dict incr by_master [master_name $inst] }
note "cells [llength $spares]"
foreach master [lsort [dict keys $by_master]] {
  note "master $master [dict get $by_master $master]"
}
set kind_counts [dict create]
dict for {group kind} $list_kinds { dict incr kind_counts $kind }
note "groups [dict size $groups]"
dict for {kind count} $kind_counts { note "groups $kind $count" }

# Group centres and contents
set centres [dict create]
set contents [dict create]
set content_faults {}
foreach group [lsort [dict keys $groups]] {
  set members [dict get $groups $group]
  set xs 0.0
  set ys 0.0
  set held [dict create]
  set lows 0
  set highs 0
  foreach inst $members {
    lassign [centre $inst] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
    set master [master_name $inst]
    dict incr held $master
    if {[regexp {^TIELO} $master]} { incr lows }
    if {[regexp {^TIEHI} $master]} { incr highs }
  }
  set count [llength $members]
  dict set centres $group [list [expr {$xs / $count}] [expr {$ys / $count}]]
  dict set contents $group $held
  set kind [expr {[dict exists $list_kinds $group] ? [dict get $list_kinds $group] : "unlisted"}]
  lassign [dict get $centres $group] x y
  note [format "group %s %s %d cells, %d low ties, %d high ties, centre (%.2f, %.2f)" \
    $group $kind $count $lows $highs [um $x] [um $y]]
  if {$kind eq "unlisted"} {
    lappend content_faults "$group is not in the list"
    continue
  }
  set expected [spare_cells $kind]
  dict for {master count} $held {
    if {[regexp {^TIE(LO|HI)} $master]} continue
    if {![dict exists $expected $master]} {
      lappend content_faults "$group holds $count $master, which a $kind group does not"
    }
  }
  dict for {master count} $expected {
    set found [expr {[dict exists $held $master] ? [dict get $held $master] : 0}]
    if {$found != $count} { lappend content_faults "$group holds $found $master, a $kind group $count" }
  }
  if {$highs != 1} { lappend content_faults "$group holds $highs high ties, not 1" }
  if {$lows < 1} { lappend content_faults "$group holds no low tie" }
}
set names [lsort [dict keys $groups]]
for {set index 0} {$index < [llength $names]} {incr index} {
  if {[lindex $names $index] ne [format g%02d $index]} {
    lappend content_faults "groups are not numbered from g00 without gaps: [lindex $names $index] is group $index"
    break
  }
}
judge $content_faults "every group holds its kind's cells and its ties"

# List against database
set match_faults {}
set spare_names [dict create]
foreach inst $spares {
  set name [$inst getName]
  dict set spare_names $name 1
  if {![dict exists $listed $name]} {
    lappend match_faults "$name ([master_name $inst]) is not in the list"
  } elseif {[lindex [dict get $listed $name] 1] ne [master_name $inst]} {
    lappend match_faults "$name is [master_name $inst], listed as [lindex [dict get $listed $name] 1]"
  }
}
dict for {name item} $listed {
  if {![dict exists $spare_names $name]} { lappend match_faults "$name ([lindex $item 1]) is listed but not in the database" }
}
judge $match_faults "list and database hold the same spares, [dict size $listed] and [llength $spares]"

# Spares fixed where the stage put them
set fixed_faults {}
set moved_faults {}
set slvt_faults {}
foreach inst $spares {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend fixed_faults "$name is [$inst getPlacementStatus]"
  }
  if {![$inst isDoNotTouch]} { lappend fixed_faults "$name has no dont_touch" }
  if {[regexp {_SL$} [master_name $inst]]} { lappend slvt_faults "$name is [master_name $inst]" }
  if {![dict exists $listed $name]} continue
  lassign [dict get $listed $name] group master x y orient
  set box [$inst getBBox]
  if {[master_name $inst] ne $master || [$box xMin] != round($x * $dbu) || [$box yMin] != round($y * $dbu)
      || [$inst getOrient] ne $orient} {
    lappend moved_faults [format "%s moved: %s at (%.3f, %.3f) %s, listed %s at (%.3f, %.3f) %s" $name \
      [master_name $inst] [um [$box xMin]] [um [$box yMin]] [$inst getOrient] $master $x $y $orient]
  }
}
judge $fixed_faults "every spare is FIRM or LOCKED with dont_touch"
judge $moved_faults "every spare keeps the list's master, place and orientation"
judge $slvt_faults "no spare is SLVT"

# Ties
# Every signal and clock input hangs on a tie net of its own group, and only
# the ties drive anything.
set floating_faults {}
set tie_faults {}
set load_faults {}
set output_faults {}
set tie_nets [dict create]
set inputs 0
foreach inst $spares {
  set name [$inst getName]
  set group [group_of $inst]
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    set net [$pin getNet]
    set pin_name "$name/[$mterm getName]"
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs
      if {$net eq "NULL"} {
        lappend floating_faults "$pin_name is floating"
        continue
      }
      set drivers {}
      foreach other [$net getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} { lappend drivers [$other getInst] }
      }
      if {[llength $drivers] != 1 || ![is_spare [lindex $drivers 0]] || ![is_tie [lindex $drivers 0]]
          || [group_of [lindex $drivers 0]] ne $group} {
        lappend tie_faults "$pin_name is on [$net getName], driven by [llength $drivers] cells\
          ([join [lmap driver $drivers {$driver getName}] {, }]), not by a tie of $group"
      }
    } elseif {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      if {[is_tie $inst]} {
        dict set tie_nets [$net getName] [list $net $group]
      } else {
        lappend output_faults "$pin_name drives [$net getName]"
      }
    }
  }
}
set loads_most 0
dict for {net_name item} $tie_nets {
  lassign $item net group
  set loads 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} continue
    incr loads
    if {![is_spare $inst] || [group_of $inst] ne $group} {
      lappend tie_faults "$net_name of $group reaches [$inst getName]/[[$pin getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] { lappend tie_faults "$net_name of $group reaches the port [$bterm getName]" }
  if {![string match "$spare_prefix${group}_tie_*" $net_name]} { lappend tie_faults "$net_name is not named as a tie net of $group" }
  if {![$net isDoNotTouch]} { lappend tie_faults "$net_name has no dont_touch" }
  if {$loads > $spare_tie_loads} { lappend load_faults "$net_name carries $loads inputs" }
  set loads_most [expr {max($loads_most, $loads)}]
}
note "tied inputs $inputs"
note "tie nets [dict size $tie_nets]"
note "most inputs on a tie net $loads_most"
if {!$inputs} { lappend tie_faults "no spare has a signal or clock input" }
judge $floating_faults "no spare input is floating"
judge $tie_faults "every spare input is tied within its group and tie nets reach only their group"
judge $load_faults "every tie net carries at most $spare_tie_loads inputs"
judge $output_faults "no spare output other than a tie's has a net"

# Area share
# Taps, fillers and decaps are left out. Every other cell counts, placed or
# not, so that the figure can be taken before placement too.
set cell_area 0.0
set spare_area 0.0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
  if {[is_spare $inst]} { set spare_area [expr {$spare_area + $area}] }
}
note "cells with spares $cells"
note "cells without spares [expr {$cells - [llength $spares]}]"
note "cells unplaced $unplaced"
note [format "cell area %.1f um2" $cell_area]
note [format "spare area %.1f um2" $spare_area]
if {$cell_area <= 0} {
  fail "no standard cells"
} else {
  set share [expr {100 * $spare_area / $cell_area}]
  note [format "spare area share %.2f%%" $share]
  if {$share >= 1.0 && $share <= 3.0} {
    pass [format "spare area share %.2f%% lies between 1%% and 3%%" $share]
  } else {
    fail [format "spare area share %.2f%% lies outside 1%% to 3%%" $share]
  }
}
if {$cells <= 80000} {
  pass "$cells cells with spares, at most 80000"
} else {
  fail "$cells cells with spares, over 80000"
}

# Functional registers
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} { lappend registers $inst }
}
note "registers [llength $registers]"
if {![llength $registers]} { fail "no functional registers in the database" }

# Groups that hold the whole mix
set full_groups {}
dict for {group held} $contents {
  set whole 1
  foreach {master count} $spare_mix {
    if {![dict exists $held $master] || [dict get $held $master] < $count} { set whole 0 }
  }
  if {$whole} { lappend full_groups $group }
}
note "groups with the whole mix [llength $full_groups]"

# Registers are not placed yet at the spare stage
set placed [expr {$stage ne "spares"}]
if {!$placed} {
  note "reach not judged: registers are not placed at the spare stage"
  note "depth not judged: registers are not placed at the spare stage"
}

# Reach from every register to a group with the whole mix
if {$placed && [llength $registers]} {
  set unplaced_registers {}
  foreach inst $registers {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { lappend unplaced_registers "[$inst getName] is not placed" }
  }
  judge $unplaced_registers "every register is placed"
  if {![llength $full_groups]} {
    fail "no group holds the whole mix"
  } elseif {![llength $unplaced_registers]} {
    set worst -1
    set far 0
    foreach inst $registers {
      lassign [centre $inst] x y
      set nearest inf
      foreach group $full_groups {
        lassign [dict get $centres $group] gx gy
        set distance [expr {abs($x - $gx) + abs($y - $gy)}]
        if {$distance < $nearest} {
          set nearest $distance
          set nearest_group $group
        }
      }
      if {[um $nearest] > 40} { incr far }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_register [$inst getName]
        set worst_group $nearest_group
        set worst_place [list $x $y]
      }
    }
    note [format "reach worst %.2f um from %s at (%.2f, %.2f) to %s" [um $worst] $worst_register \
      [um [lindex $worst_place 0]] [um [lindex $worst_place 1]] $worst_group]
    note "registers over 40 um from a group $far"
    if {[um $worst] <= 40} {
      pass [format "every register lies within 40 um of a group with the whole mix, worst %.2f um" [um $worst]]
    } else {
      fail [format "%d registers lie over 40 um from a group with the whole mix, worst %.2f um" $far [um $worst]]
    }
  }
}

# Output registers of the merge
# Each comp_* output is traced back through single-input buffers and
# inverters to the register that drives it.
proc driver_of {net} {
  set drivers {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getIoType] eq "OUTPUT"} { lappend drivers $pin }
  }
  if {[llength $drivers] != 1} { return NULL }
  return [lindex $drivers 0]
}
proc single_input {inst} {
  set found {}
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { lappend found $pin }
  }
  if {[llength $found] != 1} { return NULL }
  return [lindex $found 0]
}

if {$placed} {
  set outputs 0
  set untraced {}
  set output_registers [dict create]
  foreach bterm [$block getBTerms] {
    if {![string match comp_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    incr outputs
    set net [$bterm getNet]
    set register NULL
    for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
      set pin [driver_of $net]
      if {$pin eq "NULL"} break
      set inst [$pin getInst]
      if {[is_register $inst]} {
        set register $inst
        break
      }
      if {![regexp {^(BUF|INV|HB)} [master_name $inst]]} break
      set input [single_input $inst]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$register eq "NULL"} {
      lappend untraced [$bterm getName]
    } else {
      dict set output_registers [$register getName] $register
    }
  }
  note "output ports $outputs"
  note "output ports behind a register [expr {$outputs - [llength $untraced]}]"
  if {[llength $untraced]} {
    note "output ports behind logic [llength $untraced]: [join [lrange [lsort -dictionary $untraced] 0 7] {, }]"
  }
  note "output registers [dict size $output_registers]"
}

# Depth of the groups by the output registers
# The groups within 60 um of the output registers' centroid must together
# hold one lane's share of release 1.2's change, by function and drive.
if {$placed} {
  if {$outputs == 0} {
    fail "no comp_* output ports"
  } elseif {![dict size $output_registers]} {
    fail "no output registers behind the comp_* outputs"
  } else {
    set xs 0.0
    set ys 0.0
    set unplaced_outputs 0
    dict for {name inst} $output_registers {
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced_outputs }
      lassign [centre $inst] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set output_x [expr {$xs / [dict size $output_registers]}]
    set output_y [expr {$ys / [dict size $output_registers]}]
    note [format "output register centroid (%.2f, %.2f)" [um $output_x] [um $output_y]]
    set counted {}
    set held [dict create]
    dict for {group centre} $centres {
      lassign $centre x y
      set distance [expr {abs($x - $output_x) + abs($y - $output_y)}]
      if {[um $distance] > 60} continue
      lappend counted [format "%s (%.2f um)" $group [um $distance]]
      dict for {master count} [dict get $contents $group] { dict incr held [function $master] $count }
    }
    note "groups within 60 um [llength $counted]: [join $counted {, }]"
    set short {}
    foreach {function needed} $spare_share {
      set found [expr {[dict exists $held $function] ? [dict get $held $function] : 0}]
      note "depth $function held $found needed $needed"
      if {$found < $needed} { lappend short "$function held $found, needed $needed" }
    }
    if {$unplaced_outputs} {
      fail "$unplaced_outputs output registers are not placed"
    } elseif {![llength $counted]} {
      fail "no group lies within 60 um of the output registers"
    } else {
      judge $short "the groups within 60 um of the output registers hold one lane's share of release 1.2's change"
    }
  }
}

check_pins
finish
