# fbc spare cells

source $::env(FBC_ROOT)/flow/setup.tcl
source $::env(FBC_ROOT)/flow/spare_common.tcl
read_db $build/2_2_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

set core [$block getCoreArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Collect the row segments of each line of sites
# Rows stop at the SRAMs, so one line can hold several rows.
set lines [expr {[$core dy] / $row_height}]
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [expr {([$box yMin] - [$core yMin]) / $row_height}] \
    [list [$box xMin] [$box xMax] $row]
}

# Collect what each line already holds
# Placed cells, SRAMs, blockages of either kind and the feedthrough regions
# are all kept clear, so the hold-buffer keep-outs stay free too.
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  lappend boxes [$inst getBBox]
}
foreach blockage [$block getBlockages] { lappend boxes [$blockage getBBox] }
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] { lappend boxes $box }
}
set taken [dict create]
foreach box $boxes {
  set first [expr {max(0, ([$box yMin] - [$core yMin]) / $row_height)}]
  set last [expr {min($lines - 1, ([$box yMax] - [$core yMin] - 1) / $row_height)}]
  for {set line $first} {$line <= $last} {incr line} {
    dict lappend taken $line [list [$box xMin] [$box xMax]]
  }
}

# Row that holds a span of a line, or NULL where the span is not free
proc free_row {line from to} {
  if {![dict exists $::segments $line]} { return NULL }
  set found NULL
  foreach segment [dict get $::segments $line] {
    lassign $segment start end row
    if {$from >= $start && $to <= $end} { set found $row }
  }
  if {$found eq "NULL" || ![dict exists $::taken $line]} { return $found }
  foreach span [dict get $::taken $line] {
    lassign $span start end
    if {$from < $end && $start < $to} { return NULL }
  }
  return $found
}

# Targets on the clock tree's tiles
# Each standard group stands at the centre of a block of 2 x 2 tiles, so no
# point of the core is more than one tile pair from a group in x plus y.
set tile_width [expr {double([$core dx]) / $tree_tiles_x}]
set tile_height [expr {double([$core dy]) / $tree_tiles_y}]
set targets {}
for {set ty 0} {$ty < $tree_tiles_y / 2} {incr ty} {
  for {set tx 0} {$tx < $tree_tiles_x / 2} {incr tx} {
    lappend targets [list standard \
      [expr {[$core xMin] + (2 * $tx + 1) * $tile_width}] [expr {[$core yMin] + (2 * $ty + 1) * $tile_height}]]
  }
}

# Pin centre of a set of ports
proc pin_centre {pattern} {
  set xs {}
  set ys {}
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {![llength $xs]} { error "spare: no port matches $pattern" }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# SRAM boxes by master and lane
proc sram_boxes {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getBBox] }
  }
  return [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $found]
}

# Extra groups where fixes land
# The lane columns hold lane and rate control west of each line buffer, and
# their groups are deep, so that a change of release 1.2's size fits in a
# lane. The
# channel between the rate buffer columns holds the merge and the rate
# buffer control, and the output and ring registers stand by their east pins.
# Extra groups sit halfway between the grid's rows.
set line_buffers [sram_boxes fakeram_256x128]
set rate_buffers [sram_boxes fakeram_256x64]
set between_rows [list [expr {[$core yMin] + 2 * $tile_height}] [expr {[$core yMin] + 6 * $tile_height}]]
set column_west [$core xMin]
foreach box $line_buffers {
  foreach y $between_rows {
    lappend targets [list deep [expr {($column_west + [$box xMin]) / 2.0}] $y]
  }
  set column_west [$box xMax]
}
set channel_west [tcl::mathfunc::max {*}[lmap box $rate_buffers {expr {[$box xMax] < [$core xMax] - 1000 ? [$box xMax] : [continue]}}]]
set channel_east [tcl::mathfunc::min {*}[lmap box $rate_buffers {expr {[$box xMin] > $channel_west ? [$box xMin] : [continue]}}]]
set channel_x [expr {($channel_west + $channel_east) / 2.0}]
foreach y $between_rows {
  lappend targets [list standard $channel_x $y]
}
lassign [pin_centre ring_*] ring_x ring_y
lappend targets [list standard [expr {[$core xMax] - 2 * $tile_width}] $ring_y]

# Deep groups by the output pins
# One stands by the pins and one between them and the channel's centre.
lassign [pin_centre comp_*] output_x output_y
lappend targets [list deep [expr {[$core xMax] - $tile_width}] $output_y]
lappend targets [list deep [expr {($channel_x + $channel_east) / 2.0}] $output_y]

# Cell list of a group, each tie cell ahead of the inputs it serves
proc group_cells {kind} {
  set cells {}
  set loads $::spare_tie_loads
  set ties 0
  dict for {master count} [spare_cells $kind] {
    set mterm_inputs 0
    foreach mterm [[$::db findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} { incr mterm_inputs }
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      if {$loads + $mterm_inputs > $::spare_tie_loads} {
        lappend cells [list $::spare_tie_low $ties]
        incr ties
        set loads 0
      }
      lappend cells [list $master $copy]
      incr loads $mterm_inputs
    }
  }
  lappend cells [list $::spare_tie_high 0]
  return $cells
}

