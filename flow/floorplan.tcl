# fbc floorplan

source $::env(FBC_ROOT)/flow/setup.tcl
read_technology
read_libraries
read_verilog $build/1_synth.v
link_design fbc
set ::scan_enable_free 1
read_sdc $::env(FBC_ROOT)/constraints/fbc_func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }
proc snap_down {value grid} { return [expr {floor($value / $grid + 1e-9) * $grid}] }
proc snap_up {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# Feedthrough stage of a flop, 0 for any other instance. Synthesis may name a
# stage-two flop after the output it drives, so every other flop of the
# feedthrough counts as stage two.
proc feedthrough_stage {inst} {
  set name [$inst getName]
  if {![regexp {^u_feedthrough[./]} $name]} { return 0 }
  if {![[$inst getMaster] isSequential]} { return 0 }
  return [expr {[regexp {u_feedthrough[./]stage1_q} $name] ? 1 : 2}]
}

# Lane number from an instance name, whatever the escaping of g_lane[L]
proc lane_of {name} {
  if {![regexp {g_lane\\?[\[.]([0-9]+)} $name -> lane]} {
    error "no lane number in $name"
  }
  return $lane
}

# Measure the synthesized design
set cell_area 0.0
set macro_area 0.0
set lane_flops 0
set channel_flops 0
set feedthrough_flops 0
set line_buffers {}
set rate_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$inst getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeram_256x128 { dict set line_buffers [lane_of $name] $inst }
      fakeram_256x64 { dict set rate_buffers [lane_of $name] $inst }
      default { error "unexpected macro [$master getName] at $name" }
    }
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![$master isSequential]} continue
  if {[feedthrough_stage $inst]} {
    incr feedthrough_flops
  } elseif {[regexp {^g_lane\\?[\[.][0-9]+\\?[\].]\.?u_lane} $name]} {
    incr lane_flops
  } else {
    incr channel_flops
  }
}
set lanes [dict size $line_buffers]
if {$lanes < 1 || [dict size $rate_buffers] != $lanes} {
  error "found $lanes line buffers and [dict size $rate_buffers] rate buffers"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![dict exists $line_buffers $lane] || ![dict exists $rate_buffers $lane]} {
    error "lane $lane lacks an SRAM"
  }
}
if {$feedthrough_flops != 2 * 544} {
  error "found $feedthrough_flops feedthrough flops, expected [expr {2 * 544}]"
}
puts [format "floorplan: %d lanes, cells %.1f um2, macros %.1f um2, flops %d in lanes, %d elsewhere" \
  $lanes $cell_area $macro_area $lane_flops $channel_flops]

# Outline
# The outline is frozen: the die and core below were derived once, from 52%
# utilization of the core by the synthesized cells and SRAMs with the die
# exactly twice as wide as it is tall and a margin of 8 rows (the
# specification, Floorplan), and are fixed from then on, so that a change to
# synthesis no longer moves them. The stage prints the utilization that this
# netlist gives at the frozen outline.
set row_height 0.27
set site_width 0.054
set margin 2.16
set die_width 248.94
set die_height 124.47
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Share the width between the lanes and the merge channel
# Columns get free width in proportion to their flops, because the flat
# netlist names only registers after their hierarchy. The channel holds
# everything outside the lanes and the feedthrough.
set sram_width [um [[[dict get $line_buffers 0] getMaster] getWidth]]
set keep_out 5.0
set free_width [expr {$core_width - ($lanes + 2) * $sram_width}]
set channel_width [expr {$free_width * $channel_flops / double($lane_flops + $channel_flops)}]
set channel_width [expr {max($channel_width, 2 * $keep_out + 10.0)}]
set channel_width [snap_up $channel_width $site_width]
set lane_pitch [snap_down [expr {($core_width - 2 * $sram_width - $channel_width) / $lanes}] $site_width]
if {$lane_pitch - $sram_width < 14.0 + $keep_out} {
  error "lane columns of $lane_pitch um leave too little room beside the line buffer"
}
puts [format "floorplan: lane pitch %.3f um, merge channel %.3f um" $lane_pitch $channel_width]

# Place an SRAM on a site, or flush with the east core edge, and on a row
# A multiple of 2.16 um from the die origin also puts its M4 pins on tracks.
proc place_sram {inst x y orient} {
  if {abs($x + $::sram_width - $::core_x1) > 1e-6} {
    set x [expr {$::core_x0 + [snap_down [expr {$x - $::core_x0}] $::site_width]}]
  }
  set y [snap_down $y 2.16]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f, %.3f)" [$inst getName] $orient \
    [um [$box xMin]] [um [$box yMin]]]
}