# Split a cell list into rows of the group
proc group_rows {cells} {
  set result {}
  set row {}
  set width 0
  foreach cell $cells {
    set cell_width [[$::db findMaster [lindex $cell 0]] getWidth]
    if {[llength $row] && $width + $cell_width > [dbu $::spare_row_width]} {
      lappend result [list $width $row]
      set row {}
      set width 0
    }
    lappend row $cell
    incr width $cell_width
  }
  lappend result [list $width $row]
  return $result
}

# Nearest free block of lines to a target
# The rows of a group are stacked and centred on one x. The search goes out
# from the target line by line and site by site, and keeps the block of least
# distance in x plus y.
proc find_block {group_rows x y} {
  set count [llength $group_rows]
  set best ""
  set best_cost inf
  set starts {}
  for {set first 0} {$first + $count <= $::lines} {incr first} {
    set middle [expr {[$::core yMin] + ($first + $count / 2.0) * $::row_height}]
    lappend starts [list [expr {abs($middle - $y)}] $first]
  }
  set origin [$::core xMin]
  set anchor [expr {$origin + round(($x - $origin) / double($::site)) * $::site}]
  set last_step [expr {[$::core dx] / $::site}]
  foreach item [lsort -real -index 0 $starts] {
    lassign $item dy first
    if {$dy >= $best_cost} break
    for {set step 0} {$step <= $last_step && $dy + $step * $::site < $best_cost} {incr step} {
      foreach sign [expr {$step ? {1 -1} : {1}}] {
        set centre [expr {$anchor + $sign * $step * $::site}]
        set fits 1
        set line $first
        foreach row $group_rows {
          set width [lindex $row 0]
          set from [expr {$centre - ($width / 2 / $::site) * $::site}]
          if {[free_row $line $from [expr {$from + $width}]] eq "NULL"} { set fits 0 ; break }
          incr line
        }
        if {$fits} {
          set best [list $first $centre]
          set best_cost [expr {$dy + $step * $::site}]
          break
        }
      }
    }
  }
  if {$best eq ""} { error "spare: no room for a group of $count rows near ([um $x], [um $y])" }
  return $best
}

# Tie inputs of a spare cell to the group's low tie net
proc tie_inputs {inst net} {
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
    $pin connect $net
  }
}

# Place each group
set list_file [open $build/2_3_spares.tsv w]
puts $list_file "group\tkind\tname\tmaster\tx\ty\torient"
set spare_area 0.0
set spare_count 0
set groups 0
foreach target $targets {
  lassign $target kind x y
  set group [format g%02d $groups]
  set group_rows [group_rows [group_cells $kind]]
  lassign [find_block $group_rows $x $y] first centre
  set line $first
  set net NULL
  foreach row_item $group_rows {
    lassign $row_item width cells
    set left [expr {$centre - ($width / 2 / $site) * $site}]
    set row [free_row $line $left [expr {$left + $width}]]
    foreach cell $cells {
      lassign $cell master copy
      set master_object [$db findMaster $master]
      regexp {^([A-Za-z0-9]+)_} $master -> short
      set name "$spare_prefix${group}_[string tolower $short]_$copy"
      set inst [odb::dbInst_create $block $master_object $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $left [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      if {$master eq $spare_tie_low} {
        set net [odb::dbNet_create $block "$spare_prefix${group}_tie_$copy"]
        foreach pin [$inst getITerms] {
          if {[[$pin getMTerm] getIoType] eq "OUTPUT"} { $pin connect $net }
        }
      } elseif {$master ne $spare_tie_high} {
        tie_inputs $inst $net
      }
      dict lappend taken $line [list $left [expr {$left + [$master_object getWidth]}]]
      set box [$inst getBBox]
      puts $list_file [format "%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" $group $kind $name $master \
        [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
      set spare_area [expr {$spare_area + [um [$master_object getWidth]] * [um [$master_object getHeight]]}]
      incr spare_count
      incr left [$master_object getWidth]
    }
    incr line
  }
  puts [format "spare: %s %s at (%.2f, %.2f) for (%.2f, %.2f), %d rows" $group $kind \
    [um $centre] [um [expr {[$core yMin] + $first * $row_height}]] [um $x] [um $y] [llength $group_rows]]
  incr groups
}
close $list_file

# Keep every spare as placed
# Supplies are joined first, since later stages leave untouchable cells alone.
global_connect
foreach inst [$block getInsts] {
  if {![is_spare $inst]} continue
  $inst setDoNotTouch 1
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
  }
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_spare $inst] || [regexp {^TAPCELL} [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "spare: %d groups, %d cells, %.1f um2, %.2f%% of the %.1f um2 of other cells" \
  $groups $spare_count $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]

write_db $build/2_3_spares.odb
puts "spare: wrote $build/2_3_spares.odb"