# Add a soft blockage for the hold buffers beside a pin edge
proc keep_pin_edge_free {inst} {
  set box [$inst getBBox]
  set width [dbu $::keep_out]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - $width}]
  }
  set blockage [odb::dbBlockage_create $::block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

# Line buffers, one per lane column with the pins facing the lane's logic
set sram_centre [expr {$core_y0 + $core_height / 2}]
dict for {lane inst} $line_buffers {
  set height [um [[$inst getMaster] getHeight]]
  set x [expr {$core_x0 + ($lane + 1) * $lane_pitch - $sram_width}]
  place_sram $inst $x [expr {$sram_centre - $height / 2}] R0
  keep_pin_edge_free $inst
}

# Rate buffers, two columns at the east edge with the pins facing the channel
# Rows in a column are a whole number of 2.16 um apart, so every SRAM keeps
# its pins on tracks.
set column_rows [expr {($lanes + 1) / 2}]
set east_column_x [expr {$core_x1 - $sram_width}]
set west_column_x [expr {$east_column_x - $channel_width - $sram_width}]
dict for {lane inst} $rate_buffers {
  set height [um [[$inst getMaster] getHeight]]
  set pitch [snap_up $height 2.16]
  set column [expr {$lane / $column_rows}]
  set row [expr {$lane % $column_rows}]
  set bottom [snap_down [expr {$sram_centre - (($column_rows - 1) * $pitch + $height) / 2}] 2.16]
  set y [expr {$bottom + ($column_rows - 1 - $row) * $pitch}]
  if {$column == 0} {
    place_sram $inst $west_column_x $y MY
  } else {
    place_sram $inst $east_column_x $y R0
  }
  keep_pin_edge_free $inst
}

# Feedthrough bands
# Size each band for its 544 scan flops at half the row density, and keep
# other logic out of it.
set flop_area [expr {[um [[$::db findMaster SDFHx1_ASAP7_75t_L] getWidth]] * $row_height}]
set band_rows [expr {max(4, int(ceil(544 * $flop_area / 0.5 / $core_width / $row_height)))}]
set band_height [expr {$band_rows * $row_height}]
puts [format "floorplan: feedthrough bands of %d rows (%.3f um)" $band_rows $band_height]
foreach {stage y0 y1} [list 1 [expr {$core_y1 - $band_height}] $core_y1 \
                            2 $core_y0 [expr {$core_y0 + $band_height}]] {
  set region [odb::dbRegion_create $block feedthrough_stage$stage]
  odb::dbBox_create $region [dbu $core_x0] [dbu $y0] [dbu $core_x1] [dbu $y1]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region feedthrough_stage$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[feedthrough_stage $inst] == $stage} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: band feedthrough_stage$stage holds $members flops"
  if {$members != 544} { error "feedthrough stage $stage has $members flops" }
}

# Pins
# Spread a list of pins along one edge between two positions, alternating
# between the given layers on their own tracks.
proc track_positions {layer_name vertical} {
  set layer [[$::db getTech] findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list $origin $step]
}

proc snap_to_track {position layer_name vertical} {
  lassign [track_positions $layer_name $vertical] origin step
  set tracks [expr {round(([dbu $position] - $origin) / double($step))}]
  return [um [expr {$origin + $tracks * $step}]]
}

proc place_edge {names edge layers from to} {
  set count [llength $names]
  set pitch [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set vertical [expr {$edge in {north south}}]
    set along [snap_to_track $along $layer $vertical]
    switch $edge {
      west { set location [list 0 $along] ; set size {0.384 0.024} }
      east { set location [list $::die_width $along] ; set size {0.384 0.024} }
      north { set location [list $along $::die_height] ; set size {0.024 0.384} }
      south { set location [list $along 0] ; set size {0.024 0.384} }
    }
    if {$layer eq "M6"} {
      set size [lmap value $size {expr {$value == 0.024 ? 0.032 : $value}}]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# West: each lane's link in lane order from the north, clock and reset at the centre
set links {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend links "slice_valid\[$lane\]" "slice_sof\[$lane\]" "slice_ready\[$lane\]"
  lappend links {*}[bus slice_data [expr {30 * $lane}] [expr {30 * $lane + 29}]]
}
set middle [expr {[llength $links] / 2}]
set west [concat [lrange $links 0 [expr {$middle - 1}]] {clk rst_n} [lrange $links $middle end]]
place_edge [lreverse $west] west {M4 M6} 0 $die_height

# East: test at the north, output stream in the middle, ring at the south
set east [concat [bus scan_in 0 15] {scan_en test_mode} [bus scan_out 0 15] \
  {comp_ready comp_valid comp_last} [bus comp_slice 0 2] [bus comp_data 0 127] \
  {ring_clk ring_rst_n ring_in_valid ring_in_sop} [bus ring_in_data 0 7] \
  {ring_out_valid ring_out_sop} [bus ring_out_data 0 7]]
place_edge [lreverse $east] east {M4 M6} 0 $die_height

# North and south: feedthrough bit i of {side, data} at the same x on both edges
set feed_in [concat [bus ft_in_data 0 511] [bus ft_in_side 0 31]]
set feed_out [concat [bus ft_out_data 0 511] [bus ft_out_side 0 31]]
place_edge $feed_in north {M5} 0 $die_width
place_edge $feed_out south {M5} 0 $die_width

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "pins without a place: $unplaced" }

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.08 -halo_width_y 1.08

# Power grid
source $::env(FBC_ROOT)/flow/pdn.tcl

write_db $build/2_1_floorplan.odb
puts "floorplan: wrote $build/2_1_floorplan.odb"
